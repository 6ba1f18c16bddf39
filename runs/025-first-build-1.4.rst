Run 025: first build of release 1.4, stopped in detailed routing
================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=025`` on 8 threads, from a
fresh clone of commit cac5a61 into an empty build folder. The flow closed
the layout in ``func_1g2`` as run 024's last trial did, and its stages to
global route repeated that trial to the figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at FF (ports with the credit)
   * - placement (ideal clocks)
     - 73 s
     - +28.0
     -
   * - clock tree repair
     - 306 s
     - +9.3
     - +10.4
   * - global route, after its repairs and the port hold resizing
     - 743 s
     - +6.7
     - +9.6

Global route left no overflow (21.5% of the resources used, M2 35.9%).
Detailed routing then came down as release 1.3's did for eight
iterations, but stopped falling at five violations::

   Completing 100% with 9320 violations.     (0th; run 022: 9419)
   Completing 100% with 2291 violations.     (2nd; run 022: 1832)
   Completing 100% with 62 violations.       (9th)
   Completing 100% with 5 violations.        (14th to 19th)
   Viol/Layer          M3     M6
   Metal Spacing        2      0
   Short                1      2

Release 1.3 reached 0 by its tenth iteration (run 022, 47 minutes). The
router's stubborn-tile iterations took 5 to 7 minutes each without
change, so the run was stopped after 19 iterations and 95 minutes in
detailed routing, before any extraction or sign-off. The router writes
its markers only at its end, so their places are not known from this run.

Nothing of release 1.4 was signed off in this run: no timing on extracted
parasitics, no power, no views and no release bars. The next build needs
the markers' places first, from a detailed route of the same global
route with a lower end iteration, and then the cause. The design area at
global route is that of release 1.3 (9,499 against 9,483 um2, 68% and 67%
of the rows), so density alone is an unlikely cause. A candidate is the
full global route that follows the resizing of the port hold cells at the
end of the stage, whose guides, not incremental ones, went to the router.

``runs/placed-1.4.png`` shows this run's cells after global route coloured
by unit (``flow/scripts/cell_dump.tcl`` and
``flow/scripts/placement_picture.py`` on ``5_1_global_route.odb``): 27,021
cells and SRAMs, with the same unit layout as release 1.3's
``runs/floorplan.png``. No routed picture of release 1.4 exists.

Markers of the stalled route
----------------------------

A second detailed route of this run's ``5_1_global_route.odb`` (12
threads, a DRC report after every iteration, end at the 16th iteration)
came down the same way (12119, 2788, 2417, 472, 234, 125, 112, 104, 84,
62, 16, 8, 7, 7, 5, 5, 5 violations) and kept five markers:

- two M6 shorts at bank 0's pin edge, near (19.0-19.5, 77.8-78.2): one
  between a port hold net of the feature bus and the bank's
  ``write_data[58]``, one between ``feature_in_data[216]`` and
  ``write_data[57]``. Bank 0 stands mirrored at x 2.592 to 19.312 with
  its pins on M4 along its east edge. Its write data came up M5 over the
  edge and jogged on M6, where the west feature bus (256 bits from pins on
  the west edge) crosses the bank on M6 and drops into channel 0-1.
- an M3 short and two M3 spacing markers at x 23.1 to 23.2, y 64.0 to
  64.5, between signal wires (one of them a leaf of the clock to bank 1's
  write gate) and the via stack of the VDD strap of channel 0-1, the only
  strap pair of that channel, which feeds its rails.

Over bank 0's pin edge (x 18.3 to 20.8) this global route held more guides
than run 022's: M5 498 against 405 (+23%), M4 780 against 681, M3 483
against 432, M2 583 against 533, M6 552 against 511 (+8%) and M7 74
against 63. Channel 0-1 (x 20.8 to 25.7) is about 94% filled with cells in
both builds (350 input port buffers, some 310 flops and some 300 port hold
cells); channel 6-7 is about 91% and channels 2-3 and 4-5 about 80%. A
scripted rip-up and reroute of the marked nets on the routed database
raised the count to over a thousand, with 474 M1 spacing markers that
did not clear, as the ECO stage's notes foresee, and was dropped. The
die outline is locked, so the channels cannot widen, and the straps feed
the channel's rails, so they stay.

The diagnostic route and the guide counts were scratch runs whose scripts
are not in the repository; these figures cannot be made again from it.
The change that follows from them (the SRAM pin edges held back in global
route) is in the specification's section "Release 1.4", table "Changes".
