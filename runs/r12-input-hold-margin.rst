r12: input hold margin before routing (release 1.1)
===================================================

Run r12 is the release 1.1 run. Its build folder began empty in a clean
checkout of commit d36a141, and ``make signoff SIGNOFF_ARGS=--record``
(8 threads) built every stage to GDS, the ECO stage included, and ran the
``signoff`` command and every own script on the result, all in one make,
in 3 h 21 min. ``make views``, ``signoff run signoff/mpr.toml --release``
and four DRC samples then ran in the same checkout on the same build.

Changes against r10
-------------------

- A BUFx2 at every switching port's pin, fixed at the floorplan (457 port
  buffers; the 10 scan outputs keep the buffers that the stitch gives
  them).
- 38 spare-cell groups of 16 cells, fixed at the floorplan, out of the
  chains and the clock tree.
- Hold on the paths from the inputs is repaired with 35 ps beyond the
  5 ps margin in the tree and global-route stages (``flow/port_hold.tcl``,
  see run r11 for the miss that called for it).
- The ECO stage leaves the dont_touch port buffers out of its swaps.

Timing by stage
---------------

The flow's own timer, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Clock groups (ps)
     - Added
   * - clock tree, after balancing and repair
     - +1.5
     - +4.7
     - 334.1 to 437.3 before, 425.3 to 443.9 after
     - 951 BUFx2 in 5 rounds, 1,727 hold buffers, 151 cells for the input paths
   * - global routing, after balancing and repair
     - +8.6
     - +5.0
     - 429.4 to 494.0 before, 482.1 to 502.6 after
     - 765 BUFx2 in 4 rounds, 50 + 263 hold buffers, 9 cells for the input paths
   * - detailed routing
     -
     -
     -
     - 0 violations, 1 h 29 min, overflow 0 at global routing
   * - final report (extracted)
     - +25.8
     - -6.9 (TNS -34.2)
     - 418.2 to 455.4
     -
   * - ECO stage, swaps on the extracted layout
     - +22.3
     - +3.0
     - 438.6 to 446.4
     - 532 clock cells and 32 data-path cells swapped, no cell added

At the tree stage the input margin found 345 endpoints short of it, most
of them ``prm_data`` bits into the stream's beat registers, whose input
paths hold only the port buffer, and added 151 cells. The worst setup
path there was ``prm_data[123]`` to ``u_stream/write_block[2]`` through an
HB4xp67 hold cell (+1.5 ps); after the global-route repair the worst
setup was +8.6 ps. The
final report's three worst hold misses were inputs of the ``u_code_odd``
SRAM (-6.9 ps at FF; the other endpoints below zero were not listed), and
the ECO stage's swaps
closed every miss, so the router was not needed:

::

   eco: extracted layout: setup 33.3 ps, hold -6.9 ps, 0 slew, capacitance or fanout violations
   eco: 532 clock cells and 32 data-path cells swapped, 0 hold paths still below zero
   eco: after the swaps: setup 22.3 ps, hold 3.0 ps, 0 slew, capacitance or fanout violations
   eco: nothing left for the router, the block is passed on with 564 cells swapped in place

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 checks passed;
frozen, antenna, rebuilt, levels and record not applicable), and every own
script passed. Figures that rest on the fakeram views are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - r10 (release 1.0)
     - r12 (release 1.1)
   * - setup at SS (``func``, ``shift``)
     - +32.0 ps, +807.4 ps
     - +24.5 ps, +807.7 ps
   * - hold at SS, TT, FF
     - +4.7, +5.0, +3.0 ps
     - +5.2, +5.0, +3.0 ps
   * - port registers from the mean clock arrival (SS, TT, FF)
     - 10.3, 11.9, 12.9 ps
     - 5.8, 7.7, 11.0 ps (limit 50)
   * - clock slew at TT
     - 41.0 ps
     - 49.9 ps (limit 60)
   * - clock tree at SS (own script)
     - skew 19.2 ps, insertion 392.3 to 411.5 ps
     - skew 24.0 ps, insertion 405.3 to 429.2 ps
   * - IR drop
     - VDD 2.10%, VSS 2.55%
     - VDD 2.06%, VSS 2.55% (limit 3%)
   * - power at TT on the workload (estimate)
     - 86.09 mW, 44.55 mW in the SRAMs, 13.5 mW clock
     - 85.89 mW, 44.54 mW in the SRAMs, 13.3 mW clock
   * - placed cells
     - 58,127
     - 59,097
   * - hold buffers
     - 1,838
     - 2,254
   * - port buffers, spare cells
     - 10 (scan outputs), none
     - 467 (457 at the floorplan and the 10 scan outputs'), 608
   * - cell area
     - 8,170.3 um2
     - 8,280.9 um2
   * - wire
     - 249,103 um
     - 250,863 um
   * - SLVT share
     - 1.1%
     - 0.8% (spare cells not counted)
   * - DRC
     - 0 beyond the stock classes (60 windows)
     - 0 beyond the stock classes (60 windows, and four more samples below)
   * - mutants, coverage
     - 29 of 30 and 19 of 20, 100% lines and branches
     - 29 of 30 and 20 of 20 (mutant 99 caught), 100% lines and branches

Own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_fanout.py``
     - PASS, 32 loads at most; the 76 spare flip-flops counted, with no load
   * - ``check_floorplan.py``
     - PASS, outline held, 38 complete spare groups, 608 spare cells and 457
       port buffers FIRM inside the core, every synchroniser pair kept
   * - ``check_vt.py``
     - PASS, SLVT 0.8%; the 608 spare cells, all LVT, not counted
   * - ``check_latency.py``
     - PASS, 14 cycles in the RTL and the routed netlist
   * - ``check_scan_shift.py``
     - PASS, 10 chains (122 on ``pclk``; 941 on chains 1 to 8 and 940 on
       chain 9, on ``clk``); no spare flip-flop in a chain
   * - ``check_xprop.py`` on the RTL and the routed netlist
     - PASS
   * - ``check_clock_tree.py``
     - PASS: skew 24.0 ps at SS (insertion 405.3 / 413.5 / 429.2 ps),
       23.4 ps at FF, 23.7 ps at TT; SRAM clock pins 411.7 to 418.1 ps at
       SS; the 76 spare flip-flops and 38 spare clock gates reached by no
       clock
   * - ``check_port_wires.py``
     - PASS, 467 ports within 5 um of their nearest row. Largest pin to
       first cell 22.2 um (``prm_data[117]``, whose nearest row is 19.9 um
       away over the column A macros); largest beyond the nearest row
       3.6 um (``apb_pready``). r10: 81.2 um (``scan_in[5]``), 186 ports over
   * - ``clock_slew_sweep.py``
     - PASS: with the ``clk`` pin's slew at 0 to 60 ps, hold +8.4 to +10.0
       ps at SS and +3.0 ps at FF at every point, setup +29.3 to +30.7 ps
       at SS, skew 24.0 ps at SS and 23.4 ps at FF at every point (with the
       assumed BUFx2: hold +5.2 and +3.0 ps, setup +24.5 ps). The hold
       margin stays at 5 ps

Views
-----

``make views`` wrote GDS, LEF, the ``func`` models at SS and FF, the
netlist, SPEF at each corner, both modes' SDC, the insertion delays and
the chains, and ``scripts/check_views.py`` read them back: PASS. The 1,848
port checks agree within 1.7 ps (setup of ``prm_data[31]`` at SS, block
245.8 ps, model 244.1 ps); in r10 17 of them missed by up to 7.7 ps. The
LEF holds every pin on its stated edge and layer (257 east on M4, 106
north on M5, 132 west on M6).

Release and DRC samples
-----------------------

``signoff run signoff/mpr.toml --release`` on the same build, after the
views: SIGNOFF PASS (30 checks passed, the record among them, compared with
the figures that the sign-off run had just recorded; frozen, antenna,
rebuilt and levels not applicable; nothing open).

The DRC on four more draws of windows, each in a folder of its own
(``signoff run signoff/mpr.toml --only drc --seed N --out
build/signoff/drc_seedN``), each 60 of the die's 300 windows. The draws
may overlap; their union was not counted.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations beyond the stock classes
     - Stock markers (not judged)
   * - sign-off run's own draw
     - pass
     - 0
     - 33,025 in 17 rules
   * - 1
     - pass
     - 0
     - 33,594 in 17 rules
   * - 2
     - pass
     - 0
     - 33,303 in 16 rules
   * - 3
     - pass
     - 0
     - 32,728 in 17 rules
   * - 4
     - pass
     - 0
     - 34,153 in 17 rules

Not checked
-----------

- A metal-only fix with the spare cells has not been tried on the routed
  block.
- Every figure that includes the SRAMs' timing or power rests on their
  typical-only views and is an estimate.
