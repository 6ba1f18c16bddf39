Integration notes
=================

These notes are for the owner of the NPU cluster that instantiates the warp
engine. The chip carries four copies, one per cluster, each a flat hard
macro of 171.180 x 85.590 um (14,651.296 um2). It comes with its GDS, a LEF
abstract, netlists, a SPEF, and Liberty timing models with their SDCs at the
slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners, in the
functional and the scan shift mode. Every figure below names the run that
produced it.

Release 1.1 is the layout of run 014, a clean ``make signoff`` of commit
f8dc7b1, which gave SIGNOFF PASS (28 checks passed) with every project
check, view check, hold check and scan shift passing, and the release bars
passed on the same build. Its views were written by that run (run label
014). The outline, pins, port budgets and modes are those of release 1.0.
Figures measured again on run 014 name it. Figures that name run 009 or
run 012 were measured on release 1.0's layout and views and were not
measured again on 1.1. They are kept because the interface did not
change, but their exact values differ on 1.1.

Release 1.2 is the layout of run 018, a clean ``make signoff`` of commit
9db1134, which built release 1.1 again equal to the release and then made
the change of release 1.2 on it in metal only (CONTROL bit 3, full
forward). Both configurations gave SIGNOFF PASS with every project check
passing. Release 1.2 keeps 1.1's base layers, placement, clock tree, pins,
outline and power mesh, and its abstract is byte-identical to 1.1's. Its
timing models differ from 1.1's by at most 0.65 ps in every table except
``core_rst_n``'s setup at FF, which is 3.6 ps larger (run 018), because
the core reset's net took a load of the change and was routed again. The
port budgets below hold for both releases, since signoff times them on
each. Software sets the new bit as the section Software sequence
describes.

Release 1.3 is the layout of run 022, a clean ``make signoff`` of commit
b32f21c, a full respin with release 1.2's function, which gave SIGNOFF
PASS with every project check passing. Its function is release 1.2's:
release 1.2's bench, locked, passes all twelve runs on 1.3's RTL and on
its synthesized and routed netlists. Its abstract is byte-identical to
release 1.2's (SHA-256 124a465c ... 1e21), and ``make check-pins`` holds
its pins to 1.2's shape by shape. Its netlist, parasitics and timing models
are new, since the block was placed, clocked and routed again: the clock
arrives about 24 ps earlier at SS, the input setup and hold arcs move by
tens of ps per bit, and the standard cells take 15.1% less power (sections
Clock insertion delay, Release 1.3's timing models and Power). Software
and the port budgets are unchanged.

Release 1.3.1 is the layout of run 041 (commit a993353), which gave
SIGNOFF PASS with every project check passing, the model check included.
It repairs the register port crossing at resets (specification, Clocks,
resets and modes) and was placed, clocked and routed again, so its
netlist, parasitics and timing models are new. Its abstract is
byte-identical to release 1.3's, and its ports, budgets and software
sequence are unchanged, except that either reset may now be released
first. The ``cfg_clk`` domain holds 67 registers.

Placement in the cluster row
----------------------------

The block is a 2:1 rectangle with its long side east-west, so that it takes
the cluster row's pitch. Pins sit on three edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``flow_*``, ``feature_in_*``
     - flow estimator, feature bus from the west
   * - east
     - ``sample_*``, ``feature_out_*``
     - sample sink, feature bus to the east
   * - north
     - ``refill_*``, ``csr_*``, ``scan_*``, clocks and resets
     - DMA feeder, configuration bus, test controller
   * - south
     - none
     -

``refill_data[128k+127:128k]`` leaves the north edge directly above SRAM pair
``k``, so the DMA feeder's output order should follow the bank order. Signals
use M1 to M7. M8 and M9 carry the block's power mesh, and its ``VDD`` and
``VSS`` pins are the M9 straps, which the cluster grid joins from above.

Pins
----

Each signal pin is a rectangle on one routing track at the die edge,
0.192 um deep and one wire wide (0.024 um on M4 and M5, 0.032 um on M6 and
M7). The routing tracks are 0.048 um apart on M4 and M5 and 0.064 um on M6
and M7, and no two pins on one edge and layer are closer than two tracks.
The table gives the pins of the LEF abstract of run 012, which carries run
009's layout. Positions are pin centres, counted from the block's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - north
     - ``refill_data``
     - M5
     - 512
     - x = 3.036 to 167.916, bank ``b``'s 64 bits above SRAM ``b``
     - 0.240 or 0.288
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``csr_*``, ``scan_in[15]``,
       ``scan_out[15]``
     - M7
     - 75
     - x = 1.744 to 27.024
     - 0.320 or 0.384, down to 0.128 around the scan pins of chains 0
       and 1
   * - north
     - ``refill_valid``, ``refill_addr``, ``refill_ready``, ``core_clk``,
       ``core_rst_n``, ``scan_en``
     - M7
     - 13
     - x = 61.520 to 67.984
     - 0.448 to 0.576, 0.128 beside a scan pin of chain 5
   * - north
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - M7
     - 30
     - x = 6.352 to 164.944, one pair about every 11.3 um
     - 0.832 to 1.024 within a pair
   * - west
     - ``feature_in_*``
     - M4 and M6, alternate bits
     - 129 and 128
     - y = 42.828 to 83.676
     - 0.288 or 0.336 on M4, 0.256 or 0.320 on M6
   * - west
     - ``flow_*``
     - M4
     - 74
     - y = 2.316 to 39.468
     - 0.480 or 0.528
   * - east
     - ``feature_out_*``
     - M4 and M6, alternate bits
     - 129 and 128
     - y = 42.828 to 83.676, level with the west pins
     - 0.288 or 0.336 on M4, 0.256 or 0.320 on M6
   * - east
     - ``sample_*``
     - M4
     - 18
     - y = 15.228 to 26.556
     - 0.624 or 0.672
   * - over the block
     - ``VDD``, ``VSS``
     - M9
     - 17 straps each, 1.6 um wide, 83.178 um long
     - ``VSS`` from x = 3.752, ``VDD`` from x = 6.952 (left edges)
     - 10.080 for each net

The even bits of ``feature_in_data`` and ``feature_out_data`` and the two
valid pins are on M4, the odd bits on M6. ``feature_in_data[n]`` and
``feature_out_data[n]`` sit at the same height, so the bus can pass the
block in a straight line. The scan pins of chains 0, 1 and 5 fall among
the register port and refill pins, where the M7 pitch comes down to two
tracks (0.128 um).

Timing at the boundary
----------------------

All budgets count from the mean clock arrival at the block's registers, so
the cluster's clock tree should treat each clock pin of the block as a sink
with the insertion delay given in the next section. The block was signed off
with a clock uncertainty of 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs (ps after the clock)
     - Outputs (ps before the clock)
   * - flow in, ``flow_ready``
     - 450
     - 450
   * - refill in, ``refill_ready``
     - 500
     - 500
   * - sample out, ``sample_ready``
     - 400
     - 400
   * - feature bus
     - 550
     - 550
   * - register port (``cfg_clk``)
     - 4000
     - 4000
   * - ``core_rst_n``
     - 300
     -
   * - ``cfg_rst_n`` (``cfg_clk``)
     - 3000
     -
   * - scan chains 0 to 14, functional mode
     - 500
     - 500
   * - scan chain 15 (``cfg_clk``), functional mode
     - 5000
     - 5000
   * - every scan chain, shift mode (100 MHz)
     - 4000
     - 4000

In the shift mode the functional ports keep the budgets of the functional
mode. Every input is assumed to be driven by a neighbour's port buffer
(``BUFx4_ASAP7_75t_R``), and every output to drive 4 fF, which is a port
buffer of about 0.6 fF plus up to 20 um of M4 or M5 wire. The minimum input
delay is 0 on every port, so the block holds its own hold margin at its
input registers.

``core_rst_n`` also gates ``flow_ready`` and ``refill_ready``
combinationally, so that no transfer completes at an edge that applies the
reset.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

Release 1.4, which is built (run 032) but not yet signed off, is to serve the
premium parts with the same layout and views. Their cluster clocks
``core_clk`` at 1.2 GHz (0.833 ns) at the same slow corner, uncertainty
and derates. The mode is ``func_1g2``
(``constraints/func_1g2.sdc``, delivered as ``warp_engine_func_1g2_ss.sdc``
and ``warp_engine_func_1g2_ff.sdc``). Each interface keeps its share of
the core period, which is the cluster's split between the block and its
neighbours, and minimum delays stay 0:

.. list-table::
   :header-rows: 1

   * - Interface
     - Share of the core period
     - Inputs and outputs at 1.2 GHz (ps)
   * - flow in, ``flow_ready``
     - 45%
     - 374.85
   * - refill in, ``refill_ready``
     - 50%
     - 416.5
   * - sample out, ``sample_ready``
     - 40%
     - 333.2
   * - feature bus
     - 55%
     - 458.15
   * - scan chains 0 to 14, functional mode
     - 50%
     - 416.5
   * - ``core_rst_n``
     -
     - 200
   * - register port, ``cfg_rst_n``, scan chain 15 (``cfg_clk``)
     -
     - 4000, 3000 and 5000, as at 1.0 GHz

The core reset's budget assumes one synchronizer flop of the cluster
driving ``core_rst_n``, about 140 ps of clock-to-output and wire at SS.
The register port crossings are bounded to one core period, 833 ps.
``cfg_clk`` stays at 10 ns and scan shift at 100 MHz. A part that runs at
1.0 GHz uses ``func`` and the budgets above, unchanged.

Clock insertion delay
---------------------

The table gives the clock arrival at the block's sinks in run 009, from the
flow's clock report (``flow/scripts/clock_report.tcl``). The report times
the final database on its SPEF with the functional constraints and their
``BUFx4_ASAP7_75t_R`` on each clock port. The SS figures are those of the
finish stage (``finish.log``). Both corners were also timed by hand with
the same report on ``final.odb`` and ``final.spef``, one corner a session,
which gave the same SS figures and the FF figures below. Run 009's
``final_clocks_*.log`` files were written by an earlier version of the
report that did not read the SPEF, so their figures must not be used. Each
pin's figure lies midway between its early and its late arrival, so the
derate cancels. The figures count from the ideal edge at the driving
buffer's input and so include the buffer's own delay. In run 009 that is
27 to 29 ps on ``core_clk`` and 24 to 25 ps on ``cfg_clk`` at SS, and 15 to
16 ps and 13 ps at FF. The registers' means agree with signoff's
``clock_arrival`` figures of run 012 to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``
     - 3,340 registers
     - 249.2 / 267.4 / 286.0
     - 145.7 / 154.0 / 170.9
   * - ``core_clk``
     - 8 SRAMs
     - 211.9 / 217.9 / 223.2
     - 111.7 / 117.5 / 122.8
   * - ``cfg_clk``
     - 65 registers
     - 156.4 / 157.9 / 159.1
     - 88.9 / 89.4 / 90.7

The SRAM clock pins lead the registers' mean on purpose, by 49.5 ps at SS
and 36.5 ps at FF, for the SRAMs' input hold.

In the Liberty models the insertion delay is given by the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.
They count from the pin, for the slew that the BUFx4 gives it, without the
buffer's delay and without derate. They give the earliest early and the
latest late arrival over all sinks, so they span a little more than the
midway figures above. For the rising edge, the functional models of run 012
read:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min / max (ps)
     - FF min / max (ps)
   * - ``core_clk``
     - 190.3 / 272.4
     - 103.6 / 166.2
   * - ``cfg_clk``
     - 137.4 / 145.3
     - 81.2 / 85.3

In release 1.3 (run 022, ``final_clocks_*.log`` of the finish stage, on
the final database and its SPEF) the tree is smaller and earlier:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``
     - 3,389 register pins
     - 237.3 / 255.9 / 276.1
     - 131.7 / 143.1 / 162.4
   * - ``core_clk``
     - 8 SRAMs
     - 196.0 / 203.4 / 211.6
     - 102.2 / 109.6 / 117.7
   * - ``cfg_clk``
     - 65 registers
     - 147.2 / 150.7 / 160.4
     - 77.9 / 79.8 / 85.8

The SRAMs lead the registers' mean by 52.5 ps at SS and 33.5 ps at FF. The
functional models of run 022 give ``core_clk`` 175.1 / 262.9 ps (SS) and
94.8 / 157.7 ps (FF) as minimum and maximum clock tree path, and
``cfg_clk`` 125.5 / 147.2 ps and 68.9 / 81.0 ps (release 1.2, run 018:
194.3 / 303.9, 105.5 / 186.9, 144.8 / 151.7 and 85.9 / 93.7 ps).

In release 1.3.1 (run 041, the finish stage's clock report on the final
database and its SPEF) the figures are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``
     - 3,391 register pins
     - 241.8 / 262.6 / 285.9
     - 131.3 / 146.9 / 165.0
   * - ``core_clk``
     - 8 SRAMs
     - 201.3 / 211.7 / 218.5
     - 105.3 / 115.8 / 122.3
   * - ``cfg_clk``
     - 67 registers
     - 148.5 / 153.3 / 164.6
     - 78.5 / 81.2 / 88.4

The SRAMs lead the registers' mean by 50.9 ps at SS and 31.0 ps at FF.
The functional models of run 041 give ``core_clk`` 181.0 / 272.6 ps (SS)
and 97.5 / 160.2 ps (FF) as minimum and maximum clock tree path, and
``cfg_clk`` 127.0 / 151.8 ps and 69.8 / 83.9 ps.

Release 1.3's timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every table of release 1.3's four models differs from release 1.2's,
because the block was placed, clocked and routed again
(``scripts/liberty_compare.py`` on the two sets). The first entry of each
table of the functional SS model moved as follows:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Change from release 1.2 (ps), smallest / largest / mean
   * - ``core_clk`` clock tree path, max and min
     - -43.5 / -19.2, the tree is shorter
   * - ``feature_in_data`` setup
     - -120.7 / +244.3 / +35.1
   * - ``feature_in_data`` hold
     - -235.2 / +114.4 / -35.0
   * - ``refill_data`` setup and hold
     - -174.4 / +177.3 / +31.5 and -172.0 / +172.2 / -31.9
   * - ``flow_data`` setup
     - -93.4 / +54.7 / +18.1
   * - ``feature_out_data`` clock to output
     - -126.9 / +141.3 / -14.6
   * - ``sample_data`` clock to output
     - -13.8 / +7.6 / -2.7
   * - ``core_rst_n`` setup and hold
     - +78.1 and -36.8

The input arcs move bit by bit because each bit's hold delay was placed
again: a bit without a delay cell in 1.2 may have one in 1.3, and the
other way round, so the constraints of one bus spread differently. Every
arc still lies within the port budgets, which signoff times on the block.
The FF model moves the same way by about half as much. In the scan shift
models 24 tables of scan ports are in one release only, because the chains
are stitched by placement and begin and end at other flops. The cluster
must time release 1.3 with its own models, SDCs and SPEF.

Feature bus
-----------

``feature_out_valid`` and ``feature_out_data`` are ``feature_in_valid`` and
``feature_in_data`` delayed by exactly two ``core_clk`` cycles. The two
register stages have no reset, so the relation holds through either reset.

Software sequence
-----------------

1. Release both resets. Fill the window of both frames through the refill
   port (256 beats) or the part that the first tile needs.
2. Write WINDOW_ORIGIN, TILE_ORIGIN and TILE_SIZE (size minus one).
3. Write CONTROL with enable, queue and the sequence bit toggled from the
   last armed set (1 after a core reset).
4. While the tile runs, write the next tile's registers and arm them again
   with the sequence bit toggled. Software writes the next set only after
   CONTROL bit 1 reads 0.
5. To stop, clear enable and wait for STATUS.busy to fall before arming a
   new tile.

From release 1.2, the CONTROL writes of steps 3 and 4 also carry bit 3,
full forward. Software that wants the forward result alone at weight 255
sets it in every CONTROL write, and software written for release 1.1
writes it as 0 and sees the blend of 1.1. The bit is best changed while
STATUS.busy is low, because beats already accepted when it changes may
blend with either value. A core reset clears it, so software sets it again
with the first CONTROL write after the reset.

The engine does not order refill beats against accepted flow beats. A flow
beat accepted after a refill beat reads its data, but the DMA feeder must
not overwrite words that accepted beats still need.

Test
----

Scan has 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz on both clocks with
``scan_en`` high, which also opens every clock gate and holds the SRAMs'
chip enable and write enable low. The kit's scan flop has only an inverted
output, so every flop inverts the shifted data, and a chain with an odd
number of flops returns it inverted. In run 014 chains 0 and 7 hold 225
flops, the other core chains 226, and chain 15 holds 65. The core chains
include the 48 spare flops.

Power
-----

On the bench's workload run (``test=workload``, 9,383.7 ns in the
functional mode), ``signoff`` puts the block at 56.96 mW at TT (0.7 V,
25 C) in run 014, and at 56.24 mW in run 009. The activity comes from a simulation without cell delays,
so glitch power is left out. The split below is from signoff's
per-instance power of that run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Leakage (mW)
   * - standard cells: clock network 3.70, registers 5.66,
       combinational 8.08
     - 17.43
     - 0.09
   * - SRAMs, from the kit's Liberty view (``fakeram_256x64.lib``)
     - 22.81
     - 1.03
   * - SRAMs, the specification's estimate of 2 mW each, added by
       ``signoff``
     - 16.00
     -
   * - total
     - 56.24
     - 1.12

The total counts the SRAM power twice, and this is a known limit of the
figure. The kit's SRAM view carries internal and leakage power of its own,
and signoff adds the specification's estimate of 2 mW per SRAM on top of
it, as the ``[power]`` table of the locked sign-off limits
(``signoff/warp_engine.limits.toml``) asks, on the premise that the abstract
carries no power. Counted once, from the view, the SRAMs bring the block
to 40.24 mW. Both SRAM
figures rest on a typical-only view or on an estimate, so every figure that
includes them is an estimate too.

Release 1.3 takes less on the same workload (run 022, ``make
power-split`` on its signoff output):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2 (run 018, mW)
     - Release 1.3 (run 022, mW)
   * - standard cells: clock network
     - 3.954
     - 2.219
   * - standard cells: registers, spare flops aside
     - 5.729
     - 5.695
   * - standard cells: combinational logic and spares
     - 8.466
     - 7.494
   * - standard cells, all
     - 18.149
     - 15.408
   * - SRAMs, view and estimate
     - 38.817
     - 38.820
   * - total
     - 56.966
     - 54.228

The standard cells leak 0.013 mW at TT and 0.131 mW at SS, since 82.6% of
the cells are RVT and 0.0% SLVT. The SRAMs' part is unchanged and counts
them twice as above.

Static IR drop
--------------

The specification gives the block 3% of the supply on each rail, counted
from its M9 pins. With ideal supplies at the 17 straps of each net and the
workload's power above, run 014 has a drop of 1.65% on ``VDD`` (11.6 mV)
and 1.81% on ``VSS`` (12.7 mV) of 0.7 V (run 009: 1.24% and 1.33%). That power puts both SRAM figures
on each SRAM (4.83 to 4.87 mW), so the drop is pessimistic. Release 1.3
drops 1.31% on ``VDD`` (9.2 mV) and 1.31% on ``VSS`` (9.2 mV) on its own
workload power (run 022). The cluster
grid's drop to the pins adds to the block's, and the cluster's own share
must leave the block its 3%.

Hand-off views
--------------

``make views RUN=label`` writes every view of the routed block into
``build/flow/views``, each made in an OpenROAD session of its own, and
``make check-views`` reads them back. The folder is the whole hand-off. It
also holds ``MANIFEST.json`` (written by ``scripts/view_manifest.py``),
which gives each file's size and SHA-256, the commit, the run label, the
corner and mode of each timing view, and the voltage and temperature of
each model. The manifest refuses a folder with any file that it does not
list. Run 012's manifest names commit 576cf94 and the run label 009, the
build whose layout the views carry. The layout, netlists and parasitics
have no corner. The kit has one set of extraction rules, so a single SPEF
serves both timing corners.

From release 1.1 the manifest also lists the spare cells under ``spares``.
Each entry gives the instance (``spare_g07_nand2_0`` for example), its
cell, its place and its group, which is the number after ``spare_g`` in the
name. The place is the lower-left corner of the placed cell in um with the
cell's orientation, as in the DEF. ``flow/scripts/views.tcl`` takes the
list from the final database, and ``make check-views`` compares it entry
by entry with the placed spare cells of that database and fails on a block
without spares. The GDS and the SPEF no longer carry the time they were
written. The dates in the GDS library and cell headers are zero and the
SPEF's ``*DATE`` line reads ``not recorded``, so a rebuild from the same
commit gives every view the same SHA-256 and the checksums can be compared
between builds.

Release 1.2's views were written from the edited database into
``build/eco/views`` by ``make eco-views`` of its commit 9db1134, with the
same files and checks.
Each spare entry of its manifest also gives a ``use``: ``free``, or the
part of the change that the spare serves (``full_forward register``,
``full_forward read_back`` or ``full_forward mask``). ``make
eco-check-views`` holds each use to the database: a spare is wired exactly
when one of its inputs has left its group's ties.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - Made by
     - Checked by
   * - ``warp_engine.gds``
     - none
     - a copy of ``final.gds``, which KLayout streams from the final DEF
       with the kit's cell layouts. The SRAMs are abstracts without layout.
     - signoff's DRC and LVS, which read ``final.gds`` (the same SHA-256 in
       run 012). ``make check-views`` holds every pin shape and label to
       the final database and to the abstract in name, layer and rectangle
       (``scripts/gds_pins.py``).
   * - ``warp_engine.lef``
     - none
     - ``flow/scripts/views.tcl``: ``write_abstract_lef
       -bloat_occupied_layers`` on the final database, with an M1
       obstruction over the whole die added in that session. It blocks M1
       to M9 over the whole outline.
     - ``make check-views``: outline equal to the die, every pin a port
       with the layout's direction, use and shapes, signal pins on M4 to M7
       at the north, west or east edge, and M1 to M7 blocked over the whole
       outline. ``make check-pins``: size, origin and every pin's direction,
       use, layers and shapes equal to release 1.2's, as listed in
       ``eco/release_1.2_pins.txt``
   * - ``warp_engine.v``
     - none
     - ``views.tcl``: ``write_verilog`` without taps, fillers and decaps
     - read by ``make check-model`` and ``make check-sdc`` for flat timing
   * - ``warp_engine_pg.v``
     - none
     - ``views.tcl``: ``write_verilog -include_pwr_gnd`` with every cell,
       for LVS
     - not read back
   * - ``warp_engine.spef``
     - both corners
     - a copy of ``final.spef``, extracted by OpenRCX with the kit's
       ``rcx_patterns.rules`` in the final stage
     - read by ``make check-model`` and ``make check-sdc``. Signoff's own
       SS extraction in run 012 is the same file but for its date.
   * - ``warp_engine_ss.lib``
     - SS, functional
     - ``flow/scripts/timing_model.tcl``: ``write_timing_model`` on the
       final database with the SPEF and the functional constraints, with a
       propagated clock and only the SS libraries loaded. The input drivers
       are taken off with their slews kept as input transitions, and the
       outputs are unloaded. The area is then set to the outline, and
       ``VDD`` and ``VSS`` become ``pg_pin`` entries with a
       ``voltage_map`` of 0.63 V and 0 V.
     - ``make check-views``: pins, directions, the two clock pins, area and
       supplies. ``make check-model``: every port's slacks within 10 ps of
       flat timing.
   * - ``warp_engine_ff.lib``
     - FF, functional
     - as the SS model, with only the FF libraries loaded and a
       ``voltage_map`` of 0.77 V
     - as the SS model, with a bound of 6 ps, and every clock-to-output
       below the SS model's
   * - ``warp_engine_shift_ss.lib``, ``warp_engine_shift_ff.lib``
     - SS and FF, scan shift at 100 MHz
     - as the functional models, with the shift constraints
     - as the functional models of the same corner
   * - ``warp_engine_ss.sdc``, ``warp_engine_ff.sdc``
     - SS and FF, functional
     - ``write_sdc`` in the session of the model of the same name, after
       the constraints were read and before the drivers were taken off
     - ``make check-sdc``: the netlist, SPEF and SDC in plain OpenSTA give
       signoff's worst setup and hold slack within 1 ps
   * - ``warp_engine_shift_ss.sdc``, ``warp_engine_shift_ff.sdc``
     - SS and FF, scan shift
     - as the functional SDCs
     - read by ``make check-model`` for its flat timing. Their slacks are
       not compared with signoff's.
   * - ``MANIFEST.json``
     - all
     - ``scripts/view_manifest.py``, after every other view
     - ``make check-views`` holds its spare table, entry by entry, to the
       spare cells of the final database

``make check-model`` times each model and the flat netlist with its SPEF in
plain OpenSTA, in the same boundary context and without derates, and
compares the worst setup and hold slack of every input and the late and
early slack of every output (verification document, section Hand-off
views). The results of run 012:

.. list-table::
   :header-rows: 1

   * - Model
     - Slacks compared
     - Worst difference, model less flat (ps)
     - Bound (ps)
   * - ``warp_engine_ss.lib``
     - 2,452
     - +8.02, ``feature_in_data[238]`` hold
     - 10
   * - ``warp_engine_ff.lib``
     - 2,452
     - +5.20, ``csr_wdata[27]`` hold
     - 6
   * - ``warp_engine_shift_ss.lib``
     - 1,076
     - +8.02, ``feature_in_data[238]`` hold
     - 10
   * - ``warp_engine_shift_ff.lib``
     - 1,076
     - +4.91, ``feature_in_data[238]`` hold
     - 6

In run 012 ``make check-sdc`` gave signoff's worst slacks to 0.000 ps:
setup 7.350 ps and hold 9.307 ps at SS, setup 93.012 ps and hold
0.825 ps at FF.

Each SDC is the block's own sign-off constraint set at one corner, derates
included. Its port budgets are resolved into ``-reference_pin`` options on
internal register clock pins (the register that signoff takes as the mean
clock arrival at that corner), so it works with ``warp_engine.v`` and the
SPEF but not with the Liberty models. To time the block alone as signoff
did, the integrator supplies only the kit's LVT, RVT and SLVT cell
libraries of that corner and ``fakeram_256x64.lib``, and reads them with the
netlist, the SPEF and the SDC of that corner, one corner a session.

Timing the block in the cluster
-------------------------------

The models carry no derate. ``write_timing_model`` sets the session's
derates aside, so every arc in them is the block's underated delay at the
model's corner. Inside the block, signoff timed with an on-chip variation
derate of 0.95 early and 1.05 late on cells and nets, and of 0.90 and 1.10
on the SRAM cells, whose Liberty view is typical only (the functional and
shift constraints, and the delivered SDCs, carry the same lines). No path
from an input reaches an SRAM, and none from an SRAM reaches an output
(run 012, SS), so the SRAMs' larger derate touches no arc of the models.

The cluster must apply its own OCV derate to the block's arcs, once. A
derate that the cluster sets on all its cells already covers the model's
instance, and it must not be applied again at the block boundary. We
compared the SS and FF models of run 012, with 0.95 and 1.05 on their cell
delays, with flat timing under the block's derates at the same port
arrivals (the budgets that ``make check-model`` derives). This comparison,
like the SRAM paths, the buffer delays at the clock ports and the hold
figures below, was run by hand in plain OpenSTA on the views of run 012
and is not part of ``make``. A positive figure means that the model's
slack is the larger one, which is optimistic.

.. list-table::
   :header-rows: 1

   * - Slack
     - Model against flat, SS (ps)
     - Model against flat, FF (ps)
   * - outputs, late
     - -3.3 to -1.2
     - -3.5 to -0.8
   * - inputs, setup
     - up to +36.6 (``refill_addr[4]``)
     - up to +20.9 (``sample_ready``)
   * - inputs, hold
     - up to +36.9 (``feature_in_data[238]``)
     - up to +21.3 (``feature_in_data[238]``)

The derate reaches the clock-to-output arcs, so the outputs' late slack
comes out slightly pessimistic. It does not reach the inputs' setup and
hold arcs, which are timing checks, and these stay underated. The cluster
should therefore hold its paths into the block to the budgets of section
Timing at the boundary, which signoff met with the block's derates, or time
them flat. Timed flat, from ``warp_engine.v``, the SPEF and the kit's
libraries, the block needs nothing special: the cluster's derate covers its
cells and nets once, and the SRAM cells should keep 0.90 and 1.10.

The models hold one clock-to-output table per arc and edge, the late one.
Their early (hold) clock-to-output is therefore later than the flat
timing's, by up to 5.2% of the late clock-to-output in the functional
models (19.75 of 377.31 ps at ``sample_data[9]``, SS, run 012) and 4.6% at
FF. The arcs from ``core_rst_n`` to ``flow_ready`` and ``refill_ready``
keep the late value in the same way. This is optimistic for hold at the
receivers of the block's outputs, so the cluster should time hold there
flat. Where it uses the models, it should derate the early arcs of the
block's outputs by 0.94 on top of its OCV derate (about 0.89 in all) and
keep 10 ps of hold margin at those receivers. With that factor, 20 of the
325 outputs at SS and 8 at FF still came out above flat timing with the
block's derates in run 012, by at most 9.0 ps at SS and 5.0 ps at FF, both
at ``refill_ready``. The worst of the others was 4.7 ps (``flow_ready``,
SS).

Hold margin inside the block
----------------------------

From release 1.1 the block keeps at least 6 ps of hold slack on its
register-to-register and scan paths at SS, TT and FF, on top of the 8 ps
of hold uncertainty. Flat timing of the cluster reads hold inside a block
of this kit 4 to 6 ps worse than the block alone, because the cluster's
tree and derates reach the block's clock pins, and the 6 ps cover that.
``make check-hold`` gives the worst hold of every endpoint class on the
signed-off layout (figures in the release notes). Paths through the ports
keep the margin of release 1.0, since their minimum delays of 0 from the
mean register arrival are already the neighbours' worst case. The cluster
should therefore time hold across the boundary flat, or hold its own
launching clocks no earlier than the block's mean register arrival.

Spare cells
-----------

Release 1.1 carries 24 groups of 20 LVT spare cells, so that a later
change of function can be made in metal only. Every standard-cell row
point has a group within 15 um. A group holds two scan flops, NAND, NOR,
AOI, OAI and AND-OR gates, inverters, two strong buffers, two delay cells
and a low and a high tie cell. The table of every spare, with its cell,
place and group, is in ``MANIFEST.json``.

The combinational spares have their inputs on their group's ties and
their outputs open. The spare flops are clocked by the register tree,
stitched into the scan chains and take ``D`` from the low tie, so a flop
used by a change gets a balanced clock and stays testable. The spares
appear in the netlist, the SPEF and the power figures like any other
cell. The cluster must not remove them, tie them again or use them for
its own logic, and a change that uses them comes from the block owner as
a release of the block.

Release 1.2 wires 15 of them (groups 8, 11 and 14) for the full forward
bit. The other 465 stay free for a later change. Group 8 keeps a flop,
both NAND2, a NOR2, the AOI21, OAI21 and OAI22, an inverter, both strong
buffers and both delay cells. Group 14 keeps both flops, both inverters,
both AO22, both strong buffers and both delay cells, but none of its
NAND, NOR, AOI or OAI gates, so a further change of a condition at the
blend draws on groups 6, 13 or 15.

In release 1.3 the full forward bit is part of the RTL, so all 480 spares
are free again, in the same 24 groups (run 022's final database, checked by
``make check-final``).

What the cluster must not do
----------------------------

The cluster must not route over the block. The abstract is bloated, so
every layer from M1 to M9 is blocked over the whole outline. M1 to M7 carry
the block's signals, and M8 and M9 its power mesh. The cluster's power grid
connects to the ``VDD`` and ``VSS`` straps on M9 and to nothing else.

The resets must not arrive late. ``core_rst_n`` must settle within 300 ps
(200 ps at the 1.2 GHz grade) of the mean ``core_clk`` arrival at the
block's registers and ``cfg_rst_n`` within 3 ns of ``cfg_clk``, so each
must come from a register of the cluster's reset synchronizer.
``cfg_rst_n`` also enters the core's copy of it, a two-flop synchronizer
on ``core_clk``, under a bound of its 3 ns budget plus one core period
without clock latency (``set_max_delay -ignore_clock_latency`` in the
delivered SDC). The Liberty models give this path a setup arc to
``core_clk`` that holds no clock latency, the data delay from the pin
plus the first stage's setup time, so that the cluster's timer, under the
same bound, reads the block's own slack; the arc is meant for that bound
only.
``core_rst_n`` reaches ``flow_ready`` and ``refill_ready`` through logic,
and a late reset would let a beat be taken at the edge that applies the
reset and then be lost.

The block's arcs must not be derated twice. The cluster's OCV derate goes
on the model's arcs once, and not again on top of a derate that the cluster
applies at the block boundary. The early factor of 0.94 on the outputs is a
correction of the model, not a second derate.

Known limits
------------

Release 1.1 missed two of its own aims, which the release notes list: the
setup gap between global route and extraction (17.4 ps against about 15)
and the size of the ECO (82 swaps against a few dozen). Bank 2's and
bank 3's write registers, fed from a clock leaf in an SRAM channel, stand
up to +35.3 ps from the registers' mean arrival at SS in run 014, within
signoff's 50 ps but past the specification's 30 ps.

The SRAM (``fakeram_256x64``) has a typical-only Liberty view and an
abstract without layout. Its timing at SS and FF is the typical view with
the 10% derate. Its power is counted twice in signoff's total, once from
the view and once as the specification's estimate (16.00 mW), and the drop
analysis takes both as well. The SRAM timing, the power and the drop
figures above are therefore estimates.

The kit has no LVS deck. The LVS check of ``signoff`` traces metal and vias
from the GDS to the cells' pins without extracting devices, and found 0
opens and 0 shorts in run 014. No device was compared, and the SRAMs were
taken as their LEF pins.

The DRC deck of ``signoff`` ran on a sample of the die's windows that its
seed draws (36 of 162 in run 009). It found no violation outside the rules
that stock blocks break too (27,927 markers in run 014, which it does not
judge). The other windows were not checked, and the SRAMs, which have no
layout, are black boxes to it.

The models' early clock-to-output is optimistic for hold, and their input
setup and hold arcs take no cell-delay derate (section Timing the block in
the cluster).

Hold at the inputs counts on a minimum input delay of 0 from the block's
mean register clock arrival. The worst input, ``refill_data[224]`` into
bank 3's write register, keeps only 0.94 ps of hold slack at FF in run 014
(0.8 ps at ``feature_in_data[100]`` in run 009), so a neighbour whose
launching clock runs early against the block's registers breaks it.
