# ASAP7 views at the slow corner (SS, 0.63 V, 100 C)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# LVT first, then RVT and SLVT
VT_ORDER := LVT RVT SLVT
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
LIB_FILES := $(foreach vt,$(VT_ORDER),$(call corner_libs,$(vt),SS))
TYPICAL_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call corner_libs,$(vt),TT))
FAST_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call corner_libs,$(vt),FF))
SYNTH_LIBS := $(LIB_FILES)

PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L

# The smallest cells crowd the pins, so the kit's flow bars them. DFFHQx4 has
# no scan twin, and every flop must become an SDFH after the floorplan.
# Latches and flops with asynchronous controls or the falling edge have no
# use here. Clock gates come from the RTL alone.
CELLS_BARRED := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF*
DONT_USE := $(CELLS_BARRED) ICG*
CLOCK_GATE_CELL := ICG*
SYNTH_DONT_USE := $(CELLS_BARRED)
SYNTH_EFFORT ?= medium
# Filler cells of every flavour, decaps first, and the cells' layouts for
# the GDS. A gap takes the flavour of its neighbours' implant.
FILL_CELLS := $(foreach flavor,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavor)) \
    FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
