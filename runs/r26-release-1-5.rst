r26: release 1.5, the wide outline
==================================

Run r26 built the wide outline in a clean clone with an empty build folder
on 8 threads (``make signoff OUTLINE=wide CORES=8 SIGNOFF_ARGS=--record``).
It was started at commit 3f5c579 at 04:16. Run r25's findings stopped its
ECO stage twice, and the clone moved on each time, before the ECO stage ran
again, to the commit that fixed the stage's script: first 01d84c4 (hold
repaired only where it misses), whose ECO stage kept the wires of a hold
cell swapped from LVT to SLVT, so that sign-off found both its nets open
(``lvs``: ``hold4769/Y on M1 at 141.275 133.686 um does not reach
place2528/A``, and ``parasitics``), then 0774e4f, which routes every net of
a swapped cell again. Between 3f5c579 and 0774e4f only ``flow/eco.tcl``,
``signoff/signoff.mk`` and documents changed, so every stage before the ECO
stage ran from the release commit's inputs, and its stamps did not change.
The stages up to the final report took 85 minutes (detailed routing about
45), the last ECO stage and the final report 10 minutes, sign-off and the
own scripts 24 minutes, ending at 06:35.

.. code-block:: text

   eco: after the swaps: setup -47.5 ps, hold 3.3 ps, 0 slew, capacitance or fanout violations
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: 91 new or resized cells, 2 nets to route again
   route_patch: wires of 2 nets copied into .../eco/6_1_fill.odb

   SIGNOFF PASS mpr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check_clock_tree: PASS
   clock_slew_sweep: PASS
   check_power: power_mw 77.51 mW, target at most 85.9 mW, power check pass

The swap is ``hold4769`` (HB4xp67) to SLVT, on ``prm_data[123]``'s path
into the stream's control registers (run r25's record).

On the same build, ``make release OUTLINE=wide`` built the views and read
them back (``check_views: PASS``, 462 setup and 462 hold port checks a
corner within 5 ps, the largest difference 1.1 ps), and ran ``signoff run
signoff/mpr_wide.toml --release`` (``SIGNOFF PASS mpr_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, the record compared, 17 of 17, and the locked limits). ``make drc-seeds
OUTLINE=wide`` ran seeds 1 to 4, each with its own ``--out`` (each ``PASS  drc  3 of 3 items passed``, 0 violations beyond the 17 rules that stock blocks break too).
The power table (``make power-table OUTLINE=wide``) is
``runs/r26-power-table.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26, wide, 1.0 ns
     - r22, tall, 0.909 ns
   * - Setup at SS, TT, FF (``func``)
     - +9.9, +166.0, +242.1 ps
     - +1.1, +133.3, +186.8 ps
   * - Hold at SS, TT, FF
     - +14.5, +9.2, +3.3 ps
     - +12.5, +8.5, +3.1 ps
   * - ``clk`` insertion at SS, skew
     - 380.8 to 408.7 ps, 27.9 ps
     - 385.7 to 411.6 ps, 25.9 ps
   * - Port registers from the mean (SS, TT, FF)
     - +11.5, +8.1, -6.3 ps
     - 10.9, 7.8 ps (SS, FF)
   * - Clock slew at TT
     - 41.5 ps
     - 33.8 ps
   * - Power at TT
     - 77.51 mW
     - 84.80 mW
   * - Hold cells (SRAM inputs, input ports, internal)
     - 1,828 (957, 233, 638)
     - 1,731 (988, 280, 463)
   * - Placed cells, cell area
     - 58,770, 8,390.2 um2
     - 58,666, 8,370.2 um2
   * - IR drop, SLVT, fanout
     - 1.94% / 1.74%, 0.7%, 28
     - 2.55% / 2.70%, 0.9%, 28

Path groups of the final layout
-------------------------------

``make path-groups OUTLINE=wide PATH_GROUPS_STAGE=../eco/6_final
PATH_GROUPS_SPEF=<build>/flow_wide/results/asap7/mpr/eco/6_final.spef
PATH_GROUPS_SLACK=120``, with the flow's extraction (``func``, ``scan_en``
held low), beside run r22's groups of its final layout. A path of the same
delay shows 91 ps more slack at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - r22, tall, 0.909 ns (ps)
     - r26, wide, 1.0 ns (ps)
   * - Lane-field broadcast: ``u_seq`` edge 2 (``lane_delay``) to lane edge 3
     - +1.1
     - +17.8
   * - Stream inputs: ``prm_data`` to ``u_stream`` ``index_count``
     - +30.6
     - +10.1
   * - Stream inputs: ``prm_data`` to ``u_stream`` ``beat_data``
     - +4.3
     - +56.7
   * - Lane products: lane edge 8 to edge 9
     - +22.9
     - +83.9
   * - State write-back: ``u_seq`` ``writeback_bank_q`` to the SRAM gate enables
     - over +150
     - +468.3
   * - SRAM gate enables from ``u_seq`` ``read_q``
     - +210.9
     - +508.5
   * - SRAM gate enables from ``u_codegen`` ``write``
     - +264.3
     - +550.0

The worst group is the stream's control input ``prm_data[123]``, which
enters at the east end of the north edge, 100 um from the stream's
registers in channel 1 (run r25's record). The lane-field broadcast has
about 75 ps more delay than in release 1.4, as at placement. The phase
advance (``u_seq`` edge 4 to lane edge 5) is not among the groups within
120 ps of failing.

Not done: the seven-column alternative of the macro band, which neither
the density map nor the paths called for.
