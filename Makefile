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

.PHONY: all lint bench synth floorplan place cts route eco gds views signoff model ci clean readme-picture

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
# A reduced copy of the placed layout's picture, committed for the README.
readme-picture: $(PNR_DIR)/place.png
	convert $< -resize 640x -colors 32 doc/images/layout.png

# CONTINUOUS INTEGRATION
# Function first, then the full-size flow through placement and the checks
# that can judge a placed database.
CI_OUT := $(BUILD)/signoff

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/ci_function
	$(MAKE) place check-floorplan picture
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j $(THREADS) --out $(CI_OUT)/ci_early
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(PNR_DIR)/3_place -j $(THREADS) --out $(CI_OUT)/ci_placed

clean:
	rm -rf $(BUILD)/*
