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

**Status: not signed off.** The trial netlist is placed with timing within
3 ps of the slow corner. The clock tree, routing and a whole sign-off run are
the work in progress (see Open items).

![Placed layout](runs/placed.png)

Placed layout of run 004 (commit 7de4ada): the SRAM row along the north edge
in four face-to-face pairs, with the bank ports in the channels and the
datapath in the south band.

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | placed WNS -2.5 ps, TNS -2.8 ps (ideal clocks) | run 004, 7de4ada |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload`, 07b70e1 |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency`, 07b70e1 |
| Placed cells | about 50,000 (estimate); limit 100,000 | 25,021 after placement, 24,375 after synthesis | runs 004 and 001, 7de4ada |
| Flops | about 3,600 (plan) | 3,458 | run 004, 7de4ada |
| Starting utilization outside SRAM halos | 46% | 45.7% | run 004, 7de4ada |
| Outline | 2:1, long side east-west | 173.880 x 86.940 um | run 004, 7de4ada |
| SLVT share of cells | at most 28% | 27.0% | run 004, 7de4ada |
| Static IR drop per rail | at most 3% | 0.50% estimate (OpenROAD, activity 0.2, 2 mW per SRAM) | run 003, 7de4ada |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, 6b0fcc1 |
| Line and branch coverage | 90% | passes | signoff coverage, 07b70e1 |
| Sign-off | SIGNOFF PASS at every level | not run whole yet | |

The placed figures rest on ideal clocks and estimated wires. The SRAM's
Liberty view is typical-only, so every SRAM timing figure is an estimate
carrying a 10% derate.

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes; two
lanes would come further from the 50,000-cell estimate and would halve the
rate, so four stays (design review DR-9).

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Bit-exact reference model (`model/warp_model.py`) and its case files.
- Full RTL, and the self-checking bench with eleven runs passing under
  `signoff --only lock,design,bench,coverage,mutants`.
- Constraints by mode, synthesis, floorplan, power grid, scan flop swap and
  stitching, placement and repair, with placed slow-corner timing within
  5% of the period.

Open:
- Clock tree, routing, GDS and a whole `signoff run`.
- Scan shift simulation through every chain on the netlist.
- RTL freeze and the fixed outline as a limit.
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
