# The port transmitter partition, hardened once and placed eight times
include = ["signoff/ftx_port_common.toml"]

# base: the flow's routed run; eco, eco2, eco3: after the first, second and third ECO
# round (make port-eco, port-eco2, port-eco3), eco3 the one signed off
[vars]
variant = "eco3"

[files]
synth = "build/ftx_port/results/asap7/ftx_port/base/1_2_yosys.v"
odb = "build/ftx_port/results/asap7/ftx_port/$variant/6_final.odb"
gds = "build/ftx_port/results/asap7/ftx_port/$variant/6_final.gds"
