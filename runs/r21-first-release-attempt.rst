r21: stopped release attempt
============================

Run r21 was started as the release run of commit 6f5cb94 (a clean clone,
an empty build folder, ``make signoff CORES=12 SIGNOFF_ARGS=--record``)
and stopped by hand in detailed routing, 40 minutes in, when the CI run of
the same commit failed ``make fanout`` on the synthesized netlist:

.. code-block:: text

   97  u_render/u_seq/frame_shift[0]$_DFFE_PP_  (DFFHQNx1_ASAP7_75t_L)
   97  u_render/u_seq/frame_shift[1]$_DFFE_PP_  (DFFHQNx1_ASAP7_75t_L)
   check_fanout: FAIL 4 registers drive more than 32 loads

Commit a388676 had taken the lanes' 48 output shift copies straight from
the sequencer's ``frame_shift`` and dropped each lane's ``shift9_q``, so
each of its four bits reached 96 copies. Run r20 had the same netlist; its
flow stopped before the sign-off that would have shown it. Commit cc99f50
puts ``shift9_q`` back and gates the copies to the cycle after it changes
(largest register fanout 27 on the synthesized netlist); run r22 is its
release run.

What r21 showed of the flow changes of 6f5cb94, up to the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
     - r21
   * - SRAM gates, levels above the nearest leaf
     - (BUFx12 per macro, at the leaf's parent)
     - 2 to 4 (ICGx2)
     - 1 or 2 (ICGx8DC)
   * - Global routes, group means before balancing (ps)
     - 393.5 to 448.6
     - 390.8 to 468.7
     - 368.0 to 435.3
   * - Global routes, after balancing (ps)
     - 436.6 to 459.5
     - 456.9 to 482.8
     - 423.3 to 448.2
   * - Balance buffers, tree stage + global routes
     - 114 + 189
     - 128 + 127
     - 145 + 107
   * - Hold cells after the global routes
     - 1,815
     - 1,819
     - 1,794

The worst setup slack that the flow's reports print with ``scan_en``
free was -159.2 ps at the tree stage and -10.3 ps on the global routes,
on ``scan_en`` into the test enables of ``pclk`` flip-flops and clock
gates, which ``func`` does not time (``scan_en`` held low) and ``shift``
times at 10 ns. Setup is no longer repaired on those paths.
