r20: first power recovery run
=============================

Run r20 is the first run of the power recovery at 1.1 GHz, on the
sources of commit a388676: every SRAM clocked through a gate on its own
``ce_in``, each code macro read only when the code window needs its word,
the lanes' output stages and shift copies clocked only in the cycles in
which they load, and the code generator stopped once the table is
complete. It ran from a copy of that tree with an empty build folder
through the flow's stages (``make place CORES=3``, ``make cts CORES=8``,
then ``make signoff CORES=12``), which stopped in the ECO stage. The
power check then ran alone on the routed layout before the ECO stage
(``signoff run --only power -D layout=base/6_final``).

Before the RTL changed, release 1.3 was rebuilt from its commit (af20a1e)
in a clean clone with an empty build folder, ``make signoff CORES=12``,
which gave run r19's figures again to the last digit (93.768 mW, setup
+16.2 ps, hold +3.0 ps). Its power table is ``runs/r19-power-table.rst``
and r20's is ``runs/r20-power-table.rst``, both written by ``make
power-table``.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - mW at TT, workload frames 103 to 280
     - r19 (release 1.3)
     - r20 (base layout)
   * - total (``power_mw``)
     - 93.77
     - 84.94
   * - macros, of which 20.90 is the specification's fixed SRAM power
     - 48.87
     - 45.17
   * - clock
     - 13.12
     - 11.70
   * - sequential
     - 18.35
     - 15.28
   * - combinational
     - 13.43
     - 12.79
   * - leakage (inside the groups)
     - 1.23
     - 1.23

In r19 every macro's clock pin toggled in 99.9 of 100 cycles and drew
2.956 mW, the other inputs 0.0004 mW by the power check's count (0.01 to
0.30 mW by the views' input energy times the toggles, which the check
does not charge), the outputs up to 0.055 mW and the leakage 0.129 mW.
The rest of the macros' 48.87 mW is the fixed 3.3, 2.2 and 1.65 mW per
macro that the power check adds from the limits. The macros were clocked
in 899 macro cycles a frame and enabled in 866.

By unit, the clock tree drew 12.85 mW, the eight lanes 3.36 to 3.46 mW
each, the sequencer 2.92 mW, the stream 0.41 mW, the code generator
0.38 mW and the 1,815 hold cells 0.23 mW (926 on macro inputs, 313 on
input ports, 576 internal). The lanes' flip-flops are 98% behind their
lane gates, which are open 99.9% of the time at full load, so those
gates save nothing on the workload. The register groups that the table
named for the remaining 4.3 mW beyond the SRAM levers:

- the lanes' output stages ``round11_q``, ``scaled12_q``, ``out13_q``
  (1,184 flip-flops, 2.23 mW) and ``shift10_q`` (384, 0.53 mW), read only
  by the port register once a frame;
- the code generator (271 flip-flops, 0.37 mW), idle once the table is
  complete;
- the stream's written flags (192 flip-flops, 0.26 mW), which change only
  at a swap or a record write;
- the clock tree's leaves below those registers.

A trial of flow downsizing on r19's routed layout, with the sign-off's TT
activity and parasitics: every logic cell (not clock, gate, flip-flop,
hold, port or spare cell) with more than 120 ps of setup slack at SS went
to the smallest usable drive of its family, and any that then had less
than 100 ps went back. 5,626 cells were downsized, the power fell by
0.13 mW (72.87 to 72.74 mW without the fixed SRAM power) and the worst
setup slack from +16.2 to +12.1 ps, through the slews and loads of the
cells beside them. It is not used.

What r20 gave
-------------

The gated groups did what the table called for: the macros fell by
3.69 mW (the odd-word code macro is clocked in 6.3 cycles a frame, the
even-word one in 95.9, the others in 95.9 or 96.4), the sequential power
by 3.07 mW, the clock by 1.42 mW and the combinational by 0.64 mW. The
output gates are open in 3.0% of cycles, the shift gates in 1.0% and the
code generator's gate in none of the window. Total 84.94 mW.

Two faults stopped the run from being a release candidate:

- The SRAM gates are the wrappers' ICGx2, which drive the 25 fF macro
  clock pin in 79 ps at SS (Liberty table, 40 ps input slew), about 44 ps
  slower than release 1.3's BUFx12 there. Hung where the macro's clock
  would not arrive after the latest flip-flop group, they went two to four
  levels up the register tree (``post_cts: ... 4 levels above leaf``), on
  long wires from high tree nets. On the global routes every group then
  arrived about 20 ps later than in r19 (groups 390.8 to 468.7 ps before
  balancing, against 393.5 to 448.6), and the ECO stage's trim left
  ``clk``'s port registers at 242.3 ps at FF against release 1.2's 227.5.
- The flow times ``scan_en`` free at 909 ps, so the input's budget also
  reaches the clock gates' test enables, which only ``shift`` uses (at
  10 ns); sign-off holds ``scan_en`` low in ``func``. With the gates
  earlier against the registers' mean arrival, that path read -39.0 ps
  (``scan_en`` to ``g_lane[7]``'s gate), the ECO stage's ``repair_timing``
  took it on and stopped with signal 11 in ``UnbufferMove``. With
  ``scan_en`` held low, the routed layout's worst setup on the flow's
  extraction was +12.2 ps.

Fixes for run r21 (commit 6f5cb94): the SRAM gates become ICGx8DC where
they are hung (35 ps for the same load), setup is repaired and judged with
``scan_en`` held low as ``func`` signs it off and hold with ``scan_en``
free, and the stream's written flags are clocked by group of eight rays.
The hold cells (1,819: 897 on macro inputs, 321 on input ports, 601
internal) were not below r19's 1,815.
