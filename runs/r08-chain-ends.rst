r08: chain ends and synchroniser pairs, stopped in the ECO stage
================================================================

Run r08 was started on commit d5adec6 from an empty build folder in a
clean checkout with ``make signoff SIGNOFF_ARGS=--record`` on 8 threads,
stopped in global routing at the end of one session and resumed from its
build folder in the next (the stamps are content hashes, and the flow
inputs of ca82215, where it was resumed, are those of d5adec6). It carried
every fix of the r06 sign-off findings except the routed clock skew:

- copies of the lanes' product sign register and a second lane reset
  branch for the fanout limit (5c44dee);
- the ECO stage routes again the nets of every cell within 2 um of a new
  or resized cell, and falls back to a full reroute (9382833);
- the chains are ordered before the port register clocks are set
  (3c561fe);
- the chain reordering keeps the synchroniser pairs (d5adec6).

Figures
-------

All from the flow's own timer (setup at SS, hold at FF) unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree
     - +17.2
     - +2.4
     - 124 register groups balanced on placement estimates with 374
       BUFx2 (group means 413.4 to 442.7 ps); 1,644 hold buffers
   * - global routing
     - +16.3
     - +5.05
     - 69 more hold buffers
   * - detailed routing
     -
     -
     - 0 violations
   * - final report (extracted)
     - +29.6
     - -3.76 (TNS -10.7)
     -

``scripts/check_clock_tree.py`` on the routed layout before the ECO stage
(``base/6_final.odb``, extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Worst port register from the mean (ps)
   * - SS
     - 292.1 / 344.2 / 374.8
     - 82.7 (FAIL against 50)
     - +22.6
   * - FF
     - 172.3 / 200.5 / 222.2
     - 49.8
     - +21.7
   * - TT
     - 215.3 / 252.2 / 277.4
     - 62.1
     - +17.5

The chain ends now sit within 23 ps of the mean at every corner (r06:
50.55 ps at SS). The routed skew is r06's again (82.7 against 85.1 ps):
the groups were balanced on placement estimates only.

Two faults in the group balancing showed up in this run's trees:

- Only 124 groups were found, of some 280. The tree builder hangs dummy
  loads (``clkload*``, inverters with an open output) on most ungated
  leaves, and a leaf with any load other than a flip-flop was left out, so
  those leaves were never balanced.
- The placement estimates misjudge the groups against each other. On the
  global routes of r06 the groups spread 363 to 459 ps, with the same
  early and late groups as on its routed layout (313 to 404 ps); the
  global routes read every wire and cell slower than extraction, the
  first wire from the port by 22 ps, each BUFx12 stage by 2 to 5 ps.

Commit 790957a answers both (run r09).

Why it was stopped
------------------

The ECO stage found hold at -3.8 ps on the extracted layout, added 88
cells and routed 5,431 nets again. Its first detailed-routing pass was
still running after 30 minutes at 21 GB while r09's detailed routing
needed 20 GB, with 6 GB of the machine's 47 left. r08 was stopped to keep
r09 safe. Sign-off was not run on r08.
