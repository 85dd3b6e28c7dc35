# The transmit cluster: eight port partitions and the top's own logic
include = ["signoff/ftx_cluster_common.toml"]

# base: the flow's routed run; eco2: after the ECO stage (make cluster-eco); eco3: after
# its second round of threshold-voltage swaps (make cluster-eco-vt); eco4 and eco5: the
# slew repair into the partitions (make cluster-eco-slew, cluster-eco-slew2); eco6: its
# threshold-voltage swaps (make cluster-eco-slew-vt); eco7: swaps and trunk repeaters for
# flat timing (make cluster-eco-flat), the run of record
[vars]
variant = "eco7"

[files]
synth = "build/ftx_cluster/results/asap7/ftx_cluster/base/1_2_yosys.v"
odb = "build/ftx_cluster/results/asap7/ftx_cluster/$variant/6_final.odb"
gds = "build/ftx_cluster/results/asap7/ftx_cluster/$variant/6_final.gds"

# The top's own copy of the partition's views with the kit's slew limit on their pins
# (make cluster-slew-views), the one its slew rounds read
[[macro]]
name = "ftx_port"
lef = "build/ftx_cluster_views_slew/ftx_port.lef"
gds = "build/ftx_cluster_views_slew/ftx_port.gds"
lib = { slow = "build/ftx_cluster_views_slew/ftx_port_slow.lib", fast = "build/ftx_cluster_views_slew/ftx_port_fast.lib", typical = "build/ftx_cluster_views_slew/ftx_port_typical.lib" }
