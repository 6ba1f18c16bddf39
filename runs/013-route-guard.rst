Run 013: detailed route of run 011's placement with the SRAM route guard
=========================================================================

Run 011 stopped in detailed route with two M2 spacing markers beside bank
7 that stayed through 60 iterations::

   violation type: Metal Spacing
     srcs: inst:gen_bank\[7\].u_bank_port.u_sram_bank.u_ram net:net5010
     bbox = (151.6190, 50.4360) - (151.6320, 50.4540) on Layer M2

Cause
-----

The SRAM abstract obstructs M1 to M4 over the whole macro, and bank 7's
left edge is at x = 151.632 um. M3 tracks lie at 0.009 + 0.036 k um, so the
last one outside that edge is at x = 151.605 um, 27 nm from the
obstruction (29 nm on the right edges). An M3 wire there keeps the 18 nm
that M3 needs, but a VIA23 on it has an M2 pad reaching to x = 151.619 um,
13 nm from the M2 obstruction. That gap is exactly the marker's box.

net5010 joins a hold buffer (``hold5028``) to ``_20894_/A``. Its global
route went up the gcell column beside the SRAM, and there the three
nearest full tracks were taken over the whole 12 um run by other nets, so
the only free track was the last one. The router kept the two vias there
in every iteration. Across run 011 no other via stands on these tracks
beside an SRAM, so the track is seldom useful anyway.

Fix
---

``flow/scripts/sram_route_guard.tcl``, sourced by the detailed route
stage, puts an M3 routing blockage one M3 pitch (0.036 um) wide along the
left and right edge of every SRAM, found by query, reaching the halo above
and below. The next track is clear for both vias. The blockage lies
outside the SRAM and leaves M4 free, so the pins are reached as before.
The stage removes the blockages after routing, so the ECO, the DEF and the
GDS never hold them. The script stops if it finds no SRAM, which was seen
on a block with only the technology LEF.

Proof
-----

``flow/scripts/detail_route.tcl`` with the guard, on run 011's own
``5_1_global_route.odb``, 8 threads, with the machine's load average at 11
to 13 from other runs. The log printed ``SRAM route guards: 16 on M3,
0.036 um wide``.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Run 011, markers
     - 10,434
     - 2,060
     - 1,393
     - 84
     - 17
     - 11
     - 2 (to iteration 60)
     -
   * - Run 013, markers
     - 10,497
     - 2,062
     - 1,421
     - 46
     - 12
     - 6
     - 6
     - 0

The stage ended with ``Detailed route: 0 violations left`` and an empty
antenna report after 47.7 minutes, of which 44.8 were routing. The routed
database holds no blockage, and no via or M3 wire stands on any of the 16
guarded tracks.

Not checked
-----------

The database keeps no access points for macro pins, so SRAM pin access was
not compared before and after; the route closing with no marker is the
evidence. No extraction, ECO or signoff ran on this route.
