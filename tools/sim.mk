ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# SIMULATION
# Poppy runs the bench on the RTL, the four-state reset check and the scan
# shift through every chain of the routed netlist.
.PHONY: bench check-reset check-scan

bench:
	tools/sim/run_bench.sh

check-reset:
	tools/sim/reset_x.sh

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
