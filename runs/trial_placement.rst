================================
Trial synthesis and placement
================================

Three placement runs decided the RTL's last timing change, the scan
arrangement and the outline. All are at full size, six lines, slow corner
(1.08 V, 125 C) with 5% OCV derates, 0.27 ns setup uncertainty and ideal
clocks.

Trial 0: the first RTL
======================

Run on the working tree just before commit ed0f435, with scan_mode left free
in the flow's constraints.

The worst paths ran from the ``scan_mode`` port through the reset bypass
multiplexer into the reset tree (recovery, -1.12 ns). ``scan_mode`` is
static in every mode and held by case analysis in both sign-off modes, so the
flow now holds it at 0 too and leaves only ``scan_en`` free. The worst real
paths were in the line filter (-0.39 ns).

Utilization came to 69.4% by the plan's definition. The RTL had 1.577 mm2 of
cells, and swapping every flop for a scan flop added 0.216 mm2 (14.5 um2 a
flop). The line units' history (96 lanes of 65 flops) is already a shift
register, so its flops need no scan multiplexer: they stay plain and join
their chain behind the lane's first flop. The flow keeps every flop plain
whose D pin is driven directly by another flop's Q on the same clock,
7,514 flops in the next run, which saved 0.11 mm2.

Trial 1: complete RTL
=====================

Run at commit b03eae3 (RTL as of ac71c84).

====================================  ====================================
Figure                                Value
====================================  ====================================
cells at synthesis                    104,791: 18 macros, 14,854 flops,
                                      1,168 buffers, 13,227 inverters,
                                      75,490 other logic, 32 clock gates
standard-cell area, synthesis         1.572 mm2
after the scan swap                   1.679 mm2
at global placement                   1.743 mm2
utilization at global placement       64.3%
die                                   3,513.60 x 1,954.26 um, 6.866 mm2
worst setup slack                     -0.594 ns (12 endpoints)
hold, fast corner (ideal clocks)      -0.271 ns at SRAM inputs
====================================  ====================================

All twelve failing endpoints were line 0's filter partial sums::

    Startpoint: gen_line[0].u_line.filter_phase[1]
    Endpoint:   gen_line[0].u_line.u_filter.partial[1][25]
    34 gates: 5.04 ns of logic, 1.07 ns of buffers, 2.57 ns of wire
    slack -0.594 (VIOLATED)

The 3-bit phase register fanned out to the 72 weight multiplexers, which
the placer put next to the shared active coefficients in band B, about
1 mm from the multipliers in band A. A region guide for the coefficients and
higher placement density only moved the miss to another line (worst slack
over six placement seeds ranged from 0 to -0.98 ns). The fix was in the RTL
(commit 779b628): the weight is chosen while the sample is in the stream
register and registered, so the products start from a register. It costs
414 flops.

The floorplan also changed here: the outline height is now derived from the
measured cell area so that utilization is 62% at global placement, which is
where the plan measures it. Timing-driven global placement adds about 4% of
cell area, so the height is set for that.

Trial 2
=======

See the run table for the figures. Setup is within the target at placement,
the outline stays within 7.0 mm2, and the line count stays at six: the
cell count (about 104,800) is the requirement's size, and every smaller
line count would miss the locked throughput goal of 83.25 MS/s.

Not checked in these runs: hold with a clock tree (ideal clocks put every
SRAM input in hold violation, which the early SRAM clock is for), routing,
and the shift mode's timing.
