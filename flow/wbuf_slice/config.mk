# ORFS synthesis of wbuf_slice
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = wbuf_slice
export DESIGN_NICKNAME = wbuf_slice
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/wbuf_slice/orfs

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/wbuf_slice/wbuf_slice.sdc

# Macros, from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period,
# so we leave adders to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
