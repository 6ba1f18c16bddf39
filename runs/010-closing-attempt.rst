Run 010: clean build with the port hold delays (slew miss)
==========================================================

``make signoff SIGNOFF_FLAGS=--record RUN=010`` on 8 threads, from a fresh
clone of commit e0af599 into an empty build folder. The scripts hold the
fixes of the run 009 study: port hold delays beside the registers in place
of the delay cells at the pins, and a setup margin of 10 ps for the repairs
before routing. The build took 73 minutes to the signoff run.

signoff failed one check, and every project check passed::

   FAIL  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 3 pins over; worst _27761_/A 0.3366 ns (at most 0.32),
                u_feature_pipe.west_data[81]$_DFF_P_/SI 0.3201 ns (at most 0.32)
   SIGNOFF FAIL warp_engine (not signed off): 27 passed; failed: electrical

The three pins lie on one net. The scan flop ``u_feature_pipe.west_data[57]``
(SDFHx1, already SLVT) drives the next flop's scan input beside it and an
inverter 104 um away, 27 fF of wire. Global route estimated 284 ps of slew at
the inverter and the extraction gives 337 ps, 18% more. The ECO can only
swap flavours, and this driver has no faster one, so the miss reached
signoff. Global route itself had left two pins over the limit after its
repair, both created by its hold repair (``hold5284/Y`` at 331 ps).

The fix is in run 011's scripts. ``repair_design`` keeps a slew margin of
20% before routing (``SLEW_MARGIN``), which covers the 18% that the
extraction adds. The resizer sees the nets of new hold buffers only once
they are routed, so global route repairs slew again on its finished route
until a round adds nothing. Judged at global route on this run's placement:

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Run 010
     - Slew margin 20%
     - and the slew rounds
   * - Setup / hold (ps)
     - +7.8 / +1.2
     - +11.7 / +4.4
     - +11.7 / +4.4
   * - Pins over the slew limit
     - 2 (331 ps)
     - 2 (336 ps, new hold buffers)
     - 0 (16 buffers in two rounds)

Timing against run 008
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (and 009)
     - Run 010
   * - Setup at global route, slow (ps)
     - -24.4
     - +7.8
   * - Setup extracted before the ECO, slow (ps)
     - -91.2
     - -10.0
   * - Hold at global route / extracted, fast (ps)
     - -2.2 / -4.1
     - +1.2 / -3.5
   * - ECO
     - 79 swaps (setup 53, slew 6, hold 20)
     - 59 swaps (setup 23, slew 9, hold 27)
   * - signoff setup, func SS / TT / FF (ps)
     - +7.35 / +68.6 / +93.0
     - +13.5 / +66.3 / +91.9
   * - signoff setup, shift SS / TT / FF (ps)
     - +859.5 / +905.7 / +930.2
     - +858.9 / +905.4 / +930.0
   * - signoff hold, func and shift, SS / TT / FF (ps)
     - +9.3 / +8.7 / +0.8
     - +11.6 / +8.9 / +1.0
   * - Registers' insertion delay, SS, extracted (ps)
     - 267.4
     - 267.0
   * - SRAM lead, SS, extracted (target 60 ps)
     - 49.5
     - 49.4
   * - Port registers from the registers' mean, SS (ps)
     - -14.4 to +18.7
     - -13.7 to +23.5
   * - Cells (taps and fillers aside), SLVT share
     - 25,686, 25.0%
     - 26,149, 24.5%
   * - Power at TT, static drop
     - 56.24 mW, 1.33%
     - 56.39 mW, 1.33%
   * - Detailed route
     - 46 minutes (run 009), 0 violations
     - 45 minutes, 0 violations

The gap between global route and extraction fell from 67 to 17.8 ps. By
class, from ``scripts/rc_study.sh``::

   class                     count     placement  global_route     extracted    slack   launch     data  capture
   SRAM read                   512         710.3         717.6         711.3     -8.2    -15.2     -0.2    -24.6
   SRAM write                  592         444.8         409.1         344.8    -28.6    -22.4     36.6    -15.2
   input, feature bus          257          28.8          10.3         -10.0    -11.7      0.0     -2.0    -11.2
   input, other                314          18.4          26.4          21.4     17.0      0.0    -37.8    -16.1
   input, refill               604          25.6          15.7          -6.6    -24.1      0.0      0.7    -15.8
   output                      323         120.9         122.4         119.4    -11.1    -18.6      3.8      0.0
   register to register       5203         253.1         245.0         238.0    -28.3    -27.0     31.0    -23.5

Stage times (s): synthesis 74, floorplan to placement 198, clock tree 127,
repair after the tree 128, global route 86, detailed route 2,729,
extraction and ECO 68, fill 61, GDS, views and picture 185, signoff run
and project checks 660.

Not checked
-----------

The hand-off views of this run passed their own checks, but the run is not
signed off and they are not the release's.
