# Late kit update, an ECO on the signed databases

KIT_UPDATE_DIR = $(PROJECT)/build/kit_update
KIT_UPDATE_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: kit-update port-update

# The derived kit: Liberty without xp33 cells, rules and layer RC at 1.15 times the
# capacitance on M1 to M7
kit-update: $(KIT_UPDATE_DIR)/manifest.json

$(KIT_UPDATE_DIR)/manifest.json: eco/kit_update/derive_kit.py
	python3 eco/kit_update/derive_kit.py --platform $(KIT_UPDATE_PLATFORM) --out $(KIT_UPDATE_DIR)

# Partition: every xp33 cell to its next drive, then slew, setup and hold repair at the
# new capacitance, on port-eco-3 (the signed database). The pins whose shapes stay keep
# their wires, and the wider cells move with no free site beside them.
# The ECO session reads the installed Liberty, so that the signed netlist times before its
# swaps, and bars xp33 cells by the dont-use list; the later steps read the derived kit's.
PORT_UPDATE_BASE = eco3
PORT_UPDATE_SPEF = $(PORT_WORK)/results/asap7/ftx_port/update/eco_start.spef
port-update: kit-update
	$(PORT_ORFS) KIT_UPDATE=$(KIT_UPDATE_DIR) FLOW_VARIANT=update run RUN_SCRIPT=$(PROJECT)/eco/kit_update/extract.tcl \
	  RUN_LOG_NAME_STEM=extract ECO_BASE=$(PORT_WORK)/results/asap7/ftx_port/$(PORT_UPDATE_BASE) \
	  ECO_SPEF=$(PORT_UPDATE_SPEF)
	$(PORT_ORFS) KIT_UPDATE=$(KIT_UPDATE_DIR) LIB_DIR=$(KIT_UPDATE_PLATFORM)/lib/NLDM FLOW_VARIANT=update \
	  run RUN_SCRIPT=$(PROJECT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(PORT_WORK)/results/asap7/ftx_port/$(PORT_UPDATE_BASE) \
	  ECO_DRC_REPORT=$(PORT_WORK)/reports/asap7/ftx_port/$(PORT_UPDATE_BASE)/5_route_drc.rpt \
	  ECO_GRT_TCL=$(PROJECT)/flow/ftx_port/global_route.tcl \
	  ECO_PRE_TCL=$(PROJECT)/eco/kit_update/swap_banned.tcl ECO_REPAIRS='design setup hold' \
	  ECO_SETUP_SLACK_MARGIN=$(PORT_ECO_SETUP_SLACK_MARGIN) \
	  ECO_SPEF=$(PORT_UPDATE_SPEF) ECO_FOOTPRINT=geometry ECO_PADDING=0
	$(PORT_ORFS) KIT_UPDATE=$(KIT_UPDATE_DIR) FLOW_VARIANT=update do-finish do-gds
	$(PORT_ORFS) KIT_UPDATE=$(KIT_UPDATE_DIR) FLOW_VARIANT=update run RUN_SCRIPT=$(PROJECT)/flow/lib/net_names.tcl \
	  RUN_LOG_NAME_STEM=net_names
