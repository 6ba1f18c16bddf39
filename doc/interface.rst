Warp engine interface
=====================

Every port is on ``core_clk`` unless the table says otherwise. Each
interface is valid/ready: a transfer happens at a rising edge of its clock
where both valid and ready are high. Every output is defined in every cycle
after reset. The engine reads an input's valid and data only at the edge of
a transfer, so a source may lower valid or change its data while it waits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     - north
     - configuration clock, 100 MHz, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronous reset of the core domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - synchronous reset of the configuration domain, active low
   * - ``flow_valid``
     - in
     - 1
     - west
     - flow beat offered
   * - ``flow_data``
     - in
     - 72
     - west
     - forward x [15:0], forward y [31:16], backward x [47:32], backward y [63:48], weight m [71:64]
   * - ``flow_ready``
     - out
     - 1
     - west
     - flow beat taken at this edge if valid
   * - ``refill_valid``
     - in
     - 1
     - north
     - refill beat offered
   * - ``refill_addr``
     - in
     - 8
     - north
     - word address {frame, row block, column block}
   * - ``refill_data``
     - in
     - 512
     - north
     - one 64-bit word per bank, bank b in [64b+63:64b]
   * - ``refill_ready``
     - out
     - 1
     - north
     - refill beat taken at this edge if valid
   * - ``sample_valid``
     - out
     - 1
     - east
     - blended sample offered
   * - ``sample_data``
     - out
     - 16
     - east
     - blended sample, unsigned
   * - ``sample_ready``
     - in
     - 1
     - east
     - sink takes the sample at this edge if valid
   * - ``feature_in_valid``
     - in
     - 1
     - west
     - feature bus pass-through in
   * - ``feature_in_data``
     - in
     - 256
     - west
     - feature bus pass-through in
   * - ``feature_out_valid``
     - out
     - 1
     - east
     - ``feature_in_valid`` two cycles later
   * - ``feature_out_data``
     - out
     - 256
     - east
     - ``feature_in_data`` two cycles later
   * - ``csr_req``
     - in
     - 1
     - north
     - register request (``cfg_clk``)
   * - ``csr_write``
     - in
     - 1
     - north
     - 1 for a write (``cfg_clk``)
   * - ``csr_addr``
     - in
     - 4
     - north
     - register address (``cfg_clk``)
   * - ``csr_wdata``
     - in
     - 32
     - north
     - write data (``cfg_clk``)
   * - ``csr_ack``
     - out
     - 1
     - north
     - access done (``cfg_clk``)
   * - ``csr_rdata``
     - out
     - 32
     - north
     - read data, valid while ``csr_ack`` is high (``cfg_clk``)
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs (0 in the RTL; the chains are stitched in the netlist)

The south edge has no pins.

Outputs between transfers
-------------------------

* ``sample_data`` is 0 after a core reset and holds the last sample offered
  while ``sample_valid`` is low.
* ``csr_rdata`` is 0 after a configuration reset. It is loaded when
  ``csr_ack`` rises, with the read data for a read and 0 for a write, and
  holds until the next acknowledge.
* ``flow_ready`` and ``refill_ready`` are 0 in every cycle in which their
  domain's reset input is low.
* Once ``sample_valid`` is high it stays high, with ``sample_data`` stable,
  until the sample is taken, unless a core reset intervenes.
* ``feature_out_valid`` and ``feature_out_data`` equal ``feature_in_valid``
  and ``feature_in_data`` two cycles earlier, in every cycle, whatever the
  resets do. They are unknown only in the first two cycles after power-up.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
``csr_ack`` rises when the access is done, then ``csr_req`` falls and
``csr_ack`` falls. The address, write flag and data must stay stable while
``csr_req`` is high. The registers live in the core domain, and one access
takes about 6 to 8 configuration cycles.

The configuration side starts a new request only when its own request level
and the returned acknowledge are both low. A request that is still high when
``csr_ack`` has fallen starts a new access.

.. list-table:: Registers (32 bits, address ``csr_addr``)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - CONTROL
     - [0] enable, [1] queue, [2] sequence, [3] full forward (release 1.2)
     - RW
     - 0
     - see below
   * - 1
     - WINDOW_ORIGIN
     - [11:0] x, [27:16] y
     - RW
     - 0
     - frame position of window sample (0, 0), for the next tile
   * - 2
     - TILE_ORIGIN
     - [11:0] x, [27:16] y
     - RW
     - 0
     - frame position of the tile's first output pixel, for the next tile
   * - 3
     - TILE_SIZE
     - [5:0] width - 1, [21:16] height - 1
     - RW
     - 0
     - tile of 1 to 64 by 1 to 64 pixels, for the next tile
   * - 4
     - STATUS
     - [0] busy, [1] tile done, [2] next tile taken, [3] flow clamped, [4] tap clamped
     - RO, W1C on [4:1]
     - 0
     - see below
   * - 5
     - SAMPLE_COUNT
     - [31:0]
     - RO
     - 0
     - samples sent since enable last rose, wrapping

Addresses 6 to 15 read 0 and ignore writes. Bits not listed read 0.

CONTROL. A write sets enable from bit 0. A write with bits 0 and 1 set arms
the staged WINDOW_ORIGIN, TILE_ORIGIN and TILE_SIZE if its bit 2 differs from
the sequence bit of the last armed set, and that sequence bit then becomes
bit 2. A write with bit 0 clear discards any armed set. A read returns enable
in bit 0, 1 in bit 1 while a set is armed and not yet taken, and the sequence
bit of the last armed set in bit 2. After a core reset the last sequence bit
is 0, so the first arm uses sequence 1.

From release 1.2, every CONTROL write also sets full forward from bit 3, and
a CONTROL read returns it in bit 3. While it is 1, a flow beat with weight
255 gives the forward result exactly, as if the weight were 256. While it
is 0, and in release 1.1, which reads 0 in bit 3 and ignores a write of it,
weight 255 blends 1/256 of the backward result. A core reset clears it. No
other address returns it.

STATUS. busy is high while the engine holds a tile, the input register holds
a beat, or any accepted beat has not yet delivered its sample. tile done is set when the sample of a tile's
last beat leaves; a tile cut short by clearing enable never sets it. next tile taken is set when the engine takes an armed set.
flow clamped and tap clamped are set as the specification describes. Writing
1 to bits 1 to 4 clears them; a set in the same cycle wins.

Flow port
---------

``flow_ready`` is high only when the core is out of reset, enable is set, a
tile is active with beats left, and the input register will be free at the
next edge. An always-valid stream is accepted every second cycle.

Refill port
-----------

``refill_ready`` is high whenever the core is out of reset and the refill
register will be free at the next edge, whether or not the engine is
enabled, including the first cycle after a core reset ends.

After an accepted beat, ``refill_ready`` is low for up to 4 cycles while
flow beats issue, and stays high when none issue, so an idle engine takes a
refill beat every cycle. When both ports offer a beat every cycle, each
refill takes one issue slot and flow beats take the slots between, about
two beats (four footprints) for each refill.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Refill beat and footprint reads in the same cycles
     - The refill takes the next issue slot that does not fall between a
       beat's two footprints. A flow beat accepted at the same edge as a
       refill beat, or later, reads that refill's data in both footprints.
   * - Refill to words that accepted beats still need
     - The order is free: such a beat may read the old or the new word.
       Software must not overwrite words that accepted beats still need.
   * - Register writes while enabled
     - WINDOW_ORIGIN, TILE_ORIGIN and TILE_SIZE are staging registers and
       change only what the next taken set holds. A running tile and accepted
       beats are never moved.
   * - Arm while a set is already armed
     - The staged values at the time the engine takes the set are used; the
       armed flag stays set until then.
   * - Arm write at the edge where the engine takes the armed set
     - The write wins. The set stays armed, and the staged values run again
       as a further tile. Software writes the next set only after CONTROL
       bit 1 reads 0.
   * - CONTROL write of full forward while beats are in flight (release 1.2)
     - A beat accepted after the core edge that performs the write uses
       the new value. The order is free for a beat already accepted at
       that edge: its sample may use the old or the new value. Software
       that needs one value for a whole tile writes the bit while the
       engine is idle (STATUS.busy low).
   * - Enable rises at the edge where a sample leaves
     - SAMPLE_COUNT clears, and that sample is not counted.
   * - Enable falls in mid-tile
     - Flow acceptance stops from the core edge that performs the write,
       accepted beats drain and deliver their samples,
       the rest of the tile and any armed set are discarded; busy falls after
       the drain. The next beat accepted after enable rises again, or after
       a core reset, is pixel 0 of the next taken set, so the flow source
       must drop the rest of the cut tile.
   * - Sink holds ``sample_ready`` low
     - Samples queue in the output FIFO; when the credits run out the input
       register keeps its beat and ``flow_ready`` stays low. No sample is
       lost or reordered.
   * - Armed set at a tile boundary with the sink stalled
     - The next tile is taken only after the current tile's last beat is
       accepted, so waiting beats keep their positions.
   * - Core reset alone in mid-traffic
     - Every accepted beat not yet delivered is dropped, the output FIFO is
       emptied, the cache contents stay as they are, the registers return to
       their reset values and enable is 0. A refill beat already accepted
       is still written to the cache. No flow or refill transfer
       completes at an edge where ``core_rst_n`` is low. Full forward
       (release 1.2) returns to 0. A sample offered in
       the cycle before the reset edge is delivered if ``sample_ready`` is
       high at that edge. The feature bus is unaffected.
   * - Core reset during a register access
     - The core performs no access and raises no acknowledge while in reset.
       A request that arrives during the reset is served once after it ends.
       An acknowledge already raised stays until the request falls, so an
       access is never repeated and no second acknowledge is raised. The
       core takes no request in its first two cycles after the reset, nor
       while its two-flop copy of ``cfg_rst_n`` shows the configuration
       reset asserted, from the second core edge after ``cfg_rst_n`` falls
       to the second after it rises. A request level that reaches the core
       within two core cycles of the configuration reset's assertion may
       still be taken.
   * - Configuration reset alone
     - Clears the request level, ``csr_ack`` and ``csr_rdata``. The core
       domain and its registers are unaffected. A request held through the
       reset starts again once the returned acknowledge is low; a repeated
       CONTROL write arms nothing because its sequence bit matches. This
       includes a configuration reset during a core reset, where the request
       is performed once after the core reset ends and answered with its
       own data.
   * - Access in the first cycle after a reset ends
     - A refill beat offered in the first cycle after a core reset is taken
       at the next edge. A register request raised in the first cycle after a
       configuration reset starts and is served, but its request level rises
       two ``cfg_clk`` cycles later than between resets, at the third
       ``cfg_clk`` edge after the reset's release at the earliest.
