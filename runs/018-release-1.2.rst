Run 018: clean build of release 1.2
===================================

``make signoff SIGNOFF_FLAGS=--record RUN=018`` on 8 threads, from a fresh
clone of commit 9db1134 into an empty build folder. The one command built
release 1.1 from its RTL and scripts, signed it off, checked the rebuilt
1.1 against what 1.1 released, made release 1.2's change on its final
database, and signed that off with the change's own configuration
(``signoff/warp_engine_eco.toml``). Both configurations gave SIGNOFF PASS
and every project check passed on both designs::

   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 0
   project checks 0
   view and hold checks 0
   scan shift 0
   PASS  GDS SHA-256 b264873711e6a3e6e5cb7e7e9080f91fde935179acec663f5b619d17c715fd30 equals release 1.1's
   PASS  fingerprint of 155170 instances equals release 1.1's
   SIGNOFF PASS warp_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff 0
   project checks 0
   reset x-check of the patched RTL 0
   view and hold checks 0
   scan shift 0
   == release 1.1 0, release 1.2 0
   make signoff exit 0 after 6871 s

On the edited design the project checks are the floorplan, scan and spare
targets of the edited database with the list of used spares, the views
read back with each spare's use, the four-state reset simulation of the
patched RTL, each timing model against flat timing, the delivered SDC in
plain OpenSTA, hold by endpoint class, and the scan shift through all 16
chains of the edited netlist. The run took 115 minutes, 56 of them in
release 1.1's detailed route (3,339 s) and 446 s in the change from the
check against 1.1 to the parasitics.

``signoff run signoff/warp_engine_eco.toml --release`` on the same build
then passed in 719 s, with both release faults caught::

   PASS  faults       2 of 2 items passed, 246 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS warp_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 again
-----------------

The release 1.1 part of the run equals run 014 and run 016. Its GDS has
the SHA-256 of 1.1's manifest, and its signoff figures equal run 014's,
all 94 of them but the bench's own run time::

   PASS  GDS SHA-256 b264873711e6a3e6e5cb7e7e9080f91fde935179acec663f5b619d17c715fd30 equals release 1.1's
   PASS  fingerprint of 155170 instances equals release 1.1's

The change
----------

The netlist patch (``flow/scripts/eco_full_forward.tcl``) took 15 spares
of three groups and reconnected 51 pins, 3 of them on cells of release
1.1 (the ``D`` of ``read_data[3]``, ``neg_reg[0]`` and ``one_reg[0]``)::

   Edit check: 155170 instances unchanged in master, place and orientation, 51 pins reconnected

.. list-table:: Spares used
   :header-rows: 1

   * - Group, place
     - Spares
     - Use
   * - 8, register port (11.0, 30.5 um)
     - ``dff_0`` (SDFHx1), ``aoi22_0``, ``ao22_0``, ``inv_0``
     - the full forward register, its write mux and reset
   * - 8
     - ``nor2_0``, ``ao22_1``
     - the read-back under the CONTROL address
   * - 11 (74.7, 31.3 um)
     - ``buf_0`` (BUFx8)
     - the bit's wire east
   * - 14, blend (137.6, 30.2 um)
     - ``nor2_0``, ``nor2_1``, ``oai21_0``, ``nand2_0``, ``nand2_1``,
       ``oai22_0``, ``aoi21_0``, ``aoi22_0``
     - the decode of weight 255 and the mask of Booth digit 0

37 nets changed their pins: 14 new nets, 17 nets of release 1.1 that
gained or lost a load, the spare flop's scan net and five tie nets. The first
routing round left two corner-spacing markers between the core reset's
net ``net5590`` and held via enclosures, which the router does not see
(run 017), and the second round routed the two held nets of those markers
again with the change, ``net2207`` and ``_00173_``::

   Marker on a changed net: Corner Spacing on M3 at (14.8500 30.5690) - (14.8680 30.5710), nets net2207, net5590
   Marker on a changed net: Corner Spacing on M3 at (12.6540 30.5690) - (12.6720 30.5710), nets _00173_, net5590
   Route check round 2: 0 markers on changed nets, 0 held nets to route again
   Held nets compared: 27874, with other wiring: 0; changed nets: ...

The 39 routed nets hold 500.1 um of wire against 260.8 um before, 239.2
um more (``flow/scripts/eco_wire_length.py`` on the two DEFs, a script
added after the build's commit). The bit's two nets to the blend take
139.2 um of it:

.. list-table:: Routed length of the changed nets, um
   :header-rows: 1

   * - Nets
     - Before
     - After
   * - ``eco_full_forward``, ``eco_full_forward_east`` (the bit east)
     - new
     - 70.35, 68.80
   * - 12 other new nets
     - new
     - 35.91
   * - ``net5590`` (core reset, 37 pins)
     - 103.74
     - 106.70
   * - weight register outputs (10 nets)
     - 34.66
     - 88.50
   * - register port nets (6 nets)
     - 44.38
     - 53.80
   * - spare flop's scan net and five tie nets
     - 29.35
     - 30.01
   * - ``net2207``, ``_00173_`` (routed again for the markers)
     - 48.73
     - 45.99

``signoff``'s frozen check passed all 11 items against release 1.1's final
database: 0 cells added, removed, resized or moved, base layers,
placement, clock tree, ports, pins, pin order, outline and V7 to M9
unchanged, 39 nets rerouted. The LEF of 1.2 is byte-identical to 1.1's.
The change took 446 s from the check against 1.1 to the parasitics, the
resynthesis of the patched copy about 80 s, and the views 2.5 minutes.

New paths
---------

From the layout step's timing (``flow/scripts/eco_report.tcl``: the flow's
OpenSTA with the extracted SPEF and the delivered functional SDC, which
has no port drivers; the sign-off figures are ``signoff``'s below):

.. list-table:: Worst slack into each endpoint of the change, ps
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``spare_g08_dff_0/D`` (the bit)
     - +386.4
     - +54.0
     - +477.7
     - +19.9
   * - ``read_data[3]`` ``D``
     - +477.4
     - +108.3
     - +724.8
     - +46.6
   * - ``neg_reg[0]`` ``D`` (blend)
     - +605.7
     - +60.1
     - +763.1
     - +25.0
   * - ``one_reg[0]`` ``D`` (blend)
     - +604.7
     - +46.6
     - +760.9
     - +18.6

Every new path has at least 12 ps of hold above the register class's
6 ps at FF, so no delay cell was needed.

Before and after
----------------

Generated by ``scripts/release_compare.py`` from the two runs'
``report.json`` (signoff's figures; slack in ps, worst over all paths of
each mode and corner):

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - 1.1 (run 014)
     - 1.2 (run 018)
     - change
   * - setup, func, SS
     - +10.10
     - +10.10
     - +0.00
   * - hold, func, SS
     - +25.35
     - +25.37
     - +0.02
   * - setup, func, TT
     - +59.74
     - +59.74
     - +0.00
   * - hold, func, TT
     - +10.62
     - +11.02
     - +0.39
   * - setup, func, FF
     - +86.63
     - +86.63
     - +0.00
   * - hold, func, FF
     - +0.94
     - +0.79
     - -0.15
   * - setup, shift, SS
     - +856.57
     - +856.59
     - +0.01
   * - hold, shift, SS
     - +25.35
     - +25.37
     - +0.02
   * - setup, shift, TT
     - +903.36
     - +903.37
     - +0.01
   * - hold, shift, TT
     - +10.62
     - +11.02
     - +0.39
   * - setup, shift, FF
     - +928.55
     - +928.56
     - +0.00
   * - hold, shift, FF
     - +0.94
     - +0.79
     - -0.15

.. list-table::
   :header-rows: 1

   * - Worst path
     - startpoint
     - endpoint
     - mode, corner
     - slack, ps
   * - setup, 1.1 (run 014)
     - core_rst_n
     - refill_ready
     - func SS
     - +10.10
   * - setup, 1.2 (run 018)
     - core_rst_n
     - refill_ready
     - func SS
     - +10.10
   * - hold, 1.1 (run 014)
     - refill_data[224]
     - gen_bank[3].u_bank_port.write_word[32]$_DFF_P_/D
     - func FF
     - +0.94
   * - hold, 1.2 (run 018)
     - refill_data[224]
     - gen_bank[3].u_bank_port.write_word[32]$_DFF_P_/D
     - func FF
     - +0.79

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 014)
     - 1.2 (run 018)
     - change
   * - placed cells
     - 27107
     - 27107
     - 0
   * - utilization (signoff), %
     - 68.14
     - 68.14
     - 0.00
   * - wire length, um
     - 249856.9
     - 250095.9
     - 239.0
   * - vias
     - 307426
     - 307689
     - 263
   * - power, mW
     - 56.963
     - 56.966
     - 0.003
   * - leakage, mW
     - 1.1193
     - 1.1193
     - -0.0000
   * - IR drop, % of VDD
     - 1.808
     - 1.808
     - 0.000
   * - DRC violations
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0


Hold by class (``make eco-check-hold``) on release 1.2: register to register
+11.64 ps and scan +11.08 ps at FF, 0 endpoints under 6 ps in either class
at any corner, in both modes (run 014: +11.67 ps and +11.08 ps). The worst
hold of the design is still the refill input ``refill_data[224]`` into
bank 3's write register at FF, +0.79 ps against +0.94 ps in release 1.1.
Its nets were held, and the 0.15 ps, which comes with the new parasitics,
was not traced further.

The timing models of 1.2 differ from 1.1's in 3,412 of 4,916 tables at SS
and 3,413 at FF (``scripts/liberty_compare.py``). The largest changes are
``core_rst_n``'s setup at FF, +3.59 ps, because the reset net gained a load
and was routed again, and ``flow_valid``'s hold at SS, -0.65 ps. Every
other table moved by less than 0.65 ps. The deck's markers of the rules
that stock blocks also break rose from 27,927 to 27,947, which signoff does
not judge.

Unchecked
---------

The new paths' slack is the flow's OpenSTA, not signoff's, whose report
gives only each mode's and corner's worst. The clock rule's spacing is not
kept between the changed nets and held clock wires (run 017). Another
thread count or machine was not tried for 1.2; the check against 1.1 in
``make`` would stop it on any moved cell.
