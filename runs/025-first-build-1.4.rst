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
