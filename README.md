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

**Status: signed off at the block level.** A whole `signoff run
signoff/warp_engine.toml` on the routed layout of run 008 gave SIGNOFF PASS
(28 checks passed; frozen, rebuilt, levels and faults have nothing to judge,
and the kit has no antenna rules), and the project's own checks passed in
the same `make signoff`. The figures rest on the SRAM's typical-only,
power-less abstract (see Open).

![Routed layout](runs/routed.png)

Routed layout of run 008 (M3 to M7 and the M9 straps, drawn from the GDS by
`make picture`): the SRAM row along the north edge in four face-to-face
pairs, with the refill data and the feature bus crossing it on M6, and the
datapath in the south band.

## Targets and results

Figures of the whole `signoff` run on run 008 come from `runs/signoff.csv`
(recorded with `make signoff SIGNOFF_FLAGS=--record`, commit 965ce88). The
later commits rebuild the same final DEF byte for byte.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +7.4 ps, hold +0.8 ps, in both modes at both corners (signoff slack) | signoff on run 008, 965ce88 |
| Setup and hold on extracted parasitics | 0 | slow setup +10.6 ps, fast hold +0.5 ps (flow's own timing, functional mode) | run 008, 965ce88 |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload`, 965ce88 |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency`, 965ce88 |
| Cells | about 25,000 (planned size, set by the first synthesis with four row lanes); limit 50,000 | 23,045 synthesized; 25,686 routed, taps and fillers aside | signoff size on run 008, 965ce88 |
| Flops | about 3,600 (plan) | 3,405 | run 005, 114a15b |
| Starting utilization outside SRAM halos | 46% | 45.4% (the SRAM row sets the width); 49.6% routed | run 005, 114a15b; run 008, 965ce88 |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 (locked goal) | 171.180 x 85.590 um, 14,651 um2 | run 008, 965ce88 |
| SLVT share of cells | at most 28% | 25.0% (6,412 of 25,686 cells) | `make check-final` on run 008, 965ce88 |
| Static IR drop per rail | at most 3% | 1.24% VDD, 1.33% VSS (9.3 mV), workload activity, 2 mW per SRAM | signoff ir on run 008, 965ce88 |
| Power on the workload | no bound | 56.2 mW at TT, of which the SRAMs are an estimate | signoff power on run 008, 965ce88 |
| Clock tree | port registers within 50 ps of the mean (signoff); clock-pin slew at most 60 ps (typical) | 18.7 ps; 47.3 ps | signoff clocks on run 008, 965ce88 |
| Clock tree, own figures | port registers within 30 ps of the mean | -24.1 to +20.1 ps at SS, extracted | run 008, 965ce88 |
| DRC, LVS, routing | clean | router: 0 markers; deck: 0 judged violations (36 of 162 windows); LVS by metal trace: 0 opens, 0 shorts | signoff on run 008, 965ce88 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, 965ce88 |
| Line and branch coverage | 90% | passes | signoff coverage, 965ce88 |

The SRAM's Liberty view is typical-only, so every SRAM timing figure is an
estimate carrying a 10% derate, and its power is the specification's
estimate of 2 mW.

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes, about
half the 50,000-cell estimate; two lanes would come further from it and would
halve the rate, so four stays (design review DR-9). The estimate was high,
not the function short: every unit is at full size.

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), integration notes and
  verification (`doc/verification.rst`).
- Bit-exact reference model (`model/warp_model.py`) and its case files.
- Full RTL, frozen at commit 07b70e1 with the outline fixed at 171.180 x
  85.590 um (specification, section RTL freeze); the floorplan check holds
  the die to it.
- The self-checking bench with eleven runs; coverage and mutants in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, placement, clock tree, repair, global and detailed route, the
  ECO by flavour swaps, fill and GDS, all as scripted stages of `make`.
- A whole `signoff` run on the routed layout: SIGNOFF PASS (run 008), with
  `runs/signoff.csv` recorded. There is no `signoff/pending` list, since
  nothing fails.
- The project's own checks, each seen to fail once on a bad input: model
  self-test and cases, four-state reset simulation, scan shift through all
  16 chains of the final netlist, floorplan and scan targets on the placed
  and the final database, and the hand-off views read back.
- Hand-off views (`make views`): GDS, LEF abstract, Liberty at SS and FF,
  netlists, SPEF and SDC (integration notes, section Hand-off views).

Open:
- The SRAM is an abstract with a typical-only Liberty view and no power or
  layout; its timing, its power and the DRC and LVS around it are
  estimates or black boxes.
- The fast-corner hold margin is thin (+0.8 ps in signoff). The ECO could
  only swap flavours, since routing changed nets again did not converge
  (run 008).
- On extracted parasitics the SRAM clock branch leads the registers by
  11 ps, not the 60 ps it was built for on the placement estimate (run 008).
- A single `make signoff` from a clean checkout was not run end to end;
  run 008 ran its stages one after another in one build folder.

## Use

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the four-state reset check, the flow through global placement with its checks, `signoff --early` on the placed database |
| `make synth` | synthesis at the slow corner into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement, repair |
| `make check` | the floorplan and scan check on the placed database |
| `make gds` | clock tree, repair, global and detailed route, ECO, fill and GDS |
| `make views` | the hand-off views in `build/flow/views`, read back against the ports |
| `make picture` | the routed layout picture from the GDS |
| `make signoff` | the level from a clean checkout to GDS and the views, then `signoff run signoff/warp_engine.toml` and the project's own checks (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); about two hours on 8 threads, most of it detailed route |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

`build/` holds every generated file and can be a link to a cache folder.
