# asap7 kit, slow corner (SS, 0.63 V, 100 C)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours in the order of preference; SLVT is capped at 32% of cells
VT_FLAVOURS ?= RVT LVT SLVT
VT_TAG = $(patsubst %VT,%,$(1))

SLOW_LIBERTY := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TYPICAL_LIBERTY := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
FAST_LIBERTY := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)

# flops without a scan twin (the x4 ones have Q), scan flops (swapped in after the floorplan),
# latches, clock gates other than the wrapper's, and the kit's thin cells that crowd the rails.
# The thin cells are named by their first letters, so that the hold cells (HB1xp67 to HB4xp67),
# which the kit characterizes at all three corners, stay free for hold repair
THIN_CELLS := $(foreach initial,A HA I M N O X,$(initial)*xp*_ASAP7*)
DONT_USE := DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* $(THIN_CELLS)

# the hold cells serve hold repair alone; left to design and setup repair, they stood as slow buffers
# on long port paths (five on one link receive input, which missed setup by 4.2 ps in flat timing)
HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7*)

# synthesis takes neither: freed there, the hold cells stood in link_port's netlist as buffers (14,001
# cells against 13,608), which widened the partition from 86.83 to 87.26 um and the top's box with it
SYNTHESIS_DONT_USE := $(DONT_USE) $(HOLD_CELLS)

# macro views: lef, liberty at the slow corner (the kit has one)
macro_lef = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
macro_liberty = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# layouts of the cells for the gds, the technology with its layer map, and the macros that have none
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*
