ifndef ECO_MK_INCLUDED
ECO_MK_INCLUDED := 1

# FUNCTIONAL ECO return_count
# The frozen RTL, bench, model and cases are copied under the ECO's build
# folder and patched there, so that the release 1.1 files stay as tagged.
ECO_NAME      := return_count
ECO_DIR       := eco/$(ECO_NAME)
ECO_BUILD     := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/test.patch)
ECO_SOURCES   := $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(shell find tests/cases -type f)
ECO_STAMP     := $(ECO_SRC)/.patched
ECO_CONFIG    := signoff/axbridge_tlb_$(ECO_NAME).toml
ECO_RTL_FILES  = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))")

.PHONY: eco-source eco-function

eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# The function checks of the patched RTL, as CI runs them for the base
eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/eco_function

# LAYOUT
# The patch holds the cones that differ between the release synthesis and the
# patched one. The ECO script runs on the release 1.1 database, and the
# release's own finish, GDS and view recipes then run on the ECO's folder.
ECO_SYNTH_DIR        := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PNR              := $(ECO_BUILD)/pnr
ECO_PATCH            := $(ECO_PNR)/eco_patch.tcl
ECO_ROUTE_DB         := $(ECO_PNR)/eco_route.odb
ECO_SETUP_DB         := $(ECO_PNR)/eco_setup.odb
ECO_HOLD_DB          := $(ECO_PNR)/eco_hold.odb
ECO_FINAL            := $(ECO_PNR)/6_final
ECO_SCAN_DESCRIPTION := $(ECO_PNR)/scan_description.txt
ECO_VIEWS            := $(ECO_BUILD)/views
BASE_FINAL_DB        := $(BUILD)/pnr/6_final.odb
ECO_LEFS              = $(foreach lef,$(shell echo 'source flow/config.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh),--lef $(lef))
ECO_LIBERTY           = $(foreach lib,$(shell echo 'source flow/config.tcl; puts [lrange $$slow_libs 0 end-2]' | tclsh),--liberty $(lib))

# The release's recipes with the ECO's folders. The inputs of the ECO's
# routed database are taken as made, so that nothing of the release is
# rebuilt here.
ECO_MAKE              = $(MAKE) PNR_DIR=$(ECO_PNR) FINISH_INPUT=$(ECO_HOLD_DB) VIEWS_DIR=$(ECO_VIEWS) \
                        -o $(BASE_FINAL_DB) -o $(ECO_PATCH) -o $(SCAN_DIR)/scan_description.txt

.PHONY: eco-patch eco-layout eco-checks eco-signoff

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py flow/config.tcl
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $@ --prefix eco_$(ECO_NAME) \
	  $(ECO_LEFS) $(ECO_LIBERTY) > $(ECO_PNR)/eco_patch.log || { tail -n 5 $(ECO_PNR)/eco_patch.log; exit 1; }
	@head -n 1 $(ECO_PNR)/eco_patch.log

# Fill, checks, netlist, GDS and views of the ECO layout, and the layout as
# a database that OpenROAD reads, for sign-off
.PHONY: eco-finish eco-equivalence

eco-finish: $(ECO_HOLD_DB)
	$(ECO_MAKE) finish
	$(MAKE) $(ECO_PNR)/eco_final.odb

eco-layout: eco-finish
	$(ECO_MAKE) gds views

eco-equivalence:
	$(MAKE) equivalence EQ_NETLIST=$(ECO_FINAL).v EQ_STAGES=$(ECO_SYNTH_DIR)/stages \
	  RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_PNR)/eco_final.odb: $(ECO_FINAL).def scripts/def_to_db.tcl
	INPUT_DEF=$< OUTPUT_DB=$@ openroad -no_init -no_splash -exit scripts/def_to_db.tcl > $(ECO_PNR)/eco_final_db.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/eco_final_db.log; exit 1; }

# PICTURES
# The ECO's cells over the routed block, whole and around the change, with
# the cells that it removed outlined.
ECO_PICTURES := $(ECO_BUILD)/picture/eco_$(ECO_NAME).png $(ECO_BUILD)/picture/eco_$(ECO_NAME)_closeup.png
ECO_PICTURE   = python3 scripts/floorplan_picture.py $(ECO_FINAL).def $@ $(PICTURE_LEFS) --changes $(BUILD)/pnr/6_final.def

.PHONY: eco-picture

$(ECO_BUILD)/picture/eco_$(ECO_NAME).png: $(ECO_FINAL).def $(BUILD)/pnr/6_final.def scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(ECO_PICTURE) --width 640

$(ECO_BUILD)/picture/eco_$(ECO_NAME)_closeup.png: $(ECO_FINAL).def $(BUILD)/pnr/6_final.def scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(ECO_PICTURE) --routes --width 1600 --font-size 18 --cell-opacity 0.35 --around changes

eco-picture: $(ECO_PICTURES)
	cp $(ECO_PICTURES) doc/images/

# OWN CHECKS ON THE ECO LAYOUT
# The views must keep the release's LEF and pin listing.
ECO_CHECK_ENV = VIEWS_DIR=$(ECO_VIEWS) ROUTED_DEF=$(ECO_FINAL).def EQ_NETLIST=$(ECO_FINAL).v GDS_FILE=$(ECO_FINAL).gds

eco-checks: eco-layout
	FLOORPLAN_DEF=$(BUILD)/pnr/2_floorplan.def PLACED_DEF=$(ECO_PNR)/eco_hold.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(ECO_MAKE) check-clock
	$(MAKE) eco-equivalence
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_FINAL).v SCAN_DESCRIPTION=$(ECO_SCAN_DESCRIPTION) \
	  SCAN_DIR=$(ECO_BUILD)/scan_shift
	$(MAKE) check-reset RESET_DESIGN=$(ECO_DIR)/design.json RESET_BENCH=$(ECO_SRC)/tb/reset_x_tb.sv \
	  RESET_DIR=$(ECO_BUILD)/reset_x
	$(MAKE) eco-bus-plan eco-port-budget eco-check-views
	$(ECO_MAKE) census CENSUS_DIR=$(ECO_BUILD)/census
	tclsh scripts/slvt_share.tcl $(ECO_FINAL).v

.PHONY: eco-bus-plan eco-port-budget eco-check-views

eco-bus-plan:
	@mkdir -p $(ECO_BUILD)/bus_plan
	@for corner in slow fast; do \
	  BUS_CORNER=$$corner BUS_PLAN_DIR=$(ECO_BUILD)/bus_plan INPUT_DEF=$(ECO_FINAL).def INPUT_SPEF=$(ECO_FINAL).spef \
	    openroad -no_init -no_splash -threads 4 -exit scripts/bus_plan.tcl > $(ECO_BUILD)/bus_plan/$$corner.log 2>&1 \
	    || { grep '^FAIL' $(ECO_BUILD)/bus_plan/$$corner.log; tail -n 3 $(ECO_BUILD)/bus_plan/$$corner.log; exit 1; }; \
	  grep -E '^(feedthrough:|segment|bus_plan:)' $(ECO_BUILD)/bus_plan/$$corner.log; \
	done
	tclsh scripts/bus_tables.tcl $(ECO_BUILD)/bus_plan

eco-port-budget:
	@mkdir -p $(ECO_BUILD)/port_budget
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner INPUT_DEF=$(ECO_FINAL).def INPUT_SPEF=$(ECO_FINAL).spef \
	    openroad -no_init -no_splash -threads 4 -exit scripts/port_budget.tcl \
	    > $(ECO_BUILD)/port_budget/$$corner.log 2>&1; status=$$?; \
	  grep -v '^\[' $(ECO_BUILD)/port_budget/$$corner.log | sed -n '/^port budgets/,$$p'; \
	  [ $$status -eq 0 ] || { tail -n 3 $(ECO_BUILD)/port_budget/$$corner.log; exit 1; }; \
	done

eco-check-views:
	@mkdir -p $(ECO_BUILD)/views_check
	rm -f $(ECO_BUILD)/views_check/flat_slow.txt $(ECO_BUILD)/views_check/flat_fast.txt
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner CHECK_DIR=$(ECO_BUILD)/views_check THREADS=2 $(ECO_CHECK_ENV) \
	    openroad -no_init -no_splash -exit scripts/check_views_timing.tcl \
	    > $(ECO_BUILD)/views_check/timing_$$corner.log 2>&1 & \
	done; wait
	@CHECK_DIR=$(ECO_BUILD)/views_check $(ECO_CHECK_ENV) tclsh scripts/check_views.tcl \
	  > $(ECO_BUILD)/views_check/check_views.log; status=$$?; cat $(ECO_BUILD)/views_check/check_views.log; \
	  for view in $(TOP).lef $(TOP).pins; do \
	    if cmp -s $(ECO_VIEWS)/$$view $(VIEWS_DIR)/$$view; then echo "PASS release  $$view equal to release 1.1's"; \
	    else echo "FAIL release  $$view differs from release 1.1's"; status=1; fi; \
	  done; exit $$status

# SIGN-OFF OF THE ECO
eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_$(ECO_NAME)
	$(MAKE) eco-checks

include tools/eco.mk

endif
