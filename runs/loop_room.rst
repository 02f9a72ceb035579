=======================================
Repair of the six-tap base: loop room
=======================================

Runs 28 to 33 and ECO13 to ECO16 lay out the RTL whose estimator has the six-tap
interpolator. It synthesizes to 113,892 cells and 18 SRAMs (109,021 in release 1.2), and
places at 66.3% of the core outside the macros at global placement (64.7%). The figures are
the flow's unless marked as sign-off's.

Filter products
===============

Release 1.2's flow on the new netlist (run 28) ended at -0.012 ns, and sign-off's slack check
read -0.076 ns on 8 of 24,445 ends, all in the filter's products:

::

    fail setup/func/slow_1p08V_125C: -0.075841 ns (at least 0),
    gen_line[1].u_line.write_lane[6]$_DFF_PN0_/Q to gen_line[1].u_line.u_filter.partial[0][24]$_DFF_P_/D

They are the only paths within 0.5 ns of the period, so run 29 repaired setup to 0.3 ns, and
its global routes ended worse, at -0.081 ns. Timing after each step of the repair on the global
routes showed why:

=====================================  ==================  ==================
Step (worst slack, ns)                 Filter products     Write registers
=====================================  ==================  ==================
setup and hold repair, 0.3 ns margin   +0.832
design repair, 35% of each cap limit   -0.045
=====================================  ==================  ==================

The design repair after the timing repair buffers the lane selects of the filter, which fan out
widely, and takes most of what the timing repair gained. Run 30 runs the design repair with that
margin ahead of the timing repair too, so its second pass has less to buffer: +0.329 ns on the
global routes, +0.413 ns after the final step, and sign-off's slack check passed at +0.320 ns
setup and +0.029 ns hold.

Revision eco
============

The metal-only ECO on run 30 (ECO14) missed by 0.216 ns at line 4's clipped-write flop. Line 4's
sum field had taken island 5, and the overflow inverter of that field had then taken the
inverter of island 28, 69.6 um away, so the difference field found no complete island nearer
than island 15, 188 um from its sum bits' drivers. The weak gates of the saturated sum drove
300 um taps (72 fF, 0.96 ns). ECO15 takes both fields' tests from their home islands before
the line's overflow taps take any spare: the difference field's home is island 28, and the
flow read +0.204 ns. Sign-off read the same path 0.28 ns slower:

::

    fail setup/func/slow_1p08V_125C: -0.071346 ns (at least 0),
    gen_line[4].u_line.write_data[2]$_DFF_P_/Q to spare_5_sdfrbpq_1_0/D

The test follows the saturated sum, so its path is the accumulate loop and about 1.4 ns more in
line 4 (the loop had +1.627 ns there), and the loop's own gates (the write register driving 148 fF, an ``a22oi_1`` driving 61 fF)
are the base's, which a metal-only patch cannot resize. The base therefore has to leave room in
the loop. Run 31 put 2.0 ns of room into the flow's constraints, which synthesis read too. The
loop came out with 3.0 ns, but the rest of the netlist changed, the filter's products ended at
-0.080 ns and global routing left 517 tracks of overflow. Run 32 keeps 1.7 ns of room in the
repair on the global routes alone, on run 30's placement and clock tree, and takes it off after
the repair, so every report times the loop at the period:

=====================================  ==================  ==================
Step of run 32 (worst slack, ns)       Filter products     Write registers,
                                                           with the room
=====================================  ==================  ==================
before the repair                      +0.022              -0.024
design repair                          -0.647              -0.010
setup and hold repair                  +0.847              +0.895
design repair                          -0.118              +0.716
=====================================  ==================  ==================

Run 33 repairs setup once more after the second design repair. Sign-off's electrical check
passes on it, so the last timing repair left no net beyond its limits.

Figures
=======

=======================================  =============  =============  =============
Figure                                   Run 28         Run 30         Run 33
=======================================  =============  =============  =============
setup, global routes (ns)                +0.024         +0.329         +0.893
setup, final (ns)                        -0.012         +0.413         +0.767
hold, final, fast (ns)                   +0.042         +0.042         +0.044
accumulate loop, final, worst line (ns)  +1.685         +1.606         +2.278
overflow (tracks)                        157            187            228
cell area (um2)                          2,001,055      2,018,680      2,015,871
sign-off setup, hold (ns)                -0.076,        +0.320,        +0.555,
                                         +0.035         +0.029         +0.037
revision eco, flow setup (ns)            -0.014         +0.204         +0.691
                                         (ECO13)        (ECO15)        (ECO16)
revision eco, sign-off setup, hold (ns)                 -0.071,        +0.505,
                                                        +0.029         +0.036
=======================================  =============  =============  =============

ECO15 left the loop at +0.406 ns at line 4's bit 0. On run 33 the ECO's loop measure (read to
write registers) is +1.229 ns. Sign-off's slack and
electrical checks were run on runs 30 and 33 and ECO15 and ECO16 alone, and its whole run on
the layouts of the release run (sign-off record).
