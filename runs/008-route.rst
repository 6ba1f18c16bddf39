Run 008: global and detailed route, ECO and fill
================================================

This run takes the placement of run 005 through the clock tree of run 006,
global route with repair, detailed route, the ECO on extracted parasitics,
fill, the GDS and a whole ``signoff`` run. We ran ``make gds`` and then
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads; the scripts of the
last ECO are those of the commit that records this run. The
placement, the tree and the repair after the tree repeated run 005 and run
006 line for line (23,564 placed cells, placed WNS +18.5 ps; after the tree
slow setup +4.0 ps, fast hold +3.7 ps).

Global route
------------

Signals route on M2 to M7 with 12% of each layer held back, clocks from M4.
The route has no overflow, and M2 is the fullest layer at 36%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              270298         96252           35.61%             0 /  0 /  0
   M3              363149        101705           28.01%             0 /  0 /  0
   M4              266754         58496           21.93%             0 /  0 /  0
   M5              330614         51033           15.44%             0 /  0 /  0
   M6              275836         74624           27.05%             0 /  0 /  0
   M7              277883         17237            6.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 273277 um

.. list-table:: Global route timing (ps)
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS / TNS, slow
     - -30.1 / -124.1
     - -24.4 / -87.7
   * - Hold WNS / TNS, fast
     - -5.3 / -55.1
     - -2.2 / -2.2

The seven setup misses left are all input paths of the feature bus (six
bits of ``feature_in_data``) and one refill write word. On the worst one the
port drives an HB4xp67 delay cell that hold repair put beside the pin, and
that cell drives the long wire to the flop::

   1   10.75   51.34   25.14  888.11 ^ feature_in_data[233] (in)
   1   11.02  259.89  204.64 1092.75 ^ hold4774/Y (HB4xp67_ASAP7_75t_R)
   1    2.72   33.29   88.20 1180.96 ^ input2427/Y (BUFx2_ASAP7_75t_R)
   1   17.80   21.18   34.91 1215.86 ^ wire4768/Y (BUFx12f_ASAP7_75t_R)
                 99.76   32.06 1247.92 ^ u_feature_pipe.west_data[233]$_DFF_P_/D

The delay cell takes 205 ps at the slow corner with 260 ps of output slew.
It is needed at the fast corner, where the input's minimum delay is 0 from
the registers' mean arrival. These are left to the ECO on extracted
parasitics, which can resize the cell or move the delay next to the flop.

Detailed route
--------------

The first pass left 10,588 violations, most of them end-of-line keep-out,
shorts and spacing on M2 and M3 near the cell pins::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    152      0    123      0     28      0      5
   EOL                  0    520      0    158      0     87      0     11      0      0      0
   Metal Spacing        6    208      0    711      0    186      0     60      0      4      0
   Recheck              3   1480      0   1000      0    251      0     57      0     13      0
   Short                0    962     35    477     13    240     15    126      7     39      0
   eolKeepOut           0   2481      0    535      0    466      0    129      0      0      0
   [INFO DRT-0267] cpu time = 02:50:04, elapsed time = 00:23:45, memory = 9281.39 (MB)

The markers then fell through the repair iterations, and the route ended
clean after 92 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 10588.
   [INFO DRT-0199]   Number of violations = 2120.
   [INFO DRT-0199]   Number of violations = 1385.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.

On parasitics extracted from the route, setup at the slow corner read
-91.2 ps (TNS -273.9 ps) where global route had read -24.4 ps. The worst
paths are those of global route: the feature bus and refill inputs whose
port drives a hold delay cell. Hold at the fast corner read -4.1 ps on
one endpoint.

ECO that routes again (failed)
------------------------------

The first ECO ran repair_timing on the extracted parasitics (8 cells
resized, 2 hold buffers), took the wires off the 73 nets it touched and
routed them again with an incremental global route and the detailed
router. The incremental global route counts the routed wires as
blockages, saw half of M2's tracks and stopped on overflow (GRT-0116),
so it was allowed congestion. The detailed router then worked on the
whole die, and spacing markers on M1 and M2 did not fall::

   [INFO DRT-0199]   Number of violations = 1449.
   [INFO DRT-0199]   Number of violations = 654.
   Viol/Layer          M1     M2     M3     M4     M5     V5     V6
   Metal Spacing      254    309      7      2      0      0      0

We stopped it 45 minutes in. repair_timing's own swaps were no better
suited: it changed BUFx2 to BUFx3 and an HB4xp67 delay cell to a BUFx4,
whose pins differ, and the stage's own check stopped on them.

ECO by flavour swaps
--------------------

``flow/scripts/eco.tcl`` now swaps cells only between the LVT, RVT and
SLVT flavours of one cell, which share footprint and pins, so no wire
moves. Every cell on the worst path of each failing setup endpoint moves
one step faster, the driver of each net over the slew limit as well, and
a cell with setup to spare on a failing hold path moves one step slower.
A round that makes the other check worse is taken back, and the stage
fails if any cell changed other than by flavour. The setup target is
10 ps, since signoff read the first version's +0.4 ps as -2.7 ps.

.. list-table:: ECO on extracted parasitics (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS / TNS, slow
     - -91.2 / -273.9
     - +10.6 / 0
   * - Hold WNS / TNS, fast
     - -4.1 / -4.1
     - +0.5 / 0
   * - Nets over the slew limit (320 ps, slow)
     - 15
     - 0

The ECO made 79 swaps: 47 from RVT to LVT (most of them the delay cells
and port buffers of the input paths) and 12 from LVT to SLVT for setup and
slew, and 20 from LVT to RVT for hold. The hold miss was a scan path, from
the last flop of a bank port's write word to the first flop of the feature
bus on the next chain position::

   gen_bank[1].u_bank_port.write_word[44]$_DFF_P_/QN -> u_feature_pipe.west_data[216]$_DFF_P_/SI

The launching flop's output has 680 ps of setup to spare on its functional
path, and its RVT flavour gives the scan path +4.3 ps. A first version of
the hold step divided the slack property, which is already in ps, by the
time unit, so it saw every cell as having no setup path and swapped
nothing; the signoff run on that version failed hold by 4.1 ps in both
modes at the fast corner.

Sign-off
--------

Three ``signoff`` runs were made on the routed layout, each with its own
ECO. The second was stopped once its timing checks had reported:

.. list-table::
   :header-rows: 1

   * - ECO
     - Verdict
     - Misses
   * - setup target 0 ps, no slew or hold step
     - FAIL, 26 passed
     - setup -2.7 ps (``feature_in_data[250]``); hold -4.1 ps in func and
       shift at FF; 15 pins over the slew limit in both modes
   * - setup target 10 ps, slew step, hold step with the unit fault
     - stopped, 24 checks passed by then
     - hold -4.1 ps in func and shift at FF; slew clean, setup clean
   * - as committed
     - SIGNOFF PASS, 28 passed
     - none

The last run's figures, from its report::

   setup/func/SS: 0.00735 ns (at least 0), refill_data[112] to gen_bank[1].u_bank_port.write_word[48]$_DFF_P_/D
   hold/func/SS: 0.009307 ns (at least 0)
   port_skew/func/SS/core_clk: 0.018652 ns (at most 0.05); 0 of 1336 port registers over
   slew/func/TT: 47.296 ps (at most 60)
   drop/VDD: 1.2377 % (at most 3), 8.66 mV
   drop/VSS: 1.3281 % (at most 3), 9.3 mV
   total: 56.24 mW on the run test=workload, mode func, corner TT
   routing: 0 violations, 0 of 26864 signal nets open, 0 shorts
   lvs: 0 of 26866 nets open, 0 shorts, 0 of 1238 ports lack their label
   drc: ran 258 rules, 0 violations; 26448 markers in 15 rules that stock blocks break too
   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in ``make signoff`` passed as well: the floorplan
and scan check on the placed and the final database (final: 49.6%
utilization outside the halos, 6,412 of 25,686 cells SLVT, 25.0%), the
four-state reset simulation, and the scan shift through all 16 chains of
the final netlist.

Clock tree on extracted parasitics
----------------------------------

Correction from run 009: the figures below are wrong. The clock report that
gave them timed the database right after ``extract_parasitics`` without
reading the result back as a SPEF, so the clock wires had no parasitics.
On the SPEF, as the finish stage and signoff time it, the registers' mean
is 267.4 ps at SS and the SRAM lead 49.5 ps (run 009, which repeats this
layout). The text as first written follows.

The tree was balanced on the platform's estimate of clock wires on M5. The
extracted insertion delay is some 100 ps shorter (registers' mean 179.7 ps
at the slow corner against 280.7 ps estimated), and the SRAM branch, whose
delay is mostly its buffers, now leads the registers' mean by 11.2 ps
instead of 55 ps. The port registers stay inside the window::

   Clock sinks, corner slow (ps)
     core_clk SRAMs                  8    168.5    168.5    168.5      0.0     44.9
     core_clk registers           3340    155.6    179.7    199.8     44.1     18.6
     core_clk port registers from the registers' mean: -24.1 to +20.1
     core_clk SRAM lead on the registers' mean: 11.2 (11.2 to 11.2)

Run times
---------

.. list-table:: Stage run times on 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - clock tree
     - 285
   * - repair after the tree
     - 263
   * - global route and repair
     - 169
   * - detailed route
     - 5,534
   * - extraction and ECO
     - 105
   * - fill, extraction and reports
     - 90

Not checked
-----------

The SRAM figures rest on the typical-only abstract with a 10% derate, and
its power on the 2 mW estimate of the specification. signoff's DRC deck ran
on 36 of the die's 162 windows, and the kit has no LVS deck, so LVS traced
metal and vias to the cells' pins without extracting devices. The hold
margin at the fast corner is thin (+0.5 ps in the flow, +0.8 ps in
signoff). The
clock tree stage's database was lost when an edit of the fill settings
changed the stamps of every back-end stage; it was built again from the
same placement with the same script and gave the same figures (balance
mean 280.7 ps, SRAM lead 55.0 ps), and the later databases were kept.

The stages ran one after another in one build folder, and the ECO, fill,
GDS and signoff were repeated as the ECO script changed. A single
``make signoff`` from a clean checkout, which would take about two hours,
was not run in this form.

After the signoff run, the ECO's SLVT guard was made to count cells as the
floorplan check counts them (taps and SRAMs aside). The ECO, fill and DEF
were run again with it: the ECO log matched line for line and the final
DEF was byte for byte the same, so the signed-off layout stands.
