# FLOW
# ORFS rebuilds a stage when a file is newer than its result. These targets
# restart from a stage's saved database unless the content of its inputs
# changed, so a fresh checkout over an old build/ rebuilds nothing.
#
# Each outline's floorplan, pin and clock settings stand in
# flow/outlines/NAME.json. The tall outline, release 1.4's, builds in
# build/flow and the others in build/flow_NAME. Both take the same
# synthesis.
OUTLINE ?= tall
export MPR_OUTLINE = $(CURDIR)/flow/outlines/$(OUTLINE).json
export MPR_CLOCK_PERIOD := $(shell $(or $(PYTHON),python3) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clock_period_ps"])' $(MPR_OUTLINE))
FLOW_WORK ?= $(if $(filter tall,$(OUTLINE)),build/flow,build/flow_$(OUTLINE))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mpr/base
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/mpr/eco
FLOW_VIEWS ?= $(if $(filter tall,$(OUTLINE)),build/views,build/views_$(OUTLINE))
FLOW_OPENROAD = openroad -no_splash -threads $(CORES)
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(CORES)

# The platform sets DONT_USE_CELLS, so additions go on make's command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and is left to
# timing repair. The platform's bar on every *xp* cell is written out by
# family, so that the hold delay cells (HB1xp67 to HB4xp67) are free for
# hold repair after synthesis.
FLOW_XP_FAMILIES = AOI OAI NAND NOR INV XOR XNOR MAJI HA O2A1O1I A2O1A1
FLOW_DONT_USE = *x1p*_ASAP7* $(foreach family,$(FLOW_XP_FAMILIES),$(family)*xp*_ASAP7*) SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) HB*_ASAP7* *_ASAP7_75t_SL

FLOW_YOSYS_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_keep.tcl
FLOW_SYNTH_INPUTS = $(FLOW_YOSYS_INPUTS) constraints/mpr.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_SYNTH_INPUTS) flow/outlines/$(OUTLINE).json flow/layout.mk flow/floorplan.py flow/post_floorplan.tcl flow/pdn.tcl flow/fixed_cells.py flow/fixed_cells.tcl $(wildcard flow/scan_swap.tcl)
FLOW_PLACE_INPUTS = $(FLOW_FLOORPLAN_INPUTS) flow/scan_common.tcl flow/scan_stitch.tcl flow/post_place.tcl
FLOW_CTS_INPUTS = $(FLOW_PLACE_INPUTS) flow/cts.mk flow/pre_cts.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/port_clocks.tcl flow/port_hold.tcl flow/scan_order.tcl flow/report_timing.tcl
FLOW_GRT_INPUTS = $(FLOW_CTS_INPUTS) flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl
FLOW_ROUTE_INPUTS = $(FLOW_GRT_INPUTS)
FLOW_FINAL_INPUTS = $(FLOW_ROUTE_INPUTS) flow/layer_rc.tcl flow/final_timing.tcl
FLOW_ECO_INPUTS = $(FLOW_FINAL_INPUTS) flow/eco.tcl flow/trunk_trim.tcl eco/route_patch.py
FLOW_VIEWS_INPUTS = $(FLOW_ECO_INPUTS) flow/views.tcl constraints/mpr_func_case.sdc constraints/mpr_shift.sdc scripts/check_views.py

.PHONY: synth floorplan place place-netlist place-check place-image flow-stamps cts grt route final eco views layout-image

synth: $(FLOW_RESULTS)/1_synth.odb

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_RESULTS)/6_final.gds

eco: $(FLOW_ECO_RESULTS)/6_final.gds

views: $(FLOW_VIEWS)/mpr.gds

# STAMPS
# A stamp holds the hashes of a stage's input files and its cell lists, and
# is rewritten only when they change.
FLOW_YOSYS_SETTINGS = $(FLOW_SYNTH_DONT_USE)
FLOW_SYNTH_SETTINGS = $(FLOW_SYNTH_DONT_USE)
FLOW_FLOORPLAN_SETTINGS = $(FLOW_SYNTH_DONT_USE) / $(FLOW_DONT_USE)
FLOW_PLACE_SETTINGS = $(FLOW_FLOORPLAN_SETTINGS)
FLOW_CTS_SETTINGS = $(FLOW_PLACE_SETTINGS)
FLOW_GRT_SETTINGS = $(FLOW_CTS_SETTINGS)
FLOW_ROUTE_SETTINGS = $(FLOW_GRT_SETTINGS)
FLOW_FINAL_SETTINGS = $(FLOW_ROUTE_SETTINGS)
FLOW_ECO_SETTINGS = $(FLOW_FINAL_SETTINGS) / $(FLOW_ECO_VT)
FLOW_VIEWS_SETTINGS = $(FLOW_ECO_SETTINGS)

$(FLOW_WORK)/%.sha: flow-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_$(shell echo $* | tr a-z A-Z)_INPUTS); echo '$(FLOW_$(shell echo $* | tr a-z A-Z)_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow-stamps:

.PRECIOUS: $(FLOW_WORK)/%.sha

# SYNTHESIS
# ABC takes the clock period from the configuration, so a change of the
# constraints alone restarts from the netlist.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_WORK)/yosys.sha
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_WORK)/synth.sha $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/mpr.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-1_synth

# FLOORPLAN
# The outline is frozen in flow/floorplan.py, which reports the netlist's
# utilisation of it.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sha $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_OPENROAD) -python -exit flow/floorplan.py outline $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/outline.txt
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' DIE_AREA="$$(sed -n 1p $(FLOW_WORK)/outline.txt)" CORE_AREA="$$(sed -n 2p $(FLOW_WORK)/outline.txt)" do-floorplan

# PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/place.sha $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/cts.sha $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts

# ROUTING
# Global routing is judged on its own before detailed routing starts.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_WORK)/grt.sha $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_WORK)/route.sha $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL
$(FLOW_RESULTS)/6_final.gds: $(FLOW_WORK)/final.sha $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-final do-gds

# ECO
# flow/eco.tcl repairs the routed block on extracted parasitics: first by
# swapping cells between LVT, RVT and SLVT in place, then, for what is
# left, by buffers and routing. Its stages and the views read the RVT
# cells as well.
FLOW_ECO_VT = ASAP7_USE_VT='LVT SLVT RVT'
#
# Its database goes to a variant of its own, where the stock
# final report and GDS stages take it up. A block without violations is
# passed on unchanged, and the nets that a repair changed are routed by
# eco/route_patch.py with every other wire held.
$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_WORK)/eco.sha $(FLOW_RESULTS)/6_final.gds
	rm -f $(FLOW_ECO_RESULTS)/6_1_fill.odb $(FLOW_ECO_RESULTS)/patch_nets.txt
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=eco ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if [ -f $(FLOW_ECO_RESULTS)/patch_nets.txt ]; then \
	  $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=eco \
	    RUN_SCRIPT=$(CURDIR)/eco/route_patch.py RUN_LOG_NAME_STEM=5_5_eco_route run; \
	fi
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/6_final.sdc
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=eco do-6_report do-gds

# VIEWS
# Each corner's timing models and parasitics come from sessions that have
# only that corner loaded: one with the constraints as signed off, which
# extracts and measures the port slews, then one for each mode, which
# writes the mode's constraints and, for the modes in FLOW_VIEW_MODELS,
# its model. The read-back then loads the views as the die would and
# compares them with the block's own timing. A failed read-back removes
# the GDS, so that the next make builds the views again.
FLOW_VIEW_CORNERS = slow fast
FLOW_VIEW_MODES = func shift
FLOW_VIEW_MODELS = func
FLOW_VIEW_SDC_func = constraints/mpr.sdc constraints/mpr_func_case.sdc
FLOW_VIEW_SDC_shift = constraints/mpr_shift.sdc
FLOW_VIEW_VARIANT = eco
FLOW_VIEW_NOTES = $(if $(filter tall,$(OUTLINE)),doc/integration.rst,doc/integration_$(OUTLINE).rst)
FLOW_VIEW_RESULTS = $(FLOW_WORK)/results/asap7/mpr/$(FLOW_VIEW_VARIANT)
FLOW_VIEW_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) FLOW_VARIANT=$(FLOW_VIEW_VARIANT) \
  VIEW_CORNERS='$(FLOW_VIEW_CORNERS)' VIEW_MODELS='$(FLOW_VIEW_MODELS)' VIEWS_DIR=$(abspath $(FLOW_VIEWS)) RUN_SCRIPT=$(CURDIR)/flow/views.tcl

$(FLOW_VIEWS)/mpr.gds: $(FLOW_WORK)/views.sha $(FLOW_VIEW_RESULTS)/6_final.gds
	rm -rf $(FLOW_VIEWS)
	mkdir -p $(FLOW_VIEWS)
	for corner in $(FLOW_VIEW_CORNERS); do \
	  $(FLOW_VIEW_RUN) CORNERS=$$corner VIEW_STEP=ports VIEW_MODE=func VIEW_SDC='$(FLOW_VIEW_SDC_func)' \
	    RUN_LOG_NAME_STEM=7_views_ports_$$corner run || exit 1; \
	  for mode in $(FLOW_VIEW_MODES); do \
	    if [ $$mode = func ]; then sdc='$(FLOW_VIEW_SDC_func)'; else sdc='$(FLOW_VIEW_SDC_shift)'; fi; \
	    $(FLOW_VIEW_RUN) CORNERS=$$corner VIEW_STEP=model VIEW_MODE=$$mode VIEW_SDC="$$sdc" \
	      RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner run || exit 1; \
	  done; \
	done
	cp $(FLOW_VIEW_RESULTS)/6_final.gds $(FLOW_VIEWS)/mpr.gds
	$(or $(PYTHON_EXE),python3) scripts/check_views.py --views $(FLOW_VIEWS) --notes $(FLOW_VIEW_NOTES) --corners '$(FLOW_VIEW_CORNERS)' --modes '$(FLOW_VIEW_MODES)' --models '$(FLOW_VIEW_MODELS)' \
	  --work $(FLOW_WORK)/views_check --threads $(CORES) || { rm -f $(FLOW_VIEWS)/mpr.gds; exit 1; }

# CHECKS
place-netlist: $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb flow/place_netlist.tcl flow/report_timing.tcl
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/place_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist run

place-check: place
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place run

# PATH GROUPS
# The endpoints within PATH_GROUPS_SLACK of failing at a stage, grouped by
# pipeline edge, port and crossing. PATH_GROUPS_SPEF times a routed stage
# on the flow's own extraction (a SPEF that divides names with '/').
PATH_GROUPS_STAGE ?= 3_place
PATH_GROUPS_SLACK ?= 60
PATH_GROUPS_SPEF ?=
PATH_GROUPS_OUT = $(FLOW_WORK)/path_groups_$(notdir $(PATH_GROUPS_STAGE))

.PHONY: path-groups

path-groups: $(FLOW_RESULTS)/$(PATH_GROUPS_STAGE).odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) RUN_SCRIPT=$(CURDIR)/flow/path_groups.tcl RUN_LOG_NAME_STEM=path_groups_$(notdir $(PATH_GROUPS_STAGE)) \
	  PATH_GROUPS_STAGE=$(CURDIR)/$(FLOW_RESULTS)/$(PATH_GROUPS_STAGE) PATH_GROUPS_SLACK=$(PATH_GROUPS_SLACK) PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF) \
	  PATH_GROUPS_TSV=$(CURDIR)/$(PATH_GROUPS_OUT).tsv run
	$(PYTHON) scripts/path_groups.py $(PATH_GROUPS_OUT).tsv --title "Path groups at $(notdir $(PATH_GROUPS_STAGE))" > $(PATH_GROUPS_OUT).rst

# PICTURE
place-image: place
	$(FLOW_OPENROAD) -python -exit flow/place_image.py dump $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/place.json
	$(or $(PYTHON_EXE),python3) flow/place_image.py draw $(FLOW_WORK)/place.json $(FLOW_WORK)/place.png
	$(or $(PYTHON_EXE),python3) flow/place_image.py density $(FLOW_WORK)/place.json $(FLOW_WORK)/place_density.png

# The port registers' insertion on the views' measure and with the port's
# driving cell (flow/insertion_report.tcl), on the final layout.
INSERTION_STAGE ?= $(FLOW_ECO_RESULTS)/6_final

.PHONY: insertion-report
insertion-report: $(FLOW_ECO_RESULTS)/6_final.gds
	set -o pipefail; $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_VT) RUN_SCRIPT=$(CURDIR)/flow/insertion_report.tcl RUN_LOG_NAME_STEM=insertion_report \
	  INSERTION_STAGE=$(abspath $(INSERTION_STAGE)) run | grep '^insertion_report:'

layout-image: $(FLOW_VIEW_RESULTS)/6_final.gds
	$(FLOW_OPENROAD) -python -exit flow/layout_image.py dump $(FLOW_VIEW_RESULTS)/6_final.odb $(FLOW_WORK)/layout.json
	$(or $(PYTHON_EXE),python3) flow/layout_image.py draw $(FLOW_WORK)/layout.json $(FLOW_WORK)/layout.png
