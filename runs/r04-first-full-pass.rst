r04: first full pass to GDS and sign-off
========================================

The RTL of commit f1f4b09 and the flow of commit 23ba3f9, rebuilt from
synthesis in an empty build folder and taken through the clock tree,
routing, the final report, the ECO stage and the full ``signoff run`` in
both modes. The stage logs give 1 h 55 min from synthesis to GDS on 8
threads, an hour of it in detailed routing, and 25 min for the ECO stage.

Clock tree
----------

The first tree of this run left lane 7's output register
``smp_data[255]`` 58.6 ps after the mean arrival at SS (estimated wires).
``flow/port_clocks.tcl`` now moves every ``clk`` port register that is
more than 20 ps from the mean onto a nearby leaf of its own clock gate,
and the tree stage was run again:

.. code-block:: text

   port_clocks: u_render/smp_data\[255\]$_DFF_P_ at +61.9 ps from the mean, moved to clknet_leaf_15_u_render\/port_clk (-7.4 ps)
   port_clocks: 746 port registers, mean late arrival 390.3 ps, 6 moved

The SRAM clock pins, each with a buffer of its own beside the pin, are at
22.2 ps slew at TT, down from 71.6 ps in r03. Hold repair after the tree
inserted 8,043 buffers, mostly on the scan paths between neighbouring
flip-flops.

.. list-table::
   :header-rows: 1

   * - ``scripts/check_clock_tree.py``, SS
     - First tree
     - Port registers moved
     - Final layout (extracted)
   * - insertion delay min / mean / max (ps)
     - 322.7 / 365.4 / 424.0
     - 322.7 / 365.4 / 422.9
     - 288.5 / 327.3 / 379.6
   * - skew (ps)
     - 101.3
     - 100.2
     - 91.1
   * - worst port register from the mean (ps)
     - +58.6
     - +27.1
     - +42.3
   * - largest clock slew (ps)
     - 52.1
     - 41.5
     - 41.3

Routing
-------

Global routing had no overflow, and after repair the flow reported
``worst slack max 11.59`` and ``worst slack min 14.50``. Detailed routing,
with the code macros now apart, converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13200.
   [INFO DRT-0199]   Number of violations = 901.
   [INFO DRT-0199]   Number of violations = 425.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

The final report on extracted parasitics gave +37.4 ps of setup slack and
-4.4 ps of hold at 10 endpoints, all scan inputs. The ECO stage inserted
10 hold buffers, rerouted 20 nets (violations 168, 119, 119, 0) and left
+37.2 ps and +4.7 ps.

Sign-off
--------

``signoff run signoff/mpr.toml --record`` on ``eco/6_final``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 223 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  ir           1 of 2 items passed, 976 s
           fail drop/VSS: 3.3037 % (at most 3), 23.1 mV at u_render/u_state_b_lo/u_macro (47.24, 30.576)
   SIGNOFF FAIL mpr (not signed off): 26 passed; failed: ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels

``clocks`` and ``record`` failed only because their pending rows (SRAM
clock slew, no run record) had nothing left under them. Every other group
passed, among them slack in both modes at SS, TT and FF (setup +37.1 ps,
hold +2.3 ps), drc (0 judged markers on the 60 windows that the deck ran),
lvs, routing, gatesim, equiv, crossings, mutants and coverage.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check_fanout.py``, final netlist
     - pass, 31 loads at most
   * - ``check_vt.py``
     - pass, SLVT 0.6% of 64,135 cells
   * - ``check_floorplan.py``
     - pass, 53.1% of the core at synthesis, 55.5% with scan flip-flops
   * - ``check_latency.py``
     - pass, 14 cycles in the netlist and the RTL
   * - ``check_scan_shift.py``
     - pass, 10 chains
   * - ``check_xprop.py``, RTL
     - pass
   * - ``check_xprop.py``, final netlist
     - fail, ``smp_data`` X with ``smp_valid`` and an X status read (the pessimism traced in r03)
   * - ``check_clock_tree.py``
     - pass

Causes and fixes
----------------

- The VSS drop lies along the south edge, 40 um from the nearest ground
  bump row of the assumed bump map, while VDD has a row 25 um from that
  edge (2.73%). On this routed block, with the instance powers of the
  sign-off run, an M8 and M9 mesh at a 10.8 um pitch gave 2.52% and
  adding M7 straps at 5.4 um gave 2.21%. The denser M8 and M9 mesh was
  taken, because those layers carry nothing else and every strap of the old
  mesh stays in place.
- ``scan_out[0]`` came straight from the QN of ``u_cdc/status_sat[2]``,
  which also feeds the status logic. The other nine chain ends had picked
  up repair buffers. The stitcher now gives every ``scan_out`` a BUFx2.

Both changes need a new floorplan, so they go to the next run. No RTL
change was called for, and the RTL of f1f4b09 is frozen.

What was not done
-----------------

The hand-off views were written (``make views``) but not read back into a
die. The fast-corner view session reported -4.0 ps of worst hold on the
constraints without port drivers, in which ``scan_en`` is also free; that
path was not analysed. The netlist four-state run stays a listed miss. The cell count after
hold repair is 64,135 against about 50,000 placed (51,669 after
placement), because of the scan-path hold buffers.
