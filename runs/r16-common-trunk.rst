r16: a common clock trunk
=========================

Run r16 (commit d42981d) is run r15 with a common trunk. Release 1.2's tree
gave the flip-flops (``clkbuf_regs_0_clk``, behind two delay buffers from the
north pin) and the clock gates (``clkbuf_0_clk``) trees of their own from
the ``clk`` port, so a path from an ungated register to a gated one shared
no clock cell. ``flow/clock_trunk.tcl`` moves the gate tree's root onto
the end of the register tree's trunk, and after the balance it adds
BUFx12 beside the pin until the tree stage's mean register arrival is
within 12 ps of release 1.2's tree on the same placement (422.7 ps), so
that the die keeps its insertion. On r14's placement the trunk gave the
edge 2 to edge 3 path into lane 3 (``lane_delay`` to ``offset3_q[18]``)
14.4 ps of CRPR, where it had none.

The run started from r15's synthesis, floorplan and placement, copied into
its own build folder: their inputs are the same in both commits, so make
restarted at the tree stage.

Results to global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r15
     - r16
   * - Tree stage, group means before balance (ps, SS)
     - 333.7 to 417.5
     - 304.0 to 420.0
   * - Tree stage, balance buffers
     - 139 (68 on shared nets)
     - 164 (65 on shared nets), no trunk buffer needed (mean 419.4 ps)
   * - Tree stage, setup / hold (ps)
     - +0.3 / +5.0
     - +0.7 / +5.0
   * - Global routes, balance buffers
     - 146 (46 on shared nets)
     - 179 (81 on shared nets)
   * - Global routes, group means (ps, SS)
     - 436.0 to 460.6
     - 458.8 to 483.8
   * - Global routes, setup ``clk`` / hold (ps)
     - +10.3 / +5.1
     - +16.1 / +5.0
   * - Hold cells (all, within 30 ps of the worst setup)
     - 1,774, 2
     - 1,942, 4
   * - Mean arrival of the 8,468 ``clk`` registers, global routes, fitted RC (ps, SS / FF)
     - 419.7 / 244.1
     - 439.3 / 260.4
   * - Overflow
     - 0
     - 0

Release 1.2's global routes give 443.4 / 253.8 ps on the same measure, and
its port registers' mean arrival at sign-off was 386.4 / 227.5 ps. By that
offset, r15's tree would land about 24 ps early at SS, outside the 10 ps
that the die allows, and r16's within 5 ps at SS and 7 ps at FF. These are
predictions from the global routes, to be checked on the routed views.

Path groups on the global routes (``make path-groups
PATH_GROUPS_STAGE=5_1_grt``, fitted RC, ``func`` with ``scan_en`` low):
worst +16.1 ps, no endpoint failing, 73 within 60 ps.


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
     - u_stream index_count
     - +16.1
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/index_count[5]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (sign)
     - +17.1
     - 0
     - 4
     - ``u_render/g_lane[7].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[7].u_lane/g_half[1].sign9_q[1]``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (sign)
     - +21.6
     - 0
     - 2
     - ``u_render/g_lane[6].u_lane/g_half[1].middle8_q[0]`` to ``u_render/g_lane[6].u_lane/g_half[1].sign9_q[1]``
   * - clk
     - lane edge 8 (low)
     - lane edge 9 (product)
     - +23.4
     - 0
     - 5
     - ``u_render/g_lane[7].u_lane/g_half[1].low8_q[6]`` to ``u_render/g_lane[7].u_lane/g_half[1].product9_q[18]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell
     - +24.3
     - 0
     - 3
     - ``prm_valid`` to ``u_stream/g_beat[2].u_gate/u_cell``
   * - clk
     - lane edge 8 (middle)
     - lane edge 9 (product)
     - +27.7
     - 0
     - 2
     - ``u_render/g_lane[6].u_lane/g_half[1].middle8_q[0]`` to ``u_render/g_lane[6].u_lane/g_half[1].product9_q[19]``
   * - clk
     - input prm_data
     - u_stream beat_data
     - +28.5
     - 0
     - 8
     - ``prm_data[32]`` to ``u_stream/g_beat[1].beat_data[32]``
   * - clk
     - input prm_valid
     - u_stream epoch_count
     - +31.1
     - 0
     - 8
     - ``prm_valid`` to ``u_stream/epoch_count[3]``
   * - clk
     - input prm_valid
     - u_stream write_block
     - +32.2
     - 0
     - 12
     - ``prm_valid`` to ``u_stream/write_block[8]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_1
     - +32.4
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_1``
   * - clk
     - u_seq edge 2 (lane_delay)
     - lane edge 3 (offset)
     - +36.4
     - 0
     - 7
     - ``u_render/u_seq/lane_delay[9]`` to ``u_render/g_lane[0].u_lane/offset3_q[18]``
   * - clk
     - input prm_valid
     - u_stream framing_count
     - +41.8
     - 0
     - 6
     - ``prm_valid`` to ``u_stream/framing_count[3]``
   * - clk
     - input prm_valid
     - u_stream/g_beat.u_gate u_cell_3
     - +41.8
     - 0
     - 1
     - ``prm_valid`` to ``u_stream/g_beat[1].u_gate/u_cell_3``
   * - clk
     - input prm_last
     - u_stream beat_count
     - +42.4
     - 0
     - 1
     - ``prm_last`` to ``u_stream/beat_count[1]``

Routing and sign-off before the ECO stage
-----------------------------------------

.. image:: ../doc/images/mpr_layout_r16.png
   :alt: Run r16 by unit

Run r16, routed, before its ECO stage, drawn by ``flow/layout_image.py``.
The macros, pins and spare-cell groups stand where release 1.2 has them;
the cells were placed anew at 909 ps.

Detailed routing took 2 h 24 min on 6 threads, beside r15's on 8, to 0
violations. The final report on the flow's extraction read setup +3.4 ps at
SS and hold -3.9 ps at FF. The worst setup path was ``prm_data[32]`` to
``u_stream/g_beat[1].beat_data[32]``: the port buffer, an HB4xp67 of 191.6
ps that the input hold repair put on this single-load branch, and one
buffer, against a capture clock 49.6 ps earlier than the budgets' mean
arrival with OCV.

The routed layout before the ECO stage (``base/6_final``) was then judged
by ``signoff run signoff/mpr_1g1.toml --only
parasitics,corners,slack,clocks,electrical,power,ir`` (6 threads, output
``build/signoff/base_partial``), and power and IR again once the power
window had been scaled to the 909 ps run (``--only power,ir``, output
``build/signoff/base_power``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r16 before its ECO stage, 909 ps
     - Release 1.2 (r13), 1.0 ns
   * - Setup at SS (``func``)
     - +6.2 ps
     - +24.5 ps
   * - Hold at SS, TT, FF
     - +7.4, +4.3, -3.9 ps (one scan path, ``gain6_q[1]`` to ``falling_offset5_q[15]/SI`` of another lane)
     - +5.2, +5.0, +3.0 ps
   * - ``clk`` mean arrival, SS / TT / FF
     - 409.8 / 305.0 / 245.1 ps
     - 413.5 / 301.4 / 237.4 ps
   * - ``pclk`` mean arrival, SS / TT / FF
     - 127.0 / 92.8 / 73.4 ps
     - 142.6 / 104.5 / 82.7 ps
   * - Clock skew, port skew, clock slew at TT
     - 38.2 ps, 18.0 ps, 34.9 ps
     - 24.0 ps, 11.0 ps, 49.9 ps
   * - Slew
     - 16 to 27 pins over 320 ps (up to 347 ps), on the ``scan_en`` net of one lane half
     - none over
   * - Power, IR (``base_power``)
     - 92.3 mW at TT with the workload at 0.91 ns (macros 48.9, clock 12.8, sequential 17.4, combinational 13.3, leakage 1.2 mW); VDD 2.23%, VSS 2.76% with the SRAM powers scaled by 1.1 (estimates)
     - 85.9 mW (macros 44.5, clock 13.3, sequential 15.9, combinational 12.2, leakage 1.2 mW), VDD 2.06%, VSS 2.55% (estimates)

Sign-off's ``clk`` mean arrival moved by -3.7 ps at SS and +7.7 ps at FF
against release 1.2's, as the global routes had predicted (-4.1 and +6.6
ps). On that measure the port registers' mean stays within the die's 10
ps at both corners, but the views, which give that mean directly, were not
written for r16. ``pclk`` arrives 15.6 ps earlier at SS and 9.3 ps at FF,
outside the 10 ps at SS: the trunk and its padding were built for ``clk``
only, and the ``pclk`` tree took what its new placement gave.

The ECO stage then balanced the clock groups on its extraction by 285
threshold-voltage swaps (422.8 to 457.0 ps before, 432.6 to 449.2 ps after)
and repaired hold to +3.6 ps, but the swaps left setup at -6.6 ps, and 27
slew, capacitance or fanout misses went to buffer repair and the
incremental router. That router works through the whole die, and the run
was stopped with the session, so r16 has no ECO database and was not
signed off in full.

r16 was built from commit d42981d, whose RTL fails the 32-load rule at
909 ps (34 loads on a lane reset copy and on ``g2_q[9]``). Commit 95604b3
fixes that in the RTL, so r16's layout cannot be released as it is.

Trial: the trunk's cells by threshold voltage
---------------------------------------------

To see whether the insertion can be set on the extracted layout without
touching a wire, the trunk's cells of r16's routed layout were swapped
from LVT to RVT one after another, in sessions with one corner loaded, on
the flow's extraction (mean arrival of the ``clk`` registers, ps):

.. list-table::
   :header-rows: 1

   * - Swapped to RVT (cumulative)
     - SS
     - FF
   * - none
     - 438.8
     - 261.7
   * - ``delaybuf_21_clk``
     - 447.7
     - 264.5
   * - ``delaybuf_22_clk``
     - 456.2
     - 267.3
   * - ``clkbuf_regs_0_clk``
     - 457.8
     - 267.8
   * - ``clkbuf_0_clk_regs``
     - 459.6
     - 268.3
   * - ``clkbuf_0_clk`` (the gate tree's root)
     - 465.3
     - 270.2

The trunk gives up to 26.5 ps at SS for 8.5 ps at FF, about three to one,
and the two delay buffers alone give 17.4 and 5.6 ps. That would bring
r17's predicted clk arrival (24.5 ps early at SS, 2 ps at FF) to about 7
ps early and 4 ps late, both within the die's 10 ps. ``pclk`` has its own
trunk, which no swap above touches. Nothing of this trial is in the flow
yet.

