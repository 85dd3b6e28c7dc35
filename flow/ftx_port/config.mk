# Port partition ftx_port on ASAP7, run by the OpenROAD flow scripts
# Make keeps the blanks before a comment in a value, so each reason stands above its setting.

export DESIGN_NAME = ftx_port
export DESIGN_NICKNAME = ftx_port
export PLATFORM = asap7

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_FLOW := $(PROJECT_DIR)/flow/ftx_port
FLOW_LIB := $(PROJECT_DIR)/flow/lib
include $(PORT_FLOW)/setup.mk

# Synthesis
# The file list is the design description's, package first.
PORT_VERILOG ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/ftx_port.json)
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT_DIR)/,$(PORT_VERILOG)))
export SDC_FILE = $(PORT_FLOW)/flow.sdc
# the flow SDC takes its clock from func.sdc, where the flow's period search can't see it
export ABC_CLOCK_PERIOD_IN_PS = 909
# packages, imports and always_ff
export SYNTH_HDL_FRONTEND = slang
# flops are LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# the kit's FAx1 and HAxp5 adders are slow at SS
export ADDER_MAP_FILE =
# one delay-driven ABC pass, the flow's own
export SYNTH_ARGS = -noabc
# the area script maps for delay too, but at a higher SLVT share, which is capped at 35%
export ABC_AREA = 0

# Floorplan
# Outline from 'make port-size': synthesized area with scan flops, taps and SRAMs at 52%
# of the core, in the plan's 75:235 aspect.
export DIE_AREA = 0 0 80.352 245.700
export CORE_AREA = 1.080 1.080 79.272 244.620
# pins in a fixed order, so the random placer never runs
export FOOTPRINT_TCL = $(PORT_FLOW)/pins.tcl
# placed timing sees the scan flops
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
# SRAMs by query
export MACRO_PLACEMENT_TCL = $(PORT_FLOW)/floorplan.tcl
# the kit's tap stage cuts rows 3 um short of the SRAM pin faces, room for 266 wires each
# and hard keep-outs, and puts a tap every 25 um, well inside the kit's 30 um
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(PORT_FLOW)/pdn.tcl
# M7 belongs to the top
export MAX_ROUTING_LAYER = M6

# Placement
# cells fill a third of the space the SRAMs leave; keep each unit compact
export PLACE_DENSITY = 0.50
# chains by location, once the flops have one
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
# slew repair at port-route-3's margin (the script says why)
export PRE_RESIZE_TCL = $(PORT_FLOW)/place_margin.tcl
# repair buffers join the supplies before the database is judged
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply_connect.tcl
# report_place.tcl gives the figures; the stock reports cost half a minute a stage in CI
export SKIP_REPORT_METRICS = 1

# Clock tree
# clock wires on M5, SRAM clocks on the register tree, budgets measured from the built tree
export PRE_CTS_TCL = $(PORT_FLOW)/clock.tcl
export POST_CTS_TCL = $(PORT_FLOW)/clock.tcl
export PORT_SDC = $(PORT_FLOW)/flow.sdc
# timing is repaired in POST_CTS_TCL, after the SDC is read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
# flat timing at the top reads hold 4 to 6 ps worse than the block alone, and the routed
# partition read 1.2 ps under its hold at 6 (port-route-2)
export HOLD_SLACK_MARGIN = 9
# the routed partition read setup 24 ps worse than global route's estimate (port-route-2:
# +0.9 at global route, -23.1 extracted, on the CRC term registers)
export SETUP_SLACK_MARGIN = 20
# routed slews rose past 320 ps on 19 long scan links that met the limit at global route
# (port-route-2); at 20% one scan link still read 336.8 ps (port-route-3)
export SLEW_MARGIN = 30

# Global route
# lower layers kept for pin access (reasons in the script)
export PRE_GLOBAL_ROUTE_TCL = $(PORT_FLOW)/global_route.tcl

# Detailed route and fill
# Fillers only: a decap cell placed after routing can break the spacing to routed wires,
# and static drop, the one power check, gains nothing from decap.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
# port-route-2 reached 4 violations in pass 4 and 3 from pass 5 on, for another 50
# minutes; what is left goes to the ECO stage
export DETAILED_ROUTE_END_ITERATION = 10

# Final report and GDS
# the stock report reads the extracted parasitics once for both corners
export POST_FINAL_REPORT_TCL = $(PORT_FLOW)/report_final.tcl
# fakeram has no layout; sign-off treats it as a black box
export GDS_ALLOW_EMPTY = fakeram_256x128
