Run 021: first build of release 1.3, stopped at global route
============================================================

``make signoff SIGNOFF_FLAGS=--record RUN=021`` on 8 threads, from a fresh
clone of commit 7a5455b (the clock buffer sizes and flavour recovery of run
020 on release 1.3's RTL) into an empty build folder. It was stopped in the
global route stage after 30 minutes, and it decided two changes.

The balance after the tree added 478 trim buffers, twice as many as on
release 1.1's netlist in run 020::

   Balance round 1: mean 249.4 ps, 208.1 to 336.6, target 323.5, 564 buffers changed
   Branch balance: 478 delay buffers on 109 branches

One branch set the target. Bank 6's address gate stood in the channel west
of banks 5 and 6, and the leaf that drives it, half of its eight registers
and the subtree's first buffer east of them, so its clock crossed the two
SRAMs twice and its registers came 50 ps after every other branch. Every
other branch was raised to them. With the sizes put back to BUFx12 the
branch stayed as late, so the sizes were not the cause. The fix moves each
clock gate, with the first buffer of its subtree, beside the leaf that
drives it (run 020: 158 trims, no branch apart).

On this run's repaired database, with the activity of its own gate-level
simulation (signoff's activity of ``4_2_cts_repair.odb`` through a scratch
configuration), the standard cells read 15.36 mW on the placement
estimate, against 17.42 mW for run 018.

Global route
------------

The first route converged after 11 extra iterations, as in run 018, with
setup at -17.6 ps before the repair. The hold buffers of the repair were legalized up to 49 um from their pins, and the incremental
route that follows did not end::

   delta HPWL                    2 %
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: cfg_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_0_cfg_clk

A stack trace after 20 minutes stood in ``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::endIncremental``. A full route in place of the
incremental one, tried on the same database, stopped with GRT-0116: a few
gcells of the channel between banks 0 and 1 (x 17 to 28 um) were over by
one track, with feature and refill inputs, port hold buffers and a clock
leaf. With the gate change, 12% of each layer held back took 18 and more
extra iterations at the first route, 9% took 3 and 6% none, and both
finished the stage in under two minutes (run 020). The flow now holds
back 9%.
