Run 016: release 1.1 built again from its commit
================================================

``make gds`` of commit f8dc7b1 from a fresh clone into an empty build
folder, on 8 threads, in a checkout at another path than run 014's. The
run asks whether the flow repeats exactly, which release 1.2 needs: its
metal fits only release 1.1's base layers, and ``make signoff`` of 1.2
builds 1.1 again before it makes the change.

The rebuilt final database, DEF, SPEF and GDS equal run 014's byte for
byte. The fingerprint of ``flow/scripts/fingerprint.tcl`` (every
instance's name, master, place and orientation, fill included) lists the
same 155,170 instances:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, run 014 and run 016
   * - ``final.gds``
     - b264873711e6a3e6e5cb7e7e9080f91fde935179acec663f5b619d17c715fd30
   * - ``final.def``
     - 471c41fae0cc5791214130d746e3660824aca48d3f02812462d2cbee29f96748
   * - ``final.spef``
     - b956a0536aa4ca18ccd8d88c8e7c0176f6e3b9cd0c72493a3c30c476d6deac7b

Release 1.1 was shown repeatable only by two writes from one database in
run 014. This run is a second full build, so that item of 1.1 is closed.
The placed database of an earlier checkout (``3_2_place.odb``, built at
/work/main before commit f8dc7b1 from the same placement inputs) also gave
the same fingerprint as run 014's, 26,088 instances.

The stages from floorplan to the final database took 4,632 s, 3,558 s of
it in detailed route (3,518 s in run 014). Other machines, thread counts or tool versions were not
tried, and the check against release 1.1 in ``make`` stops release 1.2 on
any of them that moves a cell.
