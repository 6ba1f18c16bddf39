Run 035: release 1.3.1 with a full route after the first port hold round, ended by a machine shutdown
=====================================================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=035`` on 8 threads, from a
fresh clone of commit bfe2b2e into an empty build folder. Against run 034
the flow follows the first port hold round at global route with a full
route of the block, routes the later rounds' nets incrementally, and
leaves a chain cell made narrower in its place.

Synthesis to global route's slew and hold rounds gave the same figures as
runs 033 and 034 (first wire length 290,849 um; 59, 9 and 0 buffers in
the slew and hold rounds; no slew split; no SLVT driver resized). The
first port hold round resized 307 chain cells: 238 made narrower in
place and 69 wider, of which 14 would have moved 21 to 26 um and kept
their former size and place.

The machine was shut down during the full route after that round, and
every run on it ended with it; the build folder was lost. Run 036 is the
same flow built again.
