# wbuf_slice: synthesis, floorplan, placement and abstract

SLICE_BUILD := build/wbuf_slice
SLICE_FLOW := flow/wbuf_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/wbuf_slice/base
SLICE_OPENROAD := openroad -no_init -exit -threads 6

# The platform sets DONT_USE_CELLS itself, so only make's command line reaches
# it. DFFHQx4 has no scan twin, and Yosys would map every flop to it.
SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs \
  NUM_CORES=6 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

SLICE_COMMON := $(wildcard flow/common/*.tcl flow/common/*.py)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: do-slice-synth do-slice-floorplan do-slice-place do-slice-abstract

slice-synth:
	scripts/stage.sh $(SLICE_BUILD)/synth.stamp rtl $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/wbuf_slice.sdc \
	  -- $(MAKE) --no-print-directory do-slice-synth

do-slice-synth:
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	scripts/stage.sh $(SLICE_BUILD)/floorplan.stamp $(SLICE_RESULTS)/1_synth.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-floorplan

do-slice-floorplan:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/floorplan.log; exit $${PIPESTATUS[0]}

slice-place: slice-floorplan
	scripts/stage.sh $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/2_floorplan.odb \
	  $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-place

do-slice-place:
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/logs/place.log; exit $${PIPESTATUS[0]}
	LEVEL=wbuf_slice DB=$(SLICE_BUILD)/3_place.odb $(SLICE_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}

slice-abstract: slice-place
	scripts/stage.sh $(SLICE_BUILD)/abstract.stamp $(SLICE_BUILD)/3_place.odb \
	  $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/wbuf_slice.sdc $(SLICE_FLOW)/level.mk $(SLICE_COMMON) \
	  -- $(MAKE) --no-print-directory do-slice-abstract

do-slice-abstract:
	mkdir -p $(SLICE_BUILD)/abstract $(SLICE_BUILD)/logs
	SLICE_CORNER=slow $(SLICE_OPENROAD) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/abstract_slow.log; exit $${PIPESTATUS[0]}
	SLICE_CORNER=fast $(SLICE_OPENROAD) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/abstract_fast.log; exit $${PIPESTATUS[0]}
	SLICE_CORNER=typical $(SLICE_OPENROAD) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/abstract_typical.log; exit $${PIPESTATUS[0]}
