LEVEL       ?= pjc_slice

# THREADS
# Each level's back end runs on a pinned thread count, so that a rebuild
# repeats the detailed router's result. The counts share the 15 cores of the
# build machine as make signoff runs the levels: the estimator, whose routing
# takes longest, gets 11 while the slice runs beside it on 4, and the top 11
# while the estimator's sign-off runs on 4. NUM_THREADS on the command line
# still wins.
THREADS_pjc_slice     := 4
THREADS_pjc_estimator := 11
THREADS_pjc_top       := 11
ifneq ($(origin NUM_THREADS),command line)
NUM_THREADS := $(THREADS_$(LEVEL))
endif
FLOW_HOME   ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        := build/$(LEVEL)
STAMPS       := $(BUILD)/stamps
LIB_DIR      := build/lib

export LEVEL NUM_THREADS FLOW_HOME PLATFORM_DIR BUILD LIB_DIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
RUN      := scripts/run_stage.sh

# LIBERTY
# The kit ships most of its Liberty gzipped, and Yosys reads plain text only.
# Synthesis maps to RVT and LVT. Timing repair may also take SLVT, whose share
# the floorplan check holds to 35% of the cells.
LIB_SOURCES := $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
LIBS        := $(addprefix $(LIB_DIR)/,$(notdir $(LIB_SOURCES:.gz=)))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	zcat $< > $@.tmp && mv $@.tmp $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

libs: $(LIBS)

# CONSTRAINTS
# The flow times with the level's own func SDC once it exists.
SDC_FILE := $(firstword $(wildcard sdc/$(LEVEL).func.sdc) $(BUILD)/scratch.sdc)
export SDC_FILE

$(BUILD)/scratch.sdc:
	@mkdir -p $(BUILD)
	printf 'create_clock -name clk -period 888.9 [get_ports clk]\nset_clock_uncertainty 27 [get_clocks clk]\n' > $@

# INPUTS PER STAGE
# A partition reads the shared RTL and its own files, so another partition's
# edits neither break nor redo its synthesis. The top reads every file.
RTL_OTHERS_pjc_slice     := rtl/pjc_est% rtl/pjc_top%
RTL_OTHERS_pjc_estimator := rtl/pjc_slice% rtl/pjc_top%
RTL_FILES := rtl/pjc_pkg.sv $(filter-out rtl/pjc_pkg.sv $(RTL_OTHERS_$(LEVEL)),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# A partition's own scripts (floorplan and pins) join its floorplan stage.
# The top names each stage's own scripts in flow/top.mk, so that an edit to
# a late stage's script does not redo the top from its floorplan.
LEVEL_SCRIPTS := $(if $(filter pjc_top,$(LEVEL)),,$(sort $(wildcard flow/$(LEVEL)/*.tcl)))

SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/checkpoint.tcl flow/floorplan.tcl $(LEVEL_SCRIPTS) $(SDC_FILE)
PDN_INPUTS       := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/checkpoint.tcl flow/pdn.tcl $(SDC_FILE)
SCAN_INPUTS      := $(BUILD)/3_pdn.odb flow/setup.tcl flow/checkpoint.tcl flow/scan.tcl $(SDC_FILE)
GPLACE_INPUTS    := $(BUILD)/4_scan.odb flow/setup.tcl flow/checkpoint.tcl flow/gplace.tcl $(SDC_FILE)
SPARES_INPUTS    := $(BUILD)/5_gplace.odb flow/setup.tcl flow/checkpoint.tcl flow/spares.tcl $(SDC_FILE)
PLACE_INPUTS     := $(BUILD)/6_spares.odb flow/setup.tcl flow/checkpoint.tcl flow/place.tcl $(SDC_FILE) scripts/picture.py

# Each stamp holds a hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new date.
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS)
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(STAMPS)/synth:     $(SYNTH_INPUTS) $(LIBS)
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) $(LIBS)
$(STAMPS)/pdn:       $(PDN_INPUTS)
$(STAMPS)/scan:      $(SCAN_INPUTS)
$(STAMPS)/gplace:    $(GPLACE_INPUTS)
$(STAMPS)/spares:    $(SPARES_INPUTS)
$(STAMPS)/place:     $(PLACE_INPUTS)

# STAGES
# The top has recipes of its own in flow/top.mk.
ifneq ($(LEVEL),pjc_top)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(RUN) synth yosys -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(RUN) floorplan $(OPENROAD) flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(RUN) pdn $(OPENROAD) flow/pdn.tcl

$(BUILD)/4_scan.odb: $(STAMPS)/scan
	$(RUN) scan $(OPENROAD) flow/scan.tcl

$(BUILD)/5_gplace.odb: $(STAMPS)/gplace
	$(RUN) gplace $(OPENROAD) flow/gplace.tcl

$(BUILD)/6_spares.odb: $(STAMPS)/spares
	$(RUN) spares $(OPENROAD) flow/spares.tcl

$(BUILD)/7_place.odb: $(STAMPS)/place
	$(RUN) place $(OPENROAD) flow/place.tcl

endif

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
gplace:    $(BUILD)/5_gplace.odb
spares:    $(BUILD)/6_spares.odb
place:     $(BUILD)/7_place.odb

# CHECKS
# Each mode's SDC is read on its own, exactly as written.
CHECK_DB   ?= $(BUILD)/7_place.odb
CHECK_SDCS := $(wildcard sdc/$(LEVEL).func.sdc sdc/$(LEVEL).shift.sdc)
export CHECK_DB

check-unconstrained: $(CHECK_DB)
	@test -n "$(CHECK_SDCS)" || { echo "check: no SDC for $(LEVEL) under sdc/"; exit 1; }
	@status=0; \
	for sdc in $(CHECK_SDCS); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	  CHECK_SDC=$$sdc $(RUN) check_$$mode $(OPENROAD) flow/check.tcl || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Sign-off's function checks and coverage at every level, the model's own tests, the
# four-state simulation, and the slice's flow through global placement with
# the constraint and floorplan checks. The groups run side by side.
LEVELS := pjc_slice pjc_estimator pjc_top
CI     := build/ci

ci:
	$(MAKE) -j 4 ci-model ci-fourstate ci-history $(addprefix ci-bench-,$(LEVELS)) ci-slice-flow
	$(MAKE) -j 3 $(addprefix ci-mutants-,$(LEVELS)) ci-early-pjc_estimator ci-early-pjc_top
	$(MAKE) -j 2 ci-bench-bstep ci-mutants-bstep

ci-model:
	python3 model/test_model.py
	python3 model/check_loop.py
	python3 scripts/check_eco_spares.py tests/eco/run_spares.txt
	! python3 scripts/check_eco_spares.py tests/eco/too_many_spares.txt
	! python3 scripts/check_eco_spares.py tests/eco/not_spare.txt
	python3 scripts/compare_builds.py compare tests/builds/first.sums tests/builds/second.sums
	! python3 scripts/compare_builds.py compare tests/builds/first.sums tests/builds/changed.sums
	python3 scripts/take_release.py tests/release/good pjc_estimator/pjc_estimator.def $(CI)/release/good.def
	! python3 scripts/take_release.py tests/release/changed pjc_estimator/pjc_estimator.def $(CI)/release/changed.def
	printf 'GDS' > $(CI)/release/truncated.gds
	! python3 scripts/gds_dates.py $(CI)/release/truncated.gds

ci-fourstate:
	scripts/fourstate.sh

# The bench may have twelve runs in sign-off, which the main set fills, so
# sign-off counts this one for coverage and mutants only and it is judged
# here.
ci-history:
	tests/run_bench.sh history_reset

ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(CI)/$* -j 4

ci-mutants-%:
	signoff run signoff/$*.toml --only mutants --out $(CI)/$*.mutants -j 4

ci-slice-flow:
	$(MAKE) LEVEL=pjc_slice gplace
	$(MAKE) LEVEL=pjc_slice check-unconstrained CHECK_DB=build/pjc_slice/5_gplace.odb
	CHECK_DB=build/pjc_slice/5_gplace.odb LEVEL=pjc_slice $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/pjc_slice.toml --early build/pjc_slice/5_gplace.odb --out $(CI)/pjc_slice.early -j 4

ci-early-%:
	$(MAKE) LEVEL=$* synth
	signoff run signoff/$*.toml --early build/$*/1_synth.v --out $(CI)/$*.early -j 4

.PHONY: ci ci-model ci-fourstate ci-history ci-slice-flow

# SIGN-OFF
# Every level of both revisions from RTL to GDS and its whole sign-off run,
# with the own scan shift simulation, the target checks, the four-state
# simulation and the flat timing of the whole top. The steps form one graph, so each starts as
# soon as its inputs exist: the slice and the estimator side by side, each
# partition's sign-off beside the next build, the top on the partitions'
# views, and the top's sign-off beside its flat timing. Every step runs even
# when another fails, unless it needs that step's output, and the target
# fails at the end if any step did.
PARTITIONS      := pjc_slice pjc_estimator
LEVELS_BY_ORDER := $(PARTITIONS) pjc_top
SIGNOFF_OUT     := build/signoff
# Options for every sign-off run, such as --record once a change has moved
# the figures that runs/signoff.csv holds.
SIGNOFF_FLAGS   ?=

# Sign-off threads by level. The top's run comes last, beside the flat
# timing's two sessions.
SIGNOFF_THREADS_pjc_slice     := 4
SIGNOFF_THREADS_pjc_estimator := 4
SIGNOFF_THREADS_pjc_top       := 13
SIGNOFF_THREADS ?= $(SIGNOFF_THREADS_$(LEVEL))

signoff:
	$(MAKE) libs $(FAST_CELL_LIBS)
	$(MAKE) -k -j 8 --output-sync=target signoff-steps

signoff-steps: $(addprefix signoff-,$(LEVELS_BY_ORDER)) signoff-targets signoff-fourstate signoff-history signoff-reset \
  signoff-flat signoff-bstep

build-%:
	$(MAKE) LEVEL=$* gds

# The partitions' views are written side by side, one corner a session,
# before the top starts.
build-pjc_top: build-pjc_slice build-pjc_estimator
	$(MAKE) -j 6 LEVEL=pjc_top views
	$(MAKE) LEVEL=pjc_top gds

signoff-%: build-%
	@status=0; \
	scripts/scan_shift.sh $* || status=1; \
	$(MAKE) LEVEL=$* level-signoff || status=1; \
	exit $$status

signoff-targets: $(addprefix signoff-,$(LEVELS_BY_ORDER))
	@status=0; \
	for level in $(LEVELS_BY_ORDER); do \
	  $(MAKE) LEVEL=$$level check-targets || status=1; \
	done; \
	exit $$status

signoff-fourstate:
	scripts/fourstate.sh

signoff-history:
	tests/run_bench.sh history_reset

signoff-flat: build-pjc_top
	$(MAKE) flat-timing

signoff-reset: signoff-pjc_top
	$(MAKE) reset-release

level-signoff:
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT)/$(LEVEL) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# B-STEP AND HAND-OFF
# Revision a is handed off once every A-step level is signed off, and the
# metal-only ECO and the B-step checks start from that hand-off. The ECO's
# whole-die recheck holds about 35 GB, which leaves no room for another
# level's run beside it. Each step runs even when an earlier one failed,
# unless it needs that step's output, and the target then fails.
signoff-bstep: $(addprefix signoff-,$(LEVELS_BY_ORDER)) signoff-flat
	@status=0; \
	$(MAKE) -j 4 REVISION=a handoff || exit 1; \
	$(MAKE) LEVEL=pjc_estimator NUM_THREADS=8 bstep-synth bstep-final || status=1; \
	$(MAKE) bstep-checks || status=1; \
	$(MAKE) -j 4 REVISION=b handoff || status=1; \
	exit $$status

# The pattern steps stay off .PHONY, where make would not match them.
.PHONY: signoff signoff-steps level-signoff signoff-targets signoff-fourstate signoff-history signoff-flat build-pjc_top \
  signoff-bstep signoff-reset

# FLAT TIMING
# The whole top with every partition's netlist and parasitics, one session
# for each mode and corner.
flat-timing: $(LIBS) $(FAST_CELL_LIBS)
	scripts/flat_timing.sh

.PHONY: flat-timing

# RESET RELEASE
# Whether cfg_in_ready or cfg_out_valid can open before the core
# synchronizer releases, at SS and FF, on the top's final database with
# sign-off's parasitics.
RESET_REPORTS := build/pjc_top/reports

reset-release: $(LIBS) $(FAST_CELL_LIBS)
	@status=0; mkdir -p $(RESET_REPORTS); \
	for corner in SS FF; do \
	  CORNER=$$corner $(OPENROAD) scripts/reset_release.tcl > $(RESET_REPORTS)/reset_release_$$corner.txt 2>&1 || status=1; \
	  grep -v '^\[WARNING' $(RESET_REPORTS)/reset_release_$$corner.txt; \
	done; \
	exit $$status

.PHONY: reset-release

# TARGET CHECKS
# The targets that sign-off does not measure, on a level's final database.
# The IR check adds up the drops of every level's sign-off run.
TARGETS_DB ?= $(BUILD)/11_final.odb

# Each check's output is kept in the level's reports for the run record.
TARGETS_REPORTS ?= $(dir $(TARGETS_DB))reports

check-targets: $(LIBS) $(FAST_CELL_LIBS)
	@status=0; mkdir -p $(TARGETS_REPORTS); \
	CHECK_DB=$(TARGETS_DB) $(OPENROAD) scripts/check_targets.tcl > $(TARGETS_REPORTS)/check_targets.txt 2>&1 || status=1; \
	cat $(TARGETS_REPORTS)/check_targets.txt; \
	for corner in ss ff; do \
	  CHECK_DB=$(TARGETS_DB) CORNER=$$corner $(OPENROAD) scripts/check_clock.tcl \
	    > $(TARGETS_REPORTS)/check_clock_$$corner.txt 2>&1 || status=1; \
	  cat $(TARGETS_REPORTS)/check_clock_$$corner.txt; \
	done; \
	python3 scripts/check_ir.py --out $(SIGNOFF_OUT) > $(TARGETS_REPORTS)/check_ir.txt 2>&1 || status=1; \
	cat $(TARGETS_REPORTS)/check_ir.txt; \
	exit $$status

.PHONY: check-targets

clean:
	rm -rf $(BUILD)

# The partitions' back end, then the top's own stages and the partitions' views.
-include flow/backend.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/bstep.mk
-include flow/bstep_top.mk

FORCE:

.PHONY: libs synth floorplan pdn scan gplace spares place check-unconstrained clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:
