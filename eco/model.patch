diff -ruN a/model/combiner_model.py b/model/combiner_model.py
--- a/model/combiner_model.py	2026-12-23 06:55:35.725280285 +0000
+++ b/model/combiner_model.py	2026-12-23 06:55:35.727899620 +0000
@@ -1,3 +1,4 @@
+import bisect
 from collections import deque
 
 CLOCK_PERIOD = 9009
@@ -13,6 +14,13 @@
 OUTPUT_LATENCY = 10
 LAG_LATENCY = 5
 COPY_CYCLES = 16
+# the flag is set at the end of port cycle c + 6 and a capture reads it 3 ring periods after cycle c + 7
+FLAG_CYCLES = 7
+FLAG_RING_EDGES = 3
+# the first three ring edges after rst_n falls may still pass the flag from before the fall
+FALL_EDGES = 3
+# the first two accepted edges after a ring reset capture the synchronizer's reset value
+RELEASE_EDGES = 2
 RING_RESET_CYCLES = 6
 RESET_SHADOW = 8
 
@@ -59,6 +67,14 @@
     return value
 
 
+def clip16(value):
+    if value > 32767:
+        return 32767
+    if value < -32767:
+        return -32767
+    return value
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -68,6 +84,33 @@
     return 292 + 59 * lines
 
 
+class Clip:
+    __slots__ = ("cycle", "line", "group", "address", "total", "difference", "known")
+
+    def __init__(self, cycle, line, group, address, total, difference, known):
+        self.cycle = cycle
+        self.line = line
+        self.group = group
+        self.address = address
+        self.total = total
+        self.difference = difference
+        self.known = known
+
+    @property
+    def fields(self):
+        return tuple(name for name, value in (("sum", self.total), ("difference", self.difference))
+                     if clip16(value) != value)
+
+
+class Capture:
+    # a capture of the overflow flag, resolved once every clip of the run is known
+    __slots__ = ("edge", "accepted")
+
+    def __init__(self, edge, accepted):
+        self.edge = edge
+        self.accepted = accepted
+
+
 class LineTable:
     __slots__ = ("delays", "reference", "first", "last", "dmax")
 
@@ -216,6 +259,7 @@
         self.bank_written = bytearray(DEPTHS)
         self.estimator = Estimator()
         self.lag_trace = []
+        self.clip_trace = []
         self.recent_bank = [(-HISTORY, 0)] * 16
         self.recent_store = [(-HISTORY, 0)] * 16
         self.clear()
@@ -297,21 +341,28 @@
         return sat16(total >> 7)
 
     def accumulate(self, cycle, group, address, value, defined):
-        if self.firing == FIRST:
-            if group == self.table.first:
-                self.bank_sum[address] = value
-                self.bank_diff[address] = value
-                self.bank_written[address] = 1
-            else:
-                self.bank_sum[address] = sat16(self.bank_sum[address] + value)
-                self.bank_diff[address] = sat16(self.bank_diff[address] + value)
+        if self.firing == FIRST and group == self.table.first:
+            total = difference = value
+            known = True
+            self.bank_written[address] = 1
+        elif self.firing == FIRST:
+            total = self.bank_sum[address] + value
+            difference = self.bank_diff[address] + value
+            known = bool(self.bank_written[address])
         else:
-            self.bank_sum[address] = sat16(self.bank_sum[address] + value)
-            self.bank_diff[address] = sat16(self.bank_diff[address] - value)
+            total = self.bank_sum[address] + value
+            difference = self.bank_diff[address] - value
+            known = defined and bool(self.bank_written[address])
             if not defined:
                 self.bank_written[address] = 0
+        self.bank_sum[address] = clip16(total)
+        self.bank_diff[address] = clip16(difference)
         self.recent_bank[cycle % 16] = (cycle, address)
 
+        # an accumulate onto unknown contents may or may not clip
+        if not known or clip16(total) != total or clip16(difference) != difference:
+            self.clip_trace.append(Clip(cycle, self.index, group, address, total, difference, known))
+
     def sample(self, cycle, group, value, coefficient_sets):
         if group == 0:
             if self.pending_start is not None:
@@ -375,9 +426,14 @@
         self.rs1 = 0
         self.rs2 = 0
         self.cleared = False
+        self.fall_cycles = []
+        self.pin_low = False
         self.reset(0)
 
     def reset(self, cycle):
+        if cycle and not self.pin_low:
+            self.fall_cycles.append(cycle)
+            self.pin_low = True
         self.rs1 = 0
         self.rs2 = 0
         if self.cleared:
@@ -401,6 +457,7 @@
         # scan_mode bypasses the reset synchronizer
         active = reset_pin if self.scan_mode else self.rs2
         if reset_pin:
+            self.pin_low = False
             self.rs2 = self.rs1
             self.rs1 = 1
         if not active:
@@ -461,9 +518,12 @@
         self.scan_mode = scan_mode
         self.top = 1 << (self.length - 1)
         self.update = 0
+        self.edges = 0
         self.reset()
 
     def reset(self):
+        self.accepted = 0
+        self.marks = [None] * 4
         self.rs1 = 0
         self.rs2 = 0
         self.shift = 0
@@ -475,19 +535,24 @@
 
     def edge(self, row, acknowledge, table_loaded):
         reset_pin, shift, capture, update, data = row
+        self.edges += 1
         active = reset_pin if self.scan_mode else self.rs2
         if reset_pin:
             self.rs2 = self.rs1
             self.rs1 = 1
         if not active:
             return
+        self.accepted += 1
 
+        # bit 2 holds the captured overflow flag, bit 3 stays 0
         pending = self.pending
         before = self.shift
         if capture:
             self.shift = (before & ~15) | pending | (self.loaded2 << 1)
+            self.marks = [None, None, Capture(self.edges, self.accepted), None]
         elif shift:
             self.shift = (before >> 1) | (self.top if data else 0)
+            self.marks = self.marks[1:] + [None]
         if update and not pending:
             self.update = before >> 4
             self.request = 1
@@ -505,14 +570,83 @@
 
     @property
     def out(self):
-        return self.shift & 1
+        return self.marks[0] or self.shift & 1
+
+
+class Overflow:
+    """What a capture of the overflow flag reads, by the visibility rules of the specification.
+
+    value() gives 0, 1 or None where either value may be read.
+    """
+
+    def __init__(self, reset_falls, clips, clock_period=CLOCK_PERIOD):
+        self.clock_period = clock_period
+        self.falls = sorted(reset_falls)
+        self.clips = clips
+        self.cycles = [clip.cycle for clip in clips]
+        self.known_cycles = [clip.cycle for clip in clips if clip.known]
+
+    @staticmethod
+    def edges_between(start, end):
+        # ring edges after start, up to and including end
+        return (end - RING_OFFSET) // RING_PERIOD - (start - RING_OFFSET) // RING_PERIOD
+
+    def first_after(self, cycles, time):
+        # first clip whose port cycle begins after time
+        index = bisect.bisect_left(cycles, time // self.clock_period + 2)
+        return cycles[index] if index < len(cycles) else None
+
+    def flag_at_fall(self, index):
+        # the core flag as rst_n falls: 0, 1, or None after power-up or a clip of unknown outcome
+        if index == 0:
+            return None
+        previous, fall = self.falls[index - 1], self.falls[index]
+        flag = 0
+        for clip in self.clips[bisect.bisect_left(self.cycles, previous // self.clock_period + 2):]:
+            if self.clock_period * (clip.cycle + FLAG_CYCLES - 1) >= fall:
+                break
+            if clip.known:
+                return 1
+            flag = None
+        return flag
+
+    def value(self, time):
+        index = bisect.bisect_left(self.falls, time) - 1
+        if index < 0:
+            return None
+        fall = self.falls[index]
+        known = self.first_after(self.known_cycles, fall)
+        if known is not None and time >= self.clock_period * (known + FLAG_CYCLES) + FLAG_RING_EDGES * RING_PERIOD:
+            return 1
+
+        # A fall shortly after an earlier one can find the core flag already cleared while the first
+        # synchronizer flop still holds the flag from before the earlier fall, so every fall whose
+        # first edges include this one must have found the flag at 0.
+        recent = index
+        while recent >= 0 and self.edges_between(self.falls[recent], time) <= FALL_EDGES:
+            recent -= 1
+        if recent < index:
+            return 0 if all(self.flag_at_fall(each) == 0 for each in range(recent + 1, index + 1)) else None
+
+        first = self.first_after(self.cycles, fall)
+        if first is not None and self.clock_period * (first - 1) <= time:
+            return None
+        return 0
+
+    def captured(self, capture):
+        # both synchronizer flops hold 0 through the edge at which the ring leaves reset
+        if capture.accepted <= RELEASE_EDGES:
+            return 0
+        return self.value(RING_OFFSET + RING_PERIOD * capture.edge)
 
 
 class Result:
-    def __init__(self, core, ring, lags):
+    def __init__(self, core, ring, lags, clips, overflow):
         self.core = core
         self.ring = ring
         self.lags = lags
+        self.clips = clips
+        self.overflow = overflow
 
 
 def check_rows(core_rows, ring_rows, clock_period=CLOCK_PERIOD):
@@ -601,7 +735,11 @@
 
     lags = [entry for line in core.lines for entry in line.lag_trace]
     lags.sort(key=lambda entry: (entry[1], entry[0]))
-    return Result(core_out, ring_out, lags)
+    clips = sorted((clip for line in core.lines for clip in line.clip_trace), key=lambda clip: (clip.cycle, clip.line))
+    falls = [clock_period * (cycle - 1) + INPUT_DELAY for cycle in core.fall_cycles]
+    overflow = Overflow(falls, clips, clock_period)
+    ring_out = [overflow.captured(value) if isinstance(value, Capture) else value for value in ring_out]
+    return Result(core_out, ring_out, lags, clips, overflow)
 
 
 def normalize_core(row):
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py	2026-12-23 06:55:35.737518173 +0000
+++ b/model/vectors.py	2026-12-23 06:55:35.741009451 +0000
@@ -101,6 +101,7 @@
 
 
 def format_ring(inputs, out):
+    # x also where ring_out shows a captured overflow flag that may read either value
     shown = "x" if out is None else f"{out:x}"
     return " ".join(f"{value:x}" for value in inputs) + f" {shown}"
 
diff -ruN a/tests/model/model_expect.py b/tests/model/model_expect.py
--- a/tests/model/model_expect.py	2026-12-23 06:55:35.751792203 +0000
+++ b/tests/model/model_expect.py	2026-12-23 06:55:35.754337760 +0000
@@ -1,6 +1,6 @@
 import math
 
-from combiner_model import DEPTHS, OUTPUT_LATENCY, Table, sat16
+from combiner_model import DEPTHS, OUTPUT_LATENCY, Table, clip16
 
 
 def sinc_coefficients():
@@ -40,14 +40,14 @@
             for position, group in enumerate(order):
                 value = filtered(first, line, address + row[group], group)
                 if position == 0:
-                    total = difference = value
+                    total = difference = clip16(value)
                 else:
-                    total = sat16(total + value)
-                    difference = sat16(difference + value)
+                    total = clip16(total + value)
+                    difference = clip16(difference + value)
             for group in order:
                 value = filtered(inverted, line, address + row[group], group)
-                total = sat16(total + value)
-                difference = sat16(difference - value)
+                total = clip16(total + value)
+                difference = clip16(difference - value)
             cycle = inverted_start + line + 8 * (address + dmax) + 7 + OUTPUT_LATENCY
             outputs[cycle] = (1, line, total, difference)
     return outputs
diff -ruN a/tests/model/test_model_clipping.py b/tests/model/test_model_clipping.py
--- a/tests/model/test_model_clipping.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_model_clipping.py	2026-12-23 06:55:35.763520576 +0000
@@ -0,0 +1,370 @@
+import pytest
+
+import combiner_model
+from combiner_model import CLOCK_PERIOD, FIRST, INVERTED, RING_OFFSET, RING_PERIOD, Line, simulate
+from model_expect import compare, expected_pairs, make_table
+from model_stimulus import Stimulus, first_copying_cycle
+
+LINES = 6
+ROTATIONS = 48
+
+# First-firing groups 0 to 6, inverted groups 0 to 7, the pair left at the address, and the fields
+# that clip in each firing. Group 7 is the reference and stays 0 in the first firing, so every lag
+# stays 0.
+BLOCKS = [
+    ([-16384, -16384], [], (-32767, -32767), {"sum", "difference"}, set()),
+    ([32767, 1], [], (32767, 32767), {"sum", "difference"}, set()),
+    ([-32767, -2], [], (-32767, -32767), {"sum", "difference"}, set()),
+    ([32767] * 7, [], (32767, 32767), {"sum", "difference"}, set()),
+    ([-32768] * 7, [], (-32767, -32767), {"sum", "difference"}, set()),
+    ([-32768], [], (-32767, -32767), {"sum", "difference"}, set()),
+    ([16384, 16383], [], (32767, 32767), set(), set()),
+    ([-16384, -16383], [], (-32767, -32767), set(), set()),
+    ([], [-32768], (-32767, 32767), set(), {"sum", "difference"}),
+    ([30000], [5000], (32767, 25000), set(), {"sum"}),
+    ([30000], [-5000], (25000, 32767), set(), {"difference"}),
+    ([-30000], [-5000], (-32767, -25000), set(), {"sum"}),
+    ([-30000], [5000], (-25000, -32767), set(), {"difference"}),
+    ([-30000], [-2768], (-32767, -27232), set(), {"sum"}),
+    ([-30000], [2768], (-27232, -32767), set(), {"difference"}),
+    ([32767] * 7, [32767] * 7, (32767, -32767), {"sum", "difference"}, {"sum", "difference"}),
+    ([30000], [2767], (32767, 27233), set(), set()),
+    ([-30000], [-2767], (-32767, -27233), set(), set()),
+    ([32767, 100, -200], [], (32567, 32567), {"sum", "difference"}, set()),
+    ([-32768, -100, 300], [], (-32467, -32467), {"sum", "difference"}, set()),
+    ([-30000], [0] * 7 + [-2768], (-32767, -27232), set(), {"sum"}),
+    ([-30000], [0] * 7 + [2768], (-27232, -32767), set(), {"difference"}),
+]
+
+
+# y is the sample four rotations back, so addresses 0 to 3 of every line stay 0
+FILTER_AGE = 4
+
+
+def block(address):
+    if address < FILTER_AGE:
+        return [], [], (0, 0), set(), set()
+    return BLOCKS[address % len(BLOCKS)]
+
+
+def block_data(column):
+    # the sample of depth n reaches address n + 4 - L; group 7 is the quiet reference group
+    def data(line, depth, group):
+        values = block(depth + FILTER_AGE - line)[column]
+        return values[group] if group < len(values) else 0
+    return data
+
+
+def check_clipping():
+    delays = [[line] * 8 for line in range(LINES)]
+    table = make_table(LINES, delays, [7] * LINES)
+    stimulus = Stimulus(LINES)
+    stimulus.core_reset()
+    stimulus.ring_reset()
+    stimulus.ring_idle(2)
+    update = stimulus.load_table(table)
+    stimulus.idle(first_copying_cycle(update) - stimulus.cycle)
+    first, inverted = block_data(0), block_data(1)
+    stimulus.firing(FIRST, 8 * ROTATIONS, first)
+    inverted_start = stimulus.firing(INVERTED, 8 * ROTATIONS, inverted)
+    stimulus.firing(FIRST, 8 * 4, lambda line, depth, group: 0)
+    core, ring = stimulus.finish()
+    result = simulate(core, ring)
+
+    # the pair of every address against its block, then every cycle against the sums in port order
+    outputs = expected_pairs(delays, first, inverted, inverted_start, LINES, ROTATIONS)
+    assert len(outputs) == sum(ROTATIONS - line for line in range(LINES))
+    for cycle, (_, line, total, difference) in outputs.items():
+        address = (cycle - inverted_start - line - 7 - 10) // 8 - line
+        assert (total, difference) == block(address)[2], f"line {line} address {address}"
+    compare(result.core, outputs)
+
+    # a rotation belongs to the inverted firing from the line's own start slot on
+    seen = {}
+    for clip in result.clips:
+        assert clip.known
+        firing = int(clip.cycle - clip.group >= inverted_start + clip.line)
+        seen.setdefault((clip.line, clip.address, firing), set()).update(clip.fields)
+    for line in range(LINES):
+        for address in range(ROTATIONS - line):
+            for firing in (0, 1):
+                assert seen.get((line, address, firing), set()) == block(address)[3 + firing], \
+                    f"line {line} address {address} firing {firing}"
+
+
+def test_clipping():
+    check_clipping()
+
+
+def test_clipping_fails_with_the_base_saturation(monkeypatch):
+    monkeypatch.setattr(combiner_model, "clip16", combiner_model.sat16)
+    with pytest.raises(AssertionError):
+        check_clipping()
+
+
+def test_clipping_fails_when_minus_32768_is_no_clip(monkeypatch):
+    original = Line.accumulate
+
+    def accumulate(line, cycle, group, address, value, defined):
+        count = len(line.clip_trace)
+        original(line, cycle, group, address, value, defined)
+        if len(line.clip_trace) > count and -32768 in (line.clip_trace[-1].total, line.clip_trace[-1].difference):
+            line.clip_trace.pop()
+
+    monkeypatch.setattr(Line, "accumulate", accumulate)
+    with pytest.raises(AssertionError):
+        check_clipping()
+
+
+# overflow flag as the ring reads it
+
+def ring_cycle_from(time):
+    # first ring cycle whose closing edge comes at or after time
+    return -(-(time - RING_OFFSET) // RING_PERIOD)
+
+
+def read_flag(stimulus, ring_cycle):
+    # capture, then two shifts; bit 2 shows at ring_out in the cycle after the second shift
+    stimulus.ring_until(ring_cycle)
+    capture = stimulus.ring_op(capture=1)
+    stimulus.ring_shift([0, 0])
+    return capture + 3
+
+
+def flag_data(clips):
+    def data(line, depth, group):
+        return clips.get((line, depth), {}).get(group, 0)
+    return data
+
+
+def overflow_scenario():
+    stimulus = Stimulus(LINES)
+    stimulus.core_reset()
+    stimulus.ring_reset()
+    expected = {}
+
+    # results of exactly +32,767 and -32,767 from samples of depths 5 to 8, then -32,768 from line 2 at
+    # depth 40, which is accumulated four rotations later
+    clips = {(1, 5): {0: 32767}, (3, 6): {0: -32767}, (4, 7): {0: 16384, 1: 16383}, (0, 8): {0: -16384, 1: -16383},
+             (2, 40): {0: -32768}}
+    start = stimulus.firing(FIRST, 8 * 80, flag_data(clips))
+    clip = start + 2 + 8 * 44
+    expected[read_flag(stimulus, ring_cycle_from(CLOCK_PERIOD * 200))] = 0
+    window = ring_cycle_from(CLOCK_PERIOD * (clip - 1))
+    expected[read_flag(stimulus, window)] = None
+    settled = ring_cycle_from(CLOCK_PERIOD * (clip + 7) + 3 * RING_PERIOD)
+    expected[read_flag(stimulus, settled)] = 1
+
+    # core reset alone for 40 cycles: either value at the first ring edge, 0 from the fourth on and in
+    # the first ring cycle after rst_n rises
+    stimulus.run(700 - stimulus.cycle)
+    fall = CLOCK_PERIOD * 699 + 2000
+    stimulus.core_reset(40)
+    rise = CLOCK_PERIOD * 739 + 2000
+    first_edge = ring_cycle_from(fall)
+    expected[read_flag(stimulus, first_edge)] = None
+    expected[read_flag(stimulus, first_edge + 3)] = 0
+    expected[read_flag(stimulus, ring_cycle_from(rise))] = 0
+
+    # a sample in the first cycle after the reset, by the first group of line 0, which clips at depth 4
+    start = stimulus.firing(FIRST, 8 * 80, flag_data({(0, 0): {0: -32768}}))
+    assert start == 742
+    settled = ring_cycle_from(CLOCK_PERIOD * (start + 32 + 7) + 3 * RING_PERIOD)
+    expected[read_flag(stimulus, settled)] = 1
+
+    # ring reset alone: 0 in the first cycle after it, then the kept flag
+    stimulus.ring_idle(1)
+    stimulus.ring_reset()
+    stimulus.ring_idle(2)
+    expected[read_flag(stimulus, stimulus.ring_cycle)] = 0
+    expected[read_flag(stimulus, stimulus.ring_cycle)] = 1
+    stimulus.ring_idle(1)
+    stimulus.run(8 * 8)
+    return stimulus.finish(), expected
+
+
+def check_overflow_flag():
+    (core, ring), expected = overflow_scenario()
+    result = simulate(core, ring)
+    assert [clip.cycle for clip in result.clips] == [360, 774]
+    seen = {cycle: result.ring[cycle - 1] for cycle in expected}
+    assert seen == expected
+
+
+def test_overflow_flag():
+    check_overflow_flag()
+
+
+def test_overflow_flag_fails_when_plus_32767_clips(monkeypatch):
+    monkeypatch.setattr(combiner_model, "clip16", lambda value: max(-32767, min(32766, value)))
+    with pytest.raises(AssertionError):
+        check_overflow_flag()
+
+
+def test_overflow_flag_fails_when_the_ring_reset_keeps_the_synchronizer(monkeypatch):
+    original = combiner_model.Overflow.captured
+
+    def captured(overflow, capture):
+        capture.accepted = max(capture.accepted, 3)
+        return original(overflow, capture)
+
+    monkeypatch.setattr(combiner_model.Overflow, "captured", captured)
+    with pytest.raises(AssertionError):
+        check_overflow_flag()
+
+
+def test_overflow_flag_fails_when_the_core_reset_keeps_the_flag(monkeypatch):
+    original = combiner_model.Overflow.__init__
+
+    def init(overflow, reset_falls, clips, clock_period):
+        original(overflow, reset_falls[:1], clips, clock_period)
+
+    monkeypatch.setattr(combiner_model.Overflow, "__init__", init)
+    with pytest.raises(AssertionError):
+        check_overflow_flag()
+
+
+# flag windows after each reset
+
+CLIP_AFTER_START = 32
+
+
+def clipping_start(stimulus, cycles):
+    # The first group of line 0 carries -32,768 at depth 0, which is accumulated in cycle start + 32.
+    # The start waits until the ring has left its own reset well behind.
+    stimulus.idle(200 - stimulus.cycle)
+    return stimulus.firing(FIRST, cycles, flag_data({(0, 0): {0: -32768}}))
+
+
+def fall_time(cycle):
+    return CLOCK_PERIOD * (cycle - 1) + 2000
+
+
+def ring_release_scenario():
+    stimulus = Stimulus(LINES)
+    stimulus.core_reset()
+    stimulus.ring_reset()
+    clip = clipping_start(stimulus, 8 * 80) + CLIP_AFTER_START
+    expected = {read_flag(stimulus, ring_cycle_from(CLOCK_PERIOD * (clip + 7) + 3 * RING_PERIOD)): 1}
+
+    # the two release edges, one accepted edge, then a capture at the second accepted edge
+    stimulus.ring_idle(1)
+    stimulus.ring_reset()
+    stimulus.ring_idle(3)
+    expected[read_flag(stimulus, stimulus.ring_cycle)] = 0
+    expected[read_flag(stimulus, stimulus.ring_cycle)] = 1
+    stimulus.ring_idle(1)
+    return stimulus.finish(), expected
+
+
+def check_ring_release():
+    (core, ring), expected = ring_release_scenario()
+    result = simulate(core, ring)
+    assert {cycle: result.ring[cycle - 1] for cycle in expected} == expected
+
+
+def test_second_accepted_edge_after_a_ring_reset_reads_0():
+    check_ring_release()
+
+
+def test_second_accepted_edge_fails_when_only_the_first_reads_0(monkeypatch):
+    monkeypatch.setattr(combiner_model, "RELEASE_EDGES", 1)
+    with pytest.raises(AssertionError):
+        check_ring_release()
+
+
+def core_fall_scenario(delay, edge):
+    # a clip in port cycle c, rst_n falling in cycle c + delay, and a capture at that fall's ring edge
+    stimulus = Stimulus(LINES)
+    stimulus.core_reset()
+    stimulus.ring_reset()
+    clip = clipping_start(stimulus, CLIP_AFTER_START + delay) + CLIP_AFTER_START
+    fall = fall_time(stimulus.cycle)
+    stimulus.core_reset(40)
+    capture = read_flag(stimulus, ring_cycle_from(fall) + edge - 1)
+    stimulus.ring_idle(1)
+    stimulus.run(8 * 8)
+    core, ring = stimulus.finish()
+    result = simulate(core, ring)
+    assert [each.cycle for each in result.clips] == [clip]
+    return result.ring[capture - 1]
+
+
+# The flag is set at the end of cycle c + 6, so a fall in cycle c + 7 finds it at 1 and a fall in
+# cycle c + 6 stops the clip in the write stage. The first synchronizer flop can still take a 1 at
+# the first edge after the fall, which the third edge captures.
+FALL_CASES = [
+    (7, 1, None), (7, 2, None), (7, 3, None), (7, 4, 0),
+    (40, 3, None), (40, 4, 0),
+    (6, 1, 0), (6, 2, 0), (6, 3, 0),
+    (2, 1, 0), (2, 2, 0),
+]
+
+
+@pytest.mark.parametrize("delay, edge, value", FALL_CASES)
+def test_edges_after_a_core_reset(delay, edge, value):
+    assert core_fall_scenario(delay, edge) == value
+
+
+def test_third_edge_fails_when_it_reads_0(monkeypatch):
+    monkeypatch.setattr(combiner_model, "FALL_EDGES", 2)
+    with pytest.raises(AssertionError):
+        test_edges_after_a_core_reset(40, 3, None)
+
+
+def test_edges_after_a_reset_fail_when_a_clip_before_the_fall_counts(monkeypatch):
+    # the bit that a capture could read at the fall, rather than the core flag
+    monkeypatch.setattr(combiner_model, "FLAG_CYCLES", 1)
+    with pytest.raises(AssertionError):
+        test_edges_after_a_core_reset(6, 1, 0)
+
+
+def chained_fall_scenario():
+    # rst_n low for one cycle with the flag set, then low again three cycles later, both falls before
+    # one ring edge
+    stimulus = Stimulus(LINES)
+    stimulus.core_reset()
+    stimulus.ring_reset()
+    clip = clipping_start(stimulus, 8 * 10) + CLIP_AFTER_START
+    while ring_cycle_from(fall_time(stimulus.cycle)) != ring_cycle_from(fall_time(stimulus.cycle + 3)):
+        stimulus.run(1)
+    earlier = fall_time(stimulus.cycle)
+    stimulus.core_reset(1, release=False)
+    stimulus.idle(2)
+    later = fall_time(stimulus.cycle)
+    stimulus.core_reset(40)
+    edge = ring_cycle_from(later)
+    capture = read_flag(stimulus, edge)
+    stimulus.ring_idle(1)
+    core, ring = stimulus.finish()
+    result = simulate(core, ring)
+    assert CLOCK_PERIOD * (clip + 7) < earlier
+    assert result.overflow.falls[-2:] == [earlier, later]
+    return result.ring[capture - 1]
+
+
+def test_a_second_fall_keeps_the_window_of_the_first():
+    # the capture reads the first flop as it sampled the set flag before both falls
+    assert chained_fall_scenario() is None
+
+
+def test_a_second_fall_fails_when_only_the_last_fall_counts(monkeypatch):
+    original = combiner_model.Overflow.flag_at_fall
+
+    def flag_at_fall(overflow, index):
+        return 0 if index < len(overflow.falls) - 1 else original(overflow, index)
+
+    monkeypatch.setattr(combiner_model.Overflow, "flag_at_fall", flag_at_fall)
+    with pytest.raises(AssertionError):
+        test_a_second_fall_keeps_the_window_of_the_first()
+
+
+def test_unknown_bank_contents_read_either_value():
+    # a clip of unknown outcome leaves either value until a known clip has passed its window
+    unknown = combiner_model.Clip(100, 0, 0, 0, 0, 0, False)
+    known = combiner_model.Clip(300, 0, 0, 0, 40000, 0, True)
+    overflow = combiner_model.Overflow([2000], [unknown, known])
+    assert overflow.value(CLOCK_PERIOD * 99 - 1) == 0
+    assert overflow.value(CLOCK_PERIOD * 99) is None
+    assert overflow.value(CLOCK_PERIOD * 307 + 3 * RING_PERIOD - 1) is None
+    assert overflow.value(CLOCK_PERIOD * 307 + 3 * RING_PERIOD) == 1
diff -ruN a/tests/model/test_model_ports.py b/tests/model/test_model_ports.py
--- a/tests/model/test_model_ports.py	2026-12-23 06:55:35.772801586 +0000
+++ b/tests/model/test_model_ports.py	2026-12-23 06:55:35.775365267 +0000
@@ -99,9 +99,9 @@
         check_every_address_once()
 
 
-# saturation
+# full-scale inputs
 
-def saturating(values):
+def full_scale(values):
     def data(line, depth, group):
         if group == 7:
             return 0
@@ -123,29 +123,29 @@
 ]
 
 
-def check_saturation():
+def check_full_scale():
     delays = [[line] * 8 for line in range(LINES)]
     table = make_table(LINES, delays, [7] * LINES)
     stimulus = loaded(table)
     rotations = 64
-    first = saturating(FIRST_BLOCKS)
-    inverted = saturating(INVERTED_BLOCKS)
+    first = full_scale(FIRST_BLOCKS)
+    inverted = full_scale(INVERTED_BLOCKS)
     start = pair(stimulus, rotations, first, inverted)
     core, ring = close(stimulus)
     expected = expected_pairs(delays, first, inverted, start, LINES, rotations)
     pairs = {out[2:] for out in expected.values()}
-    assert (32767, -32768) in pairs and (-32768, 32767) in pairs
+    assert (32767, -32767) in pairs and (-32767, 32767) in pairs
     compare(simulate(core, ring).core, expected)
 
 
-def test_saturation():
-    check_saturation()
+def test_full_scale():
+    check_full_scale()
 
 
-def test_saturation_fails_when_sums_wrap(monkeypatch):
-    monkeypatch.setattr(combiner_model, "sat16", lambda value: combiner_model.signed(value, 16))
+def test_full_scale_fails_when_sums_wrap(monkeypatch):
+    monkeypatch.setattr(combiner_model, "clip16", lambda value: combiner_model.signed(value, 16))
     with pytest.raises(AssertionError):
-        check_saturation()
+        check_full_scale()
 
 
 # dropped sample of the first group
diff -ruN a/tests/model/test_model_vectors.py b/tests/model/test_model_vectors.py
--- a/tests/model/test_model_vectors.py	2026-12-23 06:55:35.784531302 +0000
+++ b/tests/model/test_model_vectors.py	2026-12-23 06:55:35.787137352 +0000
@@ -72,7 +72,7 @@
     assert valid > 0
 
     ring_lines = (tmp_path / "out" / "pair.ring").read_text().splitlines()
-    assert [line.split(" ")[5] for line in ring_lines] == [f"{value:x}" for value in result.ring]
+    assert [line.split(" ")[5] for line in ring_lines] == ["x" if value is None else f"{value:x}" for value in result.ring]
     assert (tmp_path / "out" / "pair.info").read_text() == (
         f"cycles {len(core)}\nring_cycles {len(ring)}\nsteady_first 100\nsteady_cycles 50\n")
     lag_lines = (tmp_path / "out" / "pair.lag").read_text().splitlines()
