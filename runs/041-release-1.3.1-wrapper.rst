Run 041: release 1.3.1 laid out again with the reset synchronizer wrapper, SIGNOFF PASS and every project check
================================================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=041`` on 8 threads, in a fresh
clone of commit af3844a with an empty build folder. The RTL change is the
core's copy of ``cfg_rst_n``: the two inline flops of
``csr_core_side`` became an instance of ``sync_2ff_clear``, a two-flop
synchronizer wrapper with a synchronous clear, so synthesis and every
later stage ran again. The same command was given five times in this
clone while the flow was mended; the content stamps kept every stage
whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - End
   * - af3844a
     - synthesis to global route
     - global route stopped on ``DPL-0036``
   * - bb7d6d0
     - global route
     - global route stopped on ``DPL-0036``
   * - c51c1f5
     - global route to the end
     - SIGNOFF FAIL on hold at FF, -4.1 ps
   * - 1eae514
     - route ECO
     - the held route stopped with ``VDD`` and ``VSS`` among the nets to
       route
   * - a993353
     - route ECO to the end
     - SIGNOFF PASS, every project check passes

So synthesis to the clock tree repair are af3844a's, global and detailed
routing c51c1f5's, and the rest a993353's; the inputs of each stage are
equal at a993353. Global route took 199 s and detailed routing 2,383 s,
with no violation after its 7th iteration.

Full SRAM channels
------------------

Two legalizations at global route found no room. After the first slew
and setup repair, the legalization of every cell left two of bank 0's
write flops (``write_word[60]`` and ``[62]``) at the top of their channel
without a site within 100 rows::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  gen_bank\[0\].u_bank_port.write_word\[60\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

The two outer channels between the SRAMs are about 90% full, and runs 037
to 040 had the same fill (cell area over the channel between the halos,
after the clock tree repair):

.. list-table::
   :header-rows: 1

   * - Channel
     - Run 037
     - Run 041
   * - bank 0 and bank 1 (x 20.8 to 25.7 um)
     - 90.7%
     - 90.7%
   * - bank 2 and bank 3
     - 78.2%
     - 76.6%
   * - bank 4 and bank 5
     - 79.7%
     - 78.5%
   * - bank 6 and bank 7 (x 145.2 to 150.1 um)
     - 88.6%
     - 89.1%

The west stage of the feature bus and bank 0's port fill the first, the
east stage and bank 7's port the last, and a channel offers no way out but
down its 42 um length. Run 037's repair happened to place nothing there;
this one resized cells in it. The first repair now legalizes only the
cells that it added or resized, with the others locked, as the later
rounds of the stage already did (commit bb7d6d0). The next attempt then
stopped at the slew split: ``net847``'s 20 loads in the last channel got
a buffer at their centre, and no site lay within 20 um. The split's
legalization, and the route ECO's, now reach 60 um like the others
(commit c51c1f5); the buffer moved 32.4 um, down the channel.

Port hold at FF
---------------

The third attempt routed and closed setup (+15.8 ps), but signoff read 11
input port paths under zero hold at FF::

  fail hold/func/FF: -0.004125 ns (at least 0), flow_data[66] to
    u_flow_input.beat_weight[2]$_DFF_P_/D; 11 of 7507 endpoints miss, by 0.02716 ns in all

All eleven are ``flow_data`` bits into the beat registers, whose clock
passes the beat clock gate and arrives 26 ps after the reference register
at FF. At global route 26 chain cells found no free site to grow into and
kept their size; the ECO's flavour swaps cannot lengthen an RVT delay
cell. The route ECO now gives an input port path that reads under the
port hold margin (5 ps) at FF on its extraction, with at least 100 ps of
setup slack at SS, the smallest port hold cell in front of its register
(commit 1eae514). It found exactly these eleven, at -0.82 to +3.13 ps on
its extraction with 360 to 370 ps of setup slack, and placed the cells
within 3.0 um. The held route of the 22 changed nets then stopped::

  Held nets: 27907, changed nets: 22, other nets left to route: 2
  Unrouted nets with pins: VDD VSS

A flavour swap of global route's setup repair had left ``place1508``'s
supply pins as ordinary connections (the only cell so; run 037's global
route database has none), and the held route's DEF then listed both
supplies among the nets to route. The route ECO now makes every supply
connection special before it writes the DEF (commit a993353). The next
attempt rerouted the 22 nets in one round, and the rule check named no
rerouted net (384 markers in the block, as before).

.. list-table::
   :header-rows: 1

   * - Hold at FF, input ports
     - Before the delay cells (c51c1f5)
     - After (a993353)
   * - worst, signoff
     - -4.1 ps (``flow_data[66]``)
     - +1.93 ps (``flow_data[54]``)
   * - endpoints under 0, signoff
     - 11
     - 0
   * - endpoints under 6 ps (``make check-hold``)
     - not run
     - 24 of 1,157

The new worst, ``flow_data[54]`` and four more bits into the same
registers at +1.9 to +3.2 ps, read just above the 5 ps margin on the
flow's extraction, which reads these paths about 3.3 ps better than
signoff. They pass, but thinly.

Signoff and project checks
--------------------------

``signoff run signoff/warp_engine.toml``: SIGNOFF PASS, 28 checks. Setup
+15.8 ps at SS (``core_rst_n`` to ``refill_ready``), hold +1.93 ps at FF,
standard cells 15.544 mW on the workload at TT (clock network 2.251,
registers 5.750, combinational logic 7.544), 54.36 mW with the SRAMs,
static drop 0.995% on VDD (6.96 mV), clock slew 42.8 ps at TT, port
registers within 23.2 ps of the mean at SS, 26,992 placed cells,
router check 0 violations, LVS by metal trace 0 opens and 0 shorts,
coverage 434 of 434 lines and 169 of 169 branches. Mutants: 29 of 30
caught and one survivor, ``u_config_sync.stage2`` stuck at 1 in the new
wrapper, which the locked bench does not reach (below); 20 of 20 in
control logic.

Every project check in ``make signoff`` passed: floorplan and scan
targets on the placed and the final database (51.0% utilization, SLVT
0.2%, 46 cells), the views read back, the spare table (480 free), the
SDC check, hold by endpoint class (register to register +11.04 ps and
scan +10.66 ps at FF), the pins against release 1.2's, the four-state
reset check in both runs, the scan shift through all 16 chains (chain 15
on ``cfg_clk`` with 67 flops), and ``make check-model`` in every mode.

The models' setup arc of ``cfg_rst_n`` to ``core_clk`` is now written
again without clock latency (commit c0d7b8b): at SS from -90.99 and
-102.83 ps to 161.51 and 149.39 ps, at FF from -65.24 and -67.74 ps to
79.96 and 77.50 ps. The model check's worst difference is then
``cfg_rst_n``'s setup, -9.08 ps at SS and -5.03 ps at FF (bounds 10 and
6), the model reading less slack than flat timing. ``refill_data[12]``,
which run 040's router had detoured to 23.7 fF, reads 0.5 ps apart; no
port net of run 041 exceeds 11.5 fF.

The 1.2 GHz grade's signoff run failed and is not counted, since the
layout closes ``func`` alone.

Checks that fail on the inline copy
-----------------------------------

The crossing entry and the scan stitching now name the wrapper's first
stage. On run 040's build, whose RTL has the inline flops,
``signoff run signoff/warp_engine.toml --only crossings`` with the new
entry failed::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: cfg_rst_n
    (asynchronous) to u_csr_core_side.config_stage1 (core_clk).
  fail synchroniser/cfg_rst_n: cfg_rst_n, u_csr_core_side.u_config_sync.stage1*:
    matches no crossing that an earlier entry has not taken

and the global placement script with the new scan stitching stopped on
run 037's scan database::

  Error: global_place.tcl, 150 the first stage of the configuration
    reset's synchronizer wrapper is not found once

Release run and metal-only trial
--------------------------------

``signoff run signoff/warp_engine.toml --release --out
build/signoff/release`` on this build, at commit a993353 with the run's
``runs/signoff.csv``: SIGNOFF PASS, 30 checks passed, among them the
release faults ``dropped_model_arc`` (caught by ``make check-model``,
which passes without it) and ``moved_pin`` (caught by ``make
check-pins``), and the record within its bounds.

``make eco-trial-signoff`` on the final database: a spare BUFx8 of group
0 cut into ``base_x[0]``, 3 nets routed with 27,927 held. Its signoff run
passed frozen (12 of 12), placement, routing, corners, parasitics,
electrical, DRC and LVS, and failed slack on one item alone: the trial's
configuration timed the 1.2 GHz grade's mode too, where this layout,
closed in ``func`` alone, misses setup by 147.3 ps at SS, as the block's
own grade run does. Its ``func`` and ``shift`` timing passed at every
corner. The trial now takes a configuration without the grade's mode when
the layout closes ``func`` (``signoff/warp_engine_eco_trial_func.toml``);
with it the same trial layout passed all nine checks, slack 36 of 36.

Mutant survivor
---------------

The signoff run's draw put one mutant in the new wrapper,
``u_csr_core_side.u_config_sync.stage2`` stuck at 1, and no run of the
locked bench caught it. A second bench of the same top,
``tests/csr_reset/csr_reset_tb.sv``, now raises a register write during a
core reset, asserts the configuration reset with ``cfg_clk`` stopped, and
releases the core reset: the core must not take the request, and the
register must read its reset value afterwards. It passes on the RTL and
printed, on a copy with that mutant::

  BENCH FAIL at 637.870 ns: WINDOW_ORIGIN reads 05a50a5a, write performed while the configuration reset was asserted

With it listed under ``[[extra_bench]]``, ``signoff run --only mutants``
caught 30 of 30 and 20 of 20, mutant 0 by the new bench. The layout was
not signed off again for it, since it changes no RTL.
