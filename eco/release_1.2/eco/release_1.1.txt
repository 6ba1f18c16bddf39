# Release 1.1 as released: commit f8dc7b1, run 014. The GDS checksum is the
# one in the release's manifest. release_1.1.fingerprint.gz was written from
# run 014's final database by flow/scripts/fingerprint.tcl
# (make eco-fingerprint ECO_FINGERPRINT_DB=...), then gzip -n -9.
gds_sha256 b264873711e6a3e6e5cb7e7e9080f91fde935179acec663f5b619d17c715fd30
