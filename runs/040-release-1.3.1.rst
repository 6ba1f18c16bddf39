Run 040: release 1.3.1's layout, SIGNOFF PASS; the model check and the release run fail
========================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=040`` on 8 threads, at commit
4e0e0b9, in the clone and build folder of run 037 (a fresh clone of
commit a690c6e). The content stamps left synthesis to detailed routing as
run 037 built them, since those stages' inputs are equal at both commits;
the make rule ran the route repair, the route ECO stage, the ECO, the
finish, the views, both signoff runs and the project checks at 4e0e0b9.
From the route repair to the end of the project checks it took 45
minutes. No build of 4e0e0b9 from a clean clone in one run was made.

Route repair and route ECO
--------------------------

The route repair rerouted run 037's three marker nets among held wires
in one round, and the rule check on the spliced database named none of
them (403 markers in the block, none on a rerouted net).

The route ECO moved the clock pins of ``u_feature_pipe.west_data[133]``
and ``[88]`` (82.0 and 81.9 ps of slew at SS, 41.8 and 41.5 um from
``clkbuf_leaf_7_core_clk_regs``) onto the net of
``clkbuf_leaf_9_core_clk_regs``, 2.0 and 2.9 um away, whose output
arrives 5.3 ps later at SS, and split ``net1499``'s 22 loads over 320 ps
with a BUFx12f SLVT placed at (167.7, 22.4) um. Its held route took three
rounds:

1. the four changed nets routed clean among held wires; the rule check
   named two M3 corner spacings, ``net851`` against the leaf net at
   (22.698, 53.117) um and ``net5245`` against ``net1499`` at (159.246,
   27.401) um, both with held wires, which became blockages of the next
   rounds;
2. ``net1499`` routed clean past its blockage, and the leaf net kept one
   short against the held ``port_hold_net_6074166`` (2 pins) on M2, so
   that net joined the next round;
3. the leaf net, ``net1499`` and ``port_hold_net_6074166`` routed clean,
   and the rule check named no marker on a rerouted net.

Every held net kept its wiring in each round. The rule check of the
held routes was first seen to act on run 038's route-ECO database, where
it named exactly the two corner spacings that signoff had read (run
038's record); the blockage writer (``held_blockages.py``), run by hand
on a list with a line of four fields, stopped with that line's number.

ECO and finish
--------------

The extraction before the ECO read setup -15.2 ps at SS and hold +3.6 ps
at FF (run 037: -7.7 ps). The ECO swapped 40 cells (13 for setup, 2 for
slew, 25 for hold): setup +13.6 ps at SS and hold +5.9 ps at FF on the
flow's own extraction. The final database's clock report read port
registers -15.6 to +24.8 ps from the registers' mean and 51.0 ps of
clock slew at most, at SS.

Signoff
-------

``signoff run signoff/warp_engine.toml``: SIGNOFF PASS, 28 checks passed,
none failed. Setup +10.402 ps at SS (``refill_addr[2]`` to
``gen_bank[4].u_bank_port.address[2]``), hold +4.757 ps (an input port
path at FF), standard-cell power 15.592 mW on the workload at TT (clock
network 2.267, registers 5.763, combinational logic 7.562), 54.40 mW with
the SRAMs, static drop 1.13% on VDD (7.91 mV), clock slew 44.3 ps at TT,
port registers within 24.8 ps of the mean at SS, router check 0
violations, LVS by metal trace 0 opens and 0 shorts, mutants 30 of 30
and 20 of 20, coverage 434 of 434 lines and 169 of 169 branches.

The 1.2 GHz grade's signoff run failed and is not counted, since the
layout closes ``func`` alone.

Project checks: floorplan and scan targets on the placed and the final
database (51.1% placed utilization, SLVT 0.2%, 54 cells), the views read
back, the spare table (480 free), the SDC check, hold by endpoint class
(register to register +11.08 ps and scan +10.19 ps at FF; input ports
+4.76 ps, 3 of 1,157 under 6 ps), the pins against release 1.2's (1,238
pins and 1,270 shapes equal), the four-state reset check in both its runs
(every register reads 0 with the core reset released first) and the scan
shift through all 16 chains (chain 15 on ``cfg_clk`` with 67 flops) pass.
``make check-model`` fails in every mode: the models read ``cfg_rst_n``'s
setup slack 242.80 ps above flat timing at SS (905.45 against 662.65 ps)
and 134.39 ps at FF, and ``refill_data[12]`` 12.82 ps (setup) and
13.91 ps (hold) off at SS and 6.55 and 6.79 ps at FF, over the bounds of
10 and 6 ps; 2,452 other slacks agree within the bounds.

Release run
-----------

``signoff run signoff/warp_engine.toml --release --out
build/signoff/release`` on this build: SIGNOFF FAIL, 29 checks passed and
one failed, ``faults``: the release fault ``dropped_model_arc`` needs its
command, ``make check-model``, to pass without the fault, and it fails
there as above. The other release fault and the record's bounds passed.
