Run 002: outline set by the SRAM row
====================================

The first floorplan built the SRAM row as the plan draws it: four
face-to-face pairs around 8 um channels, 3 um between neighbouring pairs so
that their halos just touch, and 6 um end columns for the feature bus
registers. We ran ``make global_place`` on the netlist of run 001. The
floorplan script sizes the 2:1 outline for 46% of the core outside the SRAM
halos, and grows it further if the SRAM row does not fit. Here the row won::

   standard cells after scan replacement     3524.8 um2 (3442 flops as SDFH)
   free area needed at 46%                7662.7 um2
   die    189.000 x 94.500 um
   free   17151.9 - 6862.6 = 10289.4 um2, utilization 34.3%
   SRAM row 174.76 um wide, 6.04 um left at each end

The plan's estimate of 190 x 95 um assumed about 5,100 um2 of cells. The
netlist holds a third less, and a row of 174.8 um plus its end columns
needs a core at least 186.8 um wide, so the outline cannot shrink to 46%.

Fix
---

Neighbouring pairs now stand back to back (0.128 um apart once the offsets
are snapped to 0.432 um), so their halos overlap, and the row keeps only its
1.5 um halos at the ends (``SRAM_PAIR_GAP = 0``, ``SRAM_ROW_END = 1.5``). The
row is then 165.76 um wide, and the utilization sets the outline::

   SRAMs with 1.5 um halos, 149.14 x 43.50      6487.8 um2
   die    172.800 x 86.400 um
   free   14190.4 - 6487.8 = 7702.7 um2, utilization 45.8%
   die height 86.40 um for the utilization, 85.59 um for the SRAM row: utilization sets the outline

.. list-table:: Same netlist, global placement at the slow corner
   :header-rows: 1

   * - Figure
     - Plan's row
     - Pairs back to back
   * - Die (um)
     - 189.000 x 94.500
     - 172.800 x 86.400
   * - Core (um)
     - 186.840 x 91.800
     - 170.640 x 83.160
   * - Under the SRAMs and halos (um2)
     - 6,862.6
     - 6,487.8
   * - Free core area (um2)
     - 10,289.4
     - 7,702.7
   * - Starting utilization
     - 34.3%
     - 45.8%
   * - WNS after global placement (ps)
     - -271.4
     - -23.1
   * - TNS after global placement (ps)
     - -6,292
     - -37.9

Without end columns the placer puts the feature bus's first stage in the
north-west corner below bank 0 and in channel 0, and the second stage in
channel 3 and below bank 7. The stages still sit at the two ends of the row,
and the bus between them crosses over the SRAMs, but they share channels 0
and 3 with the bank ports. On the netlist of run 004 the four channels
hold 72%, 59%, 57% and 55% of their area in cells, and global routing of
the placed design has no overflow, so no region or blockage was added.

The later netlists of run 004 (3,564 um2 of cells) give a die of
173.880 x 86.940 um at 45.7%.

Not checked
-----------

The worst paths of the first outline were not read, only the totals. The
channels' room for the SRAM hold buffers that the clock tree stage will add
is not known yet. Whether the feature bus really routes over the SRAMs on M6
is seen only after detailed routing.
