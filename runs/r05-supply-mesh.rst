r05: denser supply mesh and buffered scan outputs
=================================================

The r04 flow with the two fixes that r04's sign-off called for (commit
675984c): the M8 and M9 supply straps at a 10.8 um pitch instead of 21.6,
keeping every strap of the old mesh, and a BUFx2 between the last
flip-flop of each chain and its ``scan_out`` port. The RTL is that of
f1f4b09. The run started from the floorplan, since synthesis was
unchanged.

The fix of the mesh was chosen on r04's routed block before this run: with
the sign-off run's instance powers and bump points, the VSS drop fell from
3.30% to 2.52% with the denser M8 and M9 mesh, and to 2.21% with M7 straps
at 5.4 um as well. The M7 straps were left out, because M7 also carries
signals.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r04
     - r05
   * - port registers moved after the tree (two rounds)
     - 6, 2
     - 38, 26
   * - clock tree stage, setup / hold (ps)
     - +10.3 / +11.9
     - +13.0 / +10.0
   * - global route, setup / hold (ps), overflow
     - +11.6 / +14.5, 0
     - +11.5 / +14.7, 0
   * - detailed routing violations by iteration
     - 13,200, 901, 425, 27, 3, 3, 0
     - 13,307, 931, 369, 0
   * - final report, setup / hold (ps)
     - +37.4 / -4.4
     - +31.4 / -8.2
   * - repair buffers in the final layout
     - 11,913
     - 11,753

Completion
----------

The run was stopped in its ECO stage in an earlier session and made again
from an empty build folder at commit 9b6bd41, whose flow is that of
675984c (the commit adds only the outline goal to the locked limits). At
the same thread count it repeated every figure above. The ECO stage found
28 nets with hold misses and routed them again without violations
(router passes: 122, 108, 105, 0).

``make signoff SIGNOFF_ARGS=--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` was not applicable because the run was made outside the
project's usual folder, where the locked copy is not at hand; the limits
file in the commit is the locked one. The own scripts:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check_fanout.py``, final netlist
     - pass, 31 loads at most
   * - ``check_vt.py``
     - pass, SLVT 0.6% of 64,004 cells
   * - ``check_floorplan.py``
     - pass
   * - ``check_latency.py``
     - pass, 14 cycles in netlist and RTL
   * - ``check_scan_shift.py``
     - pass, all ten chains
   * - ``check_xprop.py``, RTL
     - pass
   * - ``check_xprop.py``, final netlist
     - fail: ``smp_data`` unknown with ``smp_valid`` at 160 ns, and a SAT read unknown at 235 ns (the accumulator's gate-level pessimism, fixed in the RTL of b39d148)
   * - ``check_clock_tree.py``
     - pass against the budgets of that commit (450 ps, 100 ps): insertion 287.2 to 372.1 ps, skew 84.9 ps at SS

.. list-table::
   :header-rows: 1

   * - Sign-off figure (r05, eco/6_final)
     - Value
   * - setup slack, worst of both modes and three corners
     - +31.5 ps (SS)
   * - hold slack
     - +1.6 ps (FF)
   * - clock skew, port registers from the mean
     - 84.9 ps, 41.2 ps
   * - clock slew at TT
     - 55.5 ps
   * - static IR drop
     - 2.52% (VSS, 17.6 mV)
   * - power at TT on the workload
     - 84.1 mW, of it 44.6 mW in the SRAMs (estimate)
   * - placed cells, cell area
     - 64,004, 8,472.5 um2
   * - router violations, DRC violations
     - 0, 0

So the command signed off r05, but the project's own scripts did not: the
netlist four-state run failed as in r04. r05 is the safety net that later
runs are compared with.
