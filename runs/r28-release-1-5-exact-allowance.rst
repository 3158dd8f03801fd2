r28: release 1.5 rebuilt with the exact unread-input allowance
==============================================================

Run r28 rebuilt the wide outline from commit 777379a (the structure check's
unread-input allowance for ``apb_pwdata`` listed bit by bit, bits 8 to 31;
no RTL, constraint, flow or layout file changed since release 1.5's commit
0774e4f) in a clean clone with an empty build folder, on 8 threads as run
r26 was built. ``make floorplan OUTLINE=wide CORES=8`` ran from 15:19 to
15:22, and ``make signoff OUTLINE=wide CORES=8`` (without ``--record``)
from 16:33 to 18:25 (1 h 52 min), with every own script passing
(``make signoff`` exit 0). The ECO stage did what run r26's did:

.. code-block:: text

   eco: extracted layout: setup -47.5 ps, hold 2.5 ps, 4 slew, capacitance or fanout violations
   eco: after the swaps: setup -47.5 ps, hold 3.3 ps, 0 slew, capacitance or fanout violations
   eco: 91 new or resized cells, 2 nets to route again

Stage results (first 16 hex digits of SHA-256); run r26 recorded no
hashes, so they are given for later rebuilds to compare with:

.. list-table::
   :header-rows: 1

   * - Result of the stage
     - r28
   * - ``1_synth.odb``
     - 41b3af1fe4467d4d (equal to release 1.4's, runs r22, r24 and r27)
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - 64bf01586f02ed7b, a246f5947c63e544, 230562d552e621aa
   * - ``5_1_grt.odb``, ``5_route.odb``
     - d277b0f709c31658, b1a52f22b722086a
   * - ``6_final.odb``, ``6_final.def``
     - 9d46f85c604a6d3e, 83bc36b39380a822
   * - ECO stage ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - ee483542ddcfc56f, 632bc7088c994a49, 5e5611198c0a4207

The layout fingerprint of this build (``scripts/layout_fingerprint.py
write``, 44 GDS layers, 15 DEF sections) is ``runs/release_1_5.fingerprint``.
Every figure that run r26 recorded in ``runs/signoff.csv`` equals r28's to
its recorded digits: setup +9.944 ps at SS, hold +3.26 ps, 77.5084 mW,
cell area 8,390.18 um2, wire length 248,505 um, 38,584 timed endpoints.

Sign-off with ``signoff/mpr_wide.toml``, the locked limits beside the
clone, and its record check against r26's rows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 48 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 26
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mpr_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The structure check alone on the same final netlist, in a folder of its
own (``signoff run signoff/mpr_wide.toml --only structure -D
flow=build/flow_wide/results/asap7/mpr -D layout=eco/6_final --out
build/signoff/structure_wide``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 30 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 26

Its items: 0 unlisted unread inputs, and 0 ``[[allow]]`` names that match
no finding, so each of the 26 listed names (``apb_paddr[1:0]``,
``apb_pwdata[31:8]``) is an unread input of the netlist and no listed name
matches ``apb_pwdata[1]`` or ``apb_pwdata[2]``.

At commit 1197acc (documents and run records only), ``make release
OUTLINE=wide CORES=8`` on the same build wrote the views and read them back
against the wide integration notes (``check_views: PASS``, 462 setup and
462 hold port checks a corner, largest difference -1.1 ps at SS and +0.7 ps
at FF), and ``signoff run --release`` gave ``SIGNOFF PASS mpr_wide: 30
passed`` (lock and record compared, structure 7 of 7). The DRC draws of
seeds 1 to 4 were not run again.
