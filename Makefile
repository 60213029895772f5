SHELL := /bin/bash
CONFIG := signoff/ivrea_srl.toml
SIGNOFF_CORES ?= 8
MODEL_WORK := build/model

.PHONY: all test function early model signoff clean-signoff

all: signoff

include flow/flow.mk

# every landing: function checks, the flow to placement, the early constraint check and the floorplan rules
test: function flow-place early flow-check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: $(FLOW_STAMPS)/place.done
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

# murphi models, outside ci
MODELS := $(basename $(notdir $(wildcard model/murphi/*.m)))

model: $(addprefix $(MODEL_WORK)/,$(addsuffix .result,$(MODELS)))

$(MODEL_WORK)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_WORK)
	rumur --output $@ $<

$(MODEL_WORK)/%: $(MODEL_WORK)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_WORK)/%.result: $(MODEL_WORK)/%
	timeout 300 $< > $@.log 2>&1; status=$$?; tail -5 $@.log; \
	  if [ $$status -ne 0 ]; then echo "$* failed (exit $$status)"; exit 1; fi
	@cp $@.log $@

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
