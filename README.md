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

**Release 1.3.1, a repair of the register port at resets, is signed off
at 1.0 GHz.** Every earlier layout (1.0 to 1.3) carries two faults of the
register port crossing: a configuration reset of one `cfg_clk` edge
during a core reset can lose an access or answer it with stale data, and
a core reset released before the first `cfg_clk` edge lets the core take
the configuration side's power-up state for a request. Release 1.3.1
mends both in the RTL (commits cc16e22 and af3844a, where the core's copy
of `cfg_rst_n` became a synchronizer wrapper) and is laid out again. Its
layout is run 041: `signoff run signoff/warp_engine.toml` gave SIGNOFF
PASS with all 28 checks (the bench with `test=cfg_reset`, equivalence,
gate-level simulation, the crossing check, DRC, LVS, IR drop and power
among them), at +15.8 ps of setup and +1.93 ps of hold, with the standard
cells at 15.544 mW on the workload (bound 16.33 mW). Every project check
in `make signoff` passed, `make check-model` included, and
`signoff run signoff/warp_engine.toml --release` passed with 30 checks.
Release 1.3.1 is commit a993353 for every input of its layout.

Run 041 is `make signoff SIGNOFF_FLAGS=--record RUN=041` in a fresh clone
of commit af3844a, given five times in that clone while global route and
the route ECO were mended (commits bb7d6d0 to a993353); the content
stamps kept each stage whose inputs had not changed, so every stage's
inputs are equal at a993353 (run 041's record). Run 042, the same
command given once in a fresh clone of a993353, built every hand-off view
byte for byte equal to run 041's in 74 minutes, with SIGNOFF PASS and
every project check passing (run 042's record).

**Release 1.4, a 1.2 GHz speed grade, is deferred and not signed off.**
Its plan, constraints, sign-off configuration and flow changes have
landed, and its latest build, run 032 (commit 56a8b9b), routed clean and
met setup at 1.2 GHz but failed signoff on slew (22 pins, worst 331.7 ps)
and on one port path's hold at FF (-2.06 ps). The flow now closes the
layout in `func` by default, and `TIMING_MODE=func_1g2` closes it in the
grade's mode.

Release 1.3 is commit b32f21c (run 022, signed off with every project
check passing), release 1.2 commit 9db1134 (run 018), release 1.1 commit
f8dc7b1 (run 014) and release 1.0 commit 0517444 (run 009). The patch,
make rules, scripts and sign-off configuration of release 1.2's change in
metal only stay in `eco/release_1.2`, outside the build and CI; they run
at commit 9db1134, where `make signoff` makes and signs off that change. Each is rebuilt by `make
signoff` in a checkout of its commit, but signoff's lock check now fails
at the commits of releases 1.0 to 1.3, because the lock holds the bench
with the configuration reset during a core reset, which only release
1.3.1's commit has. The repository keeps no tags,
so releases are named by commit. The release notes
(`doc/release_notes.rst`) list the hand-off views and the known limits.
The SRAM figures rest on the kit's typical-only abstract (see Open).

![Floorplan by unit](runs/floorplan.png)

Cells of run 041's routed block (release 1.3.1) coloured by unit (`make
picture`, from the final database). The eight SRAMs (slate) stand in a row along the north
edge. The channels between them hold the bank ports and refill registers
(green) and the feature bus stages (red). In the south band, the register
port (white) and the flow input, coordinate and issue logic (pink) sit in
the west, followed by the side band and filter control (tan), the gather
crossbar (blue) under the middle of the row, the row lanes (cyan), the
vertical pass (magenta), and round, blend and output FIFO (yellow) in the
east. The 24 groups of spare cells are orange, 16 in the south band and
two in each channel. Clock tree buffers are grey. Logic that flat
synthesis left without a unit name takes the unit of the registers it
feeds. The routed layout from run 041's GDS is `runs/routed.png`.

## Targets and results

Every figure below comes from run 041 (release 1.3.1, every stage's
inputs those of commit a993353), on its layout and its signoff run, unless
the row says otherwise. The signoff run's figures are in
`runs/signoff.csv`, and the run record is
`runs/041-release-1.3.1-wrapper.rst`. Release 1.3's figures (run 022) and
those of earlier releases are in the release notes.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Standard-cell power on the workload, TT | at most 0.9 times release 1.2's 18.149 mW (run 018): 16.33 mW | 15.544 mW: clock network 2.251, registers 5.750, combinational logic 7.544 (release 1.3: 15.408) | signoff goal `standard_cell_power_mw`, signoff power |
| SRAM power, beside the goal | not counted | 38.82 mW; total 54.36 mW | signoff power |
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +15.8 ps (`core_rst_n` to `refill_ready`), hold +1.93 ps (`flow_data[54]`, FF), worst of both modes and all three corners | signoff slack |
| Hold inside the block | register-to-register and scan paths at least 6 ps at SS, TT and FF | +10.66 ps (scan, FF); input ports +1.93 ps, 24 of 1,157 under 6 ps | `make check-hold` |
| Function | release 1.2's, bit-exact, with the register port repair | the locked bench's twelve runs pass on the RTL and both netlists | signoff bench, gatesim |
| Pins | equal to release 1.2's | 1,238 pins and 1,270 shapes equal | `make check-pins` |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload` |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency` |
| Cells | about 25,000 planned; limit 50,000 | 22,942 synthesized; 26,992 routed, taps and fillers aside, of which 480 spares, all free | signoff size, `make check-final` |
| Flops | about 3,600 (plan) | 3,410, and 48 free spare flops | signoff registers |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 | 171.180 x 85.590 um, 14,651.3 um2 | signoff goals |
| Utilization outside the SRAM halos | 46% at the start | 45.5% at the start, 51.0% routed | `make check-final` |
| SLVT share of cells | at most 28% | 0.2% (46 cells) | `make check-final` |
| Static IR drop per rail | at most 3% | 0.995% worst rail (6.96 mV), workload activity | signoff ir |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew at most 60 ps (typical) | 23.2 ps; 42.8 ps | signoff clocks |
| Clock tree, own figures | port registers within 30 ps of the mean; SRAM lead 60 ps | -19.2 to +23.2 ps; 50.9 ps, extracted, SS | clock report of run 041's final database |
| Setup at global route and on extraction | aim: within about 15 ps | +10.0 and -12.1 ps, 22.1 ps apart (missed) | run 041 |
| Post-route ECO | aim: a few dozen cells | 58 cells swapped, after the route ECO put 11 delay cells on input port paths | run 041 |
| DRC, LVS, routing | clean | router check: 0 violations; deck: 0 judged violations (sampled windows); LVS by metal trace: 0 opens, 0 shorts | signoff |
| Hand-off views | read back, models within their bound | check-views, check-sdc, check-pins and check-model pass; the models' worst difference is `cfg_rst_n`'s setup, -9.08 ps at SS (bound 10) and -5.03 ps at FF (bound 6) | project checks in `make signoff` |
| Release bars | pass | SIGNOFF PASS, 30 checks, both release faults caught | `signoff run --release` on run 041's build |
| Metal-only trial on the final database | passes | frozen (12 of 12), placement, routing, corners, parasitics, slack, electrical, DRC and LVS pass | `make eco-trial-signoff` on run 041, with the trial's configuration for a layout closed in `func` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 with the register port bench of `tests/csr_reset`; run 041's signoff run, before that bench, caught 29 of 30 | signoff mutants |
| Line and branch coverage | 90% | 100% of 434 lines and 169 branches | signoff coverage |

`ROW_LANES` is 4. The first synthesis gave 24,375 cells with four lanes;
two lanes would come further from the first estimate of 50,000 and would
halve the rate, so four stays (design review DR-9). The planned size and the
cell limit follow from that synthesis.

## Closed and open

Closed:
- Specification (`doc/spec.rst`, with its sections on releases 1.1, 1.2
  and 1.3), interface (`doc/interface.rst`), design review table
  (`doc/design_review.rst`, rows DR, SR and RV-1 to RV-14), integration
  notes (`doc/integration.rst`), verification (`doc/verification.rst`) and
  release notes (`doc/release_notes.rst`).
- Bit-exact reference model (`model/warp_model.py`) and its case files,
  with the full forward blend.
- Full RTL with release 1.2's change folded in, frozen for release 1.3 at
  commit e8bce56, with the outline fixed at 171.180 x 85.590 um; the
  locked limits hold the die area to it.
- The self-checking bench with twelve runs, locked, and coverage and
  mutants in CI. A second bench (`tests/csr_reset/csr_reset_tb.sv`)
  cuts a register write raised in a core reset by a configuration reset
  with `cfg_clk` stopped; it catches the one mutant that survived the
  locked bench in run 041 (the core's copy of `cfg_rst_n` stuck at 1).
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, spare cells, placement, clock tree, repair with flavour recovery,
  global and detailed route, the ECO by flavour swaps, fill, GDS and the
  hand-off views, all as scripted stages of `make`.
- Release 1.3.1 (run 041): SIGNOFF PASS with all 28 checks and the power
  goal met, every project check passed, the release run passed (30
  checks), and the release notes, integration figures and view hashes
  are written. The Liberty models' setup arc of `cfg_rst_n` to
  `core_clk`, which a bound without clock latency times, is written again
  without the clock latency that `write_timing_model` had taken off it
  (the model check had read 242.8 ps too much slack at SS on run 040).
  Run 041's flow changes: the first repair at global route and both slew
  splits legalize with the other cells locked and a reach of 60 um, since
  the two outer SRAM channels are about 90% full; the route ECO gives an
  input port path under 5 ps of hold at FF a delay cell (11 in run 041,
  which signoff had read down to -4.1 ps), and makes supply connections
  special before its held route. Run 040's earlier flow changes stay: port hold rounds at global route that resize
  in place and route nothing again (global route 908 s in run 037, 126
  minutes in run 033); a route ECO stage after detailed routing for far
  clock pins and loads over the slew limit; and routes among held wires
  (the route repair and the route ECO) that keep M2 and M3 back, read a
  LEF copy with a 20 nm spacing table, and are checked by the router's
  rule check on the spliced database and routed again, with blockages and
  the held nets that the scratch route cannot get past, until no marker
  names a rerouted net. The check was seen to name run 038's two corner
  spacings, which signoff had read, and the loop cleared them in run 040.
- Release 1.3 (run 022): SIGNOFF PASS with every project check, the power
  goal met, and `--release` passed. Releases 1.1 (run 014, and run 016
  byte for byte) and 1.2 (run 018) were signed off at their commits.
- Release 1.1's missed aims of port registers within 30 ps of the mean
  (now -10.5 to +20.2 ps) and a post-route ECO of a few dozen cells (now
  14), and the thin refill hold of 1.2 (now +28.2 ps on `refill_data[224]`,
  +5.3 ps on the worst refill bit).
- Release 1.4's plan and first steps: the specification's section
  "Release 1.4" with the grade's budgets by share, review rows RV-15 to
  RV-20, the grade's mode `func_1g2` (`constraints/func_1g2.sdc`, both
  functional SDCs reading `constraints/functional.sdc`), its sign-off
  configuration with the locked `signoff/warp_engine_1g2.limits.toml`
  (lock check and `--early` in CI), views, SDC and hold checks for
  `func_1g2`, the measurement of release 1.3 at 0.833 ns by endpoint
  class (`make path-classes`, run 023), and the flow closed in `func_1g2`
  with port hold chains sized on measured delays and resized at global
  route (run 024).
- Release 1.4's route: M5 held back over each SRAM's pin edge in global
  route (M5 and M6 overflowed, run 026), after which detailed routing
  came clean by its 12th iteration (run 027); the route repair stage for
  markers left at the router's end, which stops on a marker without a
  signal net (seen to fail on such a report, run 027's record); and the
  ECO's setup pass, which stopped on a path ending at an output port.
- Run 027's misses, mended in run 032: hold on the feature bus inputs
  (`feature_in_data[227]` from -7.0 to +17.4 ps at FF) by a hold drift
  for the inputs of the edge registers, whose clock branches the
  estimates read early; the slew at `wire3689/A` by slew repair at 25%
  under the limit; and the ECO's hold rounds, now judged by the hold
  missing under the margin, so a round stands that mends some endpoints
  while the worst cannot move (on run 027's database the scan path at
  +4.24 ps came to +14.6 ps; run 030's record).
- `make check-hold` compares the grade's mode with the grade's signoff
  run. It had compared `func_1g2` with the block's run, which has no
  `func_1g2` figures, and so failed in the builds of runs 027 and 032;
  run again on run 032's signoff output, every comparison passed.
- The register port repair of release 1.3.1 in the RTL (commit
  cc16e22): after a configuration reset no request starts until the
  synchronized acknowledge has read low at two `cfg_clk` edges, and the
  core takes a request only once its copy of `cfg_rst_n`, which the core
  reset clears, shows the configuration side out of reset. The locked
  bench's `test=cfg_reset` and the reset check's second run (core reset
  released before `cfg_clk` starts) fail on release 1.3's RTL and pass
  on it. `cfg_rst_n` into the core's copy is bounded in every mode and
  listed as a synchroniser crossing. The copy is an instance of the
  wrapper `sync_2ff_clear` (commit af3844a), and the crossing entry and
  the scan stitching name the wrapper's first stage; on run 040's inline
  flops the crossing check failed with that entry and the stitching
  stopped (run 041's record).
- Documents: either reset may be released first, refill sharing between
  the ports, the number of credits, inputs of a waiting source, the
  arming poll on CONTROL bit 1, flushing the flow source after a cut
  tile, and the grade's reset budgets.
- The project's own checks, each seen to fail once on a bad input: model
  self-test and cases, four-state reset simulation, scan shift through all
  16 chains of the final netlist, floorplan, scan and spare targets on the
  placed and the final database, the views read back (abstract, models,
  GDS pins, spare table), each Liberty model against flat timing, the
  delivered SDC in plain OpenSTA, hold by endpoint class, the abstract's
  pins against release 1.2's, and the power split.

Open:
- Input port hold at FF is thin: +1.93 ps at worst, 24 of 1,157 input
  port paths under 6 ps, all `flow_data` bits into the beat registers
  behind the beat clock gate. The route ECO's aim of 5 ps on the flow's
  extraction reads about 3.3 ps worse at signoff.
- The two outer channels between the SRAMs are about 90% full (run 041's
  record), because the feature bus stages and the outer bank ports share
  them. Repairs there legalize with a 60 um reach, and one slew split
  buffer of run 041 sits 32.4 um from its loads. The floorplan was not
  changed.
- A flavour swap of global route's setup repair left one cell's supply
  pins as ordinary connections in run 041; the route ECO mends them, and
  the cause in the repair was not traced further.
- The tree builder hangs some edge registers up to 48 um from their leaf
  buffer (dozens of sinks past 20 um in run 037); the route ECO moves only those
  over 60 ps of clock slew at SS (two in run 040, none in run 041). A copy of the leaf
  buffer beside them found no free site within 20 um, since the rows at
  the west edge are full (run 039's record). The cause lies in the clock
  tree stage, which builds the clusters; the route ECO mends the worst
  sinks after routing, where only wires can change.
- The setup gap between global route and extraction is 22.1 ps in run 041
  (37.1 ps in run 040; aim about 15), and the slew split at global route missed the net whose
  loads read 343 ps after routing, since global route's estimate read them
  under its aim; the route ECO split it after routing.
- In each port hold round at global route some chain cells have no free
  site to grow into and keep their smaller size (26 in run 041, 35 in run
  037), so the rounds run to their limit of eight; the route ECO's delay
  cells now serve those whose endpoints read under 5 ps after routing.
- The held-route check acts only on markers that name a rerouted net and
  another signal net. On a read-back of the routed database the router's
  rule check reads about 400 markers where the detailed router had left 2
  or none, most of them end-of-line and spacing rules on one net; those
  were not examined, and signoff's router check on run 040 read no
  violation.
- Released layouts 1.0 to 1.3 carry the two register port faults (release
  notes).
- Release 1.4 is not signed off. Its latest build, run 032 (a clean
  build of commit 56a8b9b), fails signoff in both configurations on slew
  (22 pins over 320 ps, worst 331.7 ps at `_28654_/C`, most of them loads
  of `net1601`, a 33-load net driven by the largest buffer) and on hold
  at FF (-1.85 ps, `refill_valid` to
  `gen_bank[5].u_bank_port.write_enable`, a port path without a delay
  cell whose four cells are SLVT). Setup passes at 1.2 GHz (+4.0 ps at
  SS) and 1.0 GHz (+17.6 ps), the standard cells take 15.627 mW at
  1.0 GHz (bound 16.33 mW) and 18.588 mW at 1.2 GHz, and register and
  scan paths hold +11.1 ps or more at FF in every mode (run 032's
  record). The release
  run, `--release` on both configurations, the metal-only trial with DRC
  and LVS on 1.4's layout and the release records wait for a build that
  passes.
- Both slew misses and the gap below come from global route's estimate,
  whose wire values, fitted to the clock nets, read signal nets over
  10 um 15% to 18% low. An estimate by net class (`route_rc.tcl`,
  `ROUTE_LONG_NET_CAP`) is written and mended: on run 027's routed
  database it reads register-to-register setup within 4.8 ps of
  extraction, and a scratch global route with it ended at -3.4 ps of
  setup and +7.0 ps of hold (run 031's record). It is off in release
  1.4's flow; its first clean build (run 031) stopped in global route on
  a fault since mended, and its one detailed route, a scratch run, was
  stopped at 41 violations after seven iterations. No routed layout with
  it exists.
- The route repair (markers left at detailed routing's end rerouted among
  held wires) ran inside the builds of runs 037 to 040, on the two
  markers that detailed routing left (three nets). In run 037, before the
  held-route measures, it left one corner spacing against a held wire,
  which signoff read; from run 038 on it left none.
- The post-route ECO swapped 172 cells in run 032 (159 in run 027),
  against the aim of a few dozen, because the setup gap between global
  route and extraction is 30.8 ps (run 027: 28.5; aim about 15; release
  1.3: 25.9).
- Input port hold: in release 1.3 five input port paths hold less than
  6 ps at FF (worst +4.33 ps, `feature_in_data[155]`); port paths keep the
  margin of release 1.0 by design. In run 032 the worst is -1.85 ps
  (above); the feature bus inputs hold +7.4 ps or more.
- The commits of releases 1.0 to 1.3 fail signoff's lock check, since the
  lock now holds the bench with the configuration reset during a core
  reset; they still build with `make signoff` at their commits.
- The SRAM is the kit's abstract with a typical-only Liberty view and no
  layout; its timing carries a 10% derate and the DRC and LVS around it
  are black boxes. Its view has internal power, and signoff adds the
  specification's estimate of 2 mW per SRAM on top, as the locked limits
  say the abstract has none, so the total counts the SRAMs twice. The
  power goal leaves the SRAMs out.
- The Liberty models carry no derate, and a derate applied by the cluster
  does not reach their input setup and hold arcs, so input paths are best
  held to the port budgets or timed flat (integration notes, section
  Timing the block in the cluster).
- Many figures of the integration notes were measured on release 1.0's
  views (runs 009 and 012) and were not measured again since; each names
  its run.

## Use

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and gzip.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the lock check of the grade's configuration, the model's self-test and the four-state reset check, the flow through global placement with its checks, `signoff --early` of both configurations on the placed database, and the scan shift |
| `make synth` | synthesis at the slow corner into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan, global and detailed placement, repair |
| `make check` | the floorplan and scan check on the placed database |
| `make gds` | clock tree, repair, global and detailed route, the route repair and route ECO among held wires, the ECO, fill and GDS |
| `make views RUN=label` | the hand-off views and `MANIFEST.json` in `build/flow/views`, read back against the routed block; `make check-model`, `make check-sdc` and `make check-pins` hold them to the routed netlist, signoff's report and release 1.2's pins |
| `make picture` | the routed layout from the GDS and the floorplan by unit from the final database, in `build/flow/reports` |
| `make signoff` | the block from a clean checkout to GDS and its views, closed in `func` (`TIMING_MODE=func_1g2` closes it in the 1.2 GHz grade's mode), then `signoff run` on `signoff/warp_engine.toml` (1.0 GHz part) and on `signoff/warp_engine_1g2.toml` (1.2 GHz part, counted only when the layout closes `func_1g2`), and the project's checks (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); run 037 took 97 minutes on 8 threads to the end of its signoff run, 60 of them in detailed routing; run 041's detailed routing took 40 minutes |
| `make route-repair` | reroutes the nets of the markers in `build/flow/reports/detail_route_drc.rpt` on `5_2_detail_route_failed.odb` with every other wire held, in rounds checked by the router's rule check, into `5_2_route_repair.odb`, as the route ECO stage does by itself when the router leaves markers |
| `make check-hold` | hold by endpoint class on signoff's layout, in `func`, `func_1g2` and `shift` at SS, TT and FF |
| `make path-classes` | failing endpoints by class in one mode on a routed database, the worst path of each class and the parts of each input class's delay (`CLASS_MODE`, `CLASS_DB`, `CLASS_SPEF`) |
| `make power-split` | the standard cells' power of a signoff run by class, unit, clock gate, clock tree level and bus (`POWER_SIGNOFF_DIR`, by default `build/signoff/warp_engine`) |
| `make power-estimate` | the standard cells' power of a flow database on a signoff run's activity, at TT on an estimate or an extraction, or its leakage at SS (`POWER_ESTIMATE_DB`, `POWER_ESTIMATE_ACTIVITY`, `POWER_ESTIMATE_CORNER`) |
| `make eco-trial-signoff` | the metal-only trial on the final database and its signoff run (`signoff/warp_engine_eco_trial_func.toml` for a layout closed in `func`, `signoff/warp_engine_eco_trial.toml`, which also times the grade's mode, with `TIMING_MODE=func_1g2`) |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

CI (`.ci/run`, which runs `make ci`) took 4.7 minutes (280 s) on this
machine for commit 9dc937e, from a fresh clone with an empty HOME, with no
other run beside it, within its aim of 20 minutes. It checks both sign-off configurations.

`build/` holds every generated file and can be a link to a cache folder.
