Run 006: clock tree and repair on the built tree
================================================

This run builds the clock trees on the placed database of run 004 (25,021
cells, 3,393 registers, 77 clock gates, eight SRAMs) and repairs setup and
hold on the built tree with both corners loaded. We ran the stages
``flow/scripts/cts.tcl`` and ``flow/scripts/cts_repair.tcl`` in a build
folder of our own, with the settings of ``flow/back_end.mk``, and timed them
on placement parasitics with the clock wires on M5. The slow figures are SS
at 0.63 V, the fast ones FF, each with the 5% derates of the constraints.

Branch balance
--------------

The tree builder alone (BUFx12, clusters of 20 sinks within 50 um) gave the
registers a spread of 62 ps at the slow corner. The spread came from whole
clock gate branches, not from the leaves: each gate's subtree was tight
(under 4 ps), but the builder's own delay buffers, placed from its delay
estimate, left the bank 4 and 5 address gates 32 ps before the mean and the
read gates of the same banks 25 ps after it::

   -31.7 -18.8 0.1 8 8 {gen_bank[5].u_bank_port.u_address_gate.u_icg}
    25.0  10.5 1.6 64 0 {gen_bank[5].u_bank_port.u_read_gate.u_icg}
     9.2  12.6 27.1 573 563 ungated

(mean offset at slow and fast, spread, registers, port registers). Port
registers then stood from -31.8 to +30.3 ps, against the limit of 30 ps.

``cts.tcl`` now removes the builder's delay buffers on ``core_clk`` and
balances on timing: each clock gate's subtree, and each leaf of the ungated
registers, is brought to within 8 ps of the latest branch by a chain of
BUFx2 at its input, in rounds, each branch learning its own buffer delay
from the round before. A BUFx2 placed in front of a whole leaf of 20 flops
gave 126 ps of clock slew, so the chain goes in front of the leaf buffer
where the leaf net holds only registers, and a BUFx4 drives the registers
directly where it does not. The worst clock pin slew is then 52 ps at the
typical corner, against the limit of 60 ps. Smaller clusters (16 sinks
within 30 um under a BUFx16f root) gave the same 52 ps on the placement of
an earlier netlist, so the tree keeps 20 sinks within 50 um. The balance
needed 114 buffers on 90 branches and converged in five rounds::

   Balance round 1: mean 246.8 ps, 199.6 to 270.1, target 261.5, 144 buffers changed
   Balance round 5: mean 258.9 ps, 247.1 to 270.1, target 261.5, 0 buffers changed

Raising every branch to the latest one costs about 12 ps of insertion delay.
A first version measured the branches before legalization, and legalizing
the stacked buffers afterwards moved the latest register from 284 to
326 ps, so every round now legalizes before it measures.

SRAM branch
-----------

The SRAM clock pins are disconnected before the tree is built and hung on a
branch of their own: a BUFx12 for each pair, between the two clock pins that
face the channel, a BUFx12 trunk in the channel nearest the clock port, and
a chain of BUFx2 ahead of the trunk. Stages are added until the lead on the
registers' mean reaches 60 ps, and the last one stays only if it brings the
lead nearer::

   SRAM lead with no delay stage: 128.0 ps
   SRAM lead with 3 delay stages: 64.5 ps
   SRAM lead with 4 delay stages: 43.1 ps

With one BUFx6f for each pair the SRAM clock pins saw 85 ps of slew at the
slow corner, and 50 ps with the BUFx12.

Repair on the built tree
------------------------

Clock nets get no parasitics from ``estimate_parasitics`` while their clocks
are ideal. The first repair estimated before reading the constraints of the
built tree, saw registers 80 ps earlier than they are, and its reference
register for the port budgets sat 100 ps before the mean. The stage now
propagates the clocks, estimates, and then reads the constraints.

The input ports have a minimum delay of 0 from the registers' mean arrival,
and the 5% derates on some 260 ps of insertion delay add 26 ps against them
at the slow corner, so 1,191 endpoints missed hold by up to 42 ps. With
BUFx2 alone, hold repair inserted 2,921 buffers, and the legalizer could not
place 257 of them beside the west feature pins. A longer legalizer reach for
every cell moved flops away from their clock leaves, with port registers
74 ps late. The delay cells (HB1xp67 to HB4xp67, barred with every other xp
cell by the platform) cut the count to 664.

The stage now swaps each port buffer with setup to spare (100 ps or more)
for the delay cell of the same width, which fixed most of the port paths
with no new cell: 854 swaps took the hold TNS from -13.3 to -0.8 ns at the
slow corner. The remaining 826 hold buffers are placed at the centre of
their loads, with every older cell locked, and kept out of the end columns
of the SRAM row.

.. list-table:: Placement of run 004 through the repair (ps)
   :header-rows: 1

   * - Figure
     - Tree only, before repair
     - After the port buffer swap
     - After repair
   * - Setup WNS / TNS, slow
     - -83.7 / -793
     - -83.7 / -793
     - +0.5 / 0
   * - Setup WNS, fast
     - +61.8
     - +61.8
     - +64.3
   * - Hold WNS / TNS, slow
     - -41.7 / -13,349
     - -14.0 / -834
     - +12.4 / 0
   * - Hold WNS / TNS, fast
     - -33.5 / -15,425
     - -21.9 / -3,538
     - +3.2 / 0

.. list-table:: Clock figures after repair (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical (after the tree)
     - Fast
   * - Register insertion delay, mean (range)
     - 266.8 (254.7 to 278.6)
     - 194.2 (183.5 to 206.5)
     - 151.9 (141.5 to 165.6)
   * - Port registers from the mean
     - -9.7 to +11.8
     - -7.4 to +12.4
     - -8.0 to +13.7
   * - SRAM lead on the registers' mean
     - 64.8
     - 50.5
     - 42.8
   * - Worst clock pin slew, registers / SRAMs
     - 73.5 / 50.2
     - 52.1 / 35.9
     -
   * - cfg_clk registers, mean (spread)
     - 164.8 (9.5)
     - 119.2 (6.9)
     - 92.7 (4.4)

The tree stage took 207 s and the repair 191 s on 8 threads, at about
1.1 GB each. The cell area after repair is 9,570 um2 with the SRAMs.

Not checked
-----------

These figures rest on placement parasitics and on the typical-only SRAM
view. The SRAM lead shrinks with the delays at the fast corner (42.8 ps), so
the SRAMs' hold margin there is the one to watch after extraction.
