# ftx_port scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_link -period 10000 [get_ports clk_link]
set_clock_uncertainty -setup 27 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# Scan shift: every flop takes SI, the clock gates pass the clock and the SRAMs are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ring SRAM has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_link]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional pins keep their functional budgets.
set_output_delay {*}$outside -max 759 [get_ports {phy_valid phy_sof phy_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {phy_valid phy_sof phy_data[*]}]
set_input_delay {*}$outside -max 680 [get_ports phy_credit]
set_input_delay {*}$outside -min 0 [get_ports phy_credit]

set fabric_in [get_ports {in_valid in_data[*] in_sop[*] in_sop_dw[*] in_eop[*] in_eop_dw[*]}]
set_input_delay {*}$outside -max 400 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max 400 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# The trunks' 40 ps minimum holds in shift too: the top's east registers and trunk
# buffers are the same in both modes.
set trunk_in [get_ports {ack_valid ack_nak ack_seq[*] dlp[*]}]
set_input_delay {*}$outside -max 650 $trunk_in
set_input_delay {*}$outside -min 40 $trunk_in

set_input_delay {*}$outside -max 400 [get_ports {rst_n cfg_valid scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_valid scan_en test_mode}]
set_output_delay {*}$outside -max 400 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Held configuration data from clk_apb registers, captured only with cfg_valid; the bound
# replaces the cycle.
set held [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside 0 $held
set_max_delay 1000 -ignore_clock_latency -from $held
# Stable for many cycles before and after the capture, so no hold check applies.
set_false_path -hold -from $held
