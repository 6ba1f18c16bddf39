Run 015: metal-only trial on release 1.1
========================================

``make eco-trial-signoff ECO_TRIAL_SIGNOFF_CHECKS=frozen,placement,routing,antenna,corners,parasitics,slack,electrical,drc,lvs``
in run 014's build (commit f8dc7b1 with the trial's scripts, which read the
final database and write only ``build/eco_trial``). The trial shows that a
spare can be used with the base layers of release 1.1 fixed. It is not
released.

The stage found 48 free spare buffers and 62 candidate nets within 15 um
of the first one, each with at least 100 ps of setup and 10 ps of hold at
both corners, and took the nearest::

   Spare: spare_g00_buf_0 (BUFx8_ASAP7_75t_L) at 11340 11610
   Net: port_hold_net_9134624, driver port_hold_9134642/Y
     load u_flow_input.beat_flow\[2\]$_DFF_P_/D
     slow  setup    236.6 ps, hold    111.7 ps
     fast  setup    385.7 ps, hold     50.7 ps
   Changed net: port_hold_net_9134624, 2 pins
   Changed net: spare_g00_buf_0_output, 2 pins
   Changed net: spare_g00_low, 27 pins

The spare's input came off its group's low tie net, which is therefore a
changed net too and was routed whole. Every other net was held as special
wiring from the DEF in a scratch session, the three nets were routed there
and their wires spliced into the database::

   Held nets: 27797, changed nets: 3, other nets left to route: 0
   Detailed route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.
   Held nets compared: 27897, with other wiring: 0; changed nets: port_hold_net_9134624 spare_g00_buf_0_output spare_g00_low

The trial took 2 minutes (48 s to choose and cut, 52 s to route, 12 s to
splice) and its signoff run 10 minutes, 698 s in all.

.. list-table:: signoff of the trial (``signoff/warp_engine_eco_trial.toml``)
   :header-rows: 1

   * - Check
     - Result
   * - frozen (start: run 014's final database)
     - PASS, 12 of 12: base layers, placement, clock tree, logic, ports,
       pins, pin order, outline, V7, M8, V8 and M9 with 0 changes;
       0 cells added, removed, resized or moved, 3 nets rerouted
   * - placement, routing, parasitics, corners, electrical
     - PASS
   * - slack
     - PASS, 36 of 36; worst setup +10.10 ps and hold +0.94 ps, as in run
       014
   * - drc, lvs
     - PASS (deck on its sample of windows, LVS by metal trace)
   * - antenna
     - not applicable, the kit has no antenna rules; the splice's
       ``check_antennas`` found 0 violations

The ``[frozen]`` check was seen to fail on a stand-in trial with one
filler and its neighbour swapped (base layers, 4 changes). The held-wire
comparison was seen to fail on a DEF with one coordinate of another net
moved.

Not checked
-----------

The trial's signoff left out the function, logic, power and drop checks,
since the change adds a buffer to one net and the run was a test of the
method. No functional change was tried, so no patch in ``eco/`` and no
resynthesised netlist exist yet.
