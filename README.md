# Mandaue-GSE warp engine

The warp engine is the bicubic grid-sample unit of a TV SoC's
frame-interpolation NPU. It resamples two source frames at per-pixel flow
positions with a 4x4 Keys cubic kernel and blends the two results by an
occlusion weight, one blended sample every two cycles. It is hardened as one
flat block (`warp_engine`) on ASAP7 at 1.0 GHz, with eight `fakeram_256x64`
SRAMs as a 64x64 tile cache of both frames, and the chip carries four
copies. The RTL is Verilog-2005, synthesis runs through
OpenROAD-flow-scripts, and the stages from floorplan on are the project's own
Tcl scripts.

**Release 1.0 is signed off.** Its layout is that of run 009, one clean
`make signoff SIGNOFF_FLAGS=--record` of commit 1e0078c from a fresh clone,
which gave SIGNOFF PASS. The release commit (tag `v1.0`) changes nothing
that a stage from synthesis to fill reads, and `make signoff` at commit
576cf94 in run 009's build folder rebuilt only the hand-off views and the
pictures, and gave SIGNOFF PASS again with every project check passing
(run 012). `signoff run signoff/warp_engine.toml --release` passed on that
build. The release notes (`doc/release_notes.rst`) list the hand-off views
and the known limits. The SRAM figures rest on the kit's typical-only
abstract (see Open).

![Floorplan by unit](runs/floorplan.png)

Cells of run 009's routed block coloured by unit (`make picture`, from the
final database). The eight SRAMs (slate) stand in a row along the north
edge. The channels between them hold the bank ports and refill registers
(green) and the feature bus stages (red). In the south band, the register
port (white) and the flow input, coordinate and issue logic (pink) sit in
the west, followed by the side band and filter control (tan), the gather
crossbar (blue) under the middle of the row, the row lanes (cyan), the
vertical pass (magenta), and round, blend and output FIFO (yellow) in the
east. Clock tree buffers are grey. Logic that flat synthesis left without
a unit name takes the unit of the registers it feeds.

## Targets and results

Every figure below comes from the layout of run 009 (commit 1e0078c) and
its release sign-off, run 012 (commit 576cf94), unless the row says
otherwise. The signoff run's figures are in `runs/signoff.csv`, and the run
records are `runs/009-clean-build.rst` and `runs/012-release.rst`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +7.4 ps, hold +0.8 ps, worst of both modes and all three corners | signoff slack |
| Setup at global route and on extraction | none | -24.4 ps at global route, -91.2 ps extracted before the ECO, +10.6 ps after it (slow corner) | flow logs |
| ECO on the routed database | a few dozen cells (closure aim) | 79 flavour swaps | flow log |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload` |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency` |
| Cells | about 25,000 planned; limit 50,000 | 23,045 synthesized; 25,686 routed, taps and fillers aside | signoff size |
| Flops | about 3,600 (plan) | 3,405 | scan check |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 | 171.180 x 85.590 um, 14,651.3 um2 | signoff goals |
| Utilization outside the SRAM halos | 46% at the start | 45.4% at the start, 49.6% routed | `make check-final` |
| SLVT share of cells | at most 28% | 25.0% (6,412 of 25,686 cells) | `make check-final` |
| Static IR drop per rail | at most 3% | 1.24% VDD, 1.33% VSS (9.3 mV), workload activity | signoff ir |
| Power on the workload | no bound | 56.2 mW at TT, of which 1.12 mW leakage; the SRAMs are counted twice (see Open) | signoff power |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew at most 60 ps (typical) | 18.7 ps; 47.3 ps | signoff clocks |
| Clock tree, own figures | port registers within 30 ps of the mean; SRAM lead 60 ps | -14.4 to +18.7 ps; 49.5 ps, extracted, SS | finish stage's clock report |
| DRC, LVS, routing | clean | router: 0 markers; deck: 0 judged violations (36 of 162 windows); LVS by metal trace: 0 opens, 0 shorts | signoff |
| Hand-off views | read back, models within their bound | check-views, check-model (10 ps at SS, 6 ps at FF), check-sdc (within 1 ps) pass | project checks in `make signoff` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | passes | signoff coverage |

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes;
two lanes would come further from the first estimate of 50,000 and would
halve the rate, so four stays (design review DR-9). The planned size and the
cell limit follow from that synthesis.

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`), verification (`doc/verification.rst`) and
  release notes (`doc/release_notes.rst`).
- Bit-exact reference model (`model/warp_model.py`) and its case files.
- Full RTL, frozen at commit 07b70e1 with the outline fixed at 171.180 x
  85.590 um; the locked limits hold the die area to it.
- The self-checking bench with eleven runs; coverage and mutants in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, placement, clock tree, repair, global and detailed route, the
  ECO by flavour swaps, fill, GDS and the hand-off views, all as scripted
  stages of `make`.
- One clean build: run 009 rebuilt every result from a fresh clone and
  gave SIGNOFF PASS, repeating run 008's layout byte for byte, and
  `--release` passed on the release build (run 012).
- The study of estimated against extracted timing (`scripts/rc_study.sh`,
  run 009): the 67 ps between global route and extraction sit in hold delay
  cells that drive long wires at the input ports, and the clock report's
  short insertion delay was a fault of the report.
- The project's own checks, each seen to fail once on a bad input: model
  self-test and cases, four-state reset simulation, scan shift through all
  16 chains of the final netlist, floorplan and scan targets on the placed
  and the final database, the views read back (abstract, models, GDS
  pins), each Liberty model against flat timing, and the delivered SDC in
  plain OpenSTA.

Open:
- The SRAM is the kit's abstract with a typical-only Liberty view and no
  layout; its timing carries a 10% derate and the DRC and LVS around it
  are black boxes. Its view has internal power (22.8 mW on the
  workload), and signoff adds the specification's estimate of 2 mW per
  SRAM on top, as the locked limits say the abstract has none, so the
  total counts the SRAMs twice (about 40.2 mW counted once).
- The fast-corner hold margin is thin (+0.8 ps in signoff). The ECO
  swaps flavours only, since routing changed nets again did not converge
  (run 008).
- The Liberty models carry no derate, and a derate applied by the cluster
  does not reach their input setup and hold arcs, so input paths are best
  held to the port budgets or timed flat; their early clock-to-output is
  up to 5% late (integration notes, section Timing the block in the
  cluster).
- Closure before routing is not in the release. The released flow reads
  setup 67 ps lower on extraction than at global route, and its ECO
  closes the gap with 79 flavour swaps. A corrected flow (port hold delays
  beside the registers, setup and slew margins) brought the gap to 17.8 ps
  and the ECO to 59 swaps (run 010), but run 010 missed slew on one net and
  run 011 stopped in detailed route with two spacing markers beside an
  SRAM, so neither was signed off (`runs/010-closing-attempt.rst`,
  `runs/011-closing-attempt.rst`). That flow is in the history at commit
  9e52d6a.
- The flow's own clock report of the released scripts times routed
  databases without wire parasitics (`build/flow/logs/final_clocks_*.log`,
  179.7 ps insertion where the extraction gives 267.4 ps). signoff and the
  finish stage's report give the right figures; the fix (commit 9e52d6a)
  changes a back-end input and waits for the next build.

## Use

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the four-state reset check, the flow through global placement with its checks, `signoff --early` on the placed database |
| `make synth` | synthesis at the slow corner into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement, repair |
| `make check` | the floorplan and scan check on the placed database |
| `make gds` | clock tree, repair, global and detailed route, ECO, fill and GDS |
| `make views RUN=label` | the hand-off views and `MANIFEST.json` in `build/flow/views`, read back against the routed block; `make check-model` and `make check-sdc` time them against the routed netlist and signoff's report |
| `make picture` | the routed layout from the GDS and the floorplan by unit from the final database, in `build/flow/reports` |
| `make signoff` | the level from a clean checkout to GDS and the views, then `signoff run signoff/warp_engine.toml` and the project's own checks (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); about 90 minutes on 8 threads, half of it detailed route |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

`build/` holds every generated file and can be a link to a cache folder.
