r10: clock groups and hold closed by threshold-voltage swaps (release 1.0)
=========================================================================

Run r10 is the closing run and the release 1.0 run. Its build folder began
empty in a clean checkout of commit 22bea5f, and ``make signoff
SIGNOFF_ARGS=--record`` (8 threads) built every stage to the routed layout
and the final report. The ECO stage of that commit was stopped as it
began (see `ECO stage`_), and the same build folder was taken on with
commit 5f4678e, whose only flow change is the ECO stage
(``flow/eco.tcl``, its Vt setting in ``flow/flow.mk``): the stages' stamps,
which hash each stage's input files, were unchanged up to the final
report and changed for the ECO stage, so ``make signoff`` rebuilt the ECO
stage and everything after it. The release commit, 859c3f6, adds only
the renewed open-item list, so its stamps are those of 5f4678e; its
sign-off ran in a clean checkout of 859c3f6 on the same build folder. A
rebuild of the release commit from an empty folder was not run in this
session.

Changes against r09
-------------------

- ``flow/clock_gates.tcl``: a clock gate's register group is halved down
  to 6 registers (16 before) while it spans more than 50 um in width plus
  height. At 16, groups of 24 registers kept spans up to 106 um and their
  leaves up to 74 um, and one leaf read 65.1 ps of clock slew at TT in r09.
  r10 has 118 gate copies (r09: 87) and 310 groups after the tree (279).
- ``flow/eco.tcl``: the clock groups are balanced and hold is repaired by
  swapping cells between LVT, RVT and SLVT in place; buffers and routing
  only for what remains (nothing remained in r10).

Timing and tree by stage
------------------------

The flow's own timer, setup at SS and hold at FF; group means and sinks
are the late arrival of ``clk`` at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Clock groups (ps)
     - Added
   * - clock tree, after balancing and repair
     - +14.9
     - +4.3
     - 332.2 to 431.1 before, 419.2 to 437.6 after (sinks 416.2 to 440.6)
     - 1,007 BUFx2 in 5 rounds, 1,575 hold buffers
   * - global routing, after balancing and repair
     - +9.8
     - +4.7
     - 422.7 to 485.5 before, 473.6 to 495.1 after (sinks 471.3 to 503.6)
     - 728 BUFx2 in 4 rounds, 43 + 220 hold buffers
   * - detailed routing
     -
     -
     -
     - 0 violations, 1 h 50 min
   * - final report (extracted)
     - +48.3
     - -11.4 (TNS -28.4)
     - 406.0 to 444.5 (sinks 404.6 to 446.2)
     -
   * - ECO stage, swaps on the extracted layout
     - +28.6
     - +3.0
     - 419.3 to 429.8 (sinks 418.8 to 438.8)
     - 488 clock cells and 11 data-path cells swapped, no cell added

ECO stage
---------

The incremental router does not finish an ECO on this block. A trial of
commit 22bea5f's ECO stage on r09's routed layout (buffers for the clock
groups and hold, 583 new cells, only the 1,059 changed nets routed again)
ended its first pass after 33 minutes with 1,094 violations and stopped
in the next with ``[ERROR DRT-1231] Pin
u_render/g_lane\[1\].u_lane/g_half\[1\].round11_q\[27\]$_DFF_P_/SE does not
have access point``, the pin on which r09's own ECO stage had stopped. The
stage then removed the wires of that cell's five nets and routed again: the
second try passed that point and stopped in its third pass with DRT-1231 on
``u_render/g_lane\[5\].u_lane/gain6_q\[5\]$_DFF_P_/SE``, another
scan-enable pin that no change touched. The stored access points of the
first pin were intact in the database, and the router's pin access found
an access point for every pin (``#stdCellPinNoAp = 0``), so the error
comes from the router's repair passes, not from the placement. The trial
was stopped. Each try costs about 45 minutes on 7 threads, and a full
reroute about 1 h 50 min, so the router was taken out of the closing
path.

The kit's LVT, RVT and SLVT versions of a cell share footprint, pins and
obstructions, and differ only in the implant layers (compared in the
kit's LEF for BUFx2, BUFx12, SDFHx1, HB1xp67, NAND2x1, ICGx2 and AO21x1).
A swap between them needs no placement or routing, and the extracted
parasitics stay exact, so the stage's timer is as exact after the swaps as
before. At SS, at 10 ps of input slew and 2.9 fF, a BUFx2 takes 24.8 ps
in LVT, 31.6 ps in RVT and 20.8 ps in SLVT; an SDFHx1 60.3, 80.4 and 49.1
ps. At FF the steps are about a third as large.

- Clock groups: each round, a group more than 4 ps below the middle of
  the spread swaps one LVT cell that only it uses to RVT, and a group more
  than 4 ps above swaps one to SLVT, nearest its entry pin first: the
  chain of single-load buffers ahead of its gate or leaf buffer, then the
  gate and the buffers below it that drive only buffers. Leaf buffers,
  which drive the flip-flops, are swapped only to SLVT, so that no leaf's
  clock slew grows. In 6 rounds, 488 cells: 305 BUFx2 and 5 BUFx12 to
  SLVT, 180 BUFx2, 1 BUFx5 and 1 BUFx12 to RVT (the list is the stage's
  ``eco_vt_swaps.rpt``).
- The constraints are read again after the clock swaps, since the port
  budgets count from the tree's mean arrival. The stage also now reads the
  parasitics before the constraints; before, the port budgets were taken
  on an unextracted tree. That is a likely reason why r09's stage did not
  see the -9.2 ps that sign-off found on ``scan_in[6]``; it was not
  measured.
- Hold: each path that misses hold by less than 3 ps swaps one cell of
  its data path (the launching flip-flop included) to RVT each round, the
  one with the most setup slack if that is at least 50 ps. 11 cells: 7
  SDFHx1 and 4 buffers.
- The timer's running worst setup slack read -1.0 ns after the swaps in
  trials on r09's layout, where every path group's worst path met setup
  by 47 ps or more; the stage takes its slacks from path searches instead.

The same stage on r09's routed layout (a trial, not a run): groups 391.4
to 448.2 ps became 417.5 to 433.4 ps with 531 clock cells, and hold -7.7
ps became +3.0 ps with 24 data-path cells.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` of the release commit 859c3f6 in a
clean checkout on this build: SIGNOFF PASS (29 checks passed, the lock
among them; frozen, antenna, rebuilt, levels and record not applicable),
and every own script passed. Then ``make views`` (below), and ``signoff
run signoff/mpr.toml --release`` on the same build: SIGNOFF PASS (30
checks passed, the record compared with the figures just recorded).
Figures that rest on the fakeram views are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Verdict
   * - setup at SS (``func``, ``shift``)
     - +32.0 ps (``prm_valid`` to a stream clock gate's enable), +807.4 ps
     - pass
   * - hold at SS, TT, FF
     - +4.7, +5.0, +3.0 ps
     - pass
   * - port registers from the mean clock arrival
     - 10.3 ps at SS, 11.9 ps at TT, 12.9 ps at FF (limit 50)
     - pass
   * - clock slew at TT
     - 41.0 ps (limit 60; r09 65.1 ps)
     - pass
   * - IR drop
     - VDD 2.10%, VSS 2.55% (limit 3%)
     - pass
   * - power at TT on the workload
     - 86.09 mW, of which 44.55 mW in the SRAMs (estimate)
     -
   * - electrical, routing, DRC, LVS, equivalence, gate-level simulation,
       crossings, sdc, exceptions, mutants, coverage, bench
     - 0 router violations, 0 DRC violations beyond the stock classes
     - pass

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
     - PASS, SLVT 1.1% (58,127 cells)
   * - ``check_latency.py``
     - PASS, 14 cycles in the RTL and the routed netlist
   * - ``check_scan_shift.py``
     - PASS, 10 chains (122 on ``pclk``; 941, 941, 941, 941, 941, 941,
       941, 941 and 940 on ``clk``)
   * - ``check_xprop.py`` on the RTL and the routed netlist
     - PASS
   * - ``check_clock_tree.py``
     - PASS: skew 19.2 ps at SS (insertion 392.3 / 397.9 / 411.5 ps),
       23.6 ps at FF, 20.9 ps at TT; SRAM clock pins 398.2 to 403.3 ps at
       SS

Cells and area: 58,127 placed cells (51,345 logic cells), 1,838 hold
buffers (1,575 after the tree, 263 at global routing), 8,170.3 um2 of
cells, 249,103 um of wire.

Views
-----

``make views`` on the same build wrote GDS, LEF, the ``func`` models at SS
and FF, the netlist, SPEF at each corner, both modes' SDC, the insertion
delays and the chains, and ``scripts/check_views.py`` read them back:

- LEF: every pin on its stated edge and layer (257 east on M4, 106 north
  on M5, 132 west on M6), the supply pins on M8 and M9, the outline as
  the GDS's, the nine SRAMs obstructed on M1 to M7; 10 chains, 8,590
  flip-flops.
- Models against the block's own timing: 17 of 1,848 port checks differ
  by more than 5 ps, at most 7.7 ps (hold of ``scan_in[4]`` at SS, model
  158.8 ps, block 151.1 ps), all on the eight inputs whose first cell
  stands 50 to 81 um from the pin (``apb_psel``, ``apb_penable``,
  ``apb_pwdata[0]``, ``apb_pwdata[2]``, ``apb_pwdata[3]``, ``scan_in[4]``,
  ``scan_in[5]``, ``scan_in[9]``). A Liberty pin is a lumped
  capacitance, so the model cannot hold that wire. The scan outputs,
  which missed by up to 28 ps in r05, agree.
- Insertion delay of ``clk`` from the pin, all registers: 365.3 / 370.8
  / 384.4 ps at SS, 210.9 / 218.4 / 234.9 ps at FF.

What r10 leaves open
--------------------

- The views read-back above. An input buffer at each pin would remove the
  error; it needs a new placement.
- The incremental router stops on ECO changes of this block with
  DRT-1231 on scan-enable pins that no change touched. An ECO that needs
  new cells after the release would take a full reroute (about 1 h 50 min
  on 8 threads) unless the router's fault is found.
- A rebuild of the release commit from an empty build folder, which would
  show the stamps' claim directly, has not been run.
