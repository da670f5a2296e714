# B-STEP
# The B-step is a metal-only change of the estimator. The frozen RTL stays as
# it is, so make still builds the A-step; the change is a patch in eco/,
# applied here to a copy of the RTL in build/bstep/rtl. The copy is redone
# when the RTL or the patch changes in content.
BSTEP     := build/bstep
BSTEP_RTL := $(BSTEP)/rtl

$(BSTEP_RTL)/.stamp: $(wildcard rtl/*.sv) eco/bstep_rtl.patch
	rm -rf $(BSTEP_RTL) && mkdir -p $(BSTEP_RTL)
	cp rtl/*.sv $(BSTEP_RTL)/
	cd $(BSTEP) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bstep_rtl.patch
	touch $@

bstep-rtl: $(BSTEP_RTL)/.stamp

# The B-step bench and mutants, beside the A-step's in CI.
ci-bench-bstep: bstep-rtl
	signoff run signoff/pjc_estimator_b.toml --only lock,design,bench,coverage --out $(CI)/pjc_estimator_b -j 4

ci-mutants-bstep: bstep-rtl
	signoff run signoff/pjc_estimator_b.toml --only mutants --out $(CI)/pjc_estimator_b.mutants -j 4

.PHONY: bstep-rtl ci-bench-bstep ci-mutants-bstep
