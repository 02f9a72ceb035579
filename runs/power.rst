=====
Power
=====

Release 1.0 signed off at 140.8 mW for the base revision and 141.7 mW for revision eco, on the
testbench's workload at 111 MHz, at the typical corner (1.20 V, 25 C) with extracted parasitics
(sign-off record, section Release 1.0). This record breaks those figures down by unit, kind and
register group, as the starting point of the power work of release 1.1.

Release 1.0
===========

The tables were written by ``scripts/power_breakdown.py`` (``make power-breakdown``) from the
sign-off run folders of the release run: ``make signoff`` on commit 3d638f1, which left
``build/signoff/combiner`` and ``build/signoff/combiner-eco``. The script read each folder in 14 s
(base) and 17 s (revision eco). Its totals by kind equal the figures of the sign-off report:
sequential 77.8 mW, combinational 14.0 mW, macros 31.5 mW, and clock 17.4 mW, which is the clock
tree and the clock gates together. The rules by which cells are given a unit and a kind are
given in Power breakdown on typed-in runs. Logic that serves several units is shared evenly among them,
so the combinational figure of a unit is an estimate, while every other column is the sum of
whole instances.

Base revision by unit and kind:

==================  ==========  ===============  ================  ==========  ==================  ==========
Unit                flops (mW)  clock tree (mW)  clock gates (mW)  SRAMs (mW)  combinational (mW)  total (mW)
==================  ==========  ===============  ================  ==========  ==================  ==========
line units              69.050            8.336             0.017      31.129              11.163     119.695
motion estimators        6.101            1.233             0.042       0.403               1.902       9.680
register ring            0.156            0.189             0.013       0.000               0.005       0.364
group input              0.953            0.145             0.000       0.000               0.167       1.265
output merge             1.537            0.145             0.000       0.000               0.192       1.874
reset and scan           0.013            0.000             0.000       0.000               0.609       0.622
clock tree, shared       0.000            7.329             0.000       0.000               0.000       7.329
other                    0.000            0.000             0.000       0.000               0.000       0.000
total                   77.810           17.377             0.072      31.532              14.038     140.829
==================  ==========  ===============  ================  ==========  ==================  ==========

Line units and motion estimators by line:

==================  ==========  ===============  ================  ==========  ==================  ==========
Unit                flops (mW)  clock tree (mW)  clock gates (mW)  SRAMs (mW)  combinational (mW)  total (mW)
==================  ==========  ===============  ================  ==========  ==================  ==========
line unit 0             11.417            1.459             0.003       5.183               1.853      19.915
line unit 1             11.602            1.305             0.003       5.194               1.860      19.964
line unit 2             11.428            1.376             0.003       5.188               1.908      19.903
line unit 3             11.432            1.444             0.003       5.186               1.873      19.939
line unit 4             11.591            1.419             0.003       5.193               1.867      20.073
line unit 5             11.578            1.334             0.003       5.185               1.801      19.901
motion estimator 0       1.019            0.184             0.007       0.067               0.266       1.542
motion estimator 1       1.013            0.197             0.007       0.067               0.338       1.622
motion estimator 2       1.015            0.194             0.007       0.067               0.336       1.619
motion estimator 3       1.016            0.265             0.007       0.067               0.269       1.624
motion estimator 4       1.011            0.222             0.007       0.067               0.342       1.649
motion estimator 5       1.027            0.171             0.007       0.067               0.351       1.624
==================  ==========  ===============  ================  ==========  ==================  ==========

Register groups, by power. Clocked is the number of clock edges per core clock cycle (1.000 is
every cycle), and Q changes the mean number of output transitions per core clock cycle:

================  ===============================  =====  ==========  =======  =========
Unit              Register                         Flops  Power (mW)  Clocked  Q changes
================  ===============================  =====  ==========  =======  =========
line unit         history                           6240      51.844    1.000      0.455
line unit         u_filter.partial                   324       2.102    1.000      0.257
motion estimator  group_best                         432       1.939    1.000      0.012
line unit         u_filter.weight                    432       1.857    1.000      0.001
line unit         write_data                         192       1.663    1.000      0.455
line unit         write_data_oldest                  192       1.654    1.000      0.455
line unit         write_data_old                     192       1.601    1.000      0.455
line unit         read_data_odd                      192       1.198    1.000      0.206
line unit         read_data_even                     192       1.145    1.000      0.206
output merge      first_pair                         192       1.010    1.000      0.057
line unit         u_filter.filtered                   96       0.940    1.000      0.455
group input       group_sum                          128       0.920    1.000      0.402
line unit         stream_sample                       96       0.840    1.000      0.456
motion estimator  stored                             192       0.770    1.000      0.007
line unit         write_address                       66       0.539    1.000      0.224
motion estimator  first_sum                         1026       0.523    0.060      0.010
line unit         fetch_address                       66       0.494    1.000      0.224
line unit         add_address                         66       0.493    1.000      0.224
motion estimator  second_sum                         912       0.468    0.060      0.009
line unit         read_address                        66       0.412    1.000      0.224
motion estimator  window                             816       0.408    0.056      0.027
motion estimator  fetch_index                         72       0.295    1.000      0.009
line unit         stream_depth                        72       0.283    1.000      0.021
line unit         pair_sum                            96       0.267    0.114      0.060
line unit         pair_diff                           96       0.263    0.114      0.056
motion estimator  fetch_address                       54       0.214    1.000      0.003
motion estimator  sample_value                        48       0.202    1.000      0.026
motion estimator  store_write_address                 54       0.201    1.000      0.006
motion estimator  store_write_data                    48       0.194    1.000      0.054
output merge      second_pair                         32       0.177    1.000      0.198
line unit         add_select                          30       0.174    1.000      0.176
line unit         stream_group                        18       0.155    1.000      0.583
motion estimator  load_bytes                          24       0.144    1.000      0.028
output merge      out_sum                             16       0.144    1.000      0.198
motion estimator  lag                                 30       0.125    1.000      0.002
line unit         filter_depth                        24       0.117    1.000      0.000
motion estimator  fetch_bytes                         24       0.117    1.000      0.028
output merge      out_diff                            16       0.117    1.000      0.199
motion estimator  priming                             24       0.115    1.000      0.000
motion estimator  store_write_bytes                   24       0.107    1.000      0.056
line unit         fetch_match                         18       0.096    1.000      0.063
register ring     shift_table                        642       0.082    0.018      0.003
line unit         filter_offset                       12       0.074    1.000      0.002
line unit         write_last                           6       0.050    1.000      0.229
line unit         pair_strobe                          6       0.042    1.000      0.229
line unit         write_enable                         6       0.042    1.000      0.006
line unit         add_write                            6       0.042    1.000      0.006
line unit         fetch_write                          6       0.042    1.000      0.006
line unit         add_rotation_end                     6       0.041    1.000      0.229
line unit         add_last                             6       0.041    1.000      0.229
line unit         fetch_rotation_end                   6       0.041    1.000      0.229
line unit         fetch_last                           6       0.041    1.000      0.229
line unit         write_rotation_end                   6       0.041    1.000      0.229
line unit         fetch_overwrite                      6       0.040    1.000      0.135
line unit         add_inverted                         6       0.039    1.000      0.000
line unit         fetch_inverted                       6       0.039    1.000      0.000
line unit         read_rotation_end                    6       0.035    1.000      0.229
motion estimator  store_write                          6       0.034    1.000      0.113
output merge      first_valid                          6       0.033    1.000      0.113
line unit         read_last                            6       0.033    1.000      0.229
motion estimator  load_zero                            6       0.033    1.000      0.113
line unit         read_overwrite                       6       0.033    1.000      0.135
motion estimator  second_pass                          6       0.032    1.000      0.113
line unit         firing_cut                           6       0.032    1.000      0.000
motion estimator  fetch_read                           6       0.031    1.000      0.113
motion estimator  sample_pending                       6       0.031    1.000      0.113
motion estimator  group_valid                          6       0.031    1.000      0.007
line unit         line_running                         6       0.030    1.000      0.000
motion estimator  window_complete                      6       0.029    1.000      0.007
line unit         line_started                         6       0.029    1.000      0.000
motion estimator  restart                              6       0.029    1.000      0.000
motion estimator  sample_last                          6       0.028    1.000      0.007
line unit         read_write                           6       0.028    1.000      0.006
output merge      out_line                             3       0.028    1.000      0.188
line unit         write_inverted                       6       0.028    1.000      0.000
group input       slot                                 3       0.024    1.000      0.583
line unit         read_inverted                        6       0.023    1.000      0.000
line unit         firing_inverted                      6       0.022    1.000      0.000
register ring     copy_step                            4       0.020    1.000      0.000
output merge      second_line                          3       0.016    1.000      0.188
register ring     gen_slice.delay                    336       0.013    0.000      0.000
register ring     update_stage                       642       0.009    0.000      0.000
output merge      out_valid                            1       0.008    1.000      0.115
reset and scan    u_core_reset.second_stage            1       0.007    1.000      0.000
register ring     u_request_sync.q                     1       0.006    1.000      0.000
reset and scan    u_core_reset.first_stage             1       0.006    1.000      0.000
register ring     u_request_sync.first_stage           1       0.005    1.000      0.000
group input       first_rotation                       1       0.005    1.000      0.000
register ring     acknowledge                          1       0.005    1.000      0.000
line unit         pair_valid                           6       0.005    0.114      0.000
register ring     table_loaded                         1       0.005    1.000      0.000
output merge      second_valid                         1       0.004    1.000      0.115
group input       inverted                             1       0.004    1.000      0.000
register ring     active_coefficients                288       0.002    0.000      0.000
register ring     u_ring_reset.second_stage            1       0.002    0.225      0.000
register ring     u_table_loaded_sync.q                1       0.002    0.225      0.000
register ring     u_acknowledge_sync.q                 1       0.001    0.225      0.000
register ring     u_ring_reset.first_stage             1       0.001    0.225      0.000
register ring     u_acknowledge_sync.first_stage       1       0.001    0.225      0.000
register ring     request                              1       0.001    0.225      0.000
register ring     u_table_loaded_sync.first_stage      1       0.001    0.225      0.000
register ring     gen_slice.reference                 18       0.001    0.000      0.000
register ring     shift_status                         4       0.000    0.018      0.000
================  ===============================  =====  ==========  =======  =========

Revision eco by kind, against the base:

=============  =========  ========  ===============
Kind           Base (mW)  ECO (mW)  Difference (mW)
=============  =========  ========  ===============
flops             77.810    77.920           +0.110
clock tree        17.377    17.417           +0.040
clock gates        0.072     0.072           +0.000
SRAMs             31.532    31.532           +0.000
combinational     14.038    14.720           +0.682
total            140.829   141.662           +0.833
=============  =========  ========  ===============

The line units take 119.7 mW of the 140.8 mW. The history shift register alone holds 6,240 of
the 15,106 flops and takes 51.8 mW (37% of the block), because every bit is clocked on every
cycle and its data changes on 0.455 of them. Groups that are clocked on every cycle while their
data changes on under 2% of the cycles are the candidates for clock gating, the largest of them
the filter weights
(1.86 mW), the estimators' ``group_best`` (1.94 mW), ``stored`` (0.77 mW) and ``fetch_index``
(0.30 mW). The clock tree that is not attributable to one unit takes 7.3 mW.

Plan
====

The changes follow the tables above, largest first. Savings are estimates from release 1.0's
instance power and activity, costs are at synthesis and in the flow's own timing.

=====================================  ==============  ==========================  ===============================
Change                                 Expected (mW)   Area                        Timing
=====================================  ==============  ==========================  ===============================
history in eight lanes, one clocked    about 42, and   +0.059 mm2 of cells (the    an eight-way selection ahead of
per cycle behind its own clock gate    a few in the    selection), 913 more scan   the filter's products (0.58 ns
                                       clock tree      flops, 48 clock gates       of slack against 0.66 ns)
estimator's group peaks clocked only   about 1.8       6 clock gates               none (the gate's enable is a
when a window completes                                                            register)
no bank read for a first firing's      about 1         none                        none (the read enable takes a
first group, which overwrites                                                      register of the same stage)
=====================================  ==============  ==========================  ===============================

Three candidates were left out. The filter weights (1.86 mW) take their coefficients over a
multicycle path of four cycles after a table copy, so a gate would have to stay open for those
cycles after every copy as well as on every lag change; the saving does not justify the new
exception. The estimator's ``stored`` and ``fetch_index`` take under 0.8 mW each, about what
their clock gates and enables would cost. Bank reads whose data is forwarded from a write in
flight could be left out too, but the address compare would then sit in the SRAMs' enable path,
which has the clock lead of 0.9 ns against it. Sizing down with the setup slack was not tried,
because the ECO's cones need that slack (the ECO on run 15 closes with 0.381 ns in the flow).

Workload activity in the layout flow
====================================

The flow's power stage takes every net but the clocks to change on a tenth of the cycles. That
cannot see clock gating, and it charges the SRAMs 86.7 mW at the typical corner against the
31.5 mW of the workload. Two activity files were therefore made from the testbench's workload in
Verilator: ``make workload-activity`` traces the RTL (35 s) and ``make workload-activity-netlist``
the synthesized netlist with zero-delay cell models (6.5 min on four threads, most of it the
build). ``scripts/workload_activity.tcl`` gives the activity to the layout by name: flops by
register bit, clock gates and SRAMs by pin, and the drivers of every net that kept its name. Both
were applied to release 1.0's routed layout (run 13) with sign-off's parasitics of the typical
corner, and the layout's power report was read by group:

==============  ========  ==========  ========  ===========  =====================
Kind (mW)       Sign-off  Every net   RTL file  Netlist      Netlist file, OpenSTA
                          at 0.1                file
==============  ========  ==========  ========  ===========  =====================
sequential      77.8      49.7        59.0      46.2         77.6
combinational   14.0      16.5        49.7      14.2         14.3
clock           17.4      24.3        17.4      17.4         17.4
SRAMs           31.5      86.7        31.5      31.5         31.5
total           140.8     177         158       109          141
==============  ========  ==========  ========  ===========  =====================

The RTL file gives every flop, gated clock and SRAM pin exactly the activity of sign-off's
gate-level run, but the logic between the flops is then propagated by probability, which puts
the combinational power 3.5 times too high (the adders and correlators most of all). The netlist
file leaves little to propagate. In OpenSTA (OpenROAD on sign-off's database, last column) it
comes within 2% of sign-off in every group.

The flow's own report of sequential power stays 41% low whatever the activity: with sign-off's
own pin activities it gives the same 46.2 mW. The difference is in the flops' internal power (a
history flop has 4.47 uW there against 8.02 uW in sign-off, at equal activities), and it is
about the size of the unconditioned internal power group of the flops' clock pin, which
sign-off's analysis adds to the conditioned ones. Until that is settled, the flow's figure reads
about 31 mW under sign-off on this layout, and a change in flop power shows in it at about 60%
of its size.

The flow's report with the RTL file shows whether a gated clock follows the gate's output. With
the gate's enable annotated alone, it derives the gated clock from the gate's Liberty function
of clock and enable, which counts the enable's own changes as clock edges (an enable high on a
tenth of the cycles and changing 0.2 times a cycle gave 0.15 clock edges a cycle instead of
0.1). The files therefore give the gate's output its simulated activity, and the tree below it
follows.

Changes
=======

Each change was judged on its layout with sign-off's power check, on the workload at the typical
corner, and broken down with ``scripts/power_breakdown.py``.

=============  ===========  ===========  ===========  ===========  ===========
Kind           Release 1.0  Run 14       Run 15       Run 17       ECO4 run
               (mW)         (mW)         (mW)         (mW)         (mW)
=============  ===========  ===========  ===========  ===========  ===========
flops               77.810       34.753       32.908       32.847       32.874
clock tree          17.377       12.739       11.500       11.257       11.292
clock gates          0.072        0.214        0.224        0.223        0.223
SRAMs               31.532       31.517       29.930       29.944       29.944
combinational       14.038       17.137       17.392       17.332       18.195
total              140.829       96.359       91.953       91.604       92.528
=============  ===========  ===========  ===========  ===========  ===========

Run 14 (commit 19513aa) has the history lanes alone. Its sign-off power check (``--only
power,ir``) gave 96.4 mW, 31.6% below release 1.0. The lanes take 7.9 mW in place of the shift
register's 51.8 (their flops are clocked on 0.125 of the cycles and change on 0.056), the spill
registers 0.7 mW, and the clock tree 12.7 mW in place of 17.4, because 41% of its sinks now sit
behind the lane gates. The selection adds 3.1 mW of combinational power.

Run 15 (commit 4519b20) adds the clock gate of the estimators' group peaks, which brings them
from 1.94 to 0.03 mW, and leaves out the bank read of a first firing's first group, which takes
the SRAMs from 31.5 to 29.9 mW. Its whole sign-off run passed every check but two: the outline
goal, because the floorplan had grown the die by two rows to 6.999 mm2 for the larger netlist,
and the record of release 1.0's figures. The floorplan now keeps the outline of RTL freeze
(run 16). Revision eco on run 15 missed setup by 0.016 ns in sign-off, and its repair now keeps
more margin (ECO run record).

Run 16 keeps the outline of RTL freeze (93.3 mW in its sign-off run), and run 17, the base of
release 1.1, also keeps release 1.0's pins: 91.6 mW, 34.9% below release 1.0, and the ECO4 run
on it 92.5 mW, 34.7% below release 1.0's revision eco. Both are from the release run of the
sign-off record and meet the goals (at most 112.6 and 113.3 mW). Revision eco adds 0.9 mW of
combinational power for the clip logic, as in release 1.0 (0.8 mW).

The flow's own power report was not used to judge the steps at placement and global route,
because it reads flop power 41% low (above). Every step was judged by sign-off's power check
on its routed layout instead.
