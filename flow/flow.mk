FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ivrea_srl/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/ivrea_srl/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# the platform sets DONT_USE_CELLS after the design configuration is read, so
# the list is given here. DFFHQx4 has no scan twin and must never be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# threads are fixed, since placement and routing repeat exactly only at one
# thread count. Twelve leave the machine's other cores for the checks.
FLOW_CORES = 12
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_COMMON_INPUTS = flow/config.mk flow/flow.mk
FLOW_SDC = $(wildcard flow/constraints/*.sdc)
FLOW_BACKEND_INPUTS = flow/backend.mk $(FLOW_SDC) $(FLOW_COMMON_INPUTS)
FLOW_RTL = $(sort $(wildcard rtl/*.sv))

# each stage reruns when the hash of its inputs changes. The hash file is only
# rewritten on a change, so its date moves with its content and make can use it.
define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-route flow-final flow-check \
  flow-picture flow-reports FORCE
FORCE:

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-gp: $(FLOW_STAMPS)/gp.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-route: $(FLOW_STAMPS)/route.done
flow-final: $(FLOW_STAMPS)/final.done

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

$(FLOW_STAMPS)/gp.done: $(FLOW_STAMPS)/place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# clock tree, and timing repair against the built tree
$(FLOW_STAMPS)/place.outputs: $(FLOW_STAMPS)/place.done
	$(call flow_hash,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc)

$(FLOW_STAMPS)/cts.inputs: $(FLOW_STAMPS)/place.outputs FORCE
	$(call flow_hash,$< $(wildcard flow/scripts/cts_*.tcl) $(FLOW_BACKEND_INPUTS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.inputs
	$(ORFS) do-cts
	@touch $@

# global and detailed routing, filler cells
$(FLOW_STAMPS)/cts.outputs: $(FLOW_STAMPS)/cts.done
	$(call flow_hash,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc)

$(FLOW_STAMPS)/route.inputs: $(FLOW_STAMPS)/cts.outputs FORCE
	$(call flow_hash,$< $(wildcard flow/scripts/route_*.tcl) $(FLOW_BACKEND_INPUTS))

# global route with its repair, and detailed routing with the filler cells,
# have a stamp each: together they take about 3.5 hours, and a run stopped in
# detailed routing goes on from the saved global route
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/route.inputs
	$(ORFS) do-5_1_grt
	@touch $@

$(FLOW_STAMPS)/grt.outputs: $(FLOW_STAMPS)/grt.done
	$(call flow_hash,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc)

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.outputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(FLOW_STAMPS)/route.outputs: $(FLOW_STAMPS)/route.done
	$(call flow_hash,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc)

# the timing ECO and the finishing steps, which only later stages read
include flow/eco.mk

# floorplan and scan rules on the globally placed database, whose chains are
# already stitched
flow-check: $(FLOW_STAMPS)/gp.done
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNTH_STAT=$(FLOW_WORK)/reports/asap7/ivrea_srl/base/synth_stat.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

flow-picture: $(FLOW_STAMPS)/place.done
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_BOXES=$(FLOW_WORK)/layout_boxes.txt \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/layout_boxes.txt doc/placement.png

