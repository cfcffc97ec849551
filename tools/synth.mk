# SYNTHESIS
# gatesyn at the slow corner. Outputs: the netlist, its log and the cell, timing and SLVT reports.
SYNTH_RTL      := $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(wildcard rtl/*.sv))
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_LOG      := $(SYNTH_DIR)/$(TOP).log
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt

.PHONY: synth check-slvt

synth: $(SYNTH_NETLIST)

# Rewritten only when a setting changes, so that a new L1_ENTRIES rebuilds the netlist.
$(SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "L1_ENTRIES=$(L1_ENTRIES)" | cmp -s - $@ || echo "L1_ENTRIES=$(L1_ENTRIES)" > $@

$(SYNTH_NETLIST): $(SYNTH_RTL) constraints/func.sdc tools/synth.tcl design.json $(SYNTH_SETTINGS)
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(L1_ENTRIES) $(THREADS) $(SYNTH_RTL) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(SYNTH_LOG); exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_LOG)
	@cat $(SYNTH_DIR)/$(TOP).summary.rpt
	tclsh scripts/slvt_share.tcl $@ > $(SYNTH_DIR)/$(TOP).slvt.rpt || true
	@tail -n 1 $(SYNTH_DIR)/$(TOP).slvt.rpt

check-slvt: $(SYNTH_NETLIST)
	tclsh scripts/slvt_share.tcl $<

FORCE:
