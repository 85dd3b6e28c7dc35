# Transmit cluster ftx_cluster on ASAP7, run by the OpenROAD flow scripts
# Make keeps the blanks before a comment in a value, so each reason stands above its setting.

export DESIGN_NAME = ftx_cluster
export DESIGN_NICKNAME = ftx_cluster
export PLATFORM = asap7

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_FLOW := $(PROJECT_DIR)/flow/ftx_cluster
FLOW_LIB := $(PROJECT_DIR)/flow/lib

# Partition views
PORT_VIEWS ?= $(PROJECT_DIR)/build/ftx_port/views
PORT_LEF = $(PORT_VIEWS)/ftx_port.lef

# Threshold voltages
# LVT comes first, so flops, clock buffers, ties and taps are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner; later stages repair at both, each with the
# partition's view of that corner.
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PORT_LEF)
export ADDITIONAL_LIBS = $(PORT_VIEWS)/ftx_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/ftx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/ftx_port_fast.lib

# Dont-use list
# Same list as the partition: the platform's own bars the scan flops and clock gates.
# DFFHQx4 has no scan twin, and eighteen functions exist only as xp33, which timing repair
# can't upsize.
FTX_XP33_ONLY = A2O1A1Ixp33 \
                AOI222xp33 AOI311xp33 AOI321xp33 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 \
                OAI222xp33 OAI311xp33 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
override export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* $(addsuffix _ASAP7_75t_*,$(FTX_XP33_ONLY))

# Late kit update (make cluster-update), as in the partition's settings
ifneq ($(KIT_UPDATE),)
export LIB_DIR = $(KIT_UPDATE)/lib/NLDM
override export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules
override DONT_USE_CELLS += *xp33_ASAP7_75t_*
endif

# Synthesis
# The design description's files less the partition's own, package first. The partition
# is a black box, known by its Liberty view.
CLUSTER_VERILOG ?= $(shell python3 -c 'import json,sys; top = json.load(open(sys.argv[1]))["files"]; port = json.load(open(sys.argv[2]))["files"]; common = {"rtl/ftx_pkg.sv", "rtl/ftx_clock_gate.sv"}; print(" ".join(f for f in top if f not in port or f in common))' $(PROJECT_DIR)/design.json $(PROJECT_DIR)/designs/ftx_port.json)
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT_DIR)/,$(CLUSTER_VERILOG)))
export SYNTH_BLACKBOXES = ftx_port
CLUSTER_SDC ?= $(CLUSTER_FLOW)/flow.sdc
export SDC_FILE = $(CLUSTER_SDC)
# packages, imports and always_ff
export SYNTH_HDL_FRONTEND = slang
# flops are LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# the kit's FAx1 and HAxp5 adders are slow at SS
export ADDER_MAP_FILE =
# one delay-driven ABC pass, the flow's own
export SYNTH_ARGS = -noabc
# the fabric slices stay modules, so the floorplan check finds their cells by name
export SYNTH_HIERARCHICAL = 1

# Floorplan
# The outline follows from the partition's abstract (outline.tcl): eight partitions in a
# row with 4 um gaps, a 10.8 um south channel and an 11.88 um north channel.
FTX_OUTLINE := $(shell test -f $(PORT_LEF) && tclsh $(CLUSTER_FLOW)/outline.tcl $(PORT_LEF))
ifeq ($(words $(FTX_OUTLINE)),8)
export DIE_AREA = $(wordlist 1,4,$(FTX_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(FTX_OUTLINE))
else
$(error no outline: the partition's abstract $(PORT_LEF) is missing or has no SIZE)
endif
# partitions and keep-outs, then the pins over the partitions' pins
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
# placed timing sees the scan flops
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scan_swap.tcl
# rows end in the channels: none beside a partition, none within two rows of its ends
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
# the final report's IR analysis needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/layer_rc.tcl
# M7 crosses the partitions; M8 and M9 carry only the power grid
export MAX_ROUTING_LAYER = M7

# Placement
# east pin registers fixed at the east ends of the channels before the placer runs
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/east_registers.tcl
export PLACE_DENSITY = 0.60
# the partitions leave only M7 above them, so the routability estimate reads most tiles
# as overflowed and inflates and reverts without end
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
# chains by location, once the flops have one
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
# repair buffers join the supplies before the database is judged
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply_connect.tcl
# report_stage.tcl gives the figures; the stock reports cost half a minute a stage
export SKIP_REPORT_METRICS = 1

# Clock tree
# LVT buffers only; the platform's list would allow any drive, xp33 included.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# leaf clusters at most 40 um across: a BUFx12 leaf with 23 registers over 110 um of the
# north channel gave 108 ps of clock slew at TT against 60 (cluster-route-5)
export CTS_CLUSTER_DIAMETER = 40
# wire estimate and routing of the clock on M5 to M7 (clock.tcl, global_route.tcl)
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(CLUSTER_FLOW)/clock.tcl
# remove: clock.tcl takes the tree builder's latency chains out and the balance alone
# brings the groups together; keep: they stay (cluster-route-7)
export CLUSTER_CTS_DELAY_CHAINS ?= remove
export POST_CTS_TCL = $(CLUSTER_FLOW)/clock.tcl
export PORT_VIEWS
# the flow's SDC by a name of its own, since SDC_FILE is unset by then
export CLUSTER_TIMING_SDC = $(CLUSTER_SDC)
# timing is repaired in POST_CTS_TCL, after the SDC is read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
# flat timing reads hold inside a partition a few ps worse than the partition alone
export HOLD_SLACK_MARGIN = 10
# the partition read setup 24 ps and slews well over the flow's estimates once routed and
# extracted (port-route-2); the top keeps the same margins
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/global_route.tcl
# clock groups balanced again on global-route parasitics, then timing repaired once more
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/clock_grt.tcl
# what the router leaves after pass 12 goes to the ECO stage
export DETAILED_ROUTE_END_ITERATION = 12
# fillers only, as in the partition: decap placed after routing can break spacing to the
# routed wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report and GDS
export POST_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_timing.tcl
# The top's GDS takes in the partition's own.
export ADDITIONAL_GDS = $(PORT_VIEWS)/ftx_port.gds
