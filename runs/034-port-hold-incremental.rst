Run 034: release 1.3.1 with incremental port hold rounds, stopped in global route
================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=034`` on 8 threads, from a
fresh clone of commit 4ac5257 into an empty build folder. Against run 033
(commit 3c0b530, then 1483e28) the flow changes only the port hold rounds
at global route and the end of detailed routing:

- each round routes only the nets of the chain cells that it resized,
  incrementally, and every other cell keeps its place (run 033 moved all
  972 chain cells back to their registers in every round and routed the
  whole block again);
- a resized cell that legalization would move more than 10 um keeps its
  former size and place (``PORT_HOLD_RESIZE_REACH``);
- detailed routing ends by its 14th iteration (24 before).

Trial before the run
--------------------

The rounds were first run in a scratch session on run 033's global-route
database, which its own rounds had already sized. They took 13 s each in
place of about 7 minutes, with 11, 1 and 0 changes; legalization would
have moved four of the resized cells 13.5 to 33.2 um, and they kept their
former size and place. Hold at FF ended at +7.5 ps, as in run 033.

Stop
----

Synthesis to global route's slew and hold rounds gave the same figures as
run 033 (global route's first wire length 290,849 um, 59, 9 and 0
buffers in the slew and hold rounds, no slew split). The first port hold
round resized 307 chain cells. Legalization would have moved one of them,
``port_hold_363613`` (HB4xp67 to HB2xp67), 16.1 um, so it kept its
size, but its former place had been taken in the meantime, and it was
legalized 41.0 um away. The incremental route of the round's nets was
then still in maze routing, on one thread, after 25 minutes (a stack
read by ``gdb`` showed ``GlobalRouter::endIncremental`` in
``FastRouteCore::mazeRouteMSMD``). The run was stopped there.

Commit bfe2b2e follows the first round with a full route, as run 033 did,
and keeps the incremental route for the later rounds, which change few
cells. A narrower cell keeps its place, so that legalization moves only
the cells that a round made wider (the HB4xp67 above was made narrower).
Run 035 is that commit's build.
