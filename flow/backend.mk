# PARTITION BACK END
# Stitching, clock tree, routing, ECO and the final database, GDS and
# hand-off views. The top's stages are in flow/top.mk.
NUM_THREADS ?= 4
export NUM_THREADS

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The register files have a
# typical view only, which both corners read.
FAST_LIB_SOURCES := $(filter-out %_FAKE.lib %_250407.lib.gz, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_FF_nldm_*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*))
FAST_CELL_LIBS   := $(addprefix $(LIB_DIR)/,$(notdir $(FAST_LIB_SOURCES:.gz=)))
MACRO_LIBS       := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_128x64.lib fakeregfile_64x64.lib)

SLOW_LIBS := $(LIBS) $(MACRO_LIBS)
FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)
export SLOW_LIBS FAST_LIBS

ifneq ($(LEVEL),pjc_top)

STITCH_INPUTS := $(BUILD)/7_place.odb flow/setup.tcl flow/checkpoint.tcl flow/stitch.tcl $(SDC_FILE)
CTS_INPUTS    := $(BUILD)/7_stitch.odb flow/setup.tcl flow/checkpoint.tcl flow/cts.tcl $(SDC_FILE) $(FAST_CELL_LIBS)
GROUTE_INPUTS := $(BUILD)/8_cts.odb flow/setup.tcl flow/checkpoint.tcl flow/groute.tcl $(SDC_FILE) $(FAST_CELL_LIBS)
ROUTE_INPUTS  := $(BUILD)/9_groute.odb flow/setup.tcl flow/checkpoint.tcl flow/droute.tcl $(SDC_FILE) $(FAST_CELL_LIBS)
ECO_INPUTS    := $(BUILD)/10_route.odb flow/setup.tcl flow/checkpoint.tcl flow/eco.tcl flow/eco_route.tcl \
  scripts/eco_wires.py $(SDC_FILE) $(FAST_CELL_LIBS)
FINAL_INPUTS  := $(BUILD)/10_eco.odb flow/setup.tcl flow/checkpoint.tcl flow/final.tcl scripts/gds_dates.py $(SDC_FILE) $(FAST_CELL_LIBS) \
  scripts/picture.py

$(STAMPS)/stitch: $(STITCH_INPUTS)
$(STAMPS)/cts:    $(CTS_INPUTS)
$(STAMPS)/groute: $(GROUTE_INPUTS)
$(STAMPS)/route:  $(ROUTE_INPUTS)
$(STAMPS)/eco:    $(ECO_INPUTS)
$(STAMPS)/final:  $(FINAL_INPUTS)

# STAGES
$(BUILD)/7_stitch.odb: $(STAMPS)/stitch
	$(RUN) stitch $(OPENROAD) flow/stitch.tcl

$(BUILD)/8_cts.odb: $(STAMPS)/cts
	$(RUN) cts $(OPENROAD) flow/cts.tcl

$(BUILD)/9_groute.odb: $(STAMPS)/groute
	$(RUN) groute $(OPENROAD) flow/groute.tcl

# Detailed routing stops at once on a global route with overflow or a block
# far from timing.
$(BUILD)/10_route.odb: $(STAMPS)/route
	$(RUN) route $(OPENROAD) flow/droute.tcl

# The routed block is repaired on its extracted timing, or passed on
# unchanged when nothing misses.
$(BUILD)/10_eco.odb: $(STAMPS)/eco
	$(RUN) eco $(OPENROAD) flow/eco.tcl

$(BUILD)/11_final.odb $(BUILD)/$(LEVEL).gds &: $(STAMPS)/final
	$(RUN) final $(OPENROAD) flow/final.tcl

endif

stitch: $(BUILD)/7_stitch.odb
cts:    $(BUILD)/8_cts.odb
groute: $(BUILD)/9_groute.odb
route:  $(BUILD)/10_route.odb
eco:    $(BUILD)/10_eco.odb
final:  $(BUILD)/11_final.odb
gds:    $(BUILD)/$(LEVEL).gds

.PHONY: stitch cts groute route eco final gds
