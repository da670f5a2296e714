# B-STEP TOP
# The top keeps its A-step database as it is, since the estimator changes
# inside its abstract only. The B-step top is that database with the B-step
# estimator's views, and its GDS is merged again with the B-step estimator's
# GDS. Files of the A-step and of the estimator's ECO are named by absolute
# paths, so that a missing one stops these rules instead of starting the
# A-step's build or the ECO.
BSTEP_ESTIMATOR  := $(CURDIR)/$(BSTEP_EST)
BSTEP_VIEWS      := $(BSTEP_EST)/views
BSTEP_TOP        := $(BSTEP)/pjc_top
BSTEP_TOP_STAMPS := $(BSTEP_TOP)/stamps
BSTEP_LEVELS     := $(BSTEP)/levels
BSTEP_THREADS    := 4

$(BSTEP_TOP_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

# ESTIMATOR VIEWS
# The top's database was routed against the A-step's abstract, so the
# B-step's must be the same file.
$(BSTEP_VIEWS)/stamps/views: $(BSTEP_ESTIMATOR)/11_final.odb $(BSTEP_ESTIMATOR)/11_final.spef \
  sdc/pjc_estimator.func.sdc flow/setup.tcl flow/views.tcl $(CORNER_LIBS)

$(BSTEP_VIEWS)/pjc_estimator.lef: $(BSTEP_VIEWS)/stamps/views $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.lef
	LEVEL=pjc_estimator BUILD=$(@D) VIEW=lef VIEW_SOURCE=$(BSTEP_ESTIMATOR)/11_final.odb \
	  NUM_THREADS=$(BSTEP_THREADS) $(RUN) views_lef $(OPENROAD) flow/views.tcl
	diff $(BSTEP_ASTEP)/pjc_estimator/pjc_estimator.lef $@

$(BSTEP_VIEWS)/pjc_estimator.%.lib: $(BSTEP_VIEWS)/stamps/views
	LEVEL=pjc_estimator BUILD=$(@D) VIEW=$* VIEW_SOURCE=$(BSTEP_ESTIMATOR)/11_final.odb \
	  VIEW_LIBS="$(call corner_libs,$(VIEW_CORNER_$*))" \
	  NUM_THREADS=$(BSTEP_THREADS) $(RUN) views_$* $(OPENROAD) flow/views.tcl

$(BSTEP_VIEWS)/pjc_estimator.gds: $(BSTEP_ESTIMATOR)/pjc_estimator.gds
	@mkdir -p $(@D)
	cp $< $@

BSTEP_ESTIMATOR_VIEWS := $(addprefix $(BSTEP_VIEWS)/pjc_estimator,.lef .gds $(VIEW_CORNERS:%=.%.lib))

# TOP DATABASE
# Copies of the released A-step top's views under the names of a build.
# Sign-off's frozen check compares the copy with the A-step's DEF.
BSTEP_TOP_SOURCE_11_final.odb       := pjc_top.odb
BSTEP_TOP_SOURCE_11_final.def       := pjc_top.def
BSTEP_TOP_SOURCE_11_final.v         := pjc_top.v
BSTEP_TOP_SOURCE_11_final.spef      := pjc_top.ss.spef
BSTEP_TOP_SOURCE_reports/chains.txt := pjc_top.chains.txt
BSTEP_TOP_COPIES := $(addprefix $(BSTEP_TOP)/,11_final.odb 11_final.def 11_final.v 11_final.spef reports/chains.txt)

.SECONDEXPANSION:
$(BSTEP_TOP_COPIES): $(BSTEP_TOP)/%: $(BSTEP_ASTEP)/pjc_top/$$(BSTEP_TOP_SOURCE_$$*)
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# The slice of revision a, for the top's merge, sign-off and scan shift.
BSTEP_SLICE_VIEWS := $(addprefix $(BSTEP_ASTEP)/pjc_slice/pjc_slice,.odb .def .gds .lef .v .chains.txt \
  $(VIEW_CORNERS:%=.%.lib) .ss.spef)

# The levels of revision b side by side, as build/ holds those of revision a.
# The slice is revision a's hand-off under the names of a build.
bstep-levels: $(BSTEP_SLICE_VIEWS)
	@mkdir -p $(BSTEP_LEVELS)/pjc_slice/reports
	ln -sfn ../../astep/pjc_slice/pjc_slice.odb $(BSTEP_LEVELS)/pjc_slice/11_final.odb
	ln -sfn ../../astep/pjc_slice/pjc_slice.def $(BSTEP_LEVELS)/pjc_slice/11_final.def
	ln -sfn ../../astep/pjc_slice/pjc_slice.v $(BSTEP_LEVELS)/pjc_slice/11_final.v
	ln -sfn ../../astep/pjc_slice/pjc_slice.ss.spef $(BSTEP_LEVELS)/pjc_slice/11_final.spef
	ln -sfn ../../astep/pjc_slice/pjc_slice.gds $(BSTEP_LEVELS)/pjc_slice/pjc_slice.gds
	ln -sfn ../../../astep/pjc_slice/pjc_slice.chains.txt $(BSTEP_LEVELS)/pjc_slice/reports/chains.txt
	ln -sfn ../pjc_estimator $(BSTEP_LEVELS)/pjc_estimator
	ln -sfn ../pjc_top $(BSTEP_LEVELS)/pjc_top

# TOP GDS
# The A-step's merge, with the B-step estimator's GDS in place of the
# A-step's. KLayout reads the partitions' abstracts from links beside the DEF.
$(BSTEP_TOP_STAMPS)/gds: $(BSTEP_TOP)/11_final.def $(BSTEP_VIEWS)/pjc_estimator.lef $(BSTEP_VIEWS)/pjc_estimator.gds \
  $(BSTEP_ASTEP)/pjc_slice/pjc_slice.lef $(BSTEP_ASTEP)/pjc_slice/pjc_slice.gds \
  flow/setup.tcl flow/pjc_top/gds.tcl flow/pjc_top/bstep_gds.tcl scripts/gds_dates.py

$(BSTEP_TOP)/pjc_top.gds: $(BSTEP_TOP_STAMPS)/gds
	ln -sf ../astep/pjc_slice/pjc_slice.lef $(BSTEP_TOP)/pjc_slice.lef
	ln -sf ../pjc_estimator/views/pjc_estimator.lef $(BSTEP_TOP)/pjc_estimator.lef
	LEVEL=pjc_top BUILD=$(BSTEP_TOP) NUM_THREADS=$(BSTEP_THREADS) \
	  TOP_GDS="$(BSTEP_ASTEP)/pjc_slice/pjc_slice.gds $(BSTEP_VIEWS)/pjc_estimator.gds" \
	  $(RUN) gds $(OPENROAD) flow/pjc_top/bstep_gds.tcl

bstep-top: $(BSTEP_ESTIMATOR_VIEWS) $(BSTEP_TOP_COPIES) $(BSTEP_TOP)/pjc_top.gds bstep-levels

.PHONY: bstep-levels bstep-top

# CHECKS OF THE B-STEP TOP
# The top's sign-off reads the estimator's B-step run for its levels check,
# so that run must exist first.
bstep-top-signoff: bstep-top bstep-rtl $(CURDIR)/$(SIGNOFF_OUT)/pjc_estimator_b/report.json
	signoff run signoff/pjc_top_b.toml --out $(SIGNOFF_OUT)/pjc_top_b -j $(SIGNOFF_THREADS_pjc_top) $(SIGNOFF_FLAGS)

bstep-top-flat: bstep-levels $(BSTEP_TOP)/11_final.v $(BSTEP_TOP)/11_final.spef \
    $(BSTEP_ESTIMATOR)/11_final.v $(BSTEP_ESTIMATOR)/11_final.spef $(LIBS) $(FAST_CELL_LIBS)
	FLAT_OUT_DIR=$(BSTEP)/flat FLAT_JOBS=$(BSTEP_THREADS) \
	  FLAT_SLICE_NETLIST=$(BSTEP_LEVELS)/pjc_slice/11_final.v FLAT_SLICE_SPEF=$(BSTEP_LEVELS)/pjc_slice/11_final.spef \
	  FLAT_TOP_NETLIST=$(BSTEP_TOP)/11_final.v FLAT_TOP_SPEF=$(BSTEP_TOP)/11_final.spef \
	  FLAT_ESTIMATOR_NETLIST=$(BSTEP_EST)/11_final.v FLAT_ESTIMATOR_SPEF=$(BSTEP_EST)/11_final.spef \
	  scripts/flat_timing.sh

bstep-top-scan: $(BSTEP_TOP_COPIES) $(BSTEP_ESTIMATOR)/11_final.odb bstep-levels
	@status=0; \
	SCAN_OUT=$(BSTEP)/scan_estimator scripts/scan_shift.sh pjc_estimator $(BSTEP_LEVELS) || status=1; \
	SCAN_OUT=$(BSTEP)/scan scripts/scan_shift.sh pjc_top $(BSTEP_LEVELS) || status=1; \
	exit $$status

bstep-top-xor: $(BSTEP_ASTEP)/pjc_top/pjc_top.gds $(BSTEP_TOP)/pjc_top.gds
	@mkdir -p $(BSTEP_TOP)/reports
	$(PYTHON_EXE) scripts/xor_base.py $< $(BSTEP_TOP)/pjc_top.gds --threads $(BSTEP_THREADS) \
	  > $(BSTEP_TOP)/reports/xor_base.txt; status=$$?; cat $(BSTEP_TOP)/reports/xor_base.txt; exit $$status

.PHONY: bstep-top-signoff bstep-top-flat bstep-top-scan bstep-top-xor

# ALL CHECKS AFTER THE ECO
# The ECO's outputs, the patched netlist and the A-step estimator's GDS are
# taken as they stand (make -o), so that these checks never start the ECO,
# its synthesis or an A-step stage. The estimator's sign-off (4 threads), the
# XOR and view chain (4), flat timing (4) and the scan shift (1) run side by
# side, and the top's sign-off (13) runs alone after them. Every step runs
# even when another fails, leaves a file in build/bstep/failed if it does,
# and the target fails at the end if any did.
BSTEP_GIVEN  := $(addprefix -o $(BSTEP_EST)/,1_synth.v 10_eco.odb 11_final.odb pjc_estimator.gds)
BSTEP_FAILED := $(BSTEP)/failed

bstep-checks:
	@rm -rf $(BSTEP_FAILED) && mkdir -p $(BSTEP_FAILED)
	$(MAKE) -j 4 --output-sync=target bstep-check-top-signoff
	@failed="$$(ls $(BSTEP_FAILED))"; if [ -n "$$failed" ]; then echo "B-step checks failed:" $$failed; exit 1; fi
	@echo "B-step checks pass"

bstep-check-estimator:
	$(MAKE) $(BSTEP_GIVEN) bstep-signoff || touch $(BSTEP_FAILED)/estimator_signoff

# bstep-xor pipes its report into tee, which hides the script's exit status,
# so its verdict is read back from the report.
bstep-check-xor:
	$(MAKE) $(BSTEP_GIVEN) bstep-xor || touch $(BSTEP_FAILED)/estimator_xor
	grep -q '^XOR PASS' $(BSTEP_EST)/reports/xor_base.txt || touch $(BSTEP_FAILED)/estimator_xor
	$(MAKE) bstep-top || touch $(BSTEP_FAILED)/top
	$(MAKE) bstep-top-xor || touch $(BSTEP_FAILED)/top_xor

bstep-check-flat:
	$(MAKE) bstep-top-flat || touch $(BSTEP_FAILED)/flat

bstep-check-scan:
	$(MAKE) bstep-top-scan || touch $(BSTEP_FAILED)/scan

bstep-check-top-signoff: bstep-check-estimator bstep-check-xor bstep-check-flat bstep-check-scan
	$(MAKE) bstep-top-signoff || touch $(BSTEP_FAILED)/top_signoff

.PHONY: bstep-checks bstep-check-estimator bstep-check-xor bstep-check-flat bstep-check-scan \
  bstep-check-top-signoff
