r13: metal-only ECO on release 1.1 (release 1.2)
=================================================

Run r13 is the release 1.2 run. It rebuilt release 1.1's database from an
empty build folder, held it to release 1.1's fingerprint, connected spare
cells for the change and routed the changed nets alone, then signed off
the result with its own configuration.

How it ran
----------

The build folder began empty in a clean checkout (worktree) of commit
4b02dcb, whose sources and flow are release 1.1's, and ``make eco`` on 8
threads rebuilt release 1.1's database in 2 h 43 min. The checkout then
moved to commit abb72c4, which leaves every input of those stages as it
was, and ``make signoff SIGNOFF_ARGS=--record`` (8 threads) redid none of
them. It ran, in 1 h 8 min:

- the fingerprint check of the rebuilt start: ``layout_fingerprint: PASS 64 lines equal to runs/release_1_1.fingerprint (19.9 s)``. The rebuilt ``eco/6_final.def`` is byte for byte run r12's, and the global-route guides and scan chains are too. The synthesized netlist differs from r12's only in its source-path attributes.
- ``eco/release_1_2.tcl``: ``eco: refused strobes in spare group 5``, ``eco: ID version in spare group 1``, ``eco: 16 nets changed``.
- ``eco/route_patch.py``: ``route_patch: 58655 nets held as 996787 special shapes, 16 nets to route``. The router took two iterations (11 violations, then 0) and 1 min 9 s, for 89 um of wire (M2 20 um, M3 65 um, M4 3 um) and 222 vias. The stock final report and GDS stages followed.
- the patched copy's synthesis, then ``signoff run signoff/mpr_1_2.toml``: SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels and record N/A).
- every own script on the patched layout (all pass), and the patch report.

On the same build, three more runs went side by side: ``make views`` (4
threads), ``signoff run signoff/mpr_1_2.toml --release`` (5 threads) and
``make drc-draws`` (4 threads). ``make release`` runs the same three one
after another. Last, ``make signoff RELEASE=1.1`` (6 threads, output folders
``build/signoff/full_1_1`` and ``own_1_1``) signed off release 1.1's
database again at abb72c4, to show that the split of the sign-off
configuration leaves release 1.1 as it was: SIGNOFF PASS, 30 checks
passed (``frozen``, antenna, rebuilt and levels N/A), the record within
2% of release 1.2's figures, and every own script passed.

Trials on r12's database
------------------------

The patch was developed on a copy of run r12's final database (release
1.1 as released), at 3 or 4 threads. None of these trials is a flow run,
and none of their results was kept.

- The first patch rebuilt the epoch error at the outputs of the two error
  gates, with two NAND2 and an AOI21 of spare group 6. The stock
  incremental router (``global_route -start_incremental`` and
  ``-end_incremental``, then ``detailed_route``) worked through every
  region of the die: after 7 minutes on 3 threads its first iteration had
  done 10%, at 0 violations. It was stopped, so whether it would have moved
  other nets' wires was not seen.
- Routing the changed nets in a scratch copy with every other net held as
  special wires worked, but the scratch copy read from the database
  crashed the router as it wrote its access points (``Signal 11`` in
  ``odb::dbITerm::setAccessPoint``, from ``drt::io::Writer::updateDbAccessPoints``).
  Read from DEF, it routed 220 um of wire in three iterations to 0
  violations in about 6 minutes.
- The odb Python interface returns no router patch (``getRect`` of the
  wire decoder wants its four outputs as arguments), so the patches of
  held nets and of the copied nets are read from DEF.
- That first patch changed 16 nets and M1 to M6, with new wires of 96 um on
  M6 across the SRAM column between the stream logic (x about 35 um) and
  the epoch counter (x about 57 um). Four of its windows (4,16, 4,17,
  5,16 and 5,17) lie over the parameter SRAM ``u_prm2``. The sign-off
  DRC draws 60 windows by seed. In 17 draws (the sign-off draw and seeds
  1 to 4 of run r12, and seeds 5 to 16 streamed from r12's layout and
  stopped) 208 of the 300 windows came up and 92 never did, where a
  uniform draw would leave about 7. Those four windows were among the 92,
  so the patch could not be covered in any number of draws that we could
  afford.
- The patch was therefore moved to the inputs of the two error gates,
  whose outputs keep their wires across the SRAM column (see the
  specification, "Release 1.2: a metal-only change"). On r12's database
  it changed 16 nets, M1 to M5 and V1 to V4, and three windows (3,16,
  6,18 and 6,19). ``signoff run --only frozen,equiv,structure,placement,routing``
  on that trial passed every item but one: ``frozen.except = ["spare_*"]``
  matched no change, because the spare cells' new connections are in no
  kept item. The exception was dropped.
- Seed 6 draws window 6,18. Its draw on the trial layout was the same as
  on r12's layout, window for window, so the draw follows the seed and
  the die, not the layout.

Patch
-----

``eco/compare_cones.py`` paired the two syntheses by register name and
proved 10,286 of their 10,296 points equal. The 10 that differ are the
patch's registers: ``u_apb.prdata[0]``, ``u_apb.prdata[1]`` and
``u_stream.epoch_count[0..7]``.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Nets
   * - refused strobes, at the error gates' A2 and B inputs
     - ``spare_5_ao22``, ``spare_5_aoi``, ``spare_5_inv_0``
     - ``eco_count_or_refused``, ``eco_strobe_or_refused``, ``eco_strobe_or_refused_n`` (new); ``_01_`` (strobe), ``u_stream/_0910_`` (pending), ``u_stream/_1326_``, ``u_stream/_1328_`` (accepted strobe), ``spare_5_low``
   * - ``ID`` version 2, at the read-data registers of bits 0 and 1
     - ``spare_1_inv_0``, ``spare_1_inv_1``, ``spare_1_nor_0``, ``spare_1_nor_1``
     - ``eco_read_bit0``, ``eco_read_bit0_n``, ``eco_read_bit1``, ``eco_read_bit1_n`` (new); ``u_apb/_050_`` (ID read), ``u_apb/_073_``, ``u_apb/_074_``, ``spare_1_low``

``eco/patch_windows.py`` on the released and the patched DEF: 16 nets
changed and rerouted, no other net's wiring changed, layers changed M1 to
M5 and V1 to V4, windows holding the patch 3,16, 6,18 and 6,19.

Slack through the patch, on the sign-off run's parasitics, one corner a
session (``eco/patch_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``eco_count_or_refused``
     - +81.1
     - +127.8
     - +282.1
     - +59.9
   * - ``eco_strobe_or_refused``, ``_n``
     - +127.0
     - +103.8
     - +311.2
     - +47.7
   * - ``eco_read_bit0``, ``_n``
     - +4,793.8
     - +112.0
     - +4,985.1
     - +52.4
   * - ``eco_read_bit1``, ``_n``
     - +4,781.5
     - +111.1
     - +4,978.6
     - +50.1

No repair was needed: the least hold slack through the patch is 47.7 ps
at FF, and the block's worst hold stays +3.0 ps elsewhere.

Sign-off against r12
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.1)
     - r13 (release 1.2)
   * - Setup, ``func``, SS / TT / FF (ps)
     - +24.5 / +166.8 / +244.3
     - +24.5 / +166.8 / +244.2
   * - Hold, SS / TT / FF (ps)
     - +5.2 / +5.0 / +3.0
     - +5.2 / +5.0 / +3.0
   * - Setup, ``shift``, SS (ps)
     - +807.7
     - +807.7
   * - Power at TT on the workload (mW, estimate)
     - 85.891
     - 85.891
   * - Static IR drop, VDD / VSS (estimate)
     - 2.06% / 2.55%
     - 2.06% / 2.55%
   * - Cells placed, cell area
     - 59,097, 8,280.9 um2
     - 59,097, 8,280.9 um2
   * - Wire length, vias
     - 250,863 um, 518,077
     - 250,904 um, 518,143
   * - Clock skew at SS, port skew at FF (ps)
     - 24.0, 11.0
     - 24.0, 11.0
   * - Cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 16
   * - Mutants (all, control), coverage
     - 29/30, 20/20, 100%
     - 29/30, 20/20, 100% (patched copy)
   * - DRC stock markers in the sign-off draw
     - 33,025
     - 33,028
   * - Synthesised cells (``files.synth``)
     - 55,065 (release 1.1's synthesis)
     - 54,281 (the patched copy's synthesis)

The patched copy's synthesis has 784 cells fewer than release 1.1's,
although the change touches two modules. Why ABC maps it so differently
was not looked into. Equivalence proves the layout against it either way.

Release and DRC
---------------

- ``make views``: the read-back passes, 1,848 port checks within 1.7 ps (setup of ``prm_data[31]`` at SS, block 245.8 ps, model 244.1 ps). The LEF, both SDC files and the chain report equal r12's byte for byte.
- ``signoff run signoff/mpr_1_2.toml --release``: ``SIGNOFF PASS mpr: 31 passed; not applicable: antenna, rebuilt, levels``. The record compared 17 of 17 figures with ``runs/signoff.csv`` as this run wrote it, and nothing is open.
- ``make drc-draws``: seed 6 passes (0 violations beyond the stock classes). The sign-off draw takes windows 3,16 and 6,19, and seed 6 takes 3,16, 6,18 and 6,19, so every patch window has passed in at least one draw: ``patch windows no passing draw checked: 0``.

What failed or went unchecked
-----------------------------

- The patch stage writes its SDC without constraints loaded, so the stock final report of the ``patch`` variant times nothing. Nothing reads that report or that SDC: sign-off, the views and the patch report use the constraint files. It is left as it is, since a fix changes a patch-stage input.
- The spare-cell lines of ``check_latency.py`` and ``check_xprop.py`` still say that the spare cells drive nothing or have open outputs, which is no longer true of the seven in use. Their simulations include those cells as they are connected.
- 92 of the 300 windows, the four over ``u_prm2`` where the first patch crossed among them, came up in none of 17 sign-off DRC draws. The patch avoids them, so its coverage does not rest on them, but a later patch with new wires there may not be coverable by more draws.
- ``eco/patch_windows.py`` reads wire shapes as centre lines and places a draw from the extent of its cuts. Its cases in CI cover its parser and its coverage logic; a draw that straddles two windows would be judged by its centre.
- Gate-level simulation of the new bench test ran only inside sign-off's ``gatesim`` check (pass), not on its own.
- The same-cycle rule for a refused strobe and an ``ERRORS`` clear cannot be told apart at the ports from a clear one cycle later, so the bench does not check it (the interface specification leaves the clear's cycle free within 1 us).

