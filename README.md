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

**Release 1.2 is signed off.** It adds CONTROL bit 3, full forward: while
it is set, a flow beat with weight 255 gives the forward result exactly, as
if the weight were 256, and while it is clear the blend is that of release
1.1. The change is made in metal only on release 1.1's final database, so
the cluster keeps 1.1's base layers: 15 spare cells of release 1.1 are
wired to 1.1's own nets, and only the changed nets are routed again with
every other wire held. Release 1.2 is run 018, one clean `make signoff
SIGNOFF_FLAGS=--record RUN=018` of commit 9db1134 from a fresh clone, which
built release 1.1 again, checked it against what 1.1 released (the GDS
SHA-256 and the placement of every instance equal), made the change and
gave SIGNOFF PASS on both configurations (`signoff/warp_engine.toml` for
1.1 and `signoff/warp_engine_eco.toml` for 1.2) with every project check
passing, and `signoff run signoff/warp_engine_eco.toml --release` passed
on that build. The RTL, bench and model of 1.2 are those of release 1.1
with the patch `eco/full_forward.patch`, which `make` applies to a copy.

Release 1.1 is commit f8dc7b1 (run 014) and release 1.0 commit 0517444
(run 009). Each is rebuilt by `make signoff` in a checkout of its commit.
The repository keeps no tags, so releases are named by commit. The release
notes (`doc/release_notes.rst`) list the hand-off views and the known
limits. The SRAM figures rest on the kit's typical-only abstract (see
Open).

![Floorplan by unit](runs/floorplan.png)

Cells of run 014's routed block coloured by unit (`make picture`, from the
final database; release 1.2 has the same cells in the same places). The
eight SRAMs (slate) stand in a row along the north edge. The channels
between them hold the bank ports and refill registers (green) and the
feature bus stages (red). In the south band, the register port (white) and
the flow input, coordinate and issue logic (pink) sit in the west, followed
by the side band and filter control (tan), the gather crossbar (blue) under
the middle of the row, the row lanes (cyan), the vertical pass (magenta),
and round, blend and output FIFO (yellow) in the east. The 24 groups of
spare cells are orange, 16 in the south band and two in each channel.
Clock tree buffers are grey. Logic that flat synthesis left without a unit
name takes the unit of the registers it feeds. The routed layout from the
GDS is `runs/routed.png`.

![Release 1.2 change](runs/eco_region.png)

Release 1.2's change in run 018 (`make eco-picture`, from the edited
DEF): the 15 wired spares (strong orange) and the wires of the 39 routed
nets, coloured by layer, over the whole die and in the two regions of the
change. The bit's register, write mux and read-back stand in group 8 at the
register port (west). Group 11's strong buffer drives the second half of
the bit's 139 um of wire east, and the decode of weight 255 and the mask
of Booth digit 0 stand in group 14 beside the blend.

## Targets and results

Every figure below comes from run 018 (commit 9db1134), on release 1.2's
layout and its signoff run, unless the row says otherwise. Release 1.1's
figures are in the release notes. The signoff runs' figures are in
`runs/signoff.csv`, and the run records are `runs/018-release-1.2.rst`,
`runs/017-eco-route.rst` and `runs/014-release-1.1.rst`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +10.1 ps, hold +0.8 ps, worst of both modes and all three corners | signoff slack |
| Hold inside the block | register-to-register and scan paths at least 6 ps at SS, TT and FF | +11.1 ps (scan, FF); ports +0.8 ps | `make eco-check-hold` |
| Full forward bit, weight 255 | the forward result exactly while set, 1.1's blend while clear | bench `test=full_forward` and the other eleven runs pass on the patched RTL and on both netlists | signoff bench, gatesim |
| Change in metal only | spare cells only, changed nets only, base layers, pins and V7 to M9 of 1.1 kept | 15 spares wired, 0 cells added, removed, resized or moved; 39 nets routed (37 whose pins changed and 2 held nets that a corner marker named, see Open); every other net's wiring unchanged; frozen 11 of 11 | eco-layout, signoff frozen |
| Rebuilt 1.1 against the release | GDS SHA-256 and every instance's place equal | equal (155,170 instances) | `make eco-base-check` |
| New paths | single-cycle, no exception | setup at least +386 ps (SS), hold at least +18.6 ps (FF) | eco-layout report |
| Equivalence of the hand patch | edited layout against the resynthesised patched RTL | passes, no register renamed | signoff equiv |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload` |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency` |
| Cells | about 25,000 planned; limit 50,000 | 22,982 synthesized (patched RTL); 27,107 routed, taps and fillers aside, of which 480 spares, 15 of them wired | signoff size |
| Flops | about 3,600 (plan) | 3,406 with the full forward bit, and 47 free spare flops | signoff registers |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 | 171.180 x 85.590 um, 14,651.3 um2 | signoff goals |
| Utilization outside the SRAM halos | 46% at the start | 45.4% at the start, 51.5% routed | `make eco-check-final` |
| SLVT share of cells | at most 28% | 23.6% of all cells, 24.1% without the spares | `make eco-check-final` |
| Static IR drop per rail | at most 3% | 1.65% VDD, 1.81% VSS (12.7 mV), workload activity | signoff ir |
| Power on the workload | no bound | 57.0 mW at TT, of which 1.12 mW leakage; the SRAMs are counted twice (see Open) | signoff power |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew at most 60 ps (typical) | 35.3 ps; 49.6 ps | signoff clocks |
| Clock tree, own figures | port registers within 30 ps of the mean; SRAM lead 60 ps | -20.1 to +35.3 ps (missed); 54.9 ps, extracted, SS; release 1.1's tree, which the change keeps | clock report of run 014 |
| Setup at global route and on extraction, ECO size (release 1.1's flow) | aims: within about 15 ps; a few dozen cells | 17.4 ps and 82 swaps (both missed) | run 014 |
| DRC, LVS, routing | clean | router check: 0 markers; deck: 0 judged violations (sampled windows); LVS by metal trace: 0 opens, 0 shorts | signoff |
| Hand-off views | read back, models within their bound | check-views (with the spare table and each spare's use), check-model (10 ps at SS, 6 ps at FF), check-sdc (within 1 ps) pass; the LEF is byte-identical to 1.1's | project checks in `make signoff` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100% of 421 lines and 165 branches | signoff coverage |

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes;
two lanes would come further from the first estimate of 50,000 and would
halve the rate, so four stays (design review DR-9). The planned size and the
cell limit follow from that synthesis.

## Closed and open

Closed:
- Specification (`doc/spec.rst`, with its sections on releases 1.1 and
  1.2), interface (`doc/interface.rst`, with CONTROL bit 3 and its
  collision case), design review table (`doc/design_review.rst`, rows DR,
  SR and RV-1 to RV-9), integration notes (`doc/integration.rst`),
  verification (`doc/verification.rst`) and release notes
  (`doc/release_notes.rst`).
- Bit-exact reference model (`model/warp_model.py`) and its case files,
  with the full forward blend in the patched copy.
- Full RTL, frozen at commit 07b70e1 with the outline fixed at 171.180 x
  85.590 um; the locked limits hold the die area to it. Release 1.2's
  change is the patch in `eco/`, which `make eco-source` applies to a copy.
- The self-checking bench with eleven runs, and twelve on the patched copy;
  coverage and mutants of both in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, spare cells, placement, clock tree, repair, global and detailed
  route, the ECO by flavour swaps, fill, GDS and the hand-off views, all as
  scripted stages of `make`.
- Release 1.1 (run 014, and built again byte for byte in run 016) and
  release 1.2 (run 018): each SIGNOFF PASS with every project check, and
  `--release` passed.
- Release 1.2 in metal only: the check of the rebuilt 1.1 against the
  release, the hand-written netlist patch on 15 spares, the route of the
  changed nets with every other wire held, equivalence against the
  resynthesised patched RTL, and 1.2's views with the spare table marking
  each spare's use.
- The project's own checks, each seen to fail once on a bad input: model
  self-test and cases, four-state reset simulation, scan shift through all
  16 chains of the final netlist, floorplan, scan and spare targets on the
  placed and the final database, the views read back (abstract, models,
  GDS pins, spare table), each Liberty model against flat timing, the
  delivered SDC in plain OpenSTA, hold by endpoint class, and for release
  1.2 the check against 1.1, the edit check and the route check.

Open:
- Release 1.2 routed two nets whose pins did not change, `net2207` (a
  scan-enable buffer net) and `_00173_`. The router keeps no corner
  spacing to wires held as special nets, and after the fixes of run 017
  two corner markers were left, which routing those two held nets again
  with the change removed. Every other net's wiring is release 1.1's. The
  changed nets also route at the LEF's spacing rather than the clock
  rule's, since the double spacing stalled the router.
- The fast-corner hold of the refill inputs is +0.79 ps in release 1.2
  (+0.94 ps in 1.1), as thin as in 1.0. Its nets were held, and the 0.15 ps
  difference, which comes with the new parasitics, was not traced further.
- Three aims of release 1.1 stay missed, and a metal-only change cannot
  move the clock tree: the setup gap between global route and extraction
  (17.4 ps against about 15), the ECO of 82 swaps against a few dozen, and
  bank 2's and bank 3's write registers at up to +35.3 ps from the
  registers' mean at SS, past the specification's own 30 ps (signoff's
  50 ps passes). They are left for a later respin.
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
  views (runs 009 and 012) and were not measured again on 1.1 or 1.2; each
  names its run.

## Use

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3, GNU patch and gzip.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff` on release 1.1's RTL and on the patched copy of 1.2, the model's self-test and the four-state reset check on both, the flow through global placement with its checks, `signoff --early` on the placed database |
| `make synth` | synthesis at the slow corner into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement, repair |
| `make check` | the floorplan and scan check on the placed database |
| `make gds` | clock tree, repair, global and detailed route, ECO, fill and GDS |
| `make views RUN=label` | the hand-off views and `MANIFEST.json` in `build/flow/views`, read back against the routed block; `make check-model` and `make check-sdc` time them against the routed netlist and signoff's report |
| `make picture` | the routed layout from the GDS and the floorplan by unit from the final database, in `build/flow/reports` |
| `make eco-source`, `make eco-synth` | the patched copy of release 1.2 in `build/eco/source`, and its resynthesis, the netlist that the change's configuration names |
| `make eco-base-check` | the rebuilt release 1.1 against the release: GDS SHA-256 and the committed fingerprint (`eco/release_1.1.fingerprint.gz`, written by `make eco-fingerprint`) |
| `make eco-layout` | the check above, then release 1.2's change on 1.1's final database: the netlist patch, the route of the changed nets with every other wire held, the comparison of the held wires, the GDS, parasitics and the new paths' slack, in `build/eco/layout` |
| `make eco-views`, `make eco-picture` | release 1.2's views in `build/eco/views`, and the picture of the change |
| `make signoff` | release 1.1 from a clean checkout to GDS and its views, `signoff run signoff/warp_engine.toml` and the project's checks, then release 1.2's change, `signoff run signoff/warp_engine_eco.toml` and the project's checks on the edited design (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); run 018 took 115 minutes on 8 threads, 56 of them in release 1.1's detailed route and 7 in the change itself |
| `make check-hold`, `make eco-check-hold` | hold by endpoint class on signoff's layout of either release, both modes at SS, TT and FF |
| `make eco-trial-signoff` | release 1.1's metal-only trial on the final database and its signoff run (`signoff/warp_engine_eco_trial.toml`) |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

CI (`.ci/run`, which runs `make ci`) took 8 minutes (496 s) on this
machine for commit 2bb9d65, with an empty HOME, within its aim of 20
minutes; the checks of the patched copy add about 2 minutes.

`build/` holds every generated file and can be a link to a cache folder.
