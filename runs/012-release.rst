Run 012: release sign-off of run 009's layout
=============================================

Runs 010 and 011 did not give a signed-off layout with the corrected flow,
so the release keeps run 009's. Commit 576cf94 returns every stage from
synthesis to fill to the scripts of run 009 (commit 1e0078c) and keeps the
new hand-off views, their checks and the pictures. Nothing that those stages
read differs between the two commits::

   git diff --stat 1e0078c 576cf94 -- rtl constraints flow/config.mk \
     flow/scripts/{load,floorplan,power_grid,scan_replace,scan_stitch,global_place,place}.tcl \
     flow/scripts/{cts,cts_repair,global_route,detail_route,extract,eco,finish}.tcl \
     flow/scripts/{clock_report,timing_summary,legalize}.tcl
   (no output)

In run 009's clone, moved to 576cf94, ``make signoff SIGNOFF_FLAGS=--record
RUN=009`` found every stage's content stamp unchanged and rebuilt only the
views, the manifest and the pictures, then ran signoff and every project
check. The manifest's run label names the layout's build, run 009. The
first attempt stopped at the manifest, which refused the single
``warp_engine.sdc`` that the earlier view script had left in the folder;
that file was removed by hand and the command run again. A build from a
clean checkout has no such file.

Results
-------

signoff gave the same verdict and figures as run 009, and every project
check passed::

   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 0
   project checks 0
   view checks 0
   scan shift 0

``runs/signoff.csv`` came out unchanged (setup +7.35 ps, hold +0.825 ps,
56.24 mW). The view checks on the new views::

   PASS  GDS pins against the database: 1270 shapes, 1238 ports labelled, 0 wrong
   PASS  ss model area: 14651.296 um2 against the outline's 14651.296 um2
   PASS  ss model supplies: VSS VDD as pg_pin, VDD at the kit's 0.63 V, 0 wrong
   PASS  ss model against the flat netlist: 2452 slacks within 10.0 ps, worst +8.02 ps at feature_in_data[238] hold
   PASS  ff model against the flat netlist: 2452 slacks within 6.0 ps, worst +5.20 ps at csr_wdata[27] hold
   PASS  shift_ss model against the flat netlist: 1076 slacks within 10.0 ps, worst +8.02 ps at feature_in_data[238] hold
   PASS  shift_ff model against the flat netlist: 1076 slacks within 6.0 ps, worst +4.91 ps at feature_in_data[238] hold
   PASS  ss setup slack: 7.350 ps here, 7.350 ps in signoff's report, +0.000 ps apart
   PASS  ff hold slack: 0.825 ps here, 0.825 ps in signoff's report, +0.000 ps apart

``signoff run signoff/warp_engine.toml --release`` on the same build:
::

   PASS  faults       1 of 1 items passed, 263 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS warp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The fault ``dropped_model_arc`` takes the clock-to-output arc of
``sample_valid`` out of the SS model in a copy of the build, and
``make check-model`` failed on it as it should.

Stage times (s): views 155, signoff run 455, project and
view checks 214.

Not checked
-----------

This pass did not rebuild the layout; its figures are run 009's, which
repeated run 008's final DEF byte for byte.

After the release
-----------------

The manifest of this run names a commit without local changes because
``scripts/view_manifest.py`` then left ``runs/signoff.csv`` out of its test,
since ``check-views`` wrote the manifest again after ``--record``. A later
commit mends that in make instead: ``check-views`` reads the views without
writing the manifest, which ``make signoff`` writes once before the signoff
run, and the manifest script counts every change again. Neither the view
writers nor any stage changed; ``make check-views`` on this build passed and
left the manifest as it was.
