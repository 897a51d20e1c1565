# Despreader partition

export DESIGN_NAME = vsr_despreader
export DESIGN_NICKNAME = vsr_despreader
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vsr_despreader.func.sdc

MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

include $(PROJECT_ROOT)/flow/kit.mk

# Layouts merged into the GDS
export GDS_MACROS = $(MACROS)
