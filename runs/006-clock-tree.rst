Run 006: clock tree and repair on the built tree
================================================

This run builds the clock trees on the placed database of run 005 (23,564
cells, 3,340 registers, 77 clock gates, eight SRAMs) and repairs setup and
hold on the built tree with both corners loaded. We ran
``flow/scripts/cts.tcl`` and ``flow/scripts/cts_repair.tcl`` in a build
folder of our own with the settings of ``flow/back_end.mk``, timed on
placement parasitics with the clock wires on M5. Slow is SS at 0.63 V, fast
is FF, both with the 5% derates of the constraints. The stages were first
developed on the placements of runs 003 and 004, and the figures quoted
from those are marked so.

Branch balance
--------------

The tree builder alone (BUFx12, clusters of 20 sinks within 50 um) gave the
registers of run 003 a spread of 62 ps at the slow corner. The spread came
from whole clock gate branches, not from the leaves: each gate's subtree was
tight (under 4 ps), but the builder's own delay buffers, sized from its
delay estimate, left the address gates of banks 4 and 5 some 32 ps before
the mean and the read gates of the same banks 25 ps after it::

   -31.7 -18.8 0.1 8 8 {gen_bank[5].u_bank_port.u_address_gate.u_icg}
    25.0  10.5 1.6 64 0 {gen_bank[5].u_bank_port.u_read_gate.u_icg}
     9.2  12.6 27.1 573 563 ungated

(mean offset at slow and fast, spread, registers, port registers). Port
registers stood from -31.8 to +30.3 ps, against the limit of 30 ps.

``cts.tcl`` now removes the builder's delay buffers on ``core_clk`` and
balances on timing. Each clock gate's subtree, and each leaf of the ungated
registers, is brought to within 8 ps of the latest branch by a chain of
small buffers at its input, in rounds, each branch learning its own buffer
delay from the round before. Each round legalizes before it measures: the
first version measured first, and legalizing the stacked buffers afterwards
moved the latest register from 284 to 326 ps. A BUFx2 in front of the
registers of a whole leaf gave 126 ps of clock slew, so the chain goes in
front of the leaf buffer where the leaf net holds only registers, and a
BUFx12 drives the registers where it does not (a BUFx4 there still gave
95 ps on 19 flops). Leaves whose registers all take their data straight
from an input port are balanced 10 ps early, which moves hold margin to the
port paths and keeps them within the port window. The balance took 169
buffers on 102 branches::

   Balance round 1: mean 257.6 ps, 212.1 to 295.2, target 283.1, 187 buffers changed
   Balance round 4: mean 280.7 ps, 263.5 to 296.4, target 283.1, 0 buffers changed

Raising every branch to the latest one costs about 23 ps of insertion delay
here.

SRAM branch
-----------

The SRAM clock pins are disconnected before the tree is built and hung on a
branch of their own: a BUFx12 for each pair between the two clock pins that
face the channel, a BUFx12 trunk in the channel nearest the clock port, and
a chain of BUFx2 ahead of the trunk. Stages are added until the lead on the
registers' mean reaches 60 ps, and the last one stays only if it brings the
lead nearer::

   SRAM lead with no delay stage: 143.8 ps
   SRAM lead with 4 delay stages: 72.9 ps
   SRAM lead with 5 delay stages: 55.0 ps

With a BUFx6f for each pair, the SRAM clock pins saw 85 ps of slew at the
slow corner (run 003), and 51 ps with the BUFx12.

Repair on the built tree
------------------------

Clock nets get no parasitics from ``estimate_parasitics`` while their clocks
are ideal. The first repair estimated before reading the constraints of the
built tree, saw registers 80 ps earlier than they are, and picked a
reference register for the port budgets 100 ps before the mean. The stage
now propagates the clocks, estimates, and only then reads the constraints.

The input ports have a minimum delay of 0 from the registers' mean arrival,
and the 5% derates on some 280 ps of insertion delay cost 28 ps against them
at the slow corner, so 1,111 endpoints missed hold by up to 55 ps. On run
004's placement, BUFx2 alone took 2,921 hold buffers, and the legalizer
could not place 257 of them beside the west feature pins. A longer reach
for every cell moved flops away from their clock leaves (port registers
74 ps late). The delay cells HB1xp67 to HB4xp67, which the platform bars
with every other xp cell, brought the count to 664, but 79 of them landed
in the column west of the SRAM row, beside the feature bus port buffers,
and global routing then overflowed by 6,200 there.

The stage now does three things. A port buffer with 100 ps of setup to
spare becomes the delay cell of the same width (BUFx2 and HB2xp67 are both
0.27 um wide), which fixes most port paths with no new cell: 829 swaps took
the hold TNS at the slow corner from -14.0 to -0.7 ns. Hold repair then
uses the delay cells. Each new cell starts at the centre of its loads and is
legalized with every older cell locked and with the end columns of the
SRAM row blocked, so that it settles beside the flops it delays.

.. list-table:: Placement of run 005 through the repair (ps)
   :header-rows: 1

   * - Figure
     - Tree only
     - After the port buffer swap
     - After repair
   * - Setup WNS / TNS, slow
     - -1.2 / -1.2
     - -1.2 / -1.2
     - +4.0 / 0
   * - Setup WNS, fast
     - +87.2
     - +87.2
     - +87.4
   * - Hold WNS / TNS, slow
     - -54.7 / -14,003
     - -38.9 / -695
     - +5.9 / 0
   * - Hold WNS / TNS, fast
     - -42.6 / -15,014
     - -33.6 / -4,373
     - +3.7 / 0

Repair added 540 hold cells, and the cell area with the SRAMs is
9,416 um2.

.. list-table:: Clock figures after the tree (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Register insertion delay, mean (range)
     - 280.7 (263.5 to 296.4)
     - 205.0 (194.8 to 221.7)
     - 161.9 (153.6 to 178.5)
   * - Port registers from the mean
     - -17.2 to +15.7
     - -10.2 to +16.7
     - -8.3 to +16.6
   * - SRAM lead on the registers' mean
     - 55.0
     - 44.0
     - 38.9
   * - Worst clock pin slew, registers / SRAMs
     - 54.1 / 51.2
     - 47.7 / 36.6
     -
   * - cfg_clk registers, mean (spread)
     - 167.1 (2.7)
     - 119.7 (4.1)
     - 93.7 (4.4)

The tree took 269 s and the repair 257 s on 8 threads, at about 1.2 GB
each.

Not checked
-----------

These figures rest on placement parasitics and on the typical-only SRAM
view. The SRAM lead shrinks with the delays at the fast corner (38.9 ps),
so the SRAMs' hold margin there is the one to watch after extraction.
