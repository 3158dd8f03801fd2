r27: release 1.4 rebuilt with the exact unread-input allowance
==============================================================

Commit 777379a lists the structure check's unread-input allowance for
``apb_pwdata`` bit by bit, bits 8 to 31, in ``signoff/mpr_block.toml``,
which ``signoff/mpr_1g1.toml`` and ``signoff/mpr_wide.toml`` include. No
RTL, constraint, flow or layout file changed. Run r27 rebuilt release 1.4
from that commit in a clean clone with an empty build folder, on 12
threads as runs r22 and r24 were built (``make signoff CORES=12``, without
``--record``), from 15:19 to 16:38 (1 h 19 min), with every own script
passing (``make signoff`` exit 0).

.. list-table::
   :header-rows: 1

   * - Result of the stage
     - r27 (first 16 hex digits of SHA-256)
     - against r22 (run r24's record)
   * - ``1_synth.odb``
     - 41b3af1fe4467d4d
     - equal
   * - ``2_floorplan.odb``
     - 6697b169f0595e84
     - equal
   * - ``3_place.odb``
     - 5dfd136877d04722
     - equal
   * - ``4_cts.odb``
     - e4a6b97a6f6d71e6
     - equal
   * - ``5_1_grt.odb``
     - d46aaedb68ced7de
     - differs (r22: 5c15a4c19e24179f)
   * - ``5_route.odb``
     - 104d1fcd332f8d46
     - equal
   * - ``6_final.odb``, ``6_final.def``
     - d32839fa188dd567, c81e23d42ab42cb8
     - equal
   * - ECO stage ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 4fad5e01ae276bf0, 31be34e7222db6a2, 864578b3f619028a
     - equal

The global-route database differs from r22's in its bytes, and detailed
routing, which reads it, wrote a database equal to r22's, as did every
later stage. What differs in ``5_1_grt.odb`` was not looked into (r22's
file is no longer on hand). So the whole rebuild of release 1.4 at the
current code gives release 1.4's layout and netlist. The GDS fingerprint
of this build (``scripts/layout_fingerprint.py write``, 46 GDS layers, 15
DEF sections) is ``runs/release_1_4.fingerprint``.

Sign-off with ``signoff/mpr_1g1.toml``, the locked limits beside the clone,
and its record check against ``runs/signoff.csv`` of r22:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 34 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 26
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mpr_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The structure check alone on the same final netlist, in a folder of its
own (``signoff run signoff/mpr_1g1.toml --only structure -D
flow=build/flow/results/asap7/mpr -D layout=eco/6_final --out
build/signoff/structure``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 26

Its items: 0 unlisted unread inputs, and 0 ``[[allow]]`` names that match
no finding. The 26 listed unread inputs are ``apb_paddr[1:0]`` and
``apb_pwdata[31:8]``, each named once; no name of the list matches
``apb_pwdata[1]`` or ``apb_pwdata[2]``.

The figures of the run equal r22's: setup +1.1 ps at SS, hold +12.5, +8.5
and +3.1 ps at SS, TT and FF, 84.80 mW, IR drop 2.70% at the worse rail,
skew 25.9 ps, 58,666 placed cells, 8,370.2 um2; mutants 30 of 30 and 18 of
20 (survivors 103 and 110), coverage 100% of lines and branches.

At commit 5fb4e24 (documents only), ``make release CORES=4`` on the same
build wrote the views and read them back against the integration notes
(``check_views: PASS``, 462 setup and 462 hold port checks a corner,
largest difference -2.0 ps at SS and -1.7 ps at FF), and ``signoff run
--release`` gave ``SIGNOFF PASS mpr_1g1: 30 passed`` (lock and record
compared). The DRC draws of seeds 1 to 4 were not run again.
