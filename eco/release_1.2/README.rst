Release 1.2's change in metal only
==================================

These files made release 1.2, the full forward weight wired on release
1.1's spare cells with every other wire held. They are copied unchanged
from commit 9db1134 (release 1.2) and keep that commit's paths below this
folder: ``eco/`` holds the patch of the RTL, model and bench, release
1.1's checksum and its layout fingerprint (written by ``make
eco-fingerprint`` with ``flow/scripts/fingerprint.tcl``), ``flow/`` the
make rules and scripts, and ``signoff/`` the change's sign-off
configuration.

Neither the build nor CI reads this folder. The layouts of release 1.3
and later are full respins, which no longer need the change. The files
run in a checkout of commit 9db1134, where ``make signoff`` builds release
1.1 and signs it off (``signoff-base``), then checks it against the
release, makes the change on it and signs that off (``signoff-eco``);
see the release notes, Release 1.2.
