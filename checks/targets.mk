# Flat timing across the hierarchy and the targets that signoff does not measure

CHECKS_TIMING_WORK ?= build/checks_timing
CHECKS_TIMING_THREADS := 2
CHECKS_TOP_FINAL ?= build/ftx_cluster/results/asap7/ftx_cluster/$(CLUSTER_VARIANT)
CHECKS_PORT_FINAL ?= build/ftx_port/results/asap7/ftx_port/$(PORT_VARIANT)

# Netlists and parasitics: the flow's own, written by its final report with the kit's
# extraction rules
FLAT_TOP_NETLIST ?= $(CHECKS_TOP_FINAL)/6_final.v
FLAT_PORT_NETLIST ?= $(CHECKS_PORT_FINAL)/6_final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP_FINAL)/6_final.spef
FLAT_PORT_SPEF ?= $(CHECKS_PORT_FINAL)/6_final.spef
FLAT_PORT_REPORT ?= build/ftx_port/logs/asap7/ftx_port/$(PORT_VARIANT)/6_report.log
FLAT_CLOCKS ?= propagated

TARGETS_TOP_DB ?= $(CHECKS_TOP_FINAL)/6_final.odb
TARGETS_PORT_DB ?= $(CHECKS_PORT_FINAL)/6_final.odb
TARGETS_PORT_START_DB ?= build/ftx_port/results/asap7/ftx_port/base/2_floorplan.odb

FLAT_OUT = $(CHECKS_TIMING_WORK)/flat
TARGETS_OUT = $(CHECKS_TIMING_WORK)/targets
BAD_OUT = $(CHECKS_TIMING_WORK)/bad
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
CLOCK_CORNERS = slow fast

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
              FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)
TARGETS_INPUTS = TARGETS_TOP_DB=$(TARGETS_TOP_DB) TARGETS_PORT_DB=$(TARGETS_PORT_DB) \
                 TARGETS_PORT_START_DB=$(TARGETS_PORT_START_DB)
STA = FLOW_HOME=$(FLOW_HOME) OMP_NUM_THREADS=$(CHECKS_TIMING_THREADS) sta -no_splash -threads $(CHECKS_TIMING_THREADS) -exit
OPENROAD = FLOW_HOME=$(FLOW_HOME) OMP_NUM_THREADS=$(CHECKS_TIMING_THREADS) openroad -no_splash -threads $(CHECKS_TIMING_THREADS) -exit

.PHONY: flat-timing flat-timing-extract flat-timing-bad targets targets-floorplan targets-clock targets-bad

# Flat timing
# One session for each mode and corner; the summary fails on any failed or missing run.
flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(addprefix $(FLAT_OUT)/,$(addsuffix .txt,$(FLAT_RUNS)))
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_RESULT=$(FLAT_OUT)/$$run.txt \
	    $(STA) checks/flat_timing.tcl > $(FLAT_OUT)/$$run.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|note) " $(FLAT_OUT)/$$run.log | grep -v "^note  .*_netlist\|^note  .*_spef"; \
	done; \
	tclsh checks/flat_timing_summary.tcl $(FLAT_PORT_REPORT) $(addprefix $(FLAT_OUT)/,$(addsuffix .txt,$(FLAT_RUNS))) || status=1; \
	exit $$status

# Netlists and parasitics written afresh from the final databases, for FLAT_*_NETLIST and
# FLAT_*_SPEF in place of the flow's own
flat-timing-extract:
	EXTRACT_DB=$(TARGETS_TOP_DB) EXTRACT_NETLIST=$(CHECKS_TIMING_WORK)/extract/ftx_cluster.v \
	  EXTRACT_SPEF=$(CHECKS_TIMING_WORK)/extract/ftx_cluster.spef $(OPENROAD) checks/flat_timing_extract.tcl
	EXTRACT_DB=$(TARGETS_PORT_DB) EXTRACT_NETLIST=$(CHECKS_TIMING_WORK)/extract/ftx_port.v \
	  EXTRACT_SPEF=$(CHECKS_TIMING_WORK)/extract/ftx_port.spef $(OPENROAD) checks/flat_timing_extract.tcl

# Targets
TARGETS_FLOORPLAN_RUN = mkdir -p $(TARGETS_OUT); rm -f $(TARGETS_OUT)/floorplan.txt; \
  $(TARGETS_INPUTS) TARGETS_FLOORPLAN_RESULT=$(TARGETS_OUT)/floorplan.txt \
    $(OPENROAD) -no_init checks/targets_floorplan.tcl > $(TARGETS_OUT)/floorplan.log 2>&1; \
  status=$$?; grep -E "^(pass|FAIL|note) " $(TARGETS_OUT)/floorplan.log; exit $$status
TARGETS_CLOCK_RUN = mkdir -p $(TARGETS_OUT); rm -f $(TARGETS_OUT)/clock_*.txt; status=0; \
  for corner in $(CLOCK_CORNERS); do \
    $(FLAT_INPUTS) TARGETS_CORNER=$$corner TARGETS_CLOCK_RESULT=$(TARGETS_OUT)/clock_$$corner.txt \
      $(STA) checks/targets_clock.tcl > $(TARGETS_OUT)/clock_$$corner.log 2>&1 || status=1; \
    grep -E "^(pass|FAIL|note) " $(TARGETS_OUT)/clock_$$corner.log | grep -v "^note  .*_netlist\|^note  .*_spef"; \
  done; \
  exit $$status

targets-floorplan:
	@$(TARGETS_FLOORPLAN_RUN)

targets-clock:
	@$(TARGETS_CLOCK_RUN)

targets:
	@status=0; \
	( $(TARGETS_FLOORPLAN_RUN) ) || status=1; \
	( $(TARGETS_CLOCK_RUN) ) || status=1; \
	tclsh checks/targets_summary.tcl $(TARGETS_OUT)/floorplan.txt \
	  $(addprefix $(TARGETS_OUT)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS))) || status=1; \
	exit $$status

# Bad inputs
# Each case must fail its check with the line given; the target fails if a case passes.
# The cases in tests/cases change a copy of the inputs above.
expect_failing_case = if ( $(1) ) > $(strip $(2)) 2>&1; then echo "FAIL  $(strip $(3)): passed"; exit 1; \
                 elif grep -q "$(4)" $(strip $(2)); then \
                   echo "pass  $(strip $(3)) fails: $$(grep -m1 '$(4)' $(strip $(2)))"; \
                 else echo "FAIL  $(strip $(3)): failed without '$(4)', see $(strip $(2))"; exit 1; fi

flat-timing-bad:
	mkdir -p $(BAD_OUT)
	sed -f tests/cases/flat_unlinked_cell.sed $(FLAT_PORT_NETLIST) > $(BAD_OUT)/flat_unlinked_cell.v
	awk -f tests/cases/flat_unannotated.awk $(FLAT_TOP_SPEF) > $(BAD_OUT)/flat_unannotated.spef
	@$(call expect_failing_case,$(FLAT_INPUTS) FLAT_PORT_NETLIST=$(BAD_OUT)/flat_unlinked_cell.v \
	  FLAT_RESULT=$(BAD_OUT)/flat_unlinked_cell.txt $(STA) checks/flat_timing.tcl,$(BAD_OUT)/flat_unlinked_cell.log,\
	  partition netlist with an unknown cell,FAIL  every one of)
	@$(call expect_failing_case,$(FLAT_INPUTS) FLAT_PORT_SPEF=$(BAD_OUT)/no_such.spef \
	  FLAT_RESULT=$(BAD_OUT)/flat_missing_spef.txt $(STA) checks/flat_timing.tcl,$(BAD_OUT)/flat_missing_spef.log,\
	  partition parasitics missing,FAIL  inputs present)
	@$(call expect_failing_case,$(FLAT_INPUTS) FLAT_TOP_SPEF=$(BAD_OUT)/flat_unannotated.spef \
	  FLAT_RESULT=$(BAD_OUT)/flat_unannotated.txt $(STA) checks/flat_timing.tcl,$(BAD_OUT)/flat_unannotated.log,\
	  top parasitics with nets left out,FAIL  drivers with loads but without)
	@$(call expect_failing_case,$(FLAT_INPUTS) FLAT_EXTRA_SDC=tests/cases/flat_setup_uncertainty.sdc \
	  FLAT_RESULT=$(BAD_OUT)/flat_setup_uncertainty.txt $(STA) checks/flat_timing.tcl,$(BAD_OUT)/flat_setup_uncertainty.log,\
	  setup uncertainty of 400 ps,FAIL  worst setup slack)
	@$(call expect_failing_case,$(FLAT_INPUTS) FLAT_EXTRA_SDC=tests/cases/flat_tight_slew.sdc \
	  FLAT_RESULT=$(BAD_OUT)/flat_tight_slew.txt $(STA) checks/flat_timing.tcl,$(BAD_OUT)/flat_tight_slew.log,\
	  slew limit of 20 ps,FAIL  pins over their slew limit)

targets-bad:
	mkdir -p $(BAD_OUT)
	for case in targets_slvt:$(TARGETS_PORT_DB) targets_lane_order:$(TARGETS_TOP_DB) targets_north_channel:$(TARGETS_TOP_DB); do \
	  CASE_IN=$${case#*:} CASE_OUT=$(BAD_OUT)/$${case%%:*}.odb $(OPENROAD) -no_init tests/cases/$${case%%:*}.tcl \
	    > $(BAD_OUT)/$${case%%:*}_edit.log 2>&1 || exit 1; \
	done
	@$(call expect_failing_case,$(TARGETS_INPUTS) TARGETS_PORT_DB=$(BAD_OUT)/targets_slvt.odb \
	  TARGETS_FLOORPLAN_RESULT=$(BAD_OUT)/targets_slvt.txt $(OPENROAD) -no_init checks/targets_floorplan.tcl,\
	  $(BAD_OUT)/targets_slvt.log,partition with half its cells moved to SLVT,FAIL  SLVT)
	@$(call expect_failing_case,$(TARGETS_INPUTS) TARGETS_TOP_DB=$(BAD_OUT)/targets_lane_order.odb \
	  TARGETS_FLOORPLAN_RESULT=$(BAD_OUT)/targets_lane_order.txt $(OPENROAD) -no_init checks/targets_floorplan.tcl,\
	  $(BAD_OUT)/targets_lane_order.log,two PHY pins swapped,FAIL  south edge west to east)
	@$(call expect_failing_case,$(TARGETS_INPUTS) TARGETS_TOP_DB=$(BAD_OUT)/targets_north_channel.odb \
	  TARGETS_FLOORPLAN_RESULT=$(BAD_OUT)/targets_north_channel.txt $(OPENROAD) -no_init checks/targets_floorplan.tcl,\
	  $(BAD_OUT)/targets_north_channel.log,die 10 um taller,FAIL  north channel)
	@$(call expect_failing_case,$(TARGETS_INPUTS) TARGETS_PORT_START_DB=$(BAD_OUT)/no_such.odb \
	  TARGETS_FLOORPLAN_RESULT=$(BAD_OUT)/targets_missing_db.txt $(OPENROAD) -no_init checks/targets_floorplan.tcl,\
	  $(BAD_OUT)/targets_missing_db.log,floorplan database missing,FAIL  databases present)
	@$(call expect_failing_case,$(FLAT_INPUTS) TARGETS_EXTRA_SDC=tests/cases/targets_late_port_register.sdc \
	  TARGETS_CLOCK_RESULT=$(BAD_OUT)/targets_late_port_register.txt $(STA) checks/targets_clock.tcl,\
	  $(BAD_OUT)/targets_late_port_register.log,a port register of u_port3 clocked late,FAIL  partition:)
