Integration notes
=================

The rendering die carries four ``mpr`` instances for a 32-element array.
These notes give what the die needs to know to place, clock, power and
time them. The ports and their behaviour are in the interface
specification.

Placement and pins
------------------

- The stream and epoch ports (``prm_*``) are on the west edge on M6, toward
  the geometry engine. The parameter macros under them block M1 to M4.
- The sample bus (``smp_*``) is on the east edge on M4, toward the
  upconverter. Lane e's 32 bits lie at lane e's row, lane 0 at the north.
- Clocks, resets, APB and scan are on the north edge on M5.
- Signals use M1 to M7. M8 and M9 carry the block's supply pins (``VDD`` and
  ``VSS``) as a mesh of 1.6 um straps at a 10.8 um pitch, to be joined from
  the die's grid above or beside it.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz and ``pclk`` 100 MHz, asynchronous to each other. Both
  enter at the north edge. The block's own tree starts at the ``clk`` pin.
- The four instances stay sample-aligned only while they share one
  ``rst_n`` and one ``prm_epoch``, each reaching every instance in the same
  ``clk`` cycle. ``rst_n`` is a timed synchronous input with the stream's
  450 ps budget, not an asynchronous reset. A reset must last at least four
  edges of its clock.
- A reset of one instance alone loses alignment until the next shared
  reset.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers, which
``signoff`` measures on the layout. Every input is assumed driven by
BUFx2_ASAP7_75t_L and every output loaded by 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``prm_valid``, ``prm_data``, ``prm_last``, ``prm_epoch``, ``rst_n``
     - 450 ps input delay against ``clk``
   * - ``prm_ready``
     - 450 ps output delay against ``clk``
   * - ``smp_valid``, ``smp_data``
     - 400 ps output delay against ``clk``
   * - ``apb_*``, ``presetn``
     - 4.5 ns against ``pclk``

Test
----

``scan_en`` high shifts ten chains at up to 100 MHz on both clocks. Chain 0
(``scan_in[0]`` to ``scan_out[0]``) holds the ``pclk`` flip-flops and
chains 1 to 9 the ``clk`` flip-flops. Every scan flip-flop has only an
inverted output, so a chain inverts once per flip-flop. ``scan_en`` must be
low in functional use.

Power
-----

The SRAM powers used for the block's own IR analysis are 3 mW per
fakeram_256x128, 2 mW per fakeram_256x64 and 1.5 mW per fakeram7_128x64.
These are estimates, as are all timing figures that rest on the fakeram
views, which exist only for the typical corner. The static IR-drop limit of
3% per rail is the block's share: a die that adds its own drop above the
block's supply pins must hold the sum within its own budget.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed block
after the ECO stage:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mpr.gds``
     - layout with fill
   * - ``mpr.lef``
     - abstract, pins on M4 to M6, supply pins on M8 and M9
   * - ``mpr_slow.lib``, ``mpr_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded
   * - ``mpr_slow.spef``, ``mpr_fast.spef``
     - extracted parasitics
   * - ``mpr.v``
     - netlist without physical-only cells
   * - ``mpr.sdc``
     - the block's constraints after the clock tree

The timing models are written from the constraints without
``set_driving_cell``, because the model would otherwise count the port
driver into every arc from that port. The die applies its own drivers.
