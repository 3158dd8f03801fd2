r18: the first release run of the 1.1 GHz grade
===============================================

Run r18 is the release run of commit 5362681: a clean clone, an empty
build folder, ``make signoff CORES=12 SIGNOFF_ARGS=--record`` (synthesis
to the ECO stage, the full ``signoff run`` on ``signoff/mpr_1g1.toml`` and
every own script), then on the same build ``make release`` (views with
their read-back and ``signoff run --release``) and ``make drc-seeds``
(seeds 1 to 4, each with its own ``--out``). ``make signoff`` took 1 h 12
min, detailed routing 26 min of it.

Everything passed, but the views' clock reports put the ``clk`` port
registers 14.2 ps (SS) and 13.0 ps (FF) later than release 1.2's, outside
the 10 ps that the die allows. The block was therefore not released from
this run. The cause and the fix are below; run r19 is the release run of
the fix.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - Release 1.2 (r13), 1.0 ns
   * - Sign-off
     - SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and record N/A); ``--release``: SIGNOFF PASS (30 passed, nothing open)
     - SIGNOFF PASS
   * - Setup at SS, TT, FF (``func``, 909 ps)
     - +16.2, +137.3, +189.4 ps; worst ``g_lane[5]`` ``low8_q[6]`` to ``sign9_q[0]`` (lane edge 8 to 9)
     - +24.5 ps at SS (1.0 ns)
   * - Hold at SS, TT, FF
     - +18.6, +10.2, +3.1 ps
     - +5.2, +5.0, +3.0 ps
   * - Views: ``clk`` port registers' mean, SS / FF
     - 400.6 / 240.5 ps (+14.2 / +13.0)
     - 386.4 / 227.5 ps
   * - Views: ``pclk`` port registers' mean, SS / FF
     - 120.0 / 68.9 ps (-4.9 / -5.9)
     - 124.9 / 74.8 ps
   * - Views read-back
     - pass, 1,848 port checks within 1.8 ps
     - pass, within 1.7 ps
   * - Clock tree at SS (own script)
     - skew 32.5 ps, insertion 386.7 to 419.3 ps
     - skew 24.0 ps, 405.3 to 429.2 ps
   * - Port skew at SS, TT, FF; clock slew at TT
     - 12.2, 9.5, 8.6 ps; 47.6 ps
     - 5.8, 7.7, 11.0 ps; 49.9 ps
   * - Balance buffers
     - 114 at the tree stage and 189 on the global routes (297 in the final netlist), 1 trunk buffer
     - 1,716
   * - Hold cells (all; on paths within 30 ps of the worst setup slack)
     - 1,815; 7
     - 2,254
   * - Power at TT on the workload (estimate)
     - 93.75 mW, workload at 0.91 ns (macros 48.87, clock 13.11, sequential 18.35, combinational 13.43, leakage 1.23 mW)
     - 85.89 mW (44.5, 13.3, 15.9, 12.2, 1.2 mW)
   * - Static IR (estimate, SRAM powers scaled by 1.1)
     - VDD 2.31%, VSS 2.80%
     - 2.06%, 2.55%
   * - Placed cells, cell area, SLVT
     - 58,690 (608 spare cells), 8,365.2 um2, 0.6% (358 cells)
     - 59,097, 8,280.9 um2, 0.8%
   * - DRC
     - pass in the sign-off draw and seeds 1 to 4 (60 windows each, markers only in the stock classes)
     - pass

Every own script passed: fanout (28 loads at most), Vt, floorplan,
latency (14 in the RTL and the routed netlist), scan shift (10 chains, 122
on ``pclk``, 987 or 988 on ``clk``), the four-state runs, the clock tree,
port wires, the ``clk`` slew sweep (hold +3.1 ps at FF and +18.6 ps at SS
for a pin slew of 0 to 60 ps) and the drop-in check of outline and pins.

The insertion miss
------------------

The ECO stage trimmed the trunk to release 1.2's mean late arrival at SS
and mean early arrival at FF with the port's driving cell, as measured on
release 1.2's layout (437.1 and 218.6 ps for ``clk``). It swapped one
trunk cell to RVT and stopped at 432.2 and 226.3 ps, within 5 and 8 ps of
those targets. The views measure something else: at each corner, the
latency from the pin, midway between early and late. Probes on r18's
layout in the stage's own session showed what separates the two:

- the derates: the late arrival at SS is about 5% above the midway and the early one at FF 5% below it, so a tree of a different depth moves the two measures by different amounts;
- the driving cell: in the stage's session the BUFx2 that the constraints put at the port adds 3.9 ps (SS) and 2.3 ps (FF) on r18's pin net, which holds a single BUFx12 beside the pin. On release 1.2's pin net, which was long and heavily loaded (90 ps of pin slew at SS), the same cell added far more, so a target that includes it did not carry over.

Before its trim, r18's ``clk`` port registers would have read about 393 ps
at SS and 238 ps at FF in the views, already 7 and 11 ps late, and the
RVT swap made it worse. The fix measures in the stage what the views
measure: each corner's early and late arrival from the timer's paths by
corner, midway, less the arrival at the port net's first load, with the
views' figures of release 1.2 as the targets. On a copy of r18's build,
the stage with the fix read ``clk`` at 393.3 / 238.1 ps before the trim and
swapped five trunk cells to SLVT, to 379.4 / 234.7 ps (-7.0 / +7.2), and
``pclk`` from 106.0 / 61.8 ps, by two cells to RVT, to 115.9 / 65.2 ps.
