SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8

.PHONY: ci function bench model-test model-cases fanout floorplan-check early

# CI
ci: function model-test check-tests place fanout floorplan-check place-check early

function:
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --only lock,design,bench --out build/signoff/bench

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model -v

model-cases:
	$(PYTHON) model/gen_cases.py

include flow/flow.mk
include tests/checks.mk

# OWN CHECKS ON THE FLOW
# The fanout limit counts the scan input, so it is held on the stitched netlist.
fanout: place-netlist
	$(PYTHON) scripts/check_fanout.py $(FLOW_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/check_fanout.py $(FLOW_RESULTS)/3_place.v

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config flow/config.mk --chains $(FLOW_RESULTS)/chains.json

early: place
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early
include eco/eco.mk
include signoff/signoff.mk
