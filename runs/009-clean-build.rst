Run 009: one clean build, and estimated against extracted timing
===============================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, from a
fresh clone of commit 1e0078c into an empty build folder, with the scripts
of run 008 and the new locked limits (cells at most 50,000, die area 14,650
to 14,652 um2). It took 73 minutes from synthesis to the last project
check, and it repeats run 008 exactly.

.. list-table:: Stage run times on 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 97
   * - floorplan, power grid, scan replacement
     - 79
   * - global placement, placement
     - 167
   * - clock tree
     - 133
   * - repair after the tree
     - 126
   * - global route and repair
     - 90
   * - detailed route
     - 2,780
   * - extraction, ECO
     - 72
   * - fill, extraction and reports
     - 57
   * - GDS, views, picture
     - 113
   * - signoff run and project checks
     - 608

.. list-table:: Run 009 against run 008
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Final DEF (md5)
     - 40ce7810664731bc57a2071df6510062
     - the same
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed (the die-area goal among the goals)
   * - Setup, func, SS / TT / FF (ps)
     - +7.35 / +68.6 / +93.0
     - the same
   * - Hold, func, SS / TT / FF (ps)
     - +9.3 / +8.7 / +0.8
     - the same
   * - Static drop, VDD / VSS
     - 1.24% / 1.33%
     - the same
   * - Die area, cell area (um2)
     - 14,651.3, 3,750.9
     - the same
   * - SLVT share (own check)
     - 25.0%
     - the same
   * - ECO
     - 79 flavour swaps
     - the same 79

``runs/signoff.csv`` came out byte for byte as committed, and every project
check in ``make signoff`` passed (floorplan and scan check on the placed and
the final database, the views read back, the four-state reset simulation,
the scan shift through all 16 chains).

Estimated against extracted timing
----------------------------------

Global route read -24.4 ps of setup at the slow corner after its repair,
and the extraction of the routed block -91.2 ps before the ECO. We timed
the routed netlist (which global route and the detailed router share) on
three sets of parasitics, one session each: the placement estimate that
the tree and its repair use, the global-route estimate, and the flow's
extraction. ``scripts/rc_study.sh`` makes the comparison; its tables for
this run::

   Clock arrival by sink group, slow corner (ps)
     group                            placement  global_route     extracted
     core_clk SRAMs                       228.1         231.4         217.9
     core_clk port registers              282.0         288.8         266.6
     core_clk registers                   283.0         289.6         267.4
     SRAM lead on the registers' mean, placement: 54.8
     SRAM lead on the registers' mean, global_route: 58.3
     SRAM lead on the registers' mean, extracted: 49.5

   Wire capacitance and resistance, extracted over estimate (sum over nets)
     nets                          count   C place   C route     C ext   R place   R route     R ext
     clock                           421       826       978       751    191971    302786    237871
     signal, 10 to 50 um            5371     22157     23889     24822   4486554   5332112   4970021
     signal, 50 um and over          857     10308     11414     11941   2027181   1951000   1848270
     signal, under 10 um           20115      6245      9213      6120   1882284   4406890   3247001

   Setup slack by path class, slow corner (ps): worst, and the mean change of the
   worst 50 extracted endpoints from the global-route estimate
     class                     count     placement  global_route     extracted    slack   launch     data  capture
     SRAM read                   512         710.2         715.2         710.4     -6.1    -14.3     -0.3    -21.6
     SRAM write                  592         446.7         432.7         386.3    -19.1    -20.7     26.0    -14.6
     input, feature bus          257          13.8         -24.0         -94.2    -19.7      0.0     -2.7    -19.2
     input, other                329          18.4          23.7          26.2     15.8      0.0    -35.9    -16.2
     input, refill               604           7.2          -9.0         -59.5    -29.9      0.0      8.2    -19.6
     output                      323         120.2          96.7         109.7     -4.8    -24.4      5.6      0.0
     register to register       5188         253.1         245.4         249.8    -16.3    -25.6     18.8    -22.4

For an input the data column holds the whole arrival, which moves with the
registers' mean arrival that the budgets count from.

The clock tree holds. The extracted insertion delay is 22 ps shorter than
the global-route estimate (the double-spaced clock wires have 23% less
capacitance than the layer values give), and the SRAM branch leads the
registers by 49.5 ps against 58.3 estimated and a target of 60. Run 008's
record said 179.7 ps and an 11 ps lead: that came from the flow's own
clock report, which ran ``extract_parasitics`` and timed without reading
the result back as a SPEF, so the clock wires had no parasitics. The
finish stage, which reads the SPEF, and signoff (``clock_arrival`` 267.4 ps
at SS) agree with the table above. The report now reads the SPEF written
beside the database.

The wires hold too. On signal nets over 10 um the extraction has 4% more
capacitance and 7% less resistance than the global-route estimate. Fitted
by least squares over the routed length of each net on each layer, the
extraction gives (fF/um, ohm/um) M2 0.181 / 30.0, M3 0.171 / 31.8,
M4 0.209 / 17.8, M5 0.174 / 18.1, M6 0.191 / 11.4 and M7 0.197 / 11.2,
against the platform's 0.185 / 46.2, 0.154 / 36.3, 0.189 / 20.3,
0.172 / 19.3, 0.176 / 11.9 and 0.147 / 12.5. On a register-to-register path
this moves each stage by a few ps.

The 67 ps are in the delay cells of the input paths. Stage by stage, the
worst paths of the two input classes lose it in one or two cells::

   u_feature_pipe.west_data[233]$_DFF_P_/D          global route  extracted  change
     hold4774/Y      HB4xp67_ASAP7_75t_R  cell             204.0      257.7   +53.7
     input2427/Y     BUFx2_ASAP7_75t_R    cell              81.7       97.4   +15.7
   gen_bank[1].u_bank_port.write_word[38]$_DFF_P_/D
     hold3853/Y      HB4xp67_ASAP7_75t_R  cell             210.6      247.2   +36.6
     input2620/Y     HB2xp67_ASAP7_75t_R  cell             134.4      162.0   +27.5

Hold repair after the tree placed 1,099 HB4xp67 cells, all at the port
side of the path, and the port buffers of 829 inputs had been swapped for
HB2xp67 delay cells at the pins. Both sit in or beside the full rows along
the west pins, and 906 of the 1,928 delay cells drive a load more than
10 um away (95 um at most). A delay cell has a fractional drive, so its
delay follows its load closely: the few fF that the extraction adds to
such a wire cost it 30 to 55 ps at the slow corner.

Fixes tried
-----------

These runs were made from run 009's scripts with one change each, to
global route, and the first also through detailed route and extraction.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route setup / hold (ps)
     - Extracted before the ECO (ps)
     - ECO cells
   * - none (run 009)
     - -24.4 / -2.2
     - -91.2 / -4.1
     - 79
   * - port hold delays beside the registers, no port buffer swap
     - +9.3 / +2.5
     - -17.2 / -0.1
     - 68
   * - the same, with the fitted layer values for the estimates
     - global route overflowed (3, on M4 and M6)
     - not routed
     - n/a
   * - port hold delays, a buffer beside every delay cell more than 15 um
       from its load, setup margin 10 ps
     - -52.1 / -1.7 (fast -11.3)
     - not routed
     - n/a
   * - port hold delays, setup margin 10 ps (run 010's scripts)
     - +7.8 / +1.2
     - run 010
     - run 010

With the port hold delays the gap between global route and extraction fell
from 67 to 26.5 ps. The rest is again in delay cells: a port hold cell that
could not stand beside its register (the registers of the feature bus sit
in the end columns of the SRAM row, where new cells may not go) drove
9 fF and read 29 ps more on extraction. The fitted layer values changed
the placement enough for global route to overflow by 3, and they move the
estimate by 4% of the wire capacitance, far less than the delay cells, so
they were not taken. Buffering the delay cells that stand far from their
loads took hold delay away from those paths, and the hold repair at global
route then broke setup by 52 ps, so that was dropped as well. A setup margin
of 10 ps for the repairs (``SETUP_SLACK_MARGIN``, 0 before) left global route
where the port hold delays alone had put it, and it is kept to cover part of
the remaining gap.

Not checked
-----------

The study times setup at the slow corner only; hold was compared by the
ECO's own summary. The fitted layer values rest on one design.
