Run 005: reset to the ready outputs
===================================

The RTL changes of the coefficient table and the register write decode gave
a netlist with 53 fewer flops (3,405) and a die of 171.180 x 85.590 um. Its
placement, with the flow of run 004 unchanged, missed setup by 63.4 ps on
the path from ``core_rst_n`` to ``refill_ready``::

   300.0  300.0 v input external delay
    37.4  337.4 v core_rst_n (in)
    41.4  378.8 v load_slew974/Y (BUFx16f_ASAP7_75t_L)
    30.8  418.3 v load_slew973/Y (BUFx16f_ASAP7_75t_L)
    11.6  432.7 ^ _27424_/Y (INVx11_ASAP7_75t_L)
    14.5  457.6 v _38772_/Y (NOR2x2_ASAP7_75t_L)
    31.2  488.8 v place1960/Y (BUFx6f_ASAP7_75t_L)
    29.0  528.1 v output3255/Y (BUFx12f_ASAP7_75t_L)
         -63.4   slack (VIOLATED)

The reset's 71 loads are the synchronous clears of the control registers and
the two ready gates. Repair buffered the net as a whole, so the gate of
``refill_ready`` hung behind two buffers of the clear tree. Run 004 met
this path by -2.5 ps only because that placement happened to put the gate
nearer the root. The reset and refill pins also stood over the middle of
the SRAM row, where two SRAMs stand back to back and no cell can sit under
the pins.

Fix
---

* The global placement stage splits the reset net: the clears move behind
  one buffer (``reset_clear_root*``), the gate of ``flow_ready`` behind
  another (``reset_flow_root``), and only those two buffers and the inverter
  of the ``refill_ready`` gate stay on the port's net, which is held
  (``set_dont_touch``). The two buffers stand FIRM in the row under the pin.
  The script finds the ready gates by tracing back from the two output
  ports, and stops with an error if a port is not gated by the reset.
* The reset, clock, ``scan_en`` and refill handshake pins move from the
  middle of the north edge to the channel of SRAM pair 1, so the gates can
  stand right under them.

.. list-table:: Placement at the slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS after global placement (ps)
     - -128.5
     - +21.6
   * - WNS after repair (ps)
     - -63.4
     - +18.5
   * - TNS after repair (ps)
     - -68.8
     - 0
   * - ``core_rst_n`` to ``refill_ready`` (ps)
     - -63.4
     - +18.5
   * - Cells after repair
     - 23,624
     - 23,564
   * - SLVT share
     - 26.5%
     - 26.5%
   * - Placed utilization outside the halos
     - 46.3%
     - 46.0%
   * - Global route overflow
     - not run
     - 0 (22.3% usage)

The path now reads ``core_rst_n`` (36.6 ps on the port's net), the inverter
and NOR2 of the gate, and two buffers to the pin: 151.5 ps of the 170 ps.
The worst register-to-register path has 38.6 ps of slack.

A first try split the net but left the two buffers to the placer, which put
the clear tree's root among its loads: -19.3 ps after global placement and
-8.6 ps after repair, with 27.2 fF on the port's net. Fixing the buffers
under the pin gave the figures above.

Not checked
-----------

Hold was not repaired here, as before. The placement picture in
``runs/placed.png`` is of this run. The clock tree will move the registers'
clock arrival, and the port budgets then count from the mean arrival, so
the reset path is judged again after the tree.
