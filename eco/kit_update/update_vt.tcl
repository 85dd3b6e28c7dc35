# Kit update, second round: threshold-voltage swaps only (ECO_PRE_TCL of eco.tcl, run
# before the incremental global route starts, so that every cell keeps its wires)
#
# port-update-8's sign-off missed setup at SS by 90.4 ps (166 endpoints: packer paths
# from beat_valid into the side and ring lane registers, and their clock gates' enables)
# and hold at FF by 14.3 ps (99 endpoints: fabric inputs into u_ingress.input_data). In
# sta on its sign-off parasitics and constraints (flow/lib/vt_whatif.tcl, one corner a
# session, which read the same figures), the swaps in update2_swaps.txt (348 cells to
# SLVT on the worst paths into every endpoint within 3 ps of a setup miss, in two passes;
# 100 delay cells and buffers one step up on the worst paths into every endpoint within
# 1 ps of a hold miss) read setup -35.3 ps at SS (8 endpoints) and hold -9.4 ps at FF (80
# endpoints), and nothing under zero at TT or in shift mode at SS and TT. The rest needs
# cells placed and routed, which this round leaves.

set ::env(ECO_VT_SWAPS) [file join [file dirname [info script]] update2_swaps.txt]
source [file join [file dirname [info script]] .. .. flow lib vt_swaps.tcl]
