PYTHON ?= python3

# Each own check runs on its cases and must give the stated exit code:
# 0 for a pass, 1 for a miss, 2 for an input that can't be read.
define expect_exit
	$(PYTHON) scripts/$(1) tests/cases/$(2); status=$$?; \
	echo "$(1) $(2): exit $$status, expected $(3)"; test $$status -eq $(3)
endef

# The layout fingerprint needs the klayout module, and its GDS cases are
# generated under build/ because no GDS is kept in the repository.
FINGERPRINT_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
FINGERPRINT_CASES = build/fingerprint
FINGERPRINT = $(FINGERPRINT_CASES)/case.fingerprint

define expect_fingerprint
	$(FINGERPRINT_PYTHON) scripts/layout_fingerprint.py $(1); status=$$?; \
	echo "layout_fingerprint.py $(1): exit $$status, expected $(2)"; test $$status -eq $(2)
endef

.PHONY: check-tests
check-tests:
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
