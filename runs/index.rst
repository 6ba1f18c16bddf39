Runs
====

Each run that decided something has its own record. Slacks are in ps at the
slow corner unless a row says otherwise, and the area in um2 includes the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - :doc:`001-synthesis`
     - synthesis (ideal clocks, no wires)
     - +73.8
     - 0
     - -14.5 at 878 port flops, before repair
     - n/a
     - n/a
     - 8,778 (3,274 cells, 5,504 SRAMs)
