r24: release 1.4 rebuilt from the two-outline scripts
=====================================================

Commit 64493c6 moved every outline setting of the floorplan, pin,
spare-cell, clock and ECO scripts into ``flow/outlines/tall.json`` and
``flow/outlines/wide.json`` and set the ``clk`` period in the SDC by a
variable. Run r24 rebuilt release 1.4 from that commit in a clean clone
with an empty build folder, on 12 threads as run r22 was built
(``make signoff CORES=12``, without ``--record``), from 02:51 to 04:16 (1 h 25 min), with every own script passing (``make signoff`` exit 0).

Before the run, the floorplan and fixed-cell scripts were run on run r22's
own floorplan snapshots (``floorplan_query.odb``, ``fixed_cells_query.odb``)
and wrote plans equal byte for byte to r22's (``floorplan_plan.tcl``,
``fixed_cells_plan.tcl``).

.. list-table::
   :header-rows: 1

   * - Result of the stage
     - r22 and r24 (first 16 hex digits of SHA-256)
   * - ``1_synth.odb``
     - 41b3af1fe4467d4d, equal
   * - ``2_floorplan.odb``
     - 6697b169f0595e84, equal
   * - ``3_place.odb``
     - 5dfd136877d04722, equal
   * - ``4_cts.odb``
     - e4a6b97a6f6d71e6, equal
   * - ``5_1_grt.odb``
     - 5c15a4c19e24179f, equal
   * - ``5_route.odb``
     - 104d1fcd332f8d46, equal
   * - ``6_final.odb``, ``6_final.def``
     - d32839fa188dd567, c81e23d42ab42cb8, equal
   * - ECO stage ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 4fad5e01ae276bf0, 31be34e7222db6a2, 864578b3f619028a, equal

``1_2_yosys.v`` differs only in the source paths of its ``src``
attributes, which name the clone's folder. The final GDS differs in its
bytes (its header holds the time of writing), and
``scripts/layout_fingerprint.py check`` holds it to r22's (GDS layer by
layer, cell hierarchy, DEF sections):

.. code-block:: text

   layout_fingerprint: PASS 64 lines equal to r22.fingerprint (10.4 s)

Sign-off with ``signoff/mpr_1g1.toml``, the locked limits beside the clone,
and its record check against ``runs/signoff.csv`` of r22:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mpr_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run's bench is release 1.4's (commit 64493c6 predates the bench's new
checks). The new bench's gate-level runs were run on r22's netlists with
``signoff run --only gatesim`` (24 of 24 passed), and the scan shift and
four-state scripts on r22's final netlist (both pass).

At the release 1.5 commit
-------------------------

Commits after 64493c6 changed three scripts that release 1.4's stages read:
``flow/clock_gates.tcl`` and ``flow/clock_trunk.tcl`` take the gate-copy
span, the smallest group and the root point from the outline's settings
(the tall outline's are 50 um, 6 and none), and ``flow/eco.tcl`` changed
its buffer repair, which release 1.4's ECO stage never reaches. At commit
f9d790d (the code of release 1.5 with its last report target), a clean
clone rebuilt release 1.4 through the tree stage on 12 threads
(``make cts CORES=12``), and the ECO stage was run alone on run r22's final
database with the commit's ``flow/eco.tcl``:

.. list-table::
   :header-rows: 1

   * - Result
     - r22 and f9d790d
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - 41b3af1fe4467d4d, 6697b169f0595e84, 5dfd136877d04722, e4a6b97a6f6d71e6, equal
   * - ECO stage's ``6_1_fill.odb`` from r22's ``6_final.odb``
     - 4fad5e01ae276bf0, equal; ``eco: nothing left for the router, the block is passed on with 230 cells swapped in place``

The stages from the global routes to the final report read no script
that changed after 64493c6. This is not a whole rebuild at the release
commit, which was not run.
