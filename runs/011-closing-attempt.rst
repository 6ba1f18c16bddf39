Run 011: clean build with slew margin (stopped in detailed route)
================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=011`` on 8 threads, from a fresh
clone of commit 9e52d6a into an empty build folder: run 010's scripts with
a slew margin of 20% for ``repair_design`` and slew rounds on the finished
global route. Global route ended as judged beforehand on run 010's
placement, with no pin over the slew limit::

   After repair
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         11.7          0.0        9.7          0.0
     fast         90.7          0.0        4.4          0.0
   Slew round 1: 14 buffers
   Slew round 2: 2 buffers
   Slew round 3: 0 buffers

Detailed route then stopped the build. The markers fell as in the runs
before (10,434, 2,060, 1,393, 84, 17, 11), but two stayed through 60
iterations, and the stage failed on them after 62 minutes::

   violation type: Metal Spacing
     srcs: inst:gen_bank\[7\].u_bank_port.u_sram_bank.u_ram net:net5010
     bbox = (151.6190, 50.4360) - (151.6320, 50.4540) on Layer M2
   violation type: Metal Spacing
     srcs: inst:gen_bank\[7\].u_bank_port.u_sram_bank.u_ram net:net5010
     bbox = (151.6190, 62.4780) - (151.6320, 62.4960) on Layer M2
   Detailed route: 2 violations left

Both lie on one net of a buffer that the repair before routing added,
whose M2 wire runs 13 nm too close to the edge of the SRAM of bank 7. Run
010, with the same placement up to the tree, had routed clean without the
slew buffers.

Outcome
-------

Both clean builds of the corrected flow ended without a signed-off layout:
run 010 on slew, run 011 in detailed route. The release candidate is
therefore run 009's layout and scripts. Commit 576cf94 returns every stage from synthesis to fill
to the scripts of run 009 (commit 1e0078c), and keeps the views, their
checks and the pictures. The corrected flow stays in the history (commits
847d68e and 9e52d6a) with its study, and its open points are:

- The two markers beside the SRAM edge: new buffers need the same keep-out
  from the SRAM halo that the placement gives the other cells, or the
  detailed route stage a repair pass for the last few markers.
- The gap between global route and extraction of 17.8 ps in run 010,
  against 67 ps in run 009, is still above the 15 ps aimed at.

Not checked
-----------

No extraction, ECO or signoff ran on this build.
