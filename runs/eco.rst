===================
ECO of revision eco
===================

Revision eco clips both accumulator fields to +32,767 and -32,767 and adds a sticky overflow
flag on ring status bit 2 (the ECO revision's specification, sections Accumulate and Overflow
flag). From release 1.2 it is a metal-only ECO: the patch is built from the spare cells of the
base's routed layout, and only metal and vias change. Releases 1.0 and 1.1 made it as a layout
ECO, recorded from section Layout ECO on.

Metal-only ECO
==============

``flow/eco.mk`` with ``ECO_KIND = metal`` (the default) reads the base's final routed
database and never writes it. Four steps follow synthesis of the patched RTL, which sign-off
needs as the ECO's synthesized netlist.

#. ``scripts/eco_spare_nets.py`` finds the nets of the base that the patch reads besides
   register pins, the positive overflow of each line's two adders. It simulates every net of
   the write registers' input cones on 4,096 random register values against the adders'
   arithmetic, after checking that the D pins of the write registers carry the saturated sum.
   A net matches if it equals the overflow wherever the saturated sum is not -32,768, where
   the patch clips anyway. The final equivalence proof of the routed ECO netlist against the
   patched RTL is the proof that each reused net carries what the patch reads.
#. ``flow/eco_spares.tcl`` builds the patch from spares by query. Clipping changes only bit 0
   of each field (-32,768 is 0x8000, -32,767 is 0x8001), so the test for -32,768 reads the D
   nets of the 16 write registers of a field, and bit 0's register takes ``sat[0] |
   minimum``. Every gate of one field's test comes from one island, the nearest to the
   field's write registers that still has the kinds free; the other gates are the nearest free
   spare of their kind. The nine flops are spare flops: their clock, reset and scan enable
   pins join the nearest leaf with room under the fanout limit of 8, and each goes into a
   chain ahead of the nearest scan flop of its clock, one per core chain at most.
#. ``flow/eco_route.tcl`` destroys the wires of every net whose pins changed, routes them
   again in the global and detailed router, and adds no diode.
#. ``flow/eco_final.tcl`` checks and extracts as in the base, and the GDS is written.

The patch
---------

=========================================  =========================================
Function, per field (12 fields)            Spares
=========================================  =========================================
bits 0 to 11 zero                          3 ``nor4``
bits 12 and 13 zero                        ``nor2``
bits 0 to 13 zero                          ``and4``
bit 15 set, bit 14 clear                   ``inv``, ``and2``
bit 0 of the write register                ``a21o``: (zero and top) or ``sat[0]``
field not clipped                          ``a21oi``: not ((zero and top) or overflow)
overflow tap                               ``buf_2`` or ``inv`` beside the overflow's
                                           driver, or a copy of its driver where every
                                           overflow net is at the fanout limit
=========================================  =========================================

Each line then takes ``write_clipped`` = ``add_write`` and not (both fields not clipped), an
``a21oi`` with an inverter on ``add_write``, into a spare flop beside the later field. The flag
is a spare flop beside the ring's synchronizers, set through two ``or4`` gates by any line's
``write_clipped``, and two more spare flops on ``ring_clk`` carry it into status bit 2 through
an ``a21o`` before ``u_register_ring.shift_status[2]``.

The test for -32,768 follows the latest bits of the adder, since the overflow selects every
bit of the saturated sum. Three measures keep it in the cycle:

* Each overflow net is tapped through a spare beside its driver, because a wire to a far gate
  slowed every bit of the saturated sum.
* The forwarding gates of the accumulate loop that sit behind hold delay cells on the nets to
  the banks' write data move to the write register's own output. Hold repair had put those
  delays on the shared nets; the forwarding path's shortest route still runs through the
  adder, so it needs no hold delay.
* The line's flag gate and flop are taken in the home island of the field with less setup
  slack in the base, and the other field's ``a21oi`` reaches it through the buffer of its own
  home island.

Long new nets are cut at a spare buffer on the way wherever a sink lies more than 600 um from
its driver. A spare flop is chosen among the eight free flops nearest its logic so that the flop
and the nearest clock leaf with room are close together, and the core chains take the new
flops shortest first, which keeps them within one flop of each other.

Runs
----

Each run below is the whole ECO on a base of the spares record, and each one routed with no
violation and no antenna violation. Timing is the flow's, on its extraction, unless it says
sign-off.

=======  ====  ============================================  ===========  ================
Run      Base  Change                                        Setup (ns)   Worst end
=======  ====  ============================================  ===========  ================
ECO5     21    nearest spare of each kind for each gate,     -2.225       line 2 flag;
               four ``nor4``, ``and4``, ``and2``, ``or2``                 accumulate loop
               per field                                                  -1.236
ECO6     21    one home island per field, ``a21o`` for       -1.177       line 2 flag
               bit 0
ECO7     21    overflow taps beside their drivers            -0.849       line 2 flag
ECO8     21    forwarding gates ahead of hold delays, the    -0.243       line 2 flag
               flag through two ``a21oi``
ECO9     21    a buffer after each field's ``a21oi``         -0.030       line 2 flag
ECO10    24    the line's gate beside the later field        +0.033;      line 2 flag
                                                             sign-off
                                                             -0.157
ECO11    27    buffers only on the way, every far sink of a  -0.200       line 2 flag
               net buffered, flops by clock leaf, the
               line's gate in the later field's island,
               chains shortest first
ECO12    27    each field's output through its own home      +0.166;
               island's buffer                               sign-off
                                                             +0.076
=======  ====  ============================================  ===========  ================

In ECO5 the test for -32,768 took 2.3 ns after the last bit of the saturated sum: ``nor4_1``
gates from four islands drove wires to an ``and4`` in a fifth, and the sum bits' own drivers
slowed under the new loads. Line 2's sum field had 0.99 ns of slack in the base, on a
forwarding path that runs through a 0.78 ns hold delay (``hold31878``) which hold repair had
put on the net from ``write_data[17]`` to the banks' write data:

::

    gen_line[2].u_line.write_data[17]$_DFF_P_/Q     2.77
    rebuffer5381/Y (inv_1)                          2.94
    hold31878/X (dlygate4sd3_1)                     3.72
    rebuffer5383/Y (inv_8)                          3.83
    ...  forwarding, adder, saturation  ...
    _108811_/Y (a21oi_1)                            9.76   write_data[16] D, slack 0.99

Moving the forwarding gates to the registers' outputs (ECO8) gained that delay on 59 such
gates. In ECO10 sign-off read 0.19 ns less than the flow on the line flags, and the flag of
line 3 drove 325 fF against 300 over a 1.6 mm net with two sinks, which the cutting of long
nets had left out. ECO11 lost the line 2 flag's margin again, because the difference field's
``a21oi`` drove 70 fF to a buffer 200 um away. The independent review of ECO10 gave the
changes of ECO11 and ECO12 (design review, rows 33 to 43).

Figures of ECO12
----------------

======================================  ===========================================
Figure                                  ECO12
======================================  ===========================================
spares used                             162 of 1,633: 36 ``nor4``, 12 ``nor2``,
                                        12 ``and4``, 14 ``and2``, 13 ``a21o``,
                                        18 ``a21oi``, 22 ``inv``, 24 ``buf_2``,
                                        2 ``or4``, 9 flops
reused nets of the base                 12 overflow nets (one copied from its
                                        driver's inputs, where every match was at
                                        the fanout limit) and the 192 write
                                        registers' D nets
base connections moved                  59 forwarding gates, 12 bit-0 write
                                        registers, ``shift_status[2]``
nets routed again                       655: 162 new, 208 that lost a pin, 285
                                        that only gained pins
cells added, moved, removed             0, 0, 0 (sign-off's frozen check)
long nets without a spare buffer on     ``eco_overflow_lines`` and two buffer
the way                                 outputs, each under 2 mm
scan chains                             924 and 925 (core), 1,297 (ring)
clock                                   9 new sinks on existing leaf nets
setup, hold (flow)                      +0.166 ns, +0.040 ns
setup, hold (sign-off, slow and fast)   +0.076 ns, +0.039 ns
accumulate loop (flow)                  +0.416 ns (base +1.842 ns)
======================================  ===========================================

On the base of the six-tap interpolator
---------------------------------------

The base of release 1.3 changes only the estimator's interpolator, but it is laid out again,
so every island is new. The patch script ran unchanged on run 28 (ECO13) and on run 30
(ECO14), whose line 4 missed at its clipped-write flop: its sum field's overflow inverter took
the inverter of island 28, the nearest island to the difference field's drivers, so that field
went to island 15, 188 um away, and its weak sum drivers took 300 um taps. From ECO15 on, both
fields of a line take their tests from their home islands before the line's overflow taps take
any spare. ECO15 still missed in sign-off, by 0.071 ns, because the base left line 4's loop
+1.627 ns, and ECO16 runs on run 33, whose repair keeps 1.7 ns of room in the loop (loop room
record).

=======  ====  ============================================  ===========  ================
Run      Base  Change                                        Setup (ns)   Worst end
=======  ====  ============================================  ===========  ================
ECO13    28    ECO12's script                                -0.014       the base's filter
                                                                          products
ECO14    30    ECO12's script                                -0.216       line 4 flag
ECO15    30    both fields' tests before the overflow taps   +0.204;      line 4 flag
                                                             sign-off
                                                             -0.071
ECO16    33    the same                                      +0.691;      line 4 flag
                                                             sign-off
                                                             +0.505
=======  ====  ============================================  ===========  ================

ECO16 uses 161 of the base's 1,725 spares (36 ``nor4``, 12 ``nor2``, 12 ``and4``, 20 ``inv``,
13 ``and2``, 13 ``a21o``, 18 ``a21oi``, 26 ``buf_2``, 2 ``or4``, 9 flops), moves 47 forwarding
gates ahead of hold delays, puts 12 buffers on long nets and routes 630 nets again, with no
router or antenna violation. Its loop measure is +1.229 ns and hold +0.040 ns in the flow.
A line's overflow taps are still taken before the next line picks its home islands, so on
another base a tap of one line could break up the island that the next line's second field
needs, as in ECO14; the script stops with an error only when no complete island is left.

Masks
-----

``make eco-masks`` compares the two revisions' GDS files layer by layer, and the DEFs' grid,
cells and pins as text. The grid (SPECIALNETS), the cells with their places and the fill
(COMPONENTS) and the pins are the same in both, and sign-off's frozen check holds the cells,
TopVia1 and TopMetal1. The metal spin changes nine masks:

==========  ==========  =========================================================
GDS layer   Layer       Why it changes
==========  ==========  =========================================================
8/0         Metal1      pin connections of the used spares and moved gates
19/0        Via1
10/0        Metal2      routes of the 655 changed nets
29/0        Via2
30/0        Metal3
49/0        Via3
50/0        Metal4
66/0        Via4        62 changed nets had Metal5 wiring in the base (clock,
67/0        Metal5      reset and scan enable leaves, and the banks' write data
                        nets that lost a forwarding gate), and the router builds
                        a changed net again as a whole
==========  ==========  =========================================================

Activ, GatPoly, the implants, Cont, TopVia1 and TopMetal1 are unchanged. No attempt was made
to hold the Metal5 wiring of the changed nets, which would need their old wires kept and only
the new connections added.

Layout ECO
==========

Releases 1.0 and 1.1 made the change as a layout ECO on the base's final routed database, with
the same flow and ``ECO_KIND = layout``. This part records the ECO run of release 1.0, the
patched RTL at the commit that adds ``eco/rtl.patch`` on run 13's database, and then release
1.1's.

Patch
-----

Synthesis of the patched RTL uses the base's script and settings. It restructures logic far
from the change: of 51,170 cone ends, 4,798 differ in their gates, and copying them as they
stand would have meant about 84,000 cells. Each cone that differs is therefore simulated with
1,024 random patterns against the base's cone, with registers, macros and ports matched by
name, and then proved equal or different. 4,785 cones were proved equal (restructured only)
and 13 differ:

=====================================================  =======  ==========  =============
Cone end                                               Cones    Base gates  Patched gates
=====================================================  =======  ==========  =============
``write_data[0]`` and ``write_data[16]`` of each line  12       1,845       2,345
``u_register_ring.shift_status[2]``                    1        2           3
=====================================================  =======  ==========  =============

Clipping changes only the lowest bit of each field (-32,768 is 0x8000 and -32,767 is 0x8001),
so the other 180 ``write_data`` bits keep the base logic. Nine flops are new: ``write_clipped``
of each line, ``overflow``, and the two stages of ``u_register_ring.u_overflow_sync``. Where a
net of a changed cone is proved equal to a gate output that is still in the layout, that gate is
used, so only 716 gates are copied. The search for such nets runs on the netlist written from
the base's routed database, and every layout net that the patch reads is proved, before the
patch is written, to carry the value that the patched netlist expects: 1,267 reused nets were
found, and 596 nets read by the patch (479 reused nets, 115 register and macro outputs and the
two clock ports) were proved. 18 gates that no cone reads any more were swept.

The new flops take the base's scan rule (a head becomes a scan flop, a follower stays plain)
and join the nearest chain of their clock, by an exact assignment of flops to chains. Each
clock pin joins the nearest existing leaf net below the same root (the clock port, or the clock
gate that the synthesized netlist gives the flop), which then drives at most eight pins, and
moves to the middle of that leaf's other sinks, because the leaf's buffer is frozen. No clock
buffer was added, moved or removed. Traced in the routed ECO layout, all nine clock pins
reach their ports with no clock gate between:

=========================================================  ==========================
Flop                                                       Leaf net
=========================================================  ==========================
``write_clipped`` of lines 0 to 5                          ``clknet_leaf_878_clk``,
                                                           ``_1106_``, ``_1170_``,
                                                           ``_1417_``, ``_1259_``,
                                                           ``_1665_``
``overflow``                                               ``clknet_leaf_1291_clk``
``u_register_ring.u_overflow_sync`` (both stages)          ``clknet_leaf_4_ring_clk``
=========================================================  ==========================

Figures
-------

======================================  ===========================================
Figure                                  ECO run
======================================  ===========================================
cells added                             820: 716 cone gates, 9 flops, 12 scan
                                        isolation buffers, 83 cells of the
                                        placement repair (buffers and resized
                                        copies of new gates, net of the new
                                        cells that the repair removed)
cells removed                           18 dead gates; 200,382 fill cells taken
                                        out and 197,916 put back
base cells resized                      0
base cells moved                        0 (limit 400)
nets rerouted                           1,417
scan chains                             922 x 3, 921 x 12, 1,297 (base 921 x 11,
                                        920 x 4, 1,295)
clock                                   9 new sinks on existing leaf nets
======================================  ===========================================

The accumulate loop (``read_data_*`` to ``write_data``) before and after, at the slow corner:

============================================  ===========  ==========
Loop slack (ns)                               Base         ECO
============================================  ===========  ==========
placement estimate, after legalising          2.033        -0.009
placement estimate, after repair                           1.048
flow extraction, routed                       1.940        1.362
============================================  ===========  ==========

The miss after legalising ran from ``add_select`` into ``write_data[16]``. It was repaired
with every base cell and net held: repair buffered and resized only new cells. The whole
layout's setup in the flow's timing is +0.660 ns (base +0.660) and its hold +0.013 ns at the
fast corner (base +0.013). Detailed routing ended with no violation and no antenna violation.

Checks
------

* ``make eco-equivalence``: the patched RTL against the ECO's synthesized netlist (mode
  replace, with the ECO synthesis's stages as hints, 42 s), then that netlist against the
  routed ECO netlist with registers paired by name (15,149 registers, 3.1 s), both equivalent.
  The ECO layout has no placed netlist of its own, so the base's chain through the placed
  netlist does not apply. ``make test-eco-equivalence`` passes: a gate of the patch made an
  OR is found inside its own fanout, and the base RTL as golden is found different.
* Scan shift through all 16 chains of the routed ECO layout passes.
* The 18 SRAMs hold the base's places and orientations (``make eco-macros``).
* The pins and the outline equal the base's (``make check-pin-order``).
* The ring holds 1,947 flops, and the four-state reset simulation passes on the patched RTL and
  the routed ECO netlist.
* Sign-off's frozen check passes: pins, pin order, outline and clock tree are those of run 13's
  DEF, with the nine new flops as the only changes to the clock tree's sinks. It counts 792
  cells added, 18 removed, 0 resized, 0 moved and 1,668 nets rerouted; these are sign-off's
  counts from the final DEFs, which differ from the flow's counts above and are not reconciled
  here.
* The whole sign-off of ``combiner-eco`` in the release run gives SIGNOFF PASS in both modes:
  setup +0.477 ns, hold +0.024 ns, 141.7 mW, 0.077% drop, DRC and LVS clean (the sign-off
  record).

What failed on the way
----------------------

The first routed ECO failed ``make eco-equivalence``. The ECO's synthesized netlist proved
equal to the patched RTL, but the paired check of the routed ECO netlist against it found five
register inputs different: ``u_register_ring.shift_status[2]``, and ``write_data[0]`` and
``write_clipped`` of lines 2 and 4. The patch had chosen the base nets to reuse by proving them
in the base's synthesized netlist, and then connected the layout nets of the same names. Repair
in the base layout had moved inverters, so three nets kept their names but carry the complement
of their synthesized value: ``_001292_`` is ``~ring_capture`` in the layout, and ``_001272_``
and ``_003141_`` hold ``add_inverted`` of lines 2 and 4 where synthesis has its inverse. Reused
nets are now searched and proved in the netlist written from the base's routed database, and
every layout net that the patch reads is proved before the patch is written. The three
connections now take ``_001187_``, ``net5475`` and ``net4833``. With the search left on the
base synthesis, that proof finds exactly the three nets different and stops the step. After the
fix the patch copies 716 gates instead of 720, and the routed loop slack is 1.389 ns (1.315 ns
before).

The whole sign-off of that layout then failed one check, the clock slew at the typical corner:
``u_register_ring.u_overflow_sync.first_stage`` read 237.55 ps against 150 ps. The patch had
put the two synchronizer flops between the flag and the ring's status field, 1.45 mm and
0.75 mm from the buffer of the ``ring_clk`` leaf that they joined, and that buffer is frozen.
Each new flop now moves to the middle of its leaf's other sinks before it is legalized (the
synchronizer beside ``u_table_loaded_sync``, the others 17 to 183 um), and the clock checks
pass: the crossing into the synchronizer is bounded by its maximum delay and takes the long
wire instead, with repair buffers. The routed loop slack is then 1.362 ns.

The clock tree is built of inverters, so the first search for a clock leaf found none. Hold
delay cells on scan paths broke the first tracing of the chains. A greedy choice of chains
made a hop of 2.1 mm, which the exact assignment replaced (the longest hop is now 538 um).

Release 1.1
-----------

Release 1.1 runs the same ECO on run 17, the base with the history in clock-gated lanes. The
patch applies to the new base unchanged in content. Its figures (ECO4 in the run table):

======================================  ===========================================
Figure                                  ECO4 run
======================================  ===========================================
cone ends that differ                   4,894: 4,881 proved equal, 13 changed
reused nets                             1,234 of 1,238 proved and taken from the
                                        layout's cells
cells added                             838: 718 cone gates, 9 flops, 103 repair
                                        cells, and the scan isolation buffers
cells removed                           19 dead gates
base cells resized                      11, drivers of patched nets
base cells moved                        8 (limit 400)
nets rerouted                           1,472
loop slack, flow extraction             1.848 ns before, 1.294 ns after
setup and hold in the flow              +0.384 ns, +0.040 ns (those of the base)
======================================  ===========================================

Six faults were met on the way, each on a layout of the new base:

* On run 14 the ECO's cells stood up to 250 um from the cone they replace, since the rows
  nearby were full, and the routed ECO missed setup by 0.252 ns on line 5's accumulate loop
  (``add_select`` into ``write_data[16]``, through a base ``nand3_1`` driving 0.109 pF), where
  placement had estimated +0.062 ns. The ECO's repair then kept 0.4 ns of setup in hand.
* On the first layout of run 15 the tree builder had put all seven flops that ``ring_clk``
  reaches without a clock gate on one leaf, which left one free pin under the fanout limit of 8
  for the synchronizer's two flops. The clock stage of the base now splits that leaf by a copy
  of its buffer on the same input net when fewer than two pins are free.
* The proof of the reused nets took a fourth round on run 15 (each difference ends a round),
  and after three it had copied the whole cone, 2,230 gates instead of 714. It now runs up to
  twelve rounds.
* The reroute marked each changed net by taking one of its pins off and back on, and a port
  buffer's pin is dont_touch (ODB-0370). It now takes another pin, or clears and restores
  dont_touch.
* Sign-off of the ECO on run 15 missed setup by 0.016 ns on line 4's ``write_clipped``, from
  ``write_data[20]`` (a base flop driving 150 fF) through the clip logic, where the flow read
  +0.381 ns. With 0.7 ns of margin the ECO on run 16 still missed by 0.102 ns, and with 1.0 ns
  and half the slew and capacitance limits by 0.044 ns, on line 2's ``add_select`` paths. Both
  ran through base ``inv_1`` and ``nand3_1`` gates that drive the far new cells over 100 to
  120 fF and that the repair could not touch. The repair may now resize the base gates that
  drive patched nets.
* The floorplan had grown the die and moved the pins for the larger netlist (run table, runs
  15 and 16), which the ECO's frozen checks compare with the base; both are fixed in the base.
