r05: denser supply mesh and buffered scan outputs
=================================================

The r04 flow with the two fixes that r04's sign-off called for (commit
675984c): the M8 and M9 supply straps at a 10.8 um pitch instead of 21.6,
keeping every strap of the old mesh, and a BUFx2 between the last
flip-flop of each chain and its ``scan_out`` port. The RTL is that of
f1f4b09. The run started from the floorplan, since synthesis was
unchanged.

The fix of the mesh was chosen on r04's routed block before this run: with
the sign-off run's instance powers and bump points, the VSS drop fell from
3.30% to 2.52% with the denser M8 and M9 mesh, and to 2.21% with M7 straps
at 5.4 um as well. The M7 straps were left out, because M7 also carries
signals.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r04
     - r05
   * - port registers moved after the tree (two rounds)
     - 6, 2
     - 38, 26
   * - clock tree stage, setup / hold (ps)
     - +10.3 / +11.9
     - +13.0 / +10.0
   * - global route, setup / hold (ps), overflow
     - +11.6 / +14.5, 0
     - +11.5 / +14.7, 0
   * - detailed routing violations by iteration
     - 13,200, 901, 425, 27, 3, 3, 0
     - 13,307, 931, 369, 0
   * - final report, setup / hold (ps)
     - +37.4 / -4.4
     - +31.4 / -8.2
   * - repair buffers in the final layout
     - 11,913
     - 11,753

The ECO stage started on 28 nets with hold misses (router passes: 122,
108 violations). The run was stopped during that stage, so it has no full
sign-off result.

The two fixed items were judged on the routed layout before the ECO stage
(``base/6_final``), which the ECO changes only by hold buffers and the
28 nets that they touch:

.. code-block:: text

   signoff run signoff/mpr.toml --only ir,electrical -D layout=base/6_final
   ir pass drop/VDD 2.4944 % (at most 3), 17.5 mV at clkbuf_3_0_0_u_render/g_lane[0].u_lane/lane_clk (57.24, 142.29)
   ir pass drop/VSS 2.5151 % (at most 3), 17.6 mV at u_render/u_state_b_lo/u_macro (47.24, 30.576)
   electrical pass port_buffers 0 ports meet logic with no buffer or pad between

Their pending rows were removed. The next
``make signoff`` starts again from the ECO stage if the build folder
survives, and from the floorplan otherwise.
