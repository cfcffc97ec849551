ifndef PNR_MK_INCLUDED
PNR_MK_INCLUDED := 1

# LAYOUT
# laypnr runs the flow scripts in flow/ (OpenROAD commands). The picture and
# the floorplan check run in openroad from the DEF, which is all it can read
# of a laypnr database.
PNR_NETLIST  ?= $(SYNTH_DIR)/$(TOP).v
PNR_SDC      ?= constraints/func.sdc
PNR_THREADS  := $(shell t=$(THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
PNR_HOOK     := tools/pnr_repair.tcl
PNR_ENV      := RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(PNR_SDC) NUM_CORES=$(PNR_THREADS) \
                PRE_REPAIR_TIMING_TCL=$(PNR_HOOK)
PNR_SETUP    := flow/config.tcl flow/setup.tcl $(PNR_SDC)

FLOORPLAN_DB := $(PNR_DIR)/2_floorplan.odb
PLACE_DB     := $(PNR_DIR)/3_place.odb
PLACE_IMAGE  := $(PNR_DIR)/place.png

.PHONY: floorplan place picture check-floorplan

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(PLACE_IMAGE)

$(FLOORPLAN_DB): $(PNR_NETLIST) $(PNR_SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_plan.txt flow/pdn.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) NETLIST=$(PNR_NETLIST) laypnr -exit flow/floorplan.tcl > $(PNR_DIR)/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/2_floorplan.log; exit 1; }
	@grep -E '^(cells|macro field|bands|feedthrough|station|way logic|power grid)' $(PNR_DIR)/2_floorplan.log

$(PLACE_DB): $(FLOORPLAN_DB) $(PNR_SETUP) $(PNR_HOOK) flow/scan.tcl flow/place.tcl flow/report.tcl
	$(PNR_ENV) INPUT_DB=$(FLOORPLAN_DB) laypnr -exit flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/3_place.log; exit 1; }
	@grep -E '^(scan:|station run|check_placement|worst slack|wns|tns|cells)' $(PNR_DIR)/3_place.log

$(PLACE_IMAGE): $(PLACE_DB) flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(PNR_DIR)/3_place.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PLACE_DB)
	FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def PLACED_DEF=$(PNR_DIR)/3_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

endif
