Run 019: where release 1.2's power goes
=======================================

``make power-split POWER_SIGNOFF_DIR=...`` on the sign-off output of run
018 (release 1.2, commit 9db1134), which it only reads. The split takes
signoff's per-instance power on the workload at TT and the activity of
its gate-level simulation, and dumps the final database for the netlist.
Its classes add up to signoff's 18.149 mW of standard cells, and each
equals signoff's own clock, sequential and combinational figure. Nothing
was built or changed. A copy of the run's folder without the activity
file stops the split (``make power-split-fault``, four broken copies, all
caught)::

   power_split: .../run018_no_activity/activity/activity.tcl: missing

By class and by unit
--------------------

::

   Power by class (mW)
     class                                 cells  internal switching  leakage    total  share  signoff
     clock network                          1036     2.318     1.632    0.004    3.954  21.8%    3.954
       tree buffers and inverters            501     1.839     1.420    0.002    3.261  18.0%
       balance buffers (clock_trim_*)        210     0.305     0.180    0.000    0.485   2.7%
       dummy loads (clkload*)                247     0.099     0.000    0.002    0.101   0.6%
       clock gates (ICG*)                     78     0.075     0.032    0.000    0.107   0.6%
     registers                              3405     4.086     1.633    0.009    5.729  31.6%    5.789
     combinational                         22186     3.643     4.687    0.074    8.404  46.3%    8.406
       logic and repair buffers            18906     3.373     3.973    0.073    7.419  40.9%
       port buffers (input*, output*)       1225     0.162     0.496    0.001    0.659   3.6%
       hold buffers (hold*, port_hold_*)    2055     0.108     0.218    0.000    0.326   1.8%
     spares (spare_*)                        480     0.061     0.000    0.001    0.062   0.3%
     fillers and taps                     128055     0.000     0.000    0.000    0.000   0.0%

::

   
   Power by unit (mW)
     unit                      flops    clock registers  combin.    other    total  share
     u_filter_datapath           998    1.258     2.062    6.375    0.000    9.695  53.4%
     u_feature_pipe              514    0.315     1.421    1.076    0.000    2.812  15.5%
     u_footprint_sideband        126    0.161     0.236    0.042    0.000    0.439   2.4%
     u_coordinate_unit           109    0.127     0.198    0.096    0.000    0.421   2.3%
     gen_bank[4]                 136    0.117     0.210    0.026    0.000    0.353   1.9%
     gen_bank[7]                 136    0.117     0.190    0.043    0.000    0.350   1.9%
     gen_bank[1]                 136    0.120     0.186    0.041    0.000    0.346   1.9%
     gen_bank[5]                 139    0.118     0.203    0.025    0.000    0.345   1.9%
     gen_bank[6]                 136    0.122     0.183    0.038    0.000    0.343   1.9%
     gen_bank[2]                 136    0.112     0.196    0.029    0.000    0.337   1.9%
     gen_bank[3]                 136    0.122     0.185    0.023    0.000    0.330   1.8%
     gen_bank[0]                 136    0.116     0.177    0.030    0.000    0.323   1.8%
     u_flow_input                103    0.092     0.128    0.064    0.000    0.284   1.6%
     u_output_fifo               138    0.050     0.043    0.015    0.000    0.108   0.6%
     u_tile_control               67    0.046     0.041    0.007    0.000    0.094   0.5%
     u_csr_core_side             165    0.048     0.035    0.009    0.000    0.091   0.5%
     u_issue_control              19    0.000     0.032    0.016    0.000    0.047   0.3%
     u_csr_config_side            65    0.007     0.001    0.001    0.000    0.009   0.0%
     u_refill_control             10    0.004     0.004    0.001    0.000    0.009   0.0%
     clock tree, ungated           0    0.866     0.000    0.000    0.000    0.866   4.8%
     ports                         0    0.000     0.000    0.444    0.000    0.444   2.4%
     spares                       48    0.037     0.000    0.003    0.062    0.102   0.6%

The filter datapath takes half of the standard cells' power and the
feature bus a sixth. The feature bus stays as it is (its data follows the
input in every cycle), so 2.8 mW are fixed.

Clock gates and the tree
------------------------

82.8% of the ``core_clk`` registers sit behind a clock gate. The gates of
the filter pipeline, the bank read ports and the coordinate stages are
enabled on 0.873 of the cycles, twice the flow beat rate of 0.437, since
every beat issues a forward and a backward footprint. The bank write
gates open on 0.050 and the register port's gates almost never. So the
gated registers load only data that is used, and their logic does not
switch in the bubbles. Gating deeper in the datapath has little left to
take.

The tree is where the power is not needed. Every buffer is a BUFx12, and
each gate's subtree is a small tree of its own with a root buffer, leaves
of six to twelve registers and dummy loads that even out the leaves::

     core_clk ungated  buffers              1  BUFx12             2    0.020
     core_clk ungated  buffers              1  BUFx2              1    0.001
     core_clk ungated  buffers              2  BUFx12             3    0.071
     core_clk ungated  buffers              2  BUFx2              1    0.001
     core_clk ungated  buffers              3  BUFx12            21    0.223
     core_clk ungated  buffers              3  BUFx2              1    0.001
   --
     core_clk ungated  buffers              4  BUFx12             4    0.080
     core_clk ungated  buffers              4  BUFx2              1    0.001
   --
     core_clk ungated  buffers              5  BUFx12             6    0.056
     core_clk ungated  buffers              5  BUFx2              1    0.002
   --
     core_clk ungated  buffers              6  BUFx12             1    0.021
   --
     core_clk ungated  buffers              7  BUFx12             4    0.123
   --
     core_clk ungated  buffers              8  BUFx12             7    0.100
     core_clk ungated  buffers              9  BUFx12            21    0.277
   --
     core_clk gated    buffers              5  BUFx12             4    0.021
     core_clk gated    buffers              6  BUFx12            82    0.398
     core_clk gated    buffers              7  BUFx12           276    1.588
     core_clk gated    buffers              8  BUFx12            46    0.268
     core_clk gated    dummy loads          -  all              232    0.088
   --
     core_clk gated      484    4399.2    3234.8

The 408 BUFx12 below the gates take 2.28 mW, the ungated ones 0.98 mW,
the balance chains 0.49 mW and the 247 dummy loads 0.10 mW (with their
input load on the leaves, 0.34 mW on the estimate of run 020).

Flavours
--------

A quarter of the cells are SLVT. On run 018's database after the repairs
of the tree, with the placement estimate, 6,246 of the 6,257 SLVT logic
cells have more than 200 ps of setup slack at the slow corner. On the
final database the 6,405 SLVT logic cells take 1.94 mW of internal power,
and 1.34 mW when timed as RVT cells on the same activity (``make
power-estimate`` with the extraction of run 018). Leakage of the standard
cells is 0.088 mW at TT and 0.597 mW at SS.

Buses
-----

::

   Toggle rates of ports (toggles per bit and core_clk cycle, core_clk at 1.000 GHz)
     port                   dir     bits    mean     max
     refill_data            input    512   0.027   0.038
     feature_in_data        input    256   0.500   0.513
     feature_out_data       output   256   0.499   0.513
     flow_data              input     72   0.220   0.225
     csr_rdata              output    32   0.000   0.001
     csr_wdata              input     32   0.003   0.004
     sample_data            output    16   0.210   0.224
     scan_in                input     16   0.000   0.000
     scan_out               output    16   0.282   0.508
     refill_addr            input      8   0.014   0.055
     csr_addr               input      4   0.003   0.003
     csr_ack                output     1   0.006   0.006
     csr_req                input      1   0.006   0.006
     csr_write              input      1   0.003   0.003

   Toggle rates of the 16 widest register buses (bit and generate indices folded)
     register                                                    bits    mean     max
     gen_bank[*].u_bank_port.read_word                            512   0.429   0.469
     gen_bank[*].u_bank_port.write_word                           512   0.027   0.038
     u_feature_pipe.east_data                                     256   0.499   0.513
     u_feature_pipe.west_data                                     256   0.499   0.513
     u_filter_datapath.u_crossbar.rows[*].columns[*].sample       256   0.427   0.448
     u_output_fifo.gen_entry[*].word                              112   0.000   0.000
     u_filter_datapath.lanes[*].u_lane.lane_sum_reg               104   0.378   0.449
     u_filter_datapath.lanes[*].u_lane.product_sum                104   0.401   0.447
     u_filter_datapath.lanes[*].u_lane.product_carry               92   0.299   0.432
     gen_bank[*].u_bank_port.address                               64   0.418   0.873

``refill_data`` and the bank write words barely move on the workload,
and the output FIFO's seven entries are never written, so none of them is
worth a change.
