PYTHON ?= python3

# Each own check runs on its cases and must give the stated exit code:
# 0 for a pass, 1 for a miss, 2 for an input that can't be read.
define expect_exit
	$(PYTHON) scripts/$(1) tests/cases/$(2); status=$$?; \
	echo "$(1) $(2): exit $$status, expected $(3)"; test $$status -eq $(3)
endef

# The layout fingerprint needs the klayout module, and its GDS cases are
# generated under build/ because no GDS is kept in the repository. The
# drop-in check compares the outline and the pins alone. Its moved pin's
# case is derived from the base case by a generator, which CI runs again to
# compare.
FINGERPRINT_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
FINGERPRINT_CASES = build/fingerprint
FINGERPRINT = $(FINGERPRINT_CASES)/case.fingerprint

define expect_fingerprint
	$(FINGERPRINT_PYTHON) scripts/layout_fingerprint.py $(1); status=$$?; \
	echo "layout_fingerprint.py $(1): exit $$status, expected $(2)"; test $$status -eq $(2)
endef

# The patch window check reads its draws with the klayout module too, and
# they are generated under build/ as well. An uncaught error also exits
# with 1, so every case must print its own reason besides its exit code.
PATCH_WINDOWS_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
PATCH_WINDOWS_CASES = build/patch_windows
PATCH_WINDOWS_START = tests/cases/patch_windows_start.def
PATCH_WINDOWS_PATCHED = tests/cases/patch_windows_patched.def
PATCH_WINDOWS_COVERED = patch windows no passing draw checked: 0:
PATCH_WINDOWS_SPARE_MISSED = patch windows no passing draw checked: 1: 3,1

define expect_patch_windows
	$(PATCH_WINDOWS_PYTHON) eco/patch_windows.py $(1) > $(PATCH_WINDOWS_CASES)/output.txt 2>&1; status=$$?; \
	cat $(PATCH_WINDOWS_CASES)/output.txt; echo "patch_windows.py $(1): exit $$status, expected $(2)"; \
	test $$status -eq $(2) && grep -qF '$(3)' $(PATCH_WINDOWS_CASES)/output.txt || { echo "expected a line with: $(3)"; false; }
endef

.PHONY: check-tests formal

# FORMAL
# The stream's write select is proved equal to release 1.2's by induction
# (sby exit 0), and the proof must fail (exit 2) on a copy whose held
# record is written again while its write is under way.
FORMAL_WORK = build/formal

define expect_proof
	rm -rf $(FORMAL_WORK)/$(1) && mkdir -p $(FORMAL_WORK)/$(1)
	cp tests/formal/stream_select.sby tests/formal/stream_select_props.sv tests/formal/icg_pass.sv rtl/mpr_reset_leaf.sv rtl/mpr_stream.sv $(FORMAL_WORK)/$(1)/
	$(2)
	cd $(FORMAL_WORK)/$(1) && timeout 600 sby -f stream_select.sby > sby.log 2>&1; status=$$?; tail -1 sby.log; \
	echo "stream_select $(1): exit $$status, expected $(3)"; test $$status -eq $(3)
endef

formal:
	$(call expect_proof,rtl,,0)
	$(call expect_proof,held_rewritten,sed -i 's/assign held_waiting = full \&\& !prm_wr_en;/assign held_waiting = full;/' $(FORMAL_WORK)/held_rewritten/mpr_stream.sv && ! cmp -s rtl/mpr_stream.sv $(FORMAL_WORK)/held_rewritten/mpr_stream.sv,2)

# CODE WINDOW
# The sequencer's code window fetch passes its own bench (exit 0) and misses
# (exit 1) on two copies: one without the second word at window start 1020,
# one that never reads a second word.
WINDOW_WORK = build/window

define expect_window
	$(PYTHON) tests/window/run_window_test.py --sequencer $(2) --work $(WINDOW_WORK)/$(1); status=$$?; \
	echo "run_window_test.py $(1): exit $$status, expected $(3)"; test $$status -eq $(3)
endef

.PHONY: window-test

window-test:
	mkdir -p $(WINDOW_WORK)/no_wrap_word $(WINDOW_WORK)/no_next_word
	sed "s/ | (window_start == 10'd1020)//" rtl/mpr_seq.sv > $(WINDOW_WORK)/no_wrap_word/mpr_seq.sv && ! cmp -s rtl/mpr_seq.sv $(WINDOW_WORK)/no_wrap_word/mpr_seq.sv
	sed "s/assign next_word    = .*;/assign next_word    = 1'b0;/" rtl/mpr_seq.sv > $(WINDOW_WORK)/no_next_word/mpr_seq.sv && ! cmp -s rtl/mpr_seq.sv $(WINDOW_WORK)/no_next_word/mpr_seq.sv
	$(call expect_window,rtl,rtl/mpr_seq.sv,0)
	$(call expect_window,no_wrap_word,$(WINDOW_WORK)/no_wrap_word/mpr_seq.sv,1)
	$(call expect_window,no_next_word,$(WINDOW_WORK)/no_next_word/mpr_seq.sv,1)

# MACRO CLOCKS
# Each SRAM macro's clock must pulse in exactly the cycles in which its ce_in
# is high, on every run of the locked bench.
.PHONY: macro-clocks

macro-clocks:
	$(PYTHON) tests/macro_clocks/check_macro_clocks.py

# FLOORPLAN CASES
# The floorplan check passes the wide outline's floorplan (exit 0) and misses
# (exit 1) on two copies of it: one with the second column's top macro
# mirrored, so that its pins face the joint, and one with a north pin moved
# over a macro flush with that edge. Each miss must come from its own item,
# since the mirrored macro also fails its column's orientation.
FLOORPLAN_CASES = build/floorplan_cases
FLOORPLAN_CASE_BASE = $(FLOW_RESULTS)/2_floorplan.odb

define expect_floorplan
	$(PYTHON) scripts/check_floorplan.py --outline $(MPR_OUTLINE) --floorplan $(1) --placed $(1) --config flow/config.mk \
	  --no-chains > $(FLOORPLAN_CASES)/output.txt 2>&1; status=$$?; grep -v '^PASS' $(FLOORPLAN_CASES)/output.txt; \
	echo "check_floorplan.py $(1): exit $$status, expected $(2)"; \
	test $$status -eq $(2) && grep -qF '$(3)' $(FLOORPLAN_CASES)/output.txt || { echo "expected a line with: $(3)"; false; }
endef

.PHONY: floorplan-check-cases

ifeq ($(OUTLINE),wide)
floorplan-check-cases: floorplan
	rm -rf $(FLOORPLAN_CASES) && mkdir -p $(FLOORPLAN_CASES)
	$(FLOW_OPENROAD) -python -exit tests/cases/floorplan_bad_face.py $(FLOORPLAN_CASE_BASE) $(FLOORPLAN_CASES)/bad_face.odb
	$(FLOW_OPENROAD) -python -exit tests/cases/floorplan_pin_over_macro.py $(FLOORPLAN_CASE_BASE) $(FLOORPLAN_CASES)/pin_over_macro.odb
	$(call expect_floorplan,$(FLOORPLAN_CASE_BASE),0,check_floorplan: PASS)
	$(call expect_floorplan,$(FLOORPLAN_CASES)/bad_face.odb,1,FAIL pin face)
	$(call expect_floorplan,$(FLOORPLAN_CASES)/pin_over_macro.odb,1,FAIL pin rows)
else
floorplan-check-cases:
	$(MAKE) --no-print-directory floorplan-check-cases OUTLINE=wide
endif

check-tests: formal window-test macro-clocks
	$(call expect_exit,check_power.py,power_report_met.json,0)
	$(call expect_exit,check_power.py,power_report_over.json,1)
	$(call expect_exit,check_power.py,power_report_truncated.json,2)
	$(call expect_exit,check_fanout.py,fanout_merged_clone.v,1)
	$(call expect_exit,check_fanout.py,fanout_cloned.v,0)
	$(call expect_exit,check_fanout.py,netlist_unreadable.v,2)
	$(call expect_exit,check_vt.py,vt_slvt_heavy.v,1)
	$(call expect_exit,check_vt.py,fanout_cloned.v,0)
	$(call expect_exit,check_vt.py,netlist_unreadable.v,2)
	$(call expect_exit,check_vt.py,vt_slvt_spares.v,1)
	$(call expect_exit,check_xprop.py,xprop_unreset_ready.v,1)
	$(call expect_exit,check_xprop.py,xprop_reset_ready.v,0)
	$(call expect_exit,check_xprop.py,netlist_unreadable.v,2)
	$(call expect_exit,check_scan_shift.py,scan_shift_skip.v --chains tests/cases/scan_shift_skip.json,1)
	$(call expect_exit,check_scan_shift.py,scan_shift_skip.v --chains tests/cases/scan_shift_wired.json,0)
	$(call expect_exit,check_scan_shift.py,netlist_unreadable.v --chains tests/cases/scan_shift_wired.json,2)
	$(call expect_exit,check_clock_tree.py,clock_tree_late_port.def --sdc tests/cases/clock_tree_late_port.sdc,1)
	$(call expect_exit,check_clock_tree.py,netlist_unreadable.v,2)
	$(call expect_exit,clock_slew_sweep.py,clock_slew_case.def --spef tests/cases/clock_slew_case.spef --sdc tests/cases/clock_slew_thin_hold.sdc,1)
	$(call expect_exit,clock_slew_sweep.py,clock_slew_case.def --spef tests/cases/clock_slew_case.spef --sdc tests/cases/clock_slew_hold_met.sdc,0)
	$(call expect_exit,clock_slew_sweep.py,clock_slew_case.def --spef tests/cases/clock_slew_other_layout.spef --sdc tests/cases/clock_slew_hold_met.sdc,2)
	$(call expect_exit,clock_slew_sweep.py,clock_slew_case.def --spef tests/cases/netlist_unreadable.v --sdc tests/cases/clock_slew_hold_met.sdc,2)
	$(call expect_exit,check_port_wires.py,port_wires_far_load.def,1)
	$(call expect_exit,check_port_wires.py,port_wires_near.def,0)
	$(call expect_exit,check_port_wires.py,port_wires_unplaced_pin.def,2)
	$(call expect_exit,check_port_wires.py,netlist_unreadable.v,2)
	$(FINGERPRINT_PYTHON) tests/cases/fingerprint_layout.py $(FINGERPRINT_CASES)
	$(call expect_fingerprint,write $(FINGERPRINT_CASES)/fingerprint_base.gds tests/cases/fingerprint_case.def -o $(FINGERPRINT),0)
	$(call expect_fingerprint,check $(FINGERPRINT) $(FINGERPRINT_CASES)/fingerprint_base.gds tests/cases/fingerprint_case.def,0)
	$(call expect_fingerprint,check $(FINGERPRINT) $(FINGERPRINT_CASES)/fingerprint_reordered.gds tests/cases/fingerprint_case.def,0)
	$(call expect_fingerprint,check $(FINGERPRINT) $(FINGERPRINT_CASES)/fingerprint_moved.gds tests/cases/fingerprint_case.def,1)
	$(call expect_fingerprint,check $(FINGERPRINT) $(FINGERPRINT_CASES)/fingerprint_base.gds tests/cases/fingerprint_cell_moved.def,1)
	$(call expect_fingerprint,check $(FINGERPRINT) tests/cases/netlist_unreadable.v tests/cases/fingerprint_case.def,2)
	$(call expect_fingerprint,check $(FINGERPRINT) $(FINGERPRINT_CASES)/fingerprint_base.gds tests/cases/fingerprint_truncated.def,2)
	$(call expect_fingerprint,check tests/cases/netlist_unreadable.v $(FINGERPRINT_CASES)/fingerprint_base.gds tests/cases/fingerprint_case.def,2)
	$(FINGERPRINT_PYTHON) tests/cases/fingerprint_pin_moved.py $(FINGERPRINT_CASES)/fingerprint_pin_moved.def
	diff tests/cases/fingerprint_pin_moved.def $(FINGERPRINT_CASES)/fingerprint_pin_moved.def
	$(call expect_fingerprint,check-def $(FINGERPRINT) tests/cases/fingerprint_case.def DIEAREA PINS,0)
	$(call expect_fingerprint,check-def $(FINGERPRINT) tests/cases/fingerprint_cell_moved.def DIEAREA PINS,0)
	$(call expect_fingerprint,check-def $(FINGERPRINT) tests/cases/fingerprint_pin_moved.def DIEAREA PINS,1)
	$(call expect_fingerprint,check-def $(FINGERPRINT) tests/cases/fingerprint_truncated.def DIEAREA PINS,2)
	$(call expect_fingerprint,check-def $(FINGERPRINT) tests/cases/fingerprint_case.def DIEAREA BLOCKAGES,2)
	rm -rf $(PATCH_WINDOWS_CASES)
	$(PATCH_WINDOWS_PYTHON) tests/cases/patch_windows_draws.py $(PATCH_WINDOWS_CASES)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --json $(PATCH_WINDOWS_CASES)/findings.json,0,windows holding the patch: 6:)
	diff tests/cases/patch_windows_findings.json $(PATCH_WINDOWS_CASES)/findings.json
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/covered,0,$(PATCH_WINDOWS_COVERED))
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/spare_missed,1,$(PATCH_WINDOWS_SPARE_MISSED))
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/spare_missed $(PATCH_WINDOWS_CASES)/spare_only,0,$(PATCH_WINDOWS_COVERED))
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/drc_failed,1,drc_failed: drc fail)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --gds $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/covered,0,$(PATCH_WINDOWS_COVERED))
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --gds $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/other_layout,1,did not read the patched GDS)
	$(call expect_patch_windows,$(PATCH_WINDOWS_PATCHED) $(PATCH_WINDOWS_PATCHED),1,no change between the two layouts)
	$(call expect_patch_windows,tests/cases/netlist_unreadable.v $(PATCH_WINDOWS_PATCHED),2,unreadable: tests/cases/netlist_unreadable.v)
	$(call expect_patch_windows,tests/cases/port_wires_near.def tests/cases/port_wires_near.def,2,0 nets and 0 components read)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/no_report,2,no_report/report.json: no drc check)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/no_streams,2,no_streams: no drc folder)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc $(PATCH_WINDOWS_CASES)/bad_stream,2,bad_stream/drc/window1.gds)
	$(call expect_patch_windows,$(PATCH_WINDOWS_START) $(PATCH_WINDOWS_PATCHED) --drc,2,expected at least one argument)
