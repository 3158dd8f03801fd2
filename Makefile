SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8

.PHONY: ci function bench model-test model-cases fanout floorplan-check floorplan-check-wide floorplan-stage-check early

# CI
ci: function model-test check-tests place fanout floorplan-check floorplan-check-wide place-check early

function:
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --only lock,design,bench --out build/signoff/bench

# DESIGN FILES
# design_wide.json is design.json with clk at the wide outline's 1.0 ns.
design_wide.json: design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["clocks"][0].update(period_ns=1.0, target_ns=1.0); print(json.dumps(design, indent=1))' $< > $@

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
	$(PYTHON) scripts/check_floorplan.py --outline $(MPR_OUTLINE) --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config flow/config.mk --chains $(FLOW_RESULTS)/chains.json

# The wide outline is checked at its floorplan stage, with the check's own cases.
floorplan-check-wide:
	$(MAKE) --no-print-directory floorplan-stage-check floorplan-check-cases OUTLINE=wide

floorplan-stage-check: floorplan
	$(PYTHON) scripts/check_floorplan.py --outline $(MPR_OUTLINE) --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk --no-chains

early: place
	$(SIGNOFF) run signoff/mpr_1g1.toml -j $(CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early
include eco/eco.mk
include signoff/signoff.mk
