# wbuf_slice: synthesis, floorplan, placement and abstract

SLICE_BUILD := build/wbuf_slice
SLICE_FLOW := flow/wbuf_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/wbuf_slice/base
SLICE_OPENROAD := openroad -no_init -exit -threads 6

# The platform sets DONT_USE_CELLS itself, so only make's command line reaches
# it. DFFHQx4 has no scan twin, and Yosys would map every flop to it. ORFS
# runs serially (-j1), since under a parallel make its synthesis rule with
# two targets starts two Yosys runs on the same files.
SLICE_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs \
  NUM_CORES=6 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# Common scripts by the stages that source them
SLICE_COMMON := $(addprefix flow/common/,libraries.tcl checks.tcl)
SLICE_FLOORPLAN_COMMON := $(SLICE_COMMON) $(addprefix flow/common/,scan.tcl floorplan.tcl)
SLICE_PLACE_COMMON := $(SLICE_COMMON) $(addprefix flow/common/,scan.tcl reports.tcl image.tcl layout_image.py)
SLICE_CTS_COMMON := $(SLICE_COMMON) $(addprefix flow/common/,clock.tcl block_clock.tcl reports.tcl scan.tcl)
SLICE_FINAL_COMMON := $(SLICE_CTS_COMMON) $(addprefix flow/common/,image.tcl layout_image.py gds.sh)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: do-slice-synth do-slice-floorplan do-slice-place do-slice-abstract

# Synthesis reads every RTL file but elaborates only the slice's hierarchy, so
# the stamp covers that hierarchy's files: a change to the top's own RTL does
# not build the slice again.
SLICE_RTL := $(sort $(wildcard rtl/wbuf_slice.sv rtl/slice_*.sv rtl/sram_*.sv rtl/clock_gate.sv))

slice-synth:
	scripts/stage.sh $(SLICE_BUILD)/synth.stamp $(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/wbuf_slice.sdc \
	  -- $(MAKE) --no-print-directory do-slice-synth

do-slice-synth:
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	scripts/stage.sh $(SLICE_BUILD)/floorplan.stamp $(SLICE_RESULTS)/1_synth.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_FLOORPLAN_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-floorplan

do-slice-floorplan:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/floorplan.log; exit $${PIPESTATUS[0]}

slice-place: slice-floorplan
	scripts/stage.sh $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/2_floorplan.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_PLACE_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-place

do-slice-place:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/logs/place.log; exit $${PIPESTATUS[0]}
	LEVEL=wbuf_slice DB=$(SLICE_BUILD)/3_place.odb $(SLICE_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}

# The hand-off abstract comes from the routed slice. CI takes one from the
# placed slice, which is enough for the top's synthesis.
SLICE_ABSTRACT_FROM ?= 6_final
SLICE_ABSTRACT_DIR ?= $(SLICE_BUILD)/abstract
SLICE_ABSTRACT_INPUTS := $(SLICE_BUILD)/$(SLICE_ABSTRACT_FROM).odb $(if $(filter 6_final,$(SLICE_ABSTRACT_FROM)),$(SLICE_BUILD)/6_final.spef)

slice-abstract: $(if $(filter 6_final,$(SLICE_ABSTRACT_FROM)),slice-final,slice-place)
	scripts/stage.sh $(SLICE_ABSTRACT_DIR)/abstract.stamp $(SLICE_ABSTRACT_INPUTS) \
	  $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_FLOW)/level.mk $(SLICE_COMMON) flow/common/view_derates.tcl \
	  -- $(MAKE) --no-print-directory do-slice-abstract

do-slice-abstract:
	mkdir -p $(SLICE_ABSTRACT_DIR) $(SLICE_BUILD)/logs
	for corner in slow fast typical; do \
	  SLICE_CORNER=$$corner SLICE_ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/abstract_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

.PHONY: slice-cts slice-route slice-droute do-slice-droute slice-eco slice-final do-slice-cts do-slice-route do-slice-eco do-slice-final

slice-cts: slice-place
	scripts/stage.sh $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/3_place.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_CTS_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-cts

do-slice-cts:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/cts.tcl 2>&1 | tee $(SLICE_BUILD)/logs/cts.log; exit $${PIPESTATUS[0]}

slice-route: slice-cts
	scripts/stage.sh $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/4_cts.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/route.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_CTS_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-route

do-slice-route:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/route.tcl 2>&1 | tee $(SLICE_BUILD)/logs/route.log; exit $${PIPESTATUS[0]}

slice-droute: slice-route
	scripts/stage.sh $(SLICE_BUILD)/droute.stamp $(SLICE_BUILD)/5_global.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/droute.tcl $(SLICE_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-droute

do-slice-droute:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/droute.tcl 2>&1 | tee $(SLICE_BUILD)/logs/droute.log; exit $${PIPESTATUS[0]}

slice-eco: slice-droute
	scripts/stage.sh $(SLICE_BUILD)/eco.stamp $(SLICE_BUILD)/5_route.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_CTS_COMMON) flow/common/extract.tcl \
	  flow/common/eco_route.tcl flow/common/eco_droute.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco

do-slice-eco:
	mkdir -p $(SLICE_BUILD)/logs
	EXTRACT_DB=$(SLICE_BUILD)/5_route.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_eco_before.spef \
	  $(SLICE_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_extract.log; exit $${PIPESTATUS[0]}
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco.log; exit $${PIPESTATUS[0]}

# Vt swaps on the routed ECO database, for the last few ps
.PHONY: slice-eco-vt do-slice-eco-vt
slice-eco-vt: slice-eco
	scripts/stage.sh $(SLICE_BUILD)/eco_vt.stamp $(SLICE_BUILD)/5_eco.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco_vt.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  flow/common/reports.tcl flow/common/extract.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco-vt

do-slice-eco-vt:
	mkdir -p $(SLICE_BUILD)/logs
	EXTRACT_DB=$(SLICE_BUILD)/5_eco.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_eco.spef \
	  $(SLICE_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_vt_extract.log; exit $${PIPESTATUS[0]}
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco_vt.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_vt.log; exit $${PIPESTATUS[0]}

# Slew and fill-input hold repair at the fast corner alone
.PHONY: slice-eco-fast do-slice-eco-fast
slice-eco-fast: slice-eco-vt
	scripts/stage.sh $(SLICE_BUILD)/eco_fast.stamp $(SLICE_BUILD)/5_eco_vt.odb $(SLICE_BUILD)/5_eco.spef \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco_fast.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_FLOW)/wbuf_slice_shift.sdc $(SLICE_COMMON) \
	  flow/common/reports.tcl flow/common/eco_route.tcl flow/common/eco_droute.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco-fast

do-slice-eco-fast:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco_fast.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_fast.log; exit $${PIPESTATUS[0]}

# Slew repair on the extraction of the routed ECO (scripted buffer chains)
.PHONY: slice-eco-slew do-slice-eco-slew
slice-eco-slew: slice-eco-fast
	scripts/stage.sh $(SLICE_BUILD)/eco_slew.stamp $(SLICE_BUILD)/5_eco_fast.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco_slew.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  flow/common/reports.tcl flow/common/eco_route.tcl flow/common/eco_droute.tcl flow/common/extract.tcl flow/common/slew_chains.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco-slew

do-slice-eco-slew:
	mkdir -p $(SLICE_BUILD)/logs
	EXTRACT_DB=$(SLICE_BUILD)/5_eco_fast.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_eco_fast.spef \
	  $(SLICE_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_slew_extract.log; exit $${PIPESTATUS[0]}
	SLICE_ECO_SLEW_FROM=5_eco_fast $(SLICE_OPENROAD) $(SLICE_FLOW)/eco_slew.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_slew.log; exit $${PIPESTATUS[0]}

# Vt swaps off the port paths, after the slew chains
.PHONY: slice-eco-setup do-slice-eco-setup
slice-eco-setup: slice-eco-slew
	scripts/stage.sh $(SLICE_BUILD)/eco_setup.stamp $(SLICE_BUILD)/5_eco_slew.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco_setup.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  flow/common/reports.tcl flow/common/extract.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco-setup

do-slice-eco-setup:
	mkdir -p $(SLICE_BUILD)/logs
	EXTRACT_DB=$(SLICE_BUILD)/5_eco_slew.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_eco_slew.spef \
	  $(SLICE_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_setup_extract.log; exit $${PIPESTATUS[0]}
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco_setup.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_setup.log; exit $${PIPESTATUS[0]}

# Fill input hold against the sign-off's choice of reference register
.PHONY: slice-eco-hold do-slice-eco-hold
slice-eco-hold: slice-eco-setup
	scripts/stage.sh $(SLICE_BUILD)/eco_hold.stamp $(SLICE_BUILD)/5_eco_setup.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/eco_hold.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  flow/common/reports.tcl flow/common/extract.tcl flow/common/eco_route.tcl flow/common/eco_droute.tcl \
	  -- $(MAKE) --no-print-directory do-slice-eco-hold

do-slice-eco-hold:
	mkdir -p $(SLICE_BUILD)/logs
	EXTRACT_DB=$(SLICE_BUILD)/5_eco_setup.odb EXTRACT_SPEF=$(SLICE_BUILD)/5_eco_setup.spef \
	  $(SLICE_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_hold_extract.log; exit $${PIPESTATUS[0]}
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco_hold.tcl 2>&1 | tee $(SLICE_BUILD)/logs/eco_hold.log; exit $${PIPESTATUS[0]}

# The final views come from the ECO stages, which route clean on the
# uncongested floorplan (run S6). SLICE_FINAL_FROM=5_route takes them from
# detailed routing instead.
SLICE_FINAL_FROM ?= 5_eco_hold

SLICE_FINAL_STAGE := $(if $(filter 5_eco_hold,$(SLICE_FINAL_FROM)),slice-eco-hold,$(if $(filter 5_eco_setup,$(SLICE_FINAL_FROM)),slice-eco-setup,$(if $(filter 5_eco_slew,$(SLICE_FINAL_FROM)),slice-eco-slew,$(if $(filter 5_eco_fast,$(SLICE_FINAL_FROM)),slice-eco-fast,$(if $(filter 5_eco_vt,$(SLICE_FINAL_FROM)),slice-eco-vt,$(if $(filter 5_eco,$(SLICE_FINAL_FROM)),slice-eco,slice-droute))))))
slice-final: $(SLICE_FINAL_STAGE)
	scripts/stage.sh $(SLICE_BUILD)/final.stamp $(SLICE_BUILD)/$(SLICE_FINAL_FROM).odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_FINAL_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-final

do-slice-final:
	mkdir -p $(SLICE_BUILD)/logs
	SLICE_FINAL_FROM=$(SLICE_FINAL_FROM) $(SLICE_OPENROAD) $(SLICE_FLOW)/final.tcl 2>&1 | tee $(SLICE_BUILD)/logs/final.log; exit $${PIPESTATUS[0]}
	flow/common/gds.sh wbuf_slice $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_64x256.lef fakeram7_64x28.lef)
