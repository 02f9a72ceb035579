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
