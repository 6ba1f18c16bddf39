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

A second bench of the same top, ``tests/csr_reset/csr_reset_tb.sv``,
raises a register write during a core reset, then asserts the
configuration reset and stops ``cfg_clk`` while the core leaves its reset
and runs 30 to 60 cycles. The core must not take the request while the
configuration reset is asserted, so the register reads its reset value
afterwards, and a normal write then passes. Six cases cover two values
and three points of the reset. Signoff counts it for coverage and
mutants (``[[extra_bench]]``) but not at a release. It was added because
the locked bench let a mutant of the core's copy of ``cfg_rst_n`` survive
(its second stage stuck at 1, run 041), which this bench catches; it
printed BENCH FAIL on a copy of the RTL with that mutant.

The runs together take about 3 s of simulation. On the default draw the
benches catch 30 of 30 mutants and 20 of 20 in control logic (the second
bench catches the one of the 30 that the locked bench misses). Four mutants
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
       after reset, with both resets released together and with the core
       reset released before ``cfg_clk`` starts, after which every
       register reads 0 over the port
     - ``make reset-xcheck``
     - a copy of the RTL without the reset of ``csr_ack``; release 1.3's
       RTL, whose core side takes the configuration side's power-up state
       for a request (the second run reads CONTROL as 0000000X)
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
   * - Spare cells on the placed and the final database: groups complete,
       LVT, fixed, dont_touch on combinational spares and ties only, inputs
       on their group's ties, spare flops on the ungated core clock and in
       a ``core_clk`` chain; SLVT share over all cells and without spares
     - ``make check``, ``make check-final``
     - scratch databases with one spare removed, one unfixed, one
       dont_touch cleared and one set on a spare flop (4 failures); one with
       group 5 removed; one with 420 cells moved to SLVT (28.3% without the
       spares, 27.7% with them)
   * - Hold by endpoint class on signoff's layout: register-to-register and
       scan paths at least 6 ps in both modes at SS, TT and FF, and each
       session's worst equal to signoff's
     - ``make check-hold``
     - the bound raised to 50 ps (run 009's output); a signoff folder
       without ``FF.spef``; run 009 itself, whose scan paths read +4.34 ps
       at FF
   * - The detailed route stage finds SRAMs for its route guard
     - detailed route stage (``flow/scripts/sram_route_guard.tcl``)
     - a block with only the technology LEF
   * - The metal-only trial leaves every other net's wiring as it was
     - ``make eco-trial`` (``flow/scripts/eco_wires.py compare``)
     - a DEF with one coordinate of another net moved; the trial's
       ``[frozen]`` check failed on a copy with a filler and its
       neighbour swapped

Release 1.2
-----------

The bench, model and RTL of release 1.2 (commit 9db1134) are the patched
copy (``eco/full_forward.patch``), on which that commit's CI runs lock, design, bench,
coverage and mutants with ``signoff/warp_engine_eco.toml``, the model's
self-test and the four-state reset check. The patch adds one bench run and
teaches the bench's own model the full forward bit: a weight of 255 gives
F while the bit is set, CONTROL returns the bit in bit 3 and no other
address does, every CONTROL write loads it from write data bit 3 and a core
reset clears it. A beat in flight at a CONTROL write that changes the bit
may blend with either value. The window runs from the request of the write
to the cycle where ``csr_ack`` is seen, since the acknowledge rises only
after the core edge that performs the write, and later beats take only
the new value.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=full_forward``
     - weight 255 with the bit at 0 and at 1 on ten flat windows (forward
       and backward results from 0 to 65535, for example 65535 against 0
       and 1000 against 3000) and on three mixed ones; weights 254 and 0
       with the bit set; with the bit set, every address 0 to 15 read and
       checked in full against the model, and writes to addresses 1 to 15
       that must leave the bit alone; CONTROL read with the bit clear; 24
       writes of the bit while beats are in flight; 9 core resets alone in
       mid-traffic with the bit set, each followed by a CONTROL write or
       read whose request rises in the first cycle after the reset

The twelve runs pass on the patched RTL and, in ``signoff``'s gate-level
simulation, on the resynthesised and the edited netlists. The run was seen
to fail on a copy of the patched RTL with each of these faults: the
read-back decode lost (STATUS read 0xe for 0x6, which no other run sees);
the mask ignoring the weight; the bit not cleared by the core reset; the
bit written by any address; the mask on the wrong digit; the decode
comparing with 254; the read-back in bit 4; the write taken from data bit
2; the mask on only one of the digit flags; the blend seeing the bit 200
cycles late; and the blend seeing it only on an arming write, which only
the writes in mid-traffic catch.

.. list-table:: Own checks of release 1.2
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - The rebuilt release 1.1 equals the released one: GDS SHA-256 and
       the fingerprint of every instance
     - ``make eco-base-check``, before the change in ``make signoff``;
       the ``moved_base_cell`` fault of ``signoff/warp_engine_eco.toml``
     - the fingerprint with one inverter moved by a site; the record with
       one digit of the checksum changed
   * - The edit touches only the patch's pins and free spares, and moves,
       resizes or removes no cell
     - ``flow/scripts/eco_full_forward.tcl``
     - a copy of the script that moves one inverter; the script run again
       on the edited database (the spares are no longer free)
   * - No marker of the router's rule check on a changed net
     - ``flow/scripts/eco_route_check.tcl`` in ``make eco-layout``
     - run 017's first routing, with eight corner-spacing markers
   * - Spares on the edited database: the used ones listed, every other
       input on its group's ties
     - ``make eco-check-final``
     - the list of used spares without ``spare_g14_aoi22_0``; no list
   * - The manifest's spare table gives each spare's use, and a spare is
       wired exactly when the table says so
     - ``make eco-check-views``
     - a manifest that calls ``spare_g14_oai22_0`` free

Release 1.3
-----------

Release 1.3 folds release 1.2's change into the RTL, the model and the
design description, and the bench is release 1.2's patched bench
unchanged, with its twelve runs. Release 1.3 changes no RTL beyond the
fold, so every run keeps covering what it covered in release 1.2, and the
feature bus, whose data follows the input in every cycle, is still checked
at every edge. CI runs lock, design, bench, coverage and mutants on the
source itself, with the model's self-test and the four-state reset check.
On the folded source the bench passes all twelve runs, coverage is 421 of
421 lines and 165 of 165 branches, and the mutants are caught 30 of 30 and
20 of 20.

The folded read-back of CONTROL bit 3 keeps the patch's separate OR term in
front of ``read_data[3]``. Moving the bit into the register mux's CONTROL
case was proved equal on every output, but synthesis then gave 28.9% SLVT
cells at global placement against the limit of 28% (25.7% with the
separate term).

Release 1.3 adds three checks of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Seen to fail on
   * - The abstract's pins (name, direction, use, layer and shapes) and
       size equal release 1.2's, listed in ``eco/release_1.2_pins.txt``
     - ``make check-pins`` in ``make signoff``, ``scripts/lef_pins.py``
     - release 1.2's abstract with ``refill_data[224]`` moved 24 nm east
       (``make check-pins-fault``, and the release fault ``moved_pin``)
   * - The power split adds up to signoff's standard-cell power, and every
       cell has a class and a unit
     - ``make power-split``, ``scripts/power_split.py``
     - four broken copies of run 018's sign-off output: no activity, an
       instance unknown to the database, a power table that does not sum
       to ``report.json``, a cell without a unit (``make
       power-split-fault``)
   * - The standard cells' power on the workload at TT within the bound
       of the specification
     - signoff's goal ``standard_cell_power_mw``
     - release 1.1's layout of run 018 with this configuration (power,
       layout and goals only): ``fail standard_cell_power_mw: 18.146 (at
       most 16.33)``

Release 1.4
-----------

Release 1.4 changes no RTL, model, bench or case file: the RTL is that of
commit e8bce56 and the locked bench passes unchanged, so every run covers
what it covered in release 1.3. The netlist is also release 1.3's, since
synthesis still maps for 1.0 GHz (``constraints/synth.sdc``); apart from
the source paths in its attributes a fresh synthesis equals run 022's.
What is new is the grade's mode, so the checks that read a mode's
constraints or views cover ``func_1g2`` beside ``func``:

.. list-table::
   :header-rows: 1

   * - Check
     - What it now covers
   * - ``make check-views``
     - the ``func_1g2`` models at SS and FF: pins, area, supplies, and the
       fast clock-to-output under the slow one
   * - ``make check-model``
     - the ``func_1g2`` models against flat timing at 0.833 ns
   * - ``make check-sdc``
     - the delivered ``func_1g2`` constraints at SS and FF against the
       worst slacks of the grade's signoff run
   * - ``make check-hold``
     - hold by endpoint class in ``func_1g2`` at SS, TT and FF
   * - CI
     - signoff's lock check and ``--early`` on the grade's configuration
       as well

``make path-classes`` counts failing endpoints by class and splits the
input classes' delay. It is a measurement, not a check: it fails only when
OpenROAD or its reports fail.

Hand-off views
--------------

``make views RUN=label`` writes every view of the routed block into
``build/flow/views``, the folder that goes to the cluster, and
``MANIFEST.json`` beside them. The manifest gives each file's SHA-256, the
commit (``git rev-parse HEAD``, with ``-dirty`` when the working tree has
changes), the run label (``unrecorded`` unless the command line gives one)
and the corner and mode of each timing view. The GDS is a copy of
``final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
   * - ``warp_engine.gds``, ``warp_engine.lef``
     - none
   * - ``warp_engine.v``, ``warp_engine_pg.v``
     - none
   * - ``warp_engine.spef``
     - both corners (the kit has one set of extraction rules)
   * - ``warp_engine_ss.lib``, ``warp_engine_ss.sdc``
     - SS (0.63 V, 100 C), functional
   * - ``warp_engine_ff.lib``, ``warp_engine_ff.sdc``
     - FF (0.77 V, 0 C), functional
   * - ``warp_engine_shift_ss.lib``, ``warp_engine_shift_ss.sdc``
     - SS, scan shift at 100 MHz
   * - ``warp_engine_shift_ff.lib``, ``warp_engine_shift_ff.sdc``
     - FF, scan shift at 100 MHz

Each model and its SDC come from one OpenROAD session with one corner
loaded, as signoff times them, so the port budgets in the SDC count from
the same register that signoff chooses at that corner. The model's area is
the outline (171.180 x 85.590 um, 14,651.296 um2), and ``VDD`` and ``VSS``
are ``pg_pin`` entries with a ``voltage_map`` at the voltage of the kit's
libraries for that corner. Three settings of the model session are not
obvious. The outputs are unloaded while the model is written, because
``write_timing_model`` adds each table load to the load already on the
port (with the SDC's 4 fF in place every output table was 4 fF off). Each
input keeps, as an input transition, the slew that its BUFx4 driver gave
it, since the driver itself must come off the inputs. And the setup arc
of an input port to a clock whose paths only a ``set_max_delay
-ignore_clock_latency`` bounds (``cfg_rst_n`` to ``core_clk``) is written
again as the data delay from the port plus the register's setup time:
``write_timing_model`` subtracts the register's clock arrival from every
setup arc, and a bound without clock latency must not. On run 040's
routed database the functional models with the arc as the writer gives
it read 242.8 ps (SS) and 134.4 ps (FF) more slack at ``cfg_rst_n`` than
flat timing (``make check-model`` failed on them); with the arc written
again they read 8.5 ps (SS) and 4.3 ps (FF) less. The model session
stops if a check other than the bound times such a path, or if the arc
is not found once as a scalar.

Checks of the views
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - Abstract, models and GDS read back against the final database:
       pins, directions and clocks of all four models, model area equal to
       the outline, supplies as ``pg_pin`` at the kit's voltage, and every
       pin shape and label of the GDS equal to the database's and the
       abstract's in name, layer and rectangle, and the manifest's spare table equal to the placed spares entry by
       entry
     - ``make check-views``
     - a manifest whose spare table had a place, a group or a cell edited,
       one entry removed or the whole table removed, and a block without
       spares (run 010); the run 009 models of the earlier script (area 9,254.898 um2,
       ``VDD`` and ``VSS`` signal pins); a GDS with the ``sample_valid``
       label renamed, one ``flow_data[0]`` shape moved by 2 nm and the
       ``refill_valid`` shape removed
   * - Each model against the flat netlist and SPEF, per port, in the
       boundary context
     - ``make check-model``
     - the SS model without the clock-to-output arc of ``sample_valid``
       (also a listed fault), with 20 ps added to one setup arc of
       ``flow_valid``, and without the pin ``sample_ready``
   * - The delivered netlist, SPEF and functional SDC in a plain OpenSTA
       session give signoff's worst setup and hold slack within 1 ps
     - ``make check-sdc``
     - an SS SDC with 2 ps more input delay on ``refill_data[112]``

``make signoff`` runs ``check-model`` and ``check-sdc`` after the signoff
run, whose report gives the figures for ``check-sdc``. Neither builds
anything, and a missing view or report fails them.

Model accuracy
~~~~~~~~~~~~~~

For each model, ``scripts/check_model.tcl`` times the block twice in plain
OpenSTA at the model's corner: once flat, from ``warp_engine.v``, the SPEF
and the SDC of that corner and mode, and once as one instance of the model
on a top level with the same ports. Both sessions have the same clocks,
uncertainty, case analysis, BUFx4 drivers on the inputs, 4 fF on the
outputs and port budgets. The SDC's budgets count from a register's clock
pin, which the model does not have. The flat session therefore adds that
register's clock arrival to each budget, and both sessions read the same
numbers. The check compares, per port, the worst setup and hold slack of
each input and the late and early slack of each output. A port that exists
or is timed on one side only fails.

``write_timing_model`` runs the same delay calculation as the flat session,
so the two can differ only where their set-ups differ:

- Derates. The writer sets the session's derates aside, so the arcs carry
  none, and both sessions are timed without them. A small netlist written
  with derates of 0.5 and 2.0, and the routed block with its own 5%, gave
  the same models as without. The cluster must derate the block's arcs as
  its own.
- Loads. Output tables are indexed by load, and at 4 fF the interpolation
  error is below 0.1 ps.
- Pins. In front of the model, the neighbour's BUFx4 drives the pin's whole
  net as one capacitance, and inside the model the first cells see a ramp
  with the driver's slew. In the flat timing the buffer drives the
  extracted network. The clock pin's share moves every arc of its clock
  alike, and the outputs' late slack shows it as 2.3 to 4.3 ps at SS and
  1.3 to 3.9 ps at FF in run 009. A data pin's share adds to it or offsets
  it, and is largest on a long net into a slow first cell. At
  ``feature_in_data[238]``, 13 fF of wire into a hold delay cell, the hold
  slack differs by 8.0 ps at SS.
- Early clock-to-output. The model holds one table per arc and edge, the
  late one, while the flat timing's early arrival at an output is lower by
  the kit's smaller minimum pin capacitances and slews. The early slack of
  an output is therefore compared with the flat one plus that spread (the
  late less the early arrival from a register).

The pin share is the only term above a picosecond, so the bound is set from
it, with 15 to 25% margin over run 009, at 10 ps at SS and 6 ps at FF (1%
and 0.6% of the core period). Note that the check samples the output tables
at 4 fF only, so an error along the load axis can hide there. The models of
the earlier script had two errors (outputs loaded twice with 4 fF, and a
clock pin without slew), which cancel at 4 fF, so their arcs pass this
check. They fail it on ``VDD`` and ``VSS``, which were signal pins.

.. list-table:: Model against flat timing, run 009
   :header-rows: 1

   * - Model
     - Slacks compared
     - Worst difference
     - Early clock-to-output above the flat one, worst
   * - ``warp_engine_ss.lib``
     - 2,452
     - +8.02 ps, ``feature_in_data[238]`` hold
     - 21.26 ps, ``scan_out[7]``
   * - ``warp_engine_ff.lib``
     - 2,452
     - +5.20 ps, ``csr_wdata[27]`` hold
     - 10.87 ps, ``scan_out[7]``
   * - ``warp_engine_shift_ss.lib``
     - 1,076
     - +8.02 ps, ``feature_in_data[238]`` hold
     - 19.54 ps, ``refill_ready``
   * - ``warp_engine_shift_ff.lib``
     - 1,076
     - +4.91 ps, ``feature_in_data[238]`` hold
     - 9.72 ps, ``refill_ready``

The last column is the model's optimism for hold at a receiver of the
block's outputs, at most 5.2% of the late clock-to-output in the functional
models of run 009 (19.75 ps of 378.75 ps at ``sample_data[9]``, SS). The
cluster must cover it, for example with an early derate of 0.94 on the
block's clock-to-output arcs. In shift mode most functional inputs reach no
register, so 1,392 slacks are untimed on both sides.

Delivered constraints in plain OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_sdc.tcl`` reads the kit's cell libraries of one corner,
``fakeram_256x64.lib``, ``warp_engine.v``, the SPEF and
``warp_engine_ss.sdc`` or ``warp_engine_ff.sdc``, nothing else, and
compares the worst setup and hold slack with ``setup_slack_func_SS_ns``,
``hold_slack_func_SS_ns`` and the FF figures of signoff's ``report.json``.
Those figures include the output paths.

.. list-table:: Plain OpenSTA against signoff, run 009
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Apart
   * - SS
     - 7.350 ps
     - 9.307 ps
     - 0.000 ps
   * - FF
     - 93.012 ps
     - 0.825 ps
     - 0.000 ps

``write_sdc`` resolves signoff's ``at_mean_arrival`` into a
``-reference_pin`` on the chosen register, so the SDC needs neither
``/opt/signoff/sdc.tcl`` nor ``clock_tree_built``, and signoff's SPEF of
run 009 equals ``warp_engine.spef`` but for its date. The integrator
supplies only the kit's SS or FF libraries of the LVT, RVT and SLVT cells
with ``fakeram_256x64.lib``, one corner a session, and reads the SDC of
that corner. The SDC names internal register pins, so it serves with
``warp_engine.v`` only, never with the Liberty models. The earlier single
SDC, written with both corners loaded, counted from registers whose clock
arrival differs from signoff's choice by up to 0.12 ps at either corner,
which moved the SS setup slack by 0.031 ps.
