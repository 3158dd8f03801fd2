r19: release 1.3
================

Run r19 is the release run of commit af20a1e, which changes only the
ECO stage's trim of the port registers' insertion against run r18 (its
record): the trim now measures what the views measure. A clean clone of
af20a1e with an empty build folder ran ``make signoff CORES=12
SIGNOFF_ARGS=--record`` from 17:08 to 18:23 (1 h 15 min: synthesis,
floorplan, placement, the tree stage, global and detailed routing, the
final report and the ECO stage, then the full ``signoff run`` on
``signoff/mpr_1g1.toml`` and every own script). On the same build it then
ran ``make release CORES=8`` (the views with their read-back, then
``signoff run --release``), ``make drc-seeds`` (seeds 1 to 4, each with
its own ``--out``), ``make path-groups`` on the final layout and ``make
layout-image``. ``make insertion-report`` ran from a later commit on the
same layout.

Every stage up to the ECO stage gave what r18 gave (same flow inputs, same
thread count): the tree stage's 114 balance buffers and one trunk buffer,
189 on the global routes, 0 router violations.

ECO stage
---------

.. code-block:: text

   eco: extracted layout: setup 16.2 ps, hold 0.3 ps, 0 slew, capacitance or fanout violations
   trunk_trim: clk, 685 port registers, slow 393.3 ps (target 386.4), fast 238.1 ps (target 227.5)
   trunk_trim: clk, 5 trunk cells to SLVT, slow 379.4 ps, fast 234.7 ps
   trunk_trim: pclk, 50 port registers, slow 106.0 ps (target 124.9), fast 61.8 ps (target 74.8)
   trunk_trim: pclk, 2 trunk cells to RVT, slow 115.9 ps, fast 65.2 ps
   eco: 0 clock cells, 0 slew drivers and 2 data-path cells swapped, 0 hold paths still below zero
   eco: after the swaps: setup 16.2 ps, hold 3.0 ps, 0 slew, capacitance or fanout violations
   eco: nothing left for the router, the block is passed on with 13 cells swapped in place

The five ``clk`` trunk cells to SLVT moved every register by the same
amount, so setup and the skew did not change. The swaps that r18 made
(one trunk cell to RVT) are not in r19.

Sign-off and own scripts
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19, release 1.3 (909 ps)
     - r18 (909 ps)
     - r13, release 1.2 (1.0 ns)
   * - Sign-off
     - SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels, record N/A); ``--release``: SIGNOFF PASS, 30 passed, nothing open
     - the same
     - SIGNOFF PASS
   * - Setup at SS, TT, FF (``func``)
     - +16.2, +139.3, +190.4 ps; worst ``g_lane[5]`` ``low8_q[6]`` to ``sign9_q[0]``
     - +16.2, +137.3, +189.4 ps
     - +24.5 ps at SS
   * - Setup in ``shift`` at SS
     - +715.6 ps (10 ns)
     - +715.6 ps
     - +807.7 ps
   * - Hold at SS, TT, FF
     - +19.2, +10.2, +3.0 ps
     - +18.6, +10.2, +3.1 ps
     - +5.2, +5.0, +3.0 ps
   * - Views: ``clk`` port registers' mean, SS / FF
     - 379.6 / 234.9 ps (-6.8 / +7.4)
     - 400.6 / 240.5 ps (+14.2 / +13.0)
     - 386.4 / 227.5 ps
   * - Views: ``pclk`` port registers' mean, SS / FF
     - 120.0 / 68.9 ps (-4.9 / -5.9)
     - the same
     - 124.9 / 74.8 ps
   * - Insertion with the assumed driving cell and derates (``make insertion-report``): ``clk`` late SS / early FF
     - 410.0 / 221.5 ps
     - 432.2 / 226.3 ps (ECO stage log)
     - 437.1 / 218.6 ps
   * - Views read-back
     - pass; 1,848 port checks within 1.7 ps (setup of ``apb_pslverr`` at SS)
     - pass, within 1.8 ps
     - pass, within 1.7 ps
   * - Clock tree at SS (own script)
     - skew 32.6 ps, insertion 366.0 to 398.6 ps; FF skew 24.7 ps
     - skew 32.5 ps, 386.7 to 419.3 ps
     - skew 24.0 ps, 405.3 to 429.2 ps
   * - Port registers from the mean arrival at SS, TT, FF; clock slew at TT
     - 12.2, 9.5, 8.6 ps; 47.6 ps
     - the same
     - 5.8, 7.7, 11.0 ps; 49.9 ps
   * - Balance buffers
     - 114 + 189 inserted, 297 in the final netlist; 1 trunk buffer
     - the same
     - 1,716
   * - Hold cells (all; on paths within 30 ps of the worst setup slack)
     - 1,815; 7
     - the same
     - 2,254
   * - Power at TT on the workload at 0.91 ns (estimate)
     - 93.77 mW: macros 48.87, clock 13.12, sequential 18.35, combinational 13.43, leakage 1.23 mW
     - 93.75 mW
     - 85.89 mW: 44.5, 13.3, 15.9, 12.2, 1.2 mW (1.0 ns)
   * - Static IR (estimate, SRAM powers scaled by 1.1)
     - VDD 2.31%, VSS 2.80%
     - the same
     - 2.06%, 2.55% (1.0 GHz powers)
   * - Placed cells, cell area
     - 58,690 (608 spare cells, 467 port buffers), 8,365.2 um2
     - the same
     - 59,097, 8,280.9 um2
   * - Threshold voltage (own script; spare cells not counted)
     - LVT 57,715, RVT 4, SLVT 363 (0.6%); leakage 1.23 mW of the total
     - SLVT 358 (0.6%)
     - SLVT 0.8%
   * - Wire, vias
     - 251,890 um, 517,894
     - the same
     - 250,863 um
   * - DRC
     - pass in the sign-off draw and in seeds 1 to 4 (60 windows each, markers only in the 16 or 17 rules that stock blocks break too)
     - the same
     - pass
   * - Mutants, coverage
     - 29 of 30 (all) and 20 of 20 (control) caught, survivor 15 as before; 100% of 1,256 lines and 983 branches
     - the same
     - the same

Own scripts, all PASS: ``check_fanout.py`` (28 loads at most, on
``u_seq/bank_select_q[0]``), ``check_vt.py``, ``check_floorplan.py``
(outline held, 53.9% at synthesis, 38 complete spare groups, every row
site within 28.5 um of one, 608 spare cells and 457 port buffers FIRM,
10 chains: 122 on ``pclk``, 987 or 988 on ``clk``), ``check_latency.py``
(14 in the RTL and the routed netlist), ``check_scan_shift.py``,
``check_xprop.py`` on the RTL and the routed netlist,
``check_clock_tree.py``, ``check_port_wires.py`` (467 ports, largest 22.2
um on ``prm_data[117]``, whose nearest row is 19.9 um away),
``clock_slew_sweep.py`` and the drop-in check of ``DIEAREA`` and ``PINS``
against release 1.1's fingerprint.

The ``clk`` slew sweep on sign-off's layout and parasitics (hold, setup
and skew in ps, earliest and latest register clock in ps):

.. code-block:: text

   corner  clock_slew_ps  hold_ps  setup_ps  skew_ps  earliest_ps  latest_ps
     slow              0     19.2      16.2     32.6        358.9      391.5
     slow             20     19.2      16.2     32.6        363.7      396.3
     slow             40     19.2      16.2     32.6        368.4      401.0
     slow             60     19.2      16.2     32.6        371.4      404.0
     slow    constraints     19.2      16.2     32.6        366.0      398.6
     fast              0      3.0     191.2     24.7        219.9      244.7
     fast             20      3.0     190.8     24.7        223.7      248.4
     fast             40      3.0     190.6     24.7        226.4      251.1
     fast             60      3.0     190.4     24.7        228.2      252.9
     fast    constraints      3.0     190.4     24.7        223.5      248.2

Path groups
-----------

``make path-groups PATH_GROUPS_STAGE=../eco/6_final
PATH_GROUPS_SPEF=build/flow/results/asap7/mpr/eco/6_final.spef
PATH_GROUPS_SLACK=150`` on the final layout with the flow's extraction,
in ``func`` with ``scan_en`` low: worst +16.2 ps, as sign-off reads it, no
endpoint failing, every endpoint within 150 ps of failing grouped. A first
run with sign-off's SPEF, which divides names with ``|``, left 268 clock
nets whose flat names hold a ``/`` without parasitics (worst +14.9 ps);
``flow/path_groups.tcl`` now refuses such a SPEF, which a run on that SPEF
showed once.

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
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +16.2
     - 0
     - 16
     - ``u_render/g_lane[5].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[5].u_lane/g_half[1].sign9_q[0]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (sign)
     - +27.3
     - 0
     - 16
     - ``u_render/g_lane[5].u_lane/g_half[0].middle8_q[1]`` to ``u_render/g_lane[5].u_lane/g_half[0].sign9_q[0]``
   * - clk
     - input prm_data
     - u_stream beat_data
     - +27.8
     - 0
     - 301
     - ``prm_data[68]`` to ``u_stream/g_beat[1].beat_data[68]``
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - +31.2
     - 0
     - 17
     - ``u_render/u_seq/lane_delay[30]`` to ``u_render/g_lane[1].u_lane/offset3_q[17]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (product)
     - +35.0
     - 0
     - 29
     - ``u_render/g_lane[5].u_lane/g_half[0].middle8_q[1]`` to ``u_render/g_lane[5].u_lane/g_half[0].product9_q[20]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell
     - +37.9
     - 0
     - 3
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +38.3
     - 0
     - 36
     - ``u_render/g_lane[2].u_lane/g_half[0].low8_q[8]`` to ``u_render/g_lane[2].u_lane/g_half[0].product9_q[19]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_1
     - +40.1
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_1``
   * - clk
     - input prm_last
     - u_stream beat_count
     - +42.5
     - 0
     - 1
     - ``prm_last`` to ``u_stream/beat_count[1]``
   * - clk
     - input prm_valid
     - u_stream index_count
     - +43.4
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/index_count[5]``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +49.7
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/framing_count[3]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_2
     - +53.7
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_2``
   * - clk
     - lane edge 10 (shift)
     - lane edge 11 (round)
     - +55.9
     - 0
     - 55
     - ``u_render/g_lane[3].u_lane/shift10_q[0]`` to ``u_render/g_lane[3].u_lane/g_half[0].round11_q[28]``
   * - clk
     - input prm_valid
     - u_stream epoch_count
     - +61.5
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/epoch_count[5]``
   * - clk
     - input prm_valid
     - u_stream write_block
     - +72.6
     - 0
     - 12
     - ``prm_valid`` to ``u_stream/write_block[9]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_3
     - +75.1
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_3``
   * - clk
     - lane edge 3 (delay)
     - output scan_out
     - +84.2
     - 0
     - 2
     - ``u_render/g_lane[7].u_lane/delay3_q[21]`` to ``scan_out[8]``
   * - clk
     - lane edge 10 (sum)
     - lane edge 11 (round)
     - +89.0
     - 0
     - 4
     - ``u_render/g_lane[0].u_lane/g_half[0].sum10_q[0]`` to ``u_render/g_lane[0].u_lane/g_half[0].round11_q[28]``
   * - clk
     - input prm_valid
     - u_stream prm_wr_en
     - +94.5
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/prm_wr_en``
   * - clk
     - input prm_valid
     - u_stream full
     - +95.8
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/full``
   * - clk
     - u_seq edge 5 (offset_bit)
     - u_seq edge 6 (lane_window)
     - +98.7
     - 0
     - 12
     - ``u_render/u_seq/offset_bit5_q[2]`` to ``u_render/u_seq/lane_window[11]``
   * - clk
     - input scan_in
     - lane edge 5 (falling_offset)
     - +100.5
     - 0
     - 1
     - ``scan_in[2]`` to ``u_render/g_lane[2].u_lane/falling_offset5_q[35]``
   * - clk
     - input prm_valid
     - u_stream ready
     - +103.6
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/ready``
   * - clk
     - u_stream beat_data
     - output scan_out
     - +123.9
     - 0
     - 2
     - ``u_stream/g_beat[1].beat_data[60]`` to ``scan_out[7]``
   * - clk
     - lane edge 4 (delay)
     - lane edge 5 (rising_quarter)
     - +126.4
     - 0
     - 2
     - ``u_render/g_lane[2].u_lane/delay4_q[4]`` to ``u_render/g_lane[2].u_lane/rising_quarter5_q[3]``
   * - clk
     - input scan_in
     - lane edge 3 (delay)
     - +127.2
     - 0
     - 1
     - ``scan_in[4]`` to ``u_render/g_lane[2].u_lane/delay3_q[6]``
   * - clk
     - lane edge 10 (sum)
     - lane edge 10 (sum)
     - +136.1
     - 0
     - 4
     - ``u_render/g_lane[5].u_lane/g_half[1].sum10_q[0]`` to ``u_render/g_lane[5].u_lane/g_half[1].sum10_q[28]``
   * - clk
     - lane edge 4 (delay)
     - lane edge 5 (falling_quarter)
     - +137.1
     - 0
     - 2
     - ``u_render/g_lane[2].u_lane/delay4_q[4]`` to ``u_render/g_lane[2].u_lane/falling_quarter5_q[3]``
   * - clk
     - input scan_in
     - u_stream beat_data
     - +137.2
     - 0
     - 2
     - ``scan_in[6]`` to ``u_stream/g_beat[1].beat_data[95]``
   * - clk
     - lane edge 4 (delay)
     - lane edge 5 (quadrant)
     - +137.9
     - 0
     - 1
     - ``u_render/g_lane[2].u_lane/delay4_q[4]`` to ``u_render/g_lane[2].u_lane/quadrant5_q[1]``
   * - clk
     - input prm_epoch
     - u_stream armed
     - +140.1
     - 0
     - 1
     - ``prm_epoch`` to ``u_stream/armed``
   * - clk
     - lane edge 7 (value)
     - lane edge 8 (middle)
     - +141.8
     - 0
     - 1
     - ``u_render/g_lane[3].u_lane/g_half[0].value7_q[14]`` to ``u_render/g_lane[3].u_lane/g_half[0].middle8_q[9]``
   * - clk
     - input rst_n
     - u_core_reset root_n
     - +143.2
     - 0
     - 1
     - ``rst_n`` to ``u_core_reset/root_n``
   * - clk
     - input scan_in
     - u_cdc hold_errors
     - +143.8
     - 0
     - 1
     - ``scan_in[1]`` to ``u_cdc/hold_errors[14]``
   * - clk
     - lane edge 4 (delay)
     - lane edge 5 (falling_offset)
     - +147.9
     - 0
     - 2
     - ``u_render/g_lane[2].u_lane/delay4_q[4]`` to ``u_render/g_lane[2].u_lane/falling_offset5_q[35]``
   * - clk
     - input scan_in
     - u_seq edge 4 (lane_code)
     - +148.0
     - 0
     - 1
     - ``scan_in[7]`` to ``u_render/u_seq/lane_code[125]``
   * - clk
     - lane edge 4 (delay)
     - lane edge 5 (rising_offset)
     - +148.1
     - 0
     - 1
     - ``u_render/g_lane[2].u_lane/delay4_q[4]`` to ``u_render/g_lane[2].u_lane/rising_offset5_q[5]``
   * - clk
     - lane edge 7 (value)
     - lane edge 8 (high)
     - +150.0
     - 0
     - 1
     - ``u_render/g_lane[0].u_lane/g_half[0].value7_q[18]`` to ``u_render/g_lane[0].u_lane/g_half[0].high8_q[9]``

Layout
------

.. image:: ../doc/images/mpr_layout.png
   :alt: Run r19 by unit

The picture is ``make layout-image`` of r19's final layout.
