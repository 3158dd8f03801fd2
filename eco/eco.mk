# RELEASE 1.2
# Release 1.1's sources, flow and database stay as they are. The change is
# a patch that make applies to a copy of the sources under build/eco, and a
# script that connects spare cells on release 1.1's routed block.
ECO_WORK = build/eco
ECO_TREE = $(ECO_WORK)/tree
ECO_PATCH = eco/release_1_2.patch
ECO_COPIED = rtl tb model tests constraints flow doc design.json
ECO_SYNTH = $(ECO_WORK)/synth/results/asap7/mpr/base/1_2_yosys.v
ECO_DESIGN = $(ECO_WORK)/design.json
FLOW_PATCH_RESULTS = $(FLOW_WORK)/results/asap7/mpr/patch
FLOW_PATCH_INPUTS = $(FLOW_ECO_INPUTS) eco/release_1_2.tcl eco/route_patch.py runs/release_1_1.fingerprint scripts/layout_fingerprint.py
FLOW_PATCH_SETTINGS = $(FLOW_ECO_SETTINGS)

.PHONY: eco-tree eco-synth eco-bench eco-function patch

eco-tree: $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH)

patch: $(FLOW_PATCH_RESULTS)/6_final.gds

# PATCHED COPY
# The copy is made again only when the content of a source or of the patch
# changes.
$(ECO_WORK)/tree.sha: flow-stamps
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/tree.done: $(ECO_WORK)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_DESIGN): $(ECO_WORK)/tree.done eco/tree_design.py
	$(PYTHON) eco/tree_design.py $(ECO_TREE) > $@

# The bench, mutants and coverage of the patched copy, as in CI.
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/mpr_1_2.toml -j $(CORES) --only lock,design,bench --out build/signoff/eco_bench

eco-function: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/mpr_1_2.toml -j $(CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

# PATCHED SYNTHESIS
# The flow's own synthesis of the patched copy gives the netlist that the
# layout is proved against.
$(ECO_SYNTH): $(ECO_WORK)/tree.done
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_TREE)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK)/synth \
	  NUM_CORES=$(CORES) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# START
# The patch fits only the layout that release 1.1 released, so the rebuilt
# database must match its recorded fingerprint before the patch starts.
$(ECO_WORK)/start.checked: $(FLOW_ECO_RESULTS)/6_final.gds runs/release_1_1.fingerprint scripts/layout_fingerprint.py
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/layout_fingerprint.py check runs/release_1_1.fingerprint $(FLOW_ECO_RESULTS)/6_final.gds $(FLOW_ECO_RESULTS)/6_final.def
	touch $@

# METAL-ONLY PATCH
# eco/release_1_2.tcl connects the spare cells on release 1.1's final
# database, eco/route_patch.py routes the changed nets with every other wire
# held, and the stock final report and GDS stages take up the result in a
# variant of its own.
FLOW_PATCH_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch ECO_SOURCE=$(CURDIR)/$(FLOW_ECO_RESULTS)

$(FLOW_PATCH_RESULTS)/6_final.gds: $(FLOW_WORK)/patch.sha $(ECO_WORK)/start.checked
	rm -rf $(FLOW_PATCH_RESULTS)
	$(FLOW_PATCH_RUN) RUN_SCRIPT=$(CURDIR)/eco/release_1_2.tcl RUN_LOG_NAME_STEM=5_5_patch_connect run
	$(FLOW_PATCH_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_patch.py RUN_LOG_NAME_STEM=5_6_patch_route run
	cp $(FLOW_PATCH_RESULTS)/6_1_fill.sdc $(FLOW_PATCH_RESULTS)/6_final.sdc
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch do-6_report do-gds

# PATCH REPORT
# The registers whose fan-in cones the change alters, from the two
# syntheses, then the nets, layers, spare cells and DRC windows that the
# patch changed,
# from the released and the patched DEF, and the slack of every path
# through the patch at each corner, on the sign-off run's parasitics with
# one corner a session.
ECO_REPORT_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch RUN_SCRIPT=$(CURDIR)/eco/patch_timing.tcl

.PHONY: patch-report drc-draws

patch-report: $(FLOW_PATCH_RESULTS)/6_final.gds $(ECO_SYNTH)
	$(PYTHON) eco/compare_cones.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_SYNTH) --work $(ECO_WORK)/cones
	$(or $(PYTHON_EXE),python3) eco/patch_windows.py $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_PATCH_RESULTS)/6_final.def --json $(ECO_WORK)/patch.json
	$(ECO_REPORT_RUN) CORNERS=slow PATCH_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/SS.spef PATCH_REPORT=$(CURDIR)/$(ECO_WORK)/patch_timing_slow.tsv RUN_LOG_NAME_STEM=patch_timing_slow run
	$(ECO_REPORT_RUN) CORNERS=fast PATCH_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/FF.spef PATCH_REPORT=$(CURDIR)/$(ECO_WORK)/patch_timing_fast.tsv RUN_LOG_NAME_STEM=patch_timing_fast run
	cat $(ECO_WORK)/patch_timing_slow.tsv $(ECO_WORK)/patch_timing_fast.tsv

# DRC DRAWS
# The sign-off run's DRC checks a fifth of the die's 10 um windows. More
# draws, each a seed of its own, run until every window that holds a
# changed wire or a used spare cell has passed in one of them. The patch
# lies in windows 3,16, 6,18 and 6,19 (column, row from the south-west),
# and the sign-off draw takes 3,16 and 6,19. Seed 6 was chosen because its
# draw takes 6,18, as seen when its windows were streamed from release
# 1.1's layout. The check below holds the runs to the patch whatever the
# seeds give.
ECO_DRC_SEEDS = 6

drc-draws: $(FLOW_PATCH_RESULTS)/6_final.gds
	for seed in $(ECO_DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/mpr_1_2.toml -j $(CORES) -D flow=$(SIGNOFF_FLOW) -D layout=$(SIGNOFF_STAGE) --only drc --seed $$seed --out build/signoff/drc_seed$$seed || exit 1; \
	done
	$(or $(PYTHON_EXE),python3) eco/patch_windows.py $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_PATCH_RESULTS)/6_final.def \
	  --gds $(FLOW_PATCH_RESULTS)/6_final.gds --drc $(SIGNOFF_OUT) $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/drc_seed$(seed)) --json $(ECO_WORK)/drc_windows.json
