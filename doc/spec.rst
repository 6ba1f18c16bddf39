Warp engine specification
=========================

The warp engine resamples two source frames at per-pixel flow positions with a
4x4 bicubic kernel, and blends the two results by an occlusion weight. It is
the grid-sample unit of the frame-interpolation NPU, hardened as one flat
block (``warp_engine``) on ASAP7 at 1.0 GHz. The chip carries four copies, one
per NPU cluster. Eight 256x64 single-port SRAMs (``fakeram_256x64``) hold a
64x64 window of each source frame, and the engine reads one 4x4 footprint
from them every cycle. Each flow beat needs a forward and a backward
footprint, so a blended sample leaves every two cycles.

Ports, registers and the outcome of every collision are specified in
:doc:`interface`. This document covers the function, the pipeline, the
clocks and resets, and the physical plan.

Normal operation
----------------

Software loads a tile description (window origin, tile origin and tile size)
through the register port and arms it. The DMA feeder fills the window of
both frames through the refill port. The flow estimator then sends one beat
per output pixel of the tile, in raster order, on the flow port. Each beat
carries the forward and backward flow of its pixel and the occlusion weight
``m``. For every accepted beat exactly one blended sample leaves on the
sample port, in the order of acceptance.

While a tile runs, software writes the next tile's description and arms it
again. The engine takes the armed set in the cycle after it accepts the
current tile's last beat, so the flow port does not stall between tiles.

Pixel positions
---------------

Beat ``n`` of a tile of width ``W`` and height ``H`` (``0 <= n < W*H``) is the
output pixel at column ``c = n mod W`` and row ``r = n div W``. Its frame
position is ``px = TILE_X + c`` and ``py = TILE_Y + r``, computed in full
width without wrapping at 4096. The position, the
window origin and the tile are fixed when the beat is accepted, and nothing
that happens later (a new tile, a register write) changes them.

Relative to the window, the pixel lies at ``dx = px - WINDOW_X`` and
``dy = py - WINDOW_Y``. A flow component ``f`` is a signed 16-bit number with
4 fraction bits (1/16 pixel). It is first clamped to -224..224 (14 pixels).
The sample position in 1/16 pixel is then::

    X = 16 * dx + clamp(fx, -224, 224)
    Y = 16 * dy + clamp(fy, -224, 224)

The integer position is ``i = floor(X / 16)`` and the phase ``p = X mod 16``
(0..15), the same for ``Y``. The forward footprint uses the forward flow
(``flow_data[31:0]``) on frame 0, and the backward footprint the backward
flow (``flow_data[63:32]``) on frame 1.

Example: ``TILE_X = 100``, ``WINDOW_X = 80``, column 5 and ``fx = -40``
(-2.5 pixels) give ``X = 16 * 25 - 40 = 360``, so ``i = 22`` and ``p = 8``.

Fetch box and taps
------------------

The four taps of an axis are at ``i - 1``, ``i``, ``i + 1`` and ``i + 2``.
Each tap is clamped to 0..63 on its own, so a tap outside the window repeats
the border sample. The fetch box origin is ``x0 = clamp(i - 1, 0, 60)``, and
every clamped tap lies in ``x0 .. x0 + 3``. The same holds for ``y``. The 16
samples of a footprint are ``S[r][k]``, the window sample at the clamped row
tap ``r`` and column tap ``k`` of its frame.

A footprint whose taps needed clamping on either axis sets the sticky
tap-clamped flag, and a flow component outside -224..224 sets the sticky
flow-clamped flag (see STATUS in :doc:`interface`).

Tile cache
----------

The window sample at ``(x, y)`` of frame ``f`` lies in bank::

    b = 2 * (y mod 4) + ((x div 4) mod 2)

at word address ``{f, y div 4, x div 8}`` (1, 4 and 3 bits), in bits
``[16k+15:16k]`` of the word, with ``k = x mod 4``.

The four rows of a box fall in four different row classes ``y mod 4``, and its
four columns in at most two column groups ``x div 4`` of different parity, so
a footprint reads each bank exactly once. Bank ``b`` reads the row of the box
whose class is ``b div 2`` and the column group of the box whose parity is
``b mod 2``. When the box lies inside one column group (``x0 mod 4 = 0``), the
bank of the other parity reads group ``x0 div 4 + 1`` and its word is not
used. At ``x0 = 60`` that group is 16 and its column-block index ``16 div 2``
wraps to 0 in 3 bits, which is harmless for the same reason.

A refill beat carries one word address (``refill_addr``) and one word for
each bank: bank ``b`` gets ``refill_data[64b+63:64b]``. All eight banks write
the same address in one cycle. A beat therefore holds a block of 4 rows and 8
columns of one frame: sample ``k`` of bank ``b``'s word is the window sample
at ``x = 8 * (addr mod 8) + 4 * (b mod 2) + k`` and
``y = 4 * ((addr div 8) mod 16) + b div 2`` of frame ``addr div 128``. The
whole window of both frames is 256 beats.

Arithmetic
----------

The kernel is Keys' cubic convolution kernel with ``a = -0.5``. For phase
``p`` and ``t = p / 16`` the four tap weights are ``w(1 + t)``, ``w(t)``,
``w(1 - t)`` and ``w(2 - t)``. Each is scaled by 256 and rounded half up
(``floor(256 w + 1/2)``). Six phases then sum to 255 or 257, and for those
the difference to 256 is added to the tap nearest the sample position (tap
``i`` for ``p < 8``, tap ``i + 1`` for ``p > 8``). The model and the RTL use
this one table. Coefficients lie in -19..256, so they are 10-bit signed.

.. list-table:: Coefficients with 8 fraction bits
   :header-rows: 1

   * - Phase
     - Tap i-1
     - Tap i
     - Tap i+1
     - Tap i+2
     - Corrected
   * - 0
     - 0
     - 256
     - 0
     - 0
     -
   * - 1
     - -7
     - 253
     - 10
     - 0
     - yes
   * - 2
     - -12
     - 247
     - 23
     - -2
     -
   * - 3
     - -16
     - 237
     - 39
     - -4
     - yes
   * - 4
     - -18
     - 222
     - 58
     - -6
     -
   * - 5
     - -19
     - 206
     - 78
     - -9
     - yes
   * - 6
     - -19
     - 186
     - 100
     - -11
     -
   * - 7
     - -18
     - 166
     - 122
     - -14
     -
   * - 8
     - -16
     - 144
     - 144
     - -16
     -
   * - 9
     - -14
     - 122
     - 166
     - -18
     -
   * - 10
     - -11
     - 100
     - 186
     - -19
     -
   * - 11
     - -9
     - 78
     - 206
     - -19
     - yes
   * - 12
     - -6
     - 58
     - 222
     - -18
     -
   * - 13
     - -4
     - 39
     - 237
     - -16
     - yes
   * - 14
     - -2
     - 23
     - 247
     - -12
     -
   * - 15
     - 0
     - 10
     - 253
     - -7
     - yes

With ``cx`` the row of the x phase and ``cy`` the row of the y phase, one
footprint gives::

    H[r] = sum over k of cx[k] * S[r][k]          (26 bits signed)
    V    = sum over r of cy[r] * H[r]             (34 bits signed)
    R    = clamp(floor((V + 2^15) / 2^16), 0, 65535)

Nothing is rounded or truncated before ``R``. The blended sample is::

    out = floor((m * F + (256 - m) * B + 128) / 256)

with ``F`` the forward result, ``B`` the backward result and ``m`` in 0..255
from ``flow_data[71:64]``. The output is bit-exact against the reference
model (``model/warp_model.py``).

Pipeline
--------

Edges count from the edge that accepts a flow beat (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 0
     - flow input
     - input register; the beat takes its pixel position and origins
   * - 1
     - coordinate unit
     - clamp the flow, form ``X`` and ``Y``
   * - 2
     - coordinate unit
     - integer and phase, fetch box, bank addresses, tap selects
   * - 3
     - bank ports
     - address register at each SRAM, refill write
   * - 4
     - SRAM
     - read
   * - 5
     - read registers
     - 512 bits registered at the SRAM pins
   * - 6
     - gather crossbar
     - four row selects, then sixteen 8:1 sample selects
   * - 7, 8
     - row lanes
     - carry-save sum of four products, then carry-propagate add
   * - 9, 10
     - vertical pass
     - the same on the four lane sums
   * - 11, 12
     - round and clamp
     - forward result at 11, backward at 12
   * - 13, 14
     - blend
     - weighted sum, rounded, into the output FIFO
   * - 15
     - sample out
     - ``sample_valid`` from the FIFO head register

A beat's forward footprint leaves the input register at the first free edge
after acceptance, and its backward footprint at the next edge. Each row lane
merges its four products into one carry-save tree of radix-4 Booth partial
products, as described in "FIR Filter Architectures" (Azadet and Nicol),
section on low-power VLSI implementation, and keeps the sum in carry-save
form up to one carry-propagate add, as in "Low-power pipelined LMS adaptive
filter architectures with minimal adaptation delay" (Ramanathan and
Visvanathan), Section 3.3. Only the two 4-bit phases travel down the
pipeline; each lane looks up its coefficients from its own copy of the phase
one stage before use.

Flow control and credits
------------------------

``flow_ready`` is a register. It is high only when the input register will be
free at the next edge (empty, or its beat issuing its backward footprint), so
an accepted beat never waits behind another. A stream that is always valid is
accepted every second cycle.

Nothing after the bank ports stalls. The issue stage holds one credit per
flow beat and issues a beat's forward footprint only when a credit is free.
The credit returns when the beat's sample leaves the sample port. The output
FIFO holds ``ceil(L / 2)`` samples, where ``L`` is the credit loop in cycles.

Refill has priority over a new forward footprint at the bank ports, and is
never placed between a beat's two footprints. A refill beat costs exactly one
issue slot, so one refill every 32 cycles gives 31/32 footprints per cycle.

Latency from the edge that accepts a beat to the edge that raises its
``sample_valid`` is at most 17 cycles with the sink ready and no refill.

Control
-------

The enable bit starts and stops the engine. While enable is set and the
engine holds no tile, it takes an armed set at once. A tile ends when its last
beat is accepted; the engine then takes the next armed set in the following
cycle, or with none armed it holds ``flow_ready`` low.

Clearing enable stops flow acceptance at once. Beats already accepted
complete and their samples are delivered. The rest of the current tile and
any armed set are discarded. STATUS.busy falls when the last accepted beat's
sample has left, and software waits for that before it arms a new tile.
Setting enable again starts from no tile, so the first armed set begins a new
tile at its pixel 0. SAMPLE_COUNT clears when enable rises.

A CONTROL write arms a set only if its sequence bit differs from the sequence
bit of the last armed set. Software toggles the bit on each arm. A write that
repeats after a configuration reset (see :doc:`interface`) is then
acknowledged but arms nothing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - datapath, cache, control and all registers
   * - ``cfg_clk``
     - 10 ns, asynchronous
     - register port handshake

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low. Each clears
only its own domain's control state. Datapath registers have no reset. The
feature bus stages have no reset at all, so ``feature_out_valid`` follows
``feature_in_valid`` by exactly two cycles whatever either reset does. The
core side of the register crossing (its request synchronizer and acknowledge
level) is not cleared by ``core_rst_n`` either.

Either reset may be released first. The core side keeps a copy of
``cfg_rst_n`` through a two-flop synchronizer wrapper whose stages
``core_rst_n`` clears, and captures no register request until that copy
shows the configuration side out of reset. Until then the configuration side's request level and held
words are power-up values and not a request. After a configuration reset
the configuration side starts no request until the synchronized
acknowledge has read low at two ``cfg_clk`` edges in a row, as many as the
synchronizer has stages, so an acknowledge from before the reset is not
taken for that of a new request.

The modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz).
Every flop is a scan flop. There are 16 chains, 15 on ``core_clk`` and one on
``cfg_clk``. ``scan_en`` drives the test enable of every clock gate and
forces the SRAMs' ``ce_in`` and ``we_in`` low. Clock gates are ICG cells,
one per pipeline group, enabled by the stage's valid bit.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized so that the
standard cells after scan replacement fill 46% of the core area left by the
SRAMs and their 1.5 um halos. The floorplan script computes it from the
netlist and prints the arithmetic. For the netlist of run 005:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after scan replacement (3,405 SDFH flops)
     - 3,435.6 um2
   * - Free core area needed at 46%
     - 3,435.6 / 0.46 = 7,468.8 um2
   * - SRAMs with their halos
     - 6,487.8 um2
   * - Core height for that area at 2:1, and for the SRAM row
     - 85.32 um and 85.59 um, so the SRAM row sets the height
   * - Die
     - 171.180 x 85.590 um
   * - Core
     - (1.080, 1.080) to (170.100, 84.240), 14,055.7 um2
   * - Free core area and starting utilization
     - 14,055.7 - 6,487.8 = 7,567.9 um2, 45.4%

The SRAM row, 165.76 um wide with its end halos, needs a die 171.18 um wide,
and at 2:1 that is 85.59 um tall, 0.27 um more than the utilization needs.
The starting utilization is therefore 0.6 points below 46%.

The plan's estimate of 190 x 95 um assumed about 5,100 um2 of cells. The
netlist holds a third less, and the plan's SRAM row with 3 um between pairs
and end columns would have set the outline at 189 x 94.5 um and 34%
utilization. Neighbouring pairs therefore stand back to back, so their halos
overlap, and the row keeps its halos only at the ends. The row is 165.76 um
wide and fits the 169.0 um core.

The eight SRAMs form one row flush with the core's north edge (y = 42.24 to
84.24 um), in four face-to-face pairs at a pitch of 41.472 um. Bank ``2k`` is
mirrored so its pins face east, bank ``2k + 1`` is unrotated so its pins face
west, and the two share a channel of 7.904 um. The channel holds that pair's
address, write-data and read registers. The south band below the row holds
the datapath: flow input and coordinate unit in the west near the flow pins,
the gather crossbar under the middle of the row where the four channels'
read data meet, the row lanes and vertical pass from the centre east, and
round, blend and the output FIFO in the east near the sample pins. The
register port and the ``cfg_clk`` domain sit in the north-west corner. The
feature bus's first register stage lies at the west end of the row and its
second at the east end, and the bus between them crosses over the SRAMs on
M5 to M7, which the SRAMs leave free. Global routing of the placed design
found no overflow, so no region, soft blockage or density setting is used.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``refill_data`` over its bank (bits ``[64b+63:64b]`` above bank ``b``)
     - M5
   * - north, over the channel of pair 1
     - ``refill_valid``, ``refill_addr``, ``refill_ready``, ``core_clk``,
       ``core_rst_n``, ``scan_en``
     - M7
   * - north, west
     - ``csr_*``, ``cfg_clk``, ``cfg_rst_n``, scan chain 15
     - M7
   * - north
     - ``scan_in[i]`` and ``scan_out[i]`` at the middle of chain ``i``'s strip
     - M7
   * - west
     - ``feature_in_*`` level with the SRAM row
     - M4 and M6, alternating
   * - west
     - ``flow_*``, below the SRAM row
     - M4
   * - east
     - ``feature_out_*`` level with the SRAM row
     - M4 and M6, alternating
   * - east
     - ``sample_*``, in the south band
     - M4

``core_rst_n`` gates both ready outputs, and the path from it to
``refill_ready`` has 170 ps inside the block (1000 ps less 300 ps of input
delay, 500 ps of output delay and 30 ps of uncertainty). Its pin stands over
the channel of pair 1, where the ready gate and two buffers, one for the
registers' synchronous clears and one towards ``flow_ready``, stand right
under it (run 005).

Power grid
----------

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um)
at a pitch of 5.4 um, M7 risers (0.544 um) under the M9 straps, and an M8 and
M9 mesh of 1.6 um straps at a pitch of 10.08 um. The M9 straps are the
block's ``VDD`` and ``VSS`` pins. A macro grid joins each SRAM's M4 supply
pins to the M5 straps. Signals route on M1 to M7, and M8 and M9 carry power
only.

The pitch follows from the 3% bound, 21 mV at 0.7 V. We budget 40 mW of
logic over the 7,068 um2 south of the SRAM row (5.7 W/mm2) and 2 mW for each
SRAM, and add the drop of each strap level between the straps of the level
above (``J p r L^2 / 8``) and of the via arrays::

    M6 straps between M7 risers        0.73 mV
    M7 risers between M8 straps        0.76 mV
    M8 straps between M9 pins          0.26 mV
    total                              5.06 mV of 21.0 mV

The budget is about five times the power that OpenROAD computes at an
activity of 0.2 on every output, which read 0.50% of drop on the placed
design (run 003). The sign-off figure comes from the workload's activity.

Clock tree
----------

The registers of ``core_clk`` hang on a tree built with BUFx12 buffers,
clusters of up to 20 sinks within 30 um (50 um up to release 1.0, which
gathered the spare flops of release 1.1 into one leaf 71 um wide). From
release 1.3 on, each clock gate then stands beside the leaf that drives
it, every tree buffer takes the smallest size that keeps the slow-corner
slew at its loads within 40 ps, and the tree has no dummy loads (see
Release 1.3). Each clock gate's subtree, and each leaf of the
ungated registers, is then raised to within 8 ps of the latest branch by a
chain of BUFx2 at its input. Leaves whose registers all take their data
straight from an input port are balanced 10 ps early, which moves hold
margin to the port paths. The port budgets count from the registers' mean
arrival, so port registers must stay within 30 ps of it.

The SRAM clock pins are taken off the tree and put on a branch of their
own: a BUFx12 for each pair between the two clock pins that face the
channel, a BUFx12 trunk in the channel nearest the clock port, and a chain
of BUFx2 ahead of the trunk that makes the SRAMs lead the registers' mean by
60 ps on the placement estimate. The estimate counts clock wires at M5's
resistance. On extracted parasitics the registers' insertion delay is about
20 ps shorter than the estimate, and the lead is about 50 ps (run 009).

``cfg_clk`` has a small tree of its own for its 67 registers.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value and derivation
   * - Latency
     - 15 edges from acceptance to ``sample_valid``, against 17
   * - Credit loop ``L``
     - credit taken at edge 1, sample leaves at edge 16, credit free again at
       edge 17: 16 cycles
   * - Output FIFO
     - ``ceil(16 / 2) = 8`` samples, the head register and seven entries
   * - Credits
     - 8, one per output FIFO entry. With the input register, at most 9
       beats are accepted and not yet delivered.
   * - Rate with one refill per 32 cycles
     - ``31/32 = 0.969`` footprints per cycle, against 0.95
   * - Row-lane sum
     - -2.1e6 to 1.9e7, 26 bits signed
   * - Vertical sum
     - 34 bits signed
   * - Scan chains
     - 15 ``core_clk`` chains of 222 or 223 flops and one ``cfg_clk`` chain
       of 67 flops
   * - Cells
     - about 25,000 planned, set by the first synthesis with four row lanes
       (24,375 cells) in place of the first estimate of 50,000; the limit is
       50,000, twice the planned size
   * - Die area
     - 14,651.3 um2 (171.180 x 85.590 um, fixed at RTL freeze); the limit
       holds it between 14,650 and 14,652 um2

RTL freeze
----------

The RTL is frozen at the state of commit 07b70e1, the last commit that
changed ``rtl/``. The bench, coverage and mutants pass on it, and the placed
netlist of run 005 passes signoff's size, structure, equivalence, crossing
and gate-level checks. From the frozen netlist's cell area (3,435.6 um2 after
scan replacement) the outline derived above is fixed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 171.180 x 85.590 um, 14,651.3 um2
   * - Core
     - (1.080, 1.080) to (170.100, 84.240), 169.020 x 83.160 um, 14,055.7 um2
   * - SRAMs with halos
     - 6,487.8 um2
   * - Starting utilization outside the SRAM halos
     - 45.4%

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the floorplan script must still give this outline.

Release 1.1
-----------

Release 1.1 builds the frozen RTL again in the same outline, with the same
pins and limits. It adds three things that the cluster needs before it
uses the block for long: more hold margin inside the block, timing closed
before routing rather than by the ECO, and spare cells for a later change
in metal only. No RTL, bench or target changes.

Hold margin
~~~~~~~~~~~

A block of this kit reads 4 to 6 ps worse hold in the flat timing of its
top than it does alone, because the top's tree and derates reach the
block's clock pins. Register-to-register and scan paths therefore keep at
least 6 ps of hold slack at every corner in signoff's timing of the block,
on top of the 8 ps of hold uncertainty. Port paths keep the margin of
release 1.0. Their minimum delays count from the registers' mean arrival
with no credit for the neighbour's own clock-to-output, which is already
the neighbours' worst case, and the feature bus and refill inputs are the
setup-critical paths of the block.

The flow's estimate reads hold better than signoff does. Global route read
2.2 ps more than the extraction in run 009 and 4.7 ps more in run 010, so
the repairs aim higher than the 6 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Repair margin
     - Signoff aim
   * - register to register, SRAM inputs, clock gate enables
     - 11 ps (``REGISTER_HOLD_MARGIN``)
     - at least 6 ps at SS, TT and FF
   * - scan (``SI`` of every flop)
     - 11 ps
     - at least 6 ps at SS, TT and FF
   * - input port to register, register to output port
     - 5 ps (``PORT_HOLD_MARGIN``)
     - above 0, as in release 1.0

``repair_timing -hold`` and the ECO's hold step each take one margin for
every endpoint. While they run, the minimum input and output delays of the
data ports are raised from 0 to 6 ps, the difference of the two margins,
so that one margin of 11 ps gives the ports their 5 ps. The delivered
constraints keep the minimum delays at 0. The scan paths need no mode of
their own in the flow, because the scan flops' ``SI`` pins carry a hold arc
without a condition, which the functional constraints time with
``scan_en`` at 0.

``make check-hold`` judges the aim on signoff's layout and parasitics. It
times both modes at the three corners and gives the worst hold and the
endpoints under 6 ps for each class. Release 1.0 held the register class
at +6.06 ps but the scan class at +4.34 ps at FF, with 25 scan endpoints
under 6 ps (run 009).

Spare cells
~~~~~~~~~~~

Groups of spare cells stand on a grid over every region of standard-cell
rows, the south band and the four channels between the SRAMs. Each region
is cut into the fewest equal tiles whose half diagonal is within 15 um, and
a group stands at the centre of each tile. Every point of a row then has a
group within 14.5 um. The reach comes from the wire that a change adds at
1 GHz. Going to a group and back is at most about 40 um of route, about
7 fF and 1.3 kOhm on the platform's signal layers, which costs an x1 gate
some 20 to 30 ps at SS. A path with that much setup slack can take a
change, and the group's strong buffers drive longer detours.

Each group holds 20 LVT cells, chosen by the kind of change that they
serve:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells in each group
   * - a register bit
     - 2 ``SDFHx1`` (scan flops)
   * - a wrong condition
     - 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``, ``AOI22x1``,
       ``OAI21x1``, ``OAI22x1``, 2 ``INVx2``
   * - a late select or enable
     - 2 ``AO22x1``
   * - a weak drive
     - ``BUFx8``, ``BUFx12f``
   * - a hold miss
     - ``HB1xp67``, ``HB4xp67``
   * - a constant
     - ``TIELOx1``, ``TIEHIx1``

Every input of a combinational spare is tied to one of its group's tie
cells, high for NAND and OAI cells and low for the others, so a change
cuts the input off the tie net and connects it where it is needed. Spare
outputs are left open. The spare flops take their ``D`` from the low tie,
their clock from ``core_clk`` ahead of every clock gate and ``SE`` from
``scan_en``, so they hang on the register tree and are stitched into the
``core_clk`` chains like any other flop. A change that uses one gets a
balanced clock and stays testable.

The spares are created by ``flow/scripts/spares.tcl`` after global
placement, before scan stitching, and placed fixed on the free sites
nearest each grid point. Instances are named ``spare_gNN_FUNCTION_INDEX``
and the ties ``spare_gNN_tielo`` and ``spare_gNN_tiehi``, NN being the
group. The combinational spares, the ties and the tie nets carry
dont_touch, so that no repair sizes, buffers or removes them. The spare
flops cannot, since a dont_touch flop stops the tree builder (ODB-0370).
They stay fixed but free, and the ECO leaves every ``spare_*`` instance out
by name and stops if one changes. Fill places only on free sites, so it
never moves a spare. The floorplan check counts the SLVT share over all
cells and over the cells without spares, and holds both to 28%.

With a grid of 21.1 x 19.7 um tiles in the south band (8 x 2) and of
4.9 x 21.9 um in each channel (1 x 2), the block holds 24 groups and 480
spare cells, about 2% of its cells.

The spares pass every sign-off check with no entry in the configuration.
Run on a placed database with spares, signoff's size, structure,
equivalence, rtl, crossings and gate-level simulation checks passed, as
did the scan shift simulation through all 16 chains and the early run on
the global placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Why the spares pass it
   * - size
     - It counts the synthesized netlist, which has no spares.
   * - structure
     - Open outputs are allowed, and every spare input is driven by a tie.
   * - equivalence, rtl
     - The spare flops feed only the next flop's ``SI``, which the
       functional comparison (``scan_en`` at 0) does not observe.
   * - crossings
     - The spare flops are on ``core_clk`` and take no signal of another
       clock.
   * - scan shift (own check)
     - The 48 spare flops sit in 12 of the 15 ``core_clk`` chains, which
       hold 225 or 226 flops each.
   * - coverage, mutants
     - Both run on the RTL, which has no spares.
   * - power, IR drop
     - The spares are counted with their leakage and the spare flops with
       their clock pins.
   * - clock tree
     - The spare flops are sinks of the register tree. Clusters of at most
       30 um keep their leaves short.

A change in metal only
~~~~~~~~~~~~~~~~~~~~~~

The next release that changes the function uses the spares without new
base layers, as an ECO of release 1.1:

#. The RTL and scripts of 1.1 stay as they are, so ``make`` still rebuilds
   1.1's final database. Any RTL or bench change is a patch in ``eco/``
   that ``make`` applies to a copy, and the bench runs on the patched copy.
#. A script on 1.1's final database takes the spares it needs off their
   tie nets (it lifts the dont_touch of those nets and cells for the
   edit), connects them, and sweeps the logic that the change leaves
   dead by disconnecting it, never by removing a cell. Resynthesising the
   patched RTL gives the netlist that ``files.synth`` names, so that
   equivalence compares the edited layout with it.
#. Only the changed nets are routed. Every other net is held as special
   wiring from the DEF in a scratch session, and the new wires are
   spliced into the database, so that the other paths keep their
   parasitics and their slack (``make eco-trial`` does this for one
   buffer).
#. The change has its own sign-off configuration with the same limits, its
   own targets and a ``[frozen]`` table whose start is 1.1's final
   database and which keeps the base layers, the placement, the clock
   tree, the pins, the pin order, the outline and the layers from V7 up.

A spare flop takes its clock from the tree and its scan path from its
chain, so only its ``D`` is cut from the tie. A hold miss takes the delay
cell of the nearest group. The changed nets route with the clock nets'
spacing, since held clock nets lose their non-default rule when they
become special wiring.

Release 1.2
-----------

Release 1.2 changes one function of release 1.1 in metal only, so that the
cluster keeps 1.1's base layers. The spares of 1.1 carry the change. The
outline, pins, limits, ports, pipeline depth, latency and rate stay as they
are.

Full forward weight
~~~~~~~~~~~~~~~~~~~

The blend reaches the backward result alone at ``m = 0`` but never the
forward one. At ``m = 255`` it still takes 1/256 of the backward result, so
a pixel that only the forward frame shows carries a trace of the other
frame. CONTROL gains bit 3, ``full_forward``, which is 0 after a core reset.
While it is 1, a weight of 255 counts as 256 and the sample is the forward
result exactly::

    out = F                                            m = 255, full_forward = 1
    out = (m F + (256 - m) B + 128) / 256              otherwise

While the bit is 0 the blend is that of release 1.1, so software written
for 1.1 sees no difference. Every CONTROL write sets the bit from write
data bit 3 (and still sets enable, queue and sequence as before), a core
reset clears it, and a CONTROL read returns it in bit 3. A flow beat
accepted after the core edge that performs the write uses the new value.
A beat already accepted at that edge may use either value, because the
blend reads the bit only when the beat's weight reaches the Booth digit
registers, several cycles after acceptance.

Where it goes
~~~~~~~~~~~~~

The bit is a register on the ungated core clock next to ``enable`` in
``csr_core_side``. It loads ``command_low[3]`` on a CONTROL write and clears
on the synchronous core reset, exactly as ``enable`` does, so it adds no
crossing and no clock gate. Its read-back is one OR term in front of
``read_data[3]`` under the CONTROL address. The bit leaves the register
port as ``full_forward`` and reaches the blend unregistered.

At the blend the weight is Booth-encoded one cycle ahead of the
multiplication (``neg_reg``, ``one_reg``, ``two_reg``, ``top_reg``). 255 is
coded as the top digit (+256) and a digit 0 of -1, and digits 1 to 3 are 0.
With the bit set, a decode of weight 255 clears digit 0 in front of its
registers, so the top row alone gives 256 F and the sample is F. For
example, F = 1000 and B = 3000 give 1008 in release 1.1 and 1000 with the
bit set, and F = 65535 with B = 0 gives 65279 and 65535. The weight
register ``sum_weight`` that feeds the encoder also feeds the decode, and
the digit registers stay behind their clock gate, so the mask takes the
bit's value at the edge that loads the weight.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The RTL, scripts and constraints of release 1.1 stay as they are, so
``make`` still rebuilds 1.1's final database. The RTL, model and bench
changes are one patch, ``eco/full_forward.patch``, which ``make`` applies to
a copy of the sources in ``build/eco/source``. The RTL writes the bit as an
ungated register with a write mux and a synchronous reset, like
``enable``, and the two terms above, so that the patched RTL and the layout
have the same structure. Resynthesising the copy gives the netlist that the
ECO's sign-off configuration names in ``files.synth``, and signoff's
equivalence then proves the netlist patch against the new RTL. The patch,
the netlist edit and the change's make rules are those of release 1.2's
commit 9db1134. Release 1.3 folded the change into the RTL, model and bench
and no longer carries them.

The netlist patch is written by hand as the difference on 1.1's own nets,
in ``flow/scripts/eco_full_forward.tcl``. Copying the resynthesised cones
would need library cells that no group holds (the whole bit-3 read mux,
say), and 1.1's own cones cannot be removed. The patch has three parts and
takes 15 spares from three groups: group 8 beside the register port,
group 14 beside the blend, and the strong buffer of group 11 half way
between them.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic on 1.1's nets
     - Spares
   * - register
     - ``D = rst_n & ~(control_write & ~command_low[3] | ~control_write & ~full_forward)``,
       from the ``QN`` of ``command_low[3]`` and of the spare flop itself,
       and from 1.1's ``control_write`` and its complement, which the
       ``enable`` logic already has
     - ``SDFHx1``, ``AOI22x1`` (the write mux), ``AO22x1`` with its B
       inputs on the low tie (an AND with the reset), ``INVx2`` (the bit),
       and group 11's ``BUFx8`` half way along the 139 um of wire east
   * - read-back
     - ``read_data[3].D = old | (address is CONTROL) & full_forward``, the
       address decode a NOR of 1.1's OR of address bits 0, 1 and 3 and its
       copy of bit 2
     - ``NOR2x1``, ``AO22x1`` with B2 on the high tie (the OR term)
   * - mask
     - ``K = full_forward & (sum_weight[7:2] == 63)``,
       ``neg_reg[0].D = w1 & ~(K & w0)``, ``one_reg[0].D = w0 & ~(K & w1)``,
       from the ``QN`` of the weight register's bits
     - two ``NOR2x1`` and ``OAI21x1`` with B high (NORs of bit pairs), two
       ``NAND2x1``, ``OAI22x1`` with its B inputs high (a NOR giving K),
       ``AOI21x1`` and ``AOI22x1`` with B2 high (the two flags)

Digit 0 of the weight is coded from bits 1 and 0 alone (``neg`` is
``w1``, ``one`` is ``w0``), so the mask leaves each flag as it was unless
all eight bits and the full forward bit are set. ``two_reg[0]`` needs no
mask, because digit 0 of 255 has ``two`` at 0. The spare flop keeps its
clock and scan connections, so the bit is on the register tree and in its
chain. No cell is added, removed, moved or resized. A hold miss on a new
path would take a group's delay cell; none was needed. The new paths are
single-cycle paths with no exception.

Only the changed nets are routed, by the method of the metal-only trial.
Every other net is held as special wiring in a scratch session read from
the DEF, the changed nets are routed there, and their wires are spliced
into the database. The router keeps no corner spacing (20 nm on M2 and
M3) to special wiring, which left six to eight markers in the sign-off's
rule checks (run 017). The scratch session therefore reads a run-time
copy of the technology LEF whose spacing table asks 20 nm where two shapes
do not run in parallel, global route keeps the changed nets' long runs
off M2 and M3, and the router's own rule check of the spliced database
around the changed nets must find no marker on them. A held net that a
marker names is routed again with the changed nets in the next round. The
changed nets route at the LEF's spacing, since the clock rule's double
spacing stalled the router among the register port's held wires. A
comparison shows that every other net's wiring is unchanged. The script
stops if a used spare was not free, and if any instance changes its
master, place or orientation or any pin outside the patch changes its net.

Check against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The metal of 1.2 fits only 1.1's base layers, and a tool, thread count or
script change could move one cell of the rebuilt 1.1. Before the ECO step
``make`` therefore compares the rebuilt 1.1 with what 1.1 released and
stops on any difference:

* the SHA-256 of the rebuilt GDS against the one in 1.1's manifest, and
* a fingerprint of every instance of the final database (name, master,
  place and orientation, fill included) against the committed fingerprint
  of release 1.1, ``eco/release_1.1.fingerprint.gz``, which
  ``flow/scripts/fingerprint.tcl`` wrote from run 014's final database.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``signoff/warp_engine_eco.toml`` includes the locked
``signoff/warp_engine_eco.limits.toml``, which holds the block's limits
unchanged. Its ``[frozen]`` table starts from 1.1's final database and keeps
the base layers, placement, clock tree, ports, pins, pin order, outline and
the layers from V7 up. It does not keep the logic, since the function
changes. The change's own targets are:

* only spare cells change their connections, and only the changed nets
  change their wiring,
* every check of the full configuration passes on the patched copy, and
* the project's checks pass on the edited design: the scan shift through
  all 16 chains of its netlist, the four-state reset check on the patched
  RTL, hold by endpoint class, and the views and models checks.

``make signoff`` builds 1.1, signs it off, then makes the change and signs
off both. CI runs lock, design, bench, coverage and mutants on the patched
copy as well as on 1.1's RTL.

Release 1.3
-----------

Release 1.3 is a full respin of release 1.2 for the cluster's next tapeout.
It lowers the standard cells' power on the workload by at least 10% at the
same 1.0 GHz clock. The clock tree is built again, so it also takes up the
aims that release 1.1 missed.

What stays
~~~~~~~~~~

The function is that of release 1.2, with the full forward bit now part of
the RTL, the model and the design description, and the bench is 1.2's
patched bench as it stands. Everything the cluster sees stays as it is: the
level's name, the ports, pin places and layers, the outline, the SRAMs with
their places, clocks and enables, the two feature bus stages, the pipeline
depth and latency (15 cycles), the rate, the 16 scan chains, clock gating by
pipeline group, the 480 spares in 24 groups, the SLVT share, the drop, the
hold margins by endpoint class and every other target of release 1.1. The
LEF's pins must equal 1.2's, which ``make check-pins`` shows by comparing
pin shapes. The Liberty models may change in value.

The RTL of release 1.3 is that of commit e8bce56, which folded release
1.2's change in, and is frozen there: release 1.3 changes no RTL.

The feature bus stages are not touched. Their data follows the input in
every cycle, valid or not, so a clock gate on them would change what the
cluster sees. The SRAM clocks and enables stay as well, since the SRAM
abstract charges every clock edge whatever ``ce_in`` does, and a gate there
would lower the SRAM figure without touching the standard cells.

How power is measured
~~~~~~~~~~~~~~~~~~~~~

Power is signoff's, on the bench run ``test=workload`` (4,096 beats, the
feature bus valid on about half the cycles with random data), in the
functional mode at TT, over the whole run. The bench, its twelve runs and
the configuration's power settings are those of release 1.2, so 1.2 and 1.3
are measured on the same activity.

The goal counts the standard cells alone: ``power_mw - macro_power_mw``.
Run 018 (release 1.2) gave 56.966 mW in all and 38.817 mW for the SRAMs
(22.817 mW from their abstract and the configuration's 2 mW for each of
the eight), so the standard cells took 18.149 mW. The bound is 0.9 times
that, 16.334 mW, carried in ``signoff/warp_engine.toml`` as a goal on that
formula with a maximum of 16.33 mW. SRAM power is reported beside it and
does not count. The standard cells leak only 0.09 mW at TT, so leakage at
SS is reported beside the SLVT share, where flavour choices show.

``make power-split`` splits the standard cells' power of a signoff run into
the clock network, registers and combinational logic, and by unit. A
register's unit is the first element of its name. A combinational cell
takes the units of the registers, SRAMs and ports that its output cone
reaches first, shared equally, and a clock cell takes the units of the
sinks below it. The split also gives each clock gate's enable duty, the
clock tree's cells by level and size, and the toggle rates of the widest
buses. It stops on a missing activity or power table, on a cell left
without a unit, and when its classes do not add up to signoff's figure.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-split`` on run 018's sign-off output (run 019) puts the
standard cells' 18.149 mW at 3.95 mW in the clock network, 5.79 mW in
registers and 8.41 mW in combinational logic. The filter datapath takes
9.70 mW of it and the feature bus 2.81 mW. Most clock gates are enabled on
0.87 of the cycles, since each accepted beat issues a forward and a
backward footprint, so the gated registers already load only data that is
used and their combinational logic is quiet in the bubbles. Two things
stand out instead.

The tree builder uses its one buffer, BUFx12, at every level, and builds
each clock gate's subtree as a small tree of its own. Release 1.2 has 489
of them, 408 below the clock gates, most driving six to twelve registers,
and 247 dummy loads that even out their leaves. They take 3.26 mW, against
0.49 mW for the balance chains and 0.11 mW for the gates.

Synthesis maps a quarter of the cells to SLVT, and most of them lie on
paths with hundreds of ps to spare: of the 6,257 SLVT logic cells on run
018's database after the tree, 6,246 have more than 200 ps of setup slack
at the slow corner. In these libraries an SLVT cell takes more internal power per
transition than its RVT twin: the 6,405 SLVT logic cells of run 018's final
database take 1.94 mW of internal power, and 1.34 mW as RVT cells on the
same activity. The flavour therefore shows at TT through switching, not
leakage.

Changes
~~~~~~~

Each change was judged on the database after the clock tree, with run
018's activity and the placement estimate (``make power-estimate``, run
020), before any routing. The estimate reads the SRAM's own view, which
signoff replaces, and reads 0.07 mW under signoff on run 018's final
database.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected saving
   * - Clock tree buffers sized to their loads: each buffer, roots first,
       takes the smallest of BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8 and BUFx12
       that keeps the slow-corner slew at its loads within 40 ps. No dummy
       loads. The 30 um clustering limit, the balance chains and the SRAM
       branch stay.
     - 1.66 mW after the tree (17.11 to 15.45 mW), of which 0.34 mW from
       the dummy loads
   * - Clock gates beside the leaf that drives them, and branches made
       later than the full-size tree's latest put back at full size. On
       release 1.3's netlist bank 6's address gate stood west of banks 5
       and 6 with its leaf and half of its registers east of them, its
       registers came 50 ps after every other branch, and the balance
       raised every other branch to them with 478 trim buffers.
     - 158 trim buffers in place of 478; 0.5 mW after the repair on
       release 1.3's netlist (15.36 to 14.86 mW)
   * - Flavour recovery before the setup and hold passes after the tree:
       every logic cell in SLVT or LVT with more than 60 ps of setup slack
       at the slow corner moves to RVT, the most slack first, and goes
       back if its own slack falls under 60 ps. Registers, clock gates,
       the clock network and spares keep their flavour.
     - 0.78 mW after the repair (17.42 to 16.63 mW on run 018's database)

On release 1.1's netlist the first two together give 15.04 mW after the
repair against 17.42 mW for run 018. On release 1.3's netlist, with the
activity of its own gate-level simulation, all three give 14.86 mW, 2.56
mW under run 018, or an expected 15.6 mW at sign-off against the bound of
16.33 mW.

Release 1.3's build (run 022) measured 15.408 mW at sign-off, 2.741 mW
(15.1%) under run 018. The clock network fell by 1.735 mW and the
combinational logic by 0.971 mW, and the registers stayed within 0.04 mW.

Three other ideas were measured and dropped. OpenROAD's power recovery
(``repair_timing -recover_power``) resized 990 cells of run 018's database
and changed the estimate by +0.02 mW. XOR and XNOR cells at drive 1 in
place of drive 2 read 0.06 mW more on run 018's final database, because
the smaller cells take more internal power in these libraries. A placement
density of 0.70 in place of 0.60, for shorter wires, stopped the detailed
placer (DPL-0036) at the clock tree.

Release 1.3.1
-------------

Release 1.3.1 repairs the register port crossing at resets (see Clocks,
resets and modes) and is laid out again at 1.0 GHz. Its function between
resets, its ports, pins, outline, budgets, latency, rate and spares are
those of release 1.3. The crossing adds four flops, two on each clock, so
the ``cfg_clk`` chain holds 67 flops. The core's copy of ``cfg_rst_n``
is a two-flop synchronizer wrapper with a synchronous clear. The
constraints bound ``cfg_rst_n`` into it by its 3 ns budget plus one core
period, without clock latency, and the timing models carry that path's
setup arc without clock latency too.

The layout is closed in ``func`` with release 1.4's flow, which adds the
feature bus inputs' hold drift, slew repair at 25% under the limit and
the ECO's hold rounds judged by the hold missing under the margin
(release 1.4, Changes). Eight changes are new.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected gain
   * - At global route, a net with a load still over slew repair's aim
       (25% under the 320 ps limit) whose driver is not made stronger
       gets a BUFx12f SLVT at the centre of those loads. In run 032 one
       SLVT BUFx16f drove 32 gates of a core reset branch some 85 um away,
       under the aim at SS and over the limit at FF, and the ECO cannot
       split a net.
     - no pin over the slew limit at any corner (run 032: 22, worst
       331.7 ps at FF), for a few buffers
   * - Layout closed in ``func`` (``TIMING_MODE``), so the ECO's hold
       swaps keep 15 ps of setup at 1.0 GHz in place of 1.2 GHz.
     - no port path under 0 ps of hold at FF (run 032: -2.06 ps on
       ``refill_valid``, blocked by 0.2 ps of setup at the grade)
   * - The port hold rounds at global route resize chain cells where they
       stand and route nothing again. A cell made narrower keeps its
       place; one made wider takes the free sites beside it in its row,
       shifting by at most three sites, or else the largest size between
       its former and the wanted one that fits, or else keeps its former
       size. In run 033 each round moved all 972 chain cells back to their
       registers and legalized them again (up to 39 um) and routed the
       whole block, for eight rounds; an incremental route of the resized
       cells' nets ran over 25 minutes (run 034), and one of only the
       cells that legalization moved stopped on congestion (a trial on
       run 036's database). Four pins of run 033 read over the slew limit
       at the end of global route, on wires of delay cells placed about
       31 um from their registers.
     - rounds without routing, no wire changed under the chains, and no
       delay cell moved onto a long wire; an endpoint whose cell has no
       room keeps the hold of the smaller size
   * - Detailed routing ends by its 14th iteration (24 before) and hands
       its markers to the route repair. Clean routes came by the 10th to
       12th; run 033 held 43 or 44 markers from the 7th to the 10th, at
       about 5 minutes an iteration.
     - at most about 35 minutes more on a stalled route before the
       repair
   * - A route ECO stage between detailed routing and the ECO, on the
       routed database's extraction: a register clock pin over 60 ps of
       slew at SS moves to the nearest leaf net of its tree whose buffer
       arrives within 15 ps, and a net with at least 4 loads over the
       320 ps slew limit gets a BUFx12f SLVT at their centre. The changed
       nets are routed with every other wire held. In run 037 two feature
       bus registers hung 41 um from their leaf buffer (75.9 ps of clock
       slew at TT, -7.7 ps of hold at FF), and 22 loads of one net read up
       to 343 ps at FF after the ECO's flavour swaps.
     - no clock pin over 60 ps at TT and no load over 320 ps at any
       corner, for a few changed nets
   * - Routes among held wires (the route repair and the route ECO) keep
       M2 and M3 back in their global route and read a technology LEF
       copy whose spacing table asks 20 nm where two shapes do not run in
       parallel, as release 1.2's change did. In run 037 the route repair
       left a changed net 20 nm from a held wire's corner on M3, which
       the router does not check against held wires.
     - no corner spacing marker from a route among held wires
   * - At global route, the cells that a repair adds or resizes are
       legalized with every other cell locked and a reach of 60 um, the
       first repair and the slew split included. The two outer channels
       between the SRAMs are about 90% full, and in run 041 a legalization
       of every cell, and then the split's 20 um reach, found no room.
     - global route ends in every run, at the cost of a buffer placed
       some way from its loads where a channel is full
   * - The route ECO gives an input port path under 5 ps of hold at FF,
       with 100 ps of setup to spare, the smallest port hold cell in front
       of its register. In run 041 eleven flow inputs behind the beat
       clock gate read down to -4.1 ps at signoff, since their chain cells
       had no room to grow at global route.
     - no port path under 0 ps of hold at FF, for a few delay cells

Release 1.4
-----------

Release 1.4 adds a 1.2 GHz speed grade. The chip's premium parts drive 4K
panels at 144 Hz, so their NPU cluster clocks its core at 144/120 of the
4K120 rate, 1.2 GHz. One layout and one set of views serve both parts: the
block closes at 0.833 ns at the same slow corner (SS, 0.63 V, 100 C), with
the same uncertainty (30 ps setup, 8 ps hold) and derates, and still meets
every limit of 1.0 GHz and release 1.3's power bound there.

What stays
~~~~~~~~~~

The function, the model, the bench and its cases, and the RTL stay as in
release 1.3.1, whose register port repair release 1.4 builds on; release
1.4 changes no RTL of its own. Everything the cluster sees stays as in release 1.3: the
ports, pin places and layers (the LEF's pins equal to 1.2's by ``make
check-pins``), the outline, the SRAMs and their places, the two feature bus
stages, latency (15 cycles against 17), rate, the 16 scan chains and the
480 spares in 24 groups, all free. So do the SLVT share (at most 28% of
cells), the drop (at most 3% per rail, at both clocks), the hold margins by
endpoint class, the starting utilization of 46%, and the bound of 16.33 mW
on the standard cells' power at 1.0 GHz. An RTL change is allowed only
where a report shows a path of the grade that placement, sizing, flavour
and clock cannot close.

The grade's mode
~~~~~~~~~~~~~~~~

The third mode, ``func_1g2``, clocks ``core_clk`` at 0.833 ns and leaves
``cfg_clk`` at 10 ns. The cluster closes its neighbours at the same grade,
so every interface keeps its share of the core period. The shares are the
cluster's split and are not moved to suit the block. Each ready output
takes its interface's figure, and minimum delays stay 0. The time left
inside the block is the period less the budget and 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Budget
     - Share
     - ``func`` (ps)
     - ``func_1g2`` (ps)
     - Inside the block at 1.2 GHz (ps)
   * - Flow in, ``flow_ready``
     - 45%
     - 450
     - 374.85
     - 428
   * - Refill in, ``refill_ready``
     - 50%
     - 500
     - 416.5
     - 386
   * - Sample out, ``sample_ready``
     - 40%
     - 400
     - 333.2
     - 470
   * - Feature bus in and out
     - 55%
     - 550
     - 458.15
     - 345
   * - Scan pins of the core chains
     - 50%
     - 500
     - 416.5
     - 386
   * - ``core_rst_n``
     -
     - 300
     - 200
     - 603
   * - Register port, ``cfg_rst_n``, scan chain 15
     -
     - 4,000, 3,000, 5,000
     - the same
     -
   * - Crossings between the clocks
     - one core period
     - 1,000
     - 833
     -

The core reset comes from one synchronizer flop of the cluster, about 140
ps of clock-to-output and wire at SS, which leaves 200 ps at the grade. The
one-gate paths from ``core_rst_n`` to ``refill_ready`` and ``flow_ready``
then have 833 - 200 - 416.5 - 30 = 186 ps and 228 ps, against about 160 ps
measured at 1.0 GHz. At 1.0 GHz the reset keeps 300 ps. Scan shift stays at
100 MHz.

The constraints are ``constraints/func.sdc`` and ``constraints/func_1g2.sdc``.
Each sets the core period and the reset's delay, and reads
``constraints/functional.sdc``, which derives every interface budget from
the period by its share. Synthesis reads ``constraints/synth.sdc`` and
still maps for 1.0 GHz, so the netlist is release 1.3's.

Every budget of ``func_1g2`` is at least as tight as that of ``func``
except those from ``core_rst_n`` to ``refill_ready`` and ``flow_ready``,
which have 170 and 220 ps at 1.0 GHz, less than at the grade. Sign-off
times those two paths in ``func``. Hold does not depend on the period. The
grade's layout is therefore closed in ``func_1g2`` (``TIMING_MODE=func_1g2``),
while the flow's default, ``func``, closes it at 1.0 GHz alone.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

One build is signed off twice.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Modes
     - Limits and goals
     - Power and drop
   * - ``signoff/warp_engine.toml``, the 1.0 GHz part
     - ``func``, ``shift``
     - the block's locked limits; standard cells at most 16.33 mW
     - workload at 1.0 GHz
   * - ``signoff/warp_engine_1g2.toml``, the 1.2 GHz part
     - ``func_1g2``, ``func``, ``shift``
     - the grade's locked limits, which are the block's; the grade's clock
       and port entries; ``period_ns`` at most 0.833; standard cells
       recorded without a bound
     - workload at 0.833 ns (``+period_ns=0.833``)

The grade's clock and port entries stand in ``signoff/warp_engine_grade.toml``
as shares of the period, and equal the table above. They are targets of
this release, so a miss is listed in ``signoff/pending`` under the grade's
configuration and never met by loosening an entry. The settings that follow
the implementation (port drivers and loads, shift and scan budgets,
crossings, inserted scan) stand in ``signoff/warp_engine_settings.toml``,
which every configuration of the block includes. The metal-only trial's
configuration times ``func_1g2`` as well.

The standard cells' power at 1.2 GHz has no bound of its own. At the same
activity per cycle it follows from the bound at 1.0 GHz, so a second bound
would add no check. The drop at 1.2 GHz counts the SRAMs at the locked 2 mW
each, which does not scale with the clock, beside the abstract's own power,
which does.

Where release 1.3 fails at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path-classes`` times a routed database in one mode, counts failing
endpoints by class, and gives the worst path of each class and the parts
of each input class's delay. On release 1.3's final database (run 023),
``func_1g2`` fails on 325 endpoints:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing at SS
     - Worst (ps)
     - Worst at 1.0 GHz (ps)
     - Worst path
   * - Register to register
     - 262 of 5,518
     - -134.7
     - +32.3
     - 13 RVT cells in the blend unit
   * - Refill in
     - 44 of 604
     - -70.3
     - +13.2
     - ``refill_data[56]``, an input buffer and two delay cells (334 ps)
   * - Feature bus in
     - 17 of 257
     - -61.3
     - +13.8
     - ``feature_in_data[167]``, an input buffer and one delay cell (184 ps)
   * - Feature bus out
     - 2 of 257
     - -24.9
     - +50.2
     - ``east_data[199]`` to its pin, 140 um of wire

Every other class passes. The SRAMs' read and write paths keep 535 and
154 ps, the clock gates 51 ps, the reset to the ready outputs 42 ps, and
hold passes in every class at FF.

The delay cells in front of the input registers are most of the input
classes' miss. ``refill_data[56]`` has 118 ps of hold to spare at FF and
272 ps at SS, with 131 ps of delay cells at FF: the path needs about a
sixth of that. The first round of the port hold step had sized each chain
with guesses of a third of the cells' real gain, and later rounds could
only add cells. Of the 61 input endpoints within 20 ps of failing, 29
carry such chains, and sized to their FF hold they would all pass with at
least 120 ps to spare. The other 32 are logic paths without delay cells
(``refill_addr`` to the banks' address registers, ``refill_valid`` to the
banks' address gates), with weak RVT drivers on 140 ps slews and at least
77 ps of hold at FF.

Changes
~~~~~~~

Each change is judged after the tree and at global route, with ``make
power-estimate`` on release 1.3's activity at 1.0 GHz, before any routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected gain
   * - The flow closes in ``func_1g2``: placement repair, the repairs after
       the tree and at global route, and the flavour recovery (60 ps of
       setup slack) all time the grade, so the recovery keeps LVT and
       SLVT where the grade needs them.
     - Register to register and the logic input paths pass at global
       route. Run 014 had +230 ps at 1.0 GHz before any recovery, +63 ps
       at the grade. Power rises by part of 1.3's 0.78 mW of recovery.
   * - Port hold chains sized on measured delays: the step after the
       tree starts from run 022's measured cell delays, where it had
       guessed a third of them, and aims 5 ps above the margin, for the
       hold that global route takes.
       At global route the port paths are hidden from the resizer's hold
       repair, which would put its cell at the pin, the delay cells are
       dont_touch while the resizer works, and at the end of the stage
       each chain is resized to the margin on the routed wires.
     - The refill and feature bus inputs pass with some 100 ps or more,
       since their chains carry 184 to 334 ps at SS; fewer and smaller
       delay cells, and less power in them.
   * - Wire values of the global-route estimate fitted to the extracted
       clock nets of run 022 (``set_layer_rc`` on M2 to M7, global route
       stage only). Global route counts clock nets about a quarter longer
       than the router draws them (short nets up to 39%), and the root
       nets' double spacing lowers their coupling, so the platform's
       values put 23% too much capacitance on the clock and the
       registers' clock 21 ps late.
     - The gap from global route to extraction falls from 25.9 ps to
       under 15 ps: re-estimating run 022's routed database with these
       values read the registers' mean insertion 0.2 ps from extraction
       and setup 2.7 ps from it, against 23.4 and 17.7 ps with the
       platform's values.
   * - SRAM pin edges held back in global route: over a strip from 1 um
       inside each SRAM's pin edge to the halo's outer edge, global route
       counts half of M5 as taken
       (``SRAM_PIN_EDGE_ADJUSTMENT``, ``SRAM_PIN_EDGE_LAYERS``), and
       detailed routing ends by its 24th iteration with its markers
       listed. Run 025's route kept two M6 shorts at bank 0's pin edge,
       between the bank's write data jogs and feature bus wires, and its
       global route had put 23% more M5 and 8% more M6 guides over that
       edge than run 022's. Half of M6 held back as well left overflow
       through four rounds of 30 extra iterations of global route, where
       the router began to drop the clock nets' rules, and that build was
       stopped (run 026): M6 is the only horizontal layer that crosses the
       SRAMs, and the west feature bus crosses bank 0 on it.
     - Detailed routing reaches no violations by about its tenth
       iteration, as release 1.3's did, and timing at global route stays
       within a few ps of run 025's (+6.7 ps setup at SS, +9.6 ps hold at
       FF), since the strips lie over the SRAMs and their halos, where no
       cell stands.
   * - Route repair: markers that detailed routing leaves at its end
       have their nets routed again with every other wire held, by the
       metal-only trial's route and splice steps (``route_repair.tcl``,
       ``ROUTE_REPAIR``), and the held nets are compared with the
       router's database. Any marker left after that fails the stage.
     - A routed database without markers even where the router stalls
       on a few, as run 025's did, at the cost of a few nets rerouted
       (some minutes); timing moves only on those nets, and the ECO after
       extraction sees them.

   * - Port hold margins for the edge registers' clock: the feature bus
       inputs (``EDGE_HOLD_PORTS``) get the smallest delay cell after the
       tree wherever they hold less than the margin and 22 ps
       (``EDGE_HOLD_DRIFT``), and at global route their chains are sized
       12 ps above the margin (``EDGE_HOLD_ROUTE_DRIFT``). In run 027 the
       feature bus registers at the west and east edges hang on long
       clock branches that both estimates read 15% to 18% low, so their
       capture clock came up to 14.3 ps later on extraction than the
       registers' mean; their port paths without a chain lost up to
       24.3 ps of hold at FF from the tree's estimate to extraction, the
       chained ones up to 13.2 ps from global route's. Every other port
       path lost at most 10.5 ps from global route's estimate and held
       +2.9 ps or more. The same 22 ps on every port (run 030, commit
       aeb26e4) put in 1,503 delay cells after the tree in place of 997,
       and the channel beside bank 1 could not place them; that build
       stopped there.
     - Every input holds at FF with a few ps to spare (run 027: -7.0 ps
       on ``feature_in_data[227]``, the worst input path). A few more
       delay cells after the tree (1,005 against 997 on run 027's tree),
       on ports with at least 137 ps of setup at SS, so input setup at
       1.2 GHz stays as it was; power up by about 0.01 mW.
   * - Slew repair before routing aims 25% under the limit
       (``SLEW_MARGIN``, 20% before; 30% in runs 030 and 031). Run 027's
       port hold rounds at the end of global route moved one 100 um net
       of a feature bus register from under 256 ps to 269 ps (5% more),
       and extraction read it at 321.9 ps against 320 ps (20% more than
       the estimate); the limit over both factors is 21% under 320 ps.
     - No slew over the limit at sign-off, the worst about 300 ps; some
       50 more repair buffers (53 pins read over 240 ps on run 027's
       global route), power up by a few hundredths of a mW.
   * - The ECO's hold rounds are judged by the hold missing under the
       margin, summed over the endpoints, and may not make the worst
       hold worse below zero. Judged by the worst endpoint alone, run
       027's ECO took back every hold round, since its worst endpoint was
       a port path with no cell it may slow.
     - Register and scan paths hold at least 6 ps at FF in every mode
       (run 027: one scan path into ``u_feature_pipe.east_data[46]`` at
       +4.24 ps, behind the same late clock branch).

   * - The global-route estimate keeps each net class at its own wire
       values (``route_rc.tcl``): every net is estimated with the values
       fitted to the clock nets, and then the signal nets of 2 fF and
       more (about 14 um, ``ROUTE_LONG_NET_CAP``) are read in again from
       an estimate with values fitted to run 027's extracted signal nets
       over 10 um. The short signal nets keep the clock values, which
       read them at 0.895 of extraction where the signal values read
       them 41% high.
     - On run 027's layout this estimate reads the registers' mean
       insertion 0.3 ps from extraction, as before, and register-to-register
       setup within 4.8 ps of it (mean of the worst 50 endpoints; worst
       -17.6 against -22.2 ps), against 30.1 ps. The gap from global
       route to extraction falls from 28.5 ps to under 10 ps, and the ECO
       to a few dozen cells. Global route's repair then sees the setup and
       slew that extraction finds, so it sizes and buffers more: power up
       by some 0.1 mW at 1.0 GHz.
   * - Measured before the next build (run 031, commit 5aa66b5): the
       estimate by net class made global route's first repair put in 84
       setup buffers and 25 hold buffers at the SRAM write pins (run
       027: 51 and 9); legalization moved the new cells 22 um on average
       (+6% of wire length), and the incremental route after that repair
       began dropping clock nets' rules for congestion and had not ended
       after 20 minutes. Release 1.4 therefore keeps one set of values
       (``ROUTE_LONG_NET_CAP`` empty), and the margins above allow for
       the estimate's known shift.
     - The gap from global route to extraction stays near run 027's
       28.5 ps, and the ECO near its 159 cells.

The long clock branches to the edge registers stay about 14% low in the
estimate (clock nets of 10 to 20 fF on run 027's layout); the port hold
margins above allow for them.

Measured on the first routed layout of release 1.4 (run 027, a scratch
build with the flow of commit a83fa72, not a release run):

.. list-table::
   :header-rows: 1

   * - Change
     - Expected
     - Measured
   * - the flow closes in ``func_1g2``
     - register to register and the logic inputs pass at global route
     - setup at 1.2 GHz passes at sign-off with +11.8 ps at SS; 995 SLVT
       cells (3.8%); 15.592 mW at 1.0 GHz, 0.18 mW above run 022
   * - port hold chains sized on measured delays
     - refill and feature bus inputs pass with some 100 ps
     - every input passes setup at 1.2 GHz; hold at FF fails by 7.0 ps on
       two feature bus inputs that have no chain, since extraction took
       some 12 ps of hold that global route had counted
   * - wire values fitted to the clock nets
     - gap under 15 ps
     - the clock reads within 0.3 ps of extraction, but the gap is
       28.5 ps: signal nets read 15% to 18% low, and register-to-register
       data 29.1 ps faster than on extraction
   * - SRAM pin edges, M5 held back
     - no violations by about the tenth iteration
     - no violations at the 12th iteration; M5 and M6 together overflowed
       global route (run 026)
   * - route repair
     - no marker left where the router stalls
     - not run inside a build; by hand on run 027's layout, one net at
       the clock rule's spacing kept 16 violations, and at its own rules
       came to none by the second iteration, so the repair now routes
       the nets at their own rules

Measured on release 1.4's latest build (run 032, a clean build of commit
56a8b9b, not a release):

.. list-table::
   :header-rows: 1

   * - Change
     - Expected
     - Measured
   * - port hold margins for the edge registers' clock
     - every input holds at FF with a few ps to spare; about 40 more
       delay cells
     - the feature bus inputs hold +7.4 ps or more at FF
       (``feature_in_data[227]`` +17.4 ps, -7.0 in run 027); 1,005 delay
       cells after the tree (run 027: 997). One refill-side port path
       without a chain misses by 1.85 ps, on cells made SLVT after the
       port hold step
   * - slew repair 25% under the limit
     - no slew over the limit at sign-off, the worst about 300 ps
     - run 027's miss is gone, but 22 pins read over the limit on
       extraction, the worst 331.7 ps, most of them loads of one 33-load
       net whose driver is the largest buffer; 67 slew buffers at global
       route (run 027: 38). Missed
   * - the ECO's hold rounds judged by the hold missing under the margin
     - register and scan paths hold at least 6 ps at FF
     - a hold round of 20 swaps stands (26.8 to 12.6 ps under the
       margin); ``make check-hold`` reads register and scan paths at +11.14
       and +11.24 ps at FF in every mode (run 027: +8.08 and +4.24)
   * - one set of wire values (the estimate by net class off)
     - the gap stays near 28.5 ps, the ECO near 159 cells
     - gap 30.8 ps (+6.5 to -24.3 ps), ECO 172 swaps
   * - power before routing
     - within 16.33 mW at 1.0 GHz
     - ``make power-estimate`` on run 027's activity: 15.013 mW after the
       tree, 15.113 mW after global route (run 027: 14.997 and 15.070);
       signoff 15.627 mW at 1.0 GHz and 18.588 mW at 1.2 GHz
