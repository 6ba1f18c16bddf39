Run 001: first synthesis
========================

The first synthesis of the complete RTL, with four row lanes, at the slow
corner (SS, 0.63 V, 100 C). We ran ``make synth``, which calls
OpenROAD-flow-scripts from its own installation with the work area in
``build/flow``. The netlist was then timed in OpenSTA with the functional
constraints, ideal clocks and no wire load, and held to the constraint rules
by ``signoff run signoff/warp_engine.toml --early build/flow/results/1_synth.v``.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - the flow's default is the fast corner
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - flops, buffers and ties come from the first (LVT), and the clock gate
       wrapper uses the RVT cell
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock map (FAx1, HAxp5) gives slow adder chains on ASAP7
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - the logic is mapped once, by the flow's own ABC pass for delay at
       1000 ps
   * - ``ABC_AREA``
     - 0
     - the speed script already leaves 74 ps at the worst port and 236 ps
       inside, so the area script was not tried
   * - ``DONT_USE_CELLS``
     - stock list plus ``DFFHQx4_ASAP7*``
     - every flop must be a DFFHQN, which has a scan twin (SDFH); given on
       make's command line because the platform overwrites it
   * - ``NUM_CORES``
     - 4
     - fixed thread count

Cells and flops
---------------

From ``synth_stat.txt``::

      24375 8.78E+03 cells
       3442    1E+03   DFFHQNx1_ASAP7_75t_L
         77   21.331   ICGx2_ASAP7_75t_R
          8  5.5E+03   fakeram_256x64
   Chip area for module '\warp_engine': 8777.692420

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
     - Plan
   * - Standard cells
     - 24,367
     - 3,274
     - 25,000 to 40,000
   * - Flops (all DFFHQNx1, LVT)
     - 3,442
     - 1,004
     - about 3,600
   * - Clock gates (ICGx2, RVT)
     - 77
     - 21
     -
   * - Buffers
     - 1,486
     - 111
     -
   * - Inverters
     - 2,796
     - 123
     -
   * - SRAMs (fakeram_256x64)
     - 8
     - 5,504
     - 8
   * - Total
     - 24,375
     - 8,778
     -

Without buffers and ties the netlist holds 22,880 cells. By count, 68% of the
standard cells are RVT, 16% LVT and 16% SLVT, against the limit of 28% SLVT.
The flops fall by unit as the plan expects: 1,091 in the bank ports and read
registers, 514 in the feature bus, 489 in the row lanes, 256 in the gather
crossbar and 149 in the vertical pass. No flop has an asynchronous reset, so
the scan step can swap every one for an SDFH.

A second synthesis that kept the hierarchy was run only to count cells by
unit. It gave 29,213 cells, and the gather crossbar held 7,907 of them against
the 3,500 of the plan. The row lanes held 9,720 against 8,000. Flat synthesis
merges logic across units, so these figures are only a guide.

Timing
------

The worst setup slack is 73.8 ps, on the path from ``core_rst_n`` through the
reset gate to ``refill_ready``. The worst path inside the block has 235.9 ps
of slack, from ``core_rst_n`` into the tile position counter.

.. list-table:: Worst setup path per unit (SS, ideal clocks, no wires)
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Start, end
     - Depth
   * - Reset to ready outputs
     - 73.8
     - ``core_rst_n`` to ``refill_ready``
     - 3 cells
   * - Tile control
     - 235.9
     - ``core_rst_n`` to ``u_tile_control.position_y[11]``
     - 11 cells
   * - Bank ports
     - 243.6
     - ``refill_valid`` to ``gen_bank[0].u_bank_port.address[6]``
     - 6 cells
   * - Flow input
     - 305.3
     - ``flow_valid`` to ``u_flow_input.ready_register``
     - 6 cells
   * - Issue control
     - 316.6
     - ``sample_ready`` to ``u_issue_control.credits[2]``
     - 7 cells
   * - Output FIFO
     - 325.3
     - ``sample_ready`` to ``u_output_fifo.sample_data[10]``
     - 7 cells
   * - Row lanes, products
     - 353.5
     - crossbar ``sample[6]`` to ``lanes[2].u_lane.product_sum[13]``
     - 12 cells (Booth select, XNOR and MAJ stages)
   * - Blend
     - 370.6
     - ``u_blend.two_reg[0]`` to ``u_blend.blend_sum[11]``
     - 12 cells
   * - Vertical pass
     - 372.2
     - ``u_vertical.u_coefficients.two_reg[1]`` to ``u_vertical.product_sum[29]``
     - 14 cells
   * - Row lanes, carry-propagate add
     - 373.4
     - ``product_carry[3]`` to ``lane_sum_reg[21]``
     - 13 cells
   * - Coordinate unit
     - 388.6
     - ``u_issue_control.backward_next`` to ``u_coordinate_unit.first_x[13]``
     - 14 cells
   * - Gather crossbar
     - 514.0
     - ``u_footprint_sideband.footprint_row_class[1]`` to ``rows[0].columns[0].sample[3]``
     - 8 cells
   * - SRAM read
     - 714.6
     - ``gen_bank[0]`` SRAM to ``read_word[0]``
     - SRAM, then the flop
   * - Register port crossings
     - 890.0
     - ``request_level`` to ``u_request_sync.stage1`` (1000 ps bound)
     - 1 cell

The reset path that binds the ready outputs lies between two pins. The
input delay of ``core_rst_n`` (300 ps) and the output budget of
``refill_ready`` (500 ps) leave 170 ps for the reset buffer, the gate and the
wire, and ``flow_ready`` on the west edge has 220 ps. The pin of
``core_rst_n`` is best placed near the north-west corner.

Hold misses 14.5 ps at the 878 flops that ports feed directly, because the
port budgets allow a minimum delay of 0 and the clocks are still ideal. The
hold repair of the physical flow covers them.

Constraint checks
-----------------

The early run passed::

   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 53 s
   PASS  sdc          21 of 21 items passed, 54 s
   SIGNOFF PARTIAL warp_engine (not signed off): 4 passed; not applicable: placement

The crossings check, run on the synthesized database in place of the final
one, found the two synchronized levels and 61 qualified bits, and no unlisted
crossing in either mode.

Not checked
-----------

No wire load, placement or clock tree was applied, so the slacks above are
optimistic. The scan ports are still unconnected here, so the structure check
reports the scan outputs as constant and the scan inputs as unread until the
chains are stitched. In the shift mode, OpenSTA leaves the registers behind a
clock gate untimed while ``scan_en`` is held at 1, so our own timing of that
mode covers only the ungated flops. The fast corner was not timed.
