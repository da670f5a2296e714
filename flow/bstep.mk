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

# A-STEP OF THE RELEASE
# A B-step belongs to the A-step of its own release, so every B-step stage
# reads the A-step from revision a's hand-off, never from build/. Each view
# is checked against the hand-off's SHA256SUMS whenever a stage needs it, and
# copied only when its content changed.
ASTEP_RELEASE ?= $(CURDIR)/build/handoff/a
BSTEP_ASTEP   := $(BSTEP)/astep

$(BSTEP_ASTEP)/%: FORCE
	python3 scripts/take_release.py $(ASTEP_RELEASE) $* $@

# METAL-ONLY ECO
# flow/bstep_eco.tcl patches the A-step estimator's final database with
# spare cells (see that script), then the final stage fills and writes the
# B-step database and GDS. Stamps hold the inputs' hashes, as for the A-step.
BSTEP_EST        := $(BSTEP)/pjc_estimator
BSTEP_STAMPS     := $(BSTEP_EST)/stamps
BSTEP_ECO_INPUTS := $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.odb $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.chains.txt \
  flow/setup.tcl flow/checkpoint.tcl flow/bstep_eco.tcl flow/bstep_route.tcl flow/eco_route.tcl
BSTEP_FINAL_INPUTS := $(BSTEP_EST)/10_eco.odb flow/setup.tcl flow/checkpoint.tcl flow/final.tcl scripts/gds_dates.py $(SDC_FILE) \
  $(FAST_CELL_LIBS) scripts/picture.py

$(BSTEP_STAMPS)/%: FORCE
	@mkdir -p $(BSTEP_STAMPS)
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(BSTEP_STAMPS)/eco:   $(BSTEP_ECO_INPUTS)
$(BSTEP_STAMPS)/final: $(BSTEP_FINAL_INPUTS)

$(BSTEP_EST)/10_eco.odb: $(BSTEP_STAMPS)/eco
	BUILD=$(BSTEP_EST) BSTEP_START=$(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.odb \
	  BSTEP_CHAINS=$(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.chains.txt \
	  $(RUN) bstep_eco $(OPENROAD) flow/bstep_eco.tcl
	python3 scripts/check_eco_spares.py $(BSTEP_EST)/reports/bstep_spares.txt

$(BSTEP_EST)/11_final.odb $(BSTEP_EST)/pjc_estimator.gds &: $(BSTEP_STAMPS)/final
	BUILD=$(BSTEP_EST) $(RUN) final $(OPENROAD) flow/final.tcl

bstep-eco:   $(BSTEP_EST)/10_eco.odb
bstep-final: $(BSTEP_EST)/11_final.odb

.PHONY: bstep-eco bstep-final

# SYNTHESIS OF THE PATCHED RTL
# The reference netlist for sign-off's equivalence check: the estimator's
# synthesis script on the patched copy of the RTL.
BSTEP_SYNTH_INPUTS := $(BSTEP_RTL)/.stamp flow/synth.tcl $(LIBS)

$(BSTEP_STAMPS)/synth: $(BSTEP_SYNTH_INPUTS)

$(BSTEP_EST)/1_synth.v: $(BSTEP_STAMPS)/synth
	BUILD=$(BSTEP_EST) RTL_FILES="$(subst rtl/,$(BSTEP_RTL)/,$(RTL_FILES))" \
	  $(RUN) synth yosys -c flow/synth.tcl

bstep-synth: $(BSTEP_EST)/1_synth.v

.PHONY: bstep-synth

# CHECKS OF THE B-STEP ESTIMATOR
# The base layers (front end through M1) of the A-step and B-step GDS must be
# equal, and the B-step estimator gets its own sign-off run.
bstep-xor: $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.gds $(BSTEP_EST)/pjc_estimator.gds
	$(PYTHON_EXE) scripts/xor_base.py $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.gds \
	  $(BSTEP_EST)/pjc_estimator.gds --threads 4 > $(BSTEP_EST)/reports/xor_base.txt; \
	  status=$$?; cat $(BSTEP_EST)/reports/xor_base.txt; exit $$status

bstep-signoff: $(BSTEP_EST)/1_synth.v $(BSTEP_EST)/11_final.odb bstep-rtl
	signoff run signoff/pjc_estimator_b.toml --out $(SIGNOFF_OUT)/pjc_estimator_b -j $(SIGNOFF_THREADS_pjc_estimator) $(SIGNOFF_FLAGS)

.PHONY: bstep-xor bstep-signoff
