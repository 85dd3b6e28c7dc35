# A slew limit of 20 ps on every pin, below what any net of the cluster makes
set_max_transition 20 [current_design]
