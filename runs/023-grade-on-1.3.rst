Run 023: release 1.3 timed at 1.2 GHz
=====================================

Release 1.3's final database (run 022, a clean build of commit b32f21c) was
timed in the grade's mode, ``func_1g2`` at 0.833 ns, and in ``func`` for
comparison, before anything was changed for the grade. Each figure comes
from ``make path-classes CLASS_MODE=func_1g2`` (and ``CLASS_MODE=func``)
with ``CLASS_DB`` and ``CLASS_SPEF`` set to run 022's ``final.odb`` and
``final.spef``: OpenROAD with the SS and FF libraries, the flow's own
extraction of the final layout, and the mode's SDC, setup at SS and hold at
FF. Nothing was routed or signed off in this run.

``func_1g2`` fails on 325 endpoints, in three classes of setup. Hold passes
in every class. ``func`` passes everywhere, and its worst figures differ
from run 022's signoff report by under 1 ps.

Failing endpoints by class
--------------------------

::

   class                setup fail    worst    hold fail    worst
   register             262 / 5518    -134.7     0 / 5455       8.6
   sram_read              0 / 512      534.7     0 / 512      124.3
   sram_write             0 / 592      153.8     0 / 592       11.2
   clock_gate             0 / 78        51.1     0 / 78        78.2
   flow_in                0 / 78        58.0     0 / 78         7.5
   refill_in             44 / 604      -70.3     0 / 604        5.3
   sample_ready_in        0 / 43        12.7     0 / 43         7.0
   feature_in            17 / 257      -61.3     0 / 257        4.4
   reset_in               0 / 252        2.5     0 / 252       11.7
   reset_ready            0 / 2         41.7     0 / 2         54.1
   flow_ready_out         0 / 1        239.4     0 / 1         82.0
   refill_ready_out       0 / 1        210.2     0 / 1         75.3
   sample_out             0 / 17       281.2     0 / 17        38.5
   feature_out            2 / 257      -25.0     0 / 257       56.6
   register_port          0 / 32      5646.8     0 / 32         6.5
   register_port_out      0 / 33      5715.9     0 / 33        73.8


The same classes at 1.0 GHz:

::

   class                setup fail    worst    hold fail    worst
   register               0 / 5518      32.3     0 / 5455       8.6
   sram_read              0 / 512      701.7     0 / 512      124.3
   sram_write             0 / 592      320.8     0 / 592       11.2
   clock_gate             0 / 78       218.1     0 / 78        78.2
   flow_in                0 / 78       149.9     0 / 78         7.5
   refill_in              0 / 604       13.2     0 / 604        5.3
   sample_ready_in        0 / 43       112.9     0 / 43         7.0
   feature_in             0 / 257       13.8     0 / 257        4.4
   reset_in               0 / 252       69.5     0 / 252       11.7
   reset_ready            0 / 2         25.2     0 / 2         54.1
   flow_ready_out         0 / 1        331.3     0 / 1         82.0
   refill_ready_out       0 / 1        293.7     0 / 1         75.3
   sample_out             0 / 17       381.4     0 / 17        38.5
   feature_out            0 / 257       50.2     0 / 257       56.6
   register_port          0 / 32      5646.8     0 / 32         6.5
   register_port_out      0 / 33      5715.9     0 / 33        73.8


Worst path of each class
------------------------

Depth counts the logic cells without delay cells, and wire is the
Manhattan length between pins and the net delay along the path, at SS in
``func_1g2``.

::

   class                slack depth  wire um  wire ps hold cells  hold ps  flavours
   register            -134.7    13     41.7     23.9          0      0.0  RVT 13
                      u_filter_datapath.u_blend.one_reg[3]$_DFF_P_/QN -> u_filter_datapath.u_blend.blend_sum[20]$_DFF_P_/D
   sram_read            534.7     0     32.8      6.7          0      0.0  
                      gen_bank[6].u_bank_port.u_sram_bank.u_ram/rd_out[61] -> gen_bank[6].u_bank_port.read_word[61]$_DFF_P_/D
   sram_write           153.8     1     89.8     16.7          1    256.8  RVT 2
                      gen_bank[7].u_bank_port.address[3]$_DFF_P_/QN -> gen_bank[7].u_bank_port.u_sram_bank.u_ram/addr_in[3]
   clock_gate            51.1     8     28.5     38.0          0      0.0  RVT 8
                      u_csr_core_side.command_address[2]$_DFF_P_/QN -> u_tile_control.u_base_gate.u_icg/ENA
   flow_in               58.0     4     37.8      6.1          0      0.0  RVT 4
                      flow_valid -> u_tile_control.u_base_gate.u_icg/ENA
   refill_in            -70.3     1     74.0     15.4          2    334.4  RVT 3
                      refill_data[56] -> gen_bank[0].u_bank_port.write_word[56]$_DFF_P_/D
   sample_ready_in       12.7     5     24.2      5.3          0      0.0  RVT 5
                      sample_ready -> u_output_fifo.gen_entry[6].u_entry_gate.u_icg/ENA
   feature_in           -61.3     1    150.0     44.4          1    184.0  RVT 2
                      feature_in_data[167] -> u_feature_pipe.west_data[167]$_DFF_P_/D
   reset_in               2.5     6    215.8    111.1          0      0.0  RVT 6
                      core_rst_n -> gen_bank[5].u_bank_port.address[0]$_DFF_P_/D
   reset_ready           41.7     4     73.0     36.9          0      0.0  LVT 3 RVT 1
                      core_rst_n -> refill_ready
   flow_ready_out       239.4     3     35.2      4.4          0      0.0  LVT 2 RVT 1
                      u_flow_input.ready_register$_SDFF_PN0_/QN -> flow_ready
   refill_ready_out     210.2     3     37.7      4.8          0      0.0  LVT 2 RVT 1
                      u_refill_control.ready_register$_SDFF_PN1_/QN -> refill_ready
   sample_out           281.2     2      9.4      1.1          0      0.0  RVT 2
                      u_output_fifo.sample_valid$_SDFFE_PN0P_/QN -> sample_valid
   feature_out          -24.9     2    140.4     31.1          0      0.0  RVT 2
                      u_feature_pipe.east_data[199]$_DFF_P_/QN -> feature_out_data[199]
   register_port       5647.0     2     91.2     22.0          0      0.0  RVT 2
                      csr_req -> u_csr_config_side.u_held_gate.u_icg/ENA
   register_port_out   5716.0     3     71.0      9.4          0      0.0  RVT 3
                      u_csr_config_side.csr_ack$_SDFFE_PN0P_/QN -> csr_ack

Input classes
-------------

For each input class, the worst setup path at SS is split into the port
buffer, other logic, delay cells and wire, with the capture register's
clock against the registers' mean arrival, which the port budgets count
from. The same endpoint's hold at FF and its delay cells there follow, and
"least SS" is the path's SS delay less what its FF hold could give back at
the delay cells' own SS to FF ratio.

::

   class             inside port buf   logic    hold    wire  capture   setup  FF hold FF hold cells least SS
   flow_in            184.6     41.5   137.0     0.0     6.1    -92.5    58.0     94.8     0     0.0    184.6
                    u_tile_control.u_base_gate.u_icg/ENA
   refill_in          384.0     34.2     0.0   334.4    15.4    -12.0   -70.3    117.8     2   130.6     82.4
                    gen_bank[0].u_bank_port.write_word[56]$_DFF_P_/D
   sample_ready_in    265.4     43.8   216.3     0.0     5.3    -99.6    12.7    132.2     0     0.0    265.4
                    u_output_fifo.gen_entry[6].u_entry_gate.u_icg/ENA
   feature_in         332.4    104.0     0.0   184.0    44.4    -21.4   -61.3    104.6     1    78.3    148.4
                    u_feature_pipe.west_data[167]$_DFF_P_/D
   reset_in           529.5      0.0   418.4     0.0   111.1    -26.1     2.5    176.4     0     0.0    529.5
                    gen_bank[5].u_bank_port.address[0]$_DFF_P_/D

At 1.0 GHz the same endpoints have the same parts. Their setup is better
by the 167 ps of period less what their budgets lose at the grade, so by
83.5 ps on the refill inputs and 75.2 ps on the feature bus:

::

   class             inside port buf   logic    hold    wire  capture   setup  FF hold FF hold cells least SS
   flow_in            184.5     41.6   137.1     0.0     5.8    -92.5   149.9     94.8     0     0.0    184.5
                    u_tile_control.u_base_gate.u_icg/ENA
   refill_in          384.5     34.2     0.0   333.9    16.4    -12.0    13.2    117.8     2   130.6     83.3
                    gen_bank[0].u_bank_port.write_word[56]$_DFF_P_/D
   sample_ready_in    265.4     43.8   216.3     0.0     5.3    -99.6   112.9    132.2     0     0.0    265.4
                    u_output_fifo.gen_entry[6].u_entry_gate.u_icg/ENA
   feature_in         332.5    104.0     0.0   183.7    44.8    -21.4    13.8    104.6     1    78.3    148.8
                    u_feature_pipe.west_data[167]$_DFF_P_/D
   reset_in           529.5      0.0   418.7     0.0   110.8    -26.1    69.5    176.4     0     0.0    529.5
                    gen_bank[5].u_bank_port.address[0]$_DFF_P_/D

Diagnosis
---------

The refill and feature bus inputs do not miss for want of time between
the corners. ``refill_data[56]`` carries two delay cells, HB2 and HB4, of
334 ps at SS and 131 ps at FF, and still holds +117.8 ps at FF and +272.4
ps at SS. Without the cells it would need about 18 ps at FF. The cells
came from the port hold step after the tree, whose first round sized every
chain on guessed gains of 8 to 32 ps a cell, against 12.6 to 47.9 ps as
its later rounds measured them, and whose later rounds could only add to a
chain. Of the 61 input endpoints within 20 ps of failing at the grade, 29
carry such chains. Sized to their own FF and SS hold with 5 ps left, all
29 would pass with at least 122.7 ps (arithmetic on these paths: each
path's SS delay cells less its spare hold at each corner, at the cells'
measured ratio).

The other 32 are logic paths without delay cells: ``refill_addr[7]`` to
the banks' address registers (-65.9 ps) and ``refill_valid`` to the banks'
address gates (-53.9 ps). Their RVT drivers and placement buffers run
with 138 ps of slew across some 40 um, and they hold 77 ps or more at FF,
so sizing and flavour can close them without hold cost. The register
class misses by 134.7 ps on paths of 13 RVT cells that flavour recovery
took from LVT and SLVT at 1.0 GHz, where they had 60 ps or more to spare.
The feature bus outputs miss by 24.9 ps over 140 um of wire from the east
stage to its pins.

Fix that followed
-----------------

Two changes, written into the specification's section "Release 1.4"
before the run that tries them: the flow closes in ``func_1g2``, so that
repair and flavour recovery keep what the grade needs, and the port hold
chains are sized both ways and sized again at global route.

