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

**Status: not signed off.** The full-size netlist is placed and meets setup
at the slow corner with ideal clocks. The clock tree, routing and a whole
sign-off run are the work in progress (see Closed and open).

![Placed layout](runs/placed.png)

Placed layout of run 005 (commit 114a15b): the SRAM row along the north edge
in four face-to-face pairs, with the bank ports in the channels and the
datapath in the south band.

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | placed WNS +18.5 ps, TNS 0 (ideal clocks) | run 005, 114a15b |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload`, 7e56f42 |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency`, 7e56f42 |
| Placed cells | about 50,000 (estimate); limit 100,000 | 23,564 after placement (2,680 tap cells besides) | run 005, 114a15b |
| Flops | about 3,600 (plan) | 3,405 | run 005, 114a15b |
| Starting utilization outside SRAM halos | 46% | 45.4% (the SRAM row sets the width) | run 005, 114a15b |
| Outline | 2:1, long side east-west | 171.180 x 85.590 um | run 005, 114a15b |
| SLVT share of cells | at most 28% | 26.5% | run 005, 114a15b |
| Static IR drop per rail | at most 3% | 0.50% estimate (OpenROAD, activity 0.2, 2 mW per SRAM) | run 005 report stage, 114a15b |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants in CI, 7e56f42 |
| Line and branch coverage | 90% | passes | signoff coverage in CI, 7e56f42 |
| Sign-off | SIGNOFF PASS at every level | not run whole yet | |

The placed figures rest on ideal clocks and estimated wires. The SRAM's
Liberty view is typical-only, so every SRAM timing figure is an estimate
carrying a 10% derate.

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes, about
half the 50,000-cell estimate; two lanes would come further from it and would
halve the rate, so four stays (design review DR-9). The estimate was high,
not the function short: every unit is at full size.

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Bit-exact reference model (`model/warp_model.py`) and its case files.
- Full RTL, and the self-checking bench with eleven runs passing under
  `signoff --only lock,design,bench,coverage,mutants`.
- Constraints by mode, synthesis, floorplan, power grid, scan flop swap and
  stitching, placement and repair, with placed slow-corner setup met.
- The project's own checks (`doc/verification.rst`), each seen to fail once
  on a bad input: model self-test and cases, four-state reset simulation,
  scan shift through all 16 chains, floorplan and scan targets.

- RTL freeze at commit 07b70e1, with the outline fixed at 171.180 x 85.590
  um (specification, section RTL freeze). signoff's size, structure,
  equivalence, crossing and gate-level checks pass on the placed netlist
  (run 007).

Open:
- Clock tree, routing, GDS and a whole `signoff run`.
- The fixed outline is not yet a locked limit, and the floorplan check does
  not hold the die to it.
- Hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC).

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
| `make signoff` | the level from a clean checkout to GDS, then `signoff run signoff/warp_engine.toml` and the project's own checks |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

`build/` holds every generated file and can be a link to a cache folder.
