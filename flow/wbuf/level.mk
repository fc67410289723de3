# Top level wbuf: synthesis, floorplan and placement under build/wbuf
TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_DIR)/flow/wbuf
TOP_BUILD := $(TOP_DIR)/build/wbuf
TOP_THREADS := 8
TOP_SLICE_ABSTRACT ?= $(TOP_DIR)/build/wbuf_slice/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_ABSTRACT)/wbuf_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_ABSTRACT)/wbuf_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_ABSTRACT)/wbuf_slice_fast.lib
TOP_SLICE_TYPICAL_LIB ?= $(TOP_SLICE_ABSTRACT)/wbuf_slice_typical.lib
TOP_SLICE_GDS ?= $(TOP_DIR)/build/wbuf_slice/6_final.gds
TOP_RTL ?= $(sort $(wildcard $(TOP_DIR)/rtl/*.sv))
TOP_STAGE := $(TOP_DIR)/scripts/stage.sh
# Common scripts by the stages that source them
TOP_COMMON := $(addprefix $(TOP_DIR)/flow/common/,libraries.tcl checks.tcl)
TOP_FLOORPLAN_COMMON := $(TOP_COMMON) $(addprefix $(TOP_DIR)/flow/common/,scan.tcl floorplan.tcl)
TOP_PLACE_COMMON := $(TOP_COMMON) $(addprefix $(TOP_DIR)/flow/common/,scan.tcl image.tcl layout_image.py)
TOP_CTS_COMMON := $(TOP_COMMON) $(addprefix $(TOP_DIR)/flow/common/,clock.tcl block_clock.tcl reports.tcl scan.tcl)
TOP_FINAL_COMMON := $(TOP_CTS_COMMON) $(addprefix $(TOP_DIR)/flow/common/,image.tcl layout_image.py gds.sh)

# DFFHQx4 has no scan twin, so it stays out of synthesis. The platform
# overwrites DONT_USE_CELLS, hence the full list on the command line. The
# platform's synthesis rule names two targets, which a parallel make builds
# as two Yosys runs on the same files, so ORFS runs serially (-j1).
TOP_ORFS := $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD)/orfs \
  PROJECT_DIR=$(TOP_DIR) \
  NUM_CORES=$(TOP_THREADS) \
  SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_SLOW_LIB=$(TOP_SLICE_LIB) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

TOP_NETLIST := $(TOP_BUILD)/orfs/results/asap7/wbuf/base/1_2_yosys.v

# Own stages
TOP_OPENROAD := env TOP_DIR=$(TOP_DIR) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB=$(TOP_SLICE_LIB) \
  QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-cts top-route top-droute top-eco top-eco2 top-eco-vt top-eco-fix top-eco-hold top-final

# Synthesis keeps the slice as a black box and reads only its ports from the
# abstract, so a new abstract of the same RTL needs no new synthesis. Buffers
# that share an input get one order of outputs (scripts/canonical_netlist.py),
# since Yosys hands them out differently from run to run.
top-synth:
	test -f $(TOP_SLICE_LEF) -a -f $(TOP_SLICE_LIB)
	$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_RTL) $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_DIR)/scripts/canonical_netlist.py -- \
	  sh -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth && python3 $(TOP_DIR)/scripts/canonical_netlist.py $(TOP_NETLIST)'

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_BUILD)/floorplan.stamp $(TOP_NETLIST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/settings.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_FLOORPLAN_COMMON) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) -- \
	  bash -o pipefail -c '$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log'

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/place.stamp $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings.tcl \
	  $(TOP_FLOW)/slice_ports.tcl $(TOP_FLOW)/wbuf.sdc $(TOP_PLACE_COMMON) $(TOP_SLICE_LIB) -- \
	  bash -o pipefail -c '$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log'

top-cts: top-place
	$(TOP_STAGE) $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/settings.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_CTS_COMMON) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(basename $(TOP_SLICE_LIB)).insertion -- \
	  bash -o pipefail -c '$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP_BUILD)/cts.log'

top-route: top-cts
	$(TOP_STAGE) $(TOP_BUILD)/route.stamp $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_CTS_COMMON) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) -- \
	  bash -o pipefail -c '$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log'

top-droute: top-route
	$(TOP_STAGE) $(TOP_BUILD)/droute.stamp $(TOP_BUILD)/global.odb $(TOP_FLOW)/droute.tcl $(TOP_FLOW)/settings.tcl \
	  $(TOP_COMMON) -- \
	  bash -o pipefail -c '$(TOP_OPENROAD) $(TOP_FLOW)/droute.tcl 2>&1 | tee $(TOP_BUILD)/droute.log'

top-eco: top-droute
	$(TOP_STAGE) $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_DIR)/flow/common/eco_clock.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_CTS_COMMON) $(TOP_DIR)/flow/common/extract.tcl $(TOP_DIR)/flow/common/eco_route.tcl $(TOP_DIR)/flow/common/eco_droute.tcl $(TOP_DIR)/flow/common/slew_chains.tcl $(TOP_FLOW)/slew_repair.tcl \
	  $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) -- \
	  bash -o pipefail -c 'EXTRACT_DB=$(TOP_BUILD)/route.odb EXTRACT_SPEF=$(TOP_BUILD)/eco_before.spef \
	    $(TOP_OPENROAD) $(TOP_DIR)/flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/eco_extract.log && \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco.log'

# A second round on the first round's database, whose routing lengthened
# paths that its repair had met (T9: -30.5 ps on 8 endpoints)
top-eco2: top-eco
	$(TOP_STAGE) $(TOP_BUILD)/eco2.stamp $(TOP_BUILD)/eco.odb $(TOP_FLOW)/eco.tcl $(TOP_DIR)/flow/common/eco_clock.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_CTS_COMMON) $(TOP_DIR)/flow/common/extract.tcl $(TOP_DIR)/flow/common/eco_route.tcl $(TOP_DIR)/flow/common/eco_droute.tcl $(TOP_DIR)/flow/common/slew_chains.tcl $(TOP_FLOW)/slew_repair.tcl \
	  $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) -- \
	  bash -o pipefail -c 'EXTRACT_DB=$(TOP_BUILD)/eco.odb EXTRACT_SPEF=$(TOP_BUILD)/eco2_before.spef \
	    $(TOP_OPENROAD) $(TOP_DIR)/flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/eco2_extract.log && \
	    TOP_ECO_FROM=eco $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco2.log'

# Vt swaps on the second round's routed database, which need no routing
top-eco-vt: top-eco2
	$(TOP_STAGE) $(TOP_BUILD)/eco_vt.stamp $(TOP_BUILD)/eco2.odb $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_COMMON) $(TOP_DIR)/flow/common/reports.tcl $(TOP_DIR)/flow/common/extract.tcl $(TOP_SLICE_LIB) -- \
	  bash -o pipefail -c 'EXTRACT_DB=$(TOP_BUILD)/eco2.odb EXTRACT_SPEF=$(TOP_BUILD)/eco_vt_before.spef \
	    $(TOP_OPENROAD) $(TOP_DIR)/flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/eco_vt_extract.log && \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco_vt.tcl 2>&1 | tee $(TOP_BUILD)/eco_vt.log'

# Swaps to a setup margin of 15 ps, and slew repair at both corners, on the
# Vt swap's database. Only new and resized cells are rerouted (T11: -10.0
# ps on 3 scan endpoints and one net over the slew limit at sign-off).
top-eco-fix: top-eco-vt
	$(TOP_STAGE) $(TOP_BUILD)/eco_fix.stamp $(TOP_BUILD)/eco_vt.odb $(TOP_FLOW)/eco_fix.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_COMMON) $(TOP_DIR)/flow/common/reports.tcl $(TOP_DIR)/flow/common/extract.tcl \
	  $(TOP_DIR)/flow/common/eco_route.tcl $(TOP_DIR)/flow/common/eco_droute.tcl $(TOP_DIR)/flow/common/slew_chains.tcl $(TOP_FLOW)/slew_repair.tcl \
	  $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) -- \
	  bash -o pipefail -c 'EXTRACT_DB=$(TOP_BUILD)/eco_vt.odb EXTRACT_SPEF=$(TOP_BUILD)/eco_fix_before.spef \
	    $(TOP_OPENROAD) $(TOP_DIR)/flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/eco_fix_extract.log && \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco_fix.tcl 2>&1 | tee $(TOP_BUILD)/eco_fix.log'

# Hold and slew repair on the last fixes' database, whose swaps and slew
# chains speed up some short paths (T18: -3.2 ps at FF into a staging SRAM).
# Setup at SS, then hold at FF and at TT, are first judged with each corner
# alone, as sign-off judges them, since the budgets' register depends on
# the corners loaded (budgets.tcl). The setup pass also holds each slice
# input to its budget less 30 ps (slice_budgets.tcl). It only swaps
# flavours, which needs no routing; the hold passes add delay cells, which
# the stage then places and routes.
top-eco-hold: top-eco-fix
	$(TOP_STAGE) $(TOP_BUILD)/eco_hold.stamp $(TOP_BUILD)/eco_fix.odb $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/setup_corner.tcl $(TOP_FLOW)/hold_corner.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/slice_budgets.tcl $(TOP_DIR)/flow/wbuf_slice/wbuf_slice.sdc $(basename $(TOP_SLICE_LIB)).insertion \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_COMMON) $(TOP_DIR)/flow/common/reports.tcl $(TOP_DIR)/flow/common/extract.tcl \
	  $(TOP_DIR)/flow/common/eco_route.tcl $(TOP_DIR)/flow/common/eco_droute.tcl $(TOP_DIR)/flow/common/slew_chains.tcl $(TOP_FLOW)/slew_repair.tcl \
	  $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_TYPICAL_LIB) -- \
	  bash -o pipefail -c 'EXTRACT_DB=$(TOP_BUILD)/eco_fix.odb EXTRACT_SPEF=$(TOP_BUILD)/eco_hold_before.spef \
	    $(TOP_OPENROAD) $(TOP_DIR)/flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/eco_hold_extract.log && \
	    SETUP_FROM=eco_fix SETUP_TO=eco_setup_slow \
	    $(TOP_OPENROAD) $(TOP_FLOW)/setup_corner.tcl 2>&1 | tee $(TOP_BUILD)/eco_setup_slow.log && \
	    HOLD_CORNER=fast HOLD_FROM=eco_setup_slow HOLD_TO=eco_hold_fast \
	    $(TOP_OPENROAD) $(TOP_FLOW)/hold_corner.tcl 2>&1 | tee $(TOP_BUILD)/eco_hold_fast.log && \
	    HOLD_CORNER=typical HOLD_FROM=eco_hold_fast HOLD_TO=eco_hold_corners \
	    $(TOP_OPENROAD) $(TOP_FLOW)/hold_corner.tcl 2>&1 | tee $(TOP_BUILD)/eco_hold_typical.log && \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco_hold.tcl 2>&1 | tee $(TOP_BUILD)/eco_hold.log'

# The GDS takes the slice's own layout, so the slice is routed first. The
# final views come from the hold and slew repair after the last fixes. The ECOs
# repair the timing, slew and clock slew left after detailed routing (T8:
# -48.6 ps setup and 85 slew pins there). TOP_FINAL_FROM=eco_fix, eco_vt,
# eco2, eco or route takes them from an earlier stage.
TOP_FINAL_FROM ?= eco_hold

TOP_FINAL_STAGE := $(if $(filter eco_hold,$(TOP_FINAL_FROM)),top-eco-hold,$(if $(filter eco_fix,$(TOP_FINAL_FROM)),top-eco-fix,$(if $(filter eco_vt,$(TOP_FINAL_FROM)),top-eco-vt,$(if $(filter eco2,$(TOP_FINAL_FROM)),top-eco2,$(if $(filter eco,$(TOP_FINAL_FROM)),top-eco,top-droute)))))
top-final: $(TOP_FINAL_STAGE)
	test -f $(TOP_SLICE_GDS)
	$(TOP_STAGE) $(TOP_BUILD)/final.stamp $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/budgets.tcl \
	  $(TOP_FLOW)/wbuf.sdc $(TOP_FINAL_COMMON) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_GDS) -- \
	  bash -o pipefail -c 'TOP_FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl 2>&1 | tee $(TOP_BUILD)/final.log && \
	  $(TOP_DIR)/flow/common/gds.sh wbuf $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds \
	    $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram7_256x32.lef) \
	    $(TOP_SLICE_LEF) $(TOP_SLICE_GDS)'

# The top's own abstract, which the chip needs to place two instances. It
# comes from the routed top with the slices by their abstracts.
TOP_ABSTRACT_DIR ?= $(TOP_BUILD)/abstract

.PHONY: top-abstract do-top-abstract
top-abstract: slice-abstract top-final
	$(TOP_STAGE) $(TOP_ABSTRACT_DIR)/abstract.stamp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	  $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/wbuf.sdc $(TOP_COMMON) $(TOP_DIR)/flow/common/view_derates.tcl \
	  $(addprefix $(TOP_SLICE_ABSTRACT)/,wbuf_slice_slow.lib wbuf_slice_typical.lib wbuf_slice_fast.lib) -- \
	  $(MAKE) --no-print-directory -C $(TOP_DIR) do-top-abstract

do-top-abstract:
	mkdir -p $(TOP_ABSTRACT_DIR)
	for corner in slow fast typical; do \
	  TOP_CORNER=$$corner TOP_ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) TOP_SLICE_ABSTRACT=$(TOP_SLICE_ABSTRACT) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_ABSTRACT_DIR)/abstract_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done
