# ftx_cluster scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [get_clocks {clk_link clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_link clk_apb}]

# Scan shift: every flop takes SI, the clock gates pass the clock, the SRAMs are held off
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ring SRAMs inside the partitions have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Port budgets against the top's own registers' mean clock arrival (port_reference.tcl)
source [file join [file dirname [info script]] port_reference.tcl]
set link [port_budget_reference clk_link]
set apb [port_budget_reference clk_apb]

# PHY, south edge
# Functional pins keep their functional budgets.
set phy_out [get_ports {phy_p*_valid phy_p*_sof phy_p*_data[*]}]
set_output_delay {*}$link -max 590 $phy_out
set_output_delay {*}$link -min 0 $phy_out
set_input_delay {*}$link -max 590 [get_ports phy_p*_credit]
set_input_delay {*}$link -min 0 [get_ports phy_p*_credit]

# Fabric link, north edge
set fabric_in [get_ports {fab_p*_valid fab_p*_data[*] fab_p*_sop[*] fab_p*_sop_dw[*] fab_p*_eop[*] fab_p*_eop_dw[*]}]
set_input_delay {*}$link -max 455 $fabric_in
set_input_delay {*}$link -min 0 $fabric_in
set_output_delay {*}$link -max 455 [get_ports fab_p*_ready]
set_output_delay {*}$link -min 0 [get_ports fab_p*_ready]

# ACK/NAK and DLP words from the receive cluster, east edge
set receive_in [get_ports {rx_p*_ack_valid rx_p*_ack_nak rx_p*_ack_seq[*] rx_p*_dlp[*]}]
set_input_delay {*}$link -max 365 $receive_in
set_input_delay {*}$link -min 0 $receive_in

# APB, west edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Test controls and scan
# Chains 0 to 33 shift on clk_link and chain 34 on clk_apb.
set link_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend link_chains $chain
}
set link_scan_in [get_ports [lmap chain $link_chains {format {scan_in[%d]} $chain}]]
set link_scan_out [get_ports [lmap chain $link_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$link -max 455 [get_ports {scan_en test_mode}]
set_input_delay {*}$link -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$link -max 4000 $link_scan_in
set_input_delay {*}$link -min 0 $link_scan_in
set_output_delay {*}$link -max 4000 $link_scan_out
set_output_delay {*}$link -min 0 $link_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[34]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[34]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[34]}]

# Resets
# Both reset pins are asserted asynchronously and released through synchronizers. Each is
# launched at its domain's clock edge only so that every input has a delay; the bounds
# below replace the cycle.
set_input_delay -clock clk_link 0 [get_ports rst_link_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_link_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_link_n rst_apb_n}]

# Crossings
# clk_apb and clk_link are asynchronous. The request and acknowledge reach synchronizers;
# the bound stays the functional one, since the wires are the same.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_link]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_apb]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_apb]
# The configuration holding registers stay stable while their request crosses, and reach
# every port's capture registers within the specification's written maximum delay. Only
# the low byte of cfg_wdata is driven; the top ties the rest low.
set held [get_pins {u_port*/cfg_write u_port*/cfg_addr[*] u_port*/cfg_wdata[0] u_port*/cfg_wdata[1]
  u_port*/cfg_wdata[2] u_port*/cfg_wdata[3] u_port*/cfg_wdata[4] u_port*/cfg_wdata[5] u_port*/cfg_wdata[6]
  u_port*/cfg_wdata[7]}]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_apb] -to $held
