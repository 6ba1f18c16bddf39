Runs
====

Each run that decided something has its own record. Slacks are in ps at the
slow corner unless a row says otherwise, and the area in um2 includes the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - :doc:`001-synthesis`
     - synthesis (ideal clocks, no wires)
     - +73.8
     - 0
     - -14.5 at 878 port flops, before repair
     - n/a
     - n/a
     - 8,778 (3,274 cells, 5,504 SRAMs)
   * - :doc:`002-floorplan-outline`, the plan's row
     - global placement
     - -271.4
     - -6,292
     - not run
     - not run
     - not run
     - 9,029 (3,525 cells, 5,504 SRAMs), die 189.0 x 94.5 um, 34.3%
   * - :doc:`002-floorplan-outline`, pairs back to back
     - global placement
     - -23.1
     - -37.9
     - not run
     - not run
     - not run
     - 9,029 (3,525 cells, 5,504 SRAMs), die 172.8 x 86.4 um, 45.8%
   * - :doc:`003-power-grid`
     - placement, static drop estimate
     - +0.8
     - 0
     - -12.8 (fast, ideal clocks)
     - 0
     - not run
     - 9,270 (3,766 cells, 5,504 SRAMs)
   * - :doc:`004-placement-repair`
     - placement (repair, detailed placement)
     - -2.5
     - -2.8
     - -12.6 (fast, ideal clocks)
     - 0
     - not run
     - 9,340 (3,836 cells, 5,504 SRAMs), die 173.9 x 86.9 um
   * - :doc:`005-reset-ready-paths`
     - placement (repair, detailed placement)
     - +18.5
     - 0
     - not run
     - 0
     - not run
     - 8,982 (3,478 cells, 5,504 SRAMs), die 171.2 x 85.6 um
   * - :doc:`006-clock-tree`
     - clock tree and repair on the built tree (placement parasitics)
     - +4.0
     - 0
     - +3.7 (fast)
     - n/a
     - not run
     - 9,416 (3,912 cells, 5,504 SRAMs)
   * - :doc:`007-placed-logic-checks`
     - placement; signoff size, structure, equiv, crossings, gatesim pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as run 005
   * - :doc:`008-route`
     - routed, ECO, fill, GDS; whole signoff run: SIGNOFF PASS
     - +10.6 (signoff +7.4)
     - 0
     - +0.5 fast (signoff +0.8)
     - 0 (global route)
     - 0 (router and signoff deck)
     - 9,255 (3,751 cells, 5,504 SRAMs), 49.6% outside the halos
   * - :doc:`009-clean-build`
     - one clean ``make signoff`` of run 008's scripts: SIGNOFF PASS, the
       same final DEF; estimate against extraction
     - +10.6 (signoff +7.4); global route -24.4, extracted -91.2 before the
       ECO
     - 0
     - +0.5 fast (signoff +0.8)
     - 0 (global route)
     - 0 (router and signoff deck)
     - 9,255 (3,751 cells, 5,504 SRAMs)
   * - :doc:`010-closing-attempt`
     - clean ``make signoff`` with port hold delays: SIGNOFF FAIL, slew on
       3 pins of one net (337 ps against 320)
     - +13.6 (signoff +13.5); global route +7.8, extracted -10.0 before the
       ECO
     - 0
     - +0.2 fast (signoff +1.0)
     - 0 (global route)
     - 0 (router and signoff deck)
     - 9,281 (3,777 cells, 5,504 SRAMs)
   * - :doc:`011-closing-attempt`
     - clean ``make signoff`` with slew margin: stopped in detailed route,
       2 M2 spacing markers beside an SRAM
     - global route +11.7
     - 0
     - global route +4.4 fast
     - 0 (global route)
     - 2 (router)
     - not reached
   * - :doc:`012-release`
     - views and sign-off of run 009's layout at 576cf94: SIGNOFF PASS,
       every project check passed; release 1.0
     - +10.6 (signoff +7.4)
     - 0
     - +0.5 fast (signoff +0.8)
     - 0 (global route)
     - 0 (router and signoff deck)
     - 9,255 (3,751 cells, 5,504 SRAMs)
   * - :doc:`013-route-guard`
     - detailed route of run 011's global route with the SRAM route guard:
       0 markers after 8 iterations
     - global route +11.7 (run 011)
     - 0
     - global route +4.4 fast (run 011)
     - 0 (global route, run 011)
     - 0 (router)
     - as run 011
   * - :doc:`014-release-1.1`
     - clean ``make signoff`` of release 1.1 with spares and hold margins:
       SIGNOFF PASS, every project check passed, ``--release`` passed
     - +10.1 (signoff +10.1); global route +16.2, extracted -1.2 before
       the ECO
     - 0
     - +4.1 fast with the port credit (signoff +0.9; registers and scan
       +11.1)
     - 0 (global route)
     - 0 (router and signoff deck)
     - 9,404 (3,900 cells, 5,504 SRAMs), 51.5% outside the halos
   * - :doc:`015-metal-trial`
     - one spare buffer routed into a net with every other wire held:
       frozen, routing, timing, DRC and LVS pass
     - +10.1 (signoff)
     - 0
     - signoff +0.9
     - n/a
     - 0 (router and signoff deck)
     - as run 014
   * - :doc:`016-rebuild-1.1`
     - release 1.1 built again from commit f8dc7b1 in a fresh clone: GDS,
       DEF and SPEF equal run 014's byte for byte
     - as run 014
     - 0
     - as run 014
     - 0 (global route)
     - 0 (router)
     - as run 014
   * - :doc:`017-eco-route`
     - release 1.2's change routed with held wires on run 014's database:
       corner markers against special nets, fixed by a spacing table in
       the scratch session and one more round
     - +10.1 (signoff)
     - 0
     - signoff +0.8
     - n/a
     - 8 corner markers in signoff's routing and deck checks, then 0
     - as run 014
   * - :doc:`018-release-1.2`
     - clean ``make signoff`` of release 1.1 and then release 1.2's change:
       SIGNOFF PASS on both configurations, every project check passed,
       ``--release`` of the change passed
     - +10.1 (signoff)
     - 0
     - +0.8 fast (registers and scan +11.1)
     - 0 (global route, 1.1)
     - 0 (router check and signoff deck)
     - as run 014; 15 spares wired, 39 nets routed
   * - :doc:`019-power-split-1.2`
     - power split of run 018's signoff output (nothing built)
     - as run 018
     - 0
     - as run 018
     - n/a
     - n/a
     - as run 018
   * - :doc:`020-power-at-clock-tree`
     - clock tree and repair of run 018's and run 021's placed databases,
       global route of the latter: clock buffer sizes, flavour recovery,
       gates beside their leaves, layer share held back
     - +1.0 (global route, 9% held back)
     - 0
     - +11.0 fast
     - 0 at 9% and 6%; 12% not finished
     - not routed
     - as run 018
   * - :doc:`021-first-build-1.3`
     - global route, stopped: 478 trims, incremental route did not end
     - +10.6 (after the tree's repair)
     - 0
     - +9.7 fast
     - not finished
     - not routed
     - as run 018
   * - :doc:`022-release-1.3`
     - clean ``make signoff`` of release 1.3: SIGNOFF PASS, every project
       check passed, the power goal met at 15.408 mW, ``--release``
       passed
     - +12.3 (signoff)
     - 0
     - +4.3 fast (registers and scan +8.6)
     - 0 (global route, 9% held back)
     - 0 (router check and signoff deck)
     - 26,729 cells, 50.3% routed
   * - :doc:`023-grade-on-1.3`
     - release 1.3's final database timed at 0.833 ns (``func_1g2``), no
       new layout
     - -134.7
     - -19,873
     - +4.4 fast
     - as run 022
     - as run 022
     - as run 022
   * - :doc:`024-grade-trials`
     - the grade's flow to global route in scratch builds, port hold and
       global-route estimate reworked
     - +6.7 (global route)
     - 0
     - +9.6 fast (global route)
     - 0 (global route)
     - not routed
     - not routed
   * - :doc:`025-first-build-1.4`
     - first clean build of release 1.4, stopped in detailed routing with 5
       violations left after 19 iterations
     - +6.7 (global route)
     - 0
     - +9.6 fast (global route)
     - 0 (global route)
     - 5 (router, not finished)
     - not finished
   * - :doc:`026-pin-edge-m6`
     - M5 and M6 held back over the SRAMs' pin edges, stopped in global
       route with overflow; M5 alone in a scratch build routed clean by the
       12th iteration
     - +6.3 (global route, M5 alone)
     - 0
     - +5.5 fast (global route, M5 alone)
     - overflow (M5 and M6); 0 (M5 alone)
     - 0 (router, M5 alone, scratch build)
     - not finished
   * - :doc:`027-first-layout-1.4`
     - first routed layout of release 1.4 (scratch build, flow of commit
       a83fa72) through both signoff runs, which fail on hold at FF and
       one pin's slew; clean builds 027 to 029 stopped
     - +11.8 at 1.2 GHz, +19.3 at 1.0 GHz
     - 0
     - -7.0 fast (2 endpoints)
     - 0
     - 0 (router and signoff deck)
     - 26,991 cells, 67.6% (signoff)
   * - :doc:`030-port-drift-everywhere`
     - repair after the tree (clean build of commit aeb26e4): a 22 ps
       port hold drift on every port put in 1,503 delay cells, and
       detailed placement failed beside bank 1
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`031-estimate-by-class`
     - global route (clean build of commit 5aa66b5): the estimate by net
       class read clock nets without wires, hold repair crowded the SRAM
       pins, and the incremental route did not end; stopped
     - -12.4 (global route, before repair)
     - -12.4
     - -23.6 fast (before repair)
     - 0 (first route); not reached after repair
     - not reached
     - not reached
   * - :doc:`032-clean-build-1.4`
     - signoff of a clean build of commit 56a8b9b: both configurations
       fail on slew (22 pins, worst 331.7 ps) and on one port path's hold
     - +4.0 at 1.2 GHz, +17.6 at 1.0 GHz
     - 0
     - -2.1 fast (1 endpoint)
     - 0
     - 0 (router and signoff deck)
     - 27,032 cells, 67.6% (signoff)
   * - :doc:`033-register-port-repair`
     - detailed route (make signoff of commit 3c0b530, register port
       repair, closed in func): global route stopped on 4 gcells over
       capacity, then ran again at commit 1483e28 and left four pins over
       the slew limit after the port hold rounds
     - -3.2 (global route)
     - -6.1
     - +7.5 fast
     - 0
     - 43 at the router's ninth iteration, stopped
     - 9,545 um2 of cells, 68% (global route)
   * - :doc:`034-port-hold-incremental`
     - global route (make signoff of commit 4ac5257): the incremental
       route after the first port hold round (307 resized cells) was
       still in maze routing after 25 minutes; stopped
     - not reached
     - not reached
     - not reached
     - 0 (first route)
     - not reached
     - not reached
   * - :doc:`035-full-route-after-round-one`
     - global route (make signoff of commit bfe2b2e): ended by a machine
       shutdown during the full route after the first port hold round
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`036-full-route-after-round-one`
     - global route (make signoff of commit 5301cd9, the flow of
       bfe2b2e): the full route after the first port hold round ended
       over capacity and again with 1 gcell over; stopped in the second
       round
     - not reached
     - not reached
     - not reached
     - 1 gcell (port hold route)
     - not reached
     - not reached
   * - :doc:`037-port-hold-in-place`
     - signoff (make signoff of commit a690c6e, port hold rounds in
       place): SIGNOFF FAIL on slew (22 pins, 343.3 ps), clock slew (2
       pins, 75.9 ps), hold (-7.7 ps at FF) and one M3 corner spacing
     - +11.0 (signoff)
     - 0
     - -7.7 fast (1 endpoint)
     - 0
     - 1 (signoff router check)
     - 3,866.6 um2 of cells, 51.1%
   * - :doc:`038-route-eco`
     - signoff (run 037's build from the route repair on, commit
       d40b533, route ECO): SIGNOFF FAIL on two M3 corner spacings
       between rerouted nets and held wires
     - passed (signoff)
     - 0
     - passed (signoff)
     - 0
     - 2 (signoff router check)
     - not read
   * - :doc:`039-held-route-rounds`
     - route ECO (commits 62830bf, 3cac8f1, a436fc1): held route rounds
       stopped on a short against a held wire, twice, and on a buffer
       copy placed 20 um from its pins
     - not reached
     - not reached
     - not reached
     - 0
     - 1 (scratch router)
     - not reached
   * - :doc:`040-release-1.3.1`
     - signoff and release run (run 037's build from the route repair on,
       commit 4e0e0b9): SIGNOFF PASS; make check-model and the release
       run fail on the models of ``cfg_rst_n`` and ``refill_data[12]``
     - +10.4 (signoff)
     - 0
     - +4.76 fast (input port)
     - 0
     - 0 (signoff router check and deck)
     - 3,866.6 um2 of cells, 51.1%
   * - :doc:`041-release-1.3.1-wrapper`
     - signoff and release run (fresh clone, stage inputs of commit
       a993353): SIGNOFF PASS, every project check and the release run
       pass; two legalizations at global route and the port hold at FF
       mended on the way
     - +15.8 (signoff)
     - 0
     - +1.93 fast (input port)
     - 0
     - 0 (signoff router check and deck)
     - 3,857.6 um2 of cells, 51.0%
   * - :doc:`042-release-1.3.1-clean`
     - signoff and release run, one ``make signoff`` of a fresh clone of
       commit a993353: every view equal to run 041's, SIGNOFF PASS, every
       project check passes
     - +15.8 (signoff)
     - 0
     - +1.93 fast (input port)
     - 0
     - 0 (signoff router check and deck)
     - 3,857.6 um2 of cells, 51.0%
