Integration notes: wide outline
===============================

The tester die for 16-element arrays carries two ``mpr`` instances side by
side in a row, with its geometry engine to their north and its
upconverters to their south, and runs them at 1.0 GHz. These notes give
what that die needs to place, clock, power and time the wide outline. The
tall outline's notes (``doc/integration.rst``) do not apply to it, apart
from the function and the interface, which are release 1.4's.

Placement and pins
------------------

The block is 196.560 x 140.400 um and is placed unmirrored (R0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``prm_*``
     - north
     - M5
   * - ``smp_*``
     - south
     - M5
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - west
     - M6
   * - ``VDD``, ``VSS``
     - over the block
     - M8, M9

- The stream pins lie from 36.9 to 187.9 um along the north edge, over the macro band's channels and its free east part, never over a macro.
- Lane k's 32 sample bits lie under the k-th eighth of the south edge, lane 0 at the west; ``smp_valid`` is at the middle.
- On the west edge the scan and APB pins run from 134.2 um down to 48.5 um, then ``rst_n`` at 43.3 um and ``clk`` at 41.3 um, below the macro band.
- Signals use M1 to M7. M8 and M9 carry the supply pins as a mesh of 1.6 um straps.
- No edge may abut another instance, and instance origins differ by whole bump pitches (43.2 um), so that every instance sees its bumps at the block coordinates of the IR analysis (see Supply). Two instances in a row stand 216.0 um apart (five bump pitches), which leaves a 19.44 um channel. The east instance's west-edge pins (clocks, resets, APB and scan) face that channel, and the die reaches them through it.

Clocks
------

``clk`` runs at 1.0 ns and ``pclk`` at 10 ns, asynchronous to each other.
There is no insertion target: the die balances its ``clk`` tree to this
block's own insertion, which the views' clock reports give
(``mpr_clocks_slow.rpt`` and ``mpr_clocks_fast.rpt``, run r26, release 1.5):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, all registers
     - 8,892
     - 368.0 / 380.8 / 395.9
     - 219.5 / 229.8 / 239.7
   * - ``clk``, port registers
     - 685
     - 371.2 / 380.6 / 392.4
     - 223.5 / 229.5 / 235.9
   * - ``pclk``, all registers
     - 122
     - 115.9 / 117.8 / 120.3
     - 68.6 / 70.2 / 72.5
   * - ``pclk``, port registers
     - 50
     - 117.1 / 118.8 / 120.3
     - 69.7 / 71.0 / 72.4

The figures count from the clock pin, driven as the SDC assumes, midway
between each register's early and late arrival. The ``clk`` pin's load is
5.06 fF at SS and 5.29 fF at FF in the timing models, and ``pclk``'s 5.01 and
5.47 fF. The block's hold stays met for a ``clk`` pin slew from a sharp
edge to 60 ps: +14.5 ps at SS and +3.3 ps at FF at every point
(``scripts/clock_slew_sweep.py``, run r26). Inside the block the ``clk``
trunk runs from the pin at 41.3 um on the west edge straight to the root
point (96, 42) um, below the macro band.

Timing at the boundary
----------------------

Budgets are the time outside the block, counted from the mean clock
arrival at the block's registers. Every input is assumed driven by
BUFx2_ASAP7_75t_L and every output loaded by 10 fF. ``clk`` runs at
1.0 ns in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay
     - Output delay
   * - ``prm_valid``, ``prm_data``, ``prm_last``, ``prm_epoch``, ``rst_n``, ``prm_ready``
     - ``clk``
     - func, shift
     - 450 ps
     - 450 ps
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - func, shift
     -
     - 400 ps
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - func, shift
     - 4500 ps
     - 4500 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - func, shift
     - 4500 ps
     - 4500 ps
   * - ``scan_in[1]`` to ``scan_in[9]``, ``scan_out[1]`` to ``scan_out[9]``
     - ``clk``
     - func
     - 450 ps
     - 450 ps
   * - ``scan_in[1]`` to ``scan_in[9]``, ``scan_out[1]`` to ``scan_out[9]``
     - ``clk``
     - shift
     - 4500 ps
     - 4500 ps

Every minimum delay is 0 ps. In ``shift`` both clocks run at 10 ns and
every port keeps its budget. The timing models count from the clock pin,
and the die signs off its timing flat with ``mpr.v`` and the block's SPEF,
as for the tall outline.

Supply
------

Each rail of each instance is fed on its M9 supply pins by twelve bumps of
the die's array, at a pitch of 43.2 um per rail with pads 16 um across. The
block's IR analysis drew the current at three points along each pad, 7.2 um
apart, at these bump centres in block coordinates:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres x (um)
     - Bump centres y (um)
   * - ``VDD``
     - 32.36, 75.56, 118.76, 161.96
     - 21.56, 64.76, 107.96
   * - ``VSS``
     - 29.16, 72.36, 115.56, 158.76
     - 39.96, 83.16, 126.36

Every centre lies on an M9 supply pin of its own rail, where it crosses an
M8 strap of that rail, and every pad lies on the block.

Power
-----

One instance draws 77.51 mW at TT on the workload run at 1.0 ns (run r26),
of which 41.18 mW is in the SRAMs and 11.05 mW in the clock tree, so two
draw about 155 mW. This is an estimate, since the SRAM views exist only for
the typical corner. The IR analysis took 3 mW per fakeram_256x128, 2 mW per
fakeram_256x64 and 1.5 mW per fakeram7_128x64, also estimates, and with the
feed above the block's own static drop was 1.94% on ``VDD`` and 1.74% on
``VSS``, against the specification's 3% per rail. The drop of the die's
bumps, redistribution and package comes on top, so the die must hold its
share above the bumps to 1.06% of the supply on ``VDD`` and 1.26% on
``VSS``.

Test
----

``scan_en`` high shifts ten chains at up to 100 MHz on both clocks, as in
the tall outline, and must be low in functional use. Every scan flip-flop
has only an inverted output, so a chain inverts once per flip-flop.
``make views OUTLINE=wide`` writes the chains as traced in the final
netlist to ``mpr_chains.rpt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops (r26)
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 122
     - as shifted in
   * - 1 to 9
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 988
     - as shifted in
