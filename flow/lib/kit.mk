# The kit's libraries and the settings that both levels share; each level's config.mk includes this.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavors, flops and clock buffers come from the first
VT_LIST := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

lib_set = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACROS := fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# the macros have a typical view only, and it serves every corner
SLOW_LIBS := $(call lib_set,SS) $(MACRO_LIBS)
FAST_LIBS := $(call lib_set,FF) $(MACRO_LIBS)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# cells that neither synthesis nor repair may use
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*

# clock buffers and gates, in the fastest flavor
CLOCK_VT := ASAP7_75t_SL

# delay cells, freed for hold repair alone
HOLD_CELLS := HB*xp67_ASAP7_75t_*

# routing layers and scan
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
SCAN_CHAINS := 16
export HOLD_CELLS CLOCK_VT
