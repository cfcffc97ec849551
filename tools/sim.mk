ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# SIMULATION
# Poppy runs the bench and the directed tests on the RTL, the four-state reset
# check and the scan shift through every chain of the routed netlist.
.PHONY: bench directed check-reset check-scan

bench:
	tools/sim/run_bench.sh; bench_status=$$?; \
	  tools/sim/run_directed.sh; directed_status=$$?; \
	  [ $$bench_status -eq 0 ] && [ $$directed_status -eq 0 ]

# The directed tests of tb/directed_tb.sv alone
directed:
	tools/sim/run_directed.sh

# The patched design of an ECO is checked with its own design file and bench,
# as in make check-reset RESET_DESIGN=... RESET_BENCH=... RESET_DIR=...
RESET_DESIGN ?= design.json
RESET_BENCH  ?= tb/reset_x_tb.sv
RESET_DIR    ?= $(BUILD)/reset_x

check-reset:
	RESET_X_DESIGN=$(RESET_DESIGN) RESET_X_BENCH=$(RESET_BENCH) RESET_X_DIR=$(RESET_DIR) tools/sim/reset_x.sh

# The netlist's chains must match the description, which lists each chain's
# flops in order as stitched at placement. A netlist changed later (an ECO)
# is checked against its own description, as in
# make check-scan SCAN_NETLIST=... SCAN_DESCRIPTION=...
# Neither netlist is rebuilt here, so the layout must be made first.
SCAN_DIR         ?= $(BUILD)/scan_shift
SCAN_NETLIST     ?= $(PNR_DIR)/6_final.v
SCAN_DESCRIPTION ?= $(SCAN_DIR)/scan_description.txt

$(SCAN_DIR)/scan_description.txt: $(PNR_DIR)/3_place.v scripts/scan_chains.tcl scripts/scan_description.tcl
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_description.tcl $(PNR_DIR)/3_place.v $@

check-scan: $(SCAN_NETLIST) $(SCAN_DESCRIPTION)
	tools/sim/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_DESCRIPTION)

endif
