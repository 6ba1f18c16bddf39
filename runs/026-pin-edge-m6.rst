Run 026: SRAM pin edges with M5 and M6 held back, stopped in global route
=========================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=026`` on 8 threads, from a
fresh clone of commit 4ef328c into an empty build folder. This commit held
back half of M5 and of M6 in global route over a strip along each SRAM's
pin edge (``SRAM_PIN_EDGE_LAYERS := M5 M6``), from 1 um inside the edge to
the halo's outer edge, where run 025's route kept its M6 shorts. The
stages to the clock tree repair were run 025's to the figure (port
registers -8.5 to +12.2 ps from the registers' mean, SRAM lead 45.1 ps).

Its first global route printed the eight strips, for example::

   SRAM pin edge strip (18.312 42.240) to (20.812 84.240): M5 M6 at 50%

and then kept overflow through four rounds of 30 extra iterations, in
which the router dropped the double-width rule of three clock nets to
make room::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_gen_bank\[1\].u_bank_port.u_write_gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: cfg_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_gen_bank\[0\].u_bank_port.u_write_gate.gated_clk

The run was stopped after 21 minutes in global route. M6 is the only
horizontal routing layer that crosses the SRAMs (M1 to M4 are their
obstruction), and the west feature bus crosses bank 0 on it, so a strip
over the SRAM's full height cuts that crossing's capacity by half.

A build of the same commit with ``SRAM_PIN_EDGE_LAYERS=M5`` given to make
(``make detail_route``, a scratch build, not a release run) passed global
route without overflow in 1,052 s, with +6.3 ps setup at SS and +5.5 ps
hold at FF after the repairs (run 025: +6.7 and +9.6 ps with the port
credit). Its detailed route reached no violations at the 12th iteration,
in 1 h 57 min on 8 threads with another build sharing the machine::

   9269 2442 1889 274 105 12 7 7 2 2 2 1 0   (violations, 0th to 12th)
   Detailed route: 0 violations left

against run 025's five violations from the 14th iteration on. Commit
81794ab makes M5 alone the default. Its clean build (run 027) repeated
the scratch build's global route log line for line and was stopped in
detailed routing, since commit 7ea9954 added the route repair for markers
left at the router's end; run 028 is the clean build of that commit.
