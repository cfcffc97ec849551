ifndef ROUTE_MK_INCLUDED
ROUTE_MK_INCLUDED := 1

# CLOCK TREE, ROUTING, ECO, FINISH AND VIEWS
# laypnr runs the stage scripts in flow/. Its own tree options stay here in
# CTS_ARGS. The GDS merge runs in KLayout.
CTS_DB       := $(PNR_DIR)/4_cts.odb
ROUTE_DB     := $(PNR_DIR)/5_route.odb
ECO_DB       := $(PNR_DIR)/7_eco.odb
VT_DB        := $(PNR_DIR)/8_vt.odb
FINAL_DB     := $(PNR_DIR)/6_final.odb
FINAL_GDS    := $(PNR_DIR)/6_final.gds
VIEWS_DIR    := $(BUILD)/views
ECO          ?= 1
VT           ?= 1

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# the port registers must stay within 41.7 ps of the mean arrival. Register
# clock pins aim at 60 ps of slew at the slow corner, well inside the 60 ps
# limit at the typical one.
CTS_ARGS     := -max_skew 25 -max_slew 60

# Hold repair pads only the ends that miss its margin. By default it also pads
# ends that meet hold narrowly, which took four buffers an end on scan paths
# that met hold by 15 to 35 ps once routed.
HOLD_ARGS    := -hold_missed_only
ROUTE_HOOK   := tools/pnr_layers.tcl
ROUTE_ENV    := $(PNR_ENV) CTS_ARGS="$(CTS_ARGS)" HOLD_ARGS="$(HOLD_ARGS)" PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOK)
STAGE_SETUP  := $(PNR_SETUP) $(PNR_HOOK) $(ROUTE_HOOK) flow/report.tcl

VT_INPUT     := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB))
FINISH_INPUT := $(if $(filter 1,$(VT)),$(VT_DB),$(VT_INPUT))

.PHONY: cts route eco vt finish gds views check-clock

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
vt: $(VT_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/$(TOP).lef

$(CTS_DB): $(PLACE_DB) $(STAGE_SETUP) flow/cts.tcl tools/route.mk
	$(ROUTE_ENV) INPUT_DB=$(PLACE_DB) laypnr -exit flow/cts.tcl > $(PNR_DIR)/4_cts.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/4_cts.log; exit 1; }
	@grep -E '^(macro clock:.*pins|station clock:.*moved|small clock|check_placement|figure)' $(PNR_DIR)/4_cts.log

$(ROUTE_DB): $(CTS_DB) $(STAGE_SETUP) flow/route.tcl
	$(ROUTE_ENV) INPUT_DB=$(CTS_DB) laypnr -exit flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/5_route.log; exit 1; }
	@grep -E '^(figure|\[INFO GRT-9010\])' $(PNR_DIR)/5_route.log

$(ECO_DB): $(ROUTE_DB) $(STAGE_SETUP) flow/eco.tcl
	$(ROUTE_ENV) INPUT_DB=$(ROUTE_DB) laypnr -exit flow/eco.tcl > $(PNR_DIR)/7_eco.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/7_eco.log; exit 1; }
	@grep -E '^(eco:|figure)' $(PNR_DIR)/7_eco.log

# Threshold recovery on the routed database. Cells move up at the slow
# corner, and hold is then checked at the fast one, each corner in a session
# of its own. Setup and leakage at the slow corner are reported before and after.
VT_LOGS      := $(PNR_DIR)/8_vt_slow_before.log $(PNR_DIR)/8_vt.log $(PNR_DIR)/8_vt_hold.log $(PNR_DIR)/8_vt_slow.log

$(VT_DB): $(VT_INPUT) $(STAGE_SETUP) flow/vt.tcl flow/vt_hold.tcl flow/swap.tcl flow/slow_report.tcl
	$(PNR_ENV) INPUT_DB=$(VT_INPUT) laypnr -exit flow/slow_report.tcl > $(PNR_DIR)/8_vt_slow_before.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/8_vt_slow_before.log; exit 1; }
	$(PNR_ENV) INPUT_DB=$(VT_INPUT) laypnr -exit flow/vt.tcl > $(PNR_DIR)/8_vt.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/8_vt.log; exit 1; }
	$(PNR_ENV) INPUT_DB=$(VT_INPUT) laypnr -exit flow/vt_hold.tcl > $(PNR_DIR)/8_vt_hold.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/8_vt_hold.log; exit 1; }
	$(PNR_ENV) INPUT_DB=$@ laypnr -exit flow/slow_report.tcl > $(PNR_DIR)/8_vt_slow.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/8_vt_slow.log; exit 1; }
	@grep -hE '^(vt:|figure)' $(VT_LOGS)

$(FINAL_DB): $(FINISH_INPUT) $(STAGE_SETUP) flow/finish.tcl
	$(ROUTE_ENV) INPUT_DB=$(FINISH_INPUT) laypnr -exit flow/finish.tcl > $(PNR_DIR)/6_final.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/6_final.log; exit 1; }
	@grep -E '^(check_|figure)' $(PNR_DIR)/6_final.log

# The kit ships no layout for the fakeram macros, so they stay empty in the GDS
# and sign-off treats them as black boxes.
GDS_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
GDS_CELLS    := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	rm -f $@
	klayout -zz -r flow/gds.py -rd design=$(TOP) -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd allow_empty='fakeram.*' \
	  -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ \
	  > $(PNR_DIR)/6_final_gds.log 2>&1 && test -s $@ || { tail -n 20 $(PNR_DIR)/6_final_gds.log; exit 1; }
	@grep -E '^(gds:)' $(PNR_DIR)/6_final_gds.log

# Each Liberty view is written in a session that has read only its own corner.
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) $(PNR_SDC) flow/views.tcl flow/config.tcl tools/views_model.tcl
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(VIEWS_DIR)/$(TOP).views.sdc
	for corner in slow fast; do \
	  $(PNR_ENV) SDC_FILE=$(VIEWS_DIR)/$(TOP).views.sdc VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner \
	    PRE_TIMING_MODEL_TCL=tools/views_model.tcl \
	    INPUT_DB=$(FINAL_DB) laypnr -exit flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -n 30 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	@grep -hE '^(view:)' $(VIEWS_DIR)/slow.log $(VIEWS_DIR)/fast.log

# The netlist view is the routed netlist that equivalence is proved on, and
# each mode's constraints go out as they are.
VIEW_MODES   := func shift
VIEW_COPIES  := $(VIEWS_DIR)/$(TOP).v $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP).%.sdc)

views: $(VIEW_COPIES)

$(VIEWS_DIR)/$(TOP).v: $(FINAL_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/6_final.v $@
	@echo "view: $@"

$(VIEWS_DIR)/$(TOP).%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	@echo "view: $@"

check-clock: $(FINAL_DB)
	@status=0; for corner in typical slow fast; do \
	  $(PNR_ENV) INPUT_DB=$(FINAL_DB) CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(PNR_DIR) laypnr -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|clock|  )' $(PNR_DIR)/clock_report_$$corner.log; \
	done; exit $$status

# REPAIR CENSUS
# Hold and rebuffer cells of the routed block, counted by the start and end
# of the chain each one stands in. laypnr reads the DEF in 4 s, against 26 s
# in OpenROAD, and writes the same table.
CENSUS_DIR   := $(BUILD)/census

.PHONY: census

census: $(FINAL_DB)
	@mkdir -p $(CENSUS_DIR)
	INPUT_DEF=$(PNR_DIR)/6_final.def CENSUS_CSV=$(CENSUS_DIR)/census.csv \
	  laypnr -exit scripts/repair_census.tcl > $(CENSUS_DIR)/census.log 2>&1 \
	  || { tail -n 20 $(CENSUS_DIR)/census.log; exit 1; }
	@grep -E '^(census|FAIL)' $(CENSUS_DIR)/census.log

endif
