Run 003: power grid pitch
=========================

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 risers under
the M9 straps, and an M8 and M9 mesh whose M9 straps are the block's supply
pins. The first grid took its M7, M8 and M9 pitch of 20.16 um from a hand
estimate at a uniform 5 W/mm2, which gave 13.4 mV of the 21 mV bound (3% of
0.7 V). We then read the drop on the first placed design of run 004 with
OpenROAD's own analysis (``analyze_power_grid -source_type FULL`` at the
slow corner, each SRAM at 2 mW, the M9 straps as sources).

With OpenSTA's default activity the logic drew 74 mW, and VDD dropped by
44.8 mV at worst. The drop grew towards the south edge, where the logic
sits, and peaked over the row lanes. The activity that OpenSTA propagates
through the XOR chains of the carry-save trees grows with their depth: cells
there drew up to 120 uW each, about 70 W/mm2 over a few tens of um2. A
zero-delay workload, as sign-off runs it, toggles a net at most once a
cycle, so that figure is an artefact. With an activity of 0.2 on every cell
output the logic drew 8.5 mW.

Fix
---

The derivation now budgets 40 mW for the logic over the band south of the
SRAM row (about 7,000 um2, 5.7 W/mm2), some five times the figure at an
activity of 0.2, and the M7, M8 and M9 pitch is 10.08 um. M7 carries 1% of
the signal wiring, so the risers cost no routing, and M8 and M9 carry power
only. The script prints its estimate::

   Static drop estimate for each rail: 40 mW over 7068 um2 south of the SRAMs, 5.7 W/mm2
     M6 straps between M7 risers        0.73 mV
     M7 risers between M8 straps        0.76 mV
     M8 straps between M9 pins          0.26 mV
     total                              5.06 mV of 21.0 mV

.. list-table:: Worst static drop on VDD, placed design
   :header-rows: 1

   * - Activity
     - Power (mW)
     - Mesh at 20.16 um
     - Mesh at 10.08 um
   * - OpenSTA default
     - 90
     - 44.8 mV (6.4%)
     - 36.2 mV (5.2%)
   * - 0.2 on every output
     - 24.6
     - 9.6 mV (1.4%)
     - 3.7 mV (0.5%)

The report stage repeats the second case on each placed design. On run 004
it read 3.51 mV on VDD and 3.53 mV on VSS (0.50%).

Not checked
-----------

The workload's activity is not known at this stage, so the power above is
an estimate, and the SRAM figure is the specification's 2 mW, not a model.
OpenROAD's analysis reads the platform's layer resistances and ours for M8
and M9 (``set_layer_rc``), not sign-off's. The hot spots at the default
activity still reach 36 mV and were not treated. The via cut pitches of
0.078 um (M6 to M7) and 0.114 um (M8 to M9) follow the kit's spacing rules,
but no DRC has been run on the grid.
