Run 036: the flow of run 035 built again, stopped in global route
==================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=036`` on 8 threads, from a
fresh clone of commit 5301cd9 (the flow of commit bfe2b2e; the commits
between change only documents) into an empty build folder.

Synthesis to the first port hold round at global route repeated run 035
exactly: first wire length 290,849 um; 59, 9 and 0 buffers in the slew
and hold rounds; 307 chain cells resized in the first round, 238 of them
narrower and 69 wider, 14 of which kept their former size. Their former
places had been taken by the wider cells' legalization, and the
legalization of those 14 alone moved them up to 27.3 um (191.2 um in
all).

The full route after the round ended over capacity after its 100
congestion iterations (GRT-0116, with GRT-0704 proposing a layer
adjustment of 0% in place of 9%). The route made again with congestion
allowed left 1 gcell over capacity, which the stage accepts. The two
routes took about 30 minutes. The second round resized 15 cells, and 6
of them kept their former size, legalized up to 28.0 um away. The run
was stopped there, during the second round's incremental route, once
run 037's global route had ended.

Trial of incremental routes of moved cells only
-----------------------------------------------

Beside run 036, a scratch global route of its clock-tree database ran a
form of the rounds that made each round's resizes outside the router's
incremental mode and then moved, with the router watching, only the
cells that legalization had moved: 66 after the first round. Its
incremental route stopped on congestion (GRT-0232) and fell back to a
full route, and it was stopped. Run 037's flow routes nothing in the
rounds.
