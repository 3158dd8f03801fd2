Integration notes
=================

The rendering die carries four ``mpr`` instances for a 32-element array.
These notes give what the die needs to know to place, clock, power and
time them. The ports and their behaviour are in the interface
specification. Figures name the run whose layout gave them.
``scripts/check_views.py`` reads the pin and budget tables below and
holds the hand-off views to them, so the tables keep their columns.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``prm_*``
     - west
     - M6
   * - ``smp_*``
     - east
     - M4
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - north
     - M5
   * - ``VDD``, ``VSS``
     - over the block
     - M8, M9

- The stream and epoch ports face the geometry engine. The parameter macros under them block M1 to M4.
- The sample bus faces the upconverter. Lane e's 32 bits lie at lane e's row, lane 0 at the north.
- Signals use M1 to M7. M8 and M9 carry the block's supply pins as a mesh of 1.6 um straps.
- The abstract obstructs M1 to M9 over the whole block except a strip 2.1 um high along the south edge, which holds no shape of the block. Die wiring crosses the block only in that strip.
- The block is placed unmirrored (R0), so that its pins face the geometry engine, the upconverter and the APB and clock trunk, and its supply pins meet the bumps below.
- Every later release is a drop-in for release 1.1's outline and pins, supply pins included. ``make own-dropin`` holds the final DEF's ``DIEAREA`` statement and ``PINS`` section to ``runs/release_1_1.fingerprint`` and fails on any difference, a pin moved by one track among them. The final DEFs of releases 1.1 and 1.2 from run r13's build pass it.

Four instances side by side
---------------------------

The supply feed below fixes where an instance may stand. The block's IR
analysis fed it from a bump array that repeats every 43.2 um for each
rail. For every instance to see its bumps at the same block coordinates,
instance origins must differ by whole multiples of 43.2 um in both
directions.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Instance pitch
     - Channel between instances
     - Facing edges
   * - east to west (a row)
     - 172.8 um (4 bump pitches)
     - 31.1 um
     - east (``smp_*``, M4) toward the next instance's west (``prm_*``, M6)
   * - north to south (a column)
     - 216.0 um (5 bump pitches)
     - 19.4 um
     - south (no pins) toward the next instance's north (M5)

- No edge may abut another instance. The west, east and north edges carry pins that need the channel to reach their trunk, and the bump grid leaves a channel anyway.
- A column is the better choice. Every instance then keeps its west edge toward the geometry engine and its east edge toward the upconverter, and the channels carry only the north edge's 106 pins (clocks, resets, APB and scan). In a row, the middle instances' stream and sample buses, 132 and 257 wires, must pass through the 31.1 um channels.
- The block keeps its cells 2.16 um inside its outline, so the channel widths need no further halo.

Clocks
------

``clk`` is 1.0 GHz in releases 1.0 to 1.2 (1.1 GHz in the grade below)
and ``pclk`` 100 MHz, asynchronous to each other. Both
enter at the north edge, and each has its own tree inside the block from
its pin. The die balances its own trees to the insertion delays below.

- Each register's latency is taken from the clock pin, midway between its early and late arrival, with the corner's derates.
- The pin sees the slew that BUFx2_ASAP7_75t_L gives on the pin's net, as in sign-off: 90 ps rising on ``clk`` and 52 ps on ``pclk`` at SS, 44 ps and 27 ps at FF (run r12). A sharper edge shortens the tree, by 17 ps on ``clk`` at SS for an ideal one (run r04). The die's own edge is covered under `Clock edge at the pin`_.
- Port registers are the flip-flops that a functional port reaches or that reach one, scan ports aside.
- ``make views`` writes these figures to ``mpr_clocks_slow.rpt`` and ``mpr_clocks_fast.rpt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``clk``
     - SS
     - all 8,468
     - 377.2
     - 385.4
     - 401.1
   * - ``clk``
     - SS
     - 685 port registers
     - 381.4
     - 386.4
     - 391.3
   * - ``clk``
     - FF
     - all 8,468
     - 219.7
     - 226.4
     - 243.1
   * - ``clk``
     - FF
     - 685 port registers
     - 223.1
     - 227.5
     - 238.0
   * - ``pclk``
     - SS
     - all 122
     - 122.8
     - 124.6
     - 126.8
   * - ``pclk``
     - SS
     - 50 port registers
     - 122.8
     - 124.9
     - 126.8
   * - ``pclk``
     - FF
     - all 122
     - 73.2
     - 74.8
     - 76.9
   * - ``pclk``
     - FF
     - 50 port registers
     - 73.3
     - 74.8
     - 76.0

These are the release run's figures (run r12, release 1.1, after its ECO
stage), as ``make views`` wrote them to ``mpr_clocks_slow.rpt`` and
``mpr_clocks_fast.rpt``. The nine SRAM clock pins are not registers and
are left out; they lie within the registers' spread (411.7 to 418.1 ps
at SS against the registers' 405.3 to 429.2 ps, both as
``scripts/check_clock_tree.py`` measures them, which counts from the clock
port's assumed driver and so reads later than the table). The 76 spare
flip-flops and 38 spare clock gates have their clock pins tied low and
are reached by no clock.

Clock edge at the pin
---------------------

Sign-off drives ``clk`` from the assumed BUFx2, while the die drives it from
its own tree with its own edge. ``scripts/clock_slew_sweep.py`` times the
routed block with its extracted parasitics in ``func`` mode with the
``clk`` pin's transition set from 0 to 60 ps (the specification's clock
slew limit) in place of the driver. Run r12, release 1.1:

.. list-table::
   :header-rows: 1

   * - ``clk`` slew at the pin (ps)
     - Hold at SS (ps)
     - Setup at SS (ps)
     - Skew at SS (ps)
     - Hold at FF (ps)
     - Setup at FF (ps)
     - Skew at FF (ps)
   * - 0
     - +8.4
     - +30.7
     - 24.0
     - +3.0
     - +245.7
     - 23.4
   * - 20
     - +9.4
     - +30.1
     - 24.0
     - +3.0
     - +246.7
     - 23.4
   * - 40
     - +9.2
     - +29.7
     - 24.0
     - +3.0
     - +246.6
     - 23.4
   * - 60
     - +10.0
     - +29.3
     - 24.0
     - +3.0
     - +247.2
     - 23.4
   * - assumed BUFx2 (90 ps at SS, 44 ps at FF)
     - +5.2
     - +24.5
     - 24.0
     - +3.0
     - +244.2
     - 23.4

The 10, 30 and 50 ps points lie between their neighbours. The block's
timing holds for any ``clk`` transition at the pin from 0 to 60 ps. Hold
at FF stays at +3.0 ps at every point, on a path between two lanes' scan
flip-flops, so the block keeps its hold margin of 5 ps in the flow. The
slew changes the tree's insertion delay (361.1 to 373.2 ps earliest at
SS), not its skew, and the die's tree must count that insertion in.

Resets and alignment
--------------------

- ``rst_n`` and ``presetn`` are synchronous, active low, and sampled by one root register each. Each must be held low for at least four edges of its clock.
- At power-on, ``rst_n`` must stay low until ``presetn`` has been low for four ``pclk`` edges, so that the configuration sender is defined before the core leaves reset.
- The four instances stay sample-aligned only while one ``rst_n`` and one ``prm_epoch`` reach every instance in the same ``clk`` cycle. Each comes from one register on the die and is timed to all four instances as one synchronous path with the stream's budget, and the four ``clk`` pins hang on one balanced die tree, with the block's mean insertion delay counted in. An instance that samples either one cycle later than the others stays out of alignment until the next shared reset.
- A reset of one instance alone loses its alignment until the next shared reset.

Timing at the boundary
----------------------

Budgets are the time outside the block, counted from the mean clock
arrival at the block's registers. Every input is assumed driven by
BUFx2_ASAP7_75t_L and every output loaded by 10 fF.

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
``scan_en`` is high, and in ``func`` it is low.

The timing models count from the clock pin. At the die, a budget becomes
an input delay of the budget plus the mean insertion delay of the port's
clock, and an output delay of the budget less that mean.

The models are nominal within their corner, and the die must allow for
what they leave out:

- OpenSTA sets the derates aside while it writes a model, so the block's 5% OCV is not in it. In run r12 the derates took up to 39 ps of setup slack and 34 ps of hold slack from a port at SS, and 23 ps and 20 ps at FF.
- A model holds one clock-to-output for each edge, the latest. The earliest comes sooner, most on ``prm_ready``, which has two source registers: by 28 ps at SS and 22 ps at FF, and by up to 26 ps on ``scan_out[8]`` and 23 ps on ``smp_data`` (run r12). Hold at the die's receiving registers must allow for it.
- A model's pin is a lumped capacitance, so the delay of a long port wire inside the block would not be in it. Every switching port therefore has a buffer of its own at its pin (see the specification's port buffers), and its first or last cell stands within 5 um of the row nearest the pin. In run r12 the longest such wire is 22.2 um, on the west pins over the column A macros, whose nearest row is 19.9 um away, against 81 um on ``scan_in[5]`` in run r10 before the port buffers.

For these reasons the die signs off its timing flat, with ``mpr.v`` and the
corner's SPEF for each instance, and uses the models for planning and for
its clock trees.

In run r04 the closest port hold at FF was on ``prm_data[122]``, a
functional input that reaches ``u_stream/g_beat[1].beat_data[122]``
through two buffers. It had +2.0 ps with the assumed driver and 0 ps
outside the block. With an ideal edge at the pin it reads -4.0 ps,
because the driver's 7 ps and its slew drop out. The die drives the port from a register and its
own wiring, which adds far more than that, but it must never feed the
stream faster than the assumed driver would.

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
     - 32.36, 75.56, 118.76
     - 32.36, 75.56, 118.76, 161.96
   * - ``VSS``
     - 29.16, 72.36, 115.56
     - 50.76, 93.96, 137.16, 180.36

Every centre lies on an M9 supply pin of its own rail, where it crosses an
M8 strap of that rail. With that feed the block's own static drop in
release 1.4 is 2.55% on ``VDD`` and 2.70% on ``VSS`` (run r22, with the
SRAM powers of the release 1.4 section; estimates), against the
specification's 3% per rail. The drop of the die's bumps, redistribution
and package comes on top, so the die must hold its share above the bumps to
0.45% of the supply on ``VDD`` and 0.30% on ``VSS``, or feed the block more
densely.

Power
-----

One instance draws 85.9 mW at TT on the workload run, of which 44.5 mW is
in the SRAMs and 13.3 mW in the clock tree (run r12, release 1.1), so
four draw about 344 mW. This is an estimate,
since the SRAM views exist only for the typical corner. The IR analysis
took 3 mW per fakeram_256x128, 2 mW per fakeram_256x64 and 1.5 mW per
fakeram7_128x64, also estimates.

Test
----

``scan_en`` high shifts ten chains at up to 100 MHz on both clocks.
``scan_en`` must be low in functional use. A shift also changes the APB
registers, so after test both resets are applied in the power-on order
(interface specification, Resets), and the core reset refills the code
table. Every scan flip-flop has only
an inverted output, so a chain inverts once per flip-flop, and a chain of
odd length returns its input inverted. ``make views`` writes the chains,
as traced in the final netlist, to ``mpr_chains.rpt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops (r12)
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 122
     - as shifted in
   * - 1 to 8
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 941
     - inverted
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 940
     - as shifted in

Release 1.2
-----------

Release 1.2 is release 1.1's layout with a metal-only patch (see the
specification, "Release 1.2: a metal-only change"). For the die:

- ``ID`` reads 0x4D505282, against 0x4D505281 in release 1.1, so software can tell the two apart.
- ``ERRORS`` [23:16] also counts strobes refused while a swap is pending (see the interface specification, Refused strobes). A geometry engine that holds ``prm_epoch`` high for more than one cycle, or strobes again less than two frames after an accepted strobe, now sees epoch errors where release 1.1 showed none. An epoch that is too short for its records is still not counted: the shortest epoch, max(R, 2) frames with R active rays (interface specification, Epochs), stays the engine's to keep.
- Pins, outline, supply pins, obstructions and the power grid are release 1.1's. The LEF, both SDC files and the scan chain report of run r13 are byte for byte run r12's. The GDS, netlist, SPEF and Liberty views are new. In the Liberty models 67 input pins changed at SS and 66 at FF. The largest changes are in the setup requirement of ``apb_pwrite`` (55 ps more at SS, against its 4.5 ns budget), ``prm_epoch`` (39 ps) and ``prm_last`` (23 ps), whose paths now run through the patch to the epoch counter. Every other arc moved by less than 13 ps. The read-back of run r13 passes, with its 1,848 port checks within 1.7 ps, as in run r12.
- A re-spin of release 1.1 needs new masks for M1 to M5 and V1 to V4 only. The patch's new wires use M2 to M4 (89 um), and M1 and M5 change where old wires of the 16 nets were taken out. The front-end layers, V0, V5 to V9, M6 to M9 and the pad layer are unchanged, as sign-off's ``frozen`` check confirms.

The 1.1 GHz grade (release 1.3)
-------------------------------

Release 1.3 (commit af20a1e, run r19) is a drop-in for release 1.2: the
same function cycle for cycle at the ports (latency 14 included), the
same outline, pins, supply pins and power grid, and the port registers'
clock insertion within 10 ps of release 1.2's in the views' clock
reports, so the die keeps its floorplan and its trees. The sections above
give release 1.2's figures where they differ; what changes for the die is
this:

- ``clk`` runs at 909 ps. The port budgets stay as in the table above, in ps, so the time inside the block shrinks by 91 ps on every register-to-register path, and a 100-clock frame gives 11 MS/s. The crossings between ``clk`` and ``pclk`` are bounded to 909 ps.
- The cells were placed, clocked and routed anew: the GDS, netlist, SPEF and both Liberty models are new. The outline and the pins equal release 1.1's (``own-dropin`` checks the DEF's ``DIEAREA`` and ``PINS`` against release 1.1's fingerprint, which release 1.2 kept), and the read-back finds every pin on its stated edge and layer. The LEF was not compared byte for byte with release 1.2's, whose file is not kept; its obstructions are whole-die rectangles on every layer that the block occupies, as ``write_abstract_lef -bloat_occupied_layers`` writes them for both. The two SDC files hold the same budgets with ``clk`` at 909 ps and the crossings bounded to 909 ps; each budget counts from the clock pin of the register whose arrival lies nearest its tree's mean, which the new tree may give to another register.
- The block's ``clk`` tree shares one trunk from the north pin between the flip-flops and the clock gates, and balance buffers pad regions of it: 303 were inserted (114 at the tree stage, 189 on the global routes) and 297 remain in the final netlist, where release 1.2 had 1,716. The ECO stage trims the trunk by threshold voltage, with no wire changed, until the port registers' mean latency on the views' measure is as close to release 1.2's as whole levels allow.
- Power grows with the clock: 93.77 mW at TT on the workload run at 909 ps, against 85.89 mW at 1.0 GHz (estimates: the SRAM views are typical only). The IR analysis takes the SRAM powers scaled by 1.1 (3.3, 2.2 and 1.65 mW), and the power window of the workload run is scaled to the 909 ps period.

Clock insertion of release 1.3, from ``mpr_clocks_slow.rpt`` and
``mpr_clocks_fast.rpt`` of run r19 (measured as above: from the pin,
midway between early and late, with the assumed driver's slew at the
pin), against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min, mean, max (ps)
     - Release 1.2's mean (ps)
     - Difference (ps)
   * - ``clk`` SS
     - 685 port registers (8,889 in all)
     - 370.4, 379.6, 386.6
     - 386.4
     - -6.8
   * - ``clk`` FF
     - 685 port registers
     - 227.0, 234.9, 242.0
     - 227.5
     - +7.4
   * - ``pclk`` SS
     - 50 port registers (122 in all)
     - 111.1, 120.0, 137.1
     - 124.9
     - -4.9
   * - ``pclk`` FF
     - 50 port registers
     - 63.1, 68.9, 78.4
     - 74.8
     - -5.9

The ``clk`` pin's own load changed with the trunk. In release 1.2 the pin
net ran to the roots of two trees and the assumed BUFx2 gave it 90 ps of
slew at SS; in release 1.3 it holds one BUFx12 beside the pin, and the
model's pin capacitance is 1.52 fF (14 ps of slew from the same driver).
The figures above count from the pin, so they leave out the die's own
last buffer, whose delay falls with the lighter load. Counted from the
input of the assumed BUFx2 with the derates, as sign-off times the block,
the port registers' mean late arrival at SS is 410.0 ps (``make insertion-report``) against release
1.2's 437.1 ps (-27.1 ps) and their mean early arrival at FF 221.5 ps
against 218.6 ps (+2.9 ps). A die whose last clock buffer before an
instance is as weak as a BUFx2 gains that much insertion at SS and must
time its ``clk`` paths to the block again; a stronger buffer, whose delay
the pin's load moves less, leaves the die near the table above. The die's
timing with the new Liberty models shows which.

The block's timing with the die's own edge at the ``clk`` pin, by
``scripts/clock_slew_sweep.py`` on run r19's sign-off layout and
parasitics, in place of the release 1.1 table under `Clock edge at the
pin`_:

.. list-table::
   :header-rows: 1

   * - ``clk`` slew at the pin (ps)
     - Hold at SS (ps)
     - Setup at SS (ps)
     - Skew at SS (ps)
     - Hold at FF (ps)
     - Setup at FF (ps)
     - Skew at FF (ps)
   * - 0
     - +19.2
     - +16.2
     - 32.6
     - +3.0
     - +191.2
     - 24.7
   * - 20
     - +19.2
     - +16.2
     - 32.6
     - +3.0
     - +190.8
     - 24.7
   * - 40
     - +19.2
     - +16.2
     - 32.6
     - +3.0
     - +190.6
     - 24.7
   * - 60
     - +19.2
     - +16.2
     - 32.6
     - +3.0
     - +190.4
     - 24.7
   * - assumed BUFx2 (14 ps at SS, 8 ps at FF)
     - +19.2
     - +16.2
     - 32.6
     - +3.0
     - +190.4
     - 24.7

Hold at FF stays at +3.0 ps at every point. The slew moves the registers'
earliest clock from 358.9 to 371.4 ps at SS and from 219.9 to 228.2 ps at
FF, not the skew.

Power recovery (release 1.4)
----------------------------

Release 1.4 is release 1.3 with less power: the same function cycle for
cycle at the ports, ``clk`` at 909 ps, the same outline, pins and supply
pins, and the port registers' clock insertion within 10 ps of release
1.2's in the views. What changes for the die:

- Power at TT on the workload run: 84.80 mW against release 1.3's 93.77 mW, within the 85.9 mW that the die was budgeted for with release 1.2 (estimates, since the SRAM views are typical only). Of it, 20.90 mW is the specification's fixed SRAM power, which the power check adds to each macro whatever it does. The IR analysis keeps the SRAM powers scaled by 1.1 (3.3, 2.2 and 1.65 mW), which now overstate what the gated macros draw.
- Each SRAM's clock passes a clock gate (ICGx8DC) beside the macro, opened by the macro's registered ``ce_in``, so a macro sees clock edges only in its access cycles. In ``shift`` the test enable opens every SRAM gate, as release 1.3 clocked the macros in every cycle. More registers sit behind clock gates: each lane's output stages and shift copies, the code generator once the table is complete, and the stream's written flags.
- The cells were placed, clocked and routed anew, so the GDS, netlist, SPEF and both Liberty models are new. The outline and pins equal release 1.1's (``own-dropin``), and the SDC files hold the same budgets.
- Clock insertion of release 1.4 (``mpr_clocks_slow.rpt`` and ``mpr_clocks_fast.rpt`` of run r22, on the views' measure) against release 1.2's:

  .. list-table::
     :header-rows: 1

     * - Clock, corner
       - Registers
       - Min, mean, max (ps)
       - Release 1.2's mean (ps)
       - Difference (ps)
     * - ``clk`` SS
       - 685 port registers (8,892 in all)
       - 377.7, 388.2, 398.0
       - 386.4
       - +1.8
     * - ``clk`` FF
       - 685 port registers
       - 223.6, 227.5, 236.0
       - 227.5
       - +0.0
     * - ``pclk`` SS
       - 50 port registers (122 in all)
       - 111.0, 118.7, 137.0
       - 124.9
       - -6.2
     * - ``pclk`` FF
       - 50 port registers
       - 63.8, 68.2, 78.6
       - 74.8
       - -6.6

- The SRAM clock pins arrive 400.3 to 409.6 ps after the ``clk`` pin at SS and 231.8 to 245.8 ps at FF (r19: 380.1 to 399.3 and 234.5 to 249.5 ps). Against the registers' mean arrival they stand where release 1.3 had them within 8 ps. The ``clk`` pin still drives one BUFx12, as in release 1.3 (design review S5).

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed block
after the ECO stage, then reads them back as the die would.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mpr.gds``
     - layout with fill
   * - ``mpr.lef``
     - abstract, pins and obstructions as above
   * - ``mpr_func_slow.lib``, ``mpr_func_fast.lib``
     - timing models at SS and FF, ``func`` mode, ``scan_en`` held low
   * - ``mpr_slow.spef``, ``mpr_fast.spef``
     - extracted parasitics, one file per corner (the kit's extraction rules have a single corner, so both hold the same values)
   * - ``mpr.v``
     - netlist without physical-only cells
   * - ``mpr_func.sdc``, ``mpr_shift.sdc``
     - the block's constraints in each mode, as signed off
   * - ``mpr_clocks_slow.rpt``, ``mpr_clocks_fast.rpt``, ``mpr_chains.rpt``
     - insertion delays and scan chains, as given above

- ``mpr.v`` and the GDS hold the 38 spare-cell groups (``spare_<group>_<role>``, see the specification's spare cells) with every input on its group's TIELO and every output open. They reach no port, so the models and the LEF do not show them. A fix in the metal layers alone takes its cells from the nearest group.
- Each corner's views come from sessions with only that corner loaded. With several corners loaded, the fast model would take the slow clock-to-output and hide hold misses at the die.
- A model is written from its mode's constraints without ``set_driving_cell`` and ``set_load``. The model would otherwise count the port driver into every arc from that port, clock pins included, and an output's 10 fF into its clock-to-output before the die adds its own load. Each input keeps the slew of the assumed driver.
- The models hold ``scan_en`` low, as the ``func`` sign-off mode does, and still time the scan ports, since the kit's scan input checks do not depend on the scan enable. A model's arcs do not depend on the clock period, so the same models serve scan shift at 10 ns.
- There is no ``shift`` model. With ``scan_en`` held high, OpenSTA passes no clock edge through a clock gate, so a ``shift`` model would lose every port whose register sits behind a gate (11 of the 20 scan ports in run r04).
- The read-back places the LEF in an empty die and checks the pin table above against it, and that the obstructions cover every SRAM macro of the GDS on M1 to M7. It loads each model in OpenSTA under the budget table above and compares every port's setup and hold slack with the block's own nominal timing on its netlist and SPEF, and an output's hold at its latest clock-to-output. A difference over 5 ps, a missing view or a port without a budget fails ``make views``. It also prints what the derates take and where the earliest clock-to-output comes sooner.

On release 1.1's layout (run r12) the read-back passes. Its 1,848 port
checks (462 setup and 462 hold checks at each corner) agree within 1.7 ps
(setup of ``prm_data[31]`` at SS). In run r10, before the port buffers, 17
of them missed by 5.0 to 7.7 ps on eight inputs whose first cell stood 50
to 81 um from the pin.
