=====================
Combiner verification
=====================

The combiner is verified against a bit-exact, cycle-exact Python reference
model of the ports. Each bench run is a scenario that writes a stimulus; the
model turns it into the expected port values of every core cycle and every
ring cycle, and the testbench drives the stimulus into the RTL (or a
netlist) and compares every output in every cycle.

Bench timing
============

All times are in picoseconds. The core period *P* is a setting of the
stimulus, the model and the testbench. The testbench takes it from
``+period_ns`` (9.009 when the plusarg is absent) as *P* = round(1000
``period_ns``), and the scenarios and the model take ``--core-period-ps``
(9009 by default). The ring clock, the input delays and the compare leads
are the same at every period.

==========================  =============================================
Event                       Time
==========================  =============================================
``clk`` rising edge *k*     T\ :sub:`k` = *P* *k*, *k* >= 1 (high for
                            floor(*P*/2))
core cycle *k*              T\ :sub:`k-1` to T\ :sub:`k`, with T\ :sub:`0` = 0
core inputs of cycle *k*    applied at T\ :sub:`k-1` + 2000
core outputs of cycle *k*   compared at T\ :sub:`k` - 1000
``ring_clk`` rising edge    R\ :sub:`j` = 500 + 40040 *j*, *j* >= 1 (high for 20020)
*j*
ring cycle *j*              R\ :sub:`j-1` to R\ :sub:`j`, with R\ :sub:`0` = 500
ring inputs of cycle *j*    applied at R\ :sub:`j-1` + 2000
``ring_out`` of cycle *j*   compared at R\ :sub:`j` - 1000
==========================  =============================================

At 9009 ps the ring period of 40.04 ns is 4 4/9 core periods, so the ring
edges fall on nine phases of the core clock, 1.001 ns apart, and no edge of
one clock comes within 498 ps of an edge or input change of the other. At
8000 ps the ring period is five core periods and 40 ps, so the ring edges
drift over the core clock in 40 ps steps, and the nearest come 20 ps from a
core edge or input change. No two events of the two clocks coincide at
either period, and the model orders them by time, so the crossing outcomes
are exact in the model and in any simulator without delays. ``rst_n`` and
``ring_rst_n`` are inputs of their domain's cycle like any other, so their
asynchronous assertion also lands at a known time. ``scan_en``,
``scan_mode`` and ``scan_in`` are 0 in every functional run. The run
``scan_mode`` holds ``scan_mode`` at 1 from time 0 and takes the times of its
core reset pulse and its ``scan_en`` window from its info file (below). The
pulse falls with the inputs of its cycle and rises 1,500 ps later, before the
next edge, and ``scan_en`` changes with the inputs of its cycles.

Vector files
============

Each core period has its own folder of vectors, ``build/vectors/P`` for *P*
in ps, and ``make vectors`` makes those of 9009 and 8000 (the make variable
``VECTOR_PERIODS``). A scenario writes ``NAME.core.in``, ``NAME.ring.in`` and
``NAME.info.in`` into the folder's ``stimulus``, with the input fields only.
The model reads them and writes ``NAME.core``, ``NAME.ring`` and
``NAME.info`` into the folder with the expected fields appended, and
``core_period`` with the line ``core_period_ps P``. The testbench reads the
folder of its period under ``build/vectors``, or under the folder that
``+vectors=DIR`` gives, and fails before the first cycle when that folder has
no ``core_period`` file or the file states another period. Every line of a
``.core`` file is one core cycle, from cycle 1, as hexadecimal fields
separated by single spaces:

=====  ================  ======  ==================================
Field  Content           Digits  Notes
=====  ================  ======  ==================================
1      ``rst_n``         1
2      ``grp_start``     1
3      ``grp_inverted``  1
4      ``grp_valid``     2
5-12   ``grp_sum_0..7``  4 each
13     ``out_valid``     1       expected
14     ``out_line``      1       expected
15     ``out_sum``       4       expected
16     ``out_diff``      4       expected
=====  ================  ======  ==================================

Every line of a ``.ring`` file is one ring cycle, from cycle 1: ``ring_rst_n``,
``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_in`` and the
expected ``ring_out``, one hexadecimal digit each, separated by single
spaces. The ring file may be shorter than the run, and the ring inputs then
stay at 0 with ``ring_rst_n`` at 1 and ``ring_out`` unchecked. Core cycle 1
has ``rst_n`` at 0, and a ring file starts with ``ring_rst_n`` at 0 for at
least six ring cycles, because the update stage and the banks have no reset
and every scenario loads its table through the ring first.

``NAME.info`` holds ``key value`` lines: ``cycles`` (length of the run) and
``ring_cycles``, which the model writes, and for the workload
``steady_first`` and ``steady_cycles``, the window in which the bench counts
valid pairs for the throughput figure, which the scenario gives. A run in test
mode also gives the keys below, which the model and the bench both apply.

==================  ===============================================================
Key                 Meaning
==================  ===============================================================
``scan_mode``       1 holds ``scan_mode`` at 1 for the whole run, and each domain
                    then leaves reset at the first edge at which its pin is high
``reset_pulse``     core cycle in which ``rst_n`` falls and rises again between the
                    two clock edges, while its field reads 1
``scan_en_first``   first core cycle with ``scan_en`` at 1
``scan_en_cycles``  number of cycles with ``scan_en`` at 1
==================  ===============================================================

``scan_en`` opens every clock gate, which no functional rule covers, so the
model writes ``x`` for every expected output from core cycle
``scan_en_first`` on, and for ``ring_out`` from the first ring cycle that
opens after ``scan_en`` rises. The bench compares no ``x`` field and ends its
own check of the output latency there.

Runs
====

==================  ==============================================================
Run                 Stimulus
==================  ==============================================================
``workload``        a table update, then a first and an inverted firing of full
                    length with random echoes and a moving reflector; prints
                    ``FIGURE pair_rate_msps`` over the steady window and gives
                    the activity for power
``accumulate``      equal delays in each line, so that eight accumulates hit one
                    address in consecutive cycles, and full-scale inputs that
                    saturate both fields at both ends
``lag_tracking``    the inverted firing is the first one negated and shifted by a
                    known profile (zero, then a ramp of 1/8-sample steps); after
                    the profile, one window of line 5 in which lag -2 wins by 1
                    over five lags and by 2 over lag +1
``lag_toggle``      the shift alternates between -1/8 and +1/8 each window; every
                    address 0 to 2047 is emitted once per line; the last window of
                    line 1 gives lag +3 only if stored depths 2048 and 2049 read
                    as zero
``still_lines``     a pair of full length on equal delays (3 + *L* in line *L*)
                    and reference groups (3 *L* + 1) mod 8, whose inverted firing
                    is the first one negated: no motion on lines 0, 2 and 4, and
                    shifts of +8/8, -2/8 and +2/8 on lines 1, 3 and 5; on each
                    group 12 tones of random phase within 0.03 cycles per sample
                    of a centre of 0.16 (lines 0 and 2), 0.18 (line 4) or a random
                    one from 0.10 to 0.20, at 5,000 rms clipped at 12,000 in
                    magnitude on the reference group and 200 rms on the others
``back_to_back``    back-to-back firings, the largest delay (127) on group 7 of
                    the last line, and no idle gap between pairs
``ring_update``     ``ring_update`` 0 to 3 core cycles before a first-firing
                    start, during an inverted firing, and while
                    ``update_pending`` is 1; shifting straight after an update;
                    capture with shift
``core_reset``      core reset alone in mid-traffic and mid-handshake, with a
                    sample and a start in the first cycle after; an inverted
                    start while idle
``ring_reset``      ring reset alone in mid-traffic, mid-handshake and mid-copy,
                    with a shift, a capture and an update in the first cycle after
``drops``           random ``grp_valid`` drops on every group in both firings
``delays``          delays from 0 to 127 with ``out_valid`` and every address
                    checked, and a gap of more than 4,096 rotations between the
                    end of the first firing and the inverted start
``close_delays``    twelve tables in which some of a line's smallest or largest
                    delays are equal or one bit apart, each given to every line
                    in turn by shifting in one line's slice per pair; pairs of
                    140 and 132 rotations with quiet samples, so the lag stays 0
``starts``          ``grp_start`` off the rotation boundary, two first-firing
                    starts during a copy 8, 11 and 15 cycles apart, with the status
                    captured in every ring cycle of the last handshake
``copy_spacing``    inverted-firing starts 16 and 17 cycles after a first-firing
                    start that copies a table with new coefficients, each copying
                    start straight after an inverted firing whose lags are not 0,
                    then 64 rotations of echoes whose lags use the new coefficients
``scan_mode``       ``scan_mode`` at 1, a core reset pulse between two clock edges
                    in mid-rotation of an inverted firing with lags other than 0,
                    the table updated and copied again, and ``scan_en`` at 1 for
                    40 cycles of the next inverted firing
``cut_inverted``    first-firing and inverted-firing starts 1 to 7 cycles off the
                    boundary that cut inverted firings, at window ends and between
                    them, with reference groups that put a line's reference sample
                    into its cut slots
==================  ==============================================================

The runs from ``copy_spacing`` on are an extra bench of the sign-off
configuration (``[[extra_bench]]`` in ``signoff/combiner.shared.toml``),
because the bench of design.json takes at most twelve runs. The sign-off's
bench check runs design.json's runs alone. Its coverage and mutants checks run
the extra bench too, and fail when one of its runs fails.

The bench checks, besides the comparison with the model, that every valid
pair of line *L* leaves exactly 10 cycles after the port cycle of that line's
group 7 (the output latency). Assertions in the RTL check the lag latency
(the new lag reaches the write register within 10 cycles of the window's last
reference sample) and that the coefficients are unchanged for the three cycles
before every cycle in which a line's weights take them, which is what their
four-cycle path needs. The assertions check mode ``func`` and are off while
``scan_mode`` is 1. The estimator's are also off while its line is in a
rotation that a start off the boundary cut, until the line's own start. In
the workload the bench computes the pair rate from the period that it
applies, and fails below the full rate of six lines rounded down to 0.01
MS/s: 83.25 MS/s at 9.009 ns and 93.75 MS/s at 8.0 ns.

The ``still_lines`` run also has an expectation that does not come from the
model, that a line with no motion keeps lag 0 in most windows. Its info file
gives ``still_line_L`` with the delay of every group of line *L* for each
still line. A window whose lag is 0 takes phase 0, the unit impulse, so the
negated firing cancels and the sum field is exactly 0, while any other lag
leaves a residue on these echoes. The lag chosen at the end of window
*m* - 1 applies from 5 port cycles after its last reference sample, so
depths 16 *m* + 1 to 16 *m* + 14 take it in every group, whatever the
reference group.
The bench counts the windows 1 to 127 whose pairs at those depths (address =
depth - delay) all have a sum field of 0, and fails a still line on which
they are not more than half. The bound is no higher because at 0.16 cycles
per sample 16 depths of 8-bit samples give the correlation little curvature,
so even an ideal interpolator picks a lag of 1/8 in many windows. On the
RTL the three still lines keep lag 0 in 95, 91 and 107 of the 127 windows.
The run belongs to the extra bench of the shared sign-off configuration, since
``design.json`` already holds the twelve runs that the sign-off command
allows. Sign-off's coverage and mutants checks run it, but its bench and
gatesim checks do not.

Some scenarios place an event by time, which at another period can land in
another cycle: a table update that the next first-firing start must copy
(``accumulate``, ``back_to_back``, ``close_delays``, ``core_reset``,
``ring_reset``, ``ring_update`` and ``starts``), an update 3, 2, 1 or 0 core
cycles before a start, one during an inverted firing and one while
``update_pending`` is 1 (``ring_update``), the ring reset while pairs leave
and during a copy (``ring_reset``), a status capture that reads
``table_loaded`` after a core reset and a core reset between ``acknowledge``
and the ring's clearing of ``request`` (``core_reset``), and the captures
that cover the end of the last handshake (``starts``). Each scenario works
out from the handshake of the specification (section Handshake) and the
times above whether the event lands in its intended cycle at the period that
it is given, and stops with a message if it does not. Resets and accesses
placed by a count of cycles of their own clock land alike at every period.

The project's own checks
========================

The sign-off command does not measure these targets, so short scripts of
the project's own do. Each was seen to fail on a bad input kept beside it
under tests/.

==================  ==================================================================
Check               What it holds
==================  ==================================================================
floorplan check     utilization by the plan's definition at global placement, keep-outs,
                    pin sides, macro orientation, signal layers, every flop a scan flop
                    or a shift-register follower
scan shift          a shift through every chain from ``scan_in`` to ``scan_out`` of the
                    stitched netlist, each after exactly its listed length
ring flop count     the ring's flops by stage, under 2,000
reset check         a four-state simulation of the RTL and a netlist from X: no output
                    unknown after both resets, every ``out_*`` 0 while ``out_valid`` is 0
clock report        insertion delay, skew and the SRAM clock lead at both corners
equivalence         the placed, stitched netlist against the RTL with ``scan_en`` at 0,
                    then the routed netlist against it with registers paired by name
                    and scan compared
release vectors     every vector file made for 9009 ps, in both revisions, byte for byte
                    that of release 1.3, by the SHA-256 sums that
                    ``tests/vectors/release_sums.sh`` made at the commit of its
                    scenarios and model (19a94a0)
==================  ==================================================================

The output latency is held by the bench's own check and the lag latency by
assertions in the RTL, in every run in mode ``func``.

Mutants that the ports cannot show
==================================

Five mutants of the sign-off draw, 1, 23, 95, 97 and 106, survive every run.
No functional input can make them visible at the ports, for the reasons
below, so they stay listed as survivors and have no test. In release 1.3's
sign-off run the mutants check proved mutant 106 equivalent in the base and
set mutant 95 aside by rule in revision eco, whose numbering gives the
stored-lane mutant as 24.

Mutants 1, 95 and 106 remove the reset of a flop whose next value is 0 while
the core reset is asserted, because it is built only from flops that the reset
clears. The core reset always spans at least two rising edges of ``clk``
(both synchronizer flops are cleared with it, so it holds through the edge at
which the first one takes 1 and the next one), so the flop is 0 at release, as
it is with its reset.

======  ====================================================  ==========================================
Mutant  Flop without reset                                    Next value during reset
======  ====================================================  ==========================================
1       ``gen_line[1].u_estimator.fetch_bytes``               0, since ``first_depth`` needs
                                                              ``line_running`` and ``step`` needs
                                                              ``priming`` or ``second_pass``
95      ``gen_line[1].u_estimator.window_complete``           0, since it needs ``second_pass``
106     ``gen_line[5].u_line.read_last``                      0, since it needs ``line_running``
======  ====================================================  ==========================================

Mutant 97 removes the reset of ``gen_line[2].u_line.stream_group``, which keeps
counting through the reset and differs after it. While the line is idle, every
use of it is gated by ``line_running`` or by a write in flight, and both are 0.
The first accepted ``grp_start`` loads the slot group in its slot 0 in both
designs. The only other flop that the stale value can change is ``firing_cut``
(through ``misaligned`` at that same edge), which is read only while the line
runs, and the line's own firing start, which makes it run, clears it.

Mutant 23 sets lane 3 of the estimator's ``stored`` to 1 instead of 0 when a
fetch lies at depth 2048 or beyond. Lane 3 holds depths 3 mod 4, so the first
such depth is 2051. The last correlated depth, 2047, reads stored depths up to
2050, and the next inverted firing reloads all four lanes at its depth 0
before its first step. Depth 2048 (lane 0) is checked by ``lag_toggle``.
Depths 2049 and 2050 (lanes 1 and 2) are read by the last window too, and
no run checks that they read 0 (design review, row 44).

In ``scan_mode`` the reset synchronizer is bypassed, and a ``rst_n`` pulse
between two clock edges leaves the flops of mutants 1, 95 and 106 unreset.
The run ``scan_mode`` has one such pulse, in mid-rotation of an inverted
firing, and the three mutants survive it too. ``fetch_bytes`` loads only store
lanes that the next inverted firing reloads at its depth 0,
``window_complete`` loads a lag into a line that stays idle until a firing
start clears it, and ``read_last`` clocks the output hold while ``pair_valid``
is 0.

Second draw
-----------

A second draw of the mutants check (``--seed 2``) leaves three more survivors
in logic of the base, on the RTL of both revisions. One is caught by
``close_delays`` in the base, and two cannot be seen at the ports. An earlier
RTL, before the estimator's group peaks were clock-gated, drew a third of
that kind, which keeps its row below.

Mutant 21 (22 in revision eco) holds bit 0 of group 5's delay at 1 where line
0 compares groups 4 and 5 for its first group. When group 5 alone has the
smallest delay, an even one, and group 4 the next value up, the line takes
group 4 as its first group. Group 5's contribution to each address is then
added to the old contents and lost when group 4 overwrites them.
``close_delays`` gives every line such a table, and fails on the mutant.
Revision eco's bench already has the twelve runs that the sign-off command
allows, so ``close_delays`` does not run there, and the mutant stays a
survivor of revision eco's second draw.

Mutants 93 and 101, and mutant 109 of the earlier RTL, remove the reset of a
flop whose next value while the core reset is asserted is 0, like the three
flops of the sign-off draw above. Such a flop can still hold 1 from the fall
of ``rst_n`` to the next rising edge of ``clk`` (edge *k*), and the table
follows each one up to that edge.

======  ==========================================  ======================================
Mutant  Flop without reset                          From the fall of ``rst_n`` to edge *k*
======  ==========================================  ======================================
93      ``gen_line[5].u_line.add_write``            loads only ``write_enable`` and
                                                    ``fetch_match``, which the reset
                                                    holds at 0, so no bank write and no
                                                    forward follows; takes
                                                    ``fetch_write``, 0, at edge *k*
101     ``gen_line[0].u_line.add_last``             loads only ``write_last``, which the
                                                    reset holds at 0, so the output hold
                                                    is not clocked; takes ``fetch_last``,
                                                    0, at edge *k*
109     ``gen_line[4].u_estimator.sample_pending``  makes ``first_pass`` 1 (``priming``
                                                    is 0), so at edge *k* the nine
                                                    first-pass accumulators (lags -8 to
                                                    0), which have no reset, take one
                                                    more product, and the flop takes 0
                                                    through ``first_pass``
======  ==========================================  ======================================

From edge *k* on, every flop equals that of the design with its reset, apart
from the nine accumulators of mutant 109. Those hold an unknown value after
any core reset in both designs. Every line is idle after the reset, so no
reference sample reaches the estimator before a first-firing start, and that
start clears all 17 accumulators within two edges (through ``restart``). The
inverted firing, the only one that correlates, clears them again with its own
start, so its first window starts from zero in both designs.

In ``scan_mode`` a ``rst_n`` pulse between two clock edges leaves these flops
unreset as well. With the run ``scan_mode`` and its pulse, the second draw
still leaves mutants 93 and 101. The write that ``add_write`` lets through
after the pulse goes to an address that the model takes as lost at the reset
and that the next first firing overwrites, and ``add_last`` clocks the output
hold while ``pair_valid`` is 0.
