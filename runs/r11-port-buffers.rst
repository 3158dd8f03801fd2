r11: port buffers and spare cells (stopped in the ECO stage)
============================================================

Run r11 was the first placement with a buffer at every switching port's
pin and the 38 spare-cell groups (commit 24f8d5e and the two fixes after
it). It reached the routed layout and the final report, and sign-off of
that layout showed a hold miss that the ECO stage could not repair in
place. The run's ECO stage was stopped twice, the second time by the loss
of its machine, which took the build folder with it. Run r12 is the same
placement with the fix below.

Trials before the run
---------------------

Two trial builds of the new floorplan stage, run to placement and to the
tree, failed before the run began:

- The detailed placer stopped with ``DPL-0033`` where a port buffer had
  been put on a site under a placement blockage. ``flow/fixed_cells.py``
  now takes only free sites outside the fixed cells and blockages.
- ``global_connect`` leaves dont_touch cells alone (``ODB-0383``), so the
  port buffers had no supply. The supplies are now joined before the
  cells are set dont_touch.
- The scan stitch counted the spare flip-flops into the chains.
  ``flow/scan_stitch.tcl`` now skips ``spare_*`` and starts each chain
  behind its ``input_buffer_scan_in_N``.
- Post-tree ``repair_design`` stopped with ``ORD-2018`` on a buffer that
  the chain ordering had removed from the database alone, which left the
  resizer's driver list stale. Dead buffers now go through
  ``remove_buffers`` (commit e85c68d). A first r11 build at 24f8d5e was
  stopped there.

Run
---

The build folder began empty at commit e85c68d (8 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - clock tree, after balancing and repair
     - +13.0
     - +4.7
     -
   * - global routing, after balancing and repair
     - -0.8
     - +4.8
     - 0
   * - final report (extracted)
     - +22.3
     - -26.7 (TNS -62.8)
     -
   * - sign-off of the final report's layout
     - +26.5
     - -33.3 at SS
     -

Sign-off's worst hold was ``scan_in[3]`` to
``u_stream/g_beat[1].beat_data[7]/SI`` at SS, with six endpoints below zero
at SS and 21 at FF. The path holds only the port buffer, with no hold
buffer behind it: on the global routes it had met hold with the 5 ps
margin, and it lost 38 ps to the extracted layout. The port buffers are
dont_touch and the path had no other cell, so the ECO stage's
threshold-voltage swaps could not reach it, and only new buffers and the
incremental router were left.

The ECO stage first stopped with ``ODB-0368``: it tried to swap
``input_buffer_scan_in_3`` to RVT. The stage now leaves dont_touch cells
out of its swaps (commit 821c36d). Its second try, at 821c36d, was cut
off with the machine, before it had written a result.

Fix
---

The tree and global-route stages now repair hold on the paths from the
inputs with 35 ps beyond ``HOLD_SLACK_MARGIN`` (``flow/port_hold.tcl``), so
that these paths get their hold buffers before routing instead of in an
ECO that needs the router. The 35 ps is the 38 ps lost above, less the
5 ps margin that every path already has, with a few ps to spare.

Not checked
-----------

The views, the release run and the DRC samples were not run on r11. The
cause of the 38 ps was not measured path by path; the likely one is the
capturing register's clock arrival against the mean, which the tree's
estimates before routing do not hold to a few ps.
