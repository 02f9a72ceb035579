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

====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========
Run   RTL     Stage       WNS (ns)     TNS (ns)    Hold (ns)   Overflow  DRC    Area (um2)
====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========
1     ac71c8  placement   -0.594       -4.640      -0.271                       1,772,923
2     779b62  placement   0.17         0           -0.262                       1,790,769
3     23a61e  global      0.397        0           0.039       1,876                   
              route
4     23a61e  detailed    0.604        0           0.030       89        0      1,815,487
              route
5     23a61e  detailed    0.367        0           0.011       118       0      1,857,739
              route
6     23a61e  detailed    0.647        0           0.036       150       0      1,836,300
              route
7     23a61e  placement   -0.141       -0.265      -0.345                       1,764,526
7     23a61e  clock tree  0.779        0           0.030                        1,823,586
7     23a61e  global      0.284        0           0.042       97               1,837,278
              route
7     23a61e  detailed    0.453        0           0.004       97        0      1,837,283
              route
8     23a61e  detailed    0.425        0           0.032       102       0      1,858,205
              route
9     23a61e  placement   -0.141       -0.265      -0.345                       1,764,577
9     23a61e  clock tree  0.546        0           0.030                        1,818,428
9     23a61e  global      0.770        0           0.036       102              1,847,183
              route
9     23a61e  detailed    0.640        0           0.034       102       0      1,847,188
              route
10    23a61e  global      0.783        0           0.038       63               1,831,608
              route
11    23a61e  detailed    0.701        0           0.032       30        0      1,831,613
              route
12    23a61e  global      0.684        0           0.039       35               1,827,128
              route
13    23a61e  placement   0.141        0           -0.342                       1,765,558
13    23a61e  clock tree  0.809        0           0.030                        1,814,610
13    23a61e  global      0.639        0           0.043       25               1,834,395
              route
13    23a61e  detailed    0.660        0           0.013       25        0      1,834,411
              route
ECO   eco     ECO         0.325        0           0.028                        1,842,725
              placement
ECO   eco     detailed    0.660        0           0.013                 0      1,842,725
              route
14    19513a  placement   0.362        0           -0.339                       1,866,119
14    19513a  clock tree  0.622        0           0.033                        1,914,783
14    19513a  global      0.285        0           0.041       27               1,931,921
              route
14    19513a  detailed    0.278        0           0.013       27        0      1,931,921
              route
15    4519b2  placement   -0.440       -0.440      -0.329                       1,863,490
15    4519b2  clock tree  0.238        0           0.045                        1,916,444
15    4519b2  global      0.594        0           0.050       18               1,961,412
              route
15    4519b2  detailed    0.698        0           0.044       18        0      1,961,455
              route
ECO2  eco     ECO         -0.354       -0.354      0.049                        1,969,680
              placement
ECO2  eco     detailed    0.381        0           0.043                 0      1,969,680
              route
====  ======  ==========  ===========  ==========  ==========  ========  =====  ===========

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
