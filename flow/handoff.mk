# HAND-OFF
# Each level's views for the chip, in build/handoff/REVISION/LEVEL/, from the
# revision's own final databases, GDS and sign-off reports. A revision names
# its folders below. They are absolute paths, so that a missing database
# stops the hand-off instead of starting that level's build.
REVISION ?= a

HANDOFF_SOURCE_a  := $(CURDIR)/build
HANDOFF_SIGNOFF_a := $(CURDIR)/$(SIGNOFF_OUT)

# Revision b is the B-step: the slice of revision a, and the estimator and
# top of the B-step, linked side by side in build/bstep/levels by make
# bstep-top. The B-step levels are judged by sign-off runs of their own names.
HANDOFF_SOURCE_b  := $(CURDIR)/build/bstep/levels
HANDOFF_SIGNOFF_b := $(CURDIR)/$(SIGNOFF_OUT)
HANDOFF_RUN_b_pjc_estimator := pjc_estimator_b
HANDOFF_RUN_b_pjc_top       := pjc_top_b

HANDOFF_SOURCE  ?= $(HANDOFF_SOURCE_$(REVISION))
HANDOFF_SIGNOFF ?= $(HANDOFF_SIGNOFF_$(REVISION))

ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(and $(HANDOFF_SOURCE),$(HANDOFF_SIGNOFF)),)
$(error revision $(REVISION) has no source folders: set HANDOFF_SOURCE_$(REVISION) and HANDOFF_SIGNOFF_$(REVISION))
endif
endif

HANDOFF        := build/handoff/$(REVISION)
HANDOFF_WORK   := build/handoff/work/$(REVISION)
HANDOFF_LEVELS := $(PARTITIONS) pjc_top
HANDOFF_MODES  := func shift

# The top is timed with the partitions' models of the same revision.
HANDOFF_BLOCKS_pjc_top := $(PARTITIONS)

handoff_run = $(or $(HANDOFF_RUN_$(REVISION)_$(1)),$(1))
handoff_block_libs = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).$(2).lib)
handoff_corner_libs = $(call corner_libs,$(VIEW_CORNER_$(2))) $(MACRO_LIBS) $(call handoff_block_libs,$(1),$(2))
handoff_corner_env = $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_corner_libs,$(1),$(corner))" \
  HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1).$(corner).spef)

define handoff_level
HANDOFF_DB_$(1) := $(HANDOFF_SOURCE)/$(1)/11_final.odb
HANDOFF_GDS_$(1) := $(HANDOFF_SOURCE)/$(1)/$(1).gds
HANDOFF_COPIES_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .odb .chains.txt .lef .v \
  $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .signoff.json .signoff.txt .equiv.txt)

# VIEWS
# The abstract and one timing model per corner, each in a session of its
# own, written as the partitions' views are for the top.
$(HANDOFF_WORK)/$(1)/views/$(1).lef: $$(HANDOFF_DB_$(1)) flow/setup.tcl flow/views.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$$(@D) VIEW=lef VIEW_SOURCE=$$< \
	  $$(RUN) views_lef $$(OPENROAD) flow/views.tcl

$(HANDOFF_WORK)/$(1)/views/$(1).%.lib: $$(HANDOFF_DB_$(1)) sdc/$(1).func.sdc flow/setup.tcl flow/views.tcl \
    $$(CORNER_LIBS) $(call handoff_block_libs,$(1),%)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$$(@D) VIEW=$$* VIEW_SOURCE=$$< \
	  VIEW_LIBS="$$(call corner_libs,$$(VIEW_CORNER_$$*)) $$(call handoff_block_libs,$(1),$$*)" \
	  $$(RUN) views_$$* $$(OPENROAD) flow/views.tcl

# NETLIST AND PARASITICS
$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).spef &: $$(HANDOFF_DB_$(1)) flow/setup.tcl flow/handoff.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$$(@D) HANDOFF_STEP=netlist HANDOFF_SOURCE=$$< HANDOFF_OUT=$$(@D)/$(1) \
	  $$(RUN) netlist $$(OPENROAD) flow/handoff.tcl

$(HANDOFF)/$(1)/$(1).%.spef: $(HANDOFF_WORK)/$(1)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# CONSTRAINTS
# One SDC per mode, written by the timer on the handed-off wires.
$(HANDOFF_WORK)/$(1)/$(1).%.sdc: $$(HANDOFF_DB_$(1)) sdc/$(1).%.sdc flow/setup.tcl flow/handoff.tcl $$(CORNER_LIBS) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).spef $(call handoff_block_libs,$(1),$(corner)))
	LEVEL=$(1) BUILD=$$(@D) HANDOFF_STEP=sdc HANDOFF_SOURCE=$$< HANDOFF_OUT=$$(basename $$@) \
	  HANDOFF_MODE_SDC=sdc/$(1).$$*.sdc $$(call handoff_corner_env,$(1)) \
	  $$(RUN) sdc_$$* $$(OPENROAD) flow/handoff.tcl

# COPIES
# The routed DEF and database let a later metal-only change start from the
# released layout, and the chain order serves test pattern generation.
$(HANDOFF)/$(1)/$(1).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).odb: $(HANDOFF)/$(1)/$(1).%: $(HANDOFF_SOURCE)/$(1)/11_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).chains.txt: $(HANDOFF_SOURCE)/$(1)/reports/chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(1),.lef $(VIEW_CORNERS:%=.%.lib)): $(HANDOFF)/$(1)/%: $(HANDOFF_WORK)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(1),.v $(HANDOFF_MODES:%=.%.sdc)): $(HANDOFF)/$(1)/%: $(HANDOFF_WORK)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# The sign-off report must be the run on this GDS and database.
$(addprefix $(HANDOFF)/$(1)/$(1),.signoff.json .signoff.txt .equiv.txt) &: \
    $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/report.json $$(HANDOFF_GDS_$(1)) $$(HANDOFF_DB_$(1)) \
    scripts/handoff_report.py
	python3 scripts/handoff_report.py --level $(1) --run $(call handoff_run,$(1)) --report $$< \
	  --gds $$(HANDOFF_GDS_$(1)) --odb $$(HANDOFF_DB_$(1)) --out $$(@D)

$(HANDOFF)/$(1)/SHA256SUMS: $$(HANDOFF_COPIES_$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F).tmp && mv $$(@F).tmp $$(@F)

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ABSTRACTS
# A later revision changes metal inside its partitions only, so every level
# must keep revision a's abstract. Revision a's is made by a make of that
# revision, which leaves an existing one as it is.
ifneq ($(REVISION),a)
build/handoff/a/%.lef: FORCE
	$(MAKE) REVISION=a $@

define handoff_abstract
handoff-$(1): handoff-abstract-$(1)

handoff-abstract-$(1): $(HANDOFF)/$(1)/$(1).lef build/handoff/a/$(1)/$(1).lef
	diff build/handoff/a/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	@echo "$(1): the abstract of revision $(REVISION) equals revision a's"

.PHONY: handoff-abstract-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_abstract,$(level))))
endif

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
