r23: wide outline, floorplan, placement and clock tree
======================================================

Run r23 is the wide outline's first pass through placement and the clock
tree, from commits 64493c6 and 35e9d87 (``make cts OUTLINE=wide CORES=8``
in ``build/flow_wide``). The floorplan is the plan's first arrangement: five
macro columns in a band along the north edge, the state macros facing the
rates' parameter macro across channel 2 and the code macros back to back
with the state macros (specification, "Wide outline").

.. code-block:: text

   floorplan: 55981 cells of 7165 um2 and 9 macros of 7063 um2 fill 54.4% of the 192.240 x 136.080 um core (aspect 0.708, wide outline)
   fixed_cells: 8 taps removed from the hold-buffer room
   fixed_cells: 457 port buffers placed, farthest 4.7 um from its pin (prm_data[17])
   fixed_cells: 36 spare groups of 16 cells (576 cells), every row site within 29.2 um of a group (limit 30)

The first placement stopped in detailed placement (DPL-0033): the tap grid
had put eight taps of rows 173 to 187 inside the hold-buffer room of the
lowest state macro, which the placer takes as outside the rows. Each stood
0.6 um from its row's end cap, so the fixed-cell stage now removes such a
tap where an end cap within 2 um covers its row. Release 1.4's floorplan
has no such tap and is unchanged.

.. figure:: ../doc/images/wide_place_r23.png

   Placement by unit: lanes blue, sequencer red, stream green, code
   generator purple, configuration orange. Hold-buffer room at the macro
   pin edges in pink.

.. figure:: ../doc/images/wide_density_r23.png

   Cell area over free area in bins of 10.8 um: below 30%, 50%, 65%, 80%
   and above (pale to dark). No bin is over 80%; channel 2 and the lanes'
   strip are the densest at 65 to 80%.

The density map and the paths below give no cause to try the seven-column
alternative, which was not tried.

Path groups at placement
------------------------

``make path-groups PATH_GROUPS_STAGE=3_place``, the worst path of each
group, on placement estimates at SS. The wide outline is timed at 1.0 ns,
release 1.4 (run r22) at 0.909 ns, so a path of the same delay shows 91 ps
more slack in the wide outline.

.. list-table::
   :header-rows: 1

   * - Group
     - r22, tall, 0.909 ns (ps)
     - r23, wide, 1.0 ns (ps)
   * - Lane-field broadcast: ``u_seq`` edge 2 (``lane_delay``) to lane edge 3 (``offset``)
     - +21.7
     - +54.0
   * - Phase advance: ``u_seq`` edge 4 (``lane_carrier``) to lane edge 5
     - +147.5
     - over +251
   * - State write-back: ``u_seq`` ``writeback_bank_q`` to the SRAM gate enables
     - +400.0
     - +580.0
   * - SRAM gate enables from ``u_seq`` ``read_q``
     - +447.9
     - +591.5
   * - SRAM gate enables from ``u_codegen`` ``write``
     - +520.4
     - +638.9
   * - Stream inputs: ``prm_valid`` to ``u_stream`` ``write_block``
     - +65.3
     - +83.2
   * - Stream inputs: ``prm_valid`` to ``u_stream`` ``index_count``
     - +32.5
     - +99.8
   * - Lane outputs: lane edge 13 to ``smp_data``
     - over +160
     - over +251

The lane-field broadcast is the one group whose delay grew, by about 59 ps,
since the lanes' first stages now spread along the south edge under the
band. Every other group named in the design review's W3 is as short as in
release 1.4 or shorter.

Clock tree
----------

The first tree missed the clock plan's insertion. The tree builder roots
both trees at the centre of all sinks, which lay at (97, 70) um, in channel
2 inside the band, and the gate copies at release 1.4's 50 um and 6
registers left a lane's first stages in one copy both in channel 1 and
under the band. That branch zig-zagged between (46, 80) and (66, 52) and
was the latest of the tree, and every other group was padded up to it:

.. code-block:: text

   clock_trunk: clkbuf_0_clk moved onto delaynet_29_clk
   clock_balance: tree stage, before, 255 groups, group means 342.7 to 510.8 ps, sinks 342.6 to 512.8 ps
   clock_balance: tree stage, after 140 buffers (80 on shared nets) in 10 rounds, 255 groups, group means 498.2 to 522.5 ps, sinks 496.6 to 527.5 ps

The second tree moves both roots to the outline's root point (96, 42) um,
the centre of the sequencer and the lanes below the band, with the trunk
straight from the ``clk`` pin, now at 41.3 um on the west edge, and splits
the gate copies to 30 um and 4 registers:

.. code-block:: text

   clock_trunk: clkbuf_0_clk, clkbuf_regs_0_clk moved to (96.0, 42.0) um, 2 trunk buffers spread from the pin
   clock_balance: tree stage, before, 352 groups, group means 311.8 to 410.5 ps, sinks 311.7 to 415.5 ps
   clock_balance: tree stage, after 162 buffers (55 on shared nets) in 6 rounds, 352 groups, group means 398.6 to 423.0 ps, sinks 397.9 to 423.6 ps
   clock_balance: global routes, after 156 buffers (70 on shared nets) in 5 rounds, 361 groups, group means 422.7 to 455.9 ps, sinks 421.6 to 455.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r22, tall
     - r23 first tree
     - r23 second tree
   * - Groups, tree stage after balance (ps)
     - 409.4 to 435.2
     - 498.2 to 522.5
     - 398.6 to 423.0
   * - Groups, global routes after balance (ps)
     - 425.0 to 454.7
     - not run
     - 422.7 to 455.9
   * - Setup at SS, ``clk`` (ps)
     - not compared
     - +22.9 at the tree stage
     - +29.0 at the tree stage, +16.9 on the global routes
   * - Hold at FF, ``clk`` (ps)
     - not compared
     - +5.1 at the tree stage
     - +5.0 on the global routes
   * - Global route overflow
     - 0
     - not run
     - 0

Setup is judged with ``scan_en`` held low, as ``func`` signs it off; with
``scan_en`` free the flow's report also shows the shift path into the
APB's clock gate (``path delay``, -16.9 ps), as release 1.4's does.
