# Segovia-WBUF build

SHELL := /bin/bash
BUILD := build
THREADS ?= 8
export TMPDIR := /tmp

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH := $(sort $(wildcard tb/wbuf_*.sv))

.PHONY: all test sim unit model signoff views clean

all: test

include $(wildcard flow/wbuf_slice/level.mk)
include $(wildcard flow/wbuf/level.mk)
include $(wildcard model/Makefile.mk)

# Local simulation of the bench on the RTL
SIM_DIR := $(BUILD)/sim
$(SIM_DIR)/Vwbuf_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wbuf_tb -Mdir $(SIM_DIR) -o Vwbuf_tb $(MODELS) $(RTL) $(BENCH)

sim: $(SIM_DIR)/Vwbuf_tb
	$(SIM_DIR)/Vwbuf_tb +test=$(or $(TEST),workload) +seed=$(or $(SEED),1) +period_ns=0.889

clean:
	rm -rf $(BUILD)/sim $(BUILD)/signoff

# Checks of every landing
test:
	scripts/ci_test.sh

# Own checks of the layout: scan shift through every chain, and a four-state
# power-up on the RTL and on the top's gate netlist. Each is also run on its
# bad input from tests/cases, where it must fail.
.PHONY: scan-sim four-state
scan-sim:
	scripts/scan_shift.sh LEVEL=wbuf_slice DB=build/wbuf_slice/6_final.odb
	scripts/scan_shift.sh LEVEL=wbuf DB=build/wbuf/6_final.odb SLICE_DB=build/wbuf_slice/6_final.odb
	openroad -no_init -exit tests/cases/scan_chain_skip.tcl
	! scripts/scan_shift.sh LEVEL=wbuf_slice DB=build/scan_sim/cases/scan_chain_skip.odb \
	  CHAINS=build/wbuf_slice/scan_chains.txt

four-state:
	scripts/four_state.sh
	scripts/four_state.sh DB=build/wbuf/6_final.odb SLICE_DB=build/wbuf_slice/6_final.odb
	rm -rf build/four_state/bad && mkdir -p build/four_state/bad && cp -r rtl build/four_state/bad/
	patch -p1 -d build/four_state/bad < tests/cases/four_state_blocks_without_reset.patch
	! scripts/four_state.sh RTL=build/four_state/bad/rtl
