Run 039: the route ECO's held routes checked and routed again, three stopped attempts
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=039`` (the third attempt as
``RUN=040``'s first) on 8 threads, in run 037's clone and build folder. The
stamps left every stage to detailed routing as run 037 built it; each
attempt ran the route ECO stage again and stopped in it. In each, the
route repair rerouted run 037's three marker nets with no marker left,
and its check on the spliced database named none of them.

Commit 62830bf: the neighbour routed as well
--------------------------------------------

The first round of the route ECO's held route gave the same wires as run
038, and the new check on the spliced database (``drt::check_drc``, 405
markers in the block) named the two corner spacings that signoff had read
in run 038, and no other marker on a rerouted net. The second round
routed both nets of each marker again, the held neighbours ``net851`` (28
pins) and ``net5245`` included. The scratch router ended with one short,
between ``net851`` and the held ``port_hold_net_153574`` on M3 at (24.0,
61.9) um, through its last four iterations, and the stage stopped.

Commit 3cac8f1: a blockage in place of the neighbour
----------------------------------------------------

The second round held the neighbours and read each marker's box, grown by
10 nm, as an M3 blockage. ``net1499`` routed clean past its blockage;
``clknet_leaf_9_core_clk_regs`` (23 pins, among the full rows at the west
edge) ended with one short against the held ``port_hold_net_6074166`` on
M2 at (22.7, 53.2) um through its last five iterations, and the stage
stopped.

Commit a436fc1: a copy of the leaf buffer
-----------------------------------------

The moved clock pins hung on a new BUFx6f on the leaf buffer's 2-pin
input net, so that the leaf's own wires could stay. The legalizer, with
every other cell locked, placed it at (25.9, 36.5) um, 20 um from the
two registers at (23.4, 56.3) and (24.0, 56.6) um: a search of the rows
found no free site of 0.27 um or more within 15 um across and 8 um up or
down of them. The held route then stopped on the new cell's supply pins,
which the stage had connected as signal pins. Commit 4e0e0b9 moves the
pins onto the leaf net again, and routes a held net that the scratch
router cannot get past with the others in the next round (run 040).
