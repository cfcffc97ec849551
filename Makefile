# Axbridge-TLB build: RTL to placed, routed and signed-off block
TOP        := axbridge_tlb
BUILD      := build
PLATFORM   := $(FLOW_HOME)/platforms/asap7
THREADS    ?= 8
L1_ENTRIES ?= 80

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    := $(BUILD)/pnr
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench synth floorplan place cts route eco gds views signoff model ci clean tags readme-picture power-sources check-scan check-reset bus-plan bus-plan-doc port-budget check-views ir-map census

all: place

# The clock gate's kit cell comes from the platform's own model
CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module $(TOP) $(RTL_FILES) macros/fakeram_256x64.sv macros/fakeram7_128x64.sv $(CELL_MODELS) 2>&1 | grep -v 'asap7sc7p5t' | tee $(BUILD)/lint.log; ! grep -q '^%' $(BUILD)/lint.log

model:
	$(MAKE) -C protocol model

# Tool-specific recipes: synthesis, layout, simulation and equivalence
include tools/tools.mk

# README PICTURE
# The floorplan of the routed block for the README at 640 px, and for
# doc/images a routed view and a close-up of the north feedthrough station.
PICTURE_DIR    := $(BUILD)/picture
PICTURE_INPUTS := $(FINAL_DB) scripts/floorplan_picture.py flow/config.tcl
PICTURE_LEFS    = $(addprefix --lef ,$(shell echo 'source flow/config.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh))
PICTURE         = python3 scripts/floorplan_picture.py $(PNR_DIR)/6_final.def $@ $(PICTURE_LEFS)
PICTURES       := $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/layout_routed.png $(PICTURE_DIR)/feedthrough_north.png

$(PICTURE_DIR)/layout.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(PICTURE) --width 640

$(PICTURE_DIR)/layout_routed.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(PICTURE) --routes --width 1600 --font-size 18 --cell-opacity 0.3

$(PICTURE_DIR)/feedthrough_north.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(PICTURE) --routes --width 1600 --font-size 18 --cell-opacity 0.35 --around station_north

readme-picture: $(PICTURES)
	cp $(PICTURES) doc/images/

# SUPPLY FEED POINTS
# Sign-off feeds each rail at its 50 um bump grid, on the M9 straps under each pad.
power-sources: $(FINAL_DB)
	python3 scripts/bump_sources.py $(PNR_DIR)/6_final.def signoff/power_sources.toml

# CONTINUOUS INTEGRATION
# The function checks run beside the flow. Once the block is routed, the
# early run, the layout checks and equivalence run side by side. Thread counts
# are fixed, so that each run repeats exactly.
CI_OUT := $(BUILD)/signoff

.PHONY: ci-function ci-flow ci-early ci-layout ci-equivalence ci-counter-mutants ci-gatesim-starts

ci:
	$(MAKE) -j 6 ci-function ci-early ci-layout ci-equivalence ci-counter-mutants ci-gatesim-starts

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(CI_OUT)/ci_function

ci-flow:
	$(MAKE) finish check-floorplan picture THREADS=8

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j 2 --out $(CI_OUT)/ci_early

ci-layout: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack -j 4 --out $(CI_OUT)/ci_layout

ci-equivalence: ci-flow
	$(MAKE) equivalence

ci-gatesim-starts: ci-flow
	$(MAKE) gatesim-starts NETLIST=$(PNR_DIR)/6_final.v

# The directed tests, the counter mutants, the gating check and the gated
# L2's proof against its ungated form follow the function checks, so that
# they do not share the cores.
ci-counter-mutants: ci-function
	$(MAKE) directed counter-mutants gating-check gating-controls gating-equivalence

# SIGN-OFF
# Every stage from a clean checkout to GDS and views, then the whole sign-off
# run and the project's own checks.
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(CI_OUT)/$(TOP)
	$(MAKE) check-floorplan check-clock equivalence check-scan check-reset bus-plan port-budget check-views census
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/6_final.v
	$(MAKE) directed counter-mutants gating-check gating-controls gating-equivalence
	$(MAKE) gatesim-starts
	$(MAKE) gatesim-starts NETLIST=$(PNR_DIR)/6_final.v

# BUS PLAN
# Stations, layers, repeaters and slack of every bus segment on the routed
# database. Each corner is read in a session of its own, and the two results
# are merged into the tables that doc/bus_plan.rst includes.
BUS_PLAN_DIR := $(BUILD)/bus_plan

bus-plan: $(FINAL_DB)
	@mkdir -p $(BUS_PLAN_DIR)
	@for corner in slow fast; do \
	  BUS_CORNER=$$corner BUS_PLAN_DIR=$(BUS_PLAN_DIR) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/bus_plan.tcl > $(BUS_PLAN_DIR)/$$corner.log 2>&1 \
	    || { grep '^FAIL' $(BUS_PLAN_DIR)/$$corner.log; tail -n 3 $(BUS_PLAN_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^(feedthrough:|segment|bus_plan:)' $(BUS_PLAN_DIR)/$$corner.log; \
	done
	tclsh scripts/bus_tables.tcl $(BUS_PLAN_DIR)

bus-plan-doc: bus-plan
	mkdir -p doc/bus_plan
	cp $(BUS_PLAN_DIR)/*.rst doc/bus_plan/

# PORT BUDGETS
# Worst setup slack of each port group at SS and hold at FF on the routed
# database, one corner a session.
PORT_BUDGET_DIR := $(BUILD)/port_budget

port-budget: $(FINAL_DB)
	@mkdir -p $(PORT_BUDGET_DIR)
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/port_budget.tcl \
	    > $(PORT_BUDGET_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep -v '^\[' $(PORT_BUDGET_DIR)/$$corner.log | sed -n '/^port budgets/,$$p'; \
	  [ $$status -eq 0 ] || { tail -n 3 $(PORT_BUDGET_DIR)/$$corner.log; exit 1; }; \
	done

# HAND-OFF VIEWS CHECK
# The views against the RTL ports, the pin plan, the routed DEF, the proved
# netlist and the constraints, and each timing model against flat timing of
# the routed block at its own corner, the two corners side by side.
VIEWS_CHECK_DIR := $(BUILD)/views_check

check-views: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/flat_slow.txt $(VIEWS_CHECK_DIR)/flat_fast.txt
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner CHECK_DIR=$(VIEWS_CHECK_DIR) THREADS=2 \
	    openroad -no_init -no_splash -exit scripts/check_views_timing.tcl \
	    > $(VIEWS_CHECK_DIR)/timing_$$corner.log 2>&1 & \
	done; wait
	@CHECK_DIR=$(VIEWS_CHECK_DIR) tclsh scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/check_views.log; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/check_views.log; exit $$status

# STATIC DROP MAP
# OpenROAD's power-grid analysis on the placed database, with the bump
# grid of the feed model and the specification's macro power, drawn per rail.
IR_DIR := $(BUILD)/ir

ir-map: $(PLACE_DB)
	@mkdir -p $(IR_DIR)
	python3 scripts/bump_sources.py --locations $(PNR_DIR)/3_place.def VDD 0.7 $(IR_DIR)/VDD.loc
	python3 scripts/bump_sources.py --locations $(PNR_DIR)/3_place.def VSS 0.0 $(IR_DIR)/VSS.loc
	INPUT_DEF=$(PNR_DIR)/3_place.def IR_DIR=$(IR_DIR) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/ir_map.tcl > $(IR_DIR)/ir_map.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/ir_map.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(IR_DIR)/ir_map.log
	python3 scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv 0.7 0.7 3 $(IR_DIR)/VDD.png "VDD, placed"
	python3 scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv 0 0.7 3 $(IR_DIR)/VSS.png "VSS, placed"

clean:
	rm -rf $(BUILD)/*

# RELEASE TAGS
# Sets the release tags of runs/release_tags.txt that the checkout lacks.
.PHONY: tags

tags:
	@grep -v '^#' runs/release_tags.txt | while read -r tag commit; do \
	  [ -n "$$tag" ] || continue; \
	  git cat-file -e "$$commit^{commit}" 2> /dev/null || { echo "tags: $$tag: commit $$commit is not in this checkout"; exit 1; }; \
	  if existing=$$(git rev-parse -q --verify "refs/tags/$$tag^{commit}"); then \
	    [ "$$existing" = "$$commit" ] || { echo "tags: $$tag stands on $$existing, the list gives $$commit"; exit 1; }; \
	    echo "tags: $$tag already on $$commit"; \
	  else \
	    git tag "$$tag" "$$commit" && echo "tags: $$tag set on $$commit"; \
	  fi; \
	done

# GATE SIMULATION FROM RANDOM STARTS
# The bench's latency run on a netlist (the synthesized one unless NETLIST is
# given) from random start states 1 to 60, in Verilator.
.PHONY: gatesim-starts

gatesim-starts: $(or $(NETLIST),$(SYNTH_DIR)/$(TOP).v)
	scripts/gatesim_starts.sh $< $(BUILD)/gatesim_starts/$(notdir $(basename $<)) 1 60 latency

# L2 GATING CHECK
# The twelve bench runs with two checkers bound to the L2 TLB. The first
# compares the clock-gated word registers with ungated copies at every macro
# write and holds the captured data words at zero without a hit; the second
# checks that a one-page invalidation writes exactly the matching ways.
.PHONY: gating-check

gating-check:
	GATING_CHECK_DIR=$(BUILD)/gating_check scripts/gating_check.sh

# Copies of the tree that each carry one fault of tests/cases/checkers/controls.txt;
# the gating check must fail on every copy with the named checker's errors.
.PHONY: gating-controls

gating-controls:
	GATING_CONTROLS_DIR=$(BUILD)/gating_controls scripts/gating_controls.sh tests/cases/checkers/controls.txt

# COUNTER MUTANTS
# Hand-made mutants of RET_MISMATCH_COUNT, its decode, the RET_EN rule and
# the APB-only reset, each run on the bench; every one must be caught.
.PHONY: counter-mutants

counter-mutants:
	COUNTER_MUTANTS_DIR=$(BUILD)/counter_mutants scripts/counter_mutants.sh tests/counter_mutants.txt
