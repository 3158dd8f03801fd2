r17: the fanout fixes to global routing
=======================================

Run r17 (commit fc5c991) is r16's flow on the RTL whose register fanout
fits the 32-load rule at the 909 ps synthesis (commit 95604b3: two reset
copies for each accumulator half, four copies of the C/A shift registers,
three wave-table index copies for each quarter). It was built from an empty
build folder to global routing on 4 threads, with ``make fanout`` on the
synthesized and the stitched placed netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Largest register fanout (synthesis, placement)
     - 34 (CI check failed)
     - 27, 28
   * - Tree stage, balance buffers, trunk buffers
     - 164, 0
     - 114 (32 on shared nets), 1
   * - Tree stage, mean register arrival (ps, against 422.7)
     - 419.4
     - 412.1
   * - Tree stage, setup (ps)
     - +0.7
     - -5.6
   * - Global routes, balance buffers
     - 179
     - 189 (65 on shared nets)
   * - Global routes, setup ``clk`` / hold (ps)
     - +16.1 / +5.0
     - +19.7 / +5.0
   * - Global routes, mean arrival of the ``clk`` registers, fitted RC (ps, SS / FF)
     - 439.3 / 260.4
     - 418.9 / 251.8
   * - Overflow
     - 0
     - 0

Against release 1.2's 443.4 / 253.8 ps on the same measure, r17's tree
would put the ``clk`` registers about 24.5 ps early at SS and 2 ps at FF.
In r16 this measure on the global routes matched sign-off's change to
within 1.1 ps, so r17 would miss the die's 10 ps at SS. The trunk padding
at the tree stage stopped within its 12 ps tolerance (412.1 against 422.7
ps), and the global routes widened the gap. A fix must set the insertion
where it is measured best, on the extracted layout, and SS and FF move by
different amounts for one buffer, so the next change trims the trunk's
cells by threshold voltage in the ECO stage, which moves SS about three
times as far as FF and touches no wire, and pads ``pclk`` the same way.

r17 was not routed.

