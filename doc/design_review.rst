=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row is a fault that was shown with a failing case, the fix that the
specification carries, and the run or check that covers it. Rows 1 to 11 come
from the first review of the plan and rows 12 to 17 from a second one. Rows 18
to 27 come from a review of revision eco's plan (its specification and the
plan of the layout ECO); their fixes are in the ECO revision's documents
unless the row says otherwise. Rows 28 to 32 come from a review of release
1.1's history in clock-gated lanes, which ran the old and the new line unit
side by side in a four-state simulation on random firings (five seeds of
100,000 cycles on lines 0, 3 and 5, with starts off the rotation boundary and
core resets in mid-firing) besides reading the design. Rows 33 to 43 come from
a review of release 1.2's spare cells and metal-only ECO, which worked its
cases on the routed layouts of base run 24 and run ECO10 with the layout tool
and sign-off's slack and electrical checks (the spares record and the ECO
record). Rows 44 and 45 come from a review of release 1.3's six-tap
interpolator, assertions and repair on the global routes, which worked the
estimator's fetch pipeline cycle by cycle, ran an estimator-level bench
against the model with random start states, cut firings and back-to-back
starts, swept cut rotations on the bench, and probed the repair's
constraints in the layout tool.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Still tissue, 3 MHz: the inverted firing is the first one negated, so
       the true lag gives the most negative correlation (C(0) = -8A²) and the
       peak lands at the end of the range in every window, doubling the
       fundamental leak.
     - high
     - The inverted firing's reference sample is negated before the
       correlator.
     - Run ``lag_tracking``; model test of the estimator at every 1/8 step.
   * - 2
     - Lag offset applied in the address: with dmax = 40 and the offset
       moving from 0 to -1 at depth 96, address 56 is never emitted and 72 is
       emitted twice.
     - high
     - The lag moves the filter window over the group history; addresses
       stay *n* - d(*g*) in both firings.
     - Run ``lag_toggle``: every address 0 to 2047 once per line.
   * - 3
     - One firing switch for all lines: line 5's depth 2047 ends after the
       next ``grp_start`` has switched firing and table for every line, so
       its groups 3 to 7 are processed as the wrong firing.
     - high
     - ``grp_start`` and ``grp_inverted`` travel with each line's stream;
       line *L* switches at slot *L*.
     - Run ``back_to_back`` with delay 127 on group 7 of the last line.
   * - 4
     - A ``ring_update`` 10 ns before ``grp_start`` misses it by the
       synchronizer delay; a host that shifts meanwhile copies a half-shifted
       table; a copy can land on an inverted firing and split a pair.
     - high
     - Shift, update and active stages; the copy only at a first-firing
       start; ``update_pending`` readable at any time.
     - Run ``ring_update`` (0 to 3 core cycles before a start, during an
       inverted firing, shift straight after an update).
   * - 5
     - A toggle request with independent resets: a ring reset with both
       toggles at 1 makes the core see a request and copy a cleared table.
     - high
     - Four-phase request and acknowledge; each reset returns only its own
       flop to idle; ``table_loaded`` shows a core reset.
     - Runs ``core_reset`` and ``ring_reset``.
   * - 6
     - Equal delays, group 0 invalid at depth 300: address 300 keeps the
       previous pair's value.
     - medium
     - A dropped sample enters as zero and is still written.
     - Run ``drops``.
   * - 7
     - dmax = 40: group 7 at depth 0 writes address -40, which an 11-bit
       address wraps to 2008, and the first 40 pairs are stale but valid.
     - high
     - Signed addresses; out-of-range contributions are not written; an
       out-of-range completed address gives ``out_valid`` = 0.
     - Run ``delays`` (0 to 127, every address checked).
   * - 8
     - Area: 16 chains of 1,000 scan flops alone take 1.02 mm², and the
       function comes to about 1.85 mm² against 1.74 mm² at 62%.
     - high
     - Budget by flops and multipliers, area-saving choices named, the line
       count set from the trial synthesis.
     - Trial synthesis and placement records.
   * - 9
     - SRAM input hold of 1.02 to 1.07 ns at slow against a 0.4 to 0.6 ns
       clock lead: -0.39 to -0.19 ns on about 1,100 inputs.
     - high
     - SRAM clock lead of about 0.9 ns (slow) and 0.4 ns (fast); hold repair
       for the rest.
     - Clock tree measurements at both corners; hold slack at every SRAM
       input in sign-off.
   * - 10
     - The lag applied from the next window's group 0 reaches that group's
       accumulate more than 10 cycles after the window's last reference
       sample for most reference groups.
     - medium
     - The new lag applies by time, to samples 5 or more cycles after the
       window's last reference sample; a fixed stage table.
     - Lag-latency assertion in the RTL, run ``lag_tracking``.
   * - 11
     - A 720-bit table routed along a 200 um band takes 80% of its tracks,
       and Metal5 over a macro row cannot turn or drop.
     - medium
     - Delay slices live in their lines; only the 288 coefficient bits run
       along each band, on reserved tracks.
     - Global route of the first full layout: congestion of both bands.
   * - 12
     - A ring reset during a table copy clears the update stage, so lines 3
       to 5 and the coefficients load zeros while ``table_loaded`` becomes 1,
       and active flops can go metastable.
     - high
     - The ring reset leaves the update stage alone; a started copy
       finishes; ``ring_rst_n`` is held at least 240 ns.
     - Run ``ring_reset`` (reset during a copy).
   * - 13
     - Back-to-back firings: the first nine depths of a firing filter the
       previous firing's last samples into addresses 0 to 3 and beyond.
     - high
     - History samples from before the line's firing start read as zero.
     - Run ``back_to_back``.
   * - 14
     - First-firing pairs leave with ``out_valid`` = 1 and carry the
       uncancelled fundamental; the serializer cannot tell them from the
       real pairs.
     - high
     - ``out_valid`` only for pairs completed in an inverted firing.
     - Every run's comparison with the model; run ``workload``.
   * - 15
     - A linear interpolator gives a correlation that is linear between whole
       samples, so the peak never falls on a fractional lag and a half-sample
       shift leaves 0.77 of the fundamental.
     - high
     - A fixed six-tap interpolator fitted with its gain at or below 1 over
       the band (specification, section Interpolator). The estimate lies
       within 1/8 sample of a known shift in all but a few windows from 0.22
       cycles per sample up, and misses more often below, as that section
       states.
     - Model test of the estimator at every 1/8 step over the band; runs
       ``lag_tracking`` and ``still_lines``.
   * - 16
     - A gap of 400 us between the two firings of a pair: a 12-bit depth
       count wraps at 295 us and overwrites about 1,450 addresses with zero.
     - high
     - A line's firing ends after depth 2047 + dmax; no write, correlation or
       valid output until the next start.
     - Run ``delays`` (gap of more than 4,096 rotations).
   * - 17
     - After a core reset in mid-firing, the next inverted firing is added to
       stale or random bank contents with a cleared table and sent as valid.
     - high
     - Lines are idle after a core reset until a first-firing start.
     - Run ``core_reset`` (inverted start while idle).
   * - 18
     - Overflow flag after a core reset: the flag is 1 and ``rst_n`` falls
       just before a ``ring_clk`` edge, so the first synchronizer flop still
       takes 1 there and a capture two edges later reads 1, where the table
       promised 0 from the third edge.
     - medium
     - Edges 1 to 3 after the fall read 0 only if the flag was 0 when it
       fell; 0 is promised from edge 4.
     - Model tests of the flag windows; every capture of every run compares
       bit 2.
   * - 19
     - Ring reset with the flag set: both synchronizer flops are held at 0
       through the release edge, so the second accepted edge reads 0, where
       the table allowed either value (and so a one-flop synchronizer would
       have passed).
     - medium
     - The first and second accepted edges after a ring reset read 0.
     - Run ``clipping`` (ring reset alone with the flag set); model test.
   * - 20
     - Only the core reset clears the flag, so after one early clip a host
       cannot see whether clipping has stopped without stopping imaging.
     - medium
     - None in the design: a clear from the ring needs a second handshake
       into the core domain, and a clear at the table copy would lose the
       clips between the host's capture and the copy. The specification
       gives the host's re-arm sequence.
     - The specification, section Overflow flag.
   * - 21
     - The ECO run record named no outcome of the equivalence proof or of
       the revision's sign-off.
     - medium
     - The record gives both, and what was not run.
     - The ECO run record.
   * - 22
     - The rule for the new flops' clock pins, "nearest leaf of its clock",
       does not exclude a leaf behind a clock gate; the overflow synchronizer
       on a gated ``ring_clk`` leaf would only advance on shifts and captures.
     - medium
     - Each new flop joins a leaf below the same root (port or clock gate)
       that the synthesized netlist gives it. The nine leaves chosen all trace
       to their clock ports with no gate between.
     - The trace of the nine clock pins in the ECO run record.
   * - 23
     - "A dropped sample can never clip" is false on an address that no first
       firing has written since power-up, which may hold 0x8000.
     - low
     - The statement is limited to written addresses.
     - The specification, section Overflow flag.
   * - 24
     - An exact -32,768 from -16,384 + -16,384: a test that compares the
       operands with the constant would miss it and store -32,768 with no
       flag.
     - low
     - The specification describes the carry-free test of *a* + *b* =
       -32,768 on the operands.
     - Run ``clipping`` (exact -32,768 from operands that are not -32,768).
   * - 25
     - The accumulate loop's data path with setup and uncertainty takes 6.80
       ns in run 13 and 7.42 ns in the ECO run, against a budget of 6 ns in
       the plan.
     - low
     - The specification states the measured figures; both revisions close
       timing (base specification too).
     - Sign-off of both revisions.
   * - 26
     - The ECO record's counts of cells added, removed and resized did not
       add up (repair cells against buffers added and removed).
     - low
     - The record gives the full account.
     - The ECO run record.
   * - 27
     - The interface did not say that ``out_sum`` and ``out_diff`` never carry
       -32,768 in revision eco, and had no rows for a clip against a
       capture, a clip in flight at a core reset, or a ring reset with the
       flag set.
     - low
     - The interface gives the range and the three rows.
     - Runs ``clipping`` and ``accumulate``.
   * - 28
     - A lane count that scan or an upset leaves with no bit or two bits set
       stays so until a core reset, since the count only rotates: forced to
       0x00, 0x03 or 0x81 at cycle 1,000, 16,400 to 16,800 of the next
       19,000 bank writes differed from the shift register's. Nothing asks
       for a core reset after test mode.
     - medium
     - Lane 0 follows an empty count instead of lane 7, so the count is
       one-hot again within eight cycles. The same forced cases then differ
       in 41 or 42 writes, all within 91 cycles. The count's reset can then
       not be seen at the ports, so a mutant that removes it is a survivor
       with a written reason.
     - Assertion in the line unit (one-hot in every cycle after reset) in
       every bench run; the recovery only in the review's simulation.
   * - 29
     - The selection adds 6,044 cells (+4.0% of standard-cell area) and 913
       scan flops, and utilization at global placement rises from 61.3% to
       64.2%, over the 62% that set the outline.
     - medium
     - Accepted. The outline is fixed, and the floorplan check's limit is
       70%. The area budget gives the new figures.
     - Floorplan and scan check; sign-off of both revisions.
   * - 30
     - The selection is not hidden behind the depth decode: the selected tap
       is ready 1.74 ns after the clock edge against 1.63 ns for the decode,
       and the worst filter path now starts at the lane count, with 0.58 ns
       of slack against 0.66 ns (flow extraction).
     - low
     - None needed for closure.
     - Sign-off slack of both revisions.
   * - 31
     - Two claims were short: 144 history flops of a line are clocked in a
       cycle, not 128, and the taps equal the shift register's only while
       the line runs. After a core reset the first tap selection points at a
       lane that was not written, which an idle line never uses.
     - low
     - The specification gives both as stated here.
     - Runs ``core_reset`` and ``back_to_back``.
   * - 32
     - The specification's scan section, area budget and clock-gate list,
       the integration notes' chain lengths and the README still described
       the shift register.
     - low
     - Updated with the change.
     - None (documents).
   * - 33
     - Three line flags of the ECO missed setup in sign-off, by up to 0.157 ns
       (line 2). In line 5 the island of the sum field had one buffer, which
       the other field's overflow tap took, so the field's output went through
       a buffer 199 um the wrong way: 887 um of wire for a 349 um hop, about
       0.95 ns.
     - high
     - A buffer is taken only on the way from driver to load. Each field keeps
       its home island's buffer for its output, and the line's gate and flop
       are taken in the home island of the field with less slack.
     - Run ECO12: sign-off setup +0.076 ns; the release run.
   * - 34
     - ``spare_30_sdfrbpq_1_0/Q`` drove 325 fF against 300 fF: its net ran
       1,634 um with two sinks, and the cutting of long nets only took nets
       with one sink. Three more such nets were over 1.2 mm.
     - high
     - Every sink over 600 um from its driver moves behind a spare buffer on
       the way. Three nets under 2 mm found none and are listed by the step.
     - Run ECO12: sign-off electrical passes.
   * - 35
     - The base of run 24 failed capacitance in sign-off
       (``rebuffer9170/X`` 317 fF, ``u_register_ring.shift_table[242]`` 313
       fF), which release 1.1 passed.
     - medium
     - The fresh global route after the spares was dropped (run 27): the
       repair's incremental routes stay, with 492 tracks of overflow over the
       adjusted capacity recorded.
     - Run 27: sign-off electrical passes.
   * - 36
     - The clock leaves that take a spare flop are routed again whole, and
       the new branches load them: existing sinks arrived up to 107.5 ps later,
       1,463 of them by over 5 ps, and the new flop's clock slew read 137 ps
       against 150 ps.
     - high
     - Partly. A spare flop is now chosen among the eight nearest to its logic
       by the distance to its leaf as well. In run ECO12, 21 sinks still
       arrive over 50 ps later (at most 110 ps, ``u_output_merge.second_pair``)
       and 902 over 5 ps. A free sink on a leaf beside each island's flop in
       the base would cure it, and is open.
     - Sign-off timing and clock checks on run ECO12 and in the release run.
   * - 37
     - The overflow synchronizer's two stages stood 594 um apart, because each
       island has one flop and the flag took the nearest one.
     - low
     - The second stage is the free flop nearest the first: 136 um in run
       ECO12. Two flops an island were not taken up, since the base was
       signed off with one.
     - Sign-off crossings in the release run.
   * - 38
     - ``make eco-checks`` ran the floorplan check without
       ``CHECK_SPARES_USED=1``, so it failed on all used spares and left the
       used flops out of the scan rules.
     - medium
     - The target sets it.
     - ``make eco-checks``.
   * - 39
     - In an ECO layout the spares check took a used spare with an open input
       as good.
     - medium
     - A used spare must have every input on a driven net and its output on a
       net.
     - Bad-input case ``open_used_spare`` of the floorplan check's test.
   * - 40
     - No step repairs hold or slew from spares: 3,227 of 15,154 flops have no
       spare delay cell within 150 um, for example 246 um from
       ``gen_line[0].u_line.lanes[300]``.
     - medium
     - None. Run ECO12 meets hold with no repair (+0.039 ns in sign-off), so no
       delay cell was needed. A repair step that stops where no delay cell is
       in reach is open.
     - Sign-off hold of revision eco.
   * - 41
     - The core chains stayed within one flop of each other only because one
       new flop happened to lie near the short chain; the metal-only script had
       no balance rule.
     - low
     - New flops go into the shortest chains first, each pair of flop and chain
       by the least distance, and the step stops if the chains differ by more
       than one flop.
     - Run ECO12: chains of 924 and 925 flops; scan shift of every chain.
   * - 42
     - Nine masks change, Metal5 and Via4 among them, because 62 changed nets
       had Metal5 wiring and are routed again whole; the claim that the grid
       is unchanged was not checked.
     - medium
     - Sign-off's frozen check holds TopVia1 and TopMetal1, and ``make
       eco-masks`` finds the grid, cells and pins of both DEFs the same. Holding
       the changed nets' Metal5 wiring was not tried and is open.
     - ``make eco-masks`` and its bad-input test; sign-off frozen.
   * - 43
     - The specification kept placeholders and cited a missing section, and
       the run table and the ECO record had no figures of release 1.2.
     - low
     - Filled in.
     - None (documents).
   * - 44
     - Stored depths 2049 and 2050 read as 0 only through ``load_zero`` on
       store lanes 1 and 2, and no run checks it: a mutant that loads 1 there
       passes all sixteen runs, although one step moves the last window's lag
       (5 to 4, 3 to 2) and that lag reaches the ports. The verification plan
       gave depth 2049 as checked by ``lag_toggle``, which checks 2048 only.
     - low
     - The design is correct. The plan's sentence is corrected; a run with a
       reference store that turns the last lag on these depths was shown on
       the bench against the model in the review and is not in the tree.
     - None; open.
   * - 45
     - Row 15's fix still named a four-tap cubic interpolator and a 1/8-sample
       bound everywhere, against the specification's six-tap set and its
       stated misses below 0.22 cycles per sample.
     - low
     - Row 15 names the six-tap set and the band in which the bound holds.
     - None (documents).
