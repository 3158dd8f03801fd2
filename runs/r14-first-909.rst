r14: the folded RTL at 909 ps, first look
=========================================

Run r14 is the first run of the 1.1 GHz grade. It took the sources with
release 1.2's change folded in (commit 9e73e84), unchanged in every other
way, with ``clk`` at 909 ps in the constraints and in synthesis, and
release 1.2's flow: the same outline, macro places, pins, scan, clock
gates, OCV derates and uncertainty. It was built from an empty build
folder through placement (``make place``, 8 threads, 16 min), then the
tree stage and global routing, to see where the 91 ps go. It was not
routed.

The tables below are written by ``scripts/path_groups.py`` from the
endpoints within 60 ps of failing at SS (``make path-groups``), worst
group first, twelve groups at most. "Failing" counts endpoints below 0 ps,
"Listed" those below 60 ps. Groups are named by the edge that the RTL
gives a register (``rtl/*.sv``), by port, or by register name. Every
group is timed in ``func`` with ``scan_en`` held low, as sign-off times it.

Placement
---------

Ideal clocks, placement parasitics: worst -2.5 ps, 2 endpoints failing, 36
listed. Only the stream's input logic and the multiply come near.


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
     - input prm_valid
     - u_stream write_block
     - -2.5
     - 2
     - 12
     - ``prm_valid`` to ``u_stream/write_block[0]``
   * - clk
     - input prm_valid
     - u_stream index_count
     - +11.4
     - 0
     - 6
     - ``prm_valid`` to ``u_stream/index_count[3]``
   * - clk
     - input prm_valid
     - u_stream ready
     - +37.0
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/ready``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +37.0
     - 0
     - 4
     - ``prm_valid`` to ``u_stream/framing_count[6]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +46.3
     - 0
     - 4
     - ``u_render/g_lane[6].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[6].u_lane/g_half[1].sign9_q[1]``
   * - clk
     - input prm_valid
     - u_stream epoch_count
     - +47.6
     - 0
     - 6
     - ``prm_valid`` to ``u_stream/epoch_count[0]``
   * - clk
     - u_seq edge 2 (lane_gain)
     - output scan_out
     - +47.9
     - 0
     - 1
     - ``u_render/u_seq/lane_gain[17]`` to ``scan_out[8]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +55.0
     - 0
     - 2
     - ``u_render/g_lane[7].u_lane/g_half[0].low8_q[6]`` to ``u_render/g_lane[7].u_lane/g_half[0].product9_q[18]``

The worst path runs from ``prm_valid`` through seven gates (an OR5x1 of
91 ps among them) to ``u_stream/write_block[0]``, the mux behind
``record_taken`` that selects the block of the arriving or the held record.

Tree stage
----------

Propagated clocks on release 1.2's tree (placement parasitics, after the
stage's repair): worst -3.6 ps, 1 failing, 110 listed.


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
     - input prm_data
     - u_stream write_block
     - -3.6
     - 1
     - 8
     - ``prm_data[122]`` to ``u_stream/write_block[1]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell
     - +4.3
     - 0
     - 3
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell``
   * - clk
     - input prm_last
     - u_stream write_block
     - +7.4
     - 0
     - 4
     - ``prm_last`` to ``u_stream/write_block[0]``
   * - clk
     - input prm_data
     - u_stream beat_data
     - +11.5
     - 0
     - 25
     - ``prm_data[63]`` to ``u_stream/g_beat[1].beat_data[63]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +16.7
     - 0
     - 6
     - ``u_render/g_lane[6].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[6].u_lane/g_half[1].sign9_q[1]``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +17.6
     - 0
     - 7
     - ``prm_valid`` to ``u_stream/framing_count[6]``
   * - clk
     - input prm_last
     - u_stream index_count
     - +19.3
     - 0
     - 6
     - ``prm_last`` to ``u_stream/index_count[3]``
   * - clk
     - input prm_last
     - u_stream epoch_count
     - +20.2
     - 0
     - 8
     - ``prm_last`` to ``u_stream/epoch_count[0]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_1
     - +24.9
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_1``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +25.3
     - 0
     - 13
     - ``u_render/g_lane[7].u_lane/g_half[1].low8_q[8]`` to ``u_render/g_lane[7].u_lane/g_half[1].product9_q[20]``
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - +29.1
     - 0
     - 8
     - ``u_render/u_seq/lane_delay[67]`` to ``u_render/g_lane[3].u_lane/offset3_q[17]``
   * - clk
     - lane edge 10 (shift)
     - lane edge 11 (round)
     - +30.0
     - 0
     - 9
     - ``u_render/g_lane[6].u_lane/shift10_q[24]`` to ``u_render/g_lane[6].u_lane/g_half[1].round11_q[28]``

Global routes
-------------

After the stage's clock balance and repair, on the global routes: ``clk``
worst -3.1 ps, 1 failing, 175 listed. The flow's own report reads -16.0 ps,
on ``scan_en`` to ``pclk`` registers under the 909 ps crossing bound. The
flow times ``scan_en`` with a 200 ps budget so that its tree is repaired,
but both sign-off modes hold it constant, so that path is not in the table.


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
     - input prm_data
     - u_stream beat_data
     - -3.1
     - 1
     - 31
     - ``prm_data[124]`` to ``u_stream/g_beat[2].beat_data[124]``
   * - clk
     - input prm_data
     - u_stream write_block
     - +8.6
     - 0
     - 8
     - ``prm_data[121]`` to ``u_stream/write_block[10]``
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - +10.1
     - 0
     - 19
     - ``u_render/u_seq/lane_delay[24]`` to ``u_render/g_lane[1].u_lane/offset3_q[17]``
   * - clk
     - input prm_last
     - u_stream epoch_count
     - +10.9
     - 0
     - 8
     - ``prm_last`` to ``u_stream/epoch_count[0]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +11.3
     - 0
     - 14
     - ``u_render/g_lane[7].u_lane/g_half[1].low8_q[8]`` to ``u_render/g_lane[7].u_lane/g_half[1].product9_q[20]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (product)
     - +13.5
     - 0
     - 8
     - ``u_render/g_lane[4].u_lane/g_half[0].middle8_q[0]`` to ``u_render/g_lane[4].u_lane/g_half[0].product9_q[19]``
   * - clk
     - input prm_last
     - u_stream index_count
     - +16.1
     - 0
     - 6
     - ``prm_last`` to ``u_stream/index_count[6]``
   * - clk
     - lane edge 10 (shift)
     - lane edge 11 (round)
     - +18.1
     - 0
     - 33
     - ``u_render/g_lane[6].u_lane/shift10_q[25]`` to ``u_render/g_lane[6].u_lane/g_half[1].round11_q[28]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_1
     - +18.3
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_1``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +18.4
     - 0
     - 6
     - ``u_render/g_lane[7].u_lane/g_half[0].low8_q[6]`` to ``u_render/g_lane[7].u_lane/g_half[0].sign9_q[1]``
   * - clk
     - input scan_in
     - u_stream/u_leaf rst_n
     - +19.3
     - 0
     - 1
     - ``scan_in[2]`` to ``u_stream/u_leaf/rst_n[7]``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +19.4
     - 0
     - 5
     - ``prm_valid`` to ``u_stream/framing_count[3]``

Release 1.2's layout at 909 ps
------------------------------

To see what routing and extraction add, release 1.2's signed-off layout
(run r13) was timed at 909 ps on its sign-off SPEF at SS, with abb72c4's
constraints and only the period and the crossing bound changed: worst
-66.5 ps, TNS -1,136 ps, 31 failing, 112 listed. That layout was repaired
for 1.0 ns, so it shows the losses that the flow did not yet have to fight.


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
     - input prm_data
     - u_stream write_block
     - -66.5
     - 12
     - 12
     - ``prm_data[123]`` to ``u_stream/write_block[2]``
   * - clk
     - input prm_data
     - u_stream ready
     - -50.1
     - 1
     - 1
     - ``prm_data[123]`` to ``u_stream/ready``
   * - clk
     - input prm_data
     - u_stream prm_wr_en
     - -39.6
     - 1
     - 1
     - ``prm_data[123]`` to ``u_stream/prm_wr_en``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell
     - -39.0
     - 1
     - 3
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell``
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - -31.3
     - 8
     - 16
     - ``u_render/u_seq/lane_delay[68]`` to ``u_render/g_lane[3].u_lane/offset3_q[18]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_1
     - -30.9
     - 1
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_1``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_2
     - -25.0
     - 1
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_2``
   * - clk
     - input prm_data
     - u_stream full
     - -18.0
     - 1
     - 1
     - ``prm_data[123]`` to ``u_stream/full``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - -16.5
     - 2
     - 10
     - ``u_render/g_lane[0].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[0].u_lane/g_half[1].sign9_q[0]``
   * - clk
     - input prm_last
     - u_stream epoch_count
     - -9.9
     - 3
     - 8
     - ``prm_last`` to ``u_stream/epoch_count[7]``
   * - clk
     - input prm_valid
     - u_stream index_count
     - +2.6
     - 0
     - 6
     - ``prm_valid`` to ``u_stream/index_count[6]``
   * - clk
     - lane edge 10 (shift)
     - lane edge 11 (round)
     - +5.6
     - 0
     - 11
     - ``u_render/g_lane[0].u_lane/shift10_q[24]`` to ``u_render/g_lane[0].u_lane/g_half[1].round11_q[25]``

Three causes stand out in the paths:

- Hold cells on setup paths. ``prm_data[123]`` reaches ``write_block`` through
  an HB4xp67 of 117 ps, put on the shared input net by the input hold
  repair with its 35 ps of extra margin. ``lane_delay[68]`` reaches the
  lane's ``offset3_q[18]`` (edge 2 to edge 3, the 1540 x D shift-add)
  through an HB4xp67 of 84 ps, put there for a short path from the same
  register.
- No common clock path between the register tree and the gate tree. The
  tree builder roots the flip-flops' tree (``clkbuf_regs_0_clk``, behind
  two delay buffers) and the clock gates' tree (``clkbuf_0_clk``) both at
  the ``clk`` port, so a path from an ungated register to a gated one
  shares no clock cell: the ``offset3_q`` path has 0.0 ps of CRPR on an
  insertion of 443 and 385 ps at its two ends. Within the register tree
  the common path ends at ``clkbuf_0_clk_regs`` (170 ps at SS).
- Input paths pay OCV on the whole insertion. Input delays count from the
  registers' mean arrival, and the reference clock path gets no CRPR, so
  an input path loses about 10% of the insertion (about 39 ps) whatever the
  tree.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14, tree stage
     - r14, global routes
     - Release 1.2 (r13), sign-off
   * - Group means before balance (ps, SS)
     - 331.1 to 425.1
     - 416.5 to 485.5
     -
   * - Group means after balance (ps, SS)
     - 413.1 to 431.5
     - 473.6 to 494.3
     -
   * - Balance buffers added
     - 835
     - 753
     - 1,716
   * - Port registers' mean ``clk`` arrival (ps, SS / FF)
     -
     -
     - 386.4 / 227.5
   * - Common path of two trees
     - the ``clk`` port
     - the ``clk`` port
     - the ``clk`` port

Before balancing, the earliest groups on the placement estimates are clock
gates at depth 4 (331 to 367 ps at their registers) and the latest are
ungated leaves in the north-east (up to 425 ps), so the spread comes from
the tree's geometry and depth, not from the gates alone.

Power and IR
------------

No power or IR figure was taken on r14. Release 1.2 drew 85.9 mW at TT on
the workload with VDD and VSS drops of 2.06% and 2.55% (run r13,
estimates). Dynamic power scales with the clock, so the grade is expected
near 94 mW and VSS near 2.8% of the 3% limit, an estimate by scaling
alone, to be checked on the first routed run.

What was not run
----------------

Detailed routing, extraction, sign-off and the own scripts were not run on
r14. The IR figure above is a scaled estimate, not an analysis.
