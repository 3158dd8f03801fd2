Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner for hold, from the flow's
own timer. Figures that rest on the fakeram views are estimates, because
those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 trial synthesis
     - 0878b5c
     - synthesis
     -
     -
     -
     -
     -
     - 54,253
     - 13,854
   * - r02 trial placement
     - f1f4b09
     - detailed placement
     - +76.6
     - 0
     - -21.5 (before the clock tree)
     - 189 tiles (0.22%, estimate)
     -
     - 51,669
     - 14,761
   * - r03 first route
     - f1f4b09
     - detailed routing, stopped in its second iteration
     - +10.1 (global route)
     - 0
     - +5.8 (global route)
     -
     - 1,094 (router, stopped)
     -
     -
   * - r04 first full pass
     - 23ba3f9
     - sign-off (ECO stage, GDS)
     - +37.1 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0
     - 64,135
     - 15,548
   * - r05 supply mesh
     - 675984c (made again at 9b6bd41)
     - sign-off (ECO stage, GDS): SIGNOFF PASS, netlist four-state run failed
     - +31.5 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0
     - 64,004
     - 8,473
   * - r06 clock tree
     - 68d314a
     - final report; ECO stage stopped (DRT-1231); sign-off of the layout before the ECO: SIGNOFF FAIL
     - +45.9 (sign-off)
     - 0
     - -4.4 (sign-off, before the ECO)
     - 0
     - 0
     - 55,972
     - 7,974
   * - r07 fanout fix
     - 1aefc3f
     - detailed routing, stopped
     - +12.9 (global route)
     - 0
     - +5.0 (global route)
     - 0
     -
     -
     -
   * - r08 chain ends
     - d5adec6
     - ECO stage, stopped (memory for r09)
     - +29.6 (final report, extracted)
     - 0
     - -3.8 (final report, extracted)
     - 0
     - 0 (detailed routing)
     -
     -
   * - r09 tree rebalanced
     - 790957a
     - ECO stage, full reroute after DRT-1231, stopped at the session's end; sign-off of the layout before the ECO stage
     - +49.4 (sign-off, before the ECO)
     - 0
     - -9.2 (sign-off, before the ECO)
     - 0
     - 0
     - 57,788
     - 8,121
   * - r10 Vt-swap ECO, release 1.0
     - 22bea5f to the final report, 5f4678e ECO stage, 859c3f6 sign-off (release 1.0)
     - GDS, views; SIGNOFF PASS
     - +32.0 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0
     - 58,127
     - 8,170
   * - r11 port buffers and spare cells
     - e85c68d, ECO stage 821c36d
     - ECO stage, stopped (machine lost); sign-off of the layout before the ECO stage
     - +26.5 (sign-off, before the ECO)
     - 0
     - -33.3 (sign-off, SS, before the ECO)
     - 0
     - 0 (detailed routing)
     -
     -
   * - r12 input hold margin, release 1.1
     - d36a141
     - GDS, views, release run; SIGNOFF PASS
     - +24.5 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0
     - 59,097
     - 8,281
   * - r13 metal-only ECO, release 1.2
     - abb72c4 (release 1.1's database from 4b02dcb)
     - patched GDS, views, release run; SIGNOFF PASS
     - +24.5 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0 (16 nets routed again)
     - 0
     - 59,097
     - 8,281
   * - r14 first look at 909 ps
     - 9e73e84
     - global routing
     - -3.1 (clk, global routes)
     - -3.1
     - +5.0 (global routes)
     -
     -
     -
     -
   * - r15 balance by region
     - b6a5fde
     - detailed routing; ECO stage stopped
     - +8.2 (final report)
     - 0
     - -2.9 (final report, FF)
     - 0
     - 0
     -
     -
   * - r16 common clock trunk
     - d42981d
     - detailed routing, partial sign-off; ECO stage stopped
     - +6.2 (sign-off, before ECO)
     - 0
     - -3.9 (sign-off, FF, before ECO)
     - 0
     - 0
     -
     -
   * - r17 fanout fixes
     - fc5c991
     - global routing
     - +19.7 (global routes)
     - 0
     - +5.0 (global routes)
     - 0
     -
     -
     -
   * - r18 first release run of the grade
     - 5362681
     - sign-off, views, ``--release``, DRC seeds; not released (views' ``clk`` insertion +14.2 / +13.0 ps)
     - +16.2 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 58,690
     - 8,365
   * - r20 power recovery, first run
     - a388676
     - routed; ECO stage stopped (signal 11); power check alone on the routed layout: 84.94 mW
     - +12.2 (flow extraction, ``scan_en`` low)
     -
     - -1.7 (flow, before the ECO stage)
     - 0
     - 0
     -
     -
   * - r21 release attempt
     - 6f5cb94
     - detailed routing, stopped by hand (fanout 97 in the netlist)
     -
     -
     -
     - 0
     -
     -
     -
   * - r23 wide outline, placement and trees
     - 64493c6, 35e9d87
     - global routes
     - +16.9 (global routes)
     - 0
     - +5.0 (global routes, FF)
     - 0
     -
     - 57,371
     -
   * - r24 release 1.4 rebuilt
     - 64493c6
     - sign-off, every own script; stage databases byte for byte r22's
     - +1.1 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 58,666
     - 8,370
   * - r25 wide outline, routes and ECO stage
     - 35e9d87 to 4af9ac5
     - sign-off: one M3 corner spacing from the patch router
     - +10.7 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 1
     -
     - 8,392
   * - r26 release 1.5, wide outline
     - 0774e4f
     - sign-off, views, ``--release``, DRC seeds; released; 77.51 mW
     - +9.9 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0
     - 58,770
     - 8,390
   * - r27 release 1.4 rebuilt, exact allowance
     - 777379a
     - sign-off, every own script, views, ``--release``; every stage's results but the global-route database byte for byte r22's
     - +1.1 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 58,666
     - 8,370
   * - r28 release 1.5 rebuilt, exact allowance
     - 777379a
     - sign-off, every own script, views, ``--release``; every figure recorded by r26 equal
     - +9.9 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0
     - 58,770
     - 8,390
   * - r22 release 1.4
     - cc99f50
     - sign-off, views, ``--release``, DRC seeds; released; 84.80 mW
     - +1.1 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 58,666
     - 8,370
   * - r19 release 1.3
     - af20a1e
     - sign-off, views, ``--release``, DRC seeds; released
     - +16.2 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0
     - 58,690
     - 8,365

Records
-------

.. toctree::

   r01-trial-synthesis
   r02-trial-placement
   r03-first-route
   r04-first-full-pass
   r05-supply-mesh
   r06-clock-tree
   r07-fanout-fix
   r08-chain-ends
   r09-tree-rebalanced
   r10-vt-swap-eco
   r11-port-buffers
   r12-input-hold-margin
   r13-metal-eco
   r14-first-909
   r15-balance-by-region
   r16-common-trunk
   r17-fanout-rtl
   r18-release-attempt
   r19-release-1-3
   r19-power-table
   r20-power-recovery
   r20-power-table
   r21-first-release-attempt
   r22-release-1-4
   r22-power-table
   r23-wide-placement
   r24-release-1-4-rebuilt
   r25-wide-route
   r26-release-1-5
   r26-power-table
   r27-release-1-4-exact-allowance
   r28-release-1-5-exact-allowance

``runs/signoff.csv`` holds the figures that the last full sign-off run of
each configuration recorded (``make signoff SIGNOFF_ARGS=--record``): the
rows of ``mpr_1g1`` from run r22 (release 1.4) and those of ``mpr_wide``
from run r26 (release 1.5).
