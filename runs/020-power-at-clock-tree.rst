Run 020: power changes judged after the clock tree
==================================================

The candidates for release 1.3 were tried on release 1.1's placed database
of run 018 (release 1.2 differs from it by 15 spare connections), with the
clock tree and repair stages of the flow run again on 4 threads, and
judged with ``make power-estimate``: run 018's workload activity, TT, and
the placement estimate with clock wires at M5's values. The estimate reads
the SRAM's own view, where signoff replaces the SRAM's clock arc for
power, so it reads run 018's final database at 18.081 mW against
signoff's 18.149 mW. Nothing of this run was routed.

.. list-table:: Standard cells on the placement estimate (mW)
   :header-rows: 1

   * - Database
     - After the tree
     - After its repair
   * - run 018 (release 1.1's layout)
     - 17.107
     - 17.417
   * - no dummy loads
     - 16.767
     -
   * - no dummy loads, buffers sized within 40 ps of slow-corner slew
       (BUFx2 to BUFx12)
     - 15.450
     - 
   * - run 018 with flavour recovery to RVT at 60 ps
     -
     - 16.633
   * - both changes (the flow of release 1.3)
     - 15.450
     - 15.038

Clock buffers
-------------

With the sizes BUFx2 to BUFx12 and a slew bound of 40 ps at the loads, the
489 tree buffers became 272 BUFx2, 116 BUFx3, 16 BUFx4, 62 BUFx6f, 3 BUFx8
and 20 BUFx12. The balance then needed 241 trim buffers on 108 branches
(227 with BUFx12 everywhere and no dummy loads, 210 in run 018). Bounds of
60 and 50 ps sized nearly every buffer down to BUFx4 and saved 0.04 to
0.06 mW more, but raised the worst register clock slew on the estimate at
TT from 37.5 to 44.0 ps, where release 1.1's 35.4 ps on this estimate
became 49.6 ps at sign-off against the limit of 60. A bound of 40 ps keeps
the estimate at 37.5 ps, since the feature bus leaves, which set the worst
slew, keep their BUFx12. Allowing BUFx2 and BUFx3 as well as BUFx4 saved
0.13 mW at the same bound.

Upsizing the latest branches to cut the trim chains was tried once and
dropped: the latest branch (bank 6's address gate) moved by up to 13 ps
with each legalization of the resized buffers, so the branch order was
not stable enough to steer.

Flavours
--------

Flavour recovery at a margin of 60 ps moved 8,975 SLVT and LVT logic cells
of run 018's repaired database to RVT and restored one. The slow-corner
setup slack went from +12.1 to +19.1 ps, since RVT cells load their
drivers less. Recovery to LVT alone saved 0.53 mW in place of 0.78.

In the flow of release 1.3 the recovery runs before the setup and hold
passes after the tree. On this run's database it moved 8,969 cells and
restored 8, setup went from -8.5 to -15.9 ps, and the two passes brought it
back to +12.8 ps with hold at +22.8 and +11.0 ps (slow and fast).

Dropped
-------

- ``repair_timing -recover_power 50`` on run 018's repaired database:
  +0.02 mW.
- XOR2 and XNOR2 cells at drive 1 in place of drive 2 on run 018's final
  database: +0.06 mW.
- Placement density 0.70 in place of 0.60: the detailed placer stopped
  (DPL-0036) in the clock tree stage.
- Clock tree cells in RVT: 0.05 mW, for a slower tree whose balance at
  the fast corner was not checked.

On release 1.3's netlist
------------------------

Run 021 built release 1.3's netlist with the two changes and stopped at
global route. Its placed database then took the clock tree and repair
stages again here. The activity of its netlist came from signoff's
gate-level simulation of run 021's repaired database, run through a
configuration kept outside the repository whose ``[files]`` named that
database; its power check then stopped, as the database had no wires.
Moving each clock gate beside the leaf that drives it
took bank 6's address registers from 50 ps after every other branch back
among them, and the balance from 478 trim buffers to 158. With the
activity of signoff's gate-level simulation of run 021's repaired
database:

.. list-table:: Standard cells, release 1.3's netlist (mW)
   :header-rows: 1

   * - Database
     - Estimate
     - Value
   * - run 021, after the repair
     - placement
     - 15.358
   * - gates beside their leaves, after the repair
     - placement
     - 14.855
   * - the same after global route (9% held back)
     - global route
     - 15.415
   * - run 018 after global route, its own activity
     - global route
     - 18.158

Run 018's global-route estimate reads within 0.01 mW of its signoff
figure, so release 1.3 was expected near 15.4 mW against the bound of
16.33 mW before it was routed.

Global route of that database, with each share of the layers held back:

.. list-table::
   :header-rows: 1

   * - Held back
     - First route
     - Stage
     - Setup and hold after the repair, slow (ps)
   * - 12%
     - 18 extra iterations and more, stopped after 8 minutes
     - not finished
     -
   * - 9%
     - 3 extra iterations, 20 s
     - 114 s
     - +1.0, +21.3 (fast +11.0)
   * - 6%
     - none, 10 s
     - 106 s
     - +6.4, +21.3 (fast +11.1)

The flow takes 9%, the nearest to the 12% that detailed routing has
cleared since release 1.0.
