Run 017: routing the change of release 1.2 with every other wire held
=====================================================================

The change of release 1.2 (``flow/scripts/eco_full_forward.tcl``) was
developed on a copy of run 014's build, whose final database is release
1.1's (run 016). The netlist patch wires 15 spares in groups 8, 11 and 14,
and 37 nets change their pins: 14 new nets, 17 nets of release 1.1 that
gain or lose a load (among them the core reset's 37-pin net ``net5590``
and ten outputs of the weight register), the spare flop's scan net and
five tie nets of the groups. The metal-only trial of run 015 had routed three
nets this way. Here the same method met two faults of the router, and
this run records them and their fixes.

Clock spacing
-------------

The trial's route script gives the changed nets the clock rule's double
spacing, because held clock nets lose their own rule as special nets. At
the register port, where the change taps seven nets of release 1.1 among
dense held wiring, the router stalled::

   [INFO DRT-0199]   Number of violations = 437.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 190.
   ...
   [INFO DRT-0199]   Number of violations = 37.    (iterations 5 and 6)

It was stopped after 14 minutes. With the LEF's spacing, three iterations
went 102, 1 and 0. The change's nets therefore route at the LEF's spacing
(``ECO_CLOCK_SPACING = 0``), and the trial keeps the clock rule.

Corner spacing to held wires
----------------------------

The first full sign-off of the change (``signoff run
signoff/warp_engine_eco.toml``, output ``eco_dev``) passed 27 checks, among
them equivalence, frozen (0 cells added, removed, resized or moved), slack
in both modes at three corners, gate-level simulation, LVS, power and IR
drop, and failed routing and DRC on eight corner-to-corner markers, three
on M2 and five on M3::

   routing rules/Corner_Spacing/M2 3: _00242_ and _06539_ at 12.521 29.025 um, ...
   drc rule/M2.S.6 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   drc rule/M3.S.6 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Each marker is a corner of a changed wire within 20 nm of a corner of a
held one, and the router had reported 0 violations. The router's own rule
check (``drt::check_drc``) of the register port read 0 markers in the
scratch session, where the held nets are special, and 5 on the spliced
database, where every net is regular. The router therefore keeps the
LEF58 corner spacing of M2 and M3 only between regular nets.

Four fixes were tried, each from the same patched database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers on changed nets after splicing
   * - LEF spacing only
     - 8
   * - routing obstructions on each marker, 40 nm and then 5 nm larger
     - the router stalled at 3 of its own violations (shorts at the
       obstructions in the register port)
   * - global route adjustment of 0.8 on M2 and M3, keeping long runs
       above them
     - 6
   * - a spacing table of -20 nm parallel run in the scratch session's
       LEF copy
     - 8
   * - held nets regular with ``+ FIXED`` wiring
     - the router routed every net again (82 violations after iteration
       0, 11 minutes); stopped
   * - a spacing table of 20 nm at no parallel run and 18 nm beyond, with
       the adjustment
     - 2, each a via's M3 enclosure against another via's
   * - the above, then the two held nets of those markers routed again
       with the changed nets
     - 0

The release flow takes the last line. The scratch session reads a copy of
the technology LEF with that spacing table on M2 and M3
(``flow/scripts/eco_tech_lef.py``), global route keeps the long runs off
M2 and M3, the router's rule check of the spliced database around the
changed nets gates the result (``flow/scripts/eco_route_check.tcl``), and
a held net named by a marker is routed again with the changed nets in the
next round, up to four rounds. On this database one such round routed
``net2207`` (a scan-enable buffer net, 54 pins) and ``_00173_`` (5 pins)
again, so 39 nets were routed and every other net's wiring was unchanged.

The two extra nets are a miss of the change's own aim, that only the
nets whose pins change are routed. Their pins and cells are those of
release 1.1. A clock net named by a marker would stop the flow, since the
change must not route one.

Not tried: routing only a branch to each new pin while the rest of a
tapped net stays held, which the splice does not support.
