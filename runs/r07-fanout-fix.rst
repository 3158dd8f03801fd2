r07: fanout fix, stopped in detailed routing
============================================

Run r07 was started on commit 1aefc3f from an empty build folder in a
clean checkout with ``make signoff SIGNOFF_ARGS=--record`` on 8 threads. It
carried, against r06, the copies of the lanes' product sign register and
the second lane reset branch (commit 5c44dee, for the register fanout
limit) and the scan output buffers placed at their pins.

What it reached
---------------

- Global routing: setup +12.9 ps at SS, hold +5.0 ps at FF, no overflow
  (the flow's own timer on the global routes).
- Detailed routing was under way when the run was stopped.

Why it was stopped
------------------

Sign-off of r06's routed layout, which finished while r07 was routing,
showed three faults that r07 still had: the chain reordering ended a chain
on the earliest leaf (port skew 50.55 ps), it split two synchroniser pairs
(the first-stage pattern missed the ``$_DFF_P_`` suffix), and the ECO
stage's router stopped with DRT-1231 on an untouched pin. Commits 9382833,
3c561fe and d5adec6 fix them. Two detailed routes at once need about 43 GB
of the machine's 47, so r07 was stopped to give its place to r08, which
carries all three fixes. No figure of r07 beyond global routing exists.
