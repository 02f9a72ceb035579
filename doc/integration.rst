=================
Integration notes
=================

The combiner is one flat hard block, ``combiner``, of 3,513.60 x 1,984.50 um.
Its ports and register ring are given in the combiner interface
specification, and its function and budgets in the combiner specification.
It is delivered in two revisions with the same outline, pins, SRAM placement
and clock tree:

========  =====================================  ====================================
Revision  Layout                                 Function
========  =====================================  ====================================
base      run 33 of the run table                accumulators saturate at -32,768
                                                 and +32,767
eco       the ECO16 run, a metal-only ECO on     both fields clip to -32,767 and
          the database of run 33                 +32,767, and a sticky overflow flag
                                                 is read in ring bit 2
========  =====================================  ====================================

These are the layouts of release 1.3. Its base has spare cells in the free
sites after the last timing repair, and revision eco is built from those spares with
new metal and vias only, so the two revisions have the same cells in the same
places and differ in nine masks (section Metal spin). At the boundary they
differ only in ring bit 2, the chain lengths and the timing of their views.
The figures below come from the flow's own reports of each layout unless a
sign-off run or another release is named.

Pins
====

Signal pins are placed on the die edge: group, clock, reset and scan ports
on the west edge, the serializer outputs on the east edge, and the ring on
the south edge. West and east pins are on Metal3 and south pins on Metal2,
at a pitch of two tracks. The pin placer of release 1.0 ordered the bits for
wire length, so the bits of most buses are not in bit order. The pin order
is frozen at release 1.0, and the floorplan of release 1.1 places every
signal pin where release 1.0 had it.

Every pin is listed in the section Pin order, which ``make pin-order``
generates from the routed base layout. ``make check-pin-order`` fails when
that list differs from the base layout, or when the pins or the outline of
the ECO layout differ from those of the base. The list was generated from
run 13, the base layout of release 1.0. Both checks pass on runs 17, 27 and
33 and the ECO4, ECO12 and ECO16 runs, so the list serves both revisions of
releases 1.1 to 1.3 unchanged.

No signal of the block uses a layer above Metal5.

Supplies
========

``VDD`` and ``VSS`` are the block's TopMetal1 straps, which run north-south
and are listed under Supply straps in the section Pin order. The straps of
the two nets alternate 50 um apart. A short ``VDD`` strap over the band link
feeds the rows there and the east ends of band A's rows. Every strap is a
pin and must be connected.

The top joins the block from TopMetal2, which the block leaves free. Its
TopMetal2 straps run east-west over the block at the top's own pitch, and
each one lands with TopVia2 on every TopMetal1 strap of its net that it
crosses. Every strap must get at least one landing. The short ``VDD`` strap
spans only y = 751.59 to 1,229.13 um, so a ``VDD`` strap of the top must
cross that span.

The static drop limit of 3% of 1.08 V per rail (32.4 mV) is shared between
the levels, because their drops add. The block takes 1% (10.8 mV), counted
from its TopMetal1 straps to the cells, and the top takes 2% (21.6 mV), from
its supply to the TopMetal1 straps. The block's own drop in run 17 is 0.50%
on ``VDD`` and 0.64% on ``VSS`` at 147 mW (the flow's estimate, with the
straps held at the supply along their length). The ECO4 run has no drop
analysis of its own.

The top's share includes TopVia2 and the run along each TopMetal1 strap
between landings. At 147 mW each rail carries 136 mA, about 3.9 mA on each
of the 35 full-length straps or 2.0 uA per um of strap. TopMetal1 has
0.021 ohm per square, 4.2 mohm per um on a 5 um strap, and TopVia2 2.2 ohm
per cut. These estimates from run 17 give:

==========================================  ==========  =============
Case                                        Drop (mV)   Share of 1.08 V
==========================================  ==========  =============
along a strap, landings 500 um apart        0.26        0.02%
along a strap, one landing at its centre    4.0         0.37%
four cuts at each of four landings          0.53        0.05%
==========================================  ==========  =============

The rest of the 21.6 mV is left to the top's own grid.

Clocks and resets
=================

``clk`` runs at 9.009 ns in mode ``func`` and at 40 ns in mode ``shift``.
``ring_clk`` runs at 40 ns in both modes. The two clocks are asynchronous to
each other, and every crossing between them is bounded inside the block.
There is no other clock and no clock output.

The insertion delays from the clock pin to the sinks are the mean of the
early and late rising edge, with the smallest and largest in brackets. They
come from the flow's clock report of each layout, with one extraction for
both corners.

======================  ========  ======  =======================  =======================
Sinks                   Layout    Pins    Slow (ns)                Fast (ns)
======================  ========  ======  =======================  =======================
``clk`` registers       run 33    13,859  2.100 (2.016 to 2.235)   0.943 (0.905 to 0.984)
\                       ECO16     13,866  2.101 (2.016 to 2.236)   0.943 (0.907 to 0.984)
SRAM clock pins         run 33    36      1.202 (1.154 to 1.259)   0.569 (0.537 to 0.583)
\                       ECO16     36      1.202 (1.154 to 1.260)   0.569 (0.537 to 0.583)
``ring_clk`` registers  run 33    1,295   2.098 (2.063 to 2.176)   0.927 (0.900 to 0.951)
\                       ECO16     1,297   2.097 (2.062 to 2.175)   0.926 (0.899 to 0.950)
======================  ========  ======  =======================  =======================

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its clock tree to the block's registers, taking
the register figures above as the latency behind each clock pin, and the
budgets then apply at the pins as given.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each
active low. The top must follow these rules:

* Each reset may be asserted at any time and alone. Assertion is
  asynchronous.
* Release is synchronized in the block, so the clock must run through the
  release.
* ``ring_rst_n`` must stay low for at least 240 ns.
* The reset pins need no timing against either clock in mode ``func``,
  because the block bounds the path to its synchronizers itself. A domain
  then leaves reset at the first, second or third rising edge of its clock
  after the pin rises. A transfer at the second or third edge may or may not
  be taken, and one from the fourth edge on is taken, so the top holds the
  domain's controls at 0 through the third edge (``grp_start`` after
  ``rst_n``, and ``ring_shift``, ``ring_capture`` and ``ring_update`` after
  ``ring_rst_n``). In mode ``shift`` the synchronizers are bypassed, and the
  pins are timed like data inputs (``rst_n`` against ``clk``, ``ring_rst_n``
  against ``ring_clk``).
* In functional use ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

Port budgets
============

A budget is the delay outside the block, from the mean clock arrival at the
block's registers. Inputs are timed with an ``sg13g2_buf_2`` driver. The
``ring_*`` inputs are ``ring_in``, ``ring_shift``, ``ring_capture`` and
``ring_update``, and chain *i* has the ports ``scan_in[i]`` and
``scan_out[i]``.

=========================================  ============  ============  ============  ======
Ports                                      Clock         Input max /   Output max /  Load
                                                         min (ns)      min (ns)
=========================================  ============  ============  ============  ======
Mode ``func``
-------------------------------------------------------------------------------------------
``grp_*``                                  ``clk``       4.5 / 0.5                   10 fF
``out_*``                                  ``clk``                     3.6 / 0.0     20 fF
``ring_*`` inputs                          ``ring_clk``  18.0 / 0.5                  20 fF
``ring_out``                               ``ring_clk``                18.0 / 0.0    20 fF
``rst_n``, ``ring_rst_n``                                asynchronous                20 fF
``scan_en``, ``scan_mode``, ``scan_in``                  held at 0                   20 fF
``scan_out``                                                           reads 0       20 fF
Mode ``shift``, both clocks at 40 ns
-------------------------------------------------------------------------------------------
``grp_*``, ``rst_n``                       ``clk``       18.0 / 0.5                  20 fF
``out_*``                                  ``clk``                     18.0 / 0.0    20 fF
``ring_*`` inputs, ``ring_rst_n``          ``ring_clk``  18.0 / 0.5                  20 fF
``ring_out``                               ``ring_clk``                18.0 / 0.0    20 fF
``scan_mode``, chains 0-14                 ``clk``       18.0 / 0.5    18.0 / 0.0    20 fF
chain 15                                   ``ring_clk``  18.0 / 0.5    18.0 / 0.0    20 fF
``scan_en``                                both clocks   18.0 / 0.5                  20 fF
=========================================  ============  ============  ============  ======

In mode ``shift`` the block's constraints hold ``scan_mode`` at 1, so a
change of it is not timed. ``scan_en`` has the same budget against each
clock and must meet both with one change, as the section Scan describes.

Register ring
=============

The shift stage is 646 bits long in both revisions (292 + 59 x 6), and ring
bits 4 to 645 are the table, laid out as the combiner interface
specification gives in section Register ring. The status field is bits 0 to
3, which ``ring_capture`` loads:

=====  ============================  ============================
Bit    Base                          ECO
=====  ============================  ============================
0      ``update_pending``            ``update_pending``
1      ``table_loaded``              ``table_loaded``
2      spare, captured as 0          ``overflow``
3      spare, captured as 0          spare, captured as 0
=====  ============================  ============================

``overflow`` is described in section Overflow flag of the ECO revision's
specification. The ring takes 1,945 flops in the base revision and 1,947 in
the ECO revision, which adds the two ``ring_clk`` flops that carry the flag.

Scan
====

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift
on ``clk`` and chain 15 on ``ring_clk``. In mode ``shift`` the tester drives
both clocks at 25 MHz with ``scan_mode`` at 1, and ``scan_en`` is 1 while
the chains shift and 0 in a capture cycle. ``scan_out`` reads 0 while
``scan_mode`` is 0. Chain lengths, from the stitching report of each layout:

===========  ==============  ===============
Chain        Run 33 (flops)  ECO16 (flops)
===========  ==============  ===============
0 to 2       924             925
3            924             924
4            924             925
5 to 10      924             924
11           924             925
12           924             924
13           924             925
14           923             924
15           1,295           1,297
total        15,154          15,163
===========  ==============  ===============

The ECO16 run uses nine spare flops: the six lines' ``write_clipped`` and
``overflow`` on chains 0, 1, 2, 4, 11, 13 and 14, and the two flops that
carry the flag into the ring domain on chain 15. The 66 spare flops left
free in revision eco, and all 75 in the base, are in no chain. A full load
takes 1,295 ``ring_clk`` cycles in the base revision and 1,297 in the ECO
revision, and the ``clk`` chains are full after 924 and 925 cycles.

``scan_en`` drives the scan select of every scan flop and the test enable of
every clock gate in both clock domains, through a buffer tree that the
layout builds from the port. That is 8,119 pins in run 33 (8,031 flops and
88 gates) and 8,128 in the ECO16 run, whose nine new flops are all scan
flops. The
tester switches ``scan_en`` while both clocks run, so mode ``shift`` times
every change against ``clk`` at the ``clk`` flops and against ``ring_clk``
at the ``ring_clk`` flops. The top must bring each change to the pin within
its budget of section Port budgets against both clocks at once. That is only
possible when both clocks come from the tester's one 40 ns time base in
phase, which is how the block's shift constraints take them. A timing
session on sign-off's extraction of each layout of release 1.1, with these
constraints and propagated clocks, gave ``scan_en`` the following worst
slack at the flops and clock gates of each clock. The sign-off runs of
releases 1.2 and 1.3 time ``scan_en`` in mode ``shift`` (the sign-off
record), but this table was not made again for them:

======  ========  ==============  ==============  ==============  ==============
Corner  Layout    Setup, ``clk``  Setup,          Hold, ``clk``   Hold,
                                  ``ring_clk``                    ``ring_clk``
======  ========  ==============  ==============  ==============  ==============
slow    run 17    +18.06 ns       +17.70 ns       +1.19 ns        +1.34 ns
\       ECO4 run  +18.07 ns       +17.69 ns       +1.19 ns        +1.34 ns
fast    run 17    +20.18 ns       +20.01 ns       +0.68 ns        +0.80 ns
\       ECO4 run  +20.18 ns       +20.01 ns       +0.68 ns        +0.80 ns
======  ========  ==============  ==============  ==============  ==============

The ``ring_clk`` registers are clocked earlier than the ``clk`` registers
(section Clocks and resets). The worst setup against ``ring_clk`` is
therefore for a change at the edge of the ``clk`` budget, and the worst hold
against ``clk`` for a change at the edge of the ``ring_clk`` budget.

``scan_mode`` is static. The tester sets it to 1 before the first shift and
holds it there until the test ends, because it bypasses the reset
synchronizers and opens ``scan_out``. The shift constraints fix it at 1 by
case analysis, so no change of it is timed, and the top must not change it
while either clock runs.

Metal spin
==========

Revision eco is a metal-only change of the base. ``make eco-masks`` compares
the GDS files of the two revisions layer by layer and finds these masks
changed, all others the same:

===========  ==========
GDS layer    Layer
===========  ==========
8/0          Metal1
19/0         Via1
10/0         Metal2
29/0         Via2
30/0         Metal3
49/0         Via3
50/0         Metal4
66/0         Via4
67/0         Metal5
===========  ==========

The grid, the cells with their places and the fill, and the pins are the
same text in both DEF files, and TopVia1 and TopMetal1, which carry the
block's supply pins, do not change. A top that has taken the base's
abstract and views needs no change of its own for the metal spin beyond the
new timing views. Later fixes can use the 1,564 spares that revision eco
leaves free (the combiner specification, section Spare cells).

Keep-outs
=========

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the whole outline, from (0, 0) to (3,513.60, 1,984.50) um, in both
revisions. The top must not route over the block on those layers. TopMetal2
and TopVia2 are free, and the top's TopMetal2 signals and straps may cross
the block. Signal pins are reached from outside the outline on their own
layer.

Views
=====

``make handoff-base`` writes the views of run 33 into
``build/flow/handoff``, and ``make handoff-eco`` those of the ECO16 run into
``build/eco/flow/handoff``. ``make handoff`` writes both.

==================================  ====================================================
File                                Content
==================================  ====================================================
``combiner.gds``                    the merged GDS
``combiner.lef``                    abstract, 219 pins, with the obstructions above
``combiner_{slow,typ,fast}.lib``    functional-mode timing models, each corner written
                                    in a session of its own
``combiner_shift_{slow,fast}.lib``  shift-mode timing models of the scan ports
``combiner.v``                      routed netlist without fill
``combiner_{slow,typ,fast}.spef``   the router's extraction with the platform's RC rules
``combiner_{func,shift}.sdc``       the constraints of each mode as the timer reads them
==================================  ====================================================

The functional timing views leave out the crossing bounds between ``clk``
and ``ring_clk``. The SPEF files are one RC model, so sign-off's own
extraction (in its folder after ``make signoff``) is the one to use for the
corners. The abstracts of the base and the ECO layout are the same.

The functional views of run 17 (release 1.1) gave the following arcs at the
tables' smallest input slew and load, and those of the ECO4 run differed from
them by less than 0.02 ns. The views of releases 1.2 and 1.3 are made by the
same step and were not tabulated again.

=========================  ============  ==============  ==============  ==============
Arc                        Clock pin     Slow (ns)       Typical (ns)    Fast (ns)
=========================  ============  ==============  ==============  ==============
``grp_*`` setup            ``clk``       -1.46 to -0.60  -0.98 to -0.45  -0.69 to -0.35
``grp_*`` hold             ``clk``       1.30 to 1.80    0.89 to 1.18    0.63 to 0.83
``out_*`` from clock       ``clk``       3.04 to 4.32    1.94 to 2.77    1.32 to 1.86
``ring_*`` inputs setup    ``ring_clk``  0.26 to 1.72    0.09 to 1.06    0.02 to 0.67
``ring_*`` inputs hold     ``ring_clk``  0.06 to 1.53    0.10 to 0.99    0.11 to 0.69
``ring_out`` from clock    ``ring_clk``  2.94 to 2.99    1.87 to 1.91    1.26 to 1.28
``rst_n`` setup            ``clk``       -1.51           -1.01           -0.71
``ring_rst_n`` setup       ``ring_clk``  -1.64           -1.06           -0.72
=========================  ============  ==============  ==============  ==============

The reset pins have a setup arc each and no hold arc in these views. The
rules for the resets are those of section Clocks and resets.

Scan shift at the top
=====================

In mode ``shift`` the top times the scan ports with the block's shift views,
``combiner_shift_slow.lib`` for setup and ``combiner_shift_fast.lib`` for
hold, each read in a session of its own in place of the functional view of
its corner. ``make handoff`` writes them beside the other views, in
``build/flow/handoff`` for the base revision and in ``build/eco/flow/handoff``
for the ECO revision. The functional views hold ``scan_in``, ``scan_en`` and
``scan_mode`` at 0, so they have no scan arcs.

Each shift view is a timing model of the routed block under its own shift
constraints (both clocks at 40 ns, ``scan_mode`` at 1 by case analysis,
``scan_en`` timed against both clocks, reset synchronizers bypassed) with the
SPEF of its corner. The arcs count from the block's clock pins and contain
the block's clock trees, so the top propagates its clocks to ``clk`` and
``ring_clk`` and sets no latency for the block. With ideal clocks a timer
takes the block's clock tree (up to 2.24 ns on ``clk`` at the slow corner in
run 33) off these arcs. ``combiner_shift.sdc`` records the block's own
constraints in this mode and is not read at the top.

The top's shift constraints must:

* create a 40 ns clock at the source of ``clk`` and another at the source of
  ``ring_clk``, with the same waveform from the tester's one time base,
* set ``scan_mode`` to 1 by case analysis where the top drives it,
* time ``scan_en`` against both clocks,
* time ``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 14 against ``clk``,
  and those of chain 15 against ``ring_clk``.

The views of run 17 and of the ECO4 run give the following arcs at the
tables' smallest input slew and load.

==============================  ============  ==============  ==============  ==============  ==============
Arc                             Clock pin     Slow, run 17    Slow, ECO4      Fast, run 17    Fast, ECO4
                                              (ns)            run (ns)        (ns)            run (ns)
==============================  ============  ==============  ==============  ==============  ==============
``scan_in[0..14]`` setup        ``clk``       -1.66 to 0.23   -1.66 to 0.23   -0.75 to 0.04   -0.76 to 0.04
``scan_in[0..14]`` hold         ``clk``       0.23 to 1.98    0.24 to 1.98    0.16 to 0.89    0.16 to 0.89
``scan_out[0..14]`` from clock  ``clk``       2.87 to 4.91    2.87 to 4.98    1.26 to 2.09    1.26 to 2.12
``scan_in[15]`` setup           ``ring_clk``  -1.28 to -1.24  -1.28 to -1.25  -0.60 to -0.58  -0.60 to -0.58
``scan_in[15]`` hold            ``ring_clk``  1.56 to 1.62    1.56 to 1.63    0.71 to 0.74    0.72 to 0.74
``scan_out[15]`` from clock     ``ring_clk``  3.85 to 4.07    3.86 to 4.08    1.70 to 1.79    1.71 to 1.80
``scan_en`` setup               ``clk``       0.99 to 1.05    0.98 to 1.06    0.38 to 0.41    0.38 to 0.40
``scan_en`` hold                ``clk``       1.27 to 1.31    1.27 to 1.31    0.58 to 0.60    0.58 to 0.60
``scan_en`` setup               ``ring_clk``  1.35 to 1.39    1.35 to 1.40    0.55 to 0.57    0.55 to 0.58
``scan_en`` hold                ``ring_clk``  1.12 to 1.16    1.13 to 1.17    0.50 to 0.52    0.50 to 0.52
==============================  ============  ==============  ==============  ==============  ==============

Against the 40 ns period the setup and clock-to-output figures leave most of
the cycle to the top. The hold figures must be covered by the top's own
delay to ``scan_in`` and ``scan_en``, counted from the clock edge at the
block's pin.

The views have the following limits:

* ``scan_mode`` has no arcs in any view, because both signed-off modes hold
  it constant. ``scan_en`` has arcs only in the shift views, and the view
  script stops when a shift view lacks its setup or hold arc against either
  clock.
* The model writer leaves out path exceptions given with ``-to`` or
  ``-through``, which drops the crossing bounds between ``clk`` and
  ``ring_clk``. No chain mixes the clocks, and each arc of ``scan_en`` ends
  at the flops of its own clock, so the scan arcs do not depend on them.
* Each view matched the 217 signal ports of the layout, in both revisions.
  A timer read both views of run 9 in a wrapper that holds only the block,
  and with propagated clocks it gave the largest figures of that layout's
  table. The wrapper was not run again on later layouts, nor on the views
  with ``scan_en`` arcs, and no view has been read by the real top or
  compared with sign-off's shift timing.

Not covered
===========

* The insertion delays, the block's drop and the views come from the flow
  and the view script on each layout. The whole sign-off runs of run 17 and
  the ECO4 run are not quoted here.
* The ECO4 run has no drop analysis of its own, and no top grid has been
  analysed with the block. The top's figures under Supplies are estimates
  by hand from the power of run 17.
* The setup arcs of the reset pins in the functional views have not been
  traced to the block's constraints.
* The pin order check reads the pins of the routed DEF. The GDS pins are not
  compared with it, and the abstract's pins are compared with the layout
  only by name and layer, when the views are written.

Pin order
=========

.. include:: pin_order.rst
