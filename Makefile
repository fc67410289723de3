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

# Flat timing across both levels, one corner per run. The final netlists
# hold taps, fillers and decaps, which have no Liberty view, so each level
# is written again without them. The tight weight budget from tests/cases
# must fail on the weights. It runs first, since both corners run before
# the target fails on either.
FLAT_DIR := build/flat_timing
FLAT_STA := FLAT_TOP_NETLIST=$(FLAT_DIR)/wbuf.v FLAT_SLICE_NETLIST=$(FLAT_DIR)/wbuf_slice.v \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
.PHONY: flat-timing
flat-timing:
	DB=build/wbuf/6_final.odb NETLIST=$(FLAT_DIR)/wbuf.v openroad -no_init -exit scripts/timing_netlist.tcl
	DB=build/wbuf_slice/6_final.odb NETLIST=$(FLAT_DIR)/wbuf_slice.v openroad -no_init -exit scripts/timing_netlist.tcl
	rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad/flow/wbuf_slice && cp flow/wbuf_slice/wbuf_slice.sdc $(FLAT_DIR)/bad/flow/wbuf_slice/
	patch -p1 -d $(FLAT_DIR)/bad < tests/cases/flat_tight_weight_budget.patch
	! CORNER=slow FLAT_SLICE_SDC=$(FLAT_DIR)/bad/flow/wbuf_slice/wbuf_slice.sdc FLAT_OUT=$(FLAT_DIR)/bad/slow $(FLAT_STA)
	grep '(weights) is .* over its 100 ps budget' $(FLAT_DIR)/bad/slow/summary.txt
	failed=""; \
	for corner in slow fast; do CORNER=$$corner $(FLAT_STA) || failed="$$failed $$corner"; done; \
	echo "flat timing failed at:$${failed:- none}"; [ -z "$$failed" ]

# Floorplan and target checks on the routed levels
.PHONY: check-targets
check-targets:
	LEVEL=wbuf_slice DB=build/wbuf_slice/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=wbuf DB=build/wbuf/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Sign-off of every level from a clean checkout: both levels to GDS, the
# command on each, then the project's own checks. Every step runs, and the
# target fails if any of them failed.
SIGNOFF_STEPS := slice-final slice-abstract top-final signoff-slice signoff-top \
  scan-sim four-state flat-timing check-targets
.PHONY: signoff signoff-slice signoff-top views
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; [ -z "$$failed" ]

signoff-slice:
	signoff run signoff/wbuf_slice.toml -j $(THREADS) --out build/signoff/wbuf_slice

signoff-top:
	signoff run signoff/wbuf.toml -j $(THREADS) --out build/signoff/wbuf

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
views: slice-abstract top-final
	mkdir -p build/views
	cp build/wbuf_slice/6_final.gds build/wbuf_slice/6_final.v build/wbuf_slice/6_final.spef \
	  build/wbuf_slice/abstract/wbuf_slice.lef build/wbuf_slice/abstract/wbuf_slice_*.lib build/views/
	cp build/wbuf/6_final.gds build/views/wbuf.gds
	cp build/wbuf/6_final.v build/views/wbuf.v
	cp build/wbuf/6_final.spef build/views/wbuf.spef
	cp flow/wbuf_slice/wbuf_slice.sdc flow/wbuf_slice/wbuf_slice_shift.sdc flow/wbuf/wbuf.sdc flow/wbuf/wbuf_shift.sdc build/views/
	cd build/views && for name in 6_final.gds 6_final.v 6_final.spef; do mv $$name wbuf_slice.$${name#6_final.}; done
