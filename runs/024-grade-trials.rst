Run 024: the grade's flow tried to global route
===============================================

Release 1.3's netlist (the synthesis of run 022, equal to a fresh one
apart from the source paths in its attributes) was taken through the flow
closed in ``func_1g2``, in scratch builds, to global route, while the
port hold step and the global-route estimate were reworked. Nothing of
this run was routed in detail or signed off. Figures are the flow's own
(``report_corner_timing``, setup at SS and hold at FF, in ps; port paths
carry the flow's credit of 6 ps) and ``make power-estimate`` with run
022's activity at 1.0 GHz.

Closing in the grade's mode
---------------------------

Placement repair met the grade with +28.0 ps on ideal clocks. After the
tree, the repairs and the flavour recovery at the grade (7,719 logic cells
to RVT, against 8,975 in release 1.3) left +9.3 ps setup and hold met, at
an estimated 14.994 mW of standard-cell power, against 14.865 mW for
release 1.3's database at the same stage. Release 1.3 signed off at
15.408 mW from that estimate, so about 15.5 mW is expected against the
bound of 16.33 mW.

Port hold chains
----------------

With run 022's measured cell delays as the first guess the step after the
tree put 997 delay cells on 909 endpoints (run 022: 1,070 on 884 at a 5 ps
lower aim), and its second round measured the gains within 3 ps of the
guesses. Three faults of OpenROAD's estimate shaped the step
(``EST-0104 inconsistent parasitics state``):

- resizing a delay cell that insert_buffer had placed in the same
  session, or taking one out by network edits or by ``remove_buffers``,
  stopped the next ``insert_buffer``;
- after a global-route estimate, ``insert_buffer`` stopped outright;
- after a global-route estimate, any resize (``replace_cell`` or
  ``swapMaster``) stopped the resizer's next ``repair_design``, even after
  a new global route.

So chains only grow after the tree and only change size at global route,
at the end of the stage after the resizer's repairs. Resized there by
the routed wires, 340 of 997 cells became smaller.

The first trial left the port paths to the resizer's hold repair at
global route. It put its HB4 at ``feature_in_data[210]``'s pin, and the
cell then drove the wire to the input buffer::

   1    9.4  223.3  193.5  987.7 ^ hold6082/Y (HB4xp67_ASAP7_75t_R)
   1   16.2  132.3  125.3 1113.1 ^ input2416/Y (BUFx2_ASAP7_75t_R)
   -91.6   slack (VIOLATED)

The flow now hides the port paths from that repair by 100 ps more credit.
A later trial lost 17 ps of hold on four feature bus and refill bits,
because setup repair had sized their delay cells up into BUFx2 buffers;
the delay cells are now dont_touch while the resizer works. Once a repair
had resized an old cell, the legalization of the new cells failed on an
overlap with a tap (DPL-0033), so a resized cell is now legalized with the
new ones.

Global-route estimate
---------------------

The values fitted to run 022's extracted clock nets move the registers'
clock earlier at global route. Before the repairs at global route the
trials read:

.. list-table::
   :header-rows: 1

   * - Wire values
     - Setup WNS
     - Setup TNS
     - Hold at FF
   * - platform's
     - -17.3
     - -731.6
     - +6.4
   * - fitted to the extracted clock nets
     - -15.9
     - -20.7
     - +5.4

The gap to extraction is measured on the routed build of release 1.4.

With the delay cells dont_touch during the repairs at global route and the
fitted wire values, the last trial ended global route at +6.7 ps of setup
and +9.6 ps of hold at FF (ports with the credit), with 419 of 994 delay
cells resized smaller at the end of the stage. That flow is release 1.4's.
