FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ivrea_srl/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# the platform sets DONT_USE_CELLS after the design configuration is read, so
# the list is given here. DFFHQx4 has no scan twin and must never be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_COMMON_INPUTS = flow/config.mk flow/flow.mk
FLOW_SDC = $(wildcard flow/constraints/*.sdc)
FLOW_RTL = $(sort $(wildcard rtl/*.sv))

# each stage reruns when the hash of its inputs changes. The hash file is only
# rewritten on a change, so its date moves with its content and make can use it.
define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-picture FORCE
FORCE:

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done

# synthesis
$(FLOW_STAMPS)/synth.inputs: FORCE
	$(call flow_hash,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_COMMON_INPUTS))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	@touch $@

$(FLOW_STAMPS)/synth.outputs: $(FLOW_STAMPS)/synth.done
	$(call flow_hash,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc)

# floorplan, macros, taps, power grid and scan flops
$(FLOW_STAMPS)/floorplan.inputs: $(FLOW_STAMPS)/synth.outputs FORCE
	$(call flow_hash,$< $(wildcard flow/scripts/floorplan_*.tcl) flow/scripts/power_grid.tcl \
	  flow/scripts/scan_replace.tcl $(FLOW_COMMON_INPUTS))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	@touch $@

$(FLOW_STAMPS)/floorplan.outputs: $(FLOW_STAMPS)/floorplan.done
	$(call flow_hash,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc)

# global placement, scan chains, repair and detailed placement
$(FLOW_STAMPS)/place.inputs: $(FLOW_STAMPS)/floorplan.outputs FORCE
	$(call flow_hash,$< flow/scripts/scan_stitch.tcl $(wildcard flow/scripts/place_*.tcl) $(FLOW_COMMON_INPUTS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.inputs
	$(ORFS) do-place
	@touch $@

# floorplan and scan rules on the placed database
flow-check: $(FLOW_STAMPS)/place.done
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNTH_STAT=$(FLOW_WORK)/reports/asap7/ivrea_srl/base/synth_stat.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

flow-picture: $(FLOW_STAMPS)/place.done
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_BOXES=$(FLOW_WORK)/layout_boxes.txt \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/layout_boxes.txt doc/placement.png
