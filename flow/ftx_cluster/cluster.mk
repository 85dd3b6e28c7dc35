# Top level ftx_cluster and the port partition's hand-off views, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
PROJECT ?= $(CURDIR)
PORT_WORK ?= $(PROJECT)/build/ftx_port
PORT_RESULTS ?= $(PORT_WORK)/results/asap7/ftx_port/base

# Six threads beside the partition's eight, and for each step of a run of record the count
# it ran at, since a run repeats exactly only at the same count: the flow as
# cluster-route-8 (8), the ECO as cluster-eco-5 (8)
CLUSTER_THREADS := 6
CLUSTER_STEP_THREADS = $(CLUSTER_THREADS)
CLUSTER_FLOW_THREADS := 8
CLUSTER_ECO_THREADS := 8
cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-drt cluster-final \
  cluster-net-names: CLUSTER_STEP_THREADS = $(CLUSTER_FLOW_THREADS)
cluster-eco: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
CLUSTER_WORK ?= $(PROJECT)/build/ftx_cluster
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/ftx_cluster/base
PORT_VIEWS ?= $(PORT_WORK)/views
CLUSTER_VIEWS ?= $(PROJECT)/build/ftx_cluster_views
CLUSTER_ORFS = OMP_NUM_THREADS=$(CLUSTER_STEP_THREADS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/ftx_cluster/config.mk \
               WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(CLUSTER_STEP_THREADS) PORT_VIEWS=$(CLUSTER_VIEWS)

.PHONY: cluster-net-names port-views cluster-views cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt \
        cluster-route cluster-drt cluster-final cluster-eco cluster-check cluster-report cluster-image cluster-route-image \
        cluster-power-sources cluster-early cluster-report-stage clean-cluster

# Partition views
# Written from the partition's routed database once it exists, from the placed one until
# then, one session per view. The partition's own flow makes the database.
# PORT_VIEW_STAGE=4_cts (with a PORT_VIEWS folder of its own) writes interim views from
# the partition's tree.
PORT_VIEW_STAGE ?=
# PORT_VARIANT (Makefile) names the partition's variant they come from.
PORT_VARIANT ?= base
PORT_VIEW_RESULTS = $(PORT_WORK)/results/asap7/ftx_port/$(PORT_VARIANT)
PORT_VIEW_DB = $(if $(PORT_VIEW_STAGE),$(PORT_VIEW_RESULTS)/$(PORT_VIEW_STAGE).odb,$(firstword $(wildcard $(PORT_VIEW_RESULTS)/6_final.odb $(PORT_VIEW_RESULTS)/3_place.odb)))
PORT_VIEW_FILES = $(PORT_VIEWS)/ftx_port.lef $(PORT_VIEWS)/ftx_port_slow.lib \
                  $(PORT_VIEWS)/ftx_port_fast.lib $(PORT_VIEWS)/ftx_port_typical.lib
# VIEW_SLEW_LIMIT=1 gives the Liberty views' pins the kit's slew limit (write_views.tcl);
# the views that the top's flow and its first two ECO rounds read have none.
VIEW_SLEW_LIMIT ?= 0
VIEW_ORFS = OMP_NUM_THREADS=$(CLUSTER_THREADS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/ftx_port/config.mk \
            WORK_HOME=$(PORT_WORK) FLOW_VARIANT=$(PORT_VARIANT) NUM_CORES=$(CLUSTER_THREADS) LOG_DIR=$(PORT_VIEWS)/logs \
            VIEWS_DIR=$(PORT_VIEWS) VIEW_SDC=$(PROJECT)/flow/ftx_port/func.sdc VIEW_STAGE=$(PORT_VIEW_STAGE) \
            VIEW_SLEW_LIMIT=$(VIEW_SLEW_LIMIT) \
            'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
            RUN_SCRIPT=$(PROJECT)/flow/views/write_views.tcl

port-views: $(PORT_VIEW_FILES)

$(PORT_VIEWS)/ftx_port.lef: $(PORT_VIEW_DB) $(PROJECT)/flow/views/write_views.tcl
	mkdir -p $(PORT_VIEWS)/logs
	$(VIEW_ORFS) run VIEW=lef RUN_LOG_NAME_STEM=lef

$(PORT_VIEWS)/ftx_port_%.lib: $(PORT_VIEW_DB) $(PROJECT)/flow/views/write_views.tcl \
                              $(PROJECT)/flow/ftx_port/func.sdc $(PROJECT)/flow/ftx_port/flow.sdc
	mkdir -p $(PORT_VIEWS)/logs
	$(VIEW_ORFS) run VIEW=$* CORNERS=$* RUN_LOG_NAME_STEM=$*

# The top's copy of the views
# The top reads a copy, so a partition run in progress can't change its inputs between
# stages. A missing copy is taken from the partition's views; 'make cluster-views' takes
# a new one, the partition's GDS included once it is routed. Stages from the one that
# reads a changed view on must then run again.
CLUSTER_VIEW_FILES = $(patsubst $(PORT_VIEWS)/%,$(CLUSTER_VIEWS)/%,$(PORT_VIEW_FILES))

$(CLUSTER_VIEWS)/%: | $(PORT_VIEWS)/%
	mkdir -p $(CLUSTER_VIEWS)
	cp -p $(PORT_VIEWS)/$* $@

$(CLUSTER_VIEWS)/ftx_port.gds: | $(PORT_VIEW_RESULTS)/6_final.gds
	mkdir -p $(CLUSTER_VIEWS)
	cp -p $(PORT_VIEW_RESULTS)/6_final.gds $@

cluster-views: $(PORT_VIEW_FILES)
	mkdir -p $(CLUSTER_VIEWS)
	cp -p $(PORT_VIEW_FILES) $(CLUSTER_VIEWS)/
	if [ -f $(PORT_VIEW_RESULTS)/6_final.gds ]; then cp -p $(PORT_VIEW_RESULTS)/6_final.gds $(CLUSTER_VIEWS)/ftx_port.gds; fi
	ls -l $(CLUSTER_VIEWS)

# The top's flow ran (cluster-route-8) on the views of the partition's routed run ahead of
# its ECO rounds (port-route-4, variant base), and only its ECO on the signed partition's:
# a copy of its own, so that the partition's rounds and the top's flow can run side by side.
CLUSTER_ROUTE_PORT_VARIANT := base
PORT_ROUTE_VIEWS = $(PORT_WORK)/views_$(CLUSTER_ROUTE_PORT_VARIANT)
CLUSTER_ROUTE_VIEWS = $(PROJECT)/build/ftx_cluster_views_$(CLUSTER_ROUTE_PORT_VARIANT)

.PHONY: cluster-route-views
cluster-route-views:
	$(MAKE) cluster-views PORT_VARIANT=$(CLUSTER_ROUTE_PORT_VARIANT) PORT_VIEWS=$(PORT_ROUTE_VIEWS) \
	  CLUSTER_VIEWS=$(CLUSTER_ROUTE_VIEWS)

# Top level, stage by stage
cluster-synth: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) synth

cluster-floorplan: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) floorplan

cluster-place: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) place

# The hook scripts of these stages are no prerequisite of the flow's own rules, so each
# stage runs again from the database before it.
cluster-cts: cluster-place
	$(CLUSTER_ORFS) do-cts

cluster-grt: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) do-5_1_grt

cluster-route: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) do-route

# Detailed routing and fillers on the existing global route
cluster-drt: | $(CLUSTER_VIEW_FILES)
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Filler, extraction, final report and the GDS with the partition's merged in
cluster-final: | $(CLUSTER_VIEW_FILES) $(CLUSTER_VIEWS)/ftx_port.gds
	$(CLUSTER_ORFS) finish

# Timing, slew and routing ECO on the routed top, a flow variant of its own
# (flow/lib/eco.tcl), then the flow's fill, final report and merged GDS
# The top's edits (flow/ftx_cluster/eco_top.tcl: the south east registers' delay, smaller
# delay cells near setup misses, delay cells at hold misses), then slew and setup repair
# to a 5 ps margin, with the level's own constraints (flow.sdc). New cells beside a pin
# that has lost its access points move away. Every net of an instance on a changed net is
# routed again, and the nets of the pins that earlier attempts stopped on
# (eco_reroute_pins.txt).
# It runs (cluster-eco-9) against the views of the partition's second round (eco2), in a
# copy of their own, so that the partition's third round and the top's ECO can run side by
# side; the round after it reads the signed partition's views.
# CLUSTER_ECO_FROM names the routed variant it starts from, CLUSTER_ECO_VARIANT its own.
CLUSTER_ECO_FROM ?= base
CLUSTER_ECO_VARIANT ?= eco2
CLUSTER_ECO_RESULTS = $(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_ECO_VARIANT)
CLUSTER_ECO_REPAIRS ?= design setup
# CLUSTER_ECO_SDC: the level's own constraints in place of the routed run's (ECO_SDC of
# eco.tcl), empty for the routed run's (cluster-eco-8, variant eco); CLUSTER_ECO_EAST_BUFFER=0
# leaves out eco_top.tcl's buffer ahead of the south east registers.
CLUSTER_ECO_SDC ?= $(PROJECT)/flow/ftx_cluster/flow.sdc
CLUSTER_ECO_EAST_BUFFER ?= 1
CLUSTER_ECO_SETUP_SLACK_MARGIN ?= 5
CLUSTER_ECO_PORT_VARIANT := eco2
PORT_ECO_VIEWS = $(PORT_WORK)/views_$(CLUSTER_ECO_PORT_VARIANT)
CLUSTER_ECO_VIEWS = $(PROJECT)/build/ftx_cluster_views_$(CLUSTER_ECO_PORT_VARIANT)

.PHONY: cluster-eco-views cluster-eco-vt
cluster-eco-views:
	$(MAKE) cluster-views PORT_VARIANT=$(CLUSTER_ECO_PORT_VARIANT) PORT_VIEWS=$(PORT_ECO_VIEWS) \
	  CLUSTER_VIEWS=$(CLUSTER_ECO_VIEWS)

cluster-eco: CLUSTER_VIEWS = $(CLUSTER_ECO_VIEWS)
cluster-eco: cluster-eco-views
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_ECO_FROM) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_ECO_FROM)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl \
	  ECO_PRE_TCL=$(PROJECT)/flow/ftx_cluster/eco_top.tcl ECO_REPAIRS='$(CLUSTER_ECO_REPAIRS)' \
	  ECO_SDC=$(CLUSTER_ECO_SDC) ECO_EAST_BUFFER=$(CLUSTER_ECO_EAST_BUFFER) \
	  ECO_SETUP_SLACK_MARGIN=$(CLUSTER_ECO_SETUP_SLACK_MARGIN) \
	  ECO_REROUTE_INSTANCES=1 ECO_REROUTE_PINS=$(PROJECT)/flow/ftx_cluster/eco_reroute_pins.txt ECO_PIN_ACCESS=1 \
	  ECO_REPEATER_DONT_USE='HB*'
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_ECO_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# A second round on the first (variant eco3, cluster-eco-10): threshold-voltage swaps only
# (flow/ftx_cluster/eco_top_vt.tcl), run before the incremental global route starts, so
# that every cell keeps its place and every net its wires; no repair. Against the signed
# partition's views (the top's copy, 'make cluster-views').
CLUSTER_VT_VARIANT := eco3
cluster-eco-vt: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
cluster-eco-vt: | $(CLUSTER_VIEW_FILES) $(CLUSTER_VIEWS)/ftx_port.gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_VT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_ECO_RESULTS) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_ECO_VARIANT)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl \
	  ECO_PRE_TCL=$(PROJECT)/flow/ftx_cluster/eco_top_vt.tcl ECO_REPAIRS=none ECO_PRE_BEFORE_GRT=1 \
	  ECO_SDC=$(CLUSTER_ECO_SDC)
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_VT_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_VT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# A third round (variant eco4, cluster-eco-11): slew repair on the nets into the
# partitions, against the signed partition's views with the kit's slew limit on their
# pins (a copy of their own), which the views before had not: flat timing read 738 ps of
# slew and a setup miss of 140.7 ps at u_port1/dlp[5] on cluster-eco-10, where the views
# gave no limit and a scalar setup time. Only the repair's buffers and the nets they
# split are placed and routed again.
CLUSTER_SLEW_PORT_VARIANT := eco3
CLUSTER_SLEW_FROM := $(CLUSTER_VT_VARIANT)
CLUSTER_SLEW_VARIANT := eco4
PORT_SLEW_VIEWS = $(PORT_WORK)/views_$(CLUSTER_SLEW_PORT_VARIANT)_slew
CLUSTER_SLEW_VIEWS = $(PROJECT)/build/ftx_cluster_views_slew

.PHONY: cluster-slew-views cluster-eco-slew
cluster-slew-views:
	$(MAKE) cluster-views PORT_VARIANT=$(CLUSTER_SLEW_PORT_VARIANT) PORT_VIEWS=$(PORT_SLEW_VIEWS) \
	  CLUSTER_VIEWS=$(CLUSTER_SLEW_VIEWS) VIEW_SLEW_LIMIT=1

cluster-eco-slew: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
cluster-eco-slew: CLUSTER_VIEWS = $(CLUSTER_SLEW_VIEWS)
cluster-eco-slew: cluster-slew-views
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_SLEW_FROM) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_SLEW_FROM)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl ECO_REPAIRS=design ECO_SDC=$(CLUSTER_ECO_SDC) \
	  ECO_REROUTE_INSTANCES=1 ECO_PIN_ACCESS=1 ECO_REPEATER_DONT_USE='HB*'
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# The slew round's second step (variant eco5): its router stopped at the flow's twelve
# passes with 33 markers in the north channel, and sign-off read setup -88 ps at SS on the
# ACK/NAK trunks (the slew repair had put BUFx2 repeaters on them), slew over 320 ps on 14
# partition pins and hold -4 ps at FF on the PHY credit inputs. Slew, setup and hold
# repair on the extracted database, the markers' nets routed again; pin access is
# checked in a session of its own, so that every other net keeps its wires.
CLUSTER_SLEW2_VARIANT := eco5
.PHONY: cluster-eco-slew2
cluster-eco-slew2: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
cluster-eco-slew2: CLUSTER_VIEWS = $(CLUSTER_SLEW_VIEWS)
cluster-eco-slew2: cluster-slew-views
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW2_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_SLEW_VARIANT) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_SLEW_VARIANT)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl ECO_REPAIRS='design setup hold' ECO_SDC=$(CLUSTER_ECO_SDC) \
	  ECO_SETUP_SLACK_MARGIN=$(CLUSTER_ECO_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=2 \
	  ECO_PIN_ACCESS=session ECO_REPEATER_DONT_USE='HB*' \
	  ECO_REROUTE_PINS=$(PROJECT)/flow/ftx_cluster/eco_slew_reroute_pins.txt DETAILED_ROUTE_END_ITERATION=20
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW2_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW2_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# The slew round's third step (variant eco6): threshold-voltage swaps only, on eco5's routed
# database (flow/ftx_cluster/eco_slew_vt_swaps.txt, from eco5's sign-off parasitics), run
# before the incremental global route starts, so that every cell keeps its place and every
# net its wires; no repair.
CLUSTER_SLEW_VT_VARIANT := eco6
.PHONY: cluster-eco-slew-vt
cluster-eco-slew-vt: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
cluster-eco-slew-vt: CLUSTER_VIEWS = $(CLUSTER_SLEW_VIEWS)
cluster-eco-slew-vt: cluster-slew-views
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_SLEW2_VARIANT) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_SLEW2_VARIANT)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl \
	  ECO_PRE_TCL=$(PROJECT)/flow/lib/vt_swaps.tcl ECO_VT_SWAPS=$(PROJECT)/flow/ftx_cluster/eco_slew_vt_swaps.txt \
	  ECO_REPAIRS=none ECO_PRE_BEFORE_GRT=1 ECO_SDC=$(CLUSTER_ECO_SDC)
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VT_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_SLEW_VT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# A round for flat timing (variant eco7) on eco6's routed database: threshold-voltage
# swaps and nine trunk repeaters to a stronger drive (flow/ftx_cluster/eco_flat_swaps.txt,
# from flat timing of eco6, flow/lib/flat_vt_whatif.tcl), before the incremental global
# route starts; no repair. The resized cells are legalized and their nets routed again;
# pin access is checked in a session of its own, so that every other net keeps its wires.
CLUSTER_FLAT_VARIANT := eco7
.PHONY: cluster-eco-flat
cluster-eco-flat: CLUSTER_STEP_THREADS = $(CLUSTER_ECO_THREADS)
cluster-eco-flat: CLUSTER_VIEWS = $(CLUSTER_SLEW_VIEWS)
cluster-eco-flat: cluster-slew-views
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_FLAT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_SLEW_VT_VARIANT) \
	  ECO_DRC_REPORT=$(CLUSTER_WORK)/reports/asap7/ftx_cluster/$(CLUSTER_SLEW_VT_VARIANT)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_cluster/global_route.tcl \
	  ECO_PRE_TCL=$(PROJECT)/flow/lib/vt_swaps.tcl ECO_VT_SWAPS=$(PROJECT)/flow/ftx_cluster/eco_flat_swaps.txt \
	  ECO_REPAIRS=none ECO_PRE_BEFORE_GRT=1 ECO_SDC=$(CLUSTER_ECO_SDC) ECO_PIN_ACCESS=session \
	  DETAILED_ROUTE_END_ITERATION=20
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_FLAT_VARIANT) do-finish do-gds
	$(CLUSTER_ORFS) FLOW_VARIANT=$(CLUSTER_FLAT_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# Nets that share a name with an instance, renamed in the final database in place
# (flow/lib/net_names.tcl); the tree stage names its delay nets apart from cluster-route-6 on
cluster-net-names:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=net_names

# Floorplan targets, slow-corner timing and channel use of the placed top
cluster-check: cluster-place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ftx_cluster/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

cluster-report: cluster-place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ftx_cluster/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  CORNERS=slow

# Timing of a built stage in each mode at each corner, one corner a session
REPORT_STAGE ?= 6_final
cluster-report-stage:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(CLUSTER_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ftx_cluster/report_stage.tcl REPORT_STAGE=$(REPORT_STAGE) \
	    REPORT_SDC=$(PROJECT)/flow/ftx_cluster/$$mode.sdc CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$${mode}_$$corner || status=1; \
	done; done; \
	exit $$status

cluster-image: cluster-place
	OMP_NUM_THREADS=$(CLUSTER_THREADS) IMAGE_DB=$(CLUSTER_RESULTS)/3_place.odb IMAGE_PNG=$(CLUSTER_WORK)/ftx_cluster_place.png \
	  xvfb-run -a openroad -no_splash -threads $(CLUSTER_THREADS) -exit flow/lib/layout_image.tcl

# The run of record's final database (CLUSTER_VARIANT)
cluster-route-image:
	OMP_NUM_THREADS=$(CLUSTER_THREADS) IMAGE_DB=$(CLUSTER_WORK)/results/asap7/ftx_cluster/$(CLUSTER_VARIANT)/6_final.odb \
	  IMAGE_PNG=$(CLUSTER_WORK)/ftx_cluster_route.png \
	  IMAGE_PIXELS=700 xvfb-run -a openroad -no_splash -threads $(CLUSTER_THREADS) -exit flow/lib/layout_image.tcl

# Bump feed points for the sign-off configuration's [power] sources
cluster-power-sources: cluster-floorplan
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ftx_cluster/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  SOURCES_DB=$(CLUSTER_RESULTS)/2_floorplan.odb SOURCES_FILE=$(CLUSTER_WORK)/power_sources.toml

cluster-early: cluster-place
	signoff run -j $(CLUSTER_THREADS) signoff/ftx_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb \
	  --out build/signoff_early_cluster

clean-cluster:
	rm -rf $(CLUSTER_WORK)
