# METAL-ONLY CHANGE
# A late change is made on the current build's routed block in the metal
# layers alone. ECO_CHANGE is a Tcl file that finds its nets by query and
# connects spare cells with eco/spares.tcl. It was written against a
# released layout, so the start must match that layout's fingerprint,
# ECO_FINGERPRINT, before the change is made.
ECO_CHANGE ?=
ECO_FINGERPRINT ?=
ECO_START ?= $(FLOW_ECO_RESULTS)
ECO_WORK = build/eco
FLOW_PATCH_RESULTS = $(FLOW_WORK)/results/asap7/mpr/patch
FLOW_PATCH_INPUTS = $(ECO_CHANGE) $(ECO_FINGERPRINT) eco/spares.tcl eco/patch_connect.tcl eco/route_patch.py \
  flow/config.mk flow/pre_global_route.tcl scripts/layout_fingerprint.py
FLOW_PATCH_SETTINGS = $(FLOW_ECO_SETTINGS) / $(abspath $(ECO_START))

.PHONY: patch patch-report

patch: $(FLOW_PATCH_RESULTS)/6_final.gds

# START
$(ECO_WORK)/start.checked: $(FLOW_WORK)/patch.sha $(ECO_START)/6_final.gds
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/layout_fingerprint.py check $(ECO_FINGERPRINT) $(ECO_START)/6_final.gds $(ECO_START)/6_final.def
	touch $@

# PATCH
# eco/patch_connect.tcl makes the change on the start's final database and
# strips the wires of every net whose pins changed, eco/route_patch.py
# routes those nets with every other wire held, and the stock final report
# and GDS stages take up the result in a variant of its own. A metal-only
# change keeps every constraint, so the start's SDC goes with it.
FLOW_PATCH_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch ECO_SOURCE=$(abspath $(ECO_START))

$(FLOW_PATCH_RESULTS)/6_final.gds: $(FLOW_WORK)/patch.sha $(ECO_WORK)/start.checked
	rm -rf $(FLOW_PATCH_RESULTS)
	$(FLOW_PATCH_RUN) ECO_CHANGE=$(abspath $(ECO_CHANGE)) RUN_SCRIPT=$(CURDIR)/eco/patch_connect.tcl RUN_LOG_NAME_STEM=5_5_patch_connect run
	$(FLOW_PATCH_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_patch.py RUN_LOG_NAME_STEM=5_6_patch_route run
	cp $(ECO_START)/6_final.sdc $(FLOW_PATCH_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(FLOW_PATCH_RESULTS)/6_final.sdc
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch do-6_report do-gds

# CHANGED SOURCES
# The change to the RTL, bench and model is a patch, ECO_SOURCES, that make
# applies to a copy of the sources under build/eco. The flow's own
# synthesis of the copy gives the netlist that the cones are compared with.
ECO_SOURCES ?=
ECO_TREE = $(ECO_WORK)/tree
ECO_COPIED = rtl tb model tests constraints flow doc design.json
ECO_SYNTH ?= $(ECO_WORK)/synth/results/asap7/mpr/base/1_2_yosys.v

.PHONY: eco-tree eco-synth

eco-tree: $(ECO_WORK)/tree.done

eco-synth: $(ECO_WORK)/synth/results/asap7/mpr/base/1_2_yosys.v

$(ECO_WORK)/tree.sha: flow-stamps
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/tree.done: $(ECO_WORK)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $(ECO_SOURCES)
	touch $@

$(ECO_WORK)/synth/results/asap7/mpr/base/1_2_yosys.v: $(ECO_WORK)/tree.done
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_TREE)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK)/synth \
	  NUM_CORES=$(CORES) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# PATCH REPORT
# The registers whose fan-in cones differ between the start's synthesis and
# ECO_SYNTH, then the nets, layers, spare cells and DRC windows that the
# patch changed, and the slack of every path through its new nets at each
# corner, on the sign-off run's parasitics with one corner a session.
ECO_CONES_BEFORE ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_SDC ?= constraints/mpr.sdc constraints/mpr_func_case.sdc
ECO_REPORT_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=patch RUN_SCRIPT=$(CURDIR)/eco/patch_timing.tcl \
  PATCH_SDC='$(abspath $(ECO_SDC))'

patch-report: $(FLOW_PATCH_RESULTS)/6_final.gds $(ECO_SYNTH)
	$(PYTHON) eco/compare_cones.py $(ECO_CONES_BEFORE) $(ECO_SYNTH) --work $(ECO_WORK)/cones
	$(or $(PYTHON_EXE),python3) eco/patch_windows.py $(ECO_START)/6_final.def $(FLOW_PATCH_RESULTS)/6_final.def --json $(ECO_WORK)/patch.json
	$(ECO_REPORT_RUN) CORNERS=slow PATCH_SPEF=$(abspath $(ECO_PARASITICS))/SS.spef PATCH_REPORT=$(abspath $(ECO_WORK))/patch_timing_slow.tsv RUN_LOG_NAME_STEM=patch_timing_slow run
	$(ECO_REPORT_RUN) CORNERS=fast PATCH_SPEF=$(abspath $(ECO_PARASITICS))/FF.spef PATCH_REPORT=$(abspath $(ECO_WORK))/patch_timing_fast.tsv RUN_LOG_NAME_STEM=patch_timing_fast run
	cat $(ECO_WORK)/patch_timing_slow.tsv $(ECO_WORK)/patch_timing_fast.tsv

# VARIABLES
# They are checked before anything is built, since the start and the
# synthesis may take hours.
ifneq ($(filter patch patch-report,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHANGE),)
$(error ECO_CHANGE names no change script)
endif
ifeq ($(ECO_FINGERPRINT),)
$(error ECO_FINGERPRINT names no fingerprint of the released layout)
endif
endif
ifneq ($(filter eco-tree eco-synth,$(MAKECMDGOALS))$(filter patch-report,$(if $(filter file,$(origin ECO_SYNTH)),$(MAKECMDGOALS))),)
ifeq ($(ECO_SOURCES),)
$(error ECO_SOURCES names no patch of the sources)
endif
endif
