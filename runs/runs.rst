====
Runs
====

Every run is at full size (six lines) in ``build/flow``. Timing is the flow's own: setup at the
slow corner and hold at the fast corner, with 5% OCV derates and the SDC's uncertainty, and
0.1 ns more hold uncertainty at the SRAM clock pins. Up to placement the clocks are ideal.
Global route timing is on estimated parasitics and the routed timing on one extraction of the
platform's rules for both corners. Sign-off's own figures are in the run records.

Area is the standard-cell area without fill. Utilization is that area over the core outside
the macros (2,815,456 um2 in runs 3 to 7).

=====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========
Run    RTL     Stage       WNS (ns)     TNS (ns)    Hold (ns)   Overflow  DRC    Area (um2)
=====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========
1      ac71c8  placement   -0.594       -4.640      -0.271                       1,772,923
2      779b62  placement   0.17         0           -0.262                       1,790,769
3      23a61e  global      0.397        0           0.039       1,876                   
               route
4      23a61e  detailed    0.604        0           0.030       89        0      1,815,487
               route
5      23a61e  detailed    0.367        0           0.011       118       0      1,857,739
               route
6      23a61e  detailed    0.647        0           0.036       150       0      1,836,300
               route
7      23a61e  placement   -0.141       -0.265      -0.345                       1,764,526
7      23a61e  clock tree  0.779        0           0.030                        1,823,586
7      23a61e  global      0.284        0           0.042       97               1,837,278
               route
7      23a61e  detailed    0.453        0           0.004       97        0      1,837,283
               route
8      23a61e  detailed    0.425        0           0.032       102       0      1,858,205
               route
9      23a61e  placement   -0.141       -0.265      -0.345                       1,764,577
9      23a61e  clock tree  0.546        0           0.030                        1,818,428
9      23a61e  global      0.770        0           0.036       102              1,847,183
               route
9      23a61e  detailed    0.640        0           0.034       102       0      1,847,188
               route
10     23a61e  global      0.783        0           0.038       63               1,831,608
               route
11     23a61e  detailed    0.701        0           0.032       30        0      1,831,613
               route
12     23a61e  global      0.684        0           0.039       35               1,827,128
               route
13     23a61e  placement   0.141        0           -0.342                       1,765,558
13     23a61e  clock tree  0.809        0           0.030                        1,814,610
13     23a61e  global      0.639        0           0.043       25               1,834,395
               route
13     23a61e  detailed    0.660        0           0.013       25        0      1,834,411
               route
ECO    eco     ECO         0.325        0           0.028                        1,842,725
               placement
ECO    eco     detailed    0.660        0           0.013                 0      1,842,725
               route
14     19513a  placement   0.362        0           -0.339                       1,866,119
14     19513a  clock tree  0.622        0           0.033                        1,914,783
14     19513a  global      0.285        0           0.041       27               1,931,921
               route
14     19513a  detailed    0.278        0           0.013       27        0      1,931,921
               route
15     4519b2  placement   -0.440       -0.440      -0.329                       1,863,490
15     4519b2  clock tree  0.238        0           0.045                        1,916,444
15     4519b2  global      0.594        0           0.050       18               1,961,412
               route
15     4519b2  detailed    0.698        0           0.044       18        0      1,961,455
               route
ECO2   eco     ECO         -0.354       -0.354      0.049                        1,969,680
               placement
ECO2   eco     detailed    0.381        0           0.043                 0      1,969,680
               route
16     55a983  placement   0.048        0           -0.343                       1,865,314
16     55a983  clock tree  0.458        0           0.031                        1,923,558
16     55a983  global      0.698        0           0.047       32               1,962,549
               route
16     55a983  detailed    0.474        0           0.043       32        0      1,962,549
               route
ECO3   eco     ECO         0.244        0           0.039                        1,970,943
               placement
ECO3   eco     detailed    0.481        0           0.042                 0      1,970,943
               route
17     8244ab  placement   -0.340       -2.567      -0.347                       1,860,840
17     8244ab  clock tree  0.332        0           0.036                        1,911,915
17     8244ab  global      0.079        0           0.040       34               1,944,215
               route
17     8244ab  detailed    0.384        0           0.040       34        0      1,944,220
               route
ECO4   eco     ECO         0.159        0           0.035                        1,952,703
               placement
ECO4   eco     detailed    0.384        0           0.040                 0      1,952,703
               route
18     8244ab  global      -0.202       -1.681      0.039       27
               route
18     8244ab  detailed    -0.168       -1.279      0.037       27        0
               route
19     8244ab  global      -0.195       -0.264      0.009       22
               route
19     8244ab  detailed    -0.156       -0.176      0.040       22        0
               route
20     8244ab  global      -0.466       -7.501      0.041       39
               route
21     8244ab  detailed    0.353        0           0.041       94        0
               route
22     8244ab  global                                           189
               route
23     8244ab  global                                           504
               route
24     8244ab  detailed    0.395        0           0.043       55        0
               route
25     8244ab  detailed    0.179        0           0.043       42        0
               route
26     8244ab  detailed    0.213        0           0.042       40        0
               route
27     8244ab  global      0.067        0           0.041       492              1,970,237
               route
27     8244ab  detailed    0.367        0           0.040       492       0      1,970,237
               route
T1     8244ab  global      -0.275       -3.496      0.035       308              2,017,709
               route
T1     8244ab  detailed    -0.230       -1.360      0.038       308       0      2,017,709
               route
ECO5   eco     detailed    -2.225       -8.665      0.041                 0
               route
ECO6   eco     detailed    -1.177       -2.339      0.041                 0
               route
ECO7   eco     detailed    -0.849       -1.607      0.041                 0
               route
ECO8   eco     detailed    -0.243       -0.413      0.041                 0
               route
ECO9   eco     detailed    -0.030       -0.030      0.041                 0
               route
ECO10  eco     detailed    0.033        0           0.043                 0
               route
ECO11  eco     detailed    -0.200       -0.200      0.040                 0      1,970,237
               route
ECO12  eco     detailed    0.166        0           0.040                 0      1,970,237
               route
28     5c386b  global      0.024        0           0.046       157              2,001,049
               route
28     5c386b  detailed    -0.012       -0.020      0.042       157       0      2,001,055
               route
29     5c386b  global      -0.081       -0.157      0.045       178              2,008,789
               route
30     5c386b  global      0.329        0           0.045       187              2,018,680
               route
30     5c386b  detailed    0.413        0           0.042       187       0      2,018,680
               route
31     5c386b  global      -0.052       -0.073      -0.011      517              2,019,629
               route
31     5c386b  detailed    -0.080       -0.199      0.036       517       0      2,019,629
               route
32     5c386b  global      -0.000       -0.001      0.046       226              2,017,841
               route
32     5c386b  detailed    0.027        0           0.041       226       0      2,017,841
               route
33     5c386b  global      0.893        0           0.044       228              2,015,871
               route
33     5c386b  detailed    0.767        0           0.044       228       0      2,015,871
               route
ECO13  eco     detailed    -0.014       -0.024      0.042                 0      2,001,055
               route
ECO14  eco     detailed    -0.216       -0.216      0.043                 0      2,018,680
               route
ECO15  eco     detailed    0.204        0           0.041                 0      2,018,680
               route
ECO16  eco     detailed    0.691        0           0.040                 0      2,015,871
               route
=====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========

Run 1 is trial 1 of the trial placement record. Run 2 is the same flow on the registered
weights, with the scan chains not yet stitched: utilization 61.8% at global placement. Runs 3
to 7 are on the committed RTL with the chains stitched, in a die of 3,513.60 x 1,984.50 um
(6.973 mm2), and are recorded in the first full layout record. Run 3 stopped at the global
route on its overflow. Run 4 routed with the wider gaps between the reference stores and the
new layer adjustments, and its power grid failed the static drop. Run 5 has the denser grid,
run 6 port buffers and the shift constraints by chain, and run 7 is the flow as it stands:
61.4% at global placement and 65.3% after routing, sign-off's timing and electrical checks
passed (setup 0.297 ns, hold 0.025 ns).

The hold figures at placement are with ideal clocks, which the SRAM clock lead is made to
cure. The area of run 3 was not kept. Overflow is in tracks over the capacity that the layer adjustments leave, and DRC counts
the router's violations after the final check.

Run 8 (flow at d412fc6) gated ``scan_out`` by ``scan_mode`` and renamed the reset and
scan-enable tree nets, whose names equalled their buffers' and broke the netlist that sign-off
writes from the layout (902 nets without parasitics). Its whole sign-off run failed
port_buffers on the 16 ``scan_out`` ports, sdc on ``scan_in`` input delays in func, and
constrained in shift. Run 9 (flow at 3e9112d) mends all three. Its sign-off is recorded in
the sign-off record. The flow's own drop estimate for run 9 is 0.43% on VDD and 0.65% on VSS
at 143 mW.

Runs 10 to 13 are recorded in the overflow record. They remove the grid's extra straps from the
store gaps and their mouths, which cut the global-route overflow from 102 to 25 tracks. Run 13
is the flow as it stands (floorplan with no row piece under 50 um, the band link's rows kept).
Its flow drop estimate is 0.44% on VDD and 0.52% on VSS at 139 mW.

The ECO run is revision eco's layout ECO on run 13's routed database, with the RTL of
``eco/rtl.patch`` (RTL column ``eco``); its record is the ECO run record. The incremental global
route of its 1,417 changed nets left 5 tracks of overflow before its reroute passes, which
report no figure of their own.


Runs 14 and 15 are release 1.1's power work, recorded in the power record. Run 14 has the
history in eight clock-gated lanes, and run 15 adds the gated group peaks of the estimator, the
bank reads left out for an overwrite, the self-correcting lane count and a split of the ring
clock's ungated leaf. The selection between the lanes raises utilization at global placement
to 64.1%, and the placement figures of run 15 are with ideal clocks, from the lane count to the
filter's products. Global-route overflow is 18 tracks in run 15 (25 in run 13). The flow's
drop estimate for run 15 is 0.46% on VDD and 0.81% on VSS.

The ECO2 run is revision eco's layout ECO on run 15's routed database. Its placement figures
are before routing. The one end that fails there is a path of the flow's constraints alone,
which leave scan_en free: from scan_en through a history lane's clock gate and the lane's flops
to the filter's products. The ECO leaves it alone, and routed, the worst end of the ECO2 run has
0.381 ns of slack.

Run 16 is run 15 in the outline of RTL freeze (3,513.60 x 1,984.50 um), which the floorplan had
grown by two rows for the larger netlist in runs 14 and 15 (1,992.06 um high, 6.999 mm2).
Utilization at global placement is 64.8%, and global routing leaves 32 tracks of overflow. Its
sign-off failed electrical on one net of setup repair (397.9 fF against 300 fF), its pin order
check failed because the region placement of the pins had moved 173 of the 217 signal pins
from release 1.0's places, and revision eco on it (the ECO3 run) missed setup by 0.102 ns in
sign-off.

Run 17 places every signal pin where release 1.0 had it and repairs the design once more after
the timing repair of the global routes. Utilization at global placement is 64.7%, global
routing leaves 34 tracks of overflow, and detailed routing ends clean. Its placement figures
are with ideal clocks. The flow's drop estimate is 0.50% on VDD and 0.64% on VSS. The ECO4 run
is revision eco's layout ECO on run 17, whose repair may resize the base gates that drive
patched nets (11 resized, 8 moved). Run 17 and ECO4 are the layouts of release 1.1.

Runs 18 to 27 are release 1.2's spare cells in the base, recorded in the spares record. Runs 18
to 20 put the islands in before the timing repair on the global routes, and the filter's
products missed setup. From run 21 on the islands go into free sites after that repair, and
the runs differ in how the ties are routed: the overflow column is after the spares, over the
adjusted capacity, on edges with free tracks. Runs 22 and 23 stopped after their global route.
Run 27 is the base of release 1.2: sign-off setup +0.237 ns and hold +0.039 ns. The area of
runs 18 to 26 was not kept.

ECO5 to ECO12 are revision eco as a metal-only ECO, recorded in the ECO record: ECO5 to ECO9 on
run 21, ECO10 on run 24, and ECO11 and ECO12 on run 27. They add no cell, so their area is the
base's. ECO12 is revision eco of release 1.2: sign-off setup +0.076 ns and hold +0.039 ns.
The release run of debb0ae (sign-off record) built run 27 and ECO12 again from a clean checkout
on another machine of the same size, with every sign-off figure unchanged.

Run T1 is a trial of the 125 MHz grade: release 1.2's RTL synthesized at 8.000 ns and laid out
by the base flow (commit e3acb94), with the clock at 8.000 ns in every figure of its rows. The
trial ends at the timing repair on the global routes, and its detailed-route row is the same
run carried on, without sign-off. Its path groups, worst paths and the cost of revision eco's
patch are in the 125 MHz trial record.

Runs 28 to 33 lay out the RTL with the estimator's six-tap interpolator (commit 5c386b0 and
after, which add no synthesized logic), recorded in the loop room record. Run 28 is release
1.2's flow on it: the filter's products missed setup by 0.076 ns in sign-off. Run 29 repaired
setup to 0.3 ns and stopped at its global route. Run 30 ran the design repair with a third of
each capacitance limit in hand ahead of the timing repair, and passed sign-off's slack check
(+0.320 ns setup, +0.029 ns hold), but revision eco on it missed. Run 31 kept 2.0 ns of room in
the paths into the write registers as a constraint of the flow, which synthesis read too, and
run 32 kept 1.7 ns in the repair alone. Run 33 adds a last setup repair after the second design
repair. It is the base of release 1.3: sign-off setup +0.555 ns and hold +0.037 ns, with the
slack and electrical checks passing.

ECO13 to ECO16 are revision eco's metal-only ECO on those bases, recorded in the ECO record:
ECO13 on run 28, ECO14 and ECO15 on run 30, ECO16 on run 33. ECO15 takes both fields' tests
from their home islands before the overflow taps take any spare, and missed by 0.071 ns in
sign-off. ECO16 is revision eco of release 1.3: sign-off setup +0.505 ns and hold +0.036 ns.
