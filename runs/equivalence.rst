=================================
Equivalence of the routed netlist
=================================

CI proved the placed, stitched netlist against the RTL, because the check of the routed netlist
gave no answer: on run 8 it ran 3,592 s on 8 threads and left 629 compare points undecided,
with no difference found. The routed netlist is now proved through the placed netlist of the
same run, in two checks that take about a minute together.

Cause
=====

The open points are register inputs in the arithmetic of the estimator and the filter. The
report of the long run names 16 of them, ``window[10]`` and ``window[11]`` of line 0. The
checker's listing of open goals, stopped after 480 s on 4 threads, gave 3,909 of 66,193 goals
open on run 9, which are 3,284 register bits in 201 words. Run 8 gave the same list. They are
``first_sum`` and ``second_sum`` (1,292 bits), the filter's ``weight``, ``partial`` and
``filtered`` (748), ``window`` (352), ``group_best`` (288), the ring's ``delay`` and
``reference`` (124) and 480 bits of addresses and stores.

The placed and routed layouts of run 9 were compared instance by instance, with each input
traced through buffers and inverters to the logic cell that drives it. Setup repair at the
clock tree and on the global routes rebuilt 317 and 237 cones of logic and swapped the pins of
401 and 498 instances, and these changes lie almost all in the open cones.

==============================================  ===============  ============  ==========
Change from placement to routing                Whole design     Open cones    16 named
==============================================  ===============  ============  ==========
new cells of rebuilt logic                      846              693           6
synthesized logic cells removed                 850              698           5
cells fed by rebuilt logic                      2,941            2,364         20
instances with swapped pins                     673              641           0
logic cells resized                             1,617            1,068         7
buffers added, removed                          8,082, 2,961     1,185, 995    6, 9
inverters added, removed                        1,486, 1,937     596, 935      2, 4
cloned or split gates                           0                0             0
==============================================  ===============  ============  ==========

Two thirds of the open bits (2,155) have a rebuilt cone, against 8% (965 of 11,822) of the
proved ones. In ``window[11]`` of line 0 one AND of ``fetch_index[1:0]`` became a NAND whose
inversion moved into its 14 loads. The check against the RTL is guided by the structure that
synthesis recorded, which a rebuilt cone no longer matches, so cones of about 500 cells with
constant products and saturating sums have to be proved from nothing. Registers are free in
that check, and 2,612 of the open bits wait only on an open register among their inputs.

Fix
===

1. The placed, stitched netlist is proved against the RTL as before, with ``scan_en`` at 0 and
   ``scan_out`` left out.
2. The routed netlist is proved against the placed one with registers paired by name, no input
   held, every port compared and new pulses on clocks and resets looked for.

Every register of the routed netlist then agrees with its partner from the first cycle, so each
of its behaviours is one of the placed netlist, which the first check maps onto the RTL. The
second check also shows that the scan chains are unchanged since placement.

=========================================  ===========  =========  ==========  =======  ============
Check (run)                                Compared     Undecided  Wall        Threads  Result
=========================================  ===========  =========  ==========  =======  ============
routed against the RTL (8)                 0 of 5,803   629        3,592 s     8        no answer
open goals listed (9)                      62,284 of    3,909      480 s       4        stopped
                                           66,193
1. placed against the RTL (9)              5,803        0          39 to 50 s  4        equivalent
2. routed against placed (9)               65,395       0          3 to 4 s    4        equivalent
1. placed against the RTL (13)             5,803        0          81 s        4        equivalent
2. routed against placed (13)              65,395       0          6 s         4        equivalent
=========================================  ===========  =========  ==========  =======  ============

Run 13 of the run table, a new placement after the floorplan change, gave the same result, so
the method does not rest on one netlist (its first check ran beside a sign-off run, hence the
longer time). With the DEF reading and the reference, the whole check takes 46 to 60 s on an
otherwise idle machine. One AND made an OR in the routed layout passes the first check and fails the
second in 4 to 6 s. In the placed layout it fails both. An XOR of a rebuilt cone made an OR, a
pin swap in that cone, and the data and scan data of a window flop swapped each failed the
second check in about 5 s. A placed and a routed layout from two different placement runs
failed it at ``scan_out`` of all 16 chains.

Only the first of three planned approaches was needed. Proofs with cut points or by unit, and a
limit on the rebuild in repair (``-skip_pin_swap`` and no rebuild), were not tried.

Not checked
===========

The two checks give separate certificates, and the step that joins them is the argument above.
Against the RTL, glitches on clocks and resets, the crossings, scan shift and the SRAM insides
stay unchecked. The paired check drops the fill cells and one antenna diode. The open list comes
from the shorter listing, not the long run, and includes points that only waited on others. The
summary of the long run gave the hash of run 9's netlist, which replaced run 8's during the
check, and hashes are now taken before a check starts.
