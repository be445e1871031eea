# Design, kit and view files of the d2dcap flow

DESIGN_TOP ?= d2dcap
N_MATCH ?= 6
TOP_PARAMETERS ?= N_MATCH=$(N_MATCH)

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours in order of preference; the first gives flops, tie cells and clock buffers
VT_FLAVOURS ?= R L SL

cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call cell_libs,SS)
TYPICAL_LIBS := $(call cell_libs,TT)
FAST_LIBS := $(call cell_libs,FF)
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Macros: the kit's SRAMs have one typical view, used at every corner; the PHY views come from views/
SRAMS := fakeram_256x128 fakeregfile_64x64 fakeram7_256x32
BUILD ?= build
VIEWS_DIR ?= $(BUILD)/views
SRAM_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(SRAM_LEFS) $(VIEWS_DIR)/d2d_rxphy.lef
MACRO_SLOW_LIBS := $(SRAM_LIBS) $(VIEWS_DIR)/d2d_rxphy_ss.lib
MACRO_TYPICAL_LIBS := $(SRAM_LIBS) $(VIEWS_DIR)/d2d_rxphy_tt.lib
MACRO_FAST_LIBS := $(SRAM_LIBS) $(VIEWS_DIR)/d2d_rxphy_ff.lib

# Cells kept out of synthesis and repair: the weakest sizes (pin access), scan flops (added by the
# scan stage), and DFFHQx4, which has no scan twin. ICGs stay free for the inferred clock gates.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

# Macros without a drawn layout in the kit: the SRAM abstracts and the PHY black box
GDS_ALLOW_EMPTY := fakeram* fakeregfile* d2d_rxphy

# Sources and constraints
RTL_FILES ?= rtl/d2d_pkg.sv $(filter-out rtl/d2d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
CAPTURE_SDC ?= constraints/capture.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
