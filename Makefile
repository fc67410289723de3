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
	rm -rf $(BUILD)/sim $(BUILD)/signoff $(BUILD)/reset_edge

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

# Core reset against the flops behind fill_tready and reqN_ready, in a bench
# that looks inside the design. It runs on rtl/ and then on a copy with the
# stream register back on the ingress's own reset (tests/cases), where it
# must fail on the fill port.
RESET_EDGE_DIR := $(BUILD)/reset_edge
RESET_EDGE_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_edge_tb -o Vreset_edge_tb
.PHONY: reset-edge
reset-edge:
	rm -rf $(RESET_EDGE_DIR) && mkdir -p $(RESET_EDGE_DIR)
	$(RESET_EDGE_BUILD) -Mdir $(RESET_EDGE_DIR)/good $(MODELS) $(RTL) tb/reset_edge_tb.sv
	$(RESET_EDGE_DIR)/good/Vreset_edge_tb | tee $(RESET_EDGE_DIR)/good.log
	grep -qx 'BENCH PASS' $(RESET_EDGE_DIR)/good.log
	mkdir -p $(RESET_EDGE_DIR)/bad && cp -r rtl $(RESET_EDGE_DIR)/bad/
	patch -p1 -d $(RESET_EDGE_DIR)/bad < tests/cases/fill_reset_same_edge.patch
	$(RESET_EDGE_BUILD) -Mdir $(RESET_EDGE_DIR)/bad/obj $(MODELS) $(RESET_EDGE_DIR)/bad/rtl/*.sv tb/reset_edge_tb.sv
	$(RESET_EDGE_DIR)/bad/obj/Vreset_edge_tb | tee $(RESET_EDGE_DIR)/bad.log
	grep -qx 'BENCH FAIL' $(RESET_EDGE_DIR)/bad.log
	grep -m 1 'beat taken at edge 3 of core reset is not in the stream register' $(RESET_EDGE_DIR)/bad.log

# Flat timing across both levels, one mode and corner per run, each beside
# the top timed on the slice's abstract. The final netlists hold taps,
# fillers and decaps, which have no Liberty view, so each level is written
# again without them. The tight weight budget from tests/cases must fail on
# the weights. It runs first, since every mode and corner runs before the
# target fails on any.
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
	for mode in func shift; do \
	  for corner in slow fast; do MODE=$$mode CORNER=$$corner $(FLAT_STA) || failed="$$failed $$mode/$$corner"; done; \
	done; \
	echo "flat timing failed in:$${failed:- none}"; [ -z "$$failed" ]

# Floorplan and target checks on the routed levels
.PHONY: check-targets
check-targets:
	LEVEL=wbuf_slice DB=build/wbuf_slice/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=wbuf DB=build/wbuf/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Sign-off of every level from a clean checkout: both levels to GDS, the
# command on each, then the project's own checks. Every step runs, and the
# target fails if any of them failed. Steps that need no result of each
# other run side by side (the slice's sign-off beside the top's flow, the
# checks of the final views beside each other), each with its log in
# build/signoff_steps. A step whose prerequisite failed is not run and
# counts as failed, since the views would otherwise build the top again.
SIGNOFF_STEPS := slice-final slice-abstract top-final views signoff-slice signoff-top \
  scan-sim four-state flat-timing check-abstract check-targets reset-edge
SIGNOFF_JOBS ?= 3
SIGNOFF_LOGS := $(BUILD)/signoff_steps
.PHONY: signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/failed
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@failed="$$(sort $(SIGNOFF_LOGS)/failed | tr '\n' ' ')"; \
	echo "failed steps: $${failed:-none}"; [ -z "$$failed" ]

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))
step-slice-abstract step-signoff-slice: step-slice-final
step-top-final: step-slice-abstract
step-views step-scan-sim step-four-state step-flat-timing step-check-targets: step-top-final
step-signoff-top: step-top-final step-signoff-slice
step-check-abstract: step-views
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@needs=""; for step in $(patsubst step-%,%,$^); do grep -qx $$step $(SIGNOFF_LOGS)/failed && needs="$$needs $$step"; done; \
	if [ -n "$$needs" ]; then echo $* >> $(SIGNOFF_LOGS)/failed; echo "=== $* NOT RUN, it needs$$needs"; \
	else echo "=== $* started $$(date -u +%H:%M:%S)"; \
	  if set -o pipefail; $(MAKE) --no-print-directory $* 2>&1 | tee $(SIGNOFF_LOGS)/$*.log >/dev/null; \
	  then echo "=== $* passed $$(date -u +%H:%M:%S)"; \
	  else echo $* >> $(SIGNOFF_LOGS)/failed; echo "=== $* FAILED $$(date -u +%H:%M:%S), see $(SIGNOFF_LOGS)/$*.log"; fi; \
	fi

.PHONY: signoff signoff-slice signoff-top
signoff-slice:
	signoff run signoff/wbuf_slice.toml -j $(THREADS) --out build/signoff/wbuf_slice

signoff-top:
	signoff run signoff/wbuf.toml -j $(THREADS) --out build/signoff/wbuf

# Hand-off views of both levels for chip integration. The top's GDS holds
# the slice's layout already. Each level's netlist comes with its
# physical-only cells (taps, fillers, decaps) and without them, for timing.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SLICE ?= $(BUILD)/wbuf_slice
VIEWS_TOP ?= $(BUILD)/wbuf
VIEWS_SLICE_ABSTRACT ?= $(VIEWS_SLICE)/abstract
VIEWS_TOP_ABSTRACT ?= $(VIEWS_TOP)/abstract

views: slice-abstract top-abstract
	$(MAKE) --no-print-directory do-views

.PHONY: do-views
do-views:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for level in wbuf_slice wbuf; do \
	  source=$$([ $$level = wbuf ] && echo $(VIEWS_TOP) || echo $(VIEWS_SLICE)); \
	  cp $$source/6_final.gds $(VIEWS_DIR)/$$level.gds && \
	  cp $$source/6_final.v $(VIEWS_DIR)/$$level.v && \
	  cp $$source/6_final.spef $(VIEWS_DIR)/$$level.spef && \
	  DB=$$source/6_final.odb NETLIST=$(VIEWS_DIR)/$${level}_timing.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/timing_netlist.tcl || exit 1; \
	done
	cp $(VIEWS_SLICE_ABSTRACT)/wbuf_slice.lef $(VIEWS_SLICE_ABSTRACT)/wbuf_slice_*.lib $(VIEWS_DIR)/
	cp $(VIEWS_TOP_ABSTRACT)/wbuf.lef $(VIEWS_TOP_ABSTRACT)/wbuf_*.lib $(VIEWS_DIR)/
	cp $(VIEWS_SLICE_ABSTRACT)/wbuf_slice_view.sdc $(VIEWS_TOP_ABSTRACT)/wbuf_view.sdc $(VIEWS_DIR)/
	cp flow/wbuf_slice/wbuf_slice.sdc flow/wbuf_slice/wbuf_slice_shift.sdc flow/wbuf/wbuf.sdc flow/wbuf/wbuf_shift.sdc $(VIEWS_DIR)/
	python3 scripts/slice_budgets.py --lef $(VIEWS_DIR)/wbuf_slice.lef --mode func --output $(VIEWS_DIR)/wbuf_slice_budgets.sdc
	python3 scripts/slice_budgets.py --lef $(VIEWS_DIR)/wbuf_slice.lef --mode shift --output $(VIEWS_DIR)/wbuf_slice_shift_budgets.sdc
	ls -l $(VIEWS_DIR)

# Each level's Liberty views against the full level, one corner per
# session: worst setup and hold slack at every port, within 5 ps. The top
# is timed with the slices by their views. The bad case, a fast top view
# written from slow cells (tests/cases), must then fail on its outputs. It
# reuses the full top's fast slacks, and runs even when a corner has failed.
ABSTRACT_CHECK_DIR := $(VIEWS_DIR)/abstract_check
.PHONY: check-abstract
check-abstract: views
	failed=""; \
	for level in wbuf_slice wbuf; do \
	  source=$$([ $$level = wbuf ] && echo $(VIEWS_TOP) || echo $(VIEWS_SLICE)); \
	  for corner in slow typical fast; do \
	    export LEVEL=$$level CORNER=$$corner DB=$$source/6_final.odb SPEF=$$source/6_final.spef VIEWS=$(VIEWS_DIR) \
	      SLICE_LIB=$(VIEWS_SLICE_ABSTRACT)/wbuf_slice_$$corner.lib CHECK_OUT=$(ABSTRACT_CHECK_DIR)/$$level/$$corner; \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/check_abstract.tcl \
	      && sta -no_init -no_splash -exit scripts/check_abstract.tcl || failed="$$failed $$level-$$corner"; \
	  done; \
	done; \
	rm -rf $(ABSTRACT_CHECK_DIR)/bad && mkdir -p $(ABSTRACT_CHECK_DIR)/bad/flow/wbuf $(ABSTRACT_CHECK_DIR)/bad/fast && \
	cp flow/wbuf/abstract.tcl $(ABSTRACT_CHECK_DIR)/bad/flow/wbuf/ && \
	patch -p1 -d $(ABSTRACT_CHECK_DIR)/bad < tests/cases/abstract_wrong_corner.patch && \
	TOP_DIR=$(CURDIR) TOP_BUILD=$(VIEWS_TOP) TOP_SLICE_ABSTRACT=$(VIEWS_SLICE_ABSTRACT) TOP_CORNER=fast \
	  TOP_ABSTRACT_DIR=$(ABSTRACT_CHECK_DIR)/bad/views \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(ABSTRACT_CHECK_DIR)/bad/flow/wbuf/abstract.tcl && \
	cp $(ABSTRACT_CHECK_DIR)/wbuf/fast/full.txt $(ABSTRACT_CHECK_DIR)/bad/fast/ && \
	! LEVEL=wbuf CORNER=fast DB=$(VIEWS_TOP)/6_final.odb SPEF=$(VIEWS_TOP)/6_final.spef VIEWS=$(VIEWS_DIR) \
	  SLICE_LIB=$(VIEWS_SLICE_ABSTRACT)/wbuf_slice_fast.lib \
	  VIEW_LIB=$(ABSTRACT_CHECK_DIR)/bad/views/wbuf_fast.lib CHECK_OUT=$(ABSTRACT_CHECK_DIR)/bad/fast \
	  sta -no_init -no_splash -exit scripts/check_abstract.tcl && \
	grep -E '^setup output .* from -[0-9]{3}' $(ABSTRACT_CHECK_DIR)/bad/fast/summary.txt \
	  || failed="$$failed bad-case"; \
	echo "abstract check failed at:$${failed:- none}"; [ -z "$$failed" ]
