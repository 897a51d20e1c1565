# Burst receiver top level

export DESIGN_NAME = vsr_top
export DESIGN_NICKNAME = vsr_top
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vsr_top.func.sdc

# The partition's SRAMs are listed too, because the partition's RTL stands among the top's sources.
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# Keep the state machines' RTL encoding, so that the netlist's registers are the RTL's
SYNTH_HOOK = flow/synth_keep_encoding.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/$(SYNTH_HOOK)

# Hardened partition
export SYNTH_BLACKBOXES = vsr_despreader
PARTITION_VIEWS = $(PROJECT_ROOT)/$(BUILD_ROOT)/vsr_despreader/views
BLOCK_LEFS = $(PARTITION_VIEWS)/vsr_despreader.lef
BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/vsr_despreader_slow.lib
BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/vsr_despreader_fast.lib
BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/vsr_despreader_typ.lib

include $(PROJECT_ROOT)/flow/kit.mk

# Layouts merged into the GDS: the top's own SRAMs and the routed partition, which holds its SRAMs
export GDS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export BLOCK_GDS = $(PROJECT_ROOT)/$(BUILD_ROOT)/vsr_despreader/final.gds
