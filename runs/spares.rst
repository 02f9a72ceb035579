=======================
Spare cells in the base
=======================

Release 1.2 puts spare-cell islands into the base layout (the specification, section Spare
cells), so that revision eco can be made in metal alone. The RTL, constraints and the flow up to
the clock tree are release 1.1's, and so are run 17's placement and tree. These runs decided
where in the flow the spares go in. Timing is the flow's own unless it says sign-off.

Where the spares go in
======================

Run 18 put the islands in at placement, after global placement and stitching, and let
legalization and every repair see them. The routed layout missed setup by 0.168 ns on ten
ends, all in line 0's filter products, from a history lane's write enable through the lane
selection:

::

    gen_line[0].u_line.write_lane[7]$_DFF_PN0_/CLK      2.35
    ...  lane selection, products and adder tree  ...
    gen_line[0].u_line.u_filter.partial[1][21]$_DFF_P_/D  10.86   required 10.69   -0.17

Run 19 put them in at the start of the global route step, ahead of the repair there, and
missed by 0.156 ns on line 4's filter products. Run 20 added 0.15 ns of setup margin to that
repair and made it worse (-0.466 ns on 48 ends at global route). The lane-to-product paths
had 0.26 ns in sign-off in release 1.1 and are the first to go when the repair has fewer free
sites beside them, which the islands take.

Runs 21 to 27 put the spares in after the last timing repair, into free sites with every other
cell locked, so the cells keep run 17's places. Setup then stays within 0.03 ns of run 17 in
the flow. The islands' tie nets need global routes, and the overflow that they give depends on
how they are routed:

=====  ===============================================  ==========  ===========  ============
Run    Spares and their global routes                   Overflow    Routed WNS   Sign-off
                                                        (tracks)    (ns)         setup (ns)
=====  ===============================================  ==========  ===========  ============
17     none (release 1.1)                               34          0.384        0.264
21     at detailed routing, own incremental route       94          0.353
22     as 21, each tie at the middle of its inputs      189
23     after repair, in the repair's incremental route  504
24     as 23, then a fresh route of every net           55          0.395        0.183, but
                                                                                 2 pins over
                                                                                 capacitance
25     as 24, with design repair at a third in hand     42          0.179
26     as 24, with design repair at a fifth in hand     40          0.213        -0.051
27     as 23 (release 1.2)                              492         0.367        0.237
=====  ===============================================  ==========  ===========  ============

Every overflow here is over the capacity that the layer adjustments leave, on gcell edges that
still have free tracks (GRT-9010), and every run routed in detail with no violation. A fresh
route halves the incremental route's overflow, but it loads some nets more than the repair saw
(``rebuffer9170/X`` 317 fF and ``u_register_ring.shift_table[242]$_DFF_PN0_/Q`` 313 fF against
300 fF in sign-off), and repairing them again cost 0.2 to 0.3 ns of setup on the filter's
products. Run 27 keeps the incremental routes, as release 1.1 did, and is the base of release
1.2. Its figures:

===========================================  =============================================
Figure                                       Run 27
===========================================  =============================================
islands                                      71 (70 from the cover, 1 added where two
                                             registers were out of reach after legalizing)
spare gates and flops                        1,633
tie cells                                    568
spare area                                   26,022 um2, 1.3% of the standard-cell area
share of the base's cells                    1.3% of 128,988 (1.7% with the ties)
worst reach, register to spare of a kind     141.5 um against 150 um
utilization at global placement              64.7% (65.6% with the spares)
global-route overflow                        492 tracks, all on edges with free tracks
router violations, antenna violations        0, 0
setup, hold (flow)                           +0.367 ns, +0.040 ns
setup, hold (sign-off, slow and fast)        +0.237 ns, +0.039 ns
===========================================  =============================================

The island mix went from one ``a21o`` and one ``a21oi`` to two of each in run 25, because the
metal-only ECO needs them in the same island (the ECO record).

What is left open
=================

The overflow of 492 tracks is over the adjusted capacity, and the flow's rule is none. The
reach is measured on the routed layout, and 27 target registers have a spare of some kind
between 130 and 150 um away.
