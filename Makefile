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

.PHONY: all lint bench synth floorplan place cts route eco gds views signoff model ci clean readme-picture power-sources check-scan check-reset bus-report

all: place

# The clock gate's kit cell comes from the platform's own model
CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module $(TOP) $(RTL_FILES) macros/fakeram_256x64.sv macros/fakeram7_128x64.sv $(CELL_MODELS) 2>&1 | grep -v 'asap7sc7p5t' | tee $(BUILD)/lint.log; ! grep -q '^%' $(BUILD)/lint.log

model:
	$(MAKE) -C protocol model

# Tool-specific recipes: synthesis, layout, simulation and equivalence
include tools/tools.mk

# README PICTURE
# A reduced copy of the routed layout's picture, committed for the README.
$(PNR_DIR)/final.png: $(FINAL_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(PNR_DIR)/6_final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1

readme-picture: $(PNR_DIR)/final.png
	convert $< -resize 640x -colors 48 doc/images/layout.png

# SUPPLY FEED POINTS
# Sign-off feeds each rail at its 50 um bump grid, on the M9 straps under each pad.
power-sources: $(FINAL_DB)
	python3 scripts/bump_sources.py $(PNR_DIR)/6_final.def signoff/power_sources.toml

# CONTINUOUS INTEGRATION
# Function first, then the full-size flow through detailed routing, the checks
# of the placed and routed databases, and equivalence of the final netlist.
CI_OUT := $(BUILD)/signoff

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/ci_function
	$(MAKE) finish check-floorplan picture
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j $(THREADS) --out $(CI_OUT)/ci_early
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/ci_layout
	$(MAKE) eqcheck

# SIGN-OFF
# Every stage from a clean checkout to GDS and views, then the whole sign-off
# run and the project's own checks.
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(CI_OUT)/$(TOP)
	$(MAKE) check-floorplan check-clock eqcheck check-scan check-reset bus-report
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/6_final.v

# OWN CHECKS
# Scan shift through every chain of the routed netlist, and a four-state run
# in which no control output is unknown after reset.
check-scan: $(FINAL_DB)
	scripts/scan_shift.sh $(PNR_DIR)/6_final.v $(BUILD)/scan_shift

check-reset:
	tools/sim/reset_x.sh

# Setup slack of each bus segment of the plan on the routed database
bus-report: $(FINAL_DB)
	openroad -no_init -no_splash -exit scripts/bus_report.tcl

clean:
	rm -rf $(BUILD)/*
