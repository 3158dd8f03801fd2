r15: balance by region, global-route RC and input hold
======================================================

Run r15 (commit b6a5fde) took the grade's sources with the stream's new
write select and changed three things in the flow, each from a cause that
run r14 showed:

- The clock balance pads the highest net whose groups are all early by more than 12 ps with one BUFx12, instead of a BUFx2 chain on every early group. Release 1.2's method gave 835 buffers at the tree stage of r14 and 753 more on the global routes, none of them common to two groups.
- The global-route stage estimates wires with per-layer RC fitted to the extraction of release 1.2's layout. The platform's values gave 43% more net capacitance than extraction (clock nets 4,416 against 2,866 fF, signal nets 49,992 against 34,991 fF) and the estimator counted each pin's M2 stub on top of its route (9,396 um of clock M2 against 4,853 um routed). On release 1.2's global routes the fit moved the mean clock arrival at SS from 461.0 to 443.4 ps (sign-off 413.5 ps) and the worst gap between the global routes' input hold and sign-off's from -49.5 to -26.7 ps.
- The extra hold margin on input paths went from 35 to 22 ps (26.7 less the 5 ps of ``HOLD_SLACK_MARGIN``), and the input hold repair keeps 30 ps of setup slack on every path it touches, so that no hold cell goes on a shared input net of a setup-critical path.

Trials before the run
---------------------

Three ideas for the tree were tried on r14's placement, each judged on the
tree stage's placement estimates. None is in the flow.

- ``clock_tree_synthesis -balance_levels`` gave exactly the tree without it (group means 331.1 to 425.1 ps before balancing).
- Moving each clock gate up the tree by its own delay (22 new buffers for 124 gates) left the groups at 341.0 to 433.7 ps. The earliest groups were gates at depth 4 and the latest ungated leaves in the north-east, so the spread was not the gates' delay.
- Balance by region, as above: 105 buffers (43 on shared nets) for group means of 413.5 to 437.2 ps, against 835 buffers and 413.1 to 431.5 ps.

Results to global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r14
     - r15
   * - Tree stage, balance buffers
     - 835
     - 139 (68 on shared nets)
   * - Tree stage, group means (ps, SS)
     - 413.1 to 431.5
     - 405.7 to 429.8
   * - Tree stage, setup / hold (ps)
     - -0.8 / +4.2
     - +0.3 / +5.0
   * - Global routes, balance buffers
     - 753
     - 146 (46 on shared nets)
   * - Global routes, group means (ps, SS)
     - 473.6 to 494.3 (platform RC)
     - 436.0 to 460.6 (fitted RC)
   * - Global routes, setup ``clk`` / hold (ps)
     - -3.1 / +5.0
     - +10.3 / +5.1
   * - Input hold cells (tree stage, global routes)
     - 162, 18
     - 115, 46
   * - Hold cells within 30 ps of the worst setup slack
     -
     - 2
   * - Overflow
     - 0
     - 0

The flow's own report on the global routes also lists ``scan_en`` to
``pclk`` registers under the 909 ps crossing bound (r14 -16.0 ps, r15 +15.2
ps). Both sign-off modes hold ``scan_en`` constant, so sign-off does not
time those paths.

Routing
-------

Detailed routing took 1 h 53 min on 8 threads (run r16's routing ran
beside it on 6), with 13,384 violations after the first iteration and 0
at the end. The final report, on the flow's own extraction, reads:

.. code-block:: text

   report_timing: corner slow     clk 8.23     (setup)
   report_timing: corner fast     clk -2.87    (hold)
   report_timing: 1774 hold cells, 1 on paths within 30 ps of the worst setup slack 8.2 ps

The ECO stage then balanced the clock groups on the extraction by
threshold-voltage swaps (393.0 to 426.4 ps before, 397.0 to 422.5 ps after
179 swaps, at SS) and repaired hold to +3.8 ps with one data-path swap,
leaving setup at +6.4 ps. It stopped with ``can't array set "master"``:
the hold repair's loop had left a scalar of that name, which the later
net bookkeeping declares as an array. Commit 1df4676 renames the loop's
variable, and the stage was run again on the same routed database.

The second ECO stage swapped the same cells, added one clock buffer and
resized 13 cells for 14 slew, capacitance or fanout misses, and gave 28
nets to the incremental router. The router worked through every region
of the die (10% of its first iteration after 5 minutes on 4 threads), and
it was stopped to leave the machine to run r16, so r15 has no final ECO
database and was not signed off.

Clock insertion was not read from views on r15. On the flow's extraction
its groups' means were 393.0 to 426.4 ps at SS before the ECO stage.

