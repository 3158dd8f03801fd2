r09: clock groups balanced on the global routes and on the extracted layout
===========================================================================

Run r09 is the closing run of commit 790957a, built from an empty build
folder in a clean checkout with ``make signoff SIGNOFF_ARGS=--record`` on
8 threads. Against r08 it balances the clock groups three times: on
placement estimates after the tree (as before, now over every group), on
the global routes (``flow/post_global_route.tcl``), and on the extracted
layout in the ECO stage (``flow/eco.tcl``).

Clock groups
------------

A group is the set of clock sinks entered at one pin: a clock gate's CLK,
an ungated buffer whose loads are all flip-flops (the tree builder's dummy
loads aside), or an SRAM clock buffer. r08 found 124 groups, because most
ungated leaves also drive a dummy load; r09 finds 279 after the tree and
288 once the SRAM clock buffers stand, covering all 8,477 sinks.

.. list-table:: Group means and sinks of ``clk`` at SS, late arrival
   :header-rows: 1

   * - Stage and parasitics
     - Before balancing (ps)
     - Buffers added
     - After balancing (ps)
   * - tree stage, placement estimates
     - groups 309.7 to 429.6
     - 883 BUFx2 in 6 rounds
     - groups 417.8 to 436.1, sinks 412.7 to 440.5
   * - global routing, global-route parasitics
     - groups 421.9 to 484.9
     - 675 BUFx2 in 4 rounds
     - groups 473.3 to 494.5, sinks 468.0 to 503.2
   * - ECO stage, extracted (SPEF of the routed layout)
     - groups 391.4 to 448.2, flip-flops 386.0 to 448.8
     - 372 BUFx2 in chains of 1 to 3
     - see the sign-off figures below

The global routes read the gated groups slower than the ungated leaves,
against extraction: balanced there to 21 ps, the groups came out 57 ps
apart on the routed layout, the lane gates earliest (391 to 406 ps) and
the ungated leaves in the north-east latest (443 to 448 ps). This is the
bias that r06's comparison showed (each group's routed arrival 44 to 74 ps
below its global-route estimate, lane gates the most), which the global
route stage does not correct. The ECO stage measures the groups on the
extracted layout and sizes each chain from the shortfall.

Timing by stage
---------------

The flow's own timer, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers added
   * - clock tree
     - +12.5
     - +4.5
     - 1,604
   * - global routing, before the group balancing
     -
     -
     - 53
   * - global routing, after the balancing and repair
     - +10.5
     - +5.0
     - 171
   * - detailed routing
     -
     -
     - (0 violations, 1 h 27 min)
   * - final report before the ECO stage (extracted)
     - +43.9
     - -7.7 (TNS -19.8)
     -
   * - ECO stage
     -
     -
     - 211 (with 372 clock buffers; 583 new or resized cells, 30,695
       nets routed again)

ECO stage
---------

The ECO stage measured the groups on the extracted layout (391.4 to
448.2 ps), added 372 clock buffers in chains of one to three ahead of 265
early groups, then 211 hold buffers (hold -7.7 ps before). With the 2 um
neighbourhood of each change routed again, 583 changed cells took 30,695
nets to route again. The router stopped after 53 minutes with DRT-1231 on
``u_render/g_lane[1].u_lane/g_half[1].round11_q[27]$_DFF_P_/SE``, a pin
beside the change, and the stage's fallback removed every signal wire and
started a full reroute. That reroute was still running when the session
ended, so r09 has no layout after its ECO stage and no full sign-off.
Commit 9c9d0d1 routes only the changed nets and answers DRT-1231 by
routing again the nets of the cells that the router names.

Sign-off of the layout before the ECO stage
-------------------------------------------

``signoff run signoff/mpr.toml -D layout=base/6_final`` (6 jobs) and the
own scripts on ``base/6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Verdict
   * - setup at SS (``func``, ``shift``)
     - +49.4 ps, +802.9 ps
     - pass
   * - hold
     - -9.2 ps at SS (``scan_in[6]`` to ``u_render/u_seq/lane_gain[65]`` SI,
       1 endpoint), -1.3 ps at TT, -7.7 ps at FF (9 endpoints)
     - open (the ECO stage repairs it)
   * - port registers from the mean clock arrival, SS
     - 31.7 ps (limit 50)
     - pass (r06: 50.55 ps)
   * - clock slew at TT
     - 65.1 ps on 4 pins (limit 60), one leaf below lane 1's gate copy 8
       whose 13 flip-flops spread over 40 um
     - fail
   * - electrical, routing, DRC, LVS, equivalence, gate-level simulation,
       crossings, sdc, exceptions, IR drop
     - IR drop VDD 2.37%, VSS 2.53%; 0 router violations
     - pass
   * - power at TT on the workload
     - 85.0 mW (44.6 mW SRAM, estimate)
     -
   * - record
     - cell area 8,121.0 um2 against r05's recorded 8,472.5 (not a
       recorded run)
     - fail
   * - verdict
     - SIGNOFF FAIL (26 checks passed; clocks, record failed; slack open)
     -

Own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_fanout.py``
     - PASS, 32 loads at most
   * - ``check_floorplan.py``
     - PASS, outline held, every synchroniser pair kept
   * - ``check_vt.py``
     - PASS, SLVT 0.5%
   * - ``check_latency.py``
     - PASS, 14 cycles in the RTL and the routed netlist
   * - ``check_scan_shift.py``
     - PASS, 10 chains (122 on ``pclk``, 940 to 941 on ``clk``)
   * - ``check_xprop.py`` on the routed netlist
     - PASS
   * - ``check_clock_tree.py``
     - FAIL: skew 59.3 ps at SS (insertion 361.0 / 392.7 / 420.3 ps), 44.2
       ps at FF, 50.1 ps at TT; SRAM clock pins 391.0 to 410.6 ps at SS

Cells and area: 57,788 placed cells (51,345 logic cells), 1,828 hold
buffers (1,604 after the tree, 224 at global routing), 8,121.0 um2 of
cells. Against r05: 8,670 fewer hold buffers, 4% less cell area.

Where the global routes misjudge the tree
-----------------------------------------

r09's global-route database and its routed layout hold the same cells, so
each flip-flop's arrival can be compared directly (late arrival at SS,
``clk``). By group, routed minus global-route estimate:

.. list-table::
   :header-rows: 1

   * - Groups
     - BUFx2 on the path (tree stage and global routing)
     - Groups
     - Routed minus estimate, mean (ps)
   * - ungated leaves
     - 3 / 4 / 5 / 6 / 7
     - 6 / 11 / 37 / 123 / 3
     - -61.1 / -62.5 / -58.7 / -54.8 / -52.8
   * - below a clock gate
     - 4 / 5 / 6 / 7 / 8
     - 16 / 41 / 20 / 15 / 5
     - -66.0 / -63.1 / -63.5 / -57.9 / -55.6

The global routes read the BUFx2 chains about as extraction does, and
the rest of the path (wires, BUFx12 stages, clock gates) slower, a gated
path by 4 to 9 ps more than an ungated one with as many BUFx2. So the more of a group's delay comes from the
shared tree rather than from its chain, the earlier it lands once routed.
A trial that read the M5 to M7 capacitance at 0.6 times the platform's
value moved the mean offset (to -22.5 to +5.4 ps) but left the spread as
it was (standard deviation 5.7 ps against 5.2 ps), so the layer values
alone are not the cause. A correction in the balancing on the global
routes has not been tried.

What r09 leaves open
--------------------

- Hold, until an ECO stage completes.
- Skew: 59.3 ps before the ECO stage. The balancing on the global routes
  cannot see the bias between gated and ungated groups; the ECO stage's
  chains, sized from extracted arrivals, are the remedy, and have not yet
  been extracted.
- Clock slew at TT on one leaf that spans 40 um.
- The ECO stage's timer has no parasitics for the new clock nets: a trial
  on r06's layout timed one new BUFx2 at 13.9 ps, where r06's extracted
  BUFx2 stages took 19 to 28 ps. Hold repaired in the ECO stage on paths
  into a rebalanced group may therefore read a few ps worse once
  extracted. Not yet measured.
