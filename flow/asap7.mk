# ==============================================================================
# asap7.mk : ASAP7 libraries, views and cell choices
# ==============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
# RVT is named first in every list, so it sets the units and is the default
# flavour for flops and clock cells.
VT_FLAVOURS := RVT LVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS := $(strip $(call corner_libs,SS))
LIBS_TT := $(strip $(call corner_libs,TT))
LIBS_FF := $(strip $(call corner_libs,FF))

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------
# Fractional drive cells crowd the pins, as in the platform's own list. Flops
# without a scan twin, falling-edge flops and latches are barred so that every
# register maps to DFFHQNx1, which the scan swap turns into SDFHx1. Clock gates
# are used only where the RTL instantiates them.
DONT_USE_ROUTING := *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE_SEQ     := DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDFL* ICG*
SYNTH_DONT_USE   := $(DONT_USE_ROUTING) $(DONT_USE_SEQ) SDFH*
PNR_DONT_USE     := $(DONT_USE_ROUTING) $(DONT_USE_SEQ)

TAP_CELL    := TAPCELL_ASAP7_75t_R
FILL_CELLS  := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
               DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
               DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
