Run 037: release 1.3.1 with port hold rounds in place, routed, signoff failed
===============================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=037`` on 8 threads, from a
fresh clone of commit a690c6e into an empty build folder. Against run 036
the flow changes only the port hold rounds at global route: a chain cell
made narrower keeps its place, one made wider takes the free sites beside
it in its row or the largest size between that fits, or keeps its former
size, and no net is routed again in the rounds.

Global route
------------

Synthesis to global route's slew and hold rounds repeated runs 035 and
036 (first wire length 290,849 um; 59, 9 and 0 buffers). The first port
hold round resized 307 chain cells: 238 made narrower, 34 made wider in
the free sites beside them, none to a smaller size than wanted, and 35
kept at their former size for want of room. The seven later rounds each
asked the same 35 resizes and were refused them, so the rounds ran to
their limit of eight, in seconds each. The stage took 908 s (run 033:
126 minutes).

After the rounds the global-route estimate read setup +21.9 ps at SS and
hold +7.9 ps at FF, with no pin over the slew, capacitance or fanout
limits.

Detailed route and route repair
-------------------------------

Detailed routing took 3,624 s for its 15 passes (0 to 14), whose marker
counts were 13,301, 3,286, 2,412, 458, 197, 109, 88, 42, 37, 29, 20, 20,
3, 3 and 2. The route repair rerouted the markers' three nets among held
wires in 54 s with no marker left (``net5681``, beside bank 0's SRAM pins,
and ``feature_in_data[190]`` and ``[203]``, a short).

Signoff
-------

The flavour-swap ECO took setup from -15.2 to +13.6 ps in one round of 13
swaps and swapped the driver of the worst slew net twice (R to L to SL).
``signoff run`` on the 1.0 GHz configuration then gave SIGNOFF FAIL with
23 checks passed and five failed:

- electrical: 22 pins over the 320 ps slew limit at FF (16 at TT, 5 at
  SS), worst ``_28668_/C`` at 343.3 ps, all loads of ``net1499``, whose
  driver ``wire1500`` (a BUFx16f SLVT that slew repair had put in) stands
  at (89.1, 24.6) um and drives 32 loads, 26 of them near the east edge
  some 75 um away. Global route's estimate had read them under slew
  repair's aim, so the split at global route left the net.
- clocks: two clock pins over 60 ps of slew at TT, worst
  ``u_feature_pipe.west_data[133]$_DFF_P_/CLK`` at 75.9 ps. That register
  and ``west_data[88]`` stand at x = 23 um, and the tree builder hung them
  on the leaf buffer at x = 62 um, 41.8 and 41.5 um away, since placement.
- slack: hold -7.7 ps at FF from ``feature_in_data[133]`` to that
  register, whose clock came late through the same wire, and whose chain
  cell had kept its size for want of room. Setup passed at +11.0 ps.
- routing and drc: one M3 corner spacing (20 nm) at (26.235, 74.490) um
  between ``net5681``, rerouted by the route repair, and the held wire of
  ``gen_bank[1].u_bank_port.u_sram_bank.write_data[41]``. The router keeps
  no corner spacing against held wires on M2 and M3.

Every other check passed, among them lock, bench, equivalence, gate-level
simulation, crossings, LVS, IR drop, power and mutants.

Commits a77963a and d40b533 add the route ECO stage for the first three
and release 1.2's corner spacing measures for routes among held wires
(run 038).
