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

**Release 1.1 is signed off.** Its layout is that of run 014, one clean
`make signoff SIGNOFF_FLAGS=--record RUN=014` of commit f8dc7b1 from a
fresh clone, which gave SIGNOFF PASS with every project check passing, and
`signoff run signoff/warp_engine.toml --release` passed on that build. It
builds the frozen RTL of release 1.0 again in the same outline with more
hold margin inside the block, most of the timing closed before routing
(the ECO still takes up 1.2 ps of setup and 82 swaps, see Open), and 480
spare cells for a later change in metal only. A metal-only trial on its final
database (run 015) routed one spare buffer into a net with every other wire
held and passed signoff's frozen, routing and timing checks. Release 1.0
is commit 0517444 (the layout of run 009) and is rebuilt by `make signoff`
in a checkout of that commit. The repository keeps no tags, so releases
are named by commit. The release notes (`doc/release_notes.rst`) list the
hand-off views and the known limits. The SRAM figures rest on the kit's
typical-only abstract (see Open).

![Floorplan by unit](runs/floorplan.png)

Cells of run 014's routed block coloured by unit (`make picture`, from the
final database). The eight SRAMs (slate) stand in a row along the north
edge. The channels between them hold the bank ports and refill registers
(green) and the feature bus stages (red). In the south band, the register
port (white) and the flow input, coordinate and issue logic (pink) sit in
the west, followed by the side band and filter control (tan), the gather
crossbar (blue) under the middle of the row, the row lanes (cyan), the
vertical pass (magenta), and round, blend and output FIFO (yellow) in the
east. The 24 groups of spare cells are orange, 16 in the south band and
two in each channel. Clock tree buffers are grey. Logic that flat
synthesis left without a unit name takes the unit of the registers it
feeds. The routed layout from the GDS is `runs/routed.png`.

## Targets and results

Every figure below comes from run 014 (commit f8dc7b1) unless the row says
otherwise. The signoff run's figures are in `runs/signoff.csv`, and the run
records are `runs/014-release-1.1.rst` and `runs/015-metal-trial.rst`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +10.1 ps, hold +0.9 ps, worst of both modes and all three corners | signoff slack |
| Hold inside the block | register-to-register and scan paths at least 6 ps at SS, TT and FF | +11.1 ps (scan, FF); ports +0.9 ps, the margin of 1.0 | `make check-hold` |
| Setup at global route and on extraction | aim: within about 15 ps | +16.2 ps at global route, -1.2 ps extracted before the ECO (17.4 ps, missed), +10.1 ps after it | flow logs |
| ECO on the routed database | aim: a few dozen cells | 82 flavour swaps (missed) | flow log |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload` |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency` |
| Cells | about 25,000 planned; limit 50,000 | 23,045 synthesized; 27,107 routed, taps and fillers aside, of which 480 spares | signoff size |
| Flops | about 3,600 (plan) | 3,405, and 48 spare flops | scan check |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 | 171.180 x 85.590 um, 14,651.3 um2 | signoff goals |
| Utilization outside the SRAM halos | 46% at the start | 45.4% at the start, 51.5% routed | `make check-final` |
| SLVT share of cells | at most 28% | 23.6% of all cells, 24.1% without the spares | `make check-final` |
| Static IR drop per rail | at most 3% | 1.65% VDD, 1.81% VSS (12.7 mV), workload activity | signoff ir |
| Power on the workload | no bound | 57.0 mW at TT, of which 1.12 mW leakage; the SRAMs are counted twice (see Open) | signoff power |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew at most 60 ps (typical) | 35.3 ps; 49.6 ps | signoff clocks |
| Clock tree, own figures | port registers within 30 ps of the mean; SRAM lead 60 ps | -20.1 to +35.3 ps (missed); 54.9 ps, extracted, SS | finish stage's clock report |
| DRC, LVS, routing | clean | router: 0 markers; deck: 0 judged violations (sampled windows); LVS by metal trace: 0 opens, 0 shorts | signoff |
| Hand-off views | read back, models within their bound | check-views (with the spare table), check-model (10 ps at SS, 6 ps at FF), check-sdc (within 1 ps) pass | project checks in `make signoff` |
| Metal-only change | a spare usable with the base layers fixed | one spare buffer routed into a net, every other wire held: frozen 12 of 12, routing, timing, DRC and LVS pass | run 015 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | passes | signoff coverage |

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes;
two lanes would come further from the first estimate of 50,000 and would
halve the rate, so four stays (design review DR-9). The planned size and the
cell limit follow from that synthesis.

## Closed and open

Closed:
- Specification (`doc/spec.rst`, with its section on release 1.1),
  interface (`doc/interface.rst`), design review table
  (`doc/design_review.rst`, rows DR, SR and RV), integration notes
  (`doc/integration.rst`), verification (`doc/verification.rst`) and
  release notes (`doc/release_notes.rst`).
- Bit-exact reference model (`model/warp_model.py`) and its case files.
- Full RTL, frozen at commit 07b70e1 with the outline fixed at 171.180 x
  85.590 um; the locked limits hold the die area to it.
- The self-checking bench with eleven runs; coverage and mutants in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, spare cells, placement, clock tree, repair, global and detailed
  route, the ECO by flavour swaps, fill, GDS and the hand-off views, all as
  scripted stages of `make`.
- Release 1.1: one clean build (run 014) gave SIGNOFF PASS and `--release`
  passed on it. Hold on register and scan paths is at least +11.1 ps at
  every corner (release 1.0: +4.3 ps on scan paths at FF). The two spacing
  markers that stopped run 011 have their cause found and fixed (run 013).
- Spare cells: 24 groups of 20 LVT cells within 15 um of every row point,
  in the scan chains and on the clock tree, passing every sign-off check
  with no configuration entry, and used in metal only by the trial of run
  015. The manifest carries their table, and the GDS and SPEF checksums
  repeat.
- The project's own checks, each seen to fail once on a bad input: model
  self-test and cases, four-state reset simulation, scan shift through all
  16 chains of the final netlist, floorplan, scan and spare targets on the
  placed and the final database, the views read back (abstract, models,
  GDS pins, spare table), each Liberty model against flat timing, the
  delivered SDC in plain OpenSTA, and hold by endpoint class.

Open:
- Two aims of release 1.1 are missed, with one build made: the setup gap
  between global route and extraction is 17.4 ps against about 15, and the
  ECO made 82 swaps against a few dozen (68 of them for hold, 48 on input
  port buffers). Both come mostly from the clock estimate. The extraction
  reads the registers' insertion delay 18.6 ps shorter than global route,
  and the leaf buffer of bank 2's and bank 3's write registers in an SRAM
  channel is fed by a wire that the estimate reads much shorter.
- Those write registers stand up to +35.3 ps from the registers' mean at SS,
  past the specification's own 30 ps (signoff's limit of 50 ps passes), and
  their refill inputs keep only +0.94 ps of hold at FF, as thin as in 1.0.
- The SRAM is the kit's abstract with a typical-only Liberty view and no
  layout; its timing carries a 10% derate and the DRC and LVS around it
  are black boxes. Its view has internal power, and signoff adds the
  specification's estimate of 2 mW per SRAM on top, as the locked limits
  say the abstract has none, so the total counts the SRAMs twice.
- The Liberty models carry no derate, and a derate applied by the cluster
  does not reach their input setup and hold arcs, so input paths are best
  held to the port budgets or timed flat (integration notes, section
  Timing the block in the cluster).
- Many figures of the integration notes were measured on release 1.0's
  views (runs 009 and 012) and were not measured again on 1.1; each names
  its run.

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
| `make signoff` | the level from a clean checkout to GDS and the views, then `signoff run signoff/warp_engine.toml` and the project's own checks, hold by endpoint class among them (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); 73 to 126 minutes on 8 threads in the clean builds so far (94 for run 014), more than half of it detailed route |
| `make check-hold` | hold by endpoint class on signoff's layout, both modes at SS, TT and FF |
| `make eco-trial-signoff` | the metal-only trial on the final database and its signoff run with a `[frozen]` table (`signoff/warp_engine_eco_trial.toml`) |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

`build/` holds every generated file and can be a link to a cache folder.
