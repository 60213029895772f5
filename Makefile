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
model:
	sh model/murphi/check_models.sh $(MODEL_WORK)

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
