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

check-scan: $(FINAL_DB)
	tools/sim/scan_shift.sh $(PNR_DIR)/6_final.v $(BUILD)/scan_shift

endif
