Release notes
=============

Release 1.3.1
-------------

Release 1.3.1 repairs two faults of the register port crossing at resets,
which every earlier layout carries (below), and is laid out again at
1.0 GHz. Its function between resets, its ports, pins, outline, port
budgets, latency, rate and spares are those of release 1.3. After a
configuration reset the configuration side starts no request until its
synchronized acknowledge has read low at two ``cfg_clk`` edges, and the
core takes a request only once its copy of ``cfg_rst_n``, a two-flop
synchronizer wrapper that the core reset clears, shows the configuration
side out of reset. Either reset may now be released first. The crossing
adds four flops, two on each clock, so the ``cfg_clk`` scan chain holds
67 flops. ``cfg_rst_n`` is bounded into the core's copy by its 3 ns budget
plus one core period, without clock latency, and the Liberty models give
that path a setup arc without clock latency (integration notes, What the
cluster must not do).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.3.1, commit a993353 for every input of the layout. The commits
       after it change documents and run records, add a testbench of the
       register port at a configuration reset with ``cfg_clk`` stopped to
       signoff's mutant and coverage runs, which signoff leaves out at a
       release, and give the metal-only trial a signoff configuration
       without the grade's mode for a layout closed in ``func``.
   * - Layout
     - run 041: ``make signoff SIGNOFF_FLAGS=--record RUN=041`` in a fresh
       clone, given five times while global route and the route ECO were
       mended, with each stage's inputs equal at a993353 (run 041's
       record); SIGNOFF PASS (28 checks), every project check passed.
       Run 042, a single ``make signoff`` of a fresh clone of a993353 into
       an empty build folder, built every view byte for byte equal, with
       the same results, in 74 minutes on 8 threads
   * - Release bars
     - ``signoff run signoff/warp_engine.toml --release`` on run 041's
       build at commit a993353: SIGNOFF PASS, 30 checks passed, among them
       the release faults ``dropped_model_arc`` (caught by ``make
       check-model``) and ``moved_pin`` (caught by ``make check-pins``),
       and the record within its bounds of ``runs/signoff.csv``; the same
       on run 042's build at commit 787b6fb
   * - Metal-only trial
     - ``make eco-trial-signoff`` on run 041's final database: a spare
       BUFx8 of group 0 cut into a net with slack, 3 nets routed with
       27,927 held; frozen (12 of 12), placement, routing, corners,
       parasitics, slack, electrical, DRC and LVS pass with the trial's
       configuration for a layout closed in ``func``
       (``signoff/warp_engine_eco_trial_func.toml``)
   * - RTL, bench and model
     - release 1.3's with the register port repair (commits cc16e22 and
       af3844a); the locked bench with ``test=cfg_reset`` covering a
       configuration reset during a core reset; the model unchanged

.. list-table:: Release 1.3.1 against release 1.3
   :header-rows: 1

   * - Figure
     - Aim or bound
     - Release 1.3 (run 022)
     - Release 1.3.1 (run 041)
   * - Standard-cell power, workload, TT
     - at most 16.33 mW
     - 15.408 mW
     - 15.544 mW
   * - SRAM power, beside it
     - not counted
     - 38.820 mW
     - 38.816 mW
   * - Setup, worst of both modes and three corners
     - at least 0
     - +12.34 ps
     - +15.80 ps
   * - Hold, register to register and scan, every corner
     - at least 6 ps
     - +8.58 ps (scan, FF)
     - +10.66 ps (scan, FF)
   * - Hold, input ports, FF
     - positive
     - +4.33 ps
     - +1.93 ps
   * - Port registers from the registers' mean, SS, extracted
     - within 30 ps
     - -10.5 to +20.2 ps
     - -19.2 to +23.2 ps
   * - Clock slew, TT
     - at most 60 ps
     - 42.3 ps
     - 42.8 ps
   * - Setup at global route against extraction
     - within about 15 ps
     - 25.9 ps (missed)
     - 22.1 ps (missed)
   * - Post-route ECO
     - a few dozen cells
     - 14 cells
     - 11 delay cells added by the route ECO, 58 cells swapped
   * - Cells, taps and fillers aside
     - limit 50,000
     - 26,729
     - 26,992
   * - SLVT share
     - at most 28%
     - 0.0%
     - 0.2%
   * - Static drop, worst rail
     - at most 3%
     - 1.31%
     - 0.995%

.. list-table:: Release 1.3.1's hand-off views (run 041)
   :header-rows: 1

   * - File
     - SHA-256
   * - ``warp_engine.gds``
     - d6cb31fa ... 2110
   * - ``warp_engine.lef``
     - 124a465c ... 1e21
   * - ``warp_engine.spef``
     - 1d5ee1a1 ... b96c
   * - ``warp_engine.v``
     - 42e14e9e ... 6925
   * - ``warp_engine_ff.lib``
     - 043e81f5 ... 3632
   * - ``warp_engine_ff.sdc``
     - 971fd9c1 ... eaf5
   * - ``warp_engine_func_1g2_ff.lib``
     - 21be0dc7 ... c9f2
   * - ``warp_engine_func_1g2_ff.sdc``
     - b48819a6 ... 5f72
   * - ``warp_engine_func_1g2_ss.lib``
     - 799ded02 ... 33cb
   * - ``warp_engine_func_1g2_ss.sdc``
     - 9018ea74 ... db72
   * - ``warp_engine_pg.v``
     - 11b0e512 ... a20c
   * - ``warp_engine_shift_ff.lib``
     - 85b3b78f ... 4916
   * - ``warp_engine_shift_ff.sdc``
     - 08c0e3be ... 0e4f
   * - ``warp_engine_shift_ss.lib``
     - 6bd80dd3 ... 6ad4
   * - ``warp_engine_shift_ss.sdc``
     - 70dac1cd ... 51ea
   * - ``warp_engine_ss.lib``
     - cd5c722c ... 5247
   * - ``warp_engine_ss.sdc``
     - b2c93736 ... 756d

The abstract is byte-identical to release 1.3's. Run 041's manifest names
its commit as a993353 with a local change, which is ``runs/signoff.csv``
as the earlier signoff run of that build had written it. The
``func_1g2`` views come with the layout but do not close the grade.

Known limits of release 1.3.1:

- Input port hold at FF is +1.93 ps at worst, and 24 of 1,157 input port
  paths hold under 6 ps, all ``flow_data`` bits into the beat registers
  behind the beat clock gate. The route ECO gives such a path a delay
  cell when the flow's extraction reads it under 5 ps, which signoff
  reads about 3.3 ps worse.
- The two outer channels between the SRAMs are about 90% full; repairs
  there legalize with a reach of 60 um, and one slew split buffer sits
  32 um from its loads.
- The setup gap between global route and extraction is 22.1 ps against
  an aim of about 15.
- The models read ``cfg_rst_n``'s setup 9.08 ps (SS) and 5.03 ps (FF)
  below flat timing, within the bounds of 10 and 6 ps.
- The limits of release 1.0 on the SRAM abstract (typical only, power
  counted twice), LVS by metal trace, the DRC deck's sample of windows and
  the models without derate still stand.

Register port faults in released layouts
----------------------------------------

Every released layout, 1.0 (commit 0517444), 1.1 (f8dc7b1), 1.2 (9db1134)
and 1.3 (b32f21c), carries two faults of the register port crossing at
resets. Release 1.3.1 mends both (see the specification, Clocks, resets
and modes).

- A configuration reset of one ``cfg_clk`` edge during a core reset can
  let the acknowledge of an access from before the reset, still in the
  acknowledge synchronizer, complete a new request. A held read is then
  answered during the core reset with the value from before it, and a new
  or held write is acknowledged and never performed. With the core
  running, the fault does not show.
- A core reset released before the first ``cfg_clk`` edge lets the core
  take the configuration side's power-up state for a request. In
  two-state simulation about 4% of power-up states wrote a register that
  no software wrote, and one armed a tile. A system that releases the
  configuration reset first, or holds the core reset until ``cfg_clk``
  has run with ``cfg_rst_n`` low, does not see it.

With these layouts the cluster avoids both if it holds ``cfg_rst_n`` low
for at least two ``cfg_clk`` edges whenever it asserts it, and releases
``core_rst_n`` at power-up only after those two edges.

Release 1.3
-----------

Release 1.3 is a full respin of release 1.2 for the cluster's next
tapeout. Its function is 1.2's (CONTROL bit 3, full forward, now part of
the RTL, model and bench), and its ports, pins, outline, SRAMs, clocks,
port budgets, pipeline depth, latency, rate, scan chains and spares are
those of 1.2. Its standard cells take 15.1% less power on the workload at
TT, from a clock tree sized to its loads and from flavour recovery to RVT
before routing. The Liberty models change in value, and the integration
notes give the changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.3, commit b32f21c for every input of the build. The commits
       after it change documents, run records, ``runs/signoff.csv`` and
       the pictures, and drop the prerequisite of ``make check-pins`` on
       the abstract, which in the copy planted by the release fault
       ``moved_pin`` started the whole flow again. ``git diff b32f21c``
       over ``rtl``, ``constraints``, ``flow``, ``scripts``, ``signoff``,
       ``tb`` and ``design.json`` shows only that rule, a comment of
       ``flow/scripts/flavour_recovery.tcl`` (commit ac2eb6d) and the clock
       tree script's driver lookup written with its existing procedures;
       that script on run 022's placed database gave a log equal to run
       022's line for line. The release bars ran at commit 70ab9b6 on run
       022's build.
   * - Layout
     - run 022: ``make signoff SIGNOFF_FLAGS=--record RUN=022`` from a
       fresh clone of commit b32f21c into an empty build folder, SIGNOFF
       PASS (28 checks), every project check passed, 84 minutes on 8
       threads
   * - Release bars
     - ``signoff run signoff/warp_engine.toml --release`` on run 022's
       build, at commit 70ab9b6: SIGNOFF PASS, 30 checks passed in 764 s,
       among them the release faults ``dropped_model_arc`` (1.3's SS
       model without an arc, caught by ``make check-model``) and
       ``moved_pin`` (the abstract with ``refill_data[224]`` moved 24 nm,
       caught by ``make check-pins``), and the record within its bounds
       of ``runs/signoff.csv``
   * - Metal-only trial
     - ``make eco-trial-signoff`` on run 022's final database: a spare
       BUFx8 of group 0 cut into a net with slack, 3 nets routed with
       27,664 held, 27,766 other nets' wiring unchanged, and signoff's
       frozen (12 of 12), placement, routing, corners, parasitics, slack
       and electrical checks pass, in 275 s
   * - RTL, bench and model
     - release 1.2's change folded into the source (commit e8bce56); the
       bench is release 1.2's patched bench, locked, with twelve runs

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Aim or bound
     - Release 1.2 (run 018)
     - Release 1.3 (run 022)
   * - Standard-cell power, workload, TT
     - at most 16.33 mW
     - 18.149 mW
     - 15.408 mW
   * - SRAM power, beside it
     - not counted
     - 38.817 mW
     - 38.820 mW
   * - Setup, worst of both modes and three corners
     - at least 0
     - +10.10 ps
     - +12.34 ps
   * - Hold, register to register and scan, every corner
     - at least 6 ps
     - +11.08 ps (scan, FF)
     - +8.58 ps (scan, FF)
   * - Hold, input ports, FF
     - positive
     - +0.79 ps
     - +4.33 ps
   * - Port registers from the registers' mean, SS, extracted
     - within 30 ps
     - -20.1 to +35.3 ps
     - -10.5 to +20.2 ps
   * - Clock slew, TT
     - at most 60 ps
     - 49.6 ps
     - 42.3 ps
   * - Setup at global route against extraction
     - within about 15 ps
     - 17.4 ps (run 014)
     - 25.9 ps (missed)
   * - Post-route ECO
     - a few dozen cells
     - 82 swaps (run 014)
     - 14 cells
   * - Cells, taps and fillers aside
     - limit 50,000
     - 27,107
     - 26,729
   * - SLVT share
     - at most 28%
     - 23.6%
     - 0.0%
   * - Leakage of the standard cells, SS
     - reported
     - 0.597 mW
     - 0.131 mW
   * - Static drop, worst rail
     - at most 3%
     - 1.81%
     - 1.31%

.. list-table:: Release 1.3's hand-off views (run 022)
   :header-rows: 1

   * - File
     - SHA-256
   * - ``warp_engine.gds``
     - 07e9a2e0 ... 86f3
   * - ``warp_engine.lef``
     - 124a465c ... 1e21
   * - ``warp_engine.spef``
     - b7e6377f ... 75ff
   * - ``warp_engine.v``
     - 8bb58dc4 ... 1e40
   * - ``warp_engine_ff.lib``
     - a471e932 ... a69c
   * - ``warp_engine_ff.sdc``
     - 5335dd03 ... a0d7
   * - ``warp_engine_pg.v``
     - 54b8d351 ... 3967
   * - ``warp_engine_shift_ff.lib``
     - 7d10b2cf ... 457f
   * - ``warp_engine_shift_ff.sdc``
     - 1b2b45f8 ... 1873
   * - ``warp_engine_shift_ss.lib``
     - c09ea57f ... 7b91
   * - ``warp_engine_shift_ss.sdc``
     - 2570c2ce ... 4c0a
   * - ``warp_engine_ss.lib``
     - 2716da69 ... f82a
   * - ``warp_engine_ss.sdc``
     - 37531db1 ... 95b7

The releases stay buildable from their commits with ``make signoff``,
but signoff's lock check now fails at the commit of every release, 1.3's
included. The lock holds the bench with the configuration reset during a
core reset (``test=cfg_reset``), which no released commit has, so none can
be signed off again as it stands.

Known limits of release 1.3:

- The setup gap between global route and extraction is 25.9 ps against an
  aim of about 15. The registers' insertion delay reads 21.1 ps shorter on
  extraction than at global route, and the ECO closed the difference with
  14 cells.
- Five input port paths hold under 6 ps at FF (worst +4.33 ps on
  ``feature_in_data[155]``). Port paths keep the margin of release 1.0.
- The limits of release 1.0 on the SRAM abstract (typical only, power
  counted twice), LVS by metal trace, the DRC deck's sample of windows and
  the models without derate still stand.

Release 1.2
-----------

Release 1.2 adds CONTROL bit 3, full forward. While it is set, a flow beat
with weight 255 gives the forward result exactly, as if the weight were
256. While it is clear, and after a core reset, the blend is that of
release 1.1, so software written for 1.1 sees no difference. The change is
made in metal only on release 1.1's final database: 15 of its spare cells
are wired to 1.1's nets and only the changed nets are routed again, so
the base layers, the placement, the clock tree, the pins, the outline and
the layers from V7 up are release 1.1's. Ports, pipeline depth, latency,
rate and the port budgets do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.2, commit 9db1134 for every input of the build. The commits after
       it up to the one that carries these notes change documents, run
       records, the package list of the CI script, and scripts that only
       report (a wire length report at the end of ``make eco-layout`` and
       a comparison of Liberty models). They also put the GDS streaming
       of release 1.1, of the change and of the trial into one make macro
       (the commands that ``make -n`` prints for release 1.1's and the
       change's GDS are the same as before) and drop a redundant test
       from the edit's spare check; ``make eco-layout`` with them on run
       014's database gave the GDS of run 018, SHA-256 c6508e38 ... 8371. ``git diff 9db1134`` over ``rtl``,
       ``eco``, ``constraints``, ``flow``, ``scripts`` and ``signoff``
       shows nothing else. It is built again by ``make
       signoff`` in a checkout of either commit, which builds release 1.1
       first.
   * - Layout
     - run 018: ``make signoff SIGNOFF_FLAGS=--record RUN=018`` from a
       fresh clone of commit 9db1134 into an empty build folder. Release
       1.1 built again equal to the release (GDS SHA-256 and the place of
       all 155,170 instances), SIGNOFF PASS on ``signoff/warp_engine.toml``
       (28 checks) and on ``signoff/warp_engine_eco.toml`` (29
       checks), every project check passed on both designs, 115
       minutes on 8 threads
   * - Release bars
     - ``signoff run signoff/warp_engine_eco.toml --release`` on run 018's
       build: SIGNOFF PASS, 31 checks passed, among them the release faults
       ``dropped_model_arc`` (1.2's SS model without an arc, caught by
       ``make eco-check-model``) and ``moved_base_cell`` (release 1.1's
       fingerprint with one cell moved, caught by ``make
       eco-base-check``), and the record within its bounds of
       ``runs/signoff.csv``
   * - The change
     - the full forward register, its write mux and reset, and the
       read-back in group 8, a strong buffer of group 11, the decode of
       weight 255 and the mask of Booth digit 0 in group 14: 15 spares, 0
       cells added, removed, resized or moved, 39 nets routed (37 whose
       pins changed, and 2 held nets that a corner marker named), every
       other net's wiring unchanged
   * - RTL, bench and model
     - release 1.1's with ``eco/full_forward.patch``; the bench has twelve
       runs, among them ``test=full_forward``

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Aim or bound
     - Release 1.1 (run 014)
     - Release 1.2 (run 018)
   * - Setup, worst of both modes and three corners
     - at least 0
     - +10.10 ps
     - +10.10 ps
   * - Hold, register to register and scan, every corner
     - at least 6 ps
     - +11.08 ps (scan, FF)
     - +11.08 ps (scan, FF)
   * - Hold, input ports, FF
     - margin of 1.0
     - +0.94 ps
     - +0.79 ps
   * - New paths, worst setup and hold
     - single-cycle
     - none
     - +386 ps (SS), +18.6 ps (FF)
   * - Cells, taps and fillers aside
     - at most 50,000
     - 27,107, of which 480 spares
     - 27,107, of which 480 spares, 15 wired
   * - Wire length, vias
     - no bound
     - 249,857 um, 307,426
     - 250,096 um, 307,689
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.65% / 1.81%
     - 1.65% / 1.81%
   * - Power on the workload at TT (SRAMs counted twice)
     - no bound
     - 56.96 mW
     - 56.97 mW
   * - Clock-pin slew at TT, port skew
     - at most 60 ps, at most 50 ps
     - 49.6 ps, 35.3 ps
     - 49.6 ps, 35.3 ps
   * - Sustained rate, latency
     - at least 0.95, at most 17 cycles
     - 0.9672, 15
     - 0.9672, 15

The abstract (LEF) of 1.2 is byte-identical to 1.1's. The timing models
change by at most 0.65 ps in every table but ``core_rst_n``'s setup at FF,
which is 3.6 ps larger, because the core reset's net took a load of the
change and was routed again.

.. list-table:: MANIFEST.json of release 1.2 (commit 9db1134, run label 018)
   :header-rows: 1
   :widths: 24 10 12 54

   * - File
     - Kind
     - Corner, mode
     - SHA-256
   * - ``warp_engine.gds``
     - layout
     - none
     - ``c6508e38551fe7b0e3cb4f35e784ec6629c12b9afa3e74b476bcd386d3b68371``
   * - ``warp_engine.lef``
     - abstract
     - none
     - ``124a465c1289498d47227f286fc26223aac714c874bda08f7195b3decdcb1e21``
   * - ``warp_engine.v``
     - netlist
     - none
     - ``46a73ddc20ff82e044bcf7defa15b758a6393914e54bf4f51c41e0042537ef4c``
   * - ``warp_engine_pg.v``
     - netlist
     - none
     - ``ff991e6bca8f2669b8c73a5c3102d9734cc07a68bdf6eb8934ac8f3c763abbcc``
   * - ``warp_engine.spef``
     - parasitics
     - none
     - ``b08a65afa4f149a8e2be2269b8a178d17cf4392092e3a7368ecc8ce6b0942bde``
   * - ``warp_engine_ss.lib``
     - liberty
     - ss func
     - ``4702136c9062fb748612fa064ee6d8ca564985e1ce2203e3b9afe5d0a5545692``
   * - ``warp_engine_ss.sdc``
     - sdc
     - ss func
     - ``c72e9e51a59268941c93bbba00cc088357acb6849c9bd27b513ebcd285d924df``
   * - ``warp_engine_ff.lib``
     - liberty
     - ff func
     - ``b42ca24887de77048df45fda11b9026fc33469786d3984d1f1d8b67da2eea6ee``
   * - ``warp_engine_ff.sdc``
     - sdc
     - ff func
     - ``0e3de50c3cfacf29b4d202b679f7c03540e7d45676f7bbf5af65bd97ff9fbb30``
   * - ``warp_engine_shift_ss.lib``
     - liberty
     - ss shift
     - ``6807e9d2aaa28767b5360daf2f781add107e9daba50d6cf498d691040abe1f34``
   * - ``warp_engine_shift_ss.sdc``
     - sdc
     - ss shift
     - ``07838e416513bf5f5915014fa512ff18ee28f536504019e73e912d93aadeea90``
   * - ``warp_engine_shift_ff.lib``
     - liberty
     - ff shift
     - ``500fcf15d16b2b9fdc5bd72975950e2e1065aef0d8ecf7e7f77b745b3ca655d6``
   * - ``warp_engine_shift_ff.sdc``
     - sdc
     - ff shift
     - ``2aa65cb53e3b5730b70209000a21714bacda631e238577e3d69d87f8b33c2af9``

The manifest also lists the 480 spare cells with their use: ``free`` for
465, and ``full_forward register``, ``full_forward read_back`` or
``full_forward mask`` for the 15 that the change wired.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

- Two held nets, ``net2207`` (a scan-enable buffer net) and ``_00173_``,
  were routed again with the change, since the router keeps no corner
  spacing to held wires and left two markers against them (run 017). Their
  pins and cells are 1.1's.
- The changed nets route at the LEF's spacing, not the clock rule's, next
  to held clock wires.
- The limits of 1.1 hold: the global route to extraction gap, the size of
  1.1's ECO, the write registers of banks 2 and 3 at +35.3 ps from the
  registers' mean, and hold at the refill inputs, now +0.79 ps at FF.
  A change in metal only cannot move the clock tree.
- The limits of 1.0 on the SRAM abstract, LVS, the DRC sample and the
  Liberty models still hold.

Release 1.1
-----------

Release 1.1 builds the frozen RTL of 1.0 again in the same outline, with
the same pins and limits. It keeps at least 6 ps of hold slack on the
block's register-to-register and scan paths at every corner, closes
timing before routing with the corrected flow, and carries 480 spare cells
for a later change in metal only. The function, the ports and their
budgets are those of 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.1, commit f8dc7b1 for every input of the build. The commits after
       it up to the one that carries these notes change only documents, run
       records and a comment in the trial's script (``git diff f8dc7b1``
       over ``rtl``, ``constraints``, ``flow``, ``scripts``, ``signoff`` and
       the ``Makefile`` shows nothing else). It is built again by
       ``make signoff`` in a checkout of either commit.
   * - Layout
     - run 014: ``make signoff SIGNOFF_FLAGS=--record RUN=014`` from a fresh
       clone of commit f8dc7b1 into an empty build folder, SIGNOFF PASS (28
       checks passed), every project, view, hold and scan check passed, 94
       minutes on 8 threads
   * - Release bars
     - ``signoff run signoff/warp_engine.toml --release`` on run 014's
       build: SIGNOFF PASS, 30 checks passed (the release fault
       ``dropped_model_arc`` caught by ``make check-model``, and the record
       within its bounds of ``runs/signoff.csv``)
   * - Metal-only trial
     - run 015 on run 014's final database: one spare buffer cut into a net
       with slack, every other wire held; signoff's frozen (12 of 12, 0
       cells changed), routing, timing, DRC and LVS checks passed
   * - Changes from 1.0
     - port hold delays beside the registers, a setup margin of 10 ps and
       a slew margin of 20% before routing, hold and slew repaired again on
       the finished global route, an M3 guard beside the SRAM edges in
       detailed route, hold margins by endpoint class (11 ps for register
       and scan paths, 5 ps for port paths), clock clusters of at most
       30 um, spare cells, a clock report that reads the SPEF, a GDS and a
       SPEF without dates, and a spare table in the manifest

.. list-table:: Release 1.1 against its aims and targets
   :header-rows: 1

   * - Figure
     - Aim or bound
     - Release 1.0 (run 009)
     - Release 1.1 (run 014)
   * - Setup, worst of both modes and three corners
     - at least 0
     - +7.35 ps
     - +10.10 ps
   * - Hold, register to register and scan, every corner
     - at least 6 ps
     - +4.34 ps (scan, FF)
     - +11.08 ps (scan, FF)
   * - Hold, input ports, FF
     - margin of 1.0
     - +0.83 ps
     - +0.94 ps
   * - Gap between global route and extraction, setup at SS
     - about 15 ps
     - 67.2 ps
     - 17.4 ps (missed)
   * - ECO on the routed database
     - a few dozen cells
     - 79 swaps
     - 82 swaps (missed)
   * - SLVT share, all cells / without spares
     - at most 28%
     - 25.0%
     - 23.6% / 24.1%
   * - Cells, taps and fillers aside
     - at most 50,000
     - 25,686
     - 27,107, of which 480 spares
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.24% / 1.33%
     - 1.65% / 1.81%
   * - Power on the workload at TT (SRAMs counted twice)
     - no bound
     - 56.2 mW
     - 57.0 mW
   * - Clock-pin slew at TT, port skew
     - at most 60 ps, at most 50 ps
     - 47.3 ps, 18.7 ps
     - 49.6 ps, 35.3 ps
   * - Sustained rate, latency
     - at least 0.95, at most 17 cycles
     - 0.9672, 15
     - 0.9672, 15

.. list-table:: MANIFEST.json of run 014 (commit f8dc7b1, run label 014)
   :header-rows: 1
   :widths: 24 10 12 54

   * - File
     - Kind
     - Corner, mode
     - SHA-256
   * - ``warp_engine.gds``
     - layout
     - none
     - ``b264873711e6a3e6e5cb7e7e9080f91fde935179acec663f5b619d17c715fd30``
   * - ``warp_engine.lef``
     - abstract
     - none
     - ``124a465c1289498d47227f286fc26223aac714c874bda08f7195b3decdcb1e21``
   * - ``warp_engine.v``
     - netlist
     - none
     - ``1c20961c8fd2d70de2840426eea5b228501be8b721412787e7473728f56222cb``
   * - ``warp_engine_pg.v``
     - netlist
     - none
     - ``3f4e5276f559e30521ea03a116fcb67c60ba2ffb8dcbb0809c13f3bc9c5264ea``
   * - ``warp_engine.spef``
     - parasitics
     - none
     - ``b956a0536aa4ca18ccd8d88c8e7c0176f6e3b9cd0c72493a3c30c476d6deac7b``
   * - ``warp_engine_ss.lib``
     - liberty
     - ss func
     - ``86990c380448128f8f26cb8094a7b45c7c372c8d0e1f492767d5474c52fc7289``
   * - ``warp_engine_ss.sdc``
     - sdc
     - ss func
     - ``60a149e2a1d238e285e49dded9a6853f616c2aca3685847a2a1e7d7ea680cb9e``
   * - ``warp_engine_ff.lib``
     - liberty
     - ff func
     - ``f96d7ba741e5f486d0b0724c38877d7cdb3619401cac0bfaeb30fb06c52b1716``
   * - ``warp_engine_ff.sdc``
     - sdc
     - ff func
     - ``accf2b10c716b5f99a7d7d8bf9625de6aa4a7ac6f49196b0f57957546bd50cfd``
   * - ``warp_engine_shift_ss.lib``
     - liberty
     - ss shift
     - ``101a376bea43ac281bc98135eeaa24c26535c356aeb0dd0534a76f530a37f91d``
   * - ``warp_engine_shift_ss.sdc``
     - sdc
     - ss shift
     - ``07838e416513bf5f5915014fa512ff18ee28f536504019e73e912d93aadeea90``
   * - ``warp_engine_shift_ff.lib``
     - liberty
     - ff shift
     - ``45bdfa0a1d5efe07c50c3101c16de4591906788d20fc02bad95e156c9b4988a3``
   * - ``warp_engine_shift_ff.sdc``
     - sdc
     - ff shift
     - ``eb980ee32a8bc99dbcb179c124edb6031e5a3cb0ca8d214e58509e75780be9e3``

The manifest also lists the 480 spare cells (instance, cell, place and
group). The GDS and the SPEF no longer carry the time they were written,
so a rebuild of commit f8dc7b1 gives the same checksums. Two writes of each
from one database gave the same SHA-256, and the other views repeated as
in 1.0. Run 016, a second build of f8dc7b1 from a fresh clone, gave the
same SHA-256 for the GDS, the final DEF and the SPEF, and the same place,
master and orientation for all 155,170 instances. It did not write the
other views.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

- The gap between global route and extraction (17.4 ps) and the ECO
  (82 swaps) miss their aims. Both come mostly from the clock: the
  extraction reads the registers' insertion delay 18.6 ps shorter than
  global route does, and the leaf buffer of bank 2's and bank 3's write
  registers in the SRAM channel is fed by a wire that the estimate reads
  much shorter.
- Those write registers stand up to +35.3 ps from the registers' mean
  clock arrival at SS, past the specification's own 30 ps, though within
  signoff's 50 ps. Their refill port paths give the input class its worst
  hold, +0.94 ps at FF, so hold at the refill inputs is as thin as in 1.0.
- The limits of 1.0 on the SRAM abstract, LVS, the DRC sample and the
  Liberty models still hold.


Release 1.0
-----------

Release 1.0 is the routed and signed-off ``warp_engine`` block on ASAP7 at
1.0 GHz, with its hand-off views for the NPU cluster.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0, commit 0517444 (the repository keeps no tags). It is built
       again by ``make signoff`` in a checkout of that commit, which
       repeated run 009's final DEF from a fresh clone of commit 7afd230
   * - Layout
     - run 009: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
       commit 1e0078c into an empty build folder, SIGNOFF PASS (28 checks
       passed), every project check passed, the same final DEF as run 008
       (md5 40ce7810664731bc57a2071df6510062)
   * - Views and sign-off
     - run 012: ``make signoff SIGNOFF_FLAGS=--record RUN=009`` at commit
       576cf94 in run 009's build folder, which rebuilt only the views and
       pictures; SIGNOFF PASS (28 checks passed), every project check and
       view check passed, ``runs/signoff.csv`` unchanged
   * - Release bars
     - ``signoff run signoff/warp_engine.toml --release`` on run 012's build:
       SIGNOFF PASS, 30 checks passed (the release fault ``dropped_model_arc``
       caught by ``make check-model``, and the record within its bounds of
       ``runs/signoff.csv``)
   * - Back-end inputs
     - No input of a stage from synthesis to fill differs between 1e0078c,
       576cf94 and the release commit (run 012's record gives the
       ``git diff`` over them). After 576cf94 only documents and run
       records changed.

Hand-off
--------

``make views`` leaves every view in ``build/flow/views`` with
``MANIFEST.json``, which gives each file's SHA-256, the commit and run, and
the corner and mode of each timing view. SS is 0.63 V and 100 C, FF 0.77 V
and 0 C. How each view was made and checked is in the integration notes.

.. list-table:: MANIFEST.json of run 012 (commit 576cf94, run label 009)
   :header-rows: 1
   :widths: 24 10 12 54

   * - File
     - Kind
     - Corner, mode
     - SHA-256
   * - ``warp_engine.gds``
     - layout
     - none
     - ``51e3ef76997c45d7581aa3314425b94bd5bf24aa7dff595baa486dbfc71f1a8e``
   * - ``warp_engine.lef``
     - abstract
     - none
     - ``124a465c1289498d47227f286fc26223aac714c874bda08f7195b3decdcb1e21``
   * - ``warp_engine.v``
     - netlist
     - none
     - ``bb03a82d5f4acea32df47a3a5a1663298cfc7a54f85e465344e28473ceb58b28``
   * - ``warp_engine_pg.v``
     - netlist
     - none
     - ``fae1de6ea524df9b8d7c0cc1efd226b70a0bc6e17cf2fbd775484e1d8f164187``
   * - ``warp_engine.spef``
     - parasitics
     - none
     - ``a0dcd20698918f451cc34d74d673bb1b8ddfcd99401931c2aa6fc8bc5497d939``
   * - ``warp_engine_ss.lib``
     - liberty
     - ss func
     - ``865b1350142b819b941f5ffeb5511c78b0ecb5a803cf74df74905488706576cf``
   * - ``warp_engine_ss.sdc``
     - sdc
     - ss func
     - ``73c8364a65d40ce9ad2f636f00c32d095e5ea7ef35f826ca36d74a39ce8d7fd3``
   * - ``warp_engine_ff.lib``
     - liberty
     - ff func
     - ``fc379378db411514b5f11850732f13c3fd83e3ecb51aa0211ddf73b875277809``
   * - ``warp_engine_ff.sdc``
     - sdc
     - ff func
     - ``7d569910c161e00835e27af5adbc84fa0e2564dfb0575ad71c67c1d2ecd114a9``
   * - ``warp_engine_shift_ss.lib``
     - liberty
     - ss shift
     - ``4b0231790ed88c607e8e5961ef45008fbbbfafda04882c518b2ef8544d76791f``
   * - ``warp_engine_shift_ss.sdc``
     - sdc
     - ss shift
     - ``df062657ae8939fb6107394360bac865c9b4480633dbeddad2dd3d130cab42b9``
   * - ``warp_engine_shift_ff.lib``
     - liberty
     - ff shift
     - ``423f548844eaa68f979c89159cf1b7e894121b6895c947d6bf39f775ea274a85``
   * - ``warp_engine_shift_ff.sdc``
     - sdc
     - ff shift
     - ``adb7591805722a17866bd322d747183b858092ce128045fcc61d868688e6668b``

Measured against the targets
----------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release build
   * - Clock at SS
     - 1.0 GHz
     - setup +7.4 ps, hold +0.8 ps (worst of both modes and three corners)
   * - Sustained rate, one refill every 32 cycles
     - at least 0.95 footprints per cycle
     - 0.9672
   * - Latency, beat accepted to sample valid
     - at most 17 cycles
     - 15
   * - Cells
     - at most 50,000
     - 23,045 synthesized, 25,686 routed (taps and fillers aside)
   * - Die area
     - 14,650 to 14,652 um2
     - 14,651.3 um2 (171.180 x 85.590 um)
   * - SLVT share
     - at most 28%
     - 25.0%
   * - Static IR drop per rail
     - at most 3%
     - 1.24% VDD, 1.33% VSS
   * - Port registers from the registers' mean, clock-pin slew
     - at most 50 ps, at most 60 ps
     - 18.7 ps, 47.3 ps
   * - DRC, LVS, routing
     - clean
     - clean (DRC deck on 36 of 162 windows, LVS by metal trace)
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
   * - Power on the workload at TT
     - no bound
     - 56.2 mW, 1.12 mW of it leakage, with the SRAMs counted twice

Known limits
------------

- The SRAM is the kit's ``fakeram_256x64`` abstract: typical-only timing
  carried with a 10% derate, and no layout, so DRC and LVS treat it as a
  black box. Its view has internal power (22.8 mW on the workload), and
  the specification's estimate of 2 mW per SRAM is added on top, so the
  total counts the SRAMs twice.
- The kit has no LVS deck. LVS traced metal and vias to the cells' pins
  without extracting devices, and the DRC deck ran on 36 of the die's 162
  windows.
- The Liberty models carry no derate, a derate applied by the cluster does
  not reach their input setup and hold arcs, and their early
  clock-to-output is up to 5% late. Hold at the block's boundary is best
  timed flat (integration notes, section Timing the block in the cluster).
- Hold inside the block is thin at FF (+0.8 ps).
- The released flow closes timing in its ECO (79 flavour swaps after the
  extraction read setup 67 ps lower than global route). A corrected flow
  that brought the gap to 17.8 ps was not signed off in this release
  (runs 010 and 011); release 1.1 carries it.
- The flow's own clock report of the released scripts times routed
  databases without wire parasitics; signoff's figures and the finish
  stage's report are the right ones.
