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
