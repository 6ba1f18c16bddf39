Integration notes
=================

These notes are for the owner of the NPU cluster that instantiates the warp
engine. The chip carries four copies, one per cluster, each a flat hard
macro with its own GDS, LEF abstract, netlist, SPEF and Liberty views at the
slow (SS) and fast (FF) corners.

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
use M1 to M7. M8 and M9 carry the block's power mesh and its ``VDD`` and
``VSS`` pins; the cluster grid joins them from above.

Timing at the boundary
----------------------

All budgets count from the mean clock arrival at the block's registers, so
the cluster clock tree must deliver ``core_clk`` to the block's clock pin with
the latency given in the block's Liberty view.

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

Every input is assumed to be driven by a neighbour's port buffer
(``BUFx4_ASAP7_75t_R``), and every output to drive 4 fF, which is a port
buffer of about 0.6 fF plus up to 20 um of M4 or M5 wire. The minimum input
delay is 0 on every port, so the block holds its own hold margin at its
input registers.

``core_rst_n`` also gates ``flow_ready`` and ``refill_ready``
combinationally, so that no transfer completes at an edge that applies the
reset. It must come from a register of the cluster's reset synchronizer, early
in the cycle.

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
   with the sequence bit toggled. STATUS.next tile taken shows when the
   engine took the set.
5. To stop, clear enable and wait for STATUS.busy to fall before arming a
   new tile.

The engine does not order refill beats against accepted flow beats. A flow
beat accepted after a refill beat reads its data, but the DMA feeder must
not overwrite words that accepted beats still need.

Test
----

Scan has 16 chains, 15 on ``core_clk`` and one on ``cfg_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz on both clocks with
``scan_en`` high, which also opens every clock gate and holds the SRAMs'
chip enable and write enable low. The chains invert between flops, since
the kit's scan flop has an inverted output.

Power
-----

The static IR-drop bound of 3% of the supply is the block's own share, fed
at its M9 pins, with 2 mW assumed for each SRAM because the SRAM abstract
carries no power. The cluster grid's drop adds to it, so the cluster budget
must leave room for both.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/views``, each Liberty corner in a session of its own, and reads
them back against the block's ports:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``warp_engine.lef``
     - abstract with the signal pins on M4 to M7, ``VDD`` and ``VSS`` on M9,
       and M1 to M9 blocked over the whole outline
   * - ``warp_engine_ss.lib``, ``warp_engine_ff.lib``
     - timing models at SS and FF on the extracted parasitics, functional
       mode
   * - ``warp_engine.v``, ``warp_engine_pg.v``
     - netlist without taps and fillers, and with supply pins and every
       cell for LVS
   * - ``warp_engine.spef``
     - extracted parasitics of the final database
   * - ``warp_engine.sdc``
     - the functional constraints as the block was timed
   * - ``final.gds`` (in ``build/flow/results``)
     - the layout; the SRAMs are abstracts without layout

The models are written without the input driving cell, which the model
writer would otherwise count into every arc. They carry the block's own
derates (5% on cells and wires, 10% on the SRAMs), so a cluster that
derates its own cells should not derate the block's arcs again. In the
models, ``VDD`` and ``VSS`` appear as plain pins, and the area is the cell
area, not the outline. The scan shift mode has no model, and the SDC names
internal register clock pins, so it serves only with this netlist.
