Run 004: placement and setup repair
===================================

This run takes the netlist from the floorplan through global placement,
electrical and setup repair and detailed placement, at the slow corner with
ideal clocks, scan flops, clock gates, 5% derates and 30 ps of uncertainty.
We ran ``make place report check``. The synthesis netlist changed four times
during the run as the RTL settled; the figures below are all from the last
one (25,021 placed cells, 3,458 scan flops). Three faults of our own scripts
were found on the way.

Placement improvement after repair
----------------------------------

The stage first ran ``repair_timing`` and then ``improve_placement`` and
``optimize_mirroring``. The repair left +3.4 ps, and the placement
improvement, which shortens wires without looking at slack, moved the reset
gate of ``refill_ready`` and ended at -33.2 ps (TNS -146 ps). Legalization
and the improvement now come first, and the repair is followed only by a
legalizing ``detailed_placement``, which moved no cell more than 0.1 um.

scan_en without buffers
-----------------------

The functional constraints hold ``scan_en`` at 0. Neither ``buffer_ports``
nor ``repair_design`` touches a net under case analysis, so the port drove
all 3,538 scan flops and clock gates directly::

   scan_en                               320.0 17342.0 -17022.0 (VIOLATED)
   place1963/A                           320.0 5086.3 -4766.3 (VIOLATED)

OpenSTA keeps one slew for each pin, the worst of all arcs, so the 17 ns
slew passed through every gate that ``scan_en`` holds (the SRAM enables
``ce`` and ``we``) and cost 715 ps in the buffer after the gate. The
global placement and repair stages now free ``scan_en`` until its net is
buffered; ``repair_design`` then put 64 buffers on it. The case analysis is
back in place for the checks and the reports.

SLVT share
----------

The synthesis netlist now holds 27.2% SLVT cells against the limit of 28%.
Repair therefore takes no SLVT cell once synthesis has come within two
points of the limit, and fails if the share passes it. It left 27.0%.

Reset pins
----------

Run 001 suggested the north-west corner for ``core_rst_n``. With
``core_rst_n`` and ``refill_ready`` there, the path to ``refill_ready`` went
out to the refill control by the banks and back, and missed by 193.7 ps.
Both pins are back in the middle of the north edge.

Results
-------

.. list-table:: Last netlist, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair and detailed placement
   * - WNS (ps)
     - -41.4
     - -2.5
   * - TNS (ps)
     - -41.4
     - -2.8
   * - Worst hold at the fast corner (ps)
     -
     - -12.6
   * - Cells (no taps)
     - 25,019
     - 25,021
   * - SLVT share
     - 27.0%
     - 27.0%
   * - Utilization outside the SRAM halos
     - 45.7% at the floorplan
     - 46.8%
   * - Global route overflow
     -
     - 0 (23.3% of the resources)

The two failing endpoints lie between ports. ``core_rst_n`` (300 ps input
delay) reaches ``refill_ready`` (500 ps output budget) through the port
buffer, an inverter, the ready gate of the refill control and two buffers,
172.5 ps against 170 ps. The path to ``flow_ready`` on the west edge misses
by 0.4 ps. Next come the tile control's registers behind ``core_rst_n``
(1.3 ps and up), then ``sample_ready`` into the issue credits (104.8 ps).
The worst path between registers has 198.2 ps, from the footprint side band
(``footprint_row_class[3]``, fanout 40 and 57) into the gather crossbar. The
SRAM read path has 691.8 ps::

   -2.5  core_rst_n                              refill_ready
   -0.4  core_rst_n                              flow_ready
  198.2  u_footprint_sideband.footprint_row_class[3]$_DFF_P_/QN
         u_filter_datapath.u_crossbar.rows[1].columns[3].sample[11]$_DFF_P_/D

The placement follows the plan without any region: bank ports in the
channels and below them, the gather crossbar below the middle of the row,
the row lanes and the vertical pass in the middle and east, the blend and
output FIFO by the sample pins, and the register port in the north-west
corner. The picture ``placed.png`` beside this record is drawn by
``make report``, with each unit in its own colour (feature bus stages red and
orange, bank ports green, crossbar blue, row lanes cyan, vertical pass
magenta, blend violet, output FIFO yellow, register port white). Two runs from the same floorplan gave the same
log line for line.

.. list-table:: Stage run times on 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan
     - 18
   * - power grid
     - 39
   * - scan replacement
     - 18
   * - global placement and scan stitching
     - 116
   * - repair and detailed placement
     - 77
   * - reports, global route and drop estimate
     - 113
   * - floorplan and scan check
     - 5

Not checked
-----------

Hold is left for the stage after the clock tree, so the -12.6 ps above is
only a pointer. The flow times the functional mode only: with ``scan_en``
held at 0, the shift paths through SI were neither timed nor repaired here.
The 2.5 ps miss on ``refill_ready`` was left, since it lies within the
stage's target of -50 ps and the port budgets are the constraints'.
