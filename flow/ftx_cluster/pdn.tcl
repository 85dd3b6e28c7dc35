# ftx_cluster power grid: M8 and M9 over the die, M7 down to the partitions and channels

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Channels and die
# The bumps land on M9. M7 straps take the supply down to the partitions' M6 pins and,
# through M6 and M5 straps, to the channels' M1/M2 rails. M5 and M6 stay narrow and
# sparse, because the channels' own wires run on M3 to M6. The cut pitches keep the V6
# and V8 arrays at the deck's spacing.
# M5 every 5.4 um: at 10.8 um the channels' rails ran up to 8.7 um of M1/M2 to the
# nearest strap, and the east ends of both channels read 2.56% of static drop on VSS
# (cluster-route-5).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps across the full width; the die's M7 straps cross them.
# The grid's keep-out is half a row in y, less than the rows' 0.54 um: with the rows'
# halo the M5 straps ended on the first rail beside each partition, which then had no
# via, and the rows along both partition edges read as open (cluster-route-5: 537% of
# drop on the north channel's first VDD rail, 105% on the south channel's last).
define_pdn_grid -name port -voltage_domains CORE -macro -cells ftx_port \
  -halo [list $::env(MACRO_ROWS_HALO_X) 0.27 $::env(MACRO_ROWS_HALO_X) 0.27]
add_pdn_connect -grid port -layers {M6 M7} -cut_pitch 0.078
