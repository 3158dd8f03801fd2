r25: wide outline, routes, ECO stage and first sign-off
=======================================================

Run r25 took the wide outline of run r23 (commit 35e9d87 and later) from
its global routes through detailed routing, the final report and the ECO
stage, in ``build/flow_wide`` on 8 threads, and signed it off without
``--record`` (``make signoff OUTLINE=wide CORES=6``). Detailed routing
took about 45 minutes and ended with 0 violations (15,282, 1,242, 732 and 8
after its first four iterations; release 1.4's had 14,228, 1,195 and 554).

Setup missed on the extracted layout, where the global routes had shown
+16.9 ps:

.. code-block:: text

   eco: extracted layout: setup -47.5 ps, hold 2.5 ps, 4 slew, capacitance or fanout violations
   eco: after the swaps: setup -47.5 ps, hold 3.3 ps, 0 slew, capacitance or fanout violations

   prm_data[123] (in)                       869.0
   input_buffer_prm_data_123/Y (BUFx2)      915.5
   hold4769/Y (HB4xp67)        14.2 fF     1127.7
   place2528/Y (BUFx2)                     1233.8
   u_stream/index_count[0]/D               1362.1   slack -41.9 (final report)

``prm_data[123]`` enters at 187.9 um on the north edge and feeds the
stream's control registers in channel 1. The input hold margin of the tree
stage put a delay cell beside the port buffer, where it drives the 100 um
wire to the channel (212 ps at 14.2 fF). Release 1.4's input paths had the
same hold cells; there the stream sits beside its pins.

The ECO stage's buffer repair then crashed twice, with signal 11 in the
global router: first in the resizer's buffer-removal estimate
(``grt::GlobalRouter::getPinGridPositions``), then, with buffer removal
skipped, in the router's net callback of a cell swap
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). Release
1.4's ECO stage never reached this repair, since its swaps left nothing to
repair. The stage now puts the router in its incremental mode around the
repair and repairs setup on placement estimates (on which the path showed
-76.9 ps) without buffer removal. One threshold-voltage swap met setup
(+25.2 ps on the estimates). Hold, repaired on placement estimates too,
showed 294 misses that the extraction did not have, so hold is now
repaired on the extraction, read again.

With hold repaired to its 5 ps margin (19 buffers), 40 nets went to the
patch router, and sign-off found one of its wires too close to a held one:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 692 s
           fail rules/Corner_Spacing/M3: 1 in routing/violations.txt: u_render/g_lane[4].u_lane/net4787 and u_render/g_lane[7].u_lane/_1376_ at 91.035 64.595 um
   FAIL  drc          3 of 4 items passed, 1045 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (91.03, 64.60) in mpr; stock blocks have none
   SIGNOFF FAIL mpr_wide (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, levels

``net4787`` was one of the 40 patched nets. Hold was already met on the
extraction (+3.3 ps), so commit 01d84c4 repairs hold only where it misses,
and no longer sends a net to the patch router for a swap between
threshold-voltage twins, which keep every wire. The release run (r26) then
routed no net in its ECO stage. The record check failed only because
``runs/signoff.csv`` had no row for ``mpr_wide`` yet.

Every other check passed on r25's layout, among them slack (setup +10.7 ps,
hold +5.0 ps), clocks, power (77.5 mW), IR, gatesim with the bench's new
SRAM clock check, mutants and faults.
