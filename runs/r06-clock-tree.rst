r06: clock tree balanced by group, chains reordered, four-state netlist fixed
=============================================================================

Run r06 is the closing run of commit 68d314a, built from an empty build
folder in a clean checkout with ``make signoff SIGNOFF_ARGS=--record`` on
8 threads. It carries four changes against r05:

- Each lane's I and Q accumulators and its output shift setting are reset
  (RTL commit b39d148, listed in the specification's "RTL freeze").
- The outline is written as fixed figures (die 141.696 x 196.560 um, core
  137.376 x 192.240 um), and ``check_floorplan.py`` holds both databases
  to them.
- Clock gates are split by location and the register groups are balanced
  after the tree (``flow/clock_gates.tcl``, ``flow/clock_balance.tcl``),
  and the chains are reordered leaf by leaf (``flow/scan_order.tcl``).
- Hold is repaired to a margin of 5 ps instead of 15, with the HB delay
  cells free after synthesis.

Clock skew
----------

r05's tree, read after ``flow/post_cts.tcl`` with placement parasitics
(late arrival at SS, 5% derate), clocked the registers 360 to 485 ps after
the port. Within one lane the spread reached 125 ps. Two causes showed up
in the per-register arrivals:

- A lane's first stages (``delay3_q``, ``gain3_q``, ``offset3_q`` and their
  edge-4 copies) are placed beside the sequencer in the west, up to 90 um
  from the lane's clock gate, while the rest of the lane sits in its row in
  the east. The subtree below each lane gate spanned the block (lane 0:
  x 13 to 111 um, y 48 to 194 um), and its far leaves came late, with
  146 ps of slew on one long branch.
- With the gates split into compact groups, each subtree was tight (most
  within 10 ps), but the tree builder reached the gates themselves at 238
  to 363 ps, the west ones last.

Splitting the gates alone left the spread where it was (registers 320 to
455 ps). Balancing the groups afterwards brought it down:

.. list-table::
   :header-rows: 1

   * - Stage (late arrival at SS, placement parasitics)
     - r05
     - r06
   * - clock gates and copies
     - 14
     - 102 (88 copies)
   * - register groups, mean arrival before balancing (ps)
     -
     - 326.9 to 426.3
   * - delay buffers added (BUFx2)
     -
     - 397, in 5 rounds
   * - register groups, mean arrival after balancing (ps)
     -
     - 414.5 to 438.7
   * - registers, arrival (ps)
     - 360.0 to 485.0
     - 409.4 to 443.9

Hold repair
-----------

In r05 the hold repair after the tree inserted 7,487 buffers. 4,271 of
the 8,245 hold buffers of its tree stage drove scan inputs directly. With
the hold buffers taken out again, the slack histogram at the scan inputs
showed 3,300 endpoints between 0 and 15 ps: they were repaired because of
the 15 ps margin, not because of the tree. The margin is now 5 ps, set from
the gap between the flow's final hold and sign-off's in r04 (+4.7 against
+2.3 ps).

The trials that separated the causes ran the clock-tree stage alone on 4
threads, on the same placement of the RTL of b39d148:

.. list-table::
   :header-rows: 1

   * - Trial at the tree
     - Hold buffers
     - Setup / hold after repair (ps)
   * - r05's flow and placement (r05 itself)
     - 7,487
     - +13.0 / +10.0
   * - chains reordered by leaf (on r05's placement)
     - 7,440
     - +13.0 / +12.6
   * - gates split as well, margin 15 ps
     - 7,615
     - +24.1 / +10.2
   * - margin 5 ps and HB cells
     - 1,371
     - +20.2 / +1.5
   * - groups balanced as well (the committed flow)
     - 1,545
     - +21.6 / +0.9

The reordering gained little, because the hops it moved were already
within one leaf or across leaves of equal arrival. Balancing added about
170 hold buffers, because the delay buffers lengthen the part of each
clock path that two groups do not share, and the 5% derate applies to it.
r06 itself inserted 1,459 hold buffers at the tree.

Four-state netlist run
----------------------

With the accumulators and the output shift setting reset (b39d148), the
four-state run of the synthesized netlist passes. On the netlist of the
RTL before, it failed as in r03 and r04:

.. code-block:: text

   before  unknown: smp_data at 160000 ps with smp_valid
           unknown: apb_prdata at 235000 ps reading 0x010
           check_xprop: FAIL a control output is X after reset
   after   check_xprop: PASS no control output is X after reset

The bench now also checks the first words after each reset: frames 0 to 5
after power-on and after a core reset must be zero words (rays first render
in frame 6), the first three words after an APB reset must carry a setting
that the interface allows, and every status read must be exact. It was
seen to fail on wrong expectations (a non-zero word after a core reset, an
APB reset that keeps the old setting). The unknown-value part of that check
cannot fail under Verilator, which has two states, so the netlist run of
``check_xprop.py`` remains the check for unknown values.

The reset made synthesis put each lane half's product sign on one register
with 35 to 38 loads, and the lanes' reset branch on 32 (33 with its scan
input). Commit 5c44dee copies the sign twice and gives lanes 0 to 3 and 4
to 7 a branch each, for 31 loads at most. r06 was started before that and
carries the over-limit registers, which its own fanout check will show.

Mutants
-------

Two mutants survive, the same before and after the changes above
(``signoff run --only lock,design,bench,mutants,coverage``, 29 of 30 and 19
of 20 caught):

- Mutant 15 holds the odd code macro's chip enable high, so that it also
  reads in cycles whose slot is inactive. Such a read reaches the window
  sign bits, but every lane forces an inactive slot's product to zero at
  edge 9, and during code generation the extra cycles are reads with the
  write enable low. No port can differ, so no test can kill it.
- Mutant 99 stops the sample port's clock gate from being forced open
  during a core reset, so that ``smp_data`` keeps its old value instead of
  the zero that the reset lanes drive, until the first word loads it at the
  first ``smp_valid``. The interface specification leaves ``smp_data``
  undefined until that pulse, so a bench written from it cannot fail on
  this mutant.

Mutant 99 is now caught. The interface specification states that
``smp_data`` reads zero from the fourth edge after the root samples
``rst_n`` low until the first ``smp_valid`` after the reset, and the bench
checks this in every core reset, power-on included. The mutant check on
that bench (``signoff run --only lock,design,bench,mutants``) caught 29 of
30 and 20 of 20, mutant 99 in the ``test=early_load`` run, and mutant 15
was the one survivor:

.. code-block:: text

   BENCH FAIL test=early_load t=1544.000ns smp_data is 00fd00e001a4ffbe... at edge 1544, 4 edges after the root sampled the core reset, expected zero until the first smp_valid

Results
-------

Global routing had no overflow, detailed routing converged to 0
violations (13,377, 1,138, 529, 4, 1, 1, 0), and the final report gave
+27.8 ps of setup and -4.4 ps of hold on extracted parasitics. The ECO
stage found 23 hold endpoints, inserted 3 buffers, and stopped in its
third router pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 656.
   [INFO DRT-0199]   Number of violations = 622.
   [ERROR DRT-1231] Pin u_render/g_lane\[7\].u_lane/g_half\[1\].out13_q\[2\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 102 DRT-1231

Commit 9382833 routes again the nets of every cell within 2 um of a new
or resized cell and falls back to a full reroute. The ECO stage of r06 was
started again with that script, reached 1,179 violations in its first pass
and was stopped to free the machine, so r06 has no layout after the ECO.

``signoff run`` on the routed layout before the ECO stage
(``-D layout=base/6_final``):

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 213 s
           fail hold/func/FF: -0.00444 ns (at least 0), u_render/u_seq/lane_delay[128]$_DFF_P_/QN to u_render/g_lane[5].u_lane/delay3_q[18]$_DFF_P_/D; 7 of 17995 endpoints miss
   FAIL  clocks       15 of 16 items passed, 638 s
           fail port_skew/func/SS/clk: 0.050554 ns (at most 0.05), u_stream/u_leaf/rst_n[14]$_DFF_P_/CLK at 0.2934, mean 0.3439; 1 of 703 port registers over
   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL mpr (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels

The hold miss is the one the flow's final report showed (-4.44 ps in
both), which the ECO stage exists to mend. ``record`` compared the run
with r05's recorded cell area. The port register over the limit is the
last flip-flop of chain 2: the chains were reordered after
``flow/port_clocks.tcl`` had moved the port registers, and the order from
late to early leaves ends each chain on an early leaf. Commit 3c561fe
orders the chains first; its trial of the tree stage moved every chain end
(-48 to -58 ps from the mean) to a leaf within 6 ps of it.

Own scripts on the routed netlist before the ECO stage:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check_xprop.py``, final netlist
     - pass (2,496 ``clk`` cycles, 37 reads, 24 sample words)
   * - ``check_fanout.py``
     - fail, 39 loads on ``g_lane[6].u_lane/g_half[0].product9_q[21]``, fixed in 5c44dee
   * - ``check_vt.py``
     - pass, SLVT 0.6%
   * - ``check_clock_tree.py``
     - fail, skew 85.1 ps at SS against 50 ps (insertion 293.3 to 378.4 ps)
   * - ``check_latency.py``
     - pass, 14 cycles in netlist and RTL
   * - ``check_scan_shift.py``, with ``4_chains.json``
     - pass, every chain shifts its pattern through

``check_floorplan.py`` on the routed layout failed on chains 0 and 1:

.. code-block:: text

   FAIL chain 0: 122 flip-flops on pclk, 122 inversions, first stage u_cdc/u_ack_sync/stage1$_DFF_P_ not followed by its second stage (expected pclk, at most 1050)
   FAIL chain 1: 939 flip-flops on clk, 939 inversions, first stage u_cdc/u_status_sync/stage1$_DFF_P_ not followed by its second stage (expected clk, at most 1050)

``flow/scan_order.tcl`` matched a synchroniser's first stage only at the
end of its name, but synthesis appends ``$_DFF_P_``, so the pairs were not
kept together. The pattern now takes the suffix as
``flow/scan_stitch.tcl`` does, and the script stops when it finds no pair.
A trial of the tree stage on 4 threads then kept all 5 pairs, and
``check_floorplan.py`` passed on its database with ``4_chains.json``.
Sign-off's crossings check passed, since no chain ends on a first stage.

The clock tree's skew came back after routing. With extracted parasitics
(late arrival at SS) the registers spread from 313 to 404 ps: the earliest
groups are ungated leaves (``clkbuf_leaf_70``, ``_142`` to ``_144`` and
``_161`` of ``clk_regs``, 313 to 316 ps), the latest are other ungated
leaves and a few lane groups (389 to 404 ps). The balancing had brought
the groups to 409 to 444 ps on placement estimates, so it measured the
wrong wires: it has to run again on global-route parasitics, or on the
routed layout as an ECO step.

.. list-table::
   :header-rows: 1

   * - Final layout
     - r05 (after ECO)
     - r06 (before ECO)
   * - placed cells
     - 64,004
     - 55,972
   * - hold buffers
     - 10,498
     - 1,584
   * - cell area (um2)
     - 8,472.5
     - 7,974.1
   * - power at TT (mW, SRAM estimate)
     - 84.1
     - 83.4
   * - setup / hold (ps, sign-off)
     - +31.5 / +1.6
     - +45.9 / -4.4
   * - clock skew at SS, insertion (ps)
     - 84.9, 287.2 to 372.1
     - 85.1, 293.3 to 378.4
   * - port registers from the mean (ps)
     - 41.2
     - 50.55
   * - static IR drop
     - 2.52%
     - 2.50%

Not run: the views of r06 were not built, since its ECO stage did not
finish. Run r07 (commit 1aefc3f, with the fanout fix) was stopped in
detailed routing when r06 showed the chain-end port skew, and run r08
(commit d5adec6, with the chain-end and synchroniser-pair fixes) was
started from an empty build folder near the end of the session.
