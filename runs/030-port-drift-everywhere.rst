Run 030: a larger port hold drift on every port, stopped after the tree
=======================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=030`` on 8 threads, from a
fresh clone of commit aeb26e4 into an empty build folder. The commit
answered run 027's three misses with margins:

- port hold chains after the tree aimed 22 ps above the margin on every
  port (``PORT_HOLD_DRIFT``, 5 ps before), and at global route every chain
  was to be sized 12 ps above it;
- slew repair before routing aimed 30% under the limit (20% before);
- the ECO's hold rounds are judged by the hold missing under the margin,
  summed over the endpoints.

The stages to the clock tree ran as in run 027. The repair after the tree
then put in half as many delay cells again as run 027's::

   Port hold round 1: 1316 changes, ...
   Port hold round 2: 187 changes, ...
   Port hold: 1503 delay cells inserted, 0 resized, 1503 on 967 endpoints

against ``997 on 909 endpoints`` in run 027, since every chained port
path aimed 17 ps higher and took a second cell. The first detailed
placement of the setup and hold passes that followed could not place two
of bank 1's registers in the channel beside the bank, and the stage
stopped::

   [INFO DPL-0035]  gen_bank\[1\].u_bank_port.address\[4\]$_DFF_P_
   [INFO DPL-0035]  gen_bank\[1\].u_bank_port.write_word\[61\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

What the drift was for is narrower than every port. On run 027's layout
(commit a83fa72's flow) the port paths that lost the most hold from the
estimates to extraction all end at ``u_feature_pipe.west_data``: up to
24.3 ps from the tree's estimate where they had no chain, up to 13.2 ps
from global route's where they had one. Those registers stand at the west
edge on long clock branches that both estimates read low, and their
capture clock came up to 14.3 ps later on extraction than the registers'
mean. Every other port path lost at most 10.5 ps from global route's
estimate and held +2.9 ps or more on extraction. The drift now applies to
the feature bus inputs alone (``EDGE_HOLD_PORTS``), and after the tree it
only gives a bare endpoint the smallest cell, which global route then
sizes; on run 027's tree that gives 1,005 delay cells on 917 endpoints.

The ECO change was exercised on run 027's routed database (a scratch run
of ``eco.tcl``, not a build): its first hold round, which run 027 had
taken back, now stands::

   Hold round 1: 21 swaps, fast hold -0.4 -> -0.4 ps, under the margin 53.8 -> 29.3 ps, slow setup 11.8 -> 11.8 ps
   Hold round 2: 1 swaps, fast hold -0.4 -> -0.4 ps, under the margin 29.3 -> 28.4 ps, slow setup 11.8 -> 6.7 ps
     taken back

and the scan path into ``u_feature_pipe.east_data[46]`` holds +14.6 ps at
FF in ``func_1g2`` on that database (run 027: +4.24 ps), with no register
or scan path under 6 ps.
