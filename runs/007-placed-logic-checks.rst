Run 007: logic checks on the placed netlist
===========================================

Before the clock tree and routing, we ran signoff's logic and gate-level
checks on the placed database of run 005, with a scratch copy of the
configuration whose ``files.odb`` names ``build/flow/results/3_2_place.odb``
(the routed database did not exist yet)::

   signoff run build/me/placed_check.toml -j 4 \
     --only size,structure,crossings,equiv,gatesim

The run shows that scan replacement, stitching, the reset net split of run
005 and placement repair kept the function, and that the crossings have the
listed structure, before the back end adds the tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note from signoff
   * - size
     - pass, 2 of 2
     - 21,669 of the 100,000 cells planned; synth_cells 23,045
   * - structure
     - pass, 7 of 7
     - the 8 listed unread bits of ``csr_wdata``
   * - equiv
     - pass, 6 of 6
     - compared with ``scan_en`` = 0; ``scan_out`` not compared
   * - crossings
     - pass, 4 of 4
     - shift mode only shifts the chains and was not searched
   * - gatesim
     - pass, 22 of 22
     - all eleven bench runs on the synthesized and the placed netlist

Not checked
-----------

This is not a sign-off run: timing, layout, decks, power and drop were left
out, and the placed netlist has no clock tree yet. The checks must pass
again on the routed database.
