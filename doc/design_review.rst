Design review
=============

The plan was reviewed against the statement of work before design work
started, and again in a second round. Each row gives a case that failed
against the plan as it then stood, its severity, the change that the plan
and the specification now carry, and the test or run that covers it. A row
stays open until its test exists and passes. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Synthesis merges equal registers, so one accumulator clear drives 58 selects and one reset-tree flop every synchronous reset; fanout repair cannot help, since the limit counts through buffers.
     - high
     - Every register with more than 31 functional loads is cloned in the RTL with indexed names and a keep attribute, and synthesis keeps the clones.
     - ``scripts/check_fanout.py`` on the synthesized and stitched netlists in CI, seen to fail on a netlist with a merged clone, and on the final netlist of run r04 at sign-off
   * - R2
     - A record with restart set zeroes the ray state in every frame of its epoch, so the ray renders a constant phase.
     - high
     - Restart acts only in the first frame after the swap that activated the page.
     - bench ``restart_rays``
   * - R3
     - A lane enable or shift change at the sequencer's frame start reaches lanes that still hold the last frame's slots, so a word repeats or mixes settings.
     - high
     - The setting travels down each lane with the slot-0 flag, the lane gate closes after the last enabled word, and a disabled lane sends zero.
     - bench ``apb_config``
   * - R4
     - A core reset between beats leaves the held beat taken as a first beat, and every later record is misframed; ``prm_ready`` stays high through the reset tree's latency.
     - high
     - ``prm_last`` marks the last beat and resynchronizes framing; ``prm_ready`` falls in the cycle after the root register samples ``rst_n`` low.
     - bench ``reset_core``
   * - R5
     - A strobe sampled with a record's last beat swaps the pages before the record is written, so the ray is inactive for a whole epoch.
     - high
     - The swap is at the second frame start after the strobe (see S1), by which time a record accepted with the strobe has been written.
     - bench ``epoch_timing``
   * - R6
     - Data bits changed at page swaps change in mid code period.
     - medium
     - The state holds previous, current and next bits; the record's bit takes effect at the code wrap, and each lane uses the bit of its own chip's code period.
     - bench ``code_wrap``, model test of the bit rule
   * - R7
     - A toggle handshake misses a reset of one side: after an even number of writes the core keeps defaults, or keeps old settings after an APB reset.
     - medium
     - Every reset starts a transfer: the APB side sends after its reset, and the core requests a transfer after its reset.
     - bench ``reset_core`` and ``reset_apb``, after odd and even numbers of writes
   * - R8
     - With no input delay on ``rst_n``, sign-off treats it as asynchronous and a synchronizer can resolve differently in four instances.
     - medium
     - ``rst_n`` and ``presetn`` are timed synchronous inputs with one root register each; alignment is specified only under a shared reset.
     - sign-off ``constrained`` and ``crossings`` in both modes; the bench checks frame timing at the ports after reset
   * - R9
     - Clone stages before the state write-back push ray 95's write onto the edge at which slot 0 reads the same bank.
     - medium
     - The write-back leaves uncloned registers by edge 4, and the bank select travels with the slot; clone stages are on the broadcast side only.
     - bench ``continuity`` (rays 0 and 95 over about 1,050 frames)
   * - R10
     - West pins on M4 are blocked or shorted by the parameter macros' M4 obstruction and supply stripes.
     - medium
     - West pins are on M6, set per edge by the pin script.
     - ``scripts/check_floorplan.py`` in CI; sign-off ``routing``, ``drc`` and ``lvs`` pass on run r04
   * - R11
     - One enable for the scale, saturate and port ranks moves frame n's word to frame n + 2.
     - medium
     - Only the port register is gated; earlier ranks load every cycle.
     - bench ``workload`` (``latency_cycles`` = 14) and ``scripts/check_latency.py``, so far on the synthesized netlist only

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Swapping at the first frame start with no record waiting makes the swap frame depend on each instance's stream, so instances sharing a strobe can swap a frame apart and stay 0.1023 chip apart until the next restart.
     - high
     - The pages swap at the start of frame N + 2 for a strobe sampled in frame N, whatever the stream holds.
     - bench ``epoch_timing``, model test of the swap frame
   * - S2
     - A swap just before the code wrap changes the next bit after a leading lane has already rendered chips of the next period with the old bit.
     - medium
     - The state stores the next bit, refreshed from the record except while the integer code phase is 1022.
     - bench ``code_wrap``, model test of the data-bit freeze
   * - S3
     - Synchronous resets cannot reach registers behind a closed clock gate, so an APB reset alone keeps old settings and a lane disabled from power-up never resets.
     - high
     - Every functional clock gate is forced open while its domain's reset leaf is asserted, and a reset lasts at least four clock edges.
     - bench ``reset_apb`` (APB reset alone after writes) and ``reset_core`` (frame 6 renders with the defaults); ``scripts/check_xprop.py``
   * - S4
     - Code table completion in mid-frame lets late slots render one frame earlier than early slots.
     - medium
     - The ready flag is sampled at frame starts only; every ray first renders in frame 6 after a core reset.
     - bench ``early_load``
   * - S5
     - Cloning to exactly 32 loads leaves 33 once the scan input of the next flop is stitched.
     - medium
     - Clones are made for 31 functional loads, and the fanout check also runs on the stitched netlist.
     - ``scripts/check_fanout.py`` on the stitched placed netlist in CI (31 loads at most) and on the final netlist of run r04

Release 1.2 change review
-------------------------

The late change of release 1.2 (refused epoch strobes counted, ``ID``
version 2) was reviewed as a plan before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An epoch accepted before all its records are written is too short for them, but the new count sees only strobes less than two frames apart, so the integrator could read a zero count as proof that every epoch was long enough.
     - medium
     - The interface specification, the integration notes and the reason for the change state that the count covers refused strobes only and that the shortest epoch (max(R, 2) frames, interface specification, Epochs) stays the geometry engine's to keep.
     - ``doc/interface.rst`` (Epochs, Refused strobes) and ``doc/integration.rst``; bench ``epoch_timing``, whose strobes accepted with no record waiting leave the count unchanged
   * - C2
     - Editing ``rtl/`` in place would leave no way to rebuild release 1.1's database, which the metal-only patch needs as its start.
     - high
     - The RTL, bench and model change is ``eco/release_1_2.patch``, which make applies to a copy under ``build/eco``. The frozen sources and flow scripts are unchanged, and ``make signoff RELEASE=1.1`` still builds and signs off release 1.1.
     - run r13: release 1.1's database, rebuilt by make from the unchanged sources and flow, matches release 1.1's fingerprint. ``make signoff RELEASE=1.1`` on the same build, after the configuration was split into ``signoff/mpr.toml`` and ``signoff/mpr_block.toml``, gave SIGNOFF PASS with every own script passing
   * - C3
     - ``[frozen]`` compares the patched layout with a rebuild of release 1.1, which could differ from the layout that was released, and the metal change would then fit a base that was never made.
     - high
     - ``runs/release_1_1.fingerprint`` records release 1.1's GDS layer by layer and its DEF section by section, and the patch stage stops unless the rebuilt start matches it.
     - ``scripts/layout_fingerprint.py`` cases in CI (a moved shape and a moved component fail); run r13
   * - C4
     - The sign-off DRC checks a fifth of the windows, so a release could pass without any changed shape being checked.
     - high
     - More draws (``--seed``) run until every window that holds a changed wire or a used spare cell has passed in one of them. The patch is placed and routed so that its new shapes lie in windows that the draws reach, away from the SRAM column, whose windows came up in none of 17 draws.
     - ``eco/patch_windows.py`` cases in CI; run r13 (seeds and windows in its record)
   * - C5
     - A refused strobe cannot meet the incomplete-record epoch error, and a term with redundant inputs (such as ``running``) leaves mutants that no test can kill.
     - medium
     - The new term is ``prm_epoch && pending``, the least logic that gives the behaviour, and the exclusion is stated in the interface specification and asserted by the bench.
     - bench ``refused_epoch`` (including its exclusion assertion); mutants and coverage on the patched copy in run r13

1.1 GHz grade change review
---------------------------

The plan of the 1.1 GHz grade (release 1.3) was reviewed before the flow
changed (S1 to S4). S5 was found when the release runs' views were read.
The ids are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A new clock tree with fewer balance buffers brings the port registers' mean ``clk`` arrival forward (say from 386.4 to 340 ps at SS). The block's own sign-off and the pin fingerprint still pass, but the die's tree was balanced to release 1.2's figure, so every register of the four instances clocks early and the input budget and the east outputs' hold margin shrink by the difference.
     - high
     - The port registers' mean arrival stays within 10 ps of release 1.2's (386.4 ps at SS, 227.5 ps at FF). The flow puts the delay that the shared trunk takes out of the branches back at the trunk's top, to the tree stage's mean arrival of release 1.2's tree on the same placement, and the ECO stage trims the trunk by threshold voltage to release 1.2's figures on the views' own measure.
     - the views' clock reports of release run r19: ``clk`` -6.8 ps at SS and +7.4 ps at FF, ``pclk`` -4.9 and -5.9 ps against release 1.2's. Run r18, whose trim used another measure, read ``clk`` +14.2 and +13.0 ps and was not released (its record). Runs r15 and r16 compare the global routes' mean arrival with release 1.2's
   * - S2
     - A carry-save accumulator would double the loads of the clear flag (29 sum and 28 carry bits on one copy) past the 32-load rule.
     - medium
     - Clear flags are cloned for every load that an accumulator form has. The grade kept the single-cycle accumulator, because no path group called for a change there (runs r14 to r16), so the clear flags are as in release 1.2.
     - ``scripts/check_fanout.py`` on the synthesized netlist in CI and on the final netlist at sign-off (run r19: 28 loads at most)
   * - S3
     - A bench locked from release 1.2 could give the power check the logic's activity at 1.0 GHz and understate the drop at 1.1 GHz.
     - checked, no fault
     - The bench takes its period from ``+period_ns``, and the power check runs the workload at the constraints' period.
     - the power report of release run r19: the workload runs ``clk`` at 0.91 ns and ``func`` signs it off at 0.909 ns, 93.77 mW at TT
   * - S4
     - A register behind a clock gate would miss a synchronous reset if a gate's enable moved for timing lost its reset term.
     - checked, no fault
     - No gate enable moved in the grade. Every gate's enable still holds its domain's reset leaf.
     - bench ``reset_core`` and ``reset_apb`` on the grade's RTL (CI), and on the synthesized and the final netlist in release run r19's gate-level runs
   * - S5
     - The common trunk leaves the ``clk`` pin one BUFx12 to drive (1.52 fF in the model), where release 1.2's pin net reached two trees' roots across the block. The views count from the pin, so they meet release 1.2's insertion while the die's own last buffer before the pin gets faster: with the assumed BUFx2 the port registers' mean late arrival at SS is 27.1 ps earlier than release 1.2's.
     - medium
     - Not changed in the layout: the statement of the drop-in is the views' insertion, which is met. The integration notes give the pin's capacitance and both measures, so that the die times its ``clk`` paths to the block with the new models before it keeps its tree.
     - ``make insertion-report`` on release run r19's layout, given in the integration notes' release 1.3 section; no die-level run

Power recovery change review
----------------------------

The plan of the power recovery at 1.1 GHz (release 1.4) was reviewed
before the RTL changed. The ids are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Idle macro cycles taken as frame cycles 96 to 99 for every macro. Slots 92 to 95 write back their state and read their code words at edges 95 to 98, so a gate or an input hold built on that rule loses ray 95's update to the write bank in an even frame, and rays 92 to 95 render wrong samples every frame.
     - high
     - Each SRAM's gate is enabled by the macro's own registered ``ce_in`` and nothing else, so a macro is clocked in exactly its access cycles. No input is held.
     - ``make macro-clocks`` in CI: every run of the locked bench with a monitor on each macro, clock edges against ``ce_in`` cycle by cycle; under the sign-off fault ``state_gate_closed`` (write-bank macro's gate closed in frame cycles 96 to 99) it printed ``check_macro_clocks: FAIL macro clock differs from ce_in in 948 cycles: u_state_b_lo in 12 of 12 runs`` and exited 1 in sign-off's copy (run r22's fault log; make then exits 2, as it does for any failed recipe), and the bench fails too (11 of 12 runs)
   * - P2
     - Release 1.3's power read as 95.0 mW by adding the leakage to the groups, which would set the saving at 9.1 mW.
     - checked, no fault
     - The leakage lies inside the groups, which add up to 93.77 mW, so the saving to find is 7.9 mW.
     - the power table of run r19 (``make power-table``): groups and leakage separately
   * - P3
     - The views' clock pins account for 26.6 mW of the macros' 48.87 mW, and the rest cannot come from input toggles at 0.013 pJ each, so the SRAM lever was overstated and the input lever is empty at full load.
     - medium
     - The rest is the specification's fixed SRAM power (20.90 mW for the nine), which the power check adds whatever the macros do, and 1.16 mW of leakage. The plan counts 3.6 mW from the SRAM levers and finds the remainder in named register groups. Inputs are not held.
     - the power tables of runs r19, r20 and r22 by component, unit, macro pin class and register group (``runs/``), and run r20's record
   * - P4
     - An SRAM gate samples its enable one gate delay before the macro's clock pin, so the enable has less time than the address.
     - medium
     - Each gate stands beside its macro, and its enable is the registered ``ce_in``. The SRAM gate enables are a path group of their own in ``make path-groups``.
     - the SRAM gate enables' group in the path groups of run r20's tree stage (+303 ps at the least) and of release run r22's layout (its record)
   * - P5
     - A macro clock moved by a few picoseconds moves the macro inputs' hold at FF and the read path's setup at SS, so release 1.3's hold cells on macro inputs do not carry over.
     - low
     - The macro paths are timed and repaired again on the new tree, and their hold cells are counted by path class.
     - hold cells by path class in the power tables of runs r19, r20 and r22 (SRAM inputs 926, 897 and 988; 1,815, 1,819 and 1,731 in all)

Wide outline change review
--------------------------

The plan of the wide-outline derivative (release 1.5) was reviewed before
its floorplan was built. The review found the outline, the macro area, the
pin counts and pitches and the north and south port wires right, and could
show no IR fault. The first plan closed the derivative at 0.909 ns; it now
closes at 1.0 ns, because W3's extra wire would have taken most of release
1.4's margin. The ids are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Each SRAM has its pins on one long side, so seven macro columns have seven pin faces and need four channels; the first arrangement had three, with three parameter macros on one channel, two of them stacked in 168 um against 122 um of core height.
     - medium
     - Five columns (the state macros and the code macros each stacked in one), three channels and two joints, 138 um of the 192.2 um core. Each column's macros and pin side are listed in the outline's settings.
     - floorplan check in CI on the wide floorplan (columns, orientation, each pin face at least 10 um from the next macro) and its failing case with a pin face turned to a joint; density map of run r23's placement
   * - W2
     - A macro column flush with the west core edge blocks M1 to M4 over 84 to 89 um, so about 30 of the 106 west pins and ``clk`` would have no row within 5 um.
     - medium
     - Column 1 stands 14.26 um in from the west core edge, ``clk`` enters at 41.3 um, below the band, and north pins lie only over channels and the free east part.
     - floorplan check (every pin within 5 um of a row, worst 1.96 um; ``clk`` clear of every macro's span) and its failing case with a north pin over a macro; port wire check at sign-off (run r26: 467 ports within 5 um of their nearest row)
   * - W3
     - The first band put the state, parameter and code channels 74 um and 148 um apart, against 20 and 40 um in release 1.4, costing an estimated 50 to 70 ps on the phase advance and the code bank select at latency 14.
     - high
     - The state macros face the rates' parameter macro across channel 2, and the code macros stand back to back with the state macros. The derivative closes at 1.0 ns.
     - path groups of run r23 at placement beside run r22's: state write-back, SRAM gate enables and stream inputs as short as in release 1.4 or shorter, the lane-field broadcast 59 ps longer and +54.0 ps at 1.0 ns; the same groups on run r26's final layout (lane-field broadcast +17.8 ps, state write-back to the SRAM gates +468.3 ps)
   * - W4
     - The plan allowed an RTL change for the derivative and also required release 1.4 to build unchanged from the same commit, which cannot both hold.
     - medium
     - No RTL change. Both outlines take their settings from ``flow/outlines/NAME.json`` through the same scripts.
     - release 1.4 rebuilt from the changed scripts (run r24): every stage database through the clock tree byte for byte run r22's, and sign-off's record check without ``--record``
   * - W5
     - The core's centre lies about 30 um inside the parameter macros' span, where only channel rows are, so a trunk ending there sends every branch to the lanes back down a channel.
     - low
     - The trunk runs straight from the west pin to the root point (96, 42) um below the band, and both tree roots are moved there.
     - run r23: with the builder's root at (97, 70) um in channel 2 the groups stood at 498 to 523 ps, with the root point at 399 to 423 ps; the clock-tree check at sign-off (run r26: insertion 380.8 to 408.7 ps, skew 27.9 ps, port registers within 11.5 ps of the mean)
