Release notes
=============

Release 1.0
-----------

Release 1.0 is the routed and signed-off ``warp_engine`` block on ASAP7 at
1.0 GHz, with its hand-off views for the NPU cluster.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0, tag ``v1.0`` on the commit that carries these notes
   * - Layout
     - run 009: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
       commit 1e0078c into an empty build folder, SIGNOFF PASS (28 checks
       passed), every project check passed, the same final DEF as run 008
       (md5 40ce7810664731bc57a2071df6510062)
   * - Views and sign-off
     - run 012: ``make signoff SIGNOFF_FLAGS=--record RUN=009`` at commit
       576cf94 in run 009's build folder, which rebuilt only the views and
       pictures; SIGNOFF PASS (28 checks passed), every project check and
       view check passed, ``runs/signoff.csv`` unchanged
   * - Release bars
     - ``signoff run signoff/warp_engine.toml --release`` on run 012's build:
       SIGNOFF PASS, 30 checks passed (the release fault ``dropped_model_arc``
       caught by ``make check-model``, and the record within its bounds of
       ``runs/signoff.csv``)
   * - Back-end inputs
     - No input of a stage from synthesis to fill differs between 1e0078c,
       576cf94 and the release commit (run 012's record gives the
       ``git diff`` over them). After 576cf94 only documents and run
       records changed.

Hand-off
--------

``make views`` leaves every view in ``build/flow/views`` with
``MANIFEST.json``, which gives each file's SHA-256, the commit and run, and
the corner and mode of each timing view. SS is 0.63 V and 100 C, FF 0.77 V
and 0 C. How each view was made and checked is in the integration notes.

.. list-table:: MANIFEST.json of run 012 (commit 576cf94, run label 009)
   :header-rows: 1
   :widths: 24 10 12 54

   * - File
     - Kind
     - Corner, mode
     - SHA-256
   * - ``warp_engine.gds``
     - layout
     - none
     - ``51e3ef76997c45d7581aa3314425b94bd5bf24aa7dff595baa486dbfc71f1a8e``
   * - ``warp_engine.lef``
     - abstract
     - none
     - ``124a465c1289498d47227f286fc26223aac714c874bda08f7195b3decdcb1e21``
   * - ``warp_engine.v``
     - netlist
     - none
     - ``bb03a82d5f4acea32df47a3a5a1663298cfc7a54f85e465344e28473ceb58b28``
   * - ``warp_engine_pg.v``
     - netlist
     - none
     - ``fae1de6ea524df9b8d7c0cc1efd226b70a0bc6e17cf2fbd775484e1d8f164187``
   * - ``warp_engine.spef``
     - parasitics
     - none
     - ``a0dcd20698918f451cc34d74d673bb1b8ddfcd99401931c2aa6fc8bc5497d939``
   * - ``warp_engine_ss.lib``
     - liberty
     - ss func
     - ``865b1350142b819b941f5ffeb5511c78b0ecb5a803cf74df74905488706576cf``
   * - ``warp_engine_ss.sdc``
     - sdc
     - ss func
     - ``73c8364a65d40ce9ad2f636f00c32d095e5ea7ef35f826ca36d74a39ce8d7fd3``
   * - ``warp_engine_ff.lib``
     - liberty
     - ff func
     - ``fc379378db411514b5f11850732f13c3fd83e3ecb51aa0211ddf73b875277809``
   * - ``warp_engine_ff.sdc``
     - sdc
     - ff func
     - ``7d569910c161e00835e27af5adbc84fa0e2564dfb0575ad71c67c1d2ecd114a9``
   * - ``warp_engine_shift_ss.lib``
     - liberty
     - ss shift
     - ``4b0231790ed88c607e8e5961ef45008fbbbfafda04882c518b2ef8544d76791f``
   * - ``warp_engine_shift_ss.sdc``
     - sdc
     - ss shift
     - ``df062657ae8939fb6107394360bac865c9b4480633dbeddad2dd3d130cab42b9``
   * - ``warp_engine_shift_ff.lib``
     - liberty
     - ff shift
     - ``423f548844eaa68f979c89159cf1b7e894121b6895c947d6bf39f775ea274a85``
   * - ``warp_engine_shift_ff.sdc``
     - sdc
     - ff shift
     - ``adb7591805722a17866bd322d747183b858092ce128045fcc61d868688e6668b``

Measured against the targets
----------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release build
   * - Clock at SS
     - 1.0 GHz
     - setup +7.4 ps, hold +0.8 ps (worst of both modes and three corners)
   * - Sustained rate, one refill every 32 cycles
     - at least 0.95 footprints per cycle
     - 0.9672
   * - Latency, beat accepted to sample valid
     - at most 17 cycles
     - 15
   * - Cells
     - at most 50,000
     - 23,045 synthesized, 25,686 routed (taps and fillers aside)
   * - Die area
     - 14,650 to 14,652 um2
     - 14,651.3 um2 (171.180 x 85.590 um)
   * - SLVT share
     - at most 28%
     - 25.0%
   * - Static IR drop per rail
     - at most 3%
     - 1.24% VDD, 1.33% VSS
   * - Port registers from the registers' mean, clock-pin slew
     - at most 50 ps, at most 60 ps
     - 18.7 ps, 47.3 ps
   * - DRC, LVS, routing
     - clean
     - clean (DRC deck on 36 of 162 windows, LVS by metal trace)
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
   * - Power on the workload at TT
     - no bound
     - 56.2 mW, 1.12 mW of it leakage, with the SRAMs counted twice

Known limits
------------

- The SRAM is the kit's ``fakeram_256x64`` abstract: typical-only timing
  carried with a 10% derate, and no layout, so DRC and LVS treat it as a
  black box. Its view has internal power (22.8 mW on the workload), and
  the specification's estimate of 2 mW per SRAM is added on top, so the
  total counts the SRAMs twice.
- The kit has no LVS deck. LVS traced metal and vias to the cells' pins
  without extracting devices, and the DRC deck ran on 36 of the die's 162
  windows.
- The Liberty models carry no derate, a derate applied by the cluster does
  not reach their input setup and hold arcs, and their early
  clock-to-output is up to 5% late. Hold at the block's boundary is best
  timed flat (integration notes, section Timing the block in the cluster).
- Hold inside the block is thin at FF (+0.8 ps).
- The released flow closes timing in its ECO (79 flavour swaps after the
  extraction read setup 67 ps lower than global route). A corrected flow
  that brought the gap to 17.8 ps was not signed off in this release
  (runs 010 and 011).
- The flow's own clock report of the released scripts times routed
  databases without wire parasitics; signoff's figures and the finish
  stage's report are the right ones.
