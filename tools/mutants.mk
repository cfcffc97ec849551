ifndef MUTANTS_MK_INCLUDED
MUTANTS_MK_INCLUDED := 1

# MUTANT PROOFS
# Each surviving mutant of tests/cases/mutants/proofs.txt is applied to a copy
# of the RTL under build/mutants/proofs/ and compared with the frozen RTL. The
# caught mutants in the list must be reported as different.
.PHONY: mutant-proofs

mutant-proofs:
	tools/mutants/prove.sh tests/cases/mutants/proofs.txt

# GATED L2 AGAINST ITS UNGATED FORM
# The gated l2_tlb against its ungated form, with the clock gates modelled as
# enables, at the macro pins that the macros act on; and the controls of
# tests/cases/equivalence/proofs.txt, which must be reported as different.
.PHONY: gating-equivalence

gating-equivalence:
	MUTANT_PROOF_DIR=$(BUILD)/gating_equivalence tools/mutants/prove.sh tests/cases/equivalence/proofs.txt

endif
