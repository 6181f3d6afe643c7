export DESIGN_NAME = hbin
export DESIGN_NICKNAME = hbin
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/hbin_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The stock full and half adder map gives slow carry chains at this size, so the
# comparators are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
