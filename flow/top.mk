# PARTITION VIEWS
# The top sees each hardened partition as an abstract LEF, one timing model
# per corner and its GDS, all written from the partition's final database.
PARTITIONS   := pjc_slice pjc_estimator
VIEW_CORNERS := ss tt ff

VIEW_SOURCE_pjc_slice     ?= build/pjc_slice/11_final.odb
VIEW_SOURCE_pjc_estimator ?= build/pjc_estimator/11_final.odb

VIEW_CORNER_ss := SS
VIEW_CORNER_tt := TT
VIEW_CORNER_ff := FF

# The kit's FF corner holds a second SIMPLE RVT library of a later release.
# The views keep the release that the other corners use.
corner_libs = $(addprefix $(LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(filter-out %_FAKE.lib %_250407.lib.gz, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$(1)_nldm_*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_*.lib*)))))
CORNER_LIBS := $(foreach corner,SS TT FF,$(call corner_libs,$(corner)))

build/%/views/stamps/views: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

# Each view is written in an openroad session of its own.
define partition_views
build/$(1)/views/stamps/views: $$(VIEW_SOURCE_$(1)) sdc/$(1).func.sdc flow/setup.tcl flow/views.tcl $$(CORNER_LIBS)

build/$(1)/views/$(1).lef: build/$(1)/views/stamps/views
	LEVEL=$(1) BUILD=build/$(1)/views VIEW=lef VIEW_SOURCE=$$(VIEW_SOURCE_$(1)) \
	  $$(RUN) views_lef $$(OPENROAD) flow/views.tcl

build/$(1)/views/$(1).%.lib: build/$(1)/views/stamps/views
	LEVEL=$(1) BUILD=build/$(1)/views VIEW=$$* VIEW_SOURCE=$$(VIEW_SOURCE_$(1)) \
	  VIEW_LIBS="$$(call corner_libs,$$(VIEW_CORNER_$$*))" \
	  $$(RUN) views_$$* $$(OPENROAD) flow/views.tcl

build/$(1)/views/$(1).gds: build/$(1)/views/stamps/views
	cp build/$(1)/$(1).gds $$@
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef \
  build/$(partition)/views/$(partition).gds \
  $(foreach corner,$(VIEW_CORNERS),build/$(partition)/views/$(partition).$(corner).lib))

views: $(VIEWS)

# A partition that has no final database yet goes through its own back end
# first. An existing one is taken as it stands.
build/%/11_final.odb:
	$(MAKE) final LEVEL=$*

.PHONY: views

ifeq ($(LEVEL),pjc_top)

# TOP STAGES
# These replace the shared stage recipes for the top. Floorplan, power grid
# and spares have scripts of their own, and the other stages run the shared
# scripts with the partitions' models read in.
TOP_VIEWS  := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef \
  build/$(partition)/views/$(partition).ss.lib)
TOP_INPUTS := flow/setup.tcl flow/checkpoint.tcl flow/pjc_top/setup.tcl $(SDC_FILE) $(TOP_VIEWS)

$(STAMPS)/synth:     flow/top.mk
$(STAMPS)/floorplan: $(BUILD)/1_synth.v $(TOP_INPUTS) flow/pjc_top/floorplan.tcl flow/pjc_top/pins.tcl
$(STAMPS)/pdn:       $(BUILD)/2_floorplan.odb $(TOP_INPUTS) flow/pjc_top/pdn.tcl flow/pjc_top/rails.tcl
$(STAMPS)/scan:      $(BUILD)/3_pdn.odb $(TOP_INPUTS) flow/pjc_top/shared.tcl flow/scan.tcl
$(STAMPS)/gplace:    $(BUILD)/4_scan.odb $(TOP_INPUTS) flow/pjc_top/shared.tcl flow/gplace.tcl
$(STAMPS)/spares:    $(BUILD)/5_gplace.odb $(TOP_INPUTS) flow/pjc_top/spares.tcl
$(STAMPS)/place:     $(BUILD)/6_spares.odb $(TOP_INPUTS) flow/pjc_top/shared.tcl flow/place.tcl scripts/picture.py

# Yosys writes the partitions' local parameters onto their black-box
# instances, and OpenSTA cannot read a parameter list on a cell. The
# partitions take no parameters, so the lists are dropped.
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(RUN) synth yosys -c flow/synth.tcl
	sed -i -e '/^  pjc_[a-z]* #($$/,/^  ) /{s/ #($$//;/^    \./d;s/^  ) /  /;}' $@
	! grep -n 'pjc_[a-z]* #(' $@

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(RUN) floorplan $(OPENROAD) flow/pjc_top/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(RUN) pdn $(OPENROAD) flow/pjc_top/pdn.tcl

$(BUILD)/4_scan.odb: $(STAMPS)/scan
	STAGE=scan $(RUN) scan $(OPENROAD) flow/pjc_top/shared.tcl

$(BUILD)/5_gplace.odb: $(STAMPS)/gplace
	STAGE=gplace $(RUN) gplace $(OPENROAD) flow/pjc_top/shared.tcl

$(BUILD)/6_spares.odb: $(STAMPS)/spares
	$(RUN) spares $(OPENROAD) flow/pjc_top/spares.tcl

# KLayout reads every LEF beside the DEF, which gives the layout picture
# the partitions' outlines.
$(BUILD)/7_place.odb: $(STAMPS)/place
	$(foreach partition,$(PARTITIONS),ln -sf ../$(partition)/views/$(partition).lef $(BUILD)/$(partition).lef;)
	STAGE=place $(RUN) place $(OPENROAD) flow/pjc_top/shared.tcl


# TOP BACK END
# The partitions' models join the kit's Liberty at each corner.
SLOW_LIBS += $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).ss.lib)
FAST_LIBS += $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).ff.lib)
TOP_CORNER_INPUTS := $(TOP_INPUTS) $(FAST_CELL_LIBS) \
  $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).ff.lib)
TOP_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).gds)
export TOP_GDS

$(STAMPS)/stitch: $(BUILD)/7_place.odb $(TOP_INPUTS) flow/stitch.tcl flow/pjc_top/stitch.tcl
$(STAMPS)/cts:    $(BUILD)/7_stitch.odb $(TOP_CORNER_INPUTS) flow/pjc_top/cts.tcl
$(STAMPS)/groute: $(BUILD)/8_cts.odb $(TOP_CORNER_INPUTS) flow/groute.tcl flow/pjc_top/groute.tcl
$(STAMPS)/route:  $(BUILD)/9_groute.odb $(TOP_CORNER_INPUTS) flow/droute.tcl flow/pjc_top/droute.tcl
$(STAMPS)/eco:    $(BUILD)/10_route.odb $(TOP_CORNER_INPUTS) flow/eco.tcl flow/eco_route.tcl \
  scripts/eco_wires.py flow/pjc_top/eco.tcl flow/pjc_top/trim.tcl \
  $(foreach partition,$(PARTITIONS),build/$(partition)/11_final.v)
$(STAMPS)/final:  $(BUILD)/10_eco.odb $(TOP_CORNER_INPUTS) $(TOP_GDS) flow/pjc_top/final.tcl flow/pjc_top/gds.tcl scripts/gds_dates.py \
  flow/eco.tcl scripts/picture.py

$(BUILD)/7_stitch.odb: $(STAMPS)/stitch
	$(RUN) stitch $(OPENROAD) flow/pjc_top/stitch.tcl

$(BUILD)/8_cts.odb: $(STAMPS)/cts
	$(RUN) cts $(OPENROAD) flow/pjc_top/cts.tcl

# Global and detailed routing run the partitions' own scripts, which read
# every Liberty file from SLOW_LIBS and FAST_LIBS. The top wraps both, with a
# fallback for the incremental global route and a detailed route that goes
# on past the timing floor.
$(BUILD)/9_groute.odb: $(STAMPS)/groute
	$(RUN) groute $(OPENROAD) flow/pjc_top/groute.tcl

$(BUILD)/10_route.odb: $(STAMPS)/route
	$(RUN) route $(OPENROAD) flow/pjc_top/droute.tcl

# The routed top is repaired on its extracted timing by the partitions'
# ECO stage, with the partitions' models among its libraries.
$(BUILD)/10_eco.odb: $(STAMPS)/eco
	$(RUN) eco $(OPENROAD) flow/pjc_top/eco.tcl

$(BUILD)/11_final.odb $(BUILD)/$(LEVEL).gds &: $(STAMPS)/final
	$(RUN) final $(OPENROAD) flow/pjc_top/final.tcl

# Sign-off reads each partition's typical view too (power and clock slew at
# TT), which no stage of the top reads. Without this line a clean checkout
# wrote no typical view of the estimator and the top's sign-off run failed
# on the missing file (run 15).
gds: $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).tt.lib)

endif
