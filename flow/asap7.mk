# ASAP7 views used by synthesis and layout, read where the kit is installed

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# Threshold flavours, suffix of each cell name
VTS := L R SL

TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Liberty of one corner: $(call corner_libs,SS)
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# Sign-off's bound on the slew at clock pins, at the typical corner, ps
CLOCK_SLEW_LIMIT := 60

# Memories, typical view only
SRAM_LEFS := $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_64x64.lef
SRAM_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeregfile_64x64.lib
