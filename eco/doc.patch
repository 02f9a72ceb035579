diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 07:24:21.510540161 +0000
+++ b/doc/interface.rst	2026-12-23 07:24:21.503252784 +0000
@@ -23,8 +23,10 @@
 ``grp_valid``       in     8         clk       bit *g*: ``grp_sum_g`` holds a sample; 0 enters as zero
 ``grp_start``       in     1         clk       this cycle is slot 0 of a firing's first rotation
 ``grp_inverted``    in     1         clk       with ``grp_start``: 0 first firing, 1 inverted firing
-``out_sum``         out    16        clk       sum field (harmonic), two's complement
-``out_diff``        out    16        clk       difference field (fundamental), two's complement
+``out_sum``         out    16        clk       sum field (harmonic), two's complement,
+                                               -32,767 to +32,767
+``out_diff``        out    16        clk       difference field (fundamental), two's complement,
+                                               -32,767 to +32,767
 ``out_line``        out    3         clk       line of the pair
 ``out_valid``       out    1         clk       a pair is present; when 0, every ``out_*`` bit is 0
 ``ring_clk``        in     1                   ring clock, 40 ns, asynchronous to ``clk``
@@ -81,7 +83,8 @@
 =====================  ==========================  ===========  =============  ==================
 0                      ``update_pending``          1            shift          0
 1                      ``table_loaded``            1            shift          0
-2 to 3                 spare, captured as 0        2            shift          0
+2                      ``overflow``                1            shift          0
+3                      spare, captured as 0        1            shift          0
 4 + 9 *f* to           coefficient *f* = 8 (*p* -  9 each       all three      shift, active: 0
 4 + 9 *f* + 8          1) + *k* of phase *p*                                   update: none
                        (1 to 4), tap *k* (0 to 7)
@@ -108,9 +111,9 @@
 ==================  ===============================================================
 Input               Action
 ==================  ===============================================================
-``ring_capture``    bits 0 to 3 take ``update_pending``, ``table_loaded``, 0, 0 as
-                    they were before the edge; the other bits hold;
-                    ``ring_shift`` is ignored in that edge
+``ring_capture``    bits 0 to 3 take ``update_pending``, ``table_loaded``,
+                    ``overflow``, 0 as they were before the edge; the other
+                    bits hold; ``ring_shift`` is ignored in that edge
 ``ring_shift``      shift by one place (when ``ring_capture`` is 0)
 ``ring_update``     if ``update_pending`` is 0: the update stage takes bits 4 and
                     up of the shift stage as they were before the edge, and
@@ -130,8 +133,23 @@
                     is waiting or its handshake has not finished
 table_loaded        the core has copied a table since its last reset; crosses through
                     two ``ring_clk`` flops
+overflow            an accumulate has clipped since the last core reset; crosses
+                    through two ``ring_clk`` flops (specification, section Overflow
+                    flag)
 ==================  ===================================================================
 
+The two revisions differ only in bit 2 of the status field:
+
+=====  ==========================  ==========================
+Bit    Revision base               Revision eco
+=====  ==========================  ==========================
+0      ``update_pending``          ``update_pending``
+1      ``table_loaded``            ``table_loaded``
+2      spare, captured as 0        ``overflow``
+3      spare, captured as 0        spare, captured as 0
+4-645  table                       table
+=====  ==========================  ==========================
+
 Requests that meet
 ==================
 
@@ -171,6 +189,15 @@
                                           transfer at the second or third edge may or may not be
                                           taken, and one from the fourth edge on is taken; the host
                                           holds its controls idle through the third edge
+a clip and a ``ring_capture`` close       the capture reads 1 at the fourth ``ring_clk`` edge after
+together                                  the end of cycle *c* + 7 of the clipping sample or later, 0
+                                          if it comes before the sample's port cycle, and either value
+                                          between (specification, section Overflow flag)
+a clip in flight at a core reset          the reset clears the pipelines and ``overflow``; a write
+                                          that the reset stops sets nothing
+ring reset with ``overflow`` set          ``overflow`` is kept; captures at the first and second
+                                          accepted edges read 0 in bit 2, and from the third the
+                                          kept flag
 ========================================  =============================================================
 
 Timing at the ports
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-23 07:24:21.510633225 +0000
+++ b/doc/specification.rst	2026-12-23 07:24:21.683410368 +0000
@@ -11,6 +11,11 @@
 ``LINES`` (4 to 7, six as built). Each line has two two-port 1024x32 banks and
 one two-port 512x32 reference store, 18 SRAMs in all at six lines.
 
+This is revision eco. It differs from the base revision in two points: both
+accumulator fields clip symmetrically to +32,767 and -32,767, and a sticky
+overflow flag is read through the register ring. Everything else, the layout
+of the ring included, is that of the base revision.
+
 Ports, register fields and the order of colliding requests are given in the
 combiner interface specification. This document gives the function, the
 timing, the floorplan and the budgets.
@@ -148,12 +153,16 @@
 =================================  ============================  ============================
 Contribution                       sum                           difference
 =================================  ============================  ============================
-first firing, first group          y                             y
-first firing, other groups         sat16(sum + y)                sat16(diff + y)
-inverted firing                    sat16(sum + y)                sat16(diff - y)
+first firing, first group          clip16(y)                     clip16(y)
+first firing, other groups         clip16(sum + y)               clip16(diff + y)
+inverted firing                    clip16(sum + y)               clip16(diff - y)
 =================================  ============================  ============================
 
-sat16 clamps to -32,768 and +32,767. The first group's contribution overwrites
+clip16 clamps the exact result symmetrically to -32,767 and +32,767, so a
+result of exactly -32,768 becomes -32,767 too. Results written to the banks,
+forwarded results and the output fields ``out_sum`` and ``out_diff``
+therefore never hold -32,768. The filtered sample y keeps its own
+sat16 and can be -32,768. The first group's contribution overwrites
 whatever the address held, so the previous pair's results do not survive into
 the next one, even where that contribution is a dropped (zero) sample. A first
 firing cut short before its first group has written address 2047, at depth
@@ -167,6 +176,68 @@
 result is exactly that of accumulates applied one after another in port
 order.
 
+Overflow flag
+-------------
+
+The block has one sticky flag, ``overflow``, in the core domain. An
+accumulate with its write enabled is a clip event when the exact result *v*
+of either field lies outside -32,767 to +32,767. That covers an overflow of
+the add or the subtract in either direction, an exact result of -32,768, the
+first group's overwrite of a sample y = -32,768, and the difference of an
+inverted firing that subtracts y = -32,768 from 0. A result of exactly
++32,767 or -32,767 is not a clip event. A dropped sample enters as zero and
+cannot clip on an address that a first firing has written since power-up,
+because no result written there is -32,768. An address that no first firing
+has written holds an undefined word, which may clip.
+
+Each line registers its clip event with the write register, at the end of
+cycle *c* + 5 of a sample whose port cycle is *c*, as ``write_clipped``. The
+combiner ORs the six lines into ``overflow``, which is set at the end of cycle
+*c* + 6 and reads 1 from cycle *c* + 7. Only the core reset clears it. No ring
+operation clears it, because a clear from the ring would need a second
+handshake into the core domain, and a clear at the table copy would lose the
+clips between the host's capture and the next copy.
+
+``overflow`` reaches the ring domain through two ``ring_clk`` flops, reset by
+the ring reset, as ``table_loaded`` does, and ``ring_capture`` loads it into
+bit 2 of the status field. Edges after a ring reset are counted from the
+first accepted edge (section Resets), and edges after a core reset from the
+asynchronous fall of ``rst_n`` (edge 1 is the first ``ring_clk`` edge after
+the fall). A capture at an edge loads the second synchronizer flop as it was
+before that edge, which holds ``overflow`` as the first flop sampled it two
+edges earlier. The bounds that a host can rely on are these, and the first
+row that applies gives the value:
+
+==============================================  ==========================================
+Capture at a ``ring_clk`` edge                  Bit 2
+==============================================  ==========================================
+the first and second accepted edges after a     0
+ring reset
+at the fourth ``ring_clk`` edge after the end   1
+of cycle *c* + 7 of a clipping sample, or
+later, with no core reset since
+edges 1 to 3 after a core reset fell            0 if ``overflow`` was 0 when that reset
+                                                fell and when every other core reset fell
+                                                whose edges 1 to 3 include this edge
+from edge 4 after a core reset fell, and        0
+before the port cycle of the first clipping
+sample since
+otherwise                                       either value
+==============================================  ==========================================
+
+A core reset alone clears ``overflow`` at once, and the ring's copy follows
+within three ``ring_clk`` edges, the first of which may still sample the
+flag as it was. A ring reset alone leaves ``overflow`` as it was and clears
+only the two synchronizer flops, which stay at 0 through the edge at which
+the ring domain leaves reset, so the third accepted edge after it reads the
+kept flag.
+
+Because only the core reset clears the flag, a host that wants to know
+whether clipping has stopped, for example after loading a table with a lower
+gain, must reset the core. That clears the active table and idles the lines,
+so the host then reloads the table through the ring (a full shift of 646
+bits, then ``ring_update``) and waits for a first-firing start.
+
 Output
 ------
 
@@ -343,8 +414,9 @@
 and, for all lines, the coefficients of phases 1 to 4. Its layout is in the
 interface specification.
 
-At six lines the three stages and the handshake take 1,945 flops, under the
-2,000 bits that the ring may hold. Seven lines would take 2,122, so
+At six lines the three stages, the handshake and the status synchronizers
+take 1,947 flops, under the 2,000 bits that the ring may hold. Seven lines
+would take 2,124, so
 ``LINES`` = 7 is outside that bound.
 
 Table copy
@@ -504,7 +576,7 @@
        sums of four; SRAM read latched
 4      final sum, rounding, saturation; read        correlator, lags +1 to +8
        register
-5      forward and add; write register              peak search, first three levels
+5      forward, add and clip; write register        peak search, first three levels
 6      SRAM write; output hold                      peak search, last two levels;
                                                     lag register
 7-10   transport, merge, output register            the sample whose port cycle was 5 writes
@@ -517,14 +589,14 @@
 is 5 cycles later.
 
 The accumulate loop is one cycle: from the registered read data through the
-forwarding multiplexer and both saturating adders to the write register. The
+forwarding multiplexer and both clipping adders to the write register. The
 forwarding selects are compared one cycle ahead from the address pipeline.
-Revision eco's clipping test follows the saturated sums, and its metal-only
-patch cannot resize the loop's gates, so the repair on the global routes keeps
-1.7 ns of room in every path into the write registers beside its margin. In
-run 33 the loop closes with 2.278 ns of slack in the flow's extraction, and
-with the patch with 1.229 ns. The plan's budget of 6 ns for the data path was
-not met, and timing closes with that slack all the same.
+The test for an exact -32,768 is a carry-free test of *a* + *b* = -32,768 on
+the adder's operands, so the clip decision runs beside the adders instead of
+waiting for the sum. The metal-only patch builds the test from spare cells on
+the saturated sum instead, and the base's repair keeps 1.7 ns of room in every
+path into the write registers for it. In the ECO16 run the loop closes with
+1.229 ns of slack in the flow's extraction, against 2.278 ns in run 33.
 
 Latencies
 ---------
@@ -631,11 +703,11 @@
 Unit                        Flops                          Main logic          Estimate
 ==========================  =============================  ==================  ===============
 line unit (6)               1,040 history, 24 spill and    eight 16x9          0.17 mm2 each
-                            lane count, 378 pipeline,      multipliers,
+                            lane count, 379 pipeline,      multipliers,
                             state and hold                 eight-way lane
                                                            selection, adder
                                                            tree, two
-                                                           saturating adders
+                                                           clipping adders
 motion estimator (6)        about 640                      interpolator, nine  about 0.10
                                                            8x8 multiply-       mm2 each
                                                            accumulators in
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst	2026-12-23 07:24:21.510729916 +0000
+++ b/doc/verification.rst	2026-12-23 07:24:21.504380095 +0000
@@ -111,6 +111,60 @@
 opens after ``scan_en`` rises. The bench compares no ``x`` field and ends its
 own check of the output latency there.
 
+In revision eco the expected ``ring_out`` of a ``.ring`` line may also be
+``x``, and the bench does not compare that cycle. The model writes ``x`` where
+``ring_out`` shows bit 2 of a capture (the overflow flag) that falls where the
+specification allows either value. The model applies the visibility rules of
+the specification (section Overflow flag), with *c* the port cycle of the
+clipping accumulate, edges after a ring reset counted from the first accepted
+edge, and edges after a core reset from the asynchronous fall of ``rst_n``.
+The first row that applies gives the value:
+
+==============================================  ==========================================
+Capture at a ``ring_clk`` edge                  Bit 2
+==============================================  ==========================================
+first or second accepted edge after a ring      0
+reset
+at least 3 ring periods after the end of cycle  1
+*c* + 7 of a clip since the last core reset
+fell
+edges 1 to 3 after a core reset fell            0 if ``overflow`` was 0 when that reset
+                                                fell and when every other core reset fell
+                                                whose edges 1 to 3 include this edge, else
+                                                either
+from edge 4 after the last core reset fell,     0
+before the start of cycle *c* of the first
+clip since
+otherwise                                       either
+==============================================  ==========================================
+
+``overflow`` was 1 when ``rst_n`` fell if a clip since the previous core reset
+ended its cycle *c* + 6 before the fall. A clip whose sample is at the ports
+in cycle *c* never sets the flag when ``rst_n`` falls in cycle *c* + 6 or
+earlier, because the reset reaches the write stage first. Before the first
+core reset the flag is unknown. A second fall within three ring edges of
+another can find ``overflow`` already cleared while the first synchronizer
+flop still holds the flag sampled before the earlier fall, which is why the
+third row asks for every such fall.
+
+An accumulate whose bank contents or filtered sample the model does not know
+(an address that no first firing has written, or a lag taken from
+reference-store depths never written) makes the flag read either from its
+port cycle on, until a known clip has settled. No run has such an accumulate.
+
+``NAME.info`` gains ``unread_captures``, which every scenario writes: the
+captures whose bit 2 is overwritten by the next capture, or cleared by a ring
+reset, before it reaches ``ring_out``. The bench counts them again from the
+ring inputs and fails on a difference. The ``clipping`` scenario also writes
+``overflow_zero_reads``, ``overflow_one_reads`` and ``overflow_either_reads``,
+the reads that it was built to see as 0, 1 and either. The bench counts the
+model's expectation at each read and fails on a difference, so a model that
+left the flag unchecked could not pass. ``tests/cases/make_vectors.sh`` takes
+the core period and the base folder as its arguments (9009 and
+``build/vectors`` by default), and ``make eco-vectors`` gives it
+``build/eco/vectors``, which is also the bench's default base folder in
+revision eco.
+
 Runs
 ====
 
@@ -123,7 +177,7 @@
                     the activity for power
 ``accumulate``      equal delays in each line, so that eight accumulates hit one
                     address in consecutive cycles, and full-scale inputs that
-                    saturate both fields at both ends
+                    clip both fields at both ends
 ``lag_tracking``    the inverted firing is the first one negated and shifted by a
                     known profile (zero, then a ramp of 1/8-sample steps); after
                     the profile, one window of line 5 in which lag -2 wins by 1
@@ -162,6 +216,19 @@
 ``starts``          ``grp_start`` off the rotation boundary, two first-firing
                     starts during a copy 8, 11 and 15 cycles apart, with the status
                     captured in every ring cycle of the last handshake
+``clipping``        one pair on a table with equal delays in every line, in which
+                    the addresses from 24 on take 23 patterns that drive both
+                    fields to both limits: an exact -32,768 (also from two
+                    operands that are not -32,768, in both fields, and as the
+                    last accumulate of an address), overflows by one
+                    (+32,768 and -32,769) and by far, the first group's overwrite
+                    of a -32,768 sample, the inverted difference 0 - (-32,768),
+                    and results of exactly +32,767 and -32,767 that must not
+                    clip; then each line and each field clipping alone after its
+                    own core reset, a 40-cycle core reset, two ring resets in
+                    mid-traffic with the flag set, a clip while the ring is in
+                    reset, and captures within three ring edges of two more core
+                    resets
 ``copy_spacing``    inverted-firing starts 16 and 17 cycles after a first-firing
                     start that copies a table with new coefficients, each copying
                     start straight after an inverted firing whose lags are not 0,
@@ -230,6 +297,34 @@
 it is given, and stops with a message if it does not. Resets and accesses
 placed by a count of cycles of their own clock land alike at every period.
 
+The ``clipping`` run reads the flag 40 times, each time by a capture and two
+shifts, and every read is compared: 20 read 0, 18 read 1 and 2 either. The
+flag reads 0 in mid-traffic before the first clip and 1 after it. In each of
+the twelve single-line, single-field cases it reads 0 after the core reset and
+after a result of exactly +32,767 or -32,767, and 1 after one step past it in
+the chosen field. The 40-cycle core reset is read at its first ring edge
+(either), at its fourth (0) and in the first ring cycle after ``rst_n`` rises
+(0). The first sample accepted after that reset is a first-group -32,768,
+which clips when it is accumulated four rotations later. The ring reset alone
+reads 0 at the first accepted edge after it and the kept flag at its fourth,
+both for a flag set before the ring reset and for a clip that comes while the
+ring is in reset. A second ring reset reads 0 at the second accepted edge
+after it and the kept flag at its fifth. A core reset that falls with the flag
+set is read at its third ring edge (either). A clip whose sample is at the
+ports six cycles before ``rst_n`` falls never sets the flag, and the second
+ring edge after that fall reads 0. With the last-accumulate patterns, a design
+that decides the exact -32,768 from its operands fails the run. The scenario
+stops with a message when its two ring resets in mid-traffic do not fall
+within the first firing that runs meanwhile.
+
+Bit 2 is compared in the other runs too, wherever a capture reaches
+``ring_out``. ``core_reset`` and ``ring_update`` shift two more bits after a
+capture that was not read out before (the table that ``ring_update`` loads is
+unchanged by that). In ``starts`` the status is captured in every ring cycle
+of the last handshake, so all its captures but the last (24 at 9009 ps, 21
+at 8000 ps) are overwritten before bit 2 reaches ``ring_out``, and only the
+last is compared.
+
 The project's own checks
 ========================
 
@@ -293,7 +388,7 @@
 (through ``misaligned`` at that same edge), which is read only while the line
 runs, and the line's own firing start, which makes it run, clears it.
 
-Mutant 23 sets lane 3 of the estimator's ``stored`` to 1 instead of 0 when a
+Mutant 24 sets lane 3 of the estimator's ``stored`` to 1 instead of 0 when a
 fetch lies at depth 2048 or beyond. Lane 3 holds depths 3 mod 4, so the first
 such depth is 2051. The last correlated depth, 2047, reads stored depths up to
 2050, and the next inverted firing reloads all four lanes at its depth 0
