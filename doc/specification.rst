==================================
Combiner specification
==================================

The combiner forms the receive lines of a TEE matrix probe from eight
subaperture-group partial-sum streams. For every firing pair it stores the
first firing, realigns the inverted firing by a motion estimate, and
accumulates it into a sum field (the harmonic image) and a difference field
(the fundamental). It is one flat level, ``combiner``, in IHP SG13G2, clocked
at 111 MHz (9.009 ns). The number of receive lines is the top parameter
``LINES`` (4 to 7, six as built). Each line has two two-port 1024x32 banks and
one two-port 512x32 reference store, 18 SRAMs in all at six lines.

Ports, register fields and the order of colliding requests are given in the
combiner interface specification. This document gives the function, the
timing, the floorplan and the budgets.

Terms
=====

=================  ==========================================================
Term               Meaning
=================  ==========================================================
cycle *k*          the core clock period that ends with rising edge *k*
port cycle         the cycle in which a value is at the input ports; it is
                   captured by the input register at the end of that cycle
slot               position in the 8-cycle rotation, 0 to 7, counted from
                   the last accepted ``grp_start`` (whose port cycle is slot 0)
line *L*           receive line, 0 to ``LINES`` - 1
group *g*          subaperture group, 0 to 7, one input port each
depth *n*          rotation count of a line since its firing start
d(L, g)            coarse delay of group *g* in line *L*, 0 to 127 rotations
firing             first (``grp_inverted`` = 0) or inverted (1)
=================  ==========================================================

Data flow
=========

Rotation
--------

The group ports use a staggered rotation. In slot *s*, port *g* carries line
(*s* - *g*) mod 8, so line *L* receives group *g* in slot (*L* + *g*) mod 8.
Every line therefore receives one sample in every cycle, groups 0 to 7 in
order, and needs no frame buffer. Slots that map to lines ``LINES`` to 7
carry no data, and their ``grp_valid`` bits are ignored.

A line's rotation is the eight cycles from its group 0 to its group 7. Line
*L* starts a new firing at slot *L* after ``grp_start``, at the start of its
own rotation. A line whose last rotation of the previous firing is still
running finishes it under the previous firing, its table and its lag.
Firings may follow back to back. ``grp_start`` is expected a whole number of
rotations after the previous one. Groups always follow the slot of the last
``grp_start``, so after a start off the boundary line *L* takes group
(*s* - *L*) mod 8 in slots 0 to *L* - 1 at its current depth, and writes it
with that group's delay. The values that the line writes, stores and
correlates in those slots are undefined. Its running rotation then emits
nothing, and the line's new firing begins at slot *L* as usual.

Depth and addressing
--------------------

Line *L* at depth *n* writes the contribution of group *g* to address
*a* = *n* - d(*L*, *g*). Addresses are signed. A contribution with *a* outside
0 to 2047 is not written. Every group therefore writes every address exactly
once per firing.

Let dmin(*L*) and dmax(*L*) be the smallest and largest delay of the line.
The first group of a line is the one with the smallest delay, the lowest
group number among equals. The last group is the one with the largest delay,
the highest group number among equals. Both follow from the active table
alone.

A line's firing ends after depth 2047 + dmax(*L*), the rotation in which its
last group completes address 2047. From then until the line's next firing
start, the line makes no write, no reference-store write, no correlation and
no valid output. The depth count stops there, so a long gap between the two
firings of a pair cannot wrap it (a 12-bit count would wrap after 295 us).

Line states
-----------

=========  ===================================================================
State      Behaviour
=========  ===================================================================
idle       after a core reset; samples are ignored and ``out_valid`` is 0; an
           inverted-firing start is ignored; a first-firing start makes the
           line running
running    samples are accumulated as below
ended      after depth 2047 + dmax; samples are ignored; any firing start
           makes the line running
=========  ===================================================================

The idle state keeps an inverted firing from being added to stale or random
bank contents after a core reset or power-up.

Sample history and filter
-------------------------

Each line keeps the last nine samples of each group, h0 (the sample of the
current depth) to h8 (eight rotations older). The window reaches h9 only at
lag +8, which is phase 0 and takes h5, so h9 is never kept. A sample whose ``grp_valid`` bit
is 0 enters as zero. A history sample from before the line's current firing
start reads as zero: at depth *n*, hk is zero for every *k* > *n*. Without
this rule the first nine depths of a back-to-back firing would mix in the
previous firing's last samples.

The filtered sample is

    y = sat16((sum over k = 0..7 of c[k] * h[w + k] + 64) >>> 7)

where *w* = 1 + *o* is the window start for the lag offset *o* (-1, 0 or +1)
and c is the coefficient set of the lag phase *p* (0 to 7). Coefficients are
9-bit two's complement with 128 as unity. Phase 0 is the unit impulse
(c[3] = 128, others 0) and is not stored. Phases 1 to 4 are in the table, and
phase 8 - *p* is phase *p* reversed: c\ :sub:`8-p`\ [k] = c\ :sub:`p`\ [7 - k].
The phase moves the sampling point between taps 3 and 4 of the window, so lag
λ = 8 *o* + *p* samples the history at position 4 + λ/8.

The first firing always uses *o* = 0 and *p* = 0, so y = h4 exactly. Both
firings therefore see the same nominal delay, four rotations behind the
current depth.

The history is stored as eight lanes of eight samples, one lane for each
cycle of eight. An 8-bit one-hot count, set to lane 0 by the core reset,
selects the lane that takes the stream register's sample in each cycle, and
only that lane is clocked, through a clock gate of its own. The sample that
leaves the written lane is h8, and it is kept for one cycle in a spill
register. In the next cycle the filter reads h0 to h7 from that lane and h8
from the spill register. The lanes follow the cycle count and not the group,
so the taps are those of a 65-sample shift register in every case, including
a start off the rotation boundary. After a core reset the count starts again
at lane 0 while the lanes keep their contents, so the taps differ from the
shift register's until the line's next firing start. This is safe because a
line stays idle until that start, and the zero rule above hides every sample
from before it. Lane 0 follows an empty count rather than lane 7, so a count
that scan leaves with no bit or several bits set is one-hot again within
eight cycles, without a core reset. Of the 1,040 history flops of a line, 144
are clocked in a cycle (one lane and the spill register).

Accumulate
----------

Each line's 2,048 addresses are held in two 1024x32 banks, interleaved by the
address LSB (bank = *a*\ [0], row = *a*\ [10:1]). Bits 31:16 hold the sum
field and bits 15:0 the difference field, both 16-bit two's complement.

=================================  ============================  ============================
Contribution                       sum                           difference
=================================  ============================  ============================
first firing, first group          y                             y
first firing, other groups         sat16(sum + y)                sat16(diff + y)
inverted firing                    sat16(sum + y)                sat16(diff - y)
=================================  ============================  ============================

sat16 clamps to -32,768 and +32,767. The first group's contribution overwrites
whatever the address held, so the previous pair's results do not survive into
the next one, even where that contribution is a dropped (zero) sample. A first
firing cut short before its first group has written address 2047, at depth
2047 + dmin(*L*), leaves the addresses that its first group did not reach with
their earlier contents.

One accumulate per line per cycle reads the address, adds, and writes it back.
The read is issued before the writes of the three previous samples have
reached the bank, and the macro has no collision handling, so the
accumulator forwards the newest of those writes to the same address. The
result is exactly that of accumulates applied one after another in port
order.

Output
------

Each rotation of a running line in an inverted firing completes one address:
the one that its last group writes, *a* = *n* - dmax(*L*). The pair (sum,
difference) written there is the line's output for that rotation. It is valid
when 0 <= *a* <= 2047. Every inverted firing therefore emits every address
0 to 2047 exactly once per line, in increasing order, over depths dmax to
2047 + dmax. The first firing emits nothing valid, because its pairs hold one
firing only and would carry the uncancelled fundamental.

The pair leaves the block a fixed 10 cycles after the port cycle of the
line's group 7 of that rotation. Line *L*'s group 7 is in slot (*L* + 7) mod 8,
so each line has its own output slot and no two lines ever collide. In a
cycle with no valid pair, ``out_valid``, ``out_line``, ``out_sum`` and
``out_diff`` are all 0. A rotation that is cut short by a new ``grp_start``
off the boundary emits nothing.

At six lines, six of every eight cycles carry a valid pair during the steady
part of an inverted firing: 0.75 x 111 MHz = 83.25 MS/s.

Motion estimator
================

Each line has one estimator. Its reference group r(*L*) is a table field.

Reference store
---------------

In the first firing, the reference group's sample at depth *n* (0 to 2047,
zero when ``grp_valid`` is 0) is stored as q1 = x >>> 8 (8 bits) in byte
*n* mod 4 of word *n* / 4 of the line's 512x32 store. Depths of 2048 and more
are not stored. S(*m*) denotes the stored sample of depth *m*, and is 0 for
*m* outside 0 to 2047. A depth that no first firing has written since
power-up holds an undefined sample. The store is not cleared, so an inverted firing reads
what its first firing wrote only where that firing got to. After a first
firing cut short, where *D* is the first depth below 2048 whose reference
sample it did not store, the lag of the inverted firing is undefined from
depth *D* - 3 on.

Interpolator
------------

The stored reference at lag λ/8 from depth *n* is I(*n*, λ). With λ = 8 *i* +
*p* (*i* = floor(λ/8), *p* = λ mod 8) and *m* = *n* + *i*:

- *p* = 0: I = S(*m*).
- otherwise: I = sat8((K\ :sub:`p`\ [0] S(*m*-2) + K\ :sub:`p`\ [1] S(*m*-1) +
  K\ :sub:`p`\ [2] S(*m*) + K\ :sub:`p`\ [3] S(*m*+1) + K\ :sub:`p`\ [4] S(*m*+2) +
  K\ :sub:`p`\ [5] S(*m*+3) + 64) >>> 7), clamped to -128 and +127.

K is a six-tap fractional-delay interpolator in 128ths. Each set is fitted by
least squares to an ideal delay over 0 to 0.28 cycles per sample (0 to
3.9 MHz) and rounded with the sum held at 128. Among the integer sets within
2 of the scaled fit, the one with the least error is taken whose gain stays at
or below 1 over that band. Phase 4 is symmetric, and phase 8 - *p* is phase
*p* reversed.

=====  ====  ====  ====  ====  ====  ====  ===============
*p*    K[0]  K[1]  K[2]  K[3]  K[4]  K[5]  Gain in band
=====  ====  ====  ====  ====  ====  ====  ===============
1      2     -9    122   17    -5    1     0.991 to 1.000
2      3     -15   112   35    -9    2     0.985 to 1.000
3      3     -16   95    57    -14   3     0.973 to 1.000
4      4     -17   77    77    -17   4     0.980 to 1.000
5      3     -14   57    95    -16   3     0.973 to 1.000
6      2     -9    35    112   -15   3     0.985 to 1.000
7      1     -5    17    122   -9    2     0.991 to 1.000
=====  ====  ====  ====  ====  ====  ====  ===============

The whole-sample lags have a gain of exactly 1 and the correlation is not
normalized, so a phase with a gain above 1 outranks the true whole lag
wherever the correlation falls slowly over 1/8 sample, which is at the low end
of the band. A four-tap set cannot stay near 1 at every phase: fitted freely,
its middle phase rises to 1.056 at 0.18 cycles per sample, and held at or
below 1 it falls to 0.83, which pulls fractional shifts onto whole lags. A
linear interpolator would not serve either, because its peak can only fall
on -1, 0 or +1 sample. The constants are fixed, so the interpolator costs
shifts and adds. They are derived by the model's interpolator fit.

The estimator's accuracy is measured by the model's estimator test on echoes
at full 16-bit scale. The inverted firing is the first one negated and
shifted by each 1/8 step from -1 to +1 sample (17 shifts), and a window counts
when its 8-bit reference energy reaches a tenth of the largest. Tones are 12
tones of random phase within 0.03 cycles per sample of the centre, speckle is
64 such tones within 0.09, and bursts are three-cycle pulses at 3.5 MHz every
64 depths.

=====================  =============  =========  =================  ==============  ===============
Echo                   Centre         Windows    Missed by more     Largest error   Lag 0 chosen,
                       (cycles per                than 1/8 sample    (1/8 sample)    no motion
                       sample)
=====================  =============  =========  =================  ==============  ===============
tones                  0.10           1,700      388                7               68 of 100
tones                  0.13           1,683      144                3               65 of 99
tones                  0.16           1,666      30                 2               87 of 98
tones                  0.19           1,683      6                  2               84 of 99
tones                  0.22           1,683      0                  1               91 of 99
tones                  0.25           1,717      0                  1               100 of 101
speckle                0.10           2,074      301                9               76 of 122
speckle                0.13           2,074      141                5               96 of 122
speckle                0.16           2,057      57                 4               97 of 121
speckle                0.19           2,074      14                 3               108 of 122
speckle                0.22           2,074      2                  2               113 of 122
speckle                0.25           2,074      4                  2               120 of 122
one tone (3.5 MHz)     0.252          2,176      0                  0               128 of 128
speckle (3.5 MHz)      0.252          2,074      4                  2               118 of 122
bursts (3.5 MHz)       0.252          1,088      6                  2               43 of 64
=====================  =============  =========  =================  ==============  ===============

From 0.22 cycles per sample (3.1 MHz) up, at most 4 of 2,074 speckle windows
and 6 of 1,088 burst windows miss, by 2/8. From 0.16 to 0.19 cycles per
sample, 0.4 to 2.8% of the windows miss, by up to 4/8. Below that the
estimator does not reach 1/8-sample accuracy: at 0.13 cycles per sample 7 to
9% of the windows miss, by up to 5/8, and at 0.10 cycles per sample 15 to 23%
miss, by up to 9/8. There the 16 depths of 8-bit samples give the correlation
too little curvature, and a 16-tap windowed-sinc interpolator put in the
model's place misses about as often (350 and 292 windows at 0.10 cycles per
sample, interpolator run record). With no motion the estimator chooses lag 0
in 65 to 100% of the windows.

Correlator
----------

In the inverted firing, the reference group's sample x2 at depth *n* (0 to
2047) enters at 8 bits as q2 = x2 >>> 8. For each of the 17 lags λ = -8 to
+8, a 19-bit accumulator adds

    C(λ) += -(q2 * I(n, λ))

The inverted firing's sample is negated because the true lag otherwise gives
the most negative correlation. Sixteen products of at most 2\ :sup:`14`
cannot overflow 19 bits. Windows are 16 depths long: window *k* covers
depths 16 *k* to 16 *k* + 15, so 128 windows cover the store. The
accumulators restart at each window's first depth.

Peak and lag
------------

At the end of each window, the lag becomes the λ with the largest C(λ). On a
tie the smaller \|λ\| wins, and between +λ and -λ the negative one. The new
lag, split into offset *o* = floor(λ/8) and phase *p* = λ mod 8, applies to
every sample of that line whose port cycle is at least 5 cycles after the
port cycle of the window's last reference sample, whatever its group. Earlier
samples use the previous lag. Its first accumulate is written at most 10
cycles after that reference sample was at the ports.

The lag is 0 at the start of every inverted firing of the line and changes
only at window ends. A window is discarded when the line's next firing start
comes at most 5 cycles after the window's last reference sample. Depths of 2048 and more start no window, so the
last lag holds to the end of the firing.

A start off the rotation boundary can bring a line's reference sample again
in a cut slot, a few cycles after the last one. Every lag not yet in force
when it arrives, the lag of its own window and the contributions filtered
with them are then undefined. The line's own firing start clears the
estimator, so the line's next firing is not affected.

Register ring
=============

The ring holds the next and the current table. It works like an IEEE 1149.1
data register with three stages:

==========  ============  ==================================================
Stage       Clock         Content
==========  ============  ==================================================
shift       ``ring_clk``  status field and table, moved by ``ring_shift``
update      ``ring_clk``  next table, loaded by ``ring_update``
active      ``clk``       current table, used by the lines
==========  ============  ==================================================

The table holds, for each line, its reference group and its eight delays,
and, for all lines, the coefficients of phases 1 to 4. Its layout is in the
interface specification.

At six lines the three stages and the handshake take 1,945 flops, under the
2,000 bits that the ring may hold. Seven lines would take 2,122, so
``LINES`` = 7 is outside that bound.

Table copy
----------

The core copies the update stage into the active stage only at a first-firing
start, so both firings of a pair always use one table. The copy takes place
when, in the cycle after the start's port cycle, the synchronized request is
1 and ``acknowledge`` is 0. Line *L* loads its slice (delays and reference
group) in time for its first sample of the new firing. The coefficients load
at the end of cycle *c* + 16, where *c* is the start's port cycle. During the
first firing phase 0 leaves them unused, and every line has finished any
earlier inverted firing by then. ``acknowledge`` and ``table_loaded`` are set
at the same edge and read 1 from cycle *c* + 17. A
first-firing start 1 to 15 cycles after one that copied copies again if the
request is still 1 and ``acknowledge`` 0, and the coefficients,
``acknowledge`` and ``table_loaded`` then follow 16 cycles after the later
start only. An inverted-firing start must come at least 16 cycles after a
first-firing start that copies a table.

Every sample uses, all along its pipeline, the table that was in force for
its line at its port cycle: its delay, the line's first and last group, dmax
and the reference group. A line's last samples of the previous firing
therefore finish under the previous table.

Handshake
---------

A four-phase handshake carries the request between the domains:

1. ``ring_update`` loads the update stage from the shift stage and sets the
   ring flop ``request``.
2. The core synchronizes ``request`` (two flops) and copies at the next
   first-firing start, then sets ``acknowledge``.
3. The ring synchronizes ``acknowledge`` (two flops) and clears ``request``
   at the first ``ring_clk`` edge at which the synchronized acknowledge is 1.
4. The core clears ``acknowledge`` at the first edge at which it is 1 and the
   synchronized request is 0.

``update_pending`` is ``request`` or the synchronized acknowledge. While it
is 1, ``ring_update`` is ignored, so the update stage cannot change under a
copy. The host must wait for ``update_pending`` to read 0 before it updates
again. It may shift at any time, because the shift stage is not copied.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through its own two-flop reset
synchronizer. The first transfer accepted is the one at the edge after the
domain leaves reset. In mode ``func`` the pin is not timed against the clock,
so its release can reach the synchronizer on either side of an edge, and the
domain leaves reset at the first, second or third rising edge of its clock
after the pin rises. A transfer at the second or third edge may or may not be
taken, and one from the fourth edge on is taken. The host holds the domain's
controls (``grp_start``, or ``ring_shift``, ``ring_capture`` and
``ring_update``) at 0 through the third edge. In ``scan_mode`` the
synchronizers are bypassed and the pins reset the flops directly.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
core           clears the active stage, ``acknowledge``, ``table_loaded``, the
               synchronizers in the core, every line's state (lines become
               idle), the lag, the pipelines and the output; the banks and
               stores keep their contents, apart from writes still in flight.
               A request still set is served at the first first-firing start
               that sees it through the core's synchronizer, which restarts
               with the core, so not at a start in the first cycle after
               the domain leaves reset.
ring           clears the shift stage, ``request`` and the ring's
               synchronizers. The update stage keeps its contents, and the
               running firing and the active stage are untouched. After a
               ring reset the status cannot show whether an update made
               before it was copied, so the host loads the table again.
=============  ==============================================================

The ring reset leaves the update stage alone because a copy may be running
when it falls. A copy that has started always finishes with the table the
host loaded, and no active flop is cleared across the domain boundary.
``ring_rst_n`` must stay low for at least 240 ns. Then any copy that the
falling reset could still meet (up to three core cycles of synchronizer delay
plus 17 cycles of copy, 180 ns) has finished, and ``acknowledge`` has
returned to 0 before the ring can accept another update. Neither reset can
create a request, because each side returns only its own flop to idle.

No port accepts a sample, a shift, a capture or an update while the logic
behind it is in reset.

Modes
=====

==========  ===================================================================
Mode        Conditions
==========  ===================================================================
``func``    ``scan_mode`` = 0, ``scan_en`` = 0, ``clk`` at 9.009 ns,
            ``ring_clk`` at 40 ns, asynchronous to each other
``shift``   ``scan_mode`` = 1, both clocks at 40 ns in phase from the tester,
            reset synchronizers bypassed. ``scan_en`` is 1 while the chains
            shift, which opens every clock gate, and 0 in a capture cycle. Its
            changes are timed against both clocks.
==========  ===================================================================

Every flop is on one of 16 scan chains: 15 on ``clk``, balanced to within
one flop, and one on ``ring_clk``, stitched by location after global
placement. A flop whose D pin is driven by another flop's Q on the same
clock already shifts, so it stays a plain ``sg13g2_dfrbpq_1`` and follows
that flop on its chain. This covers words 1 to 7 of every history lane
(5,376 flops) and about 1,700 pipeline flops. Every other flop is
``sg13g2_sdfrbpq_1``, 8,054 of the 15,154. No chain mixes the
clocks, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. The scan ports are declared in the RTL with ``scan_out`` tied
low. The stitched ``scan_out`` is gated by ``scan_mode``, so it reads 0
outside test mode although a chain may end on a flop without reset.

Clock gates are ``sg13g2_slgcp_1``, with SCE on ``scan_en``, where enables are
real: the history lanes, the correlator accumulators, reference window and
group peaks, the ring's shift, update and active stages, and the output
hold. There are 88.

Clocks
======

==============  ========  ================  ===================================
Clock           Port      Period            Sinks
==============  ========  ================  ===================================
``clk``         clk       9.009 ns (func),  every core flop, 36 SRAM clock pins
                          40 ns (shift)
``ring_clk``    ring_clk  40 ns             shift and update stages, request,
                                            status synchronizers
==============  ========  ================  ===================================

There is no scan clock port and no clock multiplexer. Crossings are bounded
by ``set_max_delay -ignore_clock_latency`` with a false hold path, at one core
period taken to the 0.1 ns below it (9.0 ns at 111 MHz, 8.0 ns at 125 MHz).
The constraints read the core period from the variable ``CORE_PERIOD_NS`` of
their mode. The update-to-active crossing is qualified by the synchronized
request, and the status bits cross through two-flop synchronizers.

The SRAM clock pins are clocked about 0.9 ns (slow corner) and 0.4 ns (fast
corner) ahead of the line flops. Read data, at 7.41 to 7.71 ns after the SRAM
clock at the slow corner, then reaches the read register within the period,
and the SRAM input hold (0.85 to 1.07 ns at slow, 0.34 to 0.41 ns at fast) is
met by the same lead with little hold repair.

Pipeline
========

Stages count cycles after the port cycle of a sample (cycle 0).

=====  ===========================================  ==========================================
Cycle  Accumulate path                              Lag path (window's last reference sample)
=====  ===========================================  ==========================================
1      input register                               input register
2      line stream register, address register       line stream register
3      window and phase select, products, two       correlator, lags -8 to 0
       sums of four; SRAM read latched
4      final sum, rounding, saturation; read        correlator, lags +1 to +8
       register
5      forward and add; write register              peak search, first three levels
6      SRAM write; output hold                      peak search, last two levels;
                                                    lag register
7-10   transport, merge, output register            the sample whose port cycle was 5 writes
                                                    its write register in cycle 10
=====  ===========================================  ==========================================

Each sample takes the lag register's value in its cycle 2, while it is in
the line stream register. The lag loaded at the end of cycle 6 of a window's
last reference sample is therefore first taken by the sample whose port cycle
is 5 cycles later.

The accumulate loop is one cycle: from the registered read data through the
forwarding multiplexer and both saturating adders to the write register. The
forwarding selects are compared one cycle ahead from the address pipeline.
Revision eco's clipping test follows the saturated sums, and its metal-only
patch cannot resize the loop's gates, so the repair on the global routes keeps
1.7 ns of room in every path into the write registers beside its margin. In
run 33 the loop closes with 2.278 ns of slack in the flow's extraction, and
with the patch with 1.229 ns. The plan's budget of 6 ns for the data path was
not met, and timing closes with that slack all the same.

Latencies
---------

=============================================================  ===========
Path                                                           Cycles
=============================================================  ===========
group 7 of a rotation at the ports to that line's pair at the  10, fixed
ports
window's last reference sample at the ports to the first       10
write register using the new lag
=============================================================  ===========

Floorplan
=========

The kit's 1024x32 macro is 685.49 x 385.37 um (0.264 mm2) and the 512x32 is
685.49 x 219.77 um (0.151 mm2), 4.074 mm2 for the 18 together. Five macros
side by side take 3,427 um, so the core is about 3,510 um wide, and at 1.8:1
the die is about 6.9 to 7.0 mm2.

==========================  =====================================  =========
Row (north to south)        Slots 1 to 5                           Pins face
==========================  =====================================  =========
N, on the north edge        banks of lines 0, 0, 1, 1, 2           south
C1, above the centre line   corridor; stores of lines 0, 1, 2;     north
                            odd bank of line 2
C2, below the centre line   corridor; stores of lines 3, 4, 5;     south
                            odd bank of line 5
S, on the south edge        banks of lines 3, 3, 4, 4, 5           north
==========================  =====================================  =========

The outline was fixed at RTL freeze from the measured cell area. The
synthesized netlist has 1.574 mm2 of standard cells, the scan swap adds
0.104 mm2 (flops in shift-register segments stay plain), and timing-driven
global placement adds about 4%. The core height is set so that these cells
fill 62% of the core outside the macros at global placement.

==========================  ====================================
Dimension                   Value
==========================  ====================================
die                         3,513.60 x 1,984.50 um, 6.973 mm2,
                            1.77:1
core                        3,498.24 x 1,969.38 um at (7.68,
                            7.56)
core outside the macros     2.815 mm2
utilization at global       61.4% (first full layout)
placement
==========================  ====================================

Band A, between rows N and C1, holds lines 0 to 2, and band B, between C2 and
S, lines 3 to 5. Each reference store faces its own line's band, because the
lag loop has no cycle to spare for transport. Slot 1 of both centre rows is
empty, which leaves a west corridor joining the two bands. It holds the input
registers, the de-rotation, and the clock and reset entry. The ring enters
through a channel at the west end of row S, and its control and coefficient
stages sit in the south-west of band B. The output merge sits at the east end
of the bands, and band A's stream reaches band B through the gap between
slots 4 and 5.

Metal1 to Metal4 are blocked over the macros, so signals cross a macro row
only on Metal5 (east-west) or through the gaps. No bus runs over a macro,
because Metal5 there cannot turn or drop. The delay slices sit in their
lines on the ring's chain. Only the coefficients (288 bits) run the length of
each band, in tracks that the routing plan keeps on the band's Metal3 and
Metal5. The coefficient paths are multicycle (4 for setup). The coefficients
change only 16 cycles after a first-firing start, and a line's weights take
them only while its lag phase is not 0, which it never is before the first
window of an inverted firing ends. An assertion in the RTL checks that they
are unchanged for the three cycles before every cycle in which a line's
weights take them.

Power
=====

Metal1 rails under the cells, Metal5 horizontal straps over every SRAM at a
40 um pitch (crossing each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins), and TopMetal1 vertical straps, 5 um wide at a 100 um pitch, which are
the block's supply pins and reach the rails through via stacks where they
cross. Metal5 straps over the cells were left out, because joining them to
the rails put via stacks all along each rail. No row piece is narrower
than the 50 um between a VDD and a VSS strap, so the store gaps and the
strips beside the west banks hold no rows. The grid would give such a piece a
strap pair of its own, whose via stacks take Metal2 and Metal4 in the
channels that carry the wires across the centre rows. The band link keeps
its rows under a placement blockage, because the strap that they get also
feeds the east ends of band A's rows. TopMetal2 is left to the top level. The static drop limit is 3% of the
supply on each rail, and the routed layout of release 1.1 drops 0.06% on VDD
and 0.08% on VSS in sign-off.

Budgets
=======

Area
----

Utilization is the standard-cell area (no fill or decap) over the core area
outside the macros, at global placement after scan insertion. At about 7.0
mm2 the five-slot rows leave 2.8 mm2 outside the macros, so 62% allows
1.74 mm2 of standard cells. Every flop of the library has a reset pin, and a
scan flop is 63.5 um2, so 1,000 flops cost 0.064 mm2.

==========================  =============================  ==================  ===============
Unit                        Flops                          Main logic          Estimate
==========================  =============================  ==================  ===============
line unit (6)               1,040 history, 24 spill and    eight 16x9          0.17 mm2 each
                            lane count, 378 pipeline,      multipliers,
                            state and hold                 eight-way lane
                                                           selection, adder
                                                           tree, two
                                                           saturating adders
motion estimator (6)        about 640                      interpolator, nine  about 0.10
                                                           8x8 multiply-       mm2 each
                                                           accumulators in
                                                           two passes, 17
                                                           accumulators,
                                                           peak search
register ring               1,930 in three stages          none                0.13 mm2
group input, merge, resets  about 410                                          0.03 mm2
total                       about 15,000                                       1.6 to 1.9 mm2
==========================  =============================  ==================  ===============

Trial synthesis at six lines gave 104,777 cells (18 of them macros),
15,268 flops and 1.59 mm2 of standard cells, which is the requirement's
size of about 105,000 cells. Six lines stay: five would still need the
five-slot rows and would miss the 83.25 MS/s throughput.

The estimate straddled the room, so area is designed in: the history is
shift registers with fixed taps, the interpolator's constants are fixed,
the correlator works at 8 bits, the coefficients are 9-bit and symmetric,
and the table has 642 bits. Shift registers need no scan multiplexer, so
their flops stay plain on the chains.

The history lanes of release 1.1 cost area in the outline that release 1.0
fixed. Synthesis gives 109,039 cells and 15,154 flops, against 103,295 and
15,106 in release 1.0, and 0.059 mm2 more standard cells, most of it the
eight-way lane selection (a22oi and nand4 gates). Scan swaps 8,054 flops,
against 7,129, because the first word of every lane is a chain head.
Utilization at global placement rises from 61.3% to 64.7% (run 17 of the
run table), under the floorplan check's limit of 70%. The six-tap
interpolator of release 1.3 brings synthesis to 113,892 cells and
utilization at global placement to 66.3% (run 33).

Spare cells
-----------

The base layout carries spare cells, so that a functional fix found after its
masks are made needs new metal masks only. They stand in islands, and every
island holds the same mix: the kinds of the clipping patch (section Metal-only
ECO of the ECO record), the gates that most fixes need, delay cells for hold
repair and a scan flop.

==========================  ======  ==============================================
Kind                        Count   Use
==========================  ======  ==============================================
``sg13g2_nor4_1``           3       zero tests of four bits
``sg13g2_and4_1``           1       joins four tests
``sg13g2_and2_1``           2       two-input AND
``sg13g2_or2_1``            2       two-input OR
``sg13g2_or4_1``            1       four-input OR
``sg13g2_a21o_1``           2       AND-OR, a bit set by a condition
``sg13g2_inv_1``            1       inverter
``sg13g2_buf_2``            1       buffer for a long or loaded net
``sg13g2_nand2_1``          1       two-input NAND
``sg13g2_nor2_1``           1       two-input NOR
``sg13g2_a21oi_1``          2       AND-OR-invert
``sg13g2_o21ai_1``          1       OR-AND-invert
``sg13g2_xor2_1``           1       two-input XOR
``sg13g2_mux2_1``           1       two-input multiplexer
``sg13g2_dlygate4sd3_1``    2       hold delay
``sg13g2_sdfrbpq_1``        1       scan flop with reset
``sg13g2_tielo``            7       ties every input low, at most 8 inputs each
==========================  ======  ==============================================

Islands go where a fix is most likely to land: every register of each line's
accumulate and write path (read data, add, write and pair registers and the
filter output), of the estimators' peak search, of the ring's status and
synchronizer registers and of the output merge must have a spare of every
kind within 150 um, centre to centre. The flow covers these registers
greedily with circles of 115 um about registers, legalizes the islands, and
adds an island wherever a register is still out of reach. The floorplan and
scan check measures the reach again on the placed and routed layouts.

The spares go in after timing repair on the global routes, into free sites
with every other cell locked, so the cells of the base keep the places that
timing was closed on. Inputs are tied low through the island's tie cells,
outputs are left open, the gates are ``dont_touch``, and the flops, which
have their clock, data, scan and reset pins tied, are in no chain until a
fix uses them. In release 1.3, 75 islands hold 1,725 spares and 600 tie
cells, 1.3% of the base's 133,934 other cells (1.7% with the ties). Their
27,488 um2 raise utilization at global placement from 66.3% to 67.3% of the
core outside the macros (run 33 of the run table).

Timing
------

===========================================  ========================================
Path, slow corner, 5% OCV, 0.27 ns            Budget
uncertainty
===========================================  ========================================
SRAM read                                     straight into a register at the pins,
                                              with the SRAM clock 0.9 ns early
accumulate loop                               6 ns of data path at most
group inputs, 4.5 ns outside                  first register in the west corridor
serializer outputs, 3.6 ns outside            output register at the east edge
ring ports, 18 ns of 40 outside               first and last flop by the south channel
trial placement                               worst slack -0.45 ns or better
===========================================  ========================================

Timing at 125 MHz
~~~~~~~~~~~~~~~~~

The 125 MHz grade keeps every latency, so timing is gained only by moving logic between the
existing registers, by faster forms of the same arithmetic, and in the layout. Trial T1 of the
run table (release 1.2's RTL synthesized at 8.000 ns, base flow to the repaired global routes)
misses by 0.275 ns on 35 ends, all in two groups: the estimator's correlators (-0.275 ns) and
the filter's products with their sums of four (-0.177 ns). Every other group has slack, the
tightest being the SRAM read (+0.107 ns), the filter's weight select (+0.195 ns), the scan
ports in the flow (+0.267 ns), the estimator's store and window (+0.288 ns) and the reset
recovery (+0.372 ns, +0.035 ns once routed).

The RTL changes planned for the grade:

* Correlators. The clear multiplexer at the end of the accumulate moves ahead of the
  arithmetic: a clear zeroes the operand and the selected accumulator, which come from
  registers in parallel with the multiplier, so the sum is zero without a multiplexer behind
  the adder. The subtraction joins the multiplier's partial products in one carry-save tree
  with a single carry-propagate adder. ``second_pass`` and ``sample_value`` get one register
  copy for each group of multipliers, loaded alike, in place of the 1.4 to 2.5 ns of buffers on
  their fanout.
* Filter. The last adder level of the products moves into cycle 4: ``partial`` holds four sums
  of two products instead of two sums of four (50 more flops a line), and cycle 4, which adds
  them, rounds and saturates, has +0.746 ns in T1. The lane count that selects the taps gets a
  register copy for each group of taps, because each bit of the one-hot count gates 128 tap
  bits.
* Weights. The lag's fanout to the 72 weight select flops of its line (4.8 ns of buffers) is
  cut by register copies of the lag phase in the same cycle.

These close in the layout: the SRAM read, with the SRAM clock lead raised from 0.9 to about
1.2 ns (the SRAM inputs have +4.5 ns of setup slack, and an earlier SRAM clock eases their
hold), the reset recovery, with a shallower core reset tree (45 buffer stages on the worst
path of T1), and the
scan ports, which only the flow times at 18/40 of the period.

Cycle-exact retiming has room in cycle 4 of the filter (+0.75 ns), the output merge (+2.9 ns),
the group input registers (+6.5 ns) and the SRAM inputs (+4.5 ns). It has none in the lag
loop, which uses all 10 cycles (peak search +0.567 ns, lag update +0.643 ns), or in the
accumulate loop, which uses its one cycle (+1.311 ns at the global routes, +1.302 ns routed).
Revision eco's metal-only patch cost the loop 0.93 to 1.47 ns by line at 111 MHz, and its
clipped-write flops had +0.166 ns. At 8 ns the same patch would leave line 1's loop about
0.1 ns short and the clipped-write flops about 0.8 ns short, so the grade needs about 0.3 ns
more in the base's loop (the saturating adders' overflow from the carries, beside the sum) and
the patch's flops placed with their field's spare island.

Power
-----

Power is measured by sign-off's power check on the workload run, at the
typical corner with extracted parasitics. Release 1.1 must take at least 20%
less than release 1.0 at the same clock, outline, pins and memories: at most
112.6 mW in the base revision (140.8 mW in release 1.0) and 113.3 mW in
revision eco (141.7 mW).

==========================  ==========================  ==================
Part                        Release 1.0, base (mW)      Run 17, base (mW)
==========================  ==========================  ==================
flops                       77.8, of them 51.8 the      32.8, of them 7.9
                            history                     the history lanes
SRAMs                       31.5                        29.9
clock tree and clock gates  17.4                        11.5
combinational logic         14.0                        17.3
total                       140.8                       91.6
==========================  ==========================  ==================

The history took the largest share because every flop of the 65-sample
shift register was clocked in every cycle. In the lanes a flop is clocked in
one cycle of eight. The group peaks of the estimators are clocked only when a
window completes, and a first firing's first group reads no bank, because it
overwrites. The lane selection adds about 3 mW of combinational power.
