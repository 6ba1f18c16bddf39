Run 022: release 1.3
====================

``make signoff SIGNOFF_FLAGS=--record RUN=022`` on 8 threads, from a fresh
clone of commit b32f21c into an empty build folder. It built release 1.3
from its RTL (release 1.2's function, folded into the source) to GDS and
its views in 84 minutes, 49 of them in detailed routing, and gave SIGNOFF
PASS with every project check passing::

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=54.228 ... setup_slack_ns=0.012339 hold_slack_ns=0.004329 ... standard_cell_power_mw=15.408
   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 0
   project checks 0
   view and hold checks 0
   scan shift 0
   exit 0

``signoff run signoff/warp_engine.toml --release -j 8`` on this build
then passed in 764 s, with both release faults caught. It ran at commit
70ab9b6, whose only change to the flow's inputs drops the prerequisite of
``make check-pins`` on the abstract: a first release run at commit
b32f21c was stopped, because in the fault's copy that prerequisite started
the whole flow again::

   PASS  faults       2 of 2 items passed, 226 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS warp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project checks are the floorplan and scan targets on the placed and
the final database, the views read back, the four-state reset check, each
timing model against flat timing, the delivered SDC, hold by endpoint
class, the abstract's pins against release 1.2's (``PASS  1238 pins, 1270
shapes equal to the reference``) and the scan shift through all 16 chains.

Power
-----

``make power-split`` on the sign-off outputs of run 018 and this run. The
SRAMs are left out of the goal and given beside it.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Class
     - Release 1.2 (run 018)
     - Release 1.3 (run 022)
     - Change
   * - clock network
     - 3.954
     - 2.219
     - -1.735
   * - of which tree buffers, dummy loads, balance chains
     - 3.261, 0.101, 0.485
     - 1.847, 0, 0.275
     -
   * - registers (spare flops aside)
     - 5.729
     - 5.695
     - -0.034
   * - combinational logic
     - 8.404
     - 7.433
     - -0.971
   * - of which port buffers and hold buffers
     - 0.659, 0.326
     - 0.630, 0.286
     -
   * - spares
     - 0.062
     - 0.061
     - -0.001
   * - standard cells (the goal, at most 16.33)
     - 18.149
     - 15.408
     - -2.741 (-15.1%)
   * - SRAMs, beside the goal (abstract and 2 mW each)
     - 38.817
     - 38.820
     - +0.003
   * - total
     - 56.966
     - 54.228
     - -2.739

.. list-table:: Standard cells by unit (mW)
   :header-rows: 1

   * - Unit
     - Run 018
     - Run 022
   * - ``u_filter_datapath``
     - 9.695
     - 8.220
   * - ``u_feature_pipe``
     - 2.812
     - 2.643
   * - ``gen_bank[0]`` to ``[7]``
     - 2.727
     - 2.158
   * - ``u_footprint_sideband``
     - 0.439
     - 0.369
   * - ``u_coordinate_unit``
     - 0.421
     - 0.367
   * - ``u_flow_input``
     - 0.284
     - 0.250
   * - other units
     - 0.358
     - 0.273
   * - clock tree above the gates, shared
     - 0.866
     - 0.635
   * - output-only cones (``ports``) and spares
     - 0.546
     - 0.492

.. list-table:: Each change, expected and measured
   :header-rows: 1

   * - Change
     - Expected (run 020, estimate after the repair)
     - Measured at sign-off
   * - clock buffers sized to their loads, no dummy loads, gates beside
       their leaves
     - 1.66 mW after the tree on release 1.1's netlist, and 158 trims in
       place of 210
     - clock network 1.735 mW lower; 436 tree buffers, 158 trims, 0
       dummy loads
   * - flavour recovery to RVT
     - 0.78 mW on run 018's database
     - combinational logic 0.971 mW lower; 7 SLVT cells left of 6,408
   * - all three
     - 2.56 mW (14.86 against 17.42 mW after the repair), 15.4 mW at
       global route
     - 2.741 mW, 15.408 mW

The combinational part fell by more than the estimate of the recovery
alone. The wires are 4.5% shorter (238,803 against 250,096 um), and the
hold buffers take 0.040 mW less although there are 42 more of them (2,097);
the rest was not split further. Leakage of the standard cells is
0.013 mW at TT and 0.131 mW at SS (``make power-estimate
POWER_ESTIMATE_CORNER=SS`` on the final database), against 0.088 and
0.597 mW in run 018. Cells by flavour, fillers and taps aside:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Run 018
     - Run 022
   * - SLVT
     - 6,408 (23.6%)
     - 7 (0.0%)
   * - LVT
     - 7,429 (27.4%)
     - 4,653 (17.4%)
   * - RVT
     - 13,270 (49.0%)
     - 22,069 (82.6%)

Timing
------

Signoff's slack by mode and corner (``scripts/release_compare.py`` on the
two ``report.json``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Run 018
     - Run 022
   * - setup, func, SS / TT / FF
     - +10.10 / +59.74 / +86.63
     - +12.34 / +69.07 / +93.02
   * - hold, func, SS / TT / FF
     - +25.37 / +11.02 / +0.79
     - +14.61 / +9.76 / +4.33
   * - setup, shift, SS / TT / FF
     - +856.59 / +903.37 / +928.56
     - +859.34 / +906.03 / +931.91
   * - hold, shift, SS / TT / FF
     - as func
     - as func

The worst setup path runs from ``refill_data[56]`` to bank 0's
``write_word[56]`` (+12.34 ps, SS), and the worst hold path from
``feature_in_data[155]`` to the feature bus register ``west_data[155]``
(+4.33 ps, FF). In run 018 they were ``core_rst_n`` to ``refill_ready``
(+10.10 ps) and ``refill_data[224]`` to bank 3's ``write_word[32]``
(+0.79 ps). That refill path now holds +28.2 ps at FF, since bank 2's and
bank 3's write registers are no longer late; the worst refill input holds
+5.3 ps (``refill_data[138]`` into bank 2).

Hold by endpoint class (``make check-hold``), worst of both modes:

.. list-table::
   :header-rows: 1

   * - Class
     - SS
     - TT
     - FF
   * - register to register
     - +24.85
     - +16.22
     - +10.33
   * - scan
     - +18.35
     - +15.72
     - +8.58
   * - SRAM inputs
     - +63.54
     - +31.53
     - +11.21
   * - input port to register
     - +14.61
     - +9.76
     - +4.33 (5 of 1,153 under 6 ps; run 018: 30)

Clock tree
----------

On the extracted parasitics of the final database (``final_clocks_*.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018 (release 1.1's tree)
     - Run 022
   * - port registers from the registers' mean, SS (own aim 30 ps)
     - -20.1 to +35.3 ps
     - -10.5 to +20.2 ps
   * - registers' mean insertion, SS
     - 280.2 ps
     - 255.9 ps
   * - SRAM lead on the registers' mean, SS
     - 54.9 ps
     - 52.5 ps
   * - clock slew, TT (signoff, limit 60 ps)
     - 49.6 ps
     - 42.3 ps
   * - port skew (signoff, limit 50 ps)
     - 35.3 ps
     - 20.2 ps
   * - clock nets' routed length
     - 8,116 um
     - 7,897 um

Global route to extraction, and the ECO
---------------------------------------

Setup after global route and its repair was +1.0 ps and -24.9 ps on the
extraction before the ECO, a gap of 25.9 ps against the aim of about 15
(17.4 in run 014). ``scripts/rc_study.sh`` on this run's databases puts
most of it in the clock again::

   class                     count     placement  global_route     extracted    slack   launch     data  capture
   input, feature bus          257           5.9          -1.2         -23.6    -19.3      0.0      3.2    -12.4
   register to register       5241          38.2          24.2          32.3     11.7    -26.5    -12.4    -26.8
   core_clk registers              278.7         277.0         255.9

The registers' insertion delay reads 21.1 ps shorter on extraction than at
global route (18.6 ps in run 014), so the estimate of the clock wires is
still the cause, and the smaller buffers widened it by 2.5 ps; why was not
traced further. Capture clocks of the input
ports therefore arrive earlier while their launch does not move, and the
feature bus inputs, which hold 0.55 ns of the cluster's budget, carry the
worst of it. The ECO swapped 14 cells (11 for setup, 3 for slew, 16 for
hold in its rounds, some of them the same cells), against 82 in run 014,
and closed at +11.1 ps.

Cells and layout
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 022
   * - cells, taps and fillers aside
     - 27,107
     - 26,729
   * - utilization outside the halos, start / routed
     - 45.4% / 51.5%
     - 45.5% / 50.3%
   * - SLVT share (limit 28%)
     - 23.6%
     - 0.0%
   * - static drop, worst rail (limit 3%)
     - 1.81%
     - 1.31%
   * - wire length
     - 250,096 um
     - 238,803 um
   * - router and deck violations
     - 0, 0
     - 0, 0

Stage times on 8 threads: synthesis 66 s, floorplan to placement 210 s,
clock tree 198 s, its repair 170 s, global route 138 s, detailed route
2,967 s, extraction and ECO 69 s, fill 45 s.

Metal-only trial
----------------

``make eco-trial-signoff`` on this build's final database took the first
free spare buffer and the nearest net with slack, as in run 015, and passed
in 275 s::

   Spare: spare_g00_buf_0 (BUFx8_ASAP7_75t_L) at 11340 11610
   Net: port_hold_net_9804605, driver port_hold_9804623/Y
   Held nets: 27664, changed nets: 3, other nets left to route: 0
   Detailed route: 0 violations left
   Held nets compared: 27766, with other wiring: 0; changed nets: port_hold_net_9804605 spare_g00_buf_0_output spare_g00_low
   PASS  frozen       12 of 12 items passed, 78 s
   SIGNOFF PARTIAL warp_engine_eco_trial (not signed off): 7 passed; not applicable: antenna; not run: ...

The trial's signoff run leaves out DRC and LVS, as its make target does.

``runs/floorplan.png`` (cells by unit, from the final database) and
``runs/routed.png`` (the GDS) are of this run, written by ``make picture``
inside ``make signoff``.

Not checked
-----------

SRAM timing, power and drop rest on the kit's typical-only abstract and
are estimates. signoff's DRC deck ran on its sample of windows only.
