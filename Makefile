SHELL := /bin/bash
CONFIG := signoff/ivrea_srl.toml
SIGNOFF_CORES ?= 8
# further options of the whole sign-off run of make signoff, such as --record
SIGNOFF_FLAGS ?=
MODEL_WORK := build/model

.PHONY: all test function unit-tests bad-inputs early placed-checks model signoff

all: signoff

include flow/flow.mk
include flow/notes.mk
include flow/views.mk

# every landing: function checks, the flow to global placement, the early constraint check, the
# floorplan rules and the own checks on the globally placed database
test: function unit-tests flow-gp early flow-check placed-checks

# unit benches of the units, beside the sign-off command's bench
unit-tests:
	scripts/unit_tests.sh build/unit

# the bench's checks on patched copies of the RTL, each of which must fail; outside ci
bad-inputs:
	tests/cases/bad_rtl.sh tests/cases/apb_wait_state_in_core_reset.patch "in a long core reset took" +test=reset_core
	tests/cases/bad_rtl.sh tests/cases/lookup_without_l1_forward.patch "cycles apart" \
	  +test=lookup_hazards +case=new_state_pairs
	tests/cases/bad_rtl.sh tests/cases/apb_request_taken_after_core_reset.patch "reads 5e after both resets" \
	  +test=reset_held_access +case=write
	tests/cases/bad_rtl.sh tests/cases/apb_request_taken_after_core_reset.patch "ended OKAY with 00000000" \
	  +test=reset_held_access +case=read
	tests/cases/bad_rtl.sh tests/cases/apb_held_request_never_taken.patch "got no pready" \
	  +test=reset_held_access +case=missed
	tests/cases/bad_rtl.sh tests/cases/dma_done_valid_not_reset.patch "LOAD_COUNT reads 1 after a core reset" \
	  +test=reset_core
	tests/cases/bad_rtl.sh tests/cases/dma_done_valid_not_reset.patch "counter after the first reset: 034 read 00000001" \
	  +test=reset_core +verilator+rand+reset+1
	tests/cases/scan_enable_held.sh $(FLOW_RESULTS)/3_3_place_gp.odb

placed-checks: $(FLOW_STAMPS)/gp.done
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: $(FLOW_STAMPS)/gp.done
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

# murphi models, outside ci
model:
	sh model/murphi/check_models.sh $(MODEL_WORK)

# the project's own checks, beside the sign-off command
CHECKS_DB ?= $(FLOW_ECO_RESULTS)/6_final.odb

.PHONY: own-checks scan-shift scan-enable reset-xcheck vt-share

own-checks: scan-shift scan-enable reset-xcheck vt-share

scan-shift:
	scripts/scan_shift.sh $(CHECKS_DB)

# scan_en reaches every test enable in the shift mode, for setup and hold;
# the tree is built on every database but the placed one
scan-enable:
	SCAN_ENABLE_DB=$(CHECKS_DB) SCAN_ENABLE_TREE=$(if $(findstring place_gp,$(CHECKS_DB)),0,1) \
	  openroad -no_splash -threads 2 -exit scripts/check_scan_enable.tcl

reset-xcheck:
	scripts/reset_xcheck.sh rtl
	scripts/reset_xcheck.sh netlist $(FLOW_RESULTS)/1_2_yosys.v

vt-share:
	python3 scripts/vt_share.py $(CHECKS_DB)


# whole sign-off from a clean checkout: the flow and its timing eco to gds, the command, then the
# own checks
signoff: flow-eco views
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES); status=$$?; \
	  $(MAKE) --no-print-directory --keep-going own-checks views-check CHECKS_DB=$(FLOW_ECO_RESULTS)/6_final.odb || status=1; \
	  exit $$status

# slack of the same endpoints as the timing ECO reads it and as a sign-off
# run read it (setup at SS, hold at FF), on the ECO's final database
COMPARE_OUT ?= build/eco_compare/compare.txt
.PHONY: eco-compare
eco-compare:
	@test -n "$(COMPARE_SIGNOFF)" || { echo "eco-compare: name a sign-off run's folder, COMPARE_SIGNOFF=DIR"; exit 1; }
	@mkdir -p $(dir $(abspath $(COMPARE_OUT)))
	set -o pipefail; $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/scripts/eco_signoff_compare.tcl \
	  RUN_LOG_NAME_STEM=eco_compare COMPARE_SIGNOFF=$(abspath $(COMPARE_SIGNOFF)) \
	  COMPARE_OUT=$(abspath $(COMPARE_OUT)) run

# clock quality and tree picture before detailed routing, one corner a session
CLOCK_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CLOCK_SPEF ?= none
CLOCK_CORNERS ?= SS TT FF

.PHONY: clock-quality clock-picture

clock-quality:
	@mkdir -p $(FLOW_WORK)/clock
	set -o pipefail; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    openroad -no_splash -threads 2 -exit scripts/clock_quality.tcl | tee $(FLOW_WORK)/clock/quality_$$corner.txt || exit 1; \
	done

clock-picture: $(FLOW_STAMPS)/cts.done
	@mkdir -p $(FLOW_WORK)/clock
	CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_BOXES=$(FLOW_WORK)/clock/tree_boxes.txt \
	  openroad -no_splash -exit scripts/clock_tree_picture.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(FLOW_WORK)/clock/tree_boxes.txt doc/clock_tree.png
