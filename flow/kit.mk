# Kit views shared by both levels

export PLATFORM = ihp-sg13g2
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners
# The SRAMs have no -40 C view, so their -55 C view serves the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib) $(BLOCK_TYP_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
# Map at the slow corner, where the setup target is set.
export LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
