# stages after detailed routing. Kept apart from flow.mk, whose hash every
# stage reads, so that a change here reruns only these stages.

# final database, extraction, reports and gds
$(FLOW_STAMPS)/final.inputs: $(FLOW_STAMPS)/route.outputs FORCE
	$(call flow_hash,$< $(filter-out %/final_layout_picture.tcl,$(wildcard flow/scripts/final_*.tcl)) flow/eco.mk $(FLOW_BACKEND_INPUTS))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.inputs
	$(ORFS) do-finish
	$(ORFS) do-gds
	@touch $@

# timing ECO on the routed database, as the eco variant: swaps of cells
# between the kit's threshold-voltage flavours of one outline, which keep
# every wire (flow/scripts/eco_vt.tcl, applied by eco_vt_apply.tcl); then a
# kept-wire patch for what the swaps leave (flow/scripts/eco_patch.tcl):
# delay cells before hold endpoints and stronger drivers of nets near the
# slew limit, with only the changed nets routed again
# (flow/scripts/eco_patch_route.tcl); then the finishing steps and gds.
# Sign-off reads its result.
#
# The ECO with buffers, resizes and a new route of the whole block
# (flow/scripts/eco_timing.tcl, flow/scripts/eco_route.tcl) is no longer in
# this chain: in run rel1 its new route took setup from +40.5 ps on the old
# wires to -300.6 ps. It stays as make flow-eco-buffers, into its own variant.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/ivrea_srl/eco

.PHONY: flow-eco
flow-eco: $(FLOW_STAMPS)/eco.done

$(FLOW_STAMPS)/eco.inputs: $(FLOW_STAMPS)/route.outputs FORCE
	$(call flow_hash,$< flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl \
	  flow/scripts/eco_patch.tcl flow/scripts/eco_patch_route.tcl flow/scripts/cts_scan_enable.tcl \
	  $(filter-out %/final_layout_picture.tcl,$(wildcard flow/scripts/final_*.tcl)) flow/eco.mk \
	  $(FLOW_BACKEND_INPUTS))

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.inputs
	rm -rf $(FLOW_ECO_RESULTS) $(FLOW_WORK)/reports/asap7/ivrea_srl/eco $(FLOW_WORK)/logs/asap7/ivrea_srl/eco
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_RESULTS)/6_1_routed.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	: > $(FLOW_ECO_RESULTS)/6_1_unconstrained.sdc
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt run
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_7_eco_vt_apply run
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=5_8_eco_patch run
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_9_eco_patch_route run
	if test -e $(FLOW_WORK)/reports/asap7/ivrea_srl/eco/eco_patch_dropped.txt; then \
	  cat $(FLOW_WORK)/reports/asap7/ivrea_srl/eco/eco_patch_dropped.txt; \
	  cp $(FLOW_ECO_RESULTS)/6_1_swapped.odb $(FLOW_ECO_RESULTS)/6_1_fill.odb; \
	fi
	test -s $(FLOW_ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	@touch $@

# the ECO with buffers and a new route of the whole block, outside the chain
FLOW_ECO_BUFFERS_RESULTS = $(FLOW_WORK)/results/asap7/ivrea_srl/eco_buffers

.PHONY: flow-eco-buffers
flow-eco-buffers: $(FLOW_STAMPS)/route.outputs
	rm -rf $(FLOW_ECO_BUFFERS_RESULTS)
	mkdir -p $(FLOW_ECO_BUFFERS_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_BUFFERS_RESULTS)/5_0_routed.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_BUFFERS_RESULTS)/5_0_routed.sdc
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco_buffers \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco run
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco_buffers RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_route run

# pictures of the routed block for doc/ and timing excerpts for runs/
flow-reports: $(FLOW_STAMPS)/eco.done
	LAYOUT_DB=$(FLOW_ECO_RESULTS)/6_final.odb LAYOUT_BOXES=$(FLOW_WORK)/final_layout_boxes.txt \
	  openroad -no_splash -exit flow/scripts/final_layout_picture.tcl
	$(PYTHON_EXE) flow/scripts/final_layout_picture.py $(FLOW_WORK)/final_layout_boxes.txt doc/layout.png
	cp $(FLOW_REPORTS)/congestion.png doc/congestion.png
	for check in setup_slow hold_slow setup_fast hold_fast; do \
	  cp $(FLOW_WORK)/reports/asap7/ivrea_srl/eco/6_$$check.rpt runs/final_$$check.txt; \
	done
