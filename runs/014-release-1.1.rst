Run 014: clean build of release 1.1
===================================

``make signoff SIGNOFF_FLAGS=--record RUN=014`` on 8 threads, from a fresh
clone of commit f8dc7b1 into an empty build folder. The scripts are the
corrected flow of runs 010 and 011 with the SRAM route guard of run 013,
the hold margin by endpoint class, the spare cells and the slew step for
SLVT drivers. It gave SIGNOFF PASS with 28 checks passed, and every
project check passed (floorplan and scan targets on the placed and the
final database, the views read back, the four-state reset simulation, each
timing model against flat timing, the delivered SDC, hold by endpoint
class, and the scan shift through all 16 chains)::

   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 0
   project checks 0
   view and hold checks 0
   scan shift 0
   exit 0 after 5612 s

Judged at global route first
----------------------------

Two changes came from reading the placed and the globally routed database
of this commit's predecessors, before the build was started.

The spare flops first made the clock slew at TT 59.1 ps after the tree,
against the limit of 60. The tree builder had gathered twelve spare flops
of six groups with seven datapath flops into one leaf 71 um wide. Hanging
the spare flops on the nearest ungated leaf after the tree was tried and
dropped, because the sparse south-east band has few such leaves and one of
them then drove 129 ps of slew at SS. Clusters of at most 30 um in place
of 50 gave 35.4 ps at TT, a spread of 26.1 ps and port registers from
-14.8 to +11.3 ps of the mean.

Global route then read hold -16.8 ps at FF (with the port credit) after
its repair, against +9.9 ps at the end of its hold repair. The incremental
route of the repaired nets had moved clock wires as well, and bank 2's
write clock arrived 32 ps later than during the hold repair. Hold is now
repaired again in each slew round on the finished route, which gave
+9.5 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (release 1.0)
     - Run 014 (release 1.1)
   * - Setup at global route, slow (ps)
     - -24.4
     - +16.2
   * - Setup extracted before the ECO, slow (ps)
     - -91.2
     - -1.2
   * - Gap between the two (ps), aim 15
     - 67.2
     - 17.4
   * - ECO flavour swaps (setup, slew, hold)
     - 79 (53, 6, 20)
     - 82 (8, 6, 68)
   * - signoff setup, func SS / TT / FF (ps)
     - +7.35 / +68.6 / +93.0
     - +10.10 / +59.7 / +86.6
   * - signoff setup, shift SS / TT / FF (ps)
     - +859.5 / +905.7 / +930.2
     - +856.6 / +903.4 / +928.6
   * - signoff hold, func and shift, SS / TT / FF (ps)
     - +9.31 / +8.71 / +0.83
     - +25.35 / +10.62 / +0.94
   * - Hold, register to register, FF (ps), aim 6
     - +6.06
     - +11.67
   * - Hold, scan, FF (ps), aim 6
     - +4.34 (25 endpoints under 6)
     - +11.08
   * - Hold, input port to register, FF (ps)
     - +0.83
     - +0.94
   * - Cells, taps and fillers aside
     - 25,686
     - 27,107
   * - Cells without spares
     - 25,686
     - 26,627
   * - SLVT share, all cells / without spares
     - 25.0%
     - 23.6% / 24.1%
   * - Utilization outside the halos, start / routed
     - 45.4% / 49.6%
     - 45.4% / 51.5%
   * - Power at TT on the workload (mW)
     - 56.24
     - 56.96
   * - Static drop, VDD / VSS
     - 1.24% / 1.33%
     - 1.65% / 1.81%
   * - Wire length (um)
     - 238,398
     - 249,857
   * - Clock slew at TT, signoff (ps), limit 60
     - 47.3
     - 49.6
   * - Port registers from the registers' mean, SS extracted (ps), own
       target 30
     - -14.4 to +18.7
     - -20.1 to +35.3
   * - SRAM lead, SS extracted (ps), target 60
     - 49.5
     - 54.9

Hold by class is from ``make check-hold`` on each run's signoff output.
The register and scan classes hold at least +11.08 ps at every corner in
both modes (+28.8 ps at SS, +18.2 ps at TT). SRAM inputs hold +11.50 ps at
FF. The input ports keep the margin of release 1.0, +0.94 ps at FF, with
30 of 1,152 port endpoints under 6 ps.

.. list-table:: Stage run times on 8 threads (s)
   :header-rows: 1

   * - Stage
     - Run 009
     - Run 014
   * - synthesis
     - 97
     - 66
   * - floorplan, power grid, scan replacement
     - 79
     - 50
   * - global placement with the spares, placement
     - 167
     - 141
   * - clock tree
     - 133
     - 118
   * - repair after the tree
     - 126
     - 111
   * - global route and repair
     - 90
     - 284
   * - detailed route
     - 2,780
     - 3,518
   * - extraction, ECO
     - 72
     - 82
   * - fill, extraction and reports
     - 57
     - 58
   * - GDS, views, picture
     - 113
     - about 180
   * - signoff run and project checks
     - 608
     - about 890
   * - whole build
     - 73 minutes
     - 94 minutes

Global route takes longer because hold is repaired in every slew round.
The detailed route went down to 30 markers at the 5th iteration and
stayed there for three iterations before it cleared them at the 10th
(10,497 markers at the first). Other runs were sharing the machine's 15
cores for parts of the build.

Estimated against extracted timing
----------------------------------

``scripts/rc_study.sh`` on this run's databases, slow corner::

   Setup slack by path class, slow corner (ps): worst, and the mean change of the
   worst 50 extracted endpoints from the global-route estimate
     class                     count     placement  global_route     extracted    slack   launch     data  capture
     SRAM read                   512         718.9         715.5         699.2    -15.2     -6.8      0.3    -22.7
     SRAM write                  592         406.7         385.9         343.5    -27.1    -17.0     37.4     -7.1
     input, feature bus          257          71.3          43.6           1.6    -21.2      0.0      5.9    -11.2
     input, other                320          12.0          17.3          10.1     17.7      0.0    -35.7    -14.3
     input, refill               604          40.9          48.3           4.4    -18.4      0.0      3.1    -13.1
     output                      323         113.2          95.9          80.7    -14.5    -11.8      9.3      0.0
     register to register       5245         253.2         237.1         230.2    -32.3    -21.2     32.2    -20.8

   Clock arrival by sink group, slow corner (ps)
     group                            placement  global_route     extracted
     core_clk port registers              301.3         301.8         286.3
     core_clk registers                   298.5         298.8         280.2
     SRAM lead on the registers' mean, global_route: 65.9
     SRAM lead on the registers' mean, extracted: 54.9

The port classes no longer carry the gap of release 1.0 in their data
(the hold delays stand beside the registers). What remains is mostly in
the clock: the registers' insertion delay is 18.6 ps shorter on
extraction than at global route, and the capture clock of the worst
endpoints of every class arrives 7 to 23 ps earlier, while the input
ports' launch does not move. The port credit kept the input classes' hold
delays at the margin of release 1.0, as RV-5 asked.

Aims missed
-----------

- The gap between global route and extraction is 17.4 ps, against an aim
  of 15 ps (17.8 ps in run 010). Its cause is the clock estimate above.
- The ECO swapped 82 cells, against an aim of a few dozen. 68 of them are
  hold swaps from LVT to RVT: 48 input port buffers (``BUFx2``), whose
  port paths read hold under their 5 ps on extraction, and 20 launching
  flops. The port paths that miss are mostly those into registers with a
  late clock (next item). On this run's routed database the ECO with a
  register margin of 8 ps in place of 11 still made 62 swaps (48 for
  hold), so the register margin is not the cause. No further build was
  made.
- Port registers stand up to +35.3 ps from the registers' mean at SS on
  extraction, against the specification's own 30 ps (signoff's port skew
  limit is 50 ps, and it passed). The late ones are bank 2's and bank 3's
  write registers, whose leaf buffer in the SRAM channel
  (``clkbuf_leaf_5_core_clk``) is fed by a wire that the tree's estimate
  reads much shorter. The same registers give the input class its worst
  hold (+0.94 ps, ``refill_data[224]``).

A look at that leaf on the final database and SPEF, at SS: one BUFx12
(``clkbuf_1_0_0_core_clk``) drives nine leaf buffers over about 50 x 60 um
with 35.5 fF of wire. The two leaves up in the SRAM channels
(``clkbuf_leaf_4`` and ``clkbuf_leaf_5``, at y = 75 um) sit at the far end
of that net. ``clkbuf_leaf_5_core_clk/A`` sees 110.7 ps of slew and
arrives 17 ps after ``clkbuf_leaf_0`` and ``clkbuf_leaf_16`` (71 to 76 ps of
slew), and the leaf buffer then takes 47 ps. The tree's balance, made on
the placement estimate with M5's resistance, had even added two trim
buffers to that branch. A buffer at the channel mouth, or balancing on the
global-route estimate, is the next thing to try; no build was made with
either.

Not checked
-----------

The SRAM timing, power and drop rest on the kit's typical-only abstract
and are estimates. signoff's DRC deck ran on its sample of windows only.

Release bars
------------

``signoff run signoff/warp_engine.toml --release -j 8 --out
build/signoff/release`` on this build passed in 765 s::

   PASS  faults       1 of 1 items passed, 268 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS warp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release fault ``dropped_model_arc`` was caught by ``make check-model``,
and the figures stayed within the bounds of ``runs/signoff.csv`` as this
run recorded it.
