=========================================
Global-route overflow at the store gaps
=========================================

Runs 3 to 9 started detailed routing with 97 to 102 tracks of global-route overflow, against
the flow's rule of starting it only at zero. Runs 10 to 13 found the cause and removed most of
it. Run 13 is the flow as it stands. Every run is at full size, on the frozen RTL, from the
floorplan on; only ``flow/floorplan.tcl`` changed.

Where the overflow was
======================

The congestion file of run 9 (``7_global_route_congestion.txt``) puts the 102 tracks in three
places, on the north-south layers only:

===================================================  ========  ========  =======
Place                                                Metal2    Metal4    Tracks
===================================================  ========  ========  =======
strip beside the north-west bank, at its south end   24        12        36
gap between stores 0 and 1, both mouths              38        14        52
gap between stores 1 and 2, both mouths              5         5         10
elsewhere                                                                 4
===================================================  ========  ========  =======

The router's own report read a vertical capacity of 5 tracks (Metal2 and Metal4 together,
after the adjustments) in the gcells at the middle of each mouth of the first gap, against 22
in the band beside it.

Cause
=====

The grid gives a strap pair of its own to every row piece that no regular strap of one net
crosses. ``cut_rows`` kept pieces of 15.12 um inside each store gap (22.68 um less two halos)
and at both mouths, and pieces of 36.8 um in the strips beside the two west banks. ``pdngen``
therefore added TopMetal1 straps at x = 1,348.4 and 1,355.24 um (first gap), 2,057.48 and
2,064.32 um (second gap), 2,766.56 um (band link) and 14.6 um (west strips), besides the
regular ones at 30.18 + 100 *k* (VDD) and 80.18 + 100 *k* (VSS). Each of them has a via stack
from Metal1 to TopMetal1 at every rail of its net, 7.56 um apart, and the stacks block Metal2
and Metal4 under the strap. In the first gap the two straps took 11.84 of the 22.51 um.
Rows in the gaps had no use: a placement blockage kept cells out of them.

The strip beside the north-west bank had no blockage, unlike its mirror at the south-west, and
the placer put 490 cells of line 0 there. Their nets leave the strip only at its south end,
under the strip's own strap pair.

Nets that cross the centre rows at mid-height, by channel, from the route guides on Metal2 and
Metal4:

=========================  ======  ======  ======
Source of the net          gap 1   gap 2   link
=========================  ======  ======  ======
run 9                      25      35      130
run 13                     55      66      82
=========================  ======  ======  ======

In run 9 most were filter weight registers of lines 1 and 2 and their buffers (7 and 15),
the ring's shift stage and clock gates (8 and 3), and logic (9 and 14). The band link carried
the output merge's stream (58) and band A's weights (21). With the gaps open, part of band A's
stream (``write_data`` and ``pair_*`` of lines 0 and 1) moves from the link into the gaps. The
placer put 115 and 85 cells within 40 um of the north and south mouths of the first gap in
run 9, and 56 and 55 in run 13, where the row pieces at the mouths are gone.

Runs
====

==============================================  ========  ==========  ==========  ========  ===========
Run and change                                  Overflow  GR setup    Routed      Routed    VDD drop
                                                (tracks)  (ns)        setup (ns)  hold      (flow)
==============================================  ========  ==========  ==========  ========  ===========
9: as signed off                                102       0.770       0.640       0.034     0.43%
10: rows removed from the gaps, the link and    63        0.783
the strips
11: as 10, and no row piece under 50 um         30                    0.701       0.032     1.67%
12: as 11, stores 30.24 um apart                35        0.684
13: as 11, the link's rows kept under their     25        0.639       0.660       0.013     0.44%
blockage
==============================================  ========  ==========  ==========  ========  ===========

Run 10 removed the rows inside the gaps, the link and the strips, but left the pieces at the
mouths of the gaps, which lie below and above the stores' halo rows. Their straps stayed, and
so did 50 of its 63 tracks, at the mouths. Run 11 raised ``cut_rows -row_min_width`` from 10 to 50 um, the
distance between a VDD and a VSS strap, so that no piece is left that a regular strap pair can
miss. No strap was added anywhere, and the overflow fell to 30 tracks. Its drop rose to 1.67%
on VDD: the strap that the grid had added for the link's rows also fed the east ends of band
A's rows, which now run 86 um past the last regular VDD strap. Run 12 widened both store gaps
from 22.68 to 30.24 um, the width that the crossing count of run 11 asked for, but the second
gap's south mouth then overflowed by 13 tracks and setup at global route lost 0.1 ns, so it
was not kept. Run 13 keeps the link's rows under their placement blockage and their strap,
and drops the rest as run 11 does.

The remaining 25 tracks lie at the mouths of the first gap (13), the south mouth of the second
gap (4), and the junctions of the corridor with band B west of store 3 (6) and with band A
(2), with every overfull
gcell edge reporting free tracks (``GRT-9010``). The router then ended with no violation.

Pictures: ``congestion_run9.png`` (before) and ``congestion.png`` (run 13). The percentages in
the pictures count the tracks that the adjustments and the obstructions hold back, so the
gaps read full in both.

Not done
========

* The overflow is not zero. A partial placement blockage at the mouths of the first gap was
  not tried.
* Run 12 was judged at global route only, and the global-route timing of run 11 was not kept.
