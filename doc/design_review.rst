Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification, and the bench run or flow
run that covers it. Bench runs are named by their plusargs (see
``design.json``). A second review of the plan added the cases marked SR.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Back-to-back 32x32 tiles with software reading STATUS and toggling
       enable between tiles idle the engine for over 120 cycles a tile, which
       gives 0.87 to 0.92 footprints per cycle against 0.95.
     - serious
     - The next tile is staged and armed while the current one runs. The
       engine takes it in the cycle after the last beat is accepted, so
       ``flow_ready`` does not fall between tiles.
     - ``test=workload``: four tiles back to back with the register traffic,
       ``FIGURE footprints_per_cycle``
   * - DR-2
     - A two-entry skid buffer that accepts while not full lets a beat wait
       behind another and reach 18 cycles of latency.
     - serious
     - ``flow_ready`` is registered high only when the input register will
       be free at the next edge; an always-valid stream is accepted every
       second cycle.
     - ``test=latency``: back-to-back stream, ``FIGURE latency_cycles``
   * - DR-3
     - A registered ready takes a beat at the edge that applies the reset,
       and the same edge clears the register, so the beat is lost.
     - serious
     - Every ready is gated by its domain's reset input, and the reset
       inputs carry a short input delay.
     - ``test=core_reset`` and ``test=cfg_reset``: each reset alone at every
       phase of a transfer, and a transfer in the first cycle after it ends.
       ``test=cfg_reset`` also applies a configuration reset during a core
       reset at 36 offsets, with a read held through both and with a write
       raised in the first cycle after the configuration reset
   * - DR-4
     - Clearing the feature bus stages on a core reset drops beats that the
       neighbours expect two cycles later.
     - serious
     - The feature bus stages have no reset.
     - every run: the two-cycle relation is checked in every cycle, through
       both resets in ``test=core_reset`` and ``test=cfg_reset``
   * - DR-5
     - A core reset in the acknowledge phase of a register access repeats the
       access, and the requester runs one access behind.
     - serious
     - The core side's request synchronizer and acknowledge level are not
       cleared by ``core_rst_n``; a request is served once after the reset.
       The core takes a request only once its synchronized copy of
       ``cfg_rst_n``, which ``core_rst_n`` clears, shows the configuration
       side out of reset, so power-up values are never taken for a request
       when the core reset ends first.
     - ``test=core_reset``: core resets of 1 to 20 cycles at every phase of
       an access, exactly one acknowledge with its own data. A core that
       cleared its acknowledge level would repeat only the core-side access,
       which no port shows, so this run covers the visible outcome only.
       The four-state reset check's second run releases the core reset
       before the first ``cfg_clk`` edge and reads every register as 0
   * - DR-6
     - A new tile re-bases beats that wait behind back-pressure.
     - serious
     - Position and origins are fixed at acceptance; the next tile is taken
       only after the current tile's last beat is accepted.
     - ``test=tile_stall``: sink stalled across a tile boundary with the next
       tile armed
   * - DR-7
     - Reserving two FIFO entries per beat halves the rate, and a spare stage
       makes 8 entries one short.
     - minor
     - One credit per beat, returned when its sample leaves; FIFO depth
       ``ceil(L/2)`` for a credit loop of ``L`` cycles.
     - ``test=workload`` rate figure; the depth derivation in the output
       FIFO
   * - DR-8
     - A refill between a beat's two footprints breaks the blend's pairing.
     - minor
     - Refill is granted only before a forward footprint.
     - ``test=workload`` and ``test=collide``: refill beats at every phase,
       bit-exact
   * - DR-9
     - The lane count rule could pick two lanes, which the locked rate goal
       rejects.
     - minor
     - ``ROW_LANES`` stays 4 unless 2 comes nearer 50,000 cells, and such a
       change halves the rate goal first.
     - the cell count at the first synthesis
   * - DR-10
     - Carrying selects and Booth-encoded coefficients down the pipeline
       costs about 850 flops that the size table missed.
     - minor
     - Only the two phases travel; each lane looks its coefficients up one
       stage before use.
     - the flop count at the first synthesis
   * - DR-11
     - The cell limit of 100,000 was twice the first estimate of 50,000
       cells, which the netlist never came near.
     - changed
     - The limit is now 50,000, twice the planned size of about 25,000 cells
       that the first synthesis with four row lanes set; a die-area goal of
       14,650 to 14,652 um2 holds the outline fixed at RTL freeze.
     - signoff's size and die-area figures on the closing run
   * - SR-1
     - A configuration reset while a CONTROL write that arms a tile waits
       for its acknowledge makes the held request start again after the
       reset, and the same tile is armed twice.
     - serious
     - CONTROL carries a sequence bit; a write arms only if the bit differs
       from that of the last armed set, so a repeated write arms nothing.
     - ``test=cfg_reset``: configuration reset during an arming write, the
       tile armed exactly once
   * - SR-2
     - Clearing enable in mid-tile could mean pause or stop, and software and
       RTL could each follow the plan and misplace samples.
     - serious
     - Clearing enable stops acceptance, drains accepted beats and discards
       the rest of the tile and any armed set; busy falls after the drain,
       and the next armed set starts at its pixel 0.
     - ``test=enable_clear``: enable cleared in mid-tile, then a new tile

Release 1.1
-----------

The respin of release 1.1 (hold margin, closure before routing and spare
cells) went through the same kind of review. Its findings are marked RV.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - Run 011 stopped in detailed route on two M2 spacing markers at
       x = 151.619 to 151.632 um, which is bank 7's pin face. The halos
       have no rows, so a cell keep-out cannot remove them.
     - serious
     - The cause was found on run 011's database: the last M3 track beside
       an SRAM's side edge has room for a wire but not for a via, whose M2
       pad then stands 13 nm from the SRAM's obstruction. A routing
       blockage one M3 pitch wide along every SRAM side edge takes that
       track away during detailed route.
     - run 013, a detailed route of run 011's global route with the guard
       (0 markers after 8 iterations); run 014, the clean build of release
       1.1 (0 markers)
   * - RV-2
     - A hold margin of 5 ps inside the block can read -1 ps in the flat
       timing of the top, which reads 4 to 6 ps worse hold than the block
       alone.
     - serious
     - Register-to-register and scan paths keep at least 6 ps at every
       corner, derived in the specification (section Release 1.1). A later
       metal-only change routes only its own nets, so other paths keep
       their slack.
     - ``make check-hold`` on run 014: register-to-register +11.67 ps and
       scan +11.08 ps at FF, more at SS and TT, in both modes
   * - RV-3
     - A dont_touch spare flop stops the tree builder (ODB-0370), and a free
       one is the first cell that the ECO's hold step would swap.
     - serious
     - dont_touch on the combinational spares and the ties only. Spare
       flops are fixed but free for the tree, and the ECO leaves every
       ``spare_*`` instance out by name and stops if one changes.
     - run 014: no ODB-0370 in the tree, no spare among the ECO's 82 swaps,
       the floorplan check's spare items and ``make check-views``'s spare
       table pass on the final database
   * - RV-4
     - No metal-only route had been shown on this block. Routing changed
       nets again on a routed database left 654 markers (run 008), so the
       spares could prove unusable once their base layers are fixed.
     - serious
     - Every group holds two delay cells and two strong buffers. Before the
       release, a trial on the final database routes one spare buffer into
       a net with slack, with every other wire held, and passes signoff's
       frozen, routing and timing checks in a folder of its own.
     - run 015, the metal-only trial on run 014's final database: frozen
       (12 of 12), routing, timing, DRC and LVS pass, no other net's wiring
       changed
   * - RV-5
     - One hold margin for every endpoint lengthens the hold delays of
       about 1,175 input paths, which read -10.0 ps (feature bus) and
       -6.6 ps (refill) before the ECO in run 010.
     - serious
     - The wider margin applies to register and scan endpoints only. While
       the repairs and the ECO run, the minimum delays of the data ports
       are raised by the difference of the two margins, so port paths keep
       the margin of release 1.0.
     - run 014's table of estimate against extraction by path class; the
       input classes' hold stayed at the margin of 1.0 (+0.94 ps at FF)

Release 1.2
-----------

The change of function of release 1.2 (full forward weight, in metal only)
was reviewed the same way, by working the blend through its Booth digits
for weights 255, 254 and 0, and the register port, resets, scan, spares and
sign-off checks through the plan. The blend, the order-free rule for a
CONTROL write, the core reset, scan through a spare flop with only ``QN``
and the spare budget were found sound. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-6
     - ``make signoff`` rebuilds 1.1 from a clean checkout and ``[frozen]``
       compares the edited layout with that rebuild. If a tool version or
       thread count moves one cell by a site, every check still passes and
       the metal of 1.2 no longer fits 1.1's wafers.
     - serious
     - Before the ECO step, ``make`` compares the rebuilt 1.1 with what 1.1
       released, the GDS SHA-256 of its manifest and a committed
       fingerprint of every instance's master, place and orientation, fill
       included, and stops on any difference.
     - run 018, the clean build of release 1.2: GDS SHA-256 and the
       fingerprint of 155,170 instances equal release 1.1's; the fault
       ``moved_base_cell`` (one inverter moved by a site) caught at the
       release run; run 016, a second build of 1.1, gave the same GDS
   * - RV-7
     - Resynthesised fan-in cones cannot be copied onto spares: they need
       cells that no group holds (AND4, AO222), 1.1's own cones cannot be
       removed, and a cone behind a clock gate would reload on every cycle
       of the spare flop's ungated clock.
     - serious
     - The RTL writes the bit as an ungated register with a write mux and
       a synchronous reset, like ``enable``. The netlist patch is written
       by hand on 1.1's nets (write mux and reset from ``QN``, an OR term
       in front of ``read_data[3]``, a mask in front of digit 0's
       registers) and mapped onto spare types.
     - run 018: signoff's equivalence (no register renamed) and gate-level
       simulation pass on the change's configuration, with 15 spares in
       groups 8, 11 and 14 and no cell added, removed, moved or resized
   * - RV-8
     - A configuration of the change that includes the block's limits file
       fails signoff's lock check on every run, and CI that runs only
       design and bench on the patched copy does not show it.
     - serious
     - The change's configuration includes its own locked limits file,
       which holds the block's limits unchanged, keeps its own name so that
       its run does not empty 1.1's output folder, and CI runs lock,
       design, bench, coverage and mutants on the patched copy.
     - CI's run of ``signoff/warp_engine_eco.toml`` (lock, design, bench,
       coverage and mutants pass), and run 018's whole runs of both
       configurations
   * - RV-9
     - With the OR term's address decode lost, STATUS or TILE_SIZE would
       return bit 3 whenever the bit is set, and the planned tests,
       gate-level simulation and equivalence would all pass.
     - minor
     - With the bit set, the bench reads every register address and checks
       bit 3 against the model, and reads CONTROL with the bit clear.
     - ``test=full_forward`` on the patched copy, which fails on a copy
       with the decode lost (STATUS read 0xe for 0x6) while every other
       run passes; the mutants of the new logic in signoff's draws were
       caught

Release 1.3
-----------

The plan of release 1.3 (power recovery, a full respin) was reviewed the
same way, from the requirements, the plan, the locked files, signoff's
help and release 1.2's documents, records and RTL. Five faults were shown.
The savings named in RV-10 come from arithmetic on run 018's figures and
the SRAM abstract's Liberty view, not from a measurement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-10
     - A goal on total power can be met by the SRAM model alone. The
       abstract charges 1.345 pJ on every SRAM clock edge whatever
       ``ce_in`` does (about 21.5 mW for eight banks), so a gate on the
       SRAM clock for the roughly 650 cycles without a bank access would
       take 1.5 to 2.3 mW off ``power_mw`` with the standard cells
       unchanged.
     - serious
     - The goal is on ``power_mw - macro_power_mw``, at most 0.9 times run
       018's value. SRAM clocks and enables stay as in release 1.2, and
       SRAM power is reported beside the goal.
     - the goal ``standard_cell_power_mw`` in ``signoff/warp_engine.toml``
       and its derivation in the specification (Release 1.3, How power is
       measured); run 022 passed it at 15.408 mW with the SRAMs' 38.82 mW
       beside it
   * - RV-11
     - The feature bus stages cannot be gated by valid. The interface has
       ``feature_out_data`` equal ``feature_in_data`` two cycles earlier in
       every cycle, and the bench checks it at every edge with new random
       data whether valid is high or not.
     - serious
     - The feature bus is not a candidate and counts as fixed power. Every
       RTL change names the existing bench run that covers it, since the
       bench already has signoff's twelve runs.
     - the locked bench's twelve runs on 1.3's RTL and netlists (run
       022); release 1.3 changes no RTL beyond the fold
   * - RV-12
     - Wider leaf clusters bring back the clock slew miss of 1.1 (59.1 ps
       at TT on a 71 um leaf against 60) and clock port registers later,
       and ``refill_data[224]`` into bank 3's write register holds only
       +0.79 ps at FF.
     - serious
     - The 30 um clustering limit stays. A clock tree change counts only
       after the port-register spread and the TT clock slew are measured
       on extracted parasitics.
     - run 022 on extracted parasitics: port registers -10.5 to +20.2 ps
       of the mean at SS, clock slew 42.3 ps at TT, hold by class at
       least +8.58 ps (scan, FF) and ports +4.33 ps
   * - RV-13
     - Flavour recovery does not show at TT, where the standard cells leak
       only 0.09 mW, and done on the routed database it is an ECO of
       hundreds of cells.
     - serious
     - Sizing and flavour recovery run in the repair steps before routing,
       only their effect at TT counts toward the goal, and leakage at SS
       is reported beside the SLVT share. The recovery turned out to show
       at TT through internal power, which SLVT cells take more of than
       RVT ones, not through leakage.
     - run 022's power table: 0.971 mW less in combinational logic at TT,
       leakage 0.131 mW at SS against 0.597, SLVT share 0.0%, and an ECO
       of 14 cells
   * - RV-14
     - The fallback of the plan cannot be signed off under the new lock.
       The lock holds 1.2's patched bench at ``tb/warp_engine_tb.sv``,
       while 1.2's commit keeps 1.1's bench there and patches a copy, so
       signoff's lock check fails on both of that commit's configurations.
     - serious
     - On a miss after three well-founded attempts the power goal stays
       open with its best figure and cause, and release 1.3 goes on from
       the best routed database. The release notes say that the commits
       of 1.1 and 1.2 now fail the lock check alone.
     - release notes and README of release 1.3

Release 1.4
-----------

The plan of release 1.4 (a 1.2 GHz speed grade, a full respin) was
reviewed the same way, from the requirements, the plan, the locked files,
signoff's help and release 1.3's documents, records, constraints and
scripts. Three serious faults and three minor points were shown. RV-17 is
answered by the plan as it stands. Figures in the failing cases are
arithmetic on the run records, not measurements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-15
     - At the grade's shares the refill inputs keep 386 ps inside the
       block instead of 470, and the feature bus 345 instead of 420. Run
       022's worst refill path would read about -72 ps and the feature bus
       about -99 ps, while both classes hold only +5.3 and +4.33 ps at
       FF, so delay taken out by sizing or flavour must go back as hold
       delay at about three times its FF value. Moving the feature bus
       stages to their pins and the hold delays beside the registers were
       done in release 1.1 already.
     - serious
     - The two used levers are struck. Each input class is measured as
       its smallest SS delay with FF hold met, split into port buffer,
       wire, hold delay and capture clock. The levers that separate the
       corners are a clock offset of the port registers, listed under
       ``[[timing.offset]]`` within 41.7 ps, and hold delay that scales
       less between corners. The shares stay.
     - run 023 (1.3's database at 0.833 ns, input classes split), and
       the input classes' setup and hold in release 1.4's record; on run
       032 (a clean build, not a release) ``make path-classes`` in
       ``func_1g2`` read the feature bus inputs at +16.5 ps of setup at SS
       and +7.3 ps of hold at FF, and the refill inputs at +18.9 ps and
       -1.9 ps (one endpoint)
   * - RV-16
     - Release 1.3 reads 15.408 mW against its bound of 16.33 mW, and
       giving back its flavour recovery alone would read about 16.38 mW,
       so a grade that passes its timing could fail the block's
       configuration. A bound of 19.60 mW at 1.2 GHz is the same energy
       per cycle and adds no check.
     - serious
     - Every attempt is held to 16.33 mW at 1.0 GHz with ``make
       power-estimate`` before routing, and one over it counts as a miss.
       The grade's configuration records its power without a bound. On a
       miss the grade's flow settings stay behind ``TIMING_MODE`` and
       release 1.4 is built against ``func`` alone.
     - the power estimate in each attempt's record, and the goal of
       ``signoff/warp_engine.toml`` in release 1.4's sign-off; on the
       first routed layout (run 027, not a release run) signoff read
       15.592 mW at 1.0 GHz, and on run 032 (a clean build, not a
       release) 15.627 mW
   * - RV-17
     - The locked limits of the grade's configuration name only ``func``
       and ``shift``, so an SDC at 0.90 ns with the configuration's
       entries edited to match would pass the lock check and could give
       SIGNOFF PASS.
     - serious
     - None needed in the locked file: the grade's period and budgets
       are targets of this release and stand in the project's
       configuration, derived in the specification, as release 1.3's
       power goal did. The entries equal the specification's table, a
       miss is listed in ``signoff/pending`` and never met by loosening
       an entry, and the configuration carries a goal ``period_ns`` of
       at most 0.833.
     - the specification's section "Release 1.4", the goal, and
       ``signoff/warp_engine_grade.toml``
   * - RV-18
     - ``core_rst_n`` to ``refill_ready`` measured 158 to 160 ps at SS in
       runs 014, 018 and 022, against 833 - 250 - 417 - 30 = 136 ps at a
       reset budget of 30% of the period.
     - minor
     - The core reset has 200 ps at the grade, from one synchronizer flop
       of the cluster (about 140 ps at SS), which leaves 186 ps to
       ``refill_ready`` and 228 ps to ``flow_ready``. 1.0 GHz keeps 300
       ps.
     - run 023 (+41.7 ps on 1.3's database at 0.833 ns), the reset paths
       in release 1.4's record, and the integration notes; on run 032
       ``make path-classes`` read ``core_rst_n`` to ``refill_ready`` at
       +34.1 ps of setup at SS in ``func_1g2``
   * - RV-19
     - The metal-only trial's configuration times only ``func`` and
       ``shift``, so a trial on 1.4's database would not show that the
       spares serve at 0.833 ns.
     - minor
     - The trial's configuration times ``func_1g2`` too.
     - the trial on release 1.4's final database; on run 032's (a clean
       build, not a release) the trial passed setup in ``func``,
       ``func_1g2`` and ``shift``, frozen, routing, DRC and LVS, and
       failed slack and electrical on that layout's own hold and slew
       misses
   * - RV-20
     - The drop at 1.2 GHz counts the SRAMs at the locked 2 mW each,
       which does not scale with the clock.
     - minor
     - None needed: the abstract's own power, which signoff adds beside
       it and which does scale, already counts the SRAMs a second time,
       and the drop was 1.31% against 3% in run 022. The specification
       says how the drop at 1.2 GHz counts the SRAMs.
     - IR drop at both clocks in release 1.4's record; on the first
       routed layout (run 027, not a release run) 1.281% at 1.0 GHz and
       1.517% at 1.2 GHz; on run 032 (a clean build, not a release)
       1.290% and 1.529%
