Run 031: the global-route estimate by net class, stopped in global route
========================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=031`` on 8 threads, from a
fresh clone of commit 5aa66b5 into an empty build folder, with a scratch
run of the same global route stage beside it on run 027's tree (the same
inputs but for the tree repair's eight more delay cells; the build's own
stage reached the same point 18 minutes later, line for line).

The change
----------

Run 027's record traced the setup gap from global route to extraction
(28.5 ps) to the wire values of ``route_rc.tcl``, fitted to the clock
nets, which read signal nets over 10 um 15% to 18% low. Commit 5aa66b5
kept the clock values for the clock nets and for signal nets under 2 fF,
and read the longer signal nets from a second estimate with values fitted
to run 027's extracted signal nets. ``scripts/rc_study.sh`` on run 027's
routed database, which writes the estimate as one SPEF and times it in a
session of its own, read::

   class                     count     placement  global_route     extracted
   register to register       5278          -6.1         -17.6         -22.2
   core_clk registers                    280.0         257.5         257.8
   signal, 10 to 50 um            5937     23547     27575     27193   (C, fF)
   signal, 50 um and over          709      8644     10622     10365

that is, register-to-register setup within 4.8 ps of extraction on the
mean of the worst 50 endpoints (30.1 ps with the clock values alone), and
the clock as before.

What the build did
------------------

The repair after the tree came out as in run 027, with the feature bus
inputs' larger hold drift: ``1005 delay cells inserted ... on 917
endpoints`` (run 027: 997 on 909), and +10.2 ps setup at SS, +11.0 ps
hold at FF. Global route's first estimate then read the hold at FF at
-23.6 ps (TNS -4,265 ps; run 027: +3.4 ps), and its repair put in 49 slew
buffers, 84 setup buffers and 25 hold buffers at the SRAM write pins (run
027: 12, 51 and 9). Legalization moved the new cells 22 um on average
(total 7,055 um, +6% of the wire length), and the incremental route after
the repair began taking the non-default rule off clock nets for
congestion::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_0_cfg_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: cfg_clk

The scratch run's incremental route had not ended 24 minutes later, and
both were stopped.

Cause
-----

Timing the same estimate in a session of the flow (run 027's global route
database) showed the clock nets with pin capacitance alone, for example
``clkbuf_1_0_0_core_clk`` at 5.2 fF against 36.1 fF, so every clock arrived
early and the SRAMs' hold read -22.8 ps at ``wd_in[49]`` of bank 0. The
stage had read its partial SPEF of the long signal nets after the
estimate, and ``read_spef`` leaves every net that its file does not name
without wires: the clock nets and the short signal nets lost theirs. The
study had not shown this, since it reads one SPEF of every net. The
estimate now puts the long nets into the clock values' SPEF of every net
and reads that, and the same session then read the worst setup at -17.6
ps and hold at +0.7 ps, as the study does.

Release 1.4 leaves the estimate by net class off (``ROUTE_LONG_NET_CAP``
empty, commit 56a8b9b), so that its build does not wait on a stage that
no build has run; slew repair aims 25% under the limit in place of 30%.

The mended estimate at global route
-----------------------------------

A scratch run of the global route stage with the mended estimate
(``ROUTE_LONG_NET_CAP=2.0`` given to make, slew repair at 25%) on the tree
of this build, not committed as a build and not routed, ended in 20
minutes on 8 threads without a clock rule taken off::

   Before repair      slow -12.4 ps setup     fast +2.8 ps hold
   After round 3      slow -11.3              fast +11.0
   After repair       slow  -3.4              fast  +7.0  (ports with the 6 ps credit)

Its repairs put in 60 slew, 54 setup and 57 hold buffers (run 027: 38, 51 and 13), legalization moved
cells at most 46 um (+1% of wire length at most), and the port hold
rounds resized 442 chain cells. Setup at SS stays 3.4 ps short at the end
of global route, where run 027, with the clock values alone, read +6.3 ps
and then -22.2 ps on extraction. ``make power-estimate`` on run 027's
activity read 15.092 mW for this database against 15.070 mW for run
027's global route database. Its detailed route (a scratch run, 8
threads, beside run 032's) went 11761, 2763, 2113, 347, 92, 41, 41
violations over its first seven iterations and was stopped there, to
leave the machine to run 032; so the gap from global route to
extraction with this estimate is not measured. A build with it is the
next step for that gap; release 1.4 is built without it.
