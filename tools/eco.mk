ifndef TOOLS_ECO_MK_INCLUDED
TOOLS_ECO_MK_INCLUDED := 1

# ECO SYNTHESIS
# gatesyn runs the release's synthesis script unchanged on the patched RTL.
.PHONY: eco-synth eco-route eco-repair

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) constraints/func.sdc tools/synth.tcl $(SYNTH_SETTINGS)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(L1_ENTRIES) $(THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/$(TOP).log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/$(TOP).log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/$(TOP).summary.rpt

# ECO LAYOUT
# laypnr runs the ECO script on the release 1.1 database with the release's
# stage settings.
eco-route: $(ECO_ROUTE_DB)
eco-repair: $(ECO_HOLD_DB)

$(ECO_ROUTE_DB): $(BASE_FINAL_DB) $(ECO_PATCH) $(SCAN_DIR)/scan_description.txt $(STAGE_SETUP) \
                 $(ECO_DIR)/eco.tcl eco/eco_procs.tcl
	$(ROUTE_ENV) RESULTS_DIR=$(ECO_PNR) INPUT_DB=$(BASE_FINAL_DB) ECO_PATCH=$(ECO_PATCH) \
	  SCAN_DESCRIPTION_IN=$(SCAN_DIR)/scan_description.txt SCAN_DESCRIPTION_OUT=$(ECO_SCAN_DESCRIPTION) \
	  laypnr -exit $(ECO_DIR)/eco.tcl > $(ECO_PNR)/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/eco_route.log; exit 1; }
	@grep -E '^(eco:|check_placement)' $(ECO_PNR)/eco_route.log | grep -v -E '^eco: (removed|clock) '

# Setup of the ECO's cells at the slow corner, then hold at the fast corner,
# each in a session of its own and each followed by incremental routing.
$(ECO_SETUP_DB): $(ECO_ROUTE_DB) eco/eco_setup.tcl eco/eco_procs.tcl
	$(ROUTE_ENV) RESULTS_DIR=$(ECO_PNR) INPUT_DB=$(ECO_ROUTE_DB) ECO_CELLS=$(ECO_PNR)/eco_cells.txt \
	  laypnr -exit eco/eco_setup.tcl > $(ECO_PNR)/eco_setup.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/eco_setup.log; exit 1; }
	@grep -E '^(eco:|check_placement)' $(ECO_PNR)/eco_setup.log

$(ECO_HOLD_DB): $(ECO_SETUP_DB) eco/eco_hold.tcl eco/eco_procs.tcl
	$(ROUTE_ENV) RESULTS_DIR=$(ECO_PNR) INPUT_DB=$(ECO_SETUP_DB) ECO_CELLS=$(ECO_PNR)/eco_cells_setup.txt \
	  laypnr -exit eco/eco_hold.tcl > $(ECO_PNR)/eco_hold.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/eco_hold.log; exit 1; }
	@grep -E '^(eco:|check_placement)' $(ECO_PNR)/eco_hold.log

endif
