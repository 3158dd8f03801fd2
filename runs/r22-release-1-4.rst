r22: release 1.4
================

Run r22 is the release run of commit cc99f50: run r21's commit with the
lanes' shift copies taken from each lane's own ``shift9_q`` again. A clean
clone of cc99f50 with an empty build folder ran ``make signoff CORES=12
SIGNOFF_ARGS=--record`` from 23:06 to 00:26 (1 h 20 min: synthesis to the
ECO stage, the full ``signoff run`` on ``signoff/mpr_1g1.toml`` and every
own script). On the same build it then ran ``make release CORES=8`` (the
views with their read-back, then ``signoff run --release``), ``make
drc-seeds CORES=5`` (seeds 1 to 4, each with its own ``--out``), ``make
path-groups`` on the final layout and ``make layout-image``. ``make
power-table`` ran from a later commit on the same sign-off run; its output
is ``runs/r22-power-table.rst``. The clone had no locked limits beside it
when ``make signoff`` ran, so that run's ``lock`` check was not
applicable; they were put beside it before ``make release``.

Tree and routes
---------------

.. code-block:: text

   clock_balance: tree stage, after 159 buffers (51 on shared nets) in 7 rounds, 288 groups, group means 409.4 to 435.2 ps
   clock_trunk: 0 trunk buffers, mean register arrival 423.0 ps against 422.7
   post_cts: u_render/u_code_even/u_macro/clk gated by u_render/u_code_even/u_gate/u_cell from clknet_4_14__leaf_clk_regs, 1 levels above leaf clkbuf_leaf_79_clk_regs, arrival 420.2 ps (latest group 435.2 ps)
   clock_balance: global routes, before, 297 groups, group means 391.5 to 437.0 ps
   clock_balance: global routes, after 117 buffers (54 on shared nets) in 4 rounds, 297 groups, group means 425.0 to 454.7 ps
   report_timing: 1731 hold cells, 0 on paths within 30 ps of the worst setup slack -5.3 ps

The worst setup slack that the flow's reports print, with ``scan_en``
free, is ``scan_en`` into test enables (run r21's record). The SRAM gates
hung one or two levels above their nearest leaf (ICGx8DC), where run r20's
ICGx2 needed two to four.

ECO stage
---------

.. code-block:: text

   eco: extracted layout: setup 2.5 ps, hold 0.1 ps, 0 slew, capacitance or fanout violations
   trunk_trim: clk, 685 port registers, slow 369.3 ps (target 386.4), fast 219.9 ps (target 227.5)
   trunk_trim: clk, 2 trunk cells to RVT, slow 385.7 ps, fast 225.1 ps
   trunk_trim: pclk, 50 port registers, slow 104.3 ps (target 124.9), fast 60.8 ps (target 74.8)
   trunk_trim: pclk, 2 trunk cells to RVT, slow 114.2 ps, fast 64.2 ps
   eco: 217 clock cells, 0 slew drivers and 5 data-path cells swapped, 0 hold paths still below zero
   eco: after the swaps: setup 1.1 ps, hold 3.1 ps, 0 slew, capacitance or fanout violations
   eco: nothing left for the router, the block is passed on with 230 cells swapped in place

The groups spread by more than 40 ps on the extracted layout, so 217
clock cells were swapped by threshold voltage to draw them together (394.7
to 423.8 ps), which took setup from +2.5 to +1.1 ps. The trunk went to RVT
where r19's went to SLVT: this tree came out 17 ps earlier than release
1.2's at SS.

Sign-off and own scripts
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22, release 1.4
     - r19, release 1.3
   * - Sign-off
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, record, lock N/A); ``--release``: SIGNOFF PASS (30 checks passed, the record and the locked limits compared, nothing open)
     - SIGNOFF PASS, 29 passed; ``--release``: 30 passed, nothing open
   * - Power at TT on the workload
     - 84.80 mW: macros 45.18, clock 11.72, sequential 15.11, combinational 12.78, leakage 1.24
     - 93.77 mW: 48.87, 13.12, 18.35, 13.43, 1.23
   * - Setup at SS, TT, FF (``func``)
     - +1.1, +133.3, +186.8 ps; worst ``u_seq`` ``lane_delay[113]`` to ``g_lane[5]`` ``offset3_q[18]``
     - +16.2, +139.3, +190.4 ps
   * - Setup in ``shift`` at SS
     - +710.3 ps
     - +715.6 ps
   * - Hold at SS, TT, FF
     - +12.5, +8.5, +3.1 ps
     - +19.2, +10.2, +3.0 ps
   * - Views: ``clk`` port registers' mean, SS / FF
     - 388.2 / 227.5 ps (+1.8 / +0.0 against release 1.2)
     - 379.6 / 234.9 ps (-6.8 / +7.4)
   * - Views: ``pclk`` port registers' mean, SS / FF
     - 118.7 / 68.2 ps (-6.2 / -6.6)
     - 120.0 / 68.9 ps (-4.9 / -5.9)
   * - Views read-back
     - pass, 1,848 port checks within 2.0 ps
     - pass, within 1.7 ps
   * - Clock tree at SS (own check)
     - insertion 385.7 to 411.6 ps, skew 25.9 ps, port registers within 10.9 ps
     - 366.0 to 398.6 ps, 32.6 ps, 12.2 ps
   * - Clock slew at TT
     - 33.8 ps
     - 47.6 ps
   * - Balance buffers
     - 159 + 117 inserted, 226 in the final netlist, no trunk buffer
     - 114 + 189, 297, one trunk buffer
   * - Hold cells
     - 1,731: 988 SRAM inputs, 280 input ports, 463 internal
     - 1,815: 926, 313, 576
   * - Placed cells, cell area
     - 58,666, 8,370.2 um2
     - 58,690, 8,365.2 um2
   * - SLVT, fanout, IR
     - 0.9% (532 cells), 28 loads, VDD 2.55% and VSS 2.70%
     - 0.6%, 28, 2.31% and 2.80%
   * - Mutants, coverage
     - 27 of 30 and 18 of 20 caught; 100% of 1,260 lines and 983 branches
     - 29 of 30, 20 of 20; 100% of 1,256 lines
   * - Faults
     - ``unqualified_config`` and ``state_gate_closed`` caught
     - ``unqualified_config``
   * - Own scripts
     - all pass: fanout, Vt, floorplan, latency 14, scan shift, four-state RTL and netlist, clock tree, port wires, clock-edge sweep (hold +3.1 ps at FF for 0 to 60 ps), drop-in
     - all pass
   * - DRC draws
     - sign-off draw and seeds 1 to 4 pass
     - sign-off draw and seeds 1 to 4 pass

SRAM clock pins
---------------

Latency of each macro's clock pin from the ``clk`` pin, midway between
early and late arrival, from the clock-tree check (``own-clock-tree``) of
r19 and r22, and the same against each run's mean register arrival (r19
382.1 and 235.6 ps, r22 398.6 and 232.7 ps at SS and FF):

.. list-table::
   :header-rows: 1

   * - Macro
     - SS r19 / r22 (ps)
     - Difference
     - Against the mean
     - FF r19 / r22 (ps)
     - Difference
     - Against the mean
   * - u_code_even
     - 391.7 / 409.6
     - +17.9
     - +1.5
     - 247.1 / 245.8
     - -1.3
     - +1.6
   * - u_code_odd
     - 393.6 / 405.3
     - +11.7
     - -4.7
     - 249.5 / 240.2
     - -9.3
     - -6.4
   * - u_prm0
     - 383.9 / 400.3
     - +16.4
     - 0.0
     - 239.6 / 231.8
     - -7.8
     - -4.9
   * - u_prm1
     - 399.3 / 408.0
     - +8.7
     - -7.7
     - 244.7 / 234.7
     - -10.1
     - -7.2
   * - u_prm2
     - 380.1 / 402.8
     - +22.7
     - +6.3
     - 234.5 / 236.5
     - +2.0
     - +4.9
   * - u_state_a_hi
     - 393.2 / 406.0
     - +12.8
     - -3.6
     - 239.5 / 232.1
     - -7.4
     - -4.5
   * - u_state_a_lo
     - 383.6 / 404.3
     - +20.7
     - +4.3
     - 237.0 / 233.1
     - -3.9
     - -1.0
   * - u_state_b_hi
     - 394.9 / 403.3
     - +8.4
     - -8.0
     - 243.9 / 236.1
     - -7.8
     - -5.0
   * - u_state_b_lo
     - 384.2 / 403.6
     - +19.4
     - +3.0
     - 238.0 / 232.7
     - -5.3
     - -2.4

Seven macros are more than 10 ps later than in r19 at SS and one 0.1 ps
earlier than 10 ps at FF: the target is missed at SS. The trunk trim moved
the whole tree (+16.4 ps at SS, -2.9 ps at FF in the mean), and against
that mean every macro is within 8 ps of its r19 place.

Path groups
-----------

``make path-groups PATH_GROUPS_STAGE=../eco/6_final PATH_GROUPS_SPEF=<build>/flow/results/asap7/mpr/eco/6_final.spef
PATH_GROUPS_SLACK=150`` on the final layout with the flow's extraction (``func``, ``scan_en`` held
low): the 12 worst of its 41 groups and the SRAM clock gate enables, which are listed whatever
their slack.

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Worst (ps)
     - Failing
     - Listed
     - Example path
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - +1.1
     - 0
     - 26
     - ``u_render/u_seq/lane_delay[113]`` to ``u_render/g_lane[5].u_lane/offset3_q[18]``
   * - clk
     - input prm_data
     - u_stream beat_data
     - +4.3
     - 0
     - 296
     - ``prm_data[33]`` to ``u_stream/g_beat[0].beat_data[33]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (sign)
     - +22.9
     - 0
     - 20
     - ``u_render/g_lane[0].u_lane/g_half[1].middle8_q[0]`` to ``u_render/g_lane[0].u_lane/g_half[1].sign9_q[0]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (product)
     - +25.4
     - 0
     - 50
     - ``u_render/g_lane[0].u_lane/g_half[1].middle8_q[0]`` to ``u_render/g_lane[0].u_lane/g_half[1].product9_q[19]``
   * - clk
     - input prm_data
     - u_stream index_count
     - +30.6
     - 0
     - 8
     - ``prm_data[123]`` to ``u_stream/index_count[2]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +34.3
     - 0
     - 35
     - ``u_render/g_lane[1].u_lane/g_half[0].low8_q[8]`` to ``u_render/g_lane[1].u_lane/g_half[0].product9_q[19]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell
     - +37.1
     - 0
     - 3
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell``
   * - clk
     - lane edge 10 (shift)
     - lane edge 11 (round)
     - +40.1
     - 0
     - 113
     - ``u_render/g_lane[3].u_lane/shift10_q[1]`` to ``u_render/g_lane[3].u_lane/g_half[0].round11_q[28]``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +40.3
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/framing_count[6]``
   * - clk
     - input prm_last
     - u_stream beat_count
     - +42.3
     - 0
     - 1
     - ``prm_last`` to ``u_stream/beat_count[0]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +44.4
     - 0
     - 12
     - ``u_render/g_lane[2].u_lane/g_half[0].low8_q[8]`` to ``u_render/g_lane[2].u_lane/g_half[0].sign9_q[1]``
   * - clk
     - input prm_valid
     - u_stream epoch_count
     - +47.3
     - 0
     - 7
     - ``prm_valid`` to ``u_stream/epoch_count[6]``
   * - clk
     - u_seq read_q
     - SRAM clock gate enables
     - +210.9
     - 0
     - 7
     - ``u_render/u_seq/read_q`` to ``u_render/u_prm1/u_gate/u_cell``
   * - clk
     - u_codegen write
     - SRAM clock gate enables
     - +264.3
     - 0
     - 2
     - ``u_render/u_codegen/write`` to ``u_render/u_code_even/u_gate/u_cell``

Picture
-------

The picture in the README is ``make layout-image`` of r22's final layout.
