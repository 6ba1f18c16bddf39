Verification
============

The machine's ``signoff`` command judges the bench, coverage, mutants,
netlists, timing, layout and decks. The project's own short checks cover
what it does not measure. Each was run once on a bad input and seen to fail.
``make signoff`` runs them after the whole signoff run, on the final
database where they read a layout, and fails if any of them fails.

Bench
-----

``tb/warp_engine_tb.sv`` was written from this specification, not from the
RTL. It keeps its own model of the arithmetic, of the cache (updated from
the refill beats it sees accepted) and of the registers, and checks every
output in every cycle after reset, except ``scan_out``, which the netlist's
chains drive. The workload is also compared bit for bit with the case files
that the reference model writes (``model/warp_model.py cases``).

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - four 32x32 tiles, each armed while the one before runs, a refill beat
       every 32 cycles, source always valid and sink always ready;
       ``FIGURE footprints_per_cycle``; the activity for power
   * - ``test=latency``
     - back-to-back stream without refill over eight tiles including 1x1
       and 64x1; ``FIGURE latency_cycles``
   * - ``test=stress +seed=1``, ``+seed=2``
     - random tiles, random flow valid and sink ready, refills that hit
       words in use, register reads and writes in the background
   * - ``test=edges``
     - a 64x64 tile over the whole window, taps beyond all four sides,
       flows at and beyond +/-224, window and tile far apart, odd tile sizes
   * - ``test=registers``
     - every register and field, reserved addresses, W1C bits, the sequence
       bit, SAMPLE_COUNT, a tile's last beat at every FIFO position
   * - ``test=collide``
     - refill beats at every phase of a beat's footprint pair, and bursts
   * - ``test=core_reset``
     - 57 core resets of 1 to 20 cycles against flow, refill and register
       traffic, with a refill offered through each reset
   * - ``test=cfg_reset``
     - 33 configuration resets with the request held or dropped, a request
       in the first cycle after the reset, an arming write held through it
   * - ``test=tile_stall``
     - the sink stalled across a tile boundary with the next tile armed, at
       12 stall points
   * - ``test=enable_clear``
     - enable cleared in mid-tile, with and without an armed set, then new
       origins

The runs together take about 3 s of simulation. On the default draw the
bench catches 30 of 30 mutants and 20 of 20 in control logic. Four mutants
of other draws cannot change any output and were not caught: a zero Booth
digit with its negate bit set, in the coefficient encoder and in the blend's
backward row; a bank read enable reset to 1, which adds only idle reads; and
the clock of the register port's command capture inverted, which moves it
half a cycle inside an asynchronous crossing. A core that cleared its
acknowledge level on a core reset would repeat only the core's side of an
access, which no port shows (design review DR-5).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - Reference model against hand-worked values
     - ``python3 model/warp_model.py selftest``
     - the worked example's integer position changed from 22 to 23
   * - Committed cases equal the model's output
     - ``make model-check``
     - one sample of ``tests/cases/workload_expect.hex`` changed
   * - Four-state reset simulation (Icarus): no control output unknown
       after reset
     - ``make reset-xcheck``
     - a copy of the RTL without the reset of ``csr_ack``
   * - Scan shift through every chain of the netlist
     - ``make scan-shift``
     - a netlist with the scan inputs of two flops on different chains
       swapped; one with a chain cut; one with chain 15 ending on a
       synchronizer's first stage
   * - Floorplan and scan targets on the placed database: the outline
       fixed at RTL freeze, utilization, halos, pin edges and layers,
       macro orientation and place, routing layers, SLVT share, scan flops
       and chains
     - ``make check``
     - an SRAM rotated to R180; a wire on M8 on a signal net; the SLVT
       limit set to 20%; the die widened by 2.16 um and raised by 1.08 um
   * - Hand-off views read back: LEF and both Liberty models against the
       block's ports, pin directions and clocks, every fast clock-to-output
       below the slow one
     - ``make check-views``
     - a truncated SS model (``STA-1866``); ``sample_valid`` taken out of
       the LEF and the FF model; a model script that writes nothing
   * - The ECO changes cells only between flavours of one cell
     - ECO stage (``flow/scripts/eco.tcl``)
     - repair_timing's own swaps, which turned a BUFx2 into a BUFx3 and an
       HB4xp67 delay cell into a BUFx4 (run 008)
   * - A constraint that matches nothing
     - every stage (``flow/scripts/load.tcl``)
     - a misspelled port in the SDC
   * - An unconnected supply pin
     - power grid stage
     - a copy of the stage that disconnects one SRAM's VSS pin after
       ``global_connect``
   * - An unconstrained endpoint after global placement
     - global placement stage
     - the SDC without the output delays of the sample port (17 endpoints)
   * - Offered sample held until taken (bench)
     - every bench run
     - an output FIFO whose head drops ``sample_valid`` when the sink waits
