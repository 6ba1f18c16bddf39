Run 027: first routed layout of release 1.4, two small misses at sign-off
=========================================================================

Builds
------

- Run 027, ``make signoff SIGNOFF_FLAGS=--record RUN=027`` from a fresh
  clone of commit 81794ab (M5 alone held back over the SRAMs' pin edges),
  was stopped in detailed routing when commit 7ea9954 added the route
  repair. Its global route log equalled the scratch build's below line
  for line.
- Run 028, the same of commit 7ea9954, was stopped in detailed routing
  when the scratch build below showed that the ECO stage of that commit
  stops on a setup path to an output port (fixed in commit a83fa72).
- Run 029, the same of commit a83fa72, was stopped at global route, since
  its result at sign-off would be the scratch build's (the flow repeats
  itself at 8 threads, and the scratch build's stages to global route
  equalled run 027's), and the machine was needed for the checks below.

The figures of this record come from a scratch build, not a release run:
``make detail_route SRAM_PIN_EDGE_LAYERS=M5`` in a fresh clone of commit
4ef328c into an empty build folder, continued at commit a83fa72 with
``make signoff SRAM_PIN_EDGE_LAYERS=M5``. Between those commits the
stages up to detailed routing differ only in the route repair, which did
not run, since the router left no marker. The stages from extraction on
ran at commit a83fa72. The signoff runs had no ``--record``, so the grade's
configuration also failed its record check, which asks for a committed
row.

Route
-----

Global route left no overflow (21.79% of the resources used) and after
its repairs read +6.3 ps of setup at SS and +5.5 ps of hold at FF with
the ports' 6 ps credit. Detailed routing came to no violations at its
12th iteration (9269, 2442, 1889, 274, 105, 12, 7, 7, 2, 2, 2, 1, 0), in
1 h 57 min on 8 threads while another build shared the machine. Run 025,
without the pin-edge strip, had kept five from its 14th iteration on.

Extraction and ECO
------------------

The first extraction read -22.2 ps of setup at SS (TNS -107.9 ps) and
-0.4 ps of hold at FF with the credit, that is -6.4 ps on a port path. The
ECO swapped 159 cells: 154 in one setup round (to +11.8 ps), 5 for slew,
and 21 hold swaps that did not move the worst hold path, which has no
cell the ECO may slow (below). The aim of a few dozen cells is missed, by
the size of the gap.

Global route to extraction
--------------------------

The gap is 28.5 ps (+6.3 to -22.2), against 25.9 ps in run 022 and the
aim of 15. ``scripts/rc_study.sh`` on this build's databases::

   class                     count     placement  global_route     extracted    slack   launch     data  capture
   SRAM write                  592         235.8         188.9         158.1    -29.6      1.2     33.9      5.6
   input, feature bus          257          59.1          18.9          10.6     -4.8      0.0     14.9     11.2
   input, refill               596          16.0          28.9          19.5    -18.2      0.0     16.5     -0.7
   output                      323          14.9          33.2          -1.0    -29.0     10.5     18.5      0.0
   register to register       5278          -6.1          15.1         -22.2    -30.1     -0.3     29.1     -0.7
   core_clk registers                    280.0         257.5         257.8

   nets                          count   C place   C route     C ext
   clock                           427       694       736       703
   signal, 10 to 50 um            5937     23547     23123     27193
   signal, 50 um and over          709      8644      8992     10365

The clock now reads within 0.3 ps of extraction (run 022: 21.1 ps late),
as the wire values fitted to the clock nets expected. The gap moved to the
data: register-to-register paths read 29.1 ps slower on extraction, and
signal nets over 10 um carry 15% to 18% more capacitance there than in the
estimate. The cause is the fitted values themselves: ``set_layer_rc``
serves every net, and values fitted to the clock nets, whose double
spacing lowers their coupling, read the signal nets low (0.140 to 0.181
fF/um on M2 to M6 against 0.175 to 0.209 fitted to this build's signal
nets). The same cause hid one slew miss from the repairs at global route
(below).

A global route of this build's clock tree database with the wire values
of ``route_rc.tcl`` replaced by the ones fitted above to this build's
signal nets (a scratch run of ``global_route.tcl``, 8 threads, not
committed) closed at +7.0 ps of setup at SS and +7.9 ps of hold at FF
with the credit, left no slew over the limit, and grew the design by
8 um2. Its clock, though, read the registers' mean insertion at 291.7 ps
at SS, against 257.8 ps on this build's extraction: the signal values
make the clock some 34 ps late, which would give the input paths that
much setup they do not have. One set of values cannot serve both net
classes, so the next change needs the clock nets and the signal nets
estimated apart.

Sign-off
--------

Both configurations ran on the final database and failed on the same two
items. Every other check passed in both, and the project checks passed
as far as they ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``warp_engine`` (1.0 GHz)
     - ``warp_engine_1g2`` (1.2 GHz)
   * - result
     - SIGNOFF FAIL: slack, electrical
     - SIGNOFF FAIL: slack, electrical, record
   * - setup at SS, worst mode
     - +19.3 ps (``func``)
     - +11.8 ps (``func_1g2``), +19.3 ps (``func``)
   * - setup at TT / FF
     - +64.0 / +89.2 ps
     - +80.5 / +105.7 ps (``func_1g2``)
   * - hold at SS / TT / FF
     - +10.2 / +0.3 / -7.0 ps
     - the same
   * - standard-cell power, TT
     - 15.592 mW (bound 16.33)
     - 18.546 mW (recorded, no bound)
   * - SRAMs (abstract and 2 mW each)
     - 38.825 mW
     - 43.160 mW
   * - static drop, worst rail (limit 3%)
     - 1.281% (VSS, 8.97 mV)
     - 1.517% (VSS, 10.6 mV)
   * - port skew, SS (limit 50 ps; 41.7 ps at the grade)
     - 24.2 ps
     - 24.2 ps
   * - clock slew, TT (limit 60 ps)
     - 47.1 ps
     - 47.1 ps
   * - router and deck violations
     - 0, 0
     - 0, 0

The misses:

- hold at FF, -7.0 ps on ``feature_in_data[227]`` to
  ``u_feature_pipe.west_data[227]``, and one more endpoint (12.4 ps in
  all), in every mode. The path is the port, its input buffer and the
  register, with no hold delay cell. The port hold step after the clock
  tree puts chains where the estimate reads less than the margin and its
  drift (11 + 5 ps with the ports' 6 ps credit), and found none needed
  here; the step at global route only resizes existing chains, and it
  read +5.5 ps of hold at FF (with the credit) at its end. Extraction took
  some 12 ps from that. The
  feature bus registers' capture clock reads 11.2 ps later on extraction
  than at global route (mean of the worst 50 at SS), against -0.7 ps for
  the other registers. The ECO cannot slow this path: its buffer is RVT
  already and the register is a scan flop.
- slew at SS, 321.9 ps against 320 ps at ``wire3689/A``, in every mode.
  The net runs from the QN pin of ``u_feature_pipe.west_data[29]`` (SLVT
  already, the only size of the scan flop that the flow may use) over
  some 100 um to a repeater at (127.3, 40.0), 28 fF in all; global route's
  estimate read that wire low, so the repairs there left it.

Hold by endpoint class (``make check-hold`` inside this build's ``make
signoff``, bound 6 ps for register and scan paths); ``func_1g2`` and
``shift`` read the same at each corner:

.. list-table::
   :header-rows: 1

   * - Class, ``func``
     - SS
     - TT
     - FF
     - Run 022, FF
   * - register to register
     - +29.75
     - +17.38
     - +8.08
     - +10.33
   * - scan
     - +23.59
     - +15.57
     - +4.24 (1 of 3,438 under 6 ps)
     - +8.58
   * - SRAM pins
     - +55.34
     - +27.31
     - +9.86
     - +11.21
   * - input port to register
     - +10.17
     - +0.26 (2 under 6 ps)
     - -7.01 (13 of 1,153 under 6 ps)
     - +4.33 (5 under 6 ps)

So a third miss stands beside the two of signoff: one scan path holds
+4.24 ps at FF, under the 6 ps that the specification asks of register
and scan paths. The worst input hold moved from +4.33 ps (run 022) to
-7.01 ps.

Power at 1.0 GHz by class (``make power-split`` on the block's signoff
run), against run 022:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Run 022
     - This build
   * - clock network
     - 2.219
     - 2.204
   * - registers
     - 5.695
     - 5.719
   * - combinational logic
     - 7.433
     - 7.607
   * - of which port buffers and hold buffers
     - 0.630, 0.286
     - 0.618, 0.250
   * - spares
     - 0.061
     - 0.061
   * - standard cells (at most 16.33)
     - 15.408
     - 15.592

The grade costs 0.18 mW at 1.0 GHz, in the combinational logic: 995 of
26,511 cells (3.8%) are SLVT, against 7 in run 022. The layout has 26,991
placed cells and 240,417 um of wire (run 022: 26,729 and 238,803).

Pictures
--------

``runs/floorplan-1.4.png`` (cells by unit, from the final database) and
``runs/routed-1.4.png`` (the GDS) are of this build, written by ``make
picture`` inside its ``make signoff``. The unit layout is release 1.3's.

Route repair, exercised
-----------------------

The route repair (``make route-repair``) did not run in this build, since
the router left no marker. It was run on this build's routed database
with a router report made by hand that names one net, ``_02867_`` (the
slew net above, 3 pins), beside VDD. The net lost its wire, and the
others were held. With the metal-only trial's default, by which the
changed nets take the widest clock rule's spacing, the reroute kept 16
violations (M3 to M6 spacing and shorts) through four iterations and was
stopped. With the nets at their own rules (``ECO_CLOCK_SPACING=0``: a
clock net keeps its rule from the DEF, a signal net takes the LEF's
spacing), the reroute came to no violations by its second iteration
(43, 1, 0) in 116 s, the splice wrote the net back, and every held net
compared equal::

   Detailed route: 0 violations left
   Spliced net _02867_: 684 wire records
   [INFO ANT-0002] Found 0 net violations.
   Held nets compared: 28029, with other wiring: 0; changed nets: _02867_

The route repair now runs so. A rerouted signal net keeps only the LEF's
spacing from held clock wires, whose rule is lost while they are held;
signoff's routing check holds nets with a rule to the LEF's spacing too.
A router report whose second marker names only VDD stopped the stage,
as it should::

   Marker 1 (Short): net:_02867_ net:VDD
   Marker 2 (Metal Spacing): net:VDD
   Error: route_repair.tcl, 79 marker 2 has no signal net among its sources

Both runs were made again after the route repair and the metal-only
trial came to share one make macro for the held route (``held_route`` in
``flow/eco_trial.mk``), with the same results (the reroute in 114 s).
``make eco-trial`` on this build's final database ran through the same
macro: one spare buffer cut into ``_03673_``, three nets rerouted with
``Detailed route: 0 violations left``, and 28,028 held nets compared equal.
Its signoff run and the trial's DRC and LVS were not run.

Not done
--------

No release run, no ``--release``, no metal-only trial on this layout,
and no ``make path-classes`` figures are recorded here. The scan shift
simulation and ``make check-pins`` of this build's ``make signoff`` had
not ended when this record was written.
