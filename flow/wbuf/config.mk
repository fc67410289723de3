# ORFS synthesis of the top, wbuf, with wbuf_slice as a hardened block
export DESIGN_NAME = wbuf
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/wbuf_slice/abstract

# RTL
# The slice is a hardened block, and synthesis takes its ports from the
# abstract's Liberty. Its top module stays out of the list, because the
# reader would otherwise give the black box the RTL's parameter, which the
# Liberty cell lacks.
export VERILOG_FILES = $(filter-out %/wbuf_slice.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# Source paths stay out of the netlist. With them, a checkout at another path
# gave equal nets other names (credit counters of slice 0 against slice 3),
# a scan order and a placement of its own.
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_BLACKBOXES = wbuf_slice
export SDC_FILE = $(PROJECT_DIR)/flow/wbuf/wbuf.sdc

# Each reset copy of a slice or a request stage stays a flop of its own, so
# that placement can put it beside its slice or stage. The reader names each
# instance's module apart.
export SYNTH_KEEP_MODULES = $(foreach slice,0 1 2 3,reset_copy$$wbuf.g_reset_copy[$(slice)].u_copy \
                              reset_copy$$wbuf.g_request[$(slice)].u_copy)

# Slow corner, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The platform's adder map gives ripple chains of FAx1 and HAxp5, which made
# the credit update 76 ps too slow at placement, so ABC maps the adders.
export ADDER_MAP_FILE =

# Macros and the slice abstract
export SLICE_LEF ?= $(SLICE_ABSTRACT)/wbuf_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_ABSTRACT)/wbuf_slice_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(SLICE_SLOW_LIB)

# The slice's own SRAMs are read too, because the reader checks the body of
# every module in the list, also the slice's units that the top never uses.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
