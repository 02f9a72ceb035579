==================
125 MHz trial (T1)
==================

Trial T1 synthesizes release 1.2's RTL (the RTL of run 27) with the core clock at 8.000 ns and
runs the base flow with its floorplan, pins, SRAM places and spare islands through the timing
repair on the global routes. It was run at commit e3acb94 with
``make global-route FLOW_BUILD=build/flow-125 CORE_PERIOD_NS=8.0``, and the groups below come
from ``make path-groups`` on that stage. The same flow at 9.009 ns (run 27, rebuilt from the
same commit with a synthesis netlist and routed DEF byte for byte those of release 1.2) gives
the column for 111 MHz. Both are the flow's timing: setup at the slow corner with 5% OCV and
0.27 ns of uncertainty, on the estimated parasitics of the global routes.

The flow was also carried on to detailed routing and extraction (T1, final stage), which is
not part of the trial and is given only as a second column.

Summary
=======

==================================  ================  ================  ================
Figure                              Run 27, 9.009 ns  T1, 8.000 ns      T1, final stage
==================================  ================  ================  ================
setup WNS, global routes            +0.067 ns         -0.275 ns         -0.230 ns
setup TNS                           0                 -3.496 ns         -1.360 ns
failing endpoints                   0                 35                23
setup WNS before the repair         -1.044 ns         -0.646 ns
hold WNS, fast corner               +0.041 ns         +0.035 ns         +0.038 ns
synthesized cells                   109,021           112,042
cell area after repair, no fill     1,970,237 um2     2,017,709 um2     2,017,709 um2
utilization at global placement     64.7%             65.7%
global-route overflow               492 tracks        308 tracks
router violations                                                       0
flow's power estimate (note)        148.0 mW          170.0 mW
SRAM clock lead, slow, final stage  0.980 ns          0.942 ns
==================================  ================  ================  ================

The flow's power estimate is its own report at the slow corner with every net toggling on a
tenth of the cycles. It reads the flops 41% low against sign-off's power check (power record)
and is not the workload power that the budget of 112.6 mW applies to. Most of the rise is the
clock rate itself (148.0 x 9.009 / 8.000 = 166.7 mW). Overflow is over the adjusted capacity,
on gcell edges that all have free tracks, as in run 27.

Path groups
===========

Slack of one path for each endpoint, grouped by the register (or pin) it ends at. Line groups
hold all six lines unless named.

=======================================  =========  ========  ========  ========  ========  ========
Path group                               Endpoints  111 MHz   125 MHz   TNS (ns)  Failing   125 MHz,
                                                    WNS (ns)  WNS (ns)                      final
=======================================  =========  ========  ========  ========  ========  ========
accumulate loop and forwarding, line 0   64         +1.920    +1.268    0         0         +1.347
accumulate loop and forwarding, line 1   64         +2.495    +1.402    0         0         +1.189
accumulate loop and forwarding, line 2   64         +1.103    +1.295    0         0         +1.341
accumulate loop and forwarding, line 3   64         +1.919    +1.328    0         0         +1.302
accumulate loop and forwarding, line 4   64         +1.635    +1.311    0         0         +1.554
accumulate loop and forwarding, line 5   64         +1.835    +1.311    0         0         +1.391
line address and control pipeline        2,129      +1.130    +0.523    0         0         +0.840
filter weight select                     863        +1.443    +0.195    0         0         +0.598
filter products and sums of four         645        +0.067    -0.177    -2.777    30        -0.119
filter final sum and saturation          192        +1.156    +0.746    0         0         +0.790
history lanes and line stream            7,341      +0.919    +0.709    0         0         +0.723
estimator store and window               2,305      +0.762    +0.288    0         0         +0.390
estimator correlators, first pass        2,049      +0.611    -0.229    -0.326    3         -0.170
estimator correlators, second pass       1,822      +0.613    -0.275    -0.393    2         -0.230
peak search                              876        +0.935    +0.567    0         0         +0.444
lag update                               60         +1.299    +0.643    0         0         +0.696
output merge                             504        +3.534    +2.931    0         0         +2.343
group input                              133        +7.580    +6.509    0         0         +6.536
SRAM read                                576        +0.859    +0.107    0         0         +0.244
SRAM inputs                              1,188      +5.535    +4.575    0         0         +4.358
ports, group inputs                      133        +2.605    +1.617    0         0         +1.473
ports, serializer outputs                36         +2.778    +1.693    0         0         +1.403
ports, ring                              13         +5.645    +4.236    0         0         +4.664
ports, scan (the flow's budget)          7,492      +1.035    +0.267    0         0         +0.345
ring crossings                           645        +8.207    +7.127    0         0         +7.034
register ring, clk                       663        +3.341    +1.922    0         0         +1.814
reset recovery                           2,184      +1.703    +0.372    0         0         +0.035
=======================================  =========  ========  ========  ========  ========  ========

The scan group is timed only in the flow, which leaves ``scan_en`` free and gives the scan
ports 18/40 of the core period. Sign-off times them in mode shift at 40 ns. The register ring's
own ``ring_clk`` paths (+36.96 ns) and the two reset synchronizer flops (+6.72 ns) are left out
of the table.

Worst distinct paths
====================

The 20 worst paths at the global route, one for each pair of start and end register names with
bit and line indices taken out. Every pair occurs in all six lines. Times are in ns: the launch
clock's latency, clock to output (for a port, the input delay from the clock's mean arrival),
logic cells, buffers, inverters and delay cells, the RC delay of the wires (their load shows in
the cell delays), the capture clock's latency, and setup with uncertainty and derates. Cells
counts every stage and logic only the cells that are not buffers or inverters.

====  ======  =====  =====  ======  =====  =====  =====  =====  =====  =====  =====================================================
Rank  Slack   Cells  Logic  Launch  Clk-Q  Logic  Bufs   Wires  Capt.  Setup  Start to end
====  ======  =====  =====  ======  =====  =====  =====  =====  =====  =====  =====================================================
1     -0.275  43     27     2.84    0.44   4.59   2.48   0.02   2.83   0.74   ``u_estimator.sample_value`` to ``second_sum``
2     -0.229  43     27     2.84    0.44   4.59   2.48   0.02   2.88   0.75   ``u_estimator.sample_value`` to ``first_sum``
3     -0.177  48     36     2.83    0.37   5.14   1.67   0.03   2.64   0.78   ``u_line.write_lane`` to ``u_filter.partial``
4     -0.026  42     31     2.72    0.38   5.55   1.36   0.03   2.71   0.71   ``u_estimator.second_pass`` to ``first_sum``
5     +0.001  42     31     2.72    0.38   5.55   1.36   0.03   2.74   0.71   ``u_estimator.second_pass`` to ``second_sum``
6     +0.017  34     30     2.85    0.38   5.51   1.03   0.11   2.67   0.78   ``u_filter.weight`` to ``u_filter.partial``
7     +0.107  0      0      1.87    7.82   0      0      0      2.64   0.84   ``u_bank_even`` ``A_DOUT`` to ``read_data_even``
8     +0.177  0      0      1.82    7.83   0      0      0      2.67   0.85   ``u_bank_odd`` ``A_DOUT`` to ``read_data_odd``
9     +0.195  20     4      2.67    0.40   0.83   4.83   0.92   2.88   1.03   ``u_estimator.lag`` to ``u_filter.weight``
10    +0.267  23     0      0       6.38   0      3.03   0.22   2.82   0.92   ``scan_en`` to ``u_line.write_data`` scan enable
11    +0.288  33     31     2.65    0.47   6.19   0.35   0.02   2.74   0.78   ``u_estimator.fetch_index`` to ``u_estimator.window``
12    +0.360  22     0      0       6.38   0      2.98   0.19   2.82   0.92   ``scan_en`` to ``u_filter.weight`` scan enable
13    +0.372  45     1      2.80    0.32   0.15   6.55   0.05   2.87   0.62   core reset to ``u_group_input.inverted`` (recovery)
14    +0.374  42     1      2.80    0.32   0.15   5.60   0.96   2.83   0.62   core reset to ``u_estimator.load_zero`` (recovery)
15    +0.377  42     1      2.80    0.32   0.15   5.60   0.96   2.83   0.62   core reset to ``u_estimator.load_bytes`` (recovery)
16    +0.385  23     0      0       6.38   0      2.92   0.17   2.78   0.93   ``scan_en`` to ``u_line.lanes`` scan enable
17    +0.393  22     0      0       6.38   0      2.52   0.22   2.21   0.70   ``scan_en`` to ``u_estimator.u_second_gate``
18    +0.394  23     0      0       6.38   0      2.92   0.17   2.79   0.93   ``scan_en`` to ``u_line.write_lane`` scan enable
19    +0.431  42     1      2.80    0.32   0.15   5.60   0.96   2.89   0.63   core reset to ``u_register_ring.active_coefficients``
20    +0.468  4      2      1.88    6.95   0.23   0.31   0.02   2.69   0.85   ``u_store`` ``A_DOUT`` to ``u_estimator.stored``
====  ======  =====  =====  ======  =====  =====  =====  =====  =====  =====  =====================================================

Every failing end is in two places. The correlators (ranks 1, 2, 4 and 5) multiply the 8-bit
reference sample by an operand that ``second_pass`` selects from the window, subtract the
product from an accumulator that ``second_pass`` also selects, and then pass the clear
multiplexer: 27 to 31 logic cells, and 1.4 to 2.5 ns of buffers on the high-fanout
``sample_value`` and ``second_pass`` nets. The filter's products (ranks 3 and 6) start from
the one-hot lane count, select the lane (an AND-OR of eight), mask by depth, pick the window by
offset, multiply 16 by 9 bits and add four products: 36 logic cells.

The SRAM read (ranks 7 and 8) is the macro's access time, 7.82 ns at the slow corner, with the
0.9 ns clock lead of the floorplan. The reset recovery paths (ranks 13 to 15 and 19) are
buffer chains of the core reset tree, 45 stages with one logic cell, and have +0.035 ns left at
the final stage. The lag register's fanout to the 72 weight select flops of its line (rank 9)
is 4.8 ns of buffers.

Revision eco at 125 MHz
=======================

Revision eco was not run at 8 ns. Its metal-only patch puts the test for -32,768 behind the
last bit of each field's saturated sum: a ``nor4`` level (bits 0 to 11, three gates, and a
``nor2`` for bits 12 and 13), an ``and4`` with the sign test, and the ``a21o`` into bit 0 of the
write register. That is three gate levels, with the overflow tapped through a buffer beside its
driver and the wires to the field's spare island. The loop proper, from the read registers
through the forwarding multiplexer and both adders to the write registers, is the ECO record's
measure: +1.842 ns in run 27 and +0.416 ns in ECO12, both at the final stage of the flow. Measured by line on run 27 and ECO12
rebuilt from commit debb0ae, and on T1:

=====  ==================  ============  ==========  =============  ==========================
Line   Run 27, final (ns)  ECO12 (ns)    Cost (ns)   T1, final      T1, less the cost (ns)
=====  ==================  ============  ==========  =============  ==========================
0      +2.362              +1.322        1.040       +1.677         +0.637
1      +2.483              +1.013        1.470       +1.377         -0.093
2      +1.842              +0.416        1.426       +1.545         +0.119
3      +1.964              +1.030        0.934       +1.302         +0.368
4      +2.378              +1.166        1.212       +1.554         +0.342
5      +2.405              +1.350        1.055       +1.579         +0.524
=====  ==================  ============  ==========  =============  ==========================

T1's loop has +1.311 ns at the global routes and +1.302 ns at the final stage. The group
"accumulate loop and forwarding" above also holds the paths from the filter and from the
address pipeline into the write registers, whose worst ends in ECO12 are the clip selects
from ``add_select`` (+0.305 ns, line 5). The worst end of ECO12 is line 2's clipped-write flop,
a spare flop behind both fields' tests (+0.166 ns at 9.009 ns, from ``add_select``). Taken at
the same delay it would miss 8 ns by 0.84 ns. The last column is only an estimate, because
T1's synthesis and spare islands differ from run 27's (80 islands and 1,840 spares, against 71
and 1,633). The plan in the specification's Timing section takes both into account.

Not run
=======

Sign-off was not run on T1, and neither were revision eco's layout at 8 ns, the hold and
electrical repair past the final stage, nor the workload power at 125 MHz.
