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

.PHONY: all lint bench synth floorplan place cts route eco gds views signoff model ci clean

all: place

# The clock gate's kit cell comes from the platform's own model
CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module $(TOP) $(RTL_FILES) macros/fakeram_256x64.sv macros/fakeram7_128x64.sv $(CELL_MODELS) 2>&1 | grep -v 'asap7sc7p5t' | tee $(BUILD)/lint.log; ! grep -q '^%' $(BUILD)/lint.log

model:
	$(MAKE) -C protocol model

# Tool-specific recipes: synthesis, layout, simulation and equivalence
include tools/tools.mk

clean:
	rm -rf $(BUILD)/*
