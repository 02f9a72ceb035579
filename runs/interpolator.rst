=======================================
Estimator interpolator: cubic to fitted
=======================================

Run: the model's estimator test (``tests/model``) at commit 686bf65, on
three echoes at full 16-bit scale: a 3.5 MHz tone, speckle over 2.25 to
4.75 MHz and three-cycle bursts. The inverted firing is the first one
negated and shifted by every 1/8 step from -1 to +1 sample, computed from
the analytic signal. A window counts when its 8-bit reference energy reaches
a tenth of the largest.

The first set of constants was the Catmull-Rom cubic at 1/8-sample phases.
Its gain at 3.5 MHz falls to 0.88 at the middle phase, and its effective
positions are 0.092, 0.191 and 0.343 samples for phases 1 to 3. Whole-sample
lags therefore win too often, and 59 speckle windows missed the shift by 2/8.
A linear interpolator would have been worse: its peak can only fall on -1,
0 or +1 sample.

The constants were replaced by a four-tap least-squares fit of an ideal
delay over 0 to 0.28 cycles per sample, rounded to 64ths (the model's
``interpolator_fit``). The RTL changed only in its constant table.

=========================  ========  ===============  ===============
Interpolator               tone      speckle          bursts
=========================  ========  ===============  ===============
Catmull-Rom cubic          0/2176    59/2074          112/1088
cubic Lagrange             126/2176  341/2074         187/1088
fit to 0.35 cycles/sample  2/2176    32/2074          55/1088
fit to 0.28 (chosen)       0/2176    3/2074           7/1088
=========================  ========  ===============  ===============

The figures are windows that miss the imposed shift by more than 1/8
sample. The remaining misses, 0.14% of speckle windows and 0.6% of burst
windows, are by 2/8. They stay in the test as expected failures, so a
change that makes them worse or better shows.

Six taps with the gain held at or below 1
=========================================

Run: the model's estimator test at the commit that brought the six-tap set,
and the same survey on the four-tap set of release 1.2, with the signals of
the specification's Interpolator section (tones and speckle centred at 0.10
to 0.25 cycles per sample, every 1/8 shift from -1 to +1 sample).

On echoes below about 0.2 cycles per sample (2.8 MHz) the four-tap fit chose
a fractional lag on still targets in almost every window. Its gain rises
above 1 inside the band (1.056 at 0.18 cycles per sample for phase 4, 1.019
for phase 1), while the whole lags keep a gain of exactly 1, and the
correlation is not normalized. Where the correlation falls by less than that
over 1/8 sample, a fractional phase outranks the true whole lag. The fit had
scaled the least-squares taps to a DC gain of 1, which lifts the middle of the
band, and the test surveyed only signals at 3.5 MHz, where the correlation
falls steeply.

Holding four taps at or below a gain of 1 mends the still targets but makes
the middle phases fall to 0.83 at the band edge, so fractional shifts were
taken for whole lags again (the Catmull-Rom fault above). Six taps, S(m-2) to
S(m+3), in 128ths, stay between 0.973 and 1 at every phase. The two extra
samples are already in the estimator: the oldest is window[0], the newest
the third lane of the store read-ahead, which is loaded two steps before it
is used.

===================  =================  ===============  =================  ===============
Echo, centre         four taps: missed  four taps: lag   six taps: missed   six taps: lag
(cycles per sample)  beyond 1/8         0, no motion     beyond 1/8         0, no motion
===================  =================  ===============  =================  ===============
tones 0.10           550 of 1,700       0 of 100         388 of 1,700       68 of 100
tones 0.13           323 of 1,683       0 of 99          144 of 1,683       65 of 99
tones 0.16           122 of 1,666       0 of 98          30 of 1,666        87 of 98
tones 0.19           41 of 1,683        0 of 99          6 of 1,683         84 of 99
tones 0.22           2 of 1,683         28 of 99         0 of 1,683         91 of 99
tones 0.25           0 of 1,717         87 of 101        0 of 1,717         100 of 101
speckle 0.10         430 of 2,074       0 of 122         301 of 2,074       76 of 122
speckle 0.13         229 of 2,074       0 of 122         141 of 2,074       96 of 122
speckle 0.16         97 of 2,057        7 of 121         57 of 2,057        97 of 121
speckle 0.19         34 of 2,074        44 of 122        14 of 2,074        108 of 122
speckle 0.22         6 of 2,074         81 of 122        2 of 2,074         113 of 122
speckle 0.25         5 of 2,074         115 of 122       4 of 2,074         120 of 122
3.5 MHz tone         0 of 2,176         128 of 128       0 of 2,176         128 of 128
3.5 MHz speckle      3 of 2,074         114 of 122       4 of 2,074         118 of 122
3.5 MHz bursts       7 of 1,088         35 of 64         6 of 1,088         43 of 64
===================  =================  ===============  =================  ===============

As a reference, a 16-tap Hann-windowed sinc with unrounded taps, put in
place of the set in the same model, misses in 350 and 292 windows at 0.10
cycles per sample (tones, speckle), 111 and 122 at 0.13, 22 and 57 at 0.16,
and chooses lag 0 on still targets in 40 to 111 windows of about 100 to 122.
The misses below 0.16 cycles per sample therefore come from the 16 depths of
8-bit samples, not from the interpolator, and they stay listed as open.

The test now asserts, for each signal, the windows, the misses beyond 1/8,
the largest error and the still windows that chose lag 0, in place of the
expected-failure marks, and a changed figure fails it. The bench matches
the model on all twelve runs with the six-tap set. The testbench's
``still_lines`` run (echoes at 5,000 rms on the reference group, still lines
at 0.16, 0.16 and 0.18 cycles per sample) counts the windows whose sum field
is 0, that is whose lag is 0: 0, 0 and 1 of 127 on the four-tap RTL, 95, 91
and 107 on the six-tap RTL (a 16-tap windowed sinc in the model: 77, 76 and
97).
