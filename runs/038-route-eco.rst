Run 038: run 037's layout through the route ECO, signoff failed on two corner spacings
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=038`` on 8 threads, in run 037's
clone and build folder, at commit d40b533. The stamps left every stage to
detailed routing as run 037 built it; the make rule ran the route repair
again, then the new route ECO stage, the ECO, the finish and signoff.

First form of the stage
-----------------------

The stage's first form (commit a77963a, tried by hand on run 037's
database) routed the changed nets with the detailed router among the
block's own wires. Its first iteration read 623 markers and then stopped
on a pin without access point (DRT-1231, ``SE`` of
``gen_bank[0].u_bank_port.read_word[40]``, a net it had not touched). The
stage routes among held wires instead, as the route repair does.

Its first run split two nets, the 32-load net of run 037 (26 loads over
288 ps) and a core reset branch (``reset_clear16``, 16 loads at up to
305 ps), and the held route of the reset branch's new net, among the
full rows at the west edge, kept one spacing marker against a held wire.
Commit d40b533 splits only nets with loads over the 320 ps limit itself;
run 037's flavour swaps had cleared the reset branch.

Route repair and route ECO
--------------------------

With M2 and M3 held back and the LEF copy's spacing table, the route
repair rerouted the same three nets as in run 037 in 59 s with no marker
left. The route ECO moved the clock pins of
``u_feature_pipe.west_data[133]`` and ``[88]`` (82.0 and 81.9 ps of slew
at SS, 41.8 and 41.5 um from ``clkbuf_leaf_7_core_clk_regs``) to
``clkbuf_leaf_9_core_clk_regs``, 2.0 and 2.9 um away, whose output
arrives 5.3 ps later. It split ``net1499`` with a BUFx12f SLVT placed at
(167.7, 22.4) um for its 22 loads over the limit. The four changed nets
routed among held wires in 92 s with no marker left, and every held net
kept its wiring.

Before the ECO the extraction read hold +3.6 ps at FF (run 037: -7.7 ps).
The ECO swapped 40 cells: setup -15.2 to +13.6 ps, and hold +3.6 to
+5.9 ps at FF. The clock report of the final database read 51.0 ps of
clock slew at SS at most (run 037: 81.9 ps).

Signoff
-------

``signoff run`` on the 1.0 GHz configuration gave SIGNOFF FAIL with 26
checks passed, slack, electrical and clocks among them, and two failed,
routing and drc, on two M3 corner spacings between rerouted nets and held
wires: ``clknet_leaf_9_core_clk_regs`` and ``net851`` at (22.707,
53.120) um, and ``net1499`` and ``net5245`` at (159.255, 27.402) um. The
router keeps no corner spacing against held wires, and the spacing table
did not keep these two. The run was stopped during the grade's signoff
run.

The detailed router's rule check (``drt::check_drc``) on the route ECO's
spliced database read 405 markers in the block; the two that name a
rerouted net and another signal net are exactly the two that signoff
found. Commit 62830bf runs that check after each route among held wires
and routes the named nets again (run 039).
