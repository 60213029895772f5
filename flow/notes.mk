# tables of the floorplan and integration notes, measured on a finished
# database. Name the run that made it: make notes-tables NOTES_RUN=NAME
NOTES_RESULTS ?= build/flow/results/asap7/ivrea_srl/eco
NOTES_DB = $(NOTES_RESULTS)/6_final.odb
# the kit has one set of extraction rules, so both corners read the flow's
# one extraction unless a corner's own is given
NOTES_SPEF_SS ?= $(NOTES_RESULTS)/6_final.spef
NOTES_SPEF_FF ?= $(NOTES_RESULTS)/6_final.spef
NOTES_SDC = flow/constraints/ivrea_srl.sdc
NOTES_WORK = build/notes
NOTES_THREADS = 2

notes_session = NOTES_RUN=$(NOTES_RUN) NOTES_DB=$(1) NOTES_SPEF=$(2) NOTES_CORNER=$(3) NOTES_STEP=$(4) \
  NOTES_OUT=$(5) NOTES_WORK=$(6) NOTES_SDC=$(NOTES_SDC) NOTES_RTL_TOP=rtl/ivrea_srl.sv \
  openroad -no_init -no_splash -threads $(NOTES_THREADS) -exit scripts/floorplan_tables.tcl

.PHONY: notes-tables notes-bad-inputs

# one corner a session: the layout tables and the read stages at SS, the
# clock at FF, then the clock table of both. The tables land in doc/generated
# only when every session has passed.
notes-tables:
	@test -n "$(NOTES_RUN)" || { echo "notes-tables: name the run, NOTES_RUN=NAME"; exit 1; }
	rm -rf $(NOTES_WORK)/tables
	mkdir -p $(NOTES_WORK)/tables/generated
	$(call notes_session,$(NOTES_DB),$(NOTES_SPEF_SS),SS,layout,$(NOTES_WORK)/tables/generated,$(NOTES_WORK)/tables) \
	  > $(NOTES_WORK)/tables/layout_SS.log 2>&1 || { tail -3 $(NOTES_WORK)/tables/layout_SS.log; exit 1; }
	$(call notes_session,$(NOTES_DB),$(NOTES_SPEF_FF),FF,clock,$(NOTES_WORK)/tables/generated,$(NOTES_WORK)/tables) \
	  > $(NOTES_WORK)/tables/clock_FF.log 2>&1 || { tail -3 $(NOTES_WORK)/tables/clock_FF.log; exit 1; }
	NOTES_RUN=$(NOTES_RUN) NOTES_STEP=clock_table NOTES_OUT=$(NOTES_WORK)/tables/generated \
	  NOTES_WORK=$(NOTES_WORK)/tables tclsh scripts/floorplan_tables.tcl
	mkdir -p doc/generated
	cp $(NOTES_WORK)/tables/generated/*.rst doc/generated/

# the tables must fail on a database without a bank RAM and on one whose
# farthest bank for rp0 returns no data
notes-bad-inputs:
	rm -rf $(NOTES_WORK)/bad
	mkdir -p $(NOTES_WORK)/bad
	set -e; for kind in missing_macro broken_read_path; do \
	  BAD_SOURCE=$(NOTES_DB) BAD_KIND=$$kind BAD_OUT=$(NOTES_WORK)/bad/$$kind.odb \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_bad_db.tcl > $(NOTES_WORK)/bad/$$kind.make.log 2>&1; \
	  if $(call notes_session,$(NOTES_WORK)/bad/$$kind.odb,$(NOTES_SPEF_SS),SS,layout,$(NOTES_WORK)/bad/$$kind,$(NOTES_WORK)/bad/$$kind) \
	      > $(NOTES_WORK)/bad/$$kind.log 2>&1; then \
	    echo "notes-bad-inputs: the tables passed on $$kind"; exit 1; \
	  fi; \
	  grep floorplan_tables: $(NOTES_WORK)/bad/$$kind.log; \
	done
	grep -q "the database has no fakeram_256x64" $(NOTES_WORK)/bad/missing_macro.log
	grep -q "no path for rp0 bank to half select" $(NOTES_WORK)/bad/broken_read_path.log
	@echo "notes-bad-inputs: both bad databases failed as expected"
