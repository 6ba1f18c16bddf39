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

**Release 1.3.1, a repair of the register port at resets, has a layout
that passes signoff at 1.0 GHz, and is not released: its hand-off models
fail the project's model check, and so the release run fails.** Every
released layout (1.0 to 1.3) carries two faults of the register port
crossing: a configuration reset of one `cfg_clk` edge during a core reset
can lose an access or answer it with stale data, and a core reset
released before the first `cfg_clk` edge lets the core take the
configuration side's power-up state for a request. Release 1.3.1 mends
both in the RTL (commit cc16e22) and is laid out again. Its layout is run
040: `signoff run signoff/warp_engine.toml` gave SIGNOFF PASS with all 28
checks (the bench with `test=cfg_reset`, equivalence, gate-level
simulation, the crossing check, DRC, LVS, IR drop and power among them),
at +10.4 ps of setup and +4.76 ps of hold, with the standard cells at
15.592 mW on the workload (bound 16.33 mW). Of the project's checks in
`make signoff`, `make check-model` fails: the Liberty models read the
setup slack of `cfg_rst_n` 242.8 ps above flat timing at SS (134.4 ps at
FF), and `refill_data[12]` 12.8 ps off at SS and 6.8 ps at FF,
over the check's bounds of 10 and 6 ps. Every other project check
passes. `signoff run signoff/warp_engine.toml --release` on run 040's
build then failed on its release fault `dropped_model_arc`, whose command
(`make check-model`) fails without the fault as well; its other 29 checks
passed (Open).

Run 040 is `make signoff SIGNOFF_FLAGS=--record RUN=040` of commit
4e0e0b9 in the clone and build folder of run 037 (a fresh clone of commit
a690c6e). The content stamps left synthesis to detailed routing as run
037 built them, since their inputs are equal at both commits; the route
repair, the new route ECO stage, the ECO, the finish, the views and
signoff ran at 4e0e0b9. A clean build of 4e0e0b9 in one run was not made.
The route ECO stage, new in this release, moves two clock pins that hung
41 um from their leaf buffer onto a nearer leaf, splits one net whose
loads read over the slew limit after routing, and routes the changed
nets among held wires, in rounds until the router's rule check names no
rerouted net (runs 037 to 040). The flow at the head of main differs from
4e0e0b9 only in the held-route steps' shared marker reading
(`held_markers.tcl`), a comment, and an unused variable dropped from
`route_eco.tcl`. On run 040's inputs the rewritten steps wrote the same
lists, blockages and database byte for byte; the layout was not built
again with them.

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
at the commits of every release, 1.3's included, because the lock holds
the bench with the configuration reset during a core reset, which no
released commit has. The repository keeps no tags,
so releases are named by commit. The release notes
(`doc/release_notes.rst`) list the hand-off views and the known limits.
The SRAM figures rest on the kit's typical-only abstract (see Open).

![Floorplan by unit](runs/floorplan.png)

Cells of run 040's routed block (release 1.3.1) coloured by unit (`make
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
feeds. The routed layout from run 040's GDS is `runs/routed.png`.

## Targets and results

Every figure below comes from run 040 (release 1.3.1, commit 4e0e0b9 on
run 037's build to detailed routing), on its layout and its signoff run,
unless the row says otherwise. The signoff run's figures are in
`runs/signoff.csv`, and the run records are `runs/037-port-hold-in-place.rst`
to `runs/040-release-1.3.1.rst`. Release 1.3's figures (run 022) and
those of earlier releases are in the release notes.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Standard-cell power on the workload, TT | at most 0.9 times release 1.2's 18.149 mW (run 018): 16.33 mW | 15.592 mW: clock network 2.267, registers 5.763, combinational logic 7.562 (release 1.3: 15.408) | signoff goal `standard_cell_power_mw`, signoff power |
| SRAM power, beside the goal | not counted | 38.80 mW; total 54.40 mW | signoff power |
| Clock | 1.0 GHz at SS 0.63 V 100 C | setup +10.4 ps (`refill_addr[2]` to bank 4's address), hold +4.76 ps, worst of both modes and all three corners | signoff slack |
| Hold inside the block | register-to-register and scan paths at least 6 ps at SS, TT and FF | +10.19 ps (scan, FF); input ports +4.76 ps, 3 of 1,157 under 6 ps | `make check-hold` |
| Function | release 1.2's, bit-exact, with the register port repair | the locked bench's twelve runs pass on the RTL and both netlists | signoff bench, gatesim |
| Pins | equal to release 1.2's | 1,238 pins and 1,270 shapes equal | `make check-pins` |
| Sustained rate, one refill every 32 cycles | at least 0.95 footprints per cycle | 0.9672 | signoff bench, `test=workload` |
| Latency, beat accepted to sample valid | at most 17 cycles | 15 | signoff bench, `test=latency` |
| Cells | about 25,000 planned; limit 50,000 | 22,941 synthesized; 27,104 routed, taps and fillers aside, of which 480 spares, all free | signoff size, `make check-final` |
| Flops | about 3,600 (plan) | 3,410, and 48 free spare flops | signoff registers |
| Outline | 2:1, long side east-west, fixed at RTL freeze; die area 14,650 to 14,652 um2 | 171.180 x 85.590 um, 14,651.3 um2 | signoff goals |
| Utilization outside the SRAM halos | 46% at the start | 45.5% at the start, 51.1% routed | `make check-final` |
| SLVT share of cells | at most 28% | 0.2% (54 cells) | `make check-final` |
| Static IR drop per rail | at most 3% | 1.13% worst rail (7.91 mV), workload activity | signoff ir |
| Clock tree | port registers within 50 ps of the mean; clock-pin slew at most 60 ps (typical) | 24.8 ps; 44.3 ps | signoff clocks |
| Clock tree, own figures | port registers within 30 ps of the mean; SRAM lead 60 ps | -15.6 to +24.8 ps; 43.0 ps, extracted, SS | clock report of run 040's final database |
| Setup at global route and on extraction | aim: within about 15 ps | +21.9 and -15.2 ps, 37.1 ps apart (missed) | runs 037 and 040 |
| Post-route ECO | aim: a few dozen cells | 40 cells swapped, after the route ECO moved 2 clock pins and split 1 net | run 040 |
| DRC, LVS, routing | clean | router check: 0 violations; deck: 0 judged violations (sampled windows); LVS by metal trace: 0 opens, 0 shorts | signoff |
| Hand-off views | read back, models within their bound | check-views, check-sdc and check-pins pass; check-model fails on `cfg_rst_n` and `refill_data[12]` | project checks in `make signoff` |
| Metal-only trial on the final database | passes | not run on release 1.3.1's layout; release 1.3's passed (run 022) | `make eco-trial-signoff` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants |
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
  mutants in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and 16
  chains, spare cells, placement, clock tree, repair with flavour recovery,
  global and detailed route, the ECO by flavour swaps, fill, GDS and the
  hand-off views, all as scripted stages of `make`.
- Release 1.3.1's layout (run 040): SIGNOFF PASS with all 28 checks and
  the power goal met; every project check passes but `make check-model`,
  and the release run fails on it (Open). Its flow changes: port hold rounds at global route that resize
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
  listed as a synchroniser crossing.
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
- Release 1.3.1 is not released. `make check-model` fails on its views
  (run 040), and with it the release run's fault `dropped_model_arc`,
  which needs the command to pass on the clean views; the release notes,
  integration notes and hand-off records of 1.3.1 wait for views that
  pass. The Liberty models read the setup slack of `cfg_rst_n` 242.8 ps
  above flat timing at SS and 134.4 ps at FF, in every mode. The model
  has setup arcs of `cfg_rst_n` to both clocks. Flat timing's 662.65 ps
  at SS equals the bound into the core's copy of `cfg_rst_n` (new in
  1.3.1: 4 ns with `-ignore_clock_latency`) less the port's 3,163.68 ps
  budget and about 174 ps inside. The differences are close to the core
  clock's insertion delay at SS and FF, which a model's setup arc counts
  in and `-ignore_clock_latency` cannot take out of it; this reading of
  the figures was not traced path by path. `refill_data[12]` reads
  12.8 ps off at SS and 6.8 ps at FF for setup and hold, over the check's
  bounds of 10 and 6 ps; its cause
  was not looked into. Until mended, a cluster that uses these views
  times `cfg_rst_n` and `refill_data[12]` flat or to their budgets.
- Release 1.3.1's layout was not built in one run from a clean clone of
  commit 4e0e0b9: run 040 reused run 037's stages to detailed routing,
  whose inputs are equal at both commits.
- The metal-only trial (`make eco-trial-signoff`) was not run on release
  1.3.1's layout.
- The tree builder hangs some edge registers up to 48 um from their leaf
  buffer (dozens of sinks past 20 um in run 037); the route ECO moves only those
  over 60 ps of clock slew at SS (two in run 040). A copy of the leaf
  buffer beside them found no free site within 20 um, since the rows at
  the west edge are full (run 039's record). The cause lies in the clock
  tree stage, which builds the clusters; the route ECO mends the worst
  sinks after routing, where only wires can change.
- The setup gap between global route and extraction is 37.1 ps in run 040
  (aim about 15), and the slew split at global route missed the net whose
  loads read 343 ps after routing, since global route's estimate read them
  under its aim; the route ECO split it after routing.
- In each port hold round at global route 35 chain cells of run 037 had
  no free site to grow into and kept their smaller size, so the rounds ran
  to their limit of eight; their endpoints keep the hold of the smaller
  size (worst input port hold +4.76 ps at FF, 3 of 1,157 under 6 ps).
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
| `make signoff` | the block from a clean checkout to GDS and its views, closed in `func` (`TIMING_MODE=func_1g2` closes it in the 1.2 GHz grade's mode), then `signoff run` on `signoff/warp_engine.toml` (1.0 GHz part) and on `signoff/warp_engine_1g2.toml` (1.2 GHz part, counted only when the layout closes `func_1g2`), and the project's checks (add `SIGNOFF_FLAGS=--record` to write `runs/signoff.csv`); run 037 took 97 minutes on 8 threads to the end of its signoff run, 60 of them in detailed routing, and run 040's stages from the route repair on took 45 minutes |
| `make route-repair` | reroutes the nets of the markers in `build/flow/reports/detail_route_drc.rpt` on `5_2_detail_route_failed.odb` with every other wire held, in rounds checked by the router's rule check, into `5_2_route_repair.odb`, as the route ECO stage does by itself when the router leaves markers |
| `make check-hold` | hold by endpoint class on signoff's layout, in `func`, `func_1g2` and `shift` at SS, TT and FF |
| `make path-classes` | failing endpoints by class in one mode on a routed database, the worst path of each class and the parts of each input class's delay (`CLASS_MODE`, `CLASS_DB`, `CLASS_SPEF`) |
| `make power-split` | the standard cells' power of a signoff run by class, unit, clock gate, clock tree level and bus (`POWER_SIGNOFF_DIR`, by default `build/signoff/warp_engine`) |
| `make power-estimate` | the standard cells' power of a flow database on a signoff run's activity, at TT on an estimate or an extraction, or its leakage at SS (`POWER_ESTIMATE_DB`, `POWER_ESTIMATE_ACTIVITY`, `POWER_ESTIMATE_CORNER`) |
| `make eco-trial-signoff` | the metal-only trial on the final database and its signoff run (`signoff/warp_engine_eco_trial.toml`) |
| `python3 model/warp_model.py cases` | regenerates `tests/cases/` |

CI (`.ci/run`, which runs `make ci`) took 5.5 minutes (331 s) on this
machine for commit 8398f26, from a fresh clone with an empty HOME, with
no other run beside it, within its aim of 20 minutes. It checks both sign-off configurations.

`build/` holds every generated file and can be a link to a cache folder.
