Run 033: first layout of release 1.3.1, the register port repair
=================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=033`` on 8 threads, from a
fresh clone of commit 3c0b530 into an empty build folder. The RTL carries
the register port repair (commit cc16e22), and the flow is release 1.4's,
closed in ``func`` (``TIMING_MODE := func``) and with the slew split at
global route (commit a4a2cb0).

Stop in global route
--------------------

Synthesis to the tree's repair ran as in run 032. The synthesized
netlist has four more flops than release 1.3's, and the ``cfg_clk`` chain
holds 67 flops. The tree put the core port registers within -9.6 to +11.2
ps of the registers' mean (typical corner). Global route stopped on the
route after the first port hold round::

   [WARNING GRT-0704] Try reduce the layer adjustment from 9% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

Four gcells were over by one track, at bank 0's pin edge (x = 17.7 to
18.8 um, y = 69 and 79 um), on feature bus and refill nets and their new
chain nets. That route allowed 30 extra iterations. Commit 1483e28 gives
it 100, and leaves at most 10 gcells over to detailed routing. The build
was started again in the same clone at that commit. The stamps of every
stage before global route were unchanged, so those stages were kept, and
the commits between 3c0b530 and 1483e28 change no input of them.

Global route
------------

The stage took 7,578 s, against 1,830 s in run 032. The port hold rounds
ran to their limit of 8 (307, 28, 20, 11, 7, 6, 9 and 10 changes), and
each round routes the whole block again, about 7 minutes a round here.
Run 032's record does not give its number of rounds, and the cost of the
limit of 100 iterations against 30 was not measured. No route after the
rounds was over capacity, so the fallback was not used.

::

   After round 3
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         21.9          0.0       25.9          0.0
     fast         92.7          0.0       11.0          0.0
   SLVT drivers within 30% of the slew limit: 0, resized 0
   Nets split for slew over 240.0 ps: 0
   Port hold: 0 delay cells inserted, 398 resized, 965 on 921 endpoints
   After repair
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         -3.2         -6.1       26.0          0.0
     fast         88.7          0.0        7.5          0.0

The slew split found no net over its aim, because the slew repair before
it had left none. The port hold rounds after it cost 25 ps of setup and
left four pins over the 320 ps limit on the estimate::

   gen_bank[1].u_bank_port.write_word[60]$_DFF_P_/D  320.00  325.84   -5.84 (VIOLATED)
   port_hold_1203697/Y                   320.00  323.90   -3.90 (VIOLATED)
   u_feature_pipe.west_data[232]$_DFF_P_/SI  320.00  321.52   -1.52 (VIOLATED)
   hold5024/Y                            320.00  321.01   -1.01 (VIOLATED)

Each of these nets is driven by a delay cell that stands about 31 um south
of its register, in the channel between banks 0 and 1, for example
``port_hold_1203697`` (HB1xp67) at (24.1, 46.8) driving
``gen_bank[1].u_bank_port.write_word[60]`` at (24.6, 78.2). The channel
is full, so legalization put the cells at its south end. A session of
``flow/scripts/load.tcl`` on this stage's database, with a new global
route, read the same kind of nets up to 356.3 ps (``hold5166/Y``, a hold
buffer of the resizer). No slew repair runs after the port hold rounds,
and the ECO can only move such a driver to a faster flavour.

``runs/placed-033.png`` shows the cells of this stage's database
(``5_1_global_route.odb``) by unit, written with the flow's
``cell_dump.tcl`` and ``placement_picture.py`` as ``make picture`` does
for a final database. The delay cells above stand in the green and red
column between the first two SRAMs from the west.

Not done in this run
--------------------

Detailed routing was stopped unfinished in its tenth iteration, after
about 90 minutes (part of it beside two CI runs). Its violations by
iteration::

   12410 3406 2529 374 100 57 44 43 43

From the seventh iteration on it held at 43 or 44, as run 031's scratch
route held at 41. The stage allows 24 iterations and then reroutes the
nets of the markers left among held wires, so it might still have ended
clean, but not before the time to land. The markers were not read, since
the router writes them only at its end. Every stage after detailed
routing, signoff, ``--release`` and the release records were not run on
this layout.
