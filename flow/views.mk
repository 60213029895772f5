# hand-off views of the block as a hard macro, from a final database. Point
# VIEWS_RESULTS at another variant's results to build them from there, for
# example $(FLOW_WORK)/results/asap7/ivrea_srl/eco.
VIEWS_RESULTS ?= $(FLOW_WORK)/results/asap7/ivrea_srl/eco
VIEWS_DIR = build/views
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS = slow fast
VIEWS_THREADS = 2
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit

# the kit's extraction rules hold one process corner, so both corners take index 0
VIEWS_RC_INDEX_slow = 0
VIEWS_RC_INDEX_fast = 0

VIEWS_SDC_func = flow/constraints/ivrea_srl.sdc
VIEWS_SDC_shift = flow/constraints/ivrea_srl_shift.sdc

VIEWS_BUILT = $(VIEWS_DIR)/ivrea_srl.lef $(VIEWS_DIR)/ivrea_srl.v $(VIEWS_DIR)/ivrea_srl.gds \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach view,.lib _min.lib .spef,$(VIEWS_DIR)/ivrea_srl_$(corner)$(view))) \
  $(VIEWS_DIR)/ivrea_srl_func.sdc $(VIEWS_DIR)/ivrea_srl_shift.sdc

.PHONY: views views-update views-check views-bad-inputs
views: $(VIEWS_BUILT)

# libraries and extraction rules, as the flow reads them
$(VIEWS_DIR)/platform.tcl: flow/config.mk
	@mkdir -p $(@D)/logs
	set -o pipefail; $(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES print-TECH_LEF \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set views_platform(\1) {\2}/p' > $@.new
	test $$(grep -c . $@.new) -eq 4
	mv $@.new $@

# netlists with and without physical cells, and the abstract
$(VIEWS_DIR)/ivrea_srl.lef $(VIEWS_DIR)/ivrea_srl.v &: $(VIEWS_DB) flow/scripts/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl 2>&1 | tee $(VIEWS_DIR)/logs/abstract.log

$(VIEWS_DIR)/ivrea_srl.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# parasitics of each corner
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ivrea_srl_$(corner).spef): $(VIEWS_DIR)/ivrea_srl_%.spef: $(VIEWS_DB) $(VIEWS_DIR)/platform.tcl flow/scripts/views_spef.tcl
	set -o pipefail; VIEWS_PLATFORM=$(VIEWS_DIR)/platform.tcl VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* \
	  VIEWS_RC_INDEX=$(VIEWS_RC_INDEX_$*) VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) flow/scripts/views_spef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/spef_$*.log

# constraints of each mode with the tree built and every reference resolved
# the shift mode sources the scan constraints by a path from the project root
$(VIEWS_DIR)/ivrea_srl_func.sdc $(VIEWS_DIR)/ivrea_srl_shift.sdc: $(VIEWS_DIR)/ivrea_srl_%.sdc: \
  $(wildcard flow/constraints/*.sdc) $(VIEWS_DB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ivrea_srl_$(corner).spef) \
  $(VIEWS_DIR)/platform.tcl flow/scripts/views_sdc.tcl
	set -o pipefail; VIEWS_PLATFORM=$(VIEWS_DIR)/platform.tcl VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SPEF=$(VIEWS_DIR)/ivrea_srl_%CORNER%.spef \
	  VIEWS_MODE_SDC=$(VIEWS_SDC_$*) VIEWS_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$*.log

# timing models take the functional constraints without drivers, because
# write_timing_model counts the clock port's driving cell into every arc
$(VIEWS_DIR)/ivrea_srl_model.sdc: $(VIEWS_SDC_func)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@.new
	! grep -q 'driving_cell' $@.new
	mv $@.new $@

# each corner's model for max analysis and its companion for min analysis
define views_model
$(VIEWS_DIR)/ivrea_srl_$(1).lib $(VIEWS_DIR)/ivrea_srl_$(1)_min.lib &: $(VIEWS_DIR)/ivrea_srl_$(1).spef \
  $(VIEWS_DIR)/ivrea_srl_model.sdc $(VIEWS_DB) $(VIEWS_DIR)/platform.tcl flow/scripts/views_model.tcl \
  flow/scripts/views_ports.tcl
	set -o pipefail; VIEWS_PLATFORM=$(VIEWS_DIR)/platform.tcl VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$(1) \
	  VIEWS_SPEF=$(VIEWS_DIR)/ivrea_srl_$(1).spef VIEWS_MODEL_SDC=$(VIEWS_DIR)/ivrea_srl_model.sdc \
	  VIEWS_MODEL=$(VIEWS_DIR)/ivrea_srl_$(1).lib VIEWS_MODEL_MIN=$(VIEWS_DIR)/ivrea_srl_$(1)_min.lib \
	  $(VIEWS_OPENROAD) flow/scripts/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/logs/model_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# the committed abstract and timing models, from the views just built
views-update: $(VIEWS_DIR)/ivrea_srl.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ivrea_srl_$(corner).lib $(VIEWS_DIR)/ivrea_srl_$(corner)_min.lib)
	@mkdir -p views
	cp $^ views/

# models against flat timing at each corner, and the abstract's pins
views-check: views
	VIEWS_RESULTS=$(VIEWS_RESULTS) scripts/check_views.sh abstract $(VIEWS_DIR)/ivrea_srl.lef
	VIEWS_RESULTS=$(VIEWS_RESULTS) scripts/check_views.sh timing slow $(VIEWS_DIR)/ivrea_srl_slow.lib
	VIEWS_RESULTS=$(VIEWS_RESULTS) scripts/check_views.sh timing fast $(VIEWS_DIR)/ivrea_srl_fast.lib

# each check on a bad input, which must fail; outside ci
views-bad-inputs: views
	VIEWS_RESULTS=$(VIEWS_RESULTS) scripts/check_views.sh bad-timing slow $(VIEWS_DIR)/ivrea_srl_fast.lib
	VIEWS_RESULTS=$(VIEWS_RESULTS) scripts/check_views.sh bad-abstract $(VIEWS_DIR)/ivrea_srl.lef
