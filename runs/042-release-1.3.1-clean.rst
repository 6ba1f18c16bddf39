Run 042: release 1.3.1 built in one run from a fresh clone, equal to run 041
===========================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=042`` on 8 threads, in a fresh
clone of commit a993353 with an empty build folder, given once. It ran
from synthesis to the project checks in 74 minutes (63 to the end of the
signoff run), with global route in 189 s and detailed routing in 2,111 s,
beside CI and the release run of run 041 for part of the time.

Every hand-off view came out byte for byte equal to run 041's, whose
stages had been built at three commits with equal inputs: the GDS
(d6cb31fa ... 2110), the abstract, both netlists, the SPEF, and all six
Liberty models and SDCs. The manifest names commit a993353 without a
local change.

``signoff run signoff/warp_engine.toml`` gave SIGNOFF PASS with 28 checks
and the figures of run 041 (setup +15.804 ps, hold +1.930 ps, standard
cells 15.544 mW); the 1.2 GHz grade's run failed and is not counted, since
the layout closes ``func`` alone. Every project check passed: floorplan
and scan targets, the views read back, ``make check-model`` in all six
views, ``make check-sdc``, ``make check-hold``, ``make check-pins``, the
four-state reset check in both runs and the scan shift through all 16
chains.

``signoff run signoff/warp_engine.toml --release --out
build/signoff/release`` on this build at commit 787b6fb: SIGNOFF PASS,
30 checks passed, among them both release faults and the record within
its bounds of ``runs/signoff.csv``.
