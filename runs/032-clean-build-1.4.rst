Run 032: clean build of release 1.4's flow, signoff fails on slew and hold
==========================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=032`` on 8 threads, from a
fresh clone of commit 56a8b9b into an empty build folder. It is the first
build of 1.4's flow that ran every stage to signoff. Against run 027 (a
scratch build with the flow of commit a83fa72) it carries:

- the feature bus inputs' hold drift: after the tree a bare endpoint of
  theirs under the margin and 22 ps gets the smallest delay cell, and at
  global route their chains are sized 12 ps above the margin
  (``EDGE_HOLD_PORTS``, ``EDGE_HOLD_DRIFT``, ``EDGE_HOLD_ROUTE_DRIFT``);
- slew repair before routing at 25% under the limit (20% before);
- the ECO's hold rounds judged by the hold missing under the margin,
  summed over the endpoints;
- one set of wire values in the global-route estimate, as in run 027
  (``ROUTE_LONG_NET_CAP`` empty).

Stages
------

Floorplan to detailed placement as in run 027. The tree's repair put in
``1005 delay cells ... on 917 endpoints`` (run 027: 997 on 909) and ended
at +10.2 ps setup at SS and +11.0 ps hold at FF. Global route (1,830 s)
left no overflow (21.77% of the resources used) and after its repairs
read +6.5 ps of setup at SS and +8.7 ps of hold at FF with the ports' 6
ps credit (run 027: +6.3 and +5.5). Its repairs put in 67 slew buffers,
50 setup buffers and 48 hold buffers (run 027: 38, 51 and 13), and the
port hold rounds resized 492 chain cells. One pin read over the limit at
the stage's end, ``gen_bank[7].u_bank_port.write_word[61]$_DFF_P_/SI`` at
320.36 ps. ``make power-estimate`` on run 027's activity read 15.013 mW
after the tree and 15.113 mW after global route (run 027: 14.997 and
15.070).

Detailed routing came to no violations at its 10th iteration, in 7,492 s
(another detailed route shared the machine for most of it)::

   11983 2799 2225 279 116 46 8 6 6 3 0

Extraction read -24.3 ps of setup at SS (TNS -215.1 ps) and +4.1 ps of
hold at FF with the credit. The ECO swapped 172 cells: 164 in one setup
round (to +10.3 ps), 8 for slew, and 20 hold swaps that took the hold
missing under the margin from 26.8 to 12.6 ps::

   Setup round 1: 164 swaps, slow setup -24.3 -> 10.3 ps, fast hold 4.1 -> 4.1 ps
   Hold round 1: 20 swaps, fast hold 4.1 -> 4.1 ps, under the margin 26.8 -> 12.6 ps, slow setup 10.3 -> 10.3 ps

Global route to extraction
--------------------------

``scripts/rc_study.sh`` on this build's databases::

   class                     count     placement  global_route     extracted    slack   launch     data  capture
   SRAM write                  592         241.9         180.6         185.1    -31.7      4.0     33.5      6.0
   input, feature bus          257          60.9          18.2          18.3     -9.4      0.0     19.4     11.6
   input, refill               598          15.8          25.2          11.6    -13.6      0.0     14.5      1.9
   output                      323          15.1          30.4           4.0    -29.9     11.2     19.7      0.0
   register to register       5282          -6.1          15.2         -24.3    -36.4      0.9     35.5      0.6
   core_clk registers                    280.1         256.5         258.4

   nets                          count   C place   C route     C ext
   clock                           427       695       742       711
   signal, 10 to 50 um            5950     23466     23108     27188
   signal, 50 um and over          755      8940      9534     10939

The gap is 30.8 ps (+6.5 to -24.3), with the cause of run 027: signal
nets over 10 um carry 15% to 18% more capacitance on extraction than the
clock-fitted values give them, and register-to-register data reads 35.5
ps slower. The signal values fitted to this build (M2 0.1773 to M7
0.2144 fF/um) are within 2% of those fitted to run 027, which the
estimate by net class uses (run 031).

Sign-off
--------

Both configurations ran inside the build's ``make signoff`` and fail on
the same two checks, slack (hold) and electrical (slew), in every mode;
26 checks passed in each, among them setup, bench, gate simulation, the
routing check and the deck (0 violations), IR drop, clocks, crossings,
macros, the views and the power goal::

   SIGNOFF FAIL warp_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL warp_engine_1g2 (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
      hold/func_1g2/FF fail -0.002061 ns (at least 0), refill_valid to gen_bank[5].u_bank_port.write_enable$_DFF_P_/D; 2 of 7499 endpoints miss, by 0.002232 ns in all
      slew/func_1g2/SS fail 1 pins over; worst _27823_/A 0.326 ns (at most 0.32)
      slew/func_1g2/FF fail 21 pins over; worst _28654_/C 0.3317 ns (at most 0.32), _28672_/C 0.3316 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.3)
     - Run 027
     - Run 032
   * - Setup at SS, ``func_1g2`` (0.833 ns)
     - -134.7 ps (run 023)
     - +11.8 ps
     - +4.0 ps
   * - Setup at SS, ``func`` (1.0 GHz)
     - +12.3 ps
     - +19.3 ps
     - +17.6 ps
   * - Hold at FF, worst (every mode)
     - +4.3 ps
     - -7.0 ps (feature bus input)
     - -2.1 ps (``refill_valid``)
   * - Slew over 320 ps
     - none
     - 1 pin, 321.9 ps
     - 22 pins, worst 331.7 ps
   * - Standard-cell power, 1.0 GHz (bound 16.33 mW)
     - 15.408 mW
     - 15.592 mW
     - 15.627 mW
   * - Standard-cell power, 1.2 GHz
     - not run
     - 18.546 mW
     - 18.588 mW
   * - SRAM power, 1.0 and 1.2 GHz
     - 38.820 mW
     - 38.825 and 43.160 mW
     - 38.824 and 43.158 mW
   * - IR drop, worst rail, 1.0 and 1.2 GHz
     - 1.31%
     - 1.281% and 1.517%
     - 1.290% and 1.529%
   * - Port registers from the mean (port skew), clock slew
     - 20.2 ps, 42.3 ps
     - 24.2 ps, 47.1 ps
     - 23.4 ps, 47.3 ps
   * - Placed cells, wire length
     - 26,729, 238,803 um
     - 26,991, 240,417 um
     - 27,032, 243,331 um

The 21 pins over the limit at FF are loads of ``net1601``, a branch of
the core reset's distribution: ``reset_clear_root17`` (BUFx16f) drives a
repeater ``wire1602`` (BUFx16f SLVT) at (82, 25), whose net runs some
85 um east to 32 gate inputs at x = 159 to 168 um (23.5 fF of wire). At
the far end the wire's own resistance and capacitance set the slew,
which global route's estimate reads low, and the ECO cannot split the
net. The pin over the limit at SS, ``_27823_/A``, is a load of the QN of
``u_feature_pipe.west_data[79]``, the kind of net that missed in run 027.

``make path-classes`` (``func_1g2``, this build's final database and
SPEF): no class fails setup at SS; one refill endpoint fails hold at FF::

   class                setup fail    worst    hold fail    worst
   register               0 / 5518      10.3     0 / 5455      11.1
   sram_write             0 / 592      185.1     0 / 592       11.4
   refill_in              0 / 604       18.9     1 / 604       -1.9
   feature_in             0 / 257       16.5     0 / 257        7.3
   reset_ready            0 / 2         34.1     0 / 2         55.9
   feature_out            0 / 257        5.8     0 / 257       61.2

Hold by endpoint class (``make check-hold`` inside the build's ``make
signoff``, bound 6 ps for register and scan paths); every mode reads the
same at FF::

   class  func_1g2 FF  register to register         +11.14      0 of  2017 under 6 ps
   class  func_1g2 FF  scan                         +11.24      0 of  3438 under 6 ps
   class  func_1g2 FF  SRAM pins                    +11.42      0 of   592 under 6 ps
   class  func_1g2 FF  input port to register        -2.06      3 of  1153 under 6 ps

Run 027's scan path at +4.24 ps is mended. The check itself failed in
the build on its own fault: it compared ``func_1g2`` with the block's
signoff run, which times ``func`` and ``shift`` alone
(``hold_slack_func_1g2_SS_ns has 0 values in signoff's report``), as it
had in run 027's build. ``flow/hold.mk`` now compares the grade's mode
with the grade's run; run again on this build's two signoff runs, every
comparison passed, for example::

   PASS  func_1g2 FF against signoff: -2.061 ps here, -2.061 ps in signoff's report, +0.000 ps apart

The views' checks passed: the six Liberty models against flat timing
(the ``func_1g2`` models within 10 ps at SS and 6 ps at FF, as the
others), the delivered SDCs in plain OpenSTA against signoff's slacks,
and the abstract's 1,238 pins and 1,270 shapes equal to release 1.2's.
The scan shift through all 16 chains passed.

The metal-only trial (``make eco-trial-signoff`` with the trial's DRC and
LVS, on this build's final database, ``func``, ``func_1g2`` and
``shift``) cut a spare into a net and routed the changed nets with every
other wire held: a spare buffer of group 0 into ``_03673_``, three nets
routed among 27,967 held ones with no violation left, and 28,069 held
nets compared equal with the final database's. Its frozen (12 of 12), placement, routing, parasitics,
corners and LVS checks passed, the LVS by metal trace of the trial's GDS.
Its slack and electrical checks fail on the layout's own misses above
(the same hold endpoint, and the same slew pins in every mode), which
the trial does not touch; setup passed in all three modes. The trial's
DRC passed (3 of 3 items, the deck on its sample of windows, 1,078 s).

Not run on this build: the release bars (``--release``), since signoff
fails. The rows that ``--record`` wrote into the build's copy of
``runs/signoff.csv`` are not committed, since this build is not signed
off; the file keeps release 1.3's rows.

``runs/floorplan-032.png`` (cells by unit, from the final database) and
``runs/routed-032.png`` (the GDS) are of this build, written by ``make
picture`` inside its ``make signoff``.

What the changes did
--------------------

- The feature bus inputs' hold drift: ``feature_in_data[227]``, -7.0 ps
  in run 027, holds +17.4 ps at FF now behind a delay cell
  (``port_hold_7124409``), with 129.9 ps of setup at SS in ``func_1g2``;
  ``[210]`` holds +30.2 ps. The worst feature bus input holds +7.4 ps
  (``feature_in_data[105]``). These figures come from a session of
  ``flow/scripts/load.tcl`` on the ECO's database and the extracted
  SPEF in ``func_1g2``, which read run 027's misses within 0.7 ps of
  signoff.
- Slew repair at 25%: run 027's miss at ``wire3689/A`` is gone, but
  extraction reads 22 pins over the limit, the worst 331.7 ps at
  ``_28654_/C``. Most of them are loads of ``net1601``, which a
  BUFx16f SLVT repeater (``wire1602``, the largest buffer) drives to 33
  loads; global route's estimate read that net low, as it reads every
  long signal net, and the ECO, which only swaps flavours, cannot split a
  net. One is a load of a feature bus register's QN
  (``u_feature_pipe.west_data[79]``), as in run 027.
- The ECO's hold rounds now keep a round that mends some endpoints while
  the worst cannot move (26.8 to 12.6 ps under the margin).
- Hold at FF misses on one port path outside the feature bus:
  ``refill_valid`` to ``gen_bank[5].u_bank_port.write_enable`` at -1.85
  ps (run 027: +1.8 ps). The endpoint has 230.5 ps of setup at SS and no
  delay cell, and the four cells on its path (the port buffer, a NAND2, an
  AO21 and an OAI21) are all SLVT. The port hold step after the tree runs
  before the setup passes that swap shared cells to faster flavours, and
  at global route the port paths are hidden from hold repair and only the
  existing chains are resized, so a port path that loses hold after the
  port hold step gets no delay cell. The ECO's hold rounds slow a cell
  only where it keeps 15 ps of setup at SS, and all four cells carry
  14.8 ps through another endpoint that they share (at 1.2 GHz).
