SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_JOBS ?= $(or $(CORES),8)
SIGNOFF_ARGS ?=
SIGNOFF_FLOW ?= $(or $(FLOW_WORK),build/flow)/results/asap7/mpr
# The tall outline (release 1.4) signs off with signoff/mpr_1g1.toml, any
# other outline with signoff/mpr_NAME.toml and design_NAME.json, each into
# folders of its own. Only the tall outline is a drop-in with fixed pins.
SIGNOFF_TALL = $(filter tall,$(or $(OUTLINE),tall))
SIGNOFF_SUFFIX = $(if $(SIGNOFF_TALL),,_$(OUTLINE))
SIGNOFF_CONFIG = $(if $(SIGNOFF_TALL),signoff/mpr_1g1.toml,signoff/mpr_$(OUTLINE).toml)
SIGNOFF_DESIGN = $(if $(SIGNOFF_TALL),design.json,design_$(OUTLINE).json)
SIGNOFF_LIMITS = $(if $(SIGNOFF_TALL),signoff/mpr_1g1.limits.toml,signoff/mpr_$(OUTLINE).limits.toml)
SIGNOFF_STAGE ?= eco/6_final
SIGNOFF_INPUTS =
SIGNOFF_RESULTS = $(SIGNOFF_FLOW)/base
SIGNOFF_DATABASE = $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).odb
SIGNOFF_OUT = build/signoff/full$(SIGNOFF_SUFFIX)
SIGNOFF_OWN = build/signoff/own$(SIGNOFF_SUFFIX)
SIGNOFF_NETLIST = $(SIGNOFF_OWN)/final.v

OWN_CHECKS = own-fanout own-vt own-floorplan own-latency own-scan-shift own-xprop-rtl own-xprop own-clock-tree own-port-wires own-clock-slew $(if $(SIGNOFF_TALL),own-dropin) own-power

.PHONY: signoff own-checks release $(OWN_CHECKS)

# SIGN-OFF
# The own checks run even when the command fails, so that one run lists
# every miss; the target fails if anything did. The command has a line of
# its own, because make -n still runs every line that calls make.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(SIGNOFF_DATABASE) $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).gds $(SIGNOFF_INPUTS)
	mkdir -p $(SIGNOFF_OWN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(SIGNOFF_FLOW) -D layout=$(SIGNOFF_STAGE) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OWN)/command.status
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k own-checks; echo $$? > $(SIGNOFF_OWN)/checks.status
	test "$$(cat $(SIGNOFF_OWN)/command.status) $$(cat $(SIGNOFF_OWN)/checks.status)" = "0 0"

own-checks: $(OWN_CHECKS)

# The flow's last stage writes the database and the DEF with the GDS.
$(SIGNOFF_DATABASE) $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).def: $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).gds

# FINAL NETLIST
$(SIGNOFF_NETLIST): $(SIGNOFF_DATABASE)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	openroad -no_splash -threads 4 -exit $(@D)/write_netlist.tcl

# OWN CHECKS
own-fanout: $(SIGNOFF_NETLIST)
	$(PYTHON) scripts/check_fanout.py $<

own-vt: $(SIGNOFF_NETLIST)
	$(PYTHON) scripts/check_vt.py $<

own-floorplan: $(SIGNOFF_DATABASE)
	$(PYTHON) scripts/check_floorplan.py --outline $(MPR_OUTLINE) --floorplan $(SIGNOFF_RESULTS)/2_floorplan.odb --placed $< --config flow/config.mk --chains $(SIGNOFF_RESULTS)/4_chains.json

own-latency: $(SIGNOFF_NETLIST)
	$(PYTHON) scripts/check_latency.py $< --design $(SIGNOFF_DESIGN) --config $(SIGNOFF_CONFIG) --work $(SIGNOFF_OWN)/latency

own-scan-shift: $(SIGNOFF_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py $< --chains $(SIGNOFF_RESULTS)/4_chains.json --config $(SIGNOFF_CONFIG) --work $(SIGNOFF_OWN)/scan_shift

own-xprop-rtl: $(SIGNOFF_INPUTS)
	$(PYTHON) scripts/check_xprop.py --design $(SIGNOFF_DESIGN) --config $(SIGNOFF_CONFIG) --work $(SIGNOFF_OWN)/xprop_rtl

own-xprop: $(SIGNOFF_NETLIST)
	$(PYTHON) scripts/check_xprop.py $< --design $(SIGNOFF_DESIGN) --config $(SIGNOFF_CONFIG) --work $(SIGNOFF_OWN)/xprop

own-clock-tree: $(SIGNOFF_DATABASE)
	$(PYTHON) scripts/check_clock_tree.py $< --work $(SIGNOFF_OWN)/clock_tree

own-port-wires: $(SIGNOFF_DATABASE)
	$(PYTHON) scripts/check_port_wires.py $<

# The die drives clk from its own tree: hold, setup and skew are timed on
# sign-off's layout and parasitics with the clk pin's slew swept from a sharp
# edge to the specification's 60 ps.
own-clock-slew: $(SIGNOFF_DATABASE)
	$(PYTHON) scripts/clock_slew_sweep.py $(SIGNOFF_OUT)/layout/final.odb --spef-slow $(SIGNOFF_OUT)/parasitics/SS.spef \
	  --spef-fast $(SIGNOFF_OUT)/parasitics/FF.spef --work $(SIGNOFF_OWN)/clock_slew --table $(SIGNOFF_OWN)/clock_slew.tsv

# The die takes the block as a drop-in for release 1.2, which kept release
# 1.1's outline and pins, so those two DEF sections must equal the released
# fingerprint's.
SIGNOFF_FINGERPRINT = runs/release_1_1.fingerprint

own-dropin: $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).def
	$(PYTHON) scripts/layout_fingerprint.py check-def $(SIGNOFF_FINGERPRINT) $< DIEAREA PINS

# POWER TABLE
# The sign-off run's power by component, unit, SRAM pin class, clock gate,
# register group and hold-cell class, read from its power and activity
# reports and the layout it judged.
POWER_TABLE = $(SIGNOFF_OWN)/power_table.rst
POWER_TABLE_TITLE ?= Power table

.PHONY: power-table
power-table:
	mkdir -p $(SIGNOFF_OWN)/power_units
	POWER_UNITS_ODB=$(SIGNOFF_OUT)/layout/final.odb POWER_UNITS_OUT=$(SIGNOFF_OWN)/power_units openroad -no_splash -threads 4 -exit flow/power_units.tcl
	$(PYTHON) scripts/power_table.py $(SIGNOFF_OUT) --units $(SIGNOFF_OWN)/power_units --output $(POWER_TABLE) --title "$(POWER_TABLE_TITLE)" \
	  --period-ns $$($(PYTHON) -c 'print($(MPR_CLOCK_PERIOD) / 1000)') --limits $(SIGNOFF_LIMITS)

# The specification's power target (at most 85.9 mW at TT on the
# workload), on the sign-off run's own figure.
own-power:
	$(PYTHON) scripts/check_power.py $(SIGNOFF_OUT)/report.json

# RELEASE
# The views with their read-back, the release bars on the judged layout
# with nothing open.
release: $(SIGNOFF_DATABASE) $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(SIGNOFF_FLOW) -D layout=$(SIGNOFF_STAGE) --release --out build/signoff/release$(SIGNOFF_SUFFIX)

# DRC DRAWS
# The DRC check reads a draw of windows that its seed picks. A release
# checks the sign-off draw and the draws of DRC_SEEDS as well, each in a
# folder of its own, and every seed runs even after one fails.
DRC_SEEDS ?= 1 2 3 4

.PHONY: drc-seeds
drc-seeds: $(SIGNOFF_DATABASE) $(SIGNOFF_FLOW)/$(SIGNOFF_STAGE).gds
	status=0; for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(SIGNOFF_FLOW) -D layout=$(SIGNOFF_STAGE) --only drc --seed $$seed --out build/signoff/drc_seed$$seed$(SIGNOFF_SUFFIX) || status=1; \
	done; exit $$status
