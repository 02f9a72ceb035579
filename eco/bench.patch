diff -ruN a/tb/combiner_tb.sv b/tb/combiner_tb.sv
--- a/tb/combiner_tb.sv	2026-12-23 06:55:35.480794998 +0000
+++ b/tb/combiner_tb.sv	2026-12-23 06:55:35.483245727 +0000
@@ -75,7 +75,7 @@
   );
 
   string test = "";
-  string folder = "build/vectors";
+  string folder = "build/eco/vectors";
   real period_ns = DefaultPeriodNs;
   longint core_period = 0;
   longint core_high = 0;
@@ -89,6 +89,8 @@
   int reset_pulse = 0;
   int scan_first = 0;
   int scan_cycles = 0;
+  int unread_captures = 0;
+  int wanted_flag_reads [3] = '{default: -1};
   bit setup_done = 1'b0;
   longint end_time = 0;
 
@@ -98,12 +100,18 @@
   int ring_checked = 0;
   int pairs = 0;
   int steady_pairs = 0;
+  int captures = 0;
+  int flag_reads [3] = '{default: 0};
+  int flag_unread = 0;
 
   int expected_core [4] = '{default: 0};
   int expected_ring = 0;
   int since_release = 0;
   int release_cycles = ReleaseCycles;
   int last_reset = 0;
+  int ring_since_release = 0;
+  int status_shifts = -1;
+  bit status_shown = 1'b0;
   int group_zero [Lines] = '{default: -1};
   int next_group_zero [Lines] = '{default: -1};
   logic [Lines-1:0] group_seven [16] = '{default: '0};
@@ -242,6 +250,10 @@
         "reset_pulse": reset_pulse = value;
         "scan_en_first": scan_first = value;
         "scan_en_cycles": scan_cycles = value;
+        "unread_captures": unread_captures = value;
+        "overflow_zero_reads": wanted_flag_reads[0] = value;
+        "overflow_one_reads": wanted_flag_reads[1] = value;
+        "overflow_either_reads": wanted_flag_reads[2] = value;
         default: ;
       endcase
     end
@@ -419,8 +431,10 @@
       ring_checked++;
       if (expected_ring >= 0 && ring_out !== expected_ring[0])
         mismatch("ring", cycle, "ring_out", $isunknown(ring_out) ? -1 : int'(ring_out), expected_ring);
+      track_status();
     end
     check_tail(ring_file, path, ring_cycles);
+    if (status_shifts >= 0 || status_shown) flag_unread++;
 
     // past the file the ring rests, out of reset
     #(RingOffset + RingPeriod * ring_cycles + ApplyDelay - $time);
@@ -431,6 +445,35 @@
     ring_in = 1'b0;
   endtask
 
+  // Bit 2 of a capture (the overflow flag) reaches ring_out after two shifts and is compared in the
+  // next cycle, unless that cycle resets the ring. Each read is counted by its expected value.
+  function automatic void track_status();
+    if (status_shown) begin
+      if (!ring_rst_n) flag_unread++;
+      else flag_reads[expected_ring < 0 ? 2 : expected_ring]++;
+    end
+    status_shown = 1'b0;
+    if (!ring_rst_n) begin
+      ring_since_release = 0;
+      if (status_shifts >= 0) flag_unread++;
+      status_shifts = -1;
+      return;
+    end
+    if (ring_since_release <= ReleaseCycles) ring_since_release++;
+    if (ring_since_release <= ReleaseCycles) return;
+    if (ring_capture) begin
+      captures++;
+      if (status_shifts >= 0) flag_unread++;
+      status_shifts = 0;
+    end else if (ring_shift && status_shifts >= 0) begin
+      status_shifts++;
+      if (status_shifts == 2) begin
+        status_shifts = -1;
+        status_shown = 1'b1;
+      end
+    end
+  endfunction
+
   // the period that a vector folder states it was made for
   function automatic bit read_period(input string path);
     int file;
@@ -503,6 +546,16 @@
              test, core_checked, ring_checked, mismatches, pairs);
     if (mismatches > ShownErrors) $display("(only the first %0d mismatches are shown)", ShownErrors);
     if (core_checked != cycles || ring_checked != ring_cycles) problem("the run ended before the end of its vectors");
+    $display("%s: overflow flag read after %0d of %0d captures, %0d as 0, %0d as 1, %0d either", test,
+             flag_reads[0] + flag_reads[1] + flag_reads[2], captures, flag_reads[0], flag_reads[1], flag_reads[2]);
+    if (flag_unread != unread_captures)
+      problem($sformatf("%0d captures are overwritten or reset before their flag reaches ring_out, the vectors give %0d",
+                        flag_unread, unread_captures));
+    if (wanted_flag_reads[0] >= 0 && (flag_reads[0] != wanted_flag_reads[0] || flag_reads[1] != wanted_flag_reads[1]
+                                      || flag_reads[2] != wanted_flag_reads[2]))
+      problem($sformatf("the flag reads %0d, %0d and %0d times as 0, 1 and either, the scenario wants %0d, %0d and %0d",
+                        flag_reads[0], flag_reads[1], flag_reads[2],
+                        wanted_flag_reads[0], wanted_flag_reads[1], wanted_flag_reads[2]));
     $display("FIGURE cycles %0d", cycles);
     if (test == "workload" && steady_cycles > 0) begin
       // the full rate of every line at the applied period, rounded down to 0.01 MS/s
diff -ruN a/tests/cases/clipping.py b/tests/cases/clipping.py
--- a/tests/cases/clipping.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/clipping.py	2026-12-23 06:55:35.492298840 +0000
@@ -0,0 +1,267 @@
+import sys
+from collections import Counter
+
+from stimulus.scenario import TAIL_CYCLES, Scenario, output_folder
+from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients
+from stimulus.timing import RING_PERIOD_PS, core_cycle_of_ring_edge, core_edge, ring_edge
+
+FIRST_ROTATIONS = 72
+INVERTED_ROTATIONS = 64
+CASE_ROTATIONS = 6
+# y is the sample four rotations back, so the sample of depth m reaches address m + 4 - d
+FILTER_AGE = 4
+# addresses below this one stay small, so that the flag reads 0 in mid-traffic first
+FIRST_BLOCK_ADDRESS = 24
+# the flag is set at the end of port cycle c + 6 and read 3 ring periods after cycle c + 7
+FLAG_CYCLES = 7
+FLAG_RING_EDGES = 3
+# the first three ring edges after rst_n falls may still pass the flag from before the fall
+FALL_EDGES = 3
+CORE_RESET_CYCLES = 4
+LONG_RESET_CYCLES = 40
+EQUAL_DELAYS = [0, 5, 9, 14, 3, 11]
+REFERENCE = 7
+
+# First-firing groups 0 to 6 and inverted groups 0 to 7 of one address. Group 7 is the reference and
+# stays 0 in the first firing, so every correlation is 0 and every lag stays 0.
+BLOCKS = [
+    ([-16384, -16384], []),
+    ([32767, 1], []),
+    ([-32767, -2], []),
+    ([32767] * 7, []),
+    ([-32768] * 7, []),
+    ([-32768], []),
+    ([16384, 16383], []),
+    ([-16384, -16383], []),
+    ([], [-32768]),
+    ([30000], [5000]),
+    ([30000], [-5000]),
+    ([-30000], [-5000]),
+    ([-30000], [5000]),
+    ([-30000], [-2768]),
+    ([-30000], [2768]),
+    ([32767] * 7, [32767] * 7),
+    ([30000], [2767]),
+    ([-30000], [-2767]),
+    ([32767, 100, -200], []),
+    ([-32768, -100, 300], []),
+    ([-32768, 0, 0, 0, 0, 0, 32767], [-32768]),
+    # An exact -32,768 from two other operands in the last accumulate of the address. Any later
+    # accumulate would clip a stored -32,768 as an operand, and hide a design that tests only the
+    # operands against it.
+    ([-30000], [0] * 7 + [-2768]),
+    ([-30000], [0] * 7 + [2768]),
+]
+
+
+class Blocks:
+    def __init__(self, table, column):
+        self.table = table
+        self.column = column
+
+    def sample(self, line, group, depth):
+        address = depth + FILTER_AGE - self.table.delays[line][group]
+        if address < FIRST_BLOCK_ADDRESS:
+            return 0, 1
+        values = BLOCKS[(address + 7 * line) % len(BLOCKS)][self.column]
+        return (values[group] if group < len(values) else 0), 1
+
+
+class Chosen:
+    # given samples of (line, group, depth), 0 elsewhere
+    def __init__(self, samples):
+        self.samples = samples
+
+    def sample(self, line, group, depth):
+        return self.samples.get((line, group, depth), 0), 1
+
+
+def port_cycle(start, line, group, depth):
+    return start + line + group + 8 * depth
+
+
+def accumulate_cycle(start, line, group, sample_depth):
+    # the port cycle of the accumulate that adds the sample of that depth
+    return port_cycle(start, line, group, sample_depth + FILTER_AGE)
+
+
+def first_clip_group(first_values):
+    # the group whose first-firing accumulate first leaves -32,767 to +32,767, or None
+    total = 0
+    for group, value in enumerate(first_values):
+        total = value if group == 0 else max(-32767, min(32767, total)) + value
+        if not -32767 <= total <= 32767:
+            return group
+    return None
+
+
+def ring_cycle_from(time):
+    # first ring cycle whose closing edge comes at or after time
+    return -(-(time - ring_edge(0)) // RING_PERIOD_PS)
+
+
+def settled(clip):
+    return ring_cycle_from(core_edge(clip + FLAG_CYCLES) + FLAG_RING_EDGES * RING_PERIOD_PS)
+
+
+def before(clip):
+    # last ring cycle whose edge comes before the port cycle of the clip
+    return ring_cycle_from(core_edge(clip - 1)) - 1
+
+
+def core_cycle_after(ring_cycle):
+    return core_cycle_of_ring_edge(ring_cycle)
+
+
+def fall_edge(fall_cycle, number):
+    # ring edge number 1, 2, ... after the reset pin falls in core cycle fall_cycle
+    return ring_cycle_from(core_edge(fall_cycle - 1) + 2000) + number - 1
+
+
+def cleared(fall_cycle):
+    return fall_edge(fall_cycle, FALL_EDGES + 1)
+
+
+class Flag:
+    # each read captures the status and shifts bit 2 out to ring_out
+    def __init__(self, ring):
+        self.ring = ring
+        self.expected = Counter()
+
+    def read(self, ring_cycle, value, latest=None):
+        if ring_cycle <= self.ring.cycle or (latest is not None and ring_cycle > latest):
+            raise SystemExit(f"clipping: no room for a capture in ring cycle {ring_cycle}")
+        self.ring.idle_until(ring_cycle)
+        self.ring.step(capture=1)
+        self.ring.shift_in([0, 0])
+        self.expected[value] += 1
+
+
+def one_field_case(scenario, flag, line, field, high):
+    # A result of exactly +32,767 or -32,767 in the first firing, then one step past it in a single field.
+    # The first group of the zero table is group 0, which is also the reference, so the inverted sample
+    # goes on group 1.
+    core = scenario.core
+    sign = 1 if high else -1
+    reset = core.length + 1
+    start = core.reset(reset, CORE_RESET_CYCLES)
+    first = Chosen({(line, 0, 0): sign * 30000, (line, 1, 0): sign * 2767})
+    step = sign if field == "sum" else -sign
+    inverted = Chosen({(line, 1, 0): step})
+    inverted_start = start + 8 * CASE_ROTATIONS
+    core.start(start, False, first)
+    core.start(inverted_start, True, inverted)
+    clip = accumulate_cycle(inverted_start, line, 1, 0)
+
+    # a first firing of zeros ends the pair, so that no address is emitted that this pair did not write
+    core.start(inverted_start + 8 * CASE_ROTATIONS, False, Chosen({}))
+    core.extend(inverted_start + 8 * CASE_ROTATIONS + TAIL_CYCLES)
+
+    flag.read(max(cleared(reset), settled(accumulate_cycle(start, line, 1, 0))), 0, latest=before(clip))
+    flag.read(settled(clip), 1)
+    core.extend(core_cycle_after(scenario.ring.cycle + 1))
+
+
+def main():
+    folder = output_folder("symmetric clipping in both fields and the sticky overflow flag")
+    scenario = Scenario("clipping", seed=12)
+    core, ring = scenario.core, scenario.ring
+    flag = Flag(ring)
+    table = Table(fractional_delay_coefficients(), [REFERENCE] * LINES, [[delay] * GROUPS for delay in EQUAL_DELAYS])
+    start = scenario.preamble(table)
+
+    # clipping at both ends of both fields, read in mid-traffic before and after the first clip
+    first = Blocks(table, 0)
+    inverted = Blocks(table, 1)
+    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
+    first_clip = None
+    for line in range(LINES):
+        for address in range(FIRST_BLOCK_ADDRESS, FIRST_ROTATIONS):
+            group = first_clip_group(BLOCKS[(address + 7 * line) % len(BLOCKS)][0])
+            if group is not None:
+                cycle = accumulate_cycle(start, line, group, address - FILTER_AGE + EQUAL_DELAYS[line])
+                first_clip = cycle if first_clip is None else min(first_clip, cycle)
+                break
+    flag.read(before(first_clip) - 4, 0)
+    flag.read(settled(first_clip), 1)
+    flag.read(ring_cycle_from(core_edge(end - 8 * INVERTED_ROTATIONS + 100)), 1)
+    core.extend(max(core.length, end + TAIL_CYCLES))
+
+    # each line and each field alone, the flag cleared by a core reset before each
+    for line in range(LINES):
+        for index, field in enumerate(("sum", "difference")):
+            one_field_case(scenario, flag, line, field, high=(line + index) % 2 == 0)
+
+    # A long core reset in mid-traffic with the flag set: either value at the first ring edge, 0 from
+    # the fourth edge on and in the first ring cycle after rst_n rises. The first sample after the
+    # reset is a first-group -32,768, which clips when it is accumulated four rotations later.
+    start = core.length + 1
+    core.start(start, False, Chosen({}))
+    reset = start + 50
+    first_after = core.reset(reset, LONG_RESET_CYCLES)
+    flag.read(fall_edge(reset, 1), None)
+    flag.read(cleared(reset), 0)
+    flag.read(ring_cycle_from(core_edge(first_after - 3) + 2000), 0)
+    start = first_after
+    first = Chosen({(0, 0, 0): -32768, (3, 5, 2): 20000, (3, 6, 2): 12767})
+    inverted = Chosen({(3, 2, 1): -32768})
+    end = scenario.pair(start, CASE_ROTATIONS, CASE_ROTATIONS, first, inverted)
+    clip = accumulate_cycle(start, 0, 0, 0)
+    flag.read(settled(clip), 1)
+
+    # ring reset alone in mid-traffic with the flag set: 0 in the first ring cycle after it, then the
+    # kept flag
+    start = end
+    core.start(start, False, Chosen({}))
+    core.extend(start + 8 * 40)
+    ring.idle_until_core(start + 40)
+    accepted = ring.reset()
+    flag.read(accepted, 0)
+    flag.read(accepted + 3, 1)
+
+    # the second accepted edge after a ring reset still captures the synchronizer's reset value
+    ring.idle(1)
+    accepted = ring.reset()
+    flag.read(accepted + 1, 0)
+    flag.read(accepted + 4, 1)
+    if core_cycle_after(ring.cycle) > start + 8 * 40:
+        raise SystemExit("clipping: the ring resets do not fall in mid-traffic")
+
+    # a clip while the ring is in reset, after a core reset has cleared the flag
+    reset = core_cycle_after(ring.cycle + 1)
+    start = core.reset(reset, CORE_RESET_CYCLES)
+    flag.read(cleared(reset), 0)
+    ring.idle(1)
+    ring_reset_start = ring.cycle + 1
+    first = Chosen({(4, 3, 0): -20000, (4, 4, 0): -12768})
+    core.start(start, False, first)
+    clip = accumulate_cycle(start, 4, 4, 0)
+    core.extend(start + 8 * 40)
+    accepted = ring.reset(cycles=8)
+    if ring_edge(ring_reset_start) > core_edge(clip - 1) or ring_edge(accepted) < core_edge(clip + 20):
+        raise SystemExit("clipping: the clip does not fall inside the ring reset")
+    flag.read(accepted, 0)
+    flag.read(accepted + 3, 1)
+
+    # With the flag set when rst_n falls, the third ring edge may still read it. A clip whose sample
+    # is at the ports in cycle c never sets the flag when rst_n falls in cycle c + 6, because the
+    # reset reaches the write stage first, so the edges after that fall read 0.
+    reset = core_cycle_after(ring.cycle + 1)
+    start = core.reset(reset, CORE_RESET_CYCLES)
+    flag.read(fall_edge(reset, FALL_EDGES), None)
+    core.start(start, False, Chosen({(2, 0, 0): -32768}))
+    clip = accumulate_cycle(start, 2, 0, 0)
+    reset = clip + FLAG_CYCLES - 1
+    core.reset(reset, CORE_RESET_CYCLES)
+    flag.read(fall_edge(reset, 2), 0)
+    core.extend(core_cycle_after(ring.cycle + 1))
+    ring.idle(1)
+
+    scenario.info["overflow_zero_reads"] = flag.expected[0]
+    scenario.info["overflow_one_reads"] = flag.expected[1]
+    scenario.info["overflow_either_reads"] = flag.expected[None]
+    scenario.write(folder)
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/cases/core_reset.py b/tests/cases/core_reset.py
--- a/tests/cases/core_reset.py	2026-12-23 06:55:35.503409096 +0000
+++ b/tests/cases/core_reset.py	2026-12-23 06:55:35.506315629 +0000
@@ -64,6 +64,7 @@
     ring.idle_until_core(start + HANDSHAKE_CYCLES)
     ring.step(capture=1)
     update = ring.update()
+    ring.shift_in([0, 0])
     start = end
     scenario.check_update(update, copied, start)
     first, _ = quiet_firings(scenario.random, next_table)
diff -ruN a/tests/cases/make_vectors.sh b/tests/cases/make_vectors.sh
--- a/tests/cases/make_vectors.sh	2026-12-23 06:55:35.515898525 +0000
+++ b/tests/cases/make_vectors.sh	2026-12-23 06:55:35.518405589 +0000
@@ -3,9 +3,9 @@
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
 period=${1:-9009}
-vectors=$root/build/vectors/$period
+vectors=${2:-$root/build/vectors}/$period
 stimulus=$vectors/stimulus
-runs="workload accumulate lag_tracking lag_toggle back_to_back ring_update core_reset ring_reset drops delays starts still_lines copy_spacing scan_mode cut_inverted"
+runs="workload accumulate lag_tracking lag_toggle back_to_back ring_update core_reset ring_reset drops delays starts still_lines copy_spacing scan_mode cut_inverted clipping"
 python=${PYTHON:-python3}
 
 mkdir -p "$stimulus"
diff -ruN a/tests/cases/ring_update.py b/tests/cases/ring_update.py
--- a/tests/cases/ring_update.py	2026-12-23 06:55:35.527615847 +0000
+++ b/tests/cases/ring_update.py	2026-12-23 06:55:35.530113805 +0000
@@ -50,13 +50,15 @@
     end = observe(scenario, start, table)
     copied = start
 
-    # updates 3, 2, 1 and 0 core cycles before the start that should copy them
+    # Updates 3, 2, 1 and 0 core cycles before the start that should copy them. Two bits of the next
+    # slice follow the update that captures, so that bit 2 of that capture reaches ring_out.
     pending = None
+    early_bits = 0
     for lead in LEADS:
         inverted_start = end - 8 * INVERTED_ROTATIONS
         ring.idle_until_core(start + HANDSHAKE_CYCLES)
         ring.step(capture=1)
-        ring.shift_in(random_slice(scenario.random, SMALL))
+        ring.shift_in(upcoming[early_bits:] if early_bits else random_slice(scenario.random, SMALL))
         update = ring.cycle + 1
         while True:
             candidate = core_cycle_of_ring_edge(update) + lead
@@ -69,6 +71,11 @@
         copies = scenario.copy_start_after(update, margin=0) <= candidate
         scenario.expect(copies == (lead > 0), f"the start in cycle {candidate}, {lead} cycles after the update in "
                         f"ring cycle {update}, {'copies' if copies else 'does not copy'} it")
+        early_bits = 0
+        if lead == 2:
+            upcoming = random_slice(scenario.random, SMALL)
+            early_bits = 2
+            ring.shift_in(upcoming[:early_bits])
         start = candidate
         if lead > 0:
             copied = start
diff -ruN a/tests/cases/starts.py b/tests/cases/starts.py
--- a/tests/cases/starts.py	2026-12-23 06:55:35.539475005 +0000
+++ b/tests/cases/starts.py	2026-12-23 06:55:35.542047382 +0000
@@ -72,6 +72,7 @@
         ring.step(capture=1)
     scenario.expect(ring.cycle >= update_taken_from(start),
                     f"the captures end in ring cycle {ring.cycle}, before update_pending falls")
+    ring.shift_in([0, 0])
     scenario.write(folder)
 
 
diff -ruN a/tests/cases/stimulus/ring.py b/tests/cases/stimulus/ring.py
--- a/tests/cases/stimulus/ring.py	2026-12-23 06:55:35.550862260 +0000
+++ b/tests/cases/stimulus/ring.py	2026-12-23 06:55:35.553132772 +0000
@@ -11,6 +11,10 @@
         self.stage = [None] * RING_LENGTH
         self.update_stage = None
         self.since_release = 0
+        # bit 2 of a capture shows at ring_out after two shifts, and is read unless the ring is reset
+        self.status_shifts = None
+        self.status_shown = False
+        self.unread_captures = 0
 
     @property
     def cycle(self):
@@ -19,8 +23,14 @@
     def step(self, rst_n=1, shift=0, capture=0, update=0, data=0, ignored=False):
         self.rows.append((rst_n, shift, capture, update, data))
         self.since_release = 0 if not rst_n else min(self.since_release + 1, RELEASE_CYCLES + 1)
+        if self.status_shown and not rst_n:
+            self.unread_captures += 1
+        self.status_shown = False
         if not rst_n:
             self.stage = [0] * RING_LENGTH
+            if self.status_shifts is not None:
+                self.unread_captures += 1
+            self.status_shifts = None
             return self.cycle
         if self.since_release <= RELEASE_CYCLES:
             return self.cycle
@@ -28,10 +38,22 @@
             self.update_stage = Table.from_table_bits(self.stage[STATUS_BITS:])
         if capture:
             self.stage[:STATUS_BITS] = [None] * STATUS_BITS
+            if self.status_shifts is not None:
+                self.unread_captures += 1
+            self.status_shifts = 0
         elif shift:
             self.stage = self.stage[1:] + [data]
+            if self.status_shifts is not None:
+                self.status_shifts += 1
+                if self.status_shifts == 2:
+                    self.status_shifts = None
+                    self.status_shown = True
         return self.cycle
 
+    def unread(self):
+        # captures whose bit 2 never reaches ring_out in a compared cycle
+        return self.unread_captures + int(self.status_shifts is not None or self.status_shown)
+
     def idle(self, cycles):
         for _ in range(cycles):
             self.step()
diff -ruN a/tests/cases/stimulus/scenario.py b/tests/cases/stimulus/scenario.py
--- a/tests/cases/stimulus/scenario.py	2026-12-23 06:55:35.561965452 +0000
+++ b/tests/cases/stimulus/scenario.py	2026-12-23 06:55:35.564385865 +0000
@@ -94,8 +94,9 @@
             for row in self.ring.rows:
                 ring.write(" ".join(f"{field:x}" for field in row) + "\n")
         # the model adds cycles and ring_cycles
+        info = dict(self.info, unread_captures=self.ring.unread())
         with open(folder / f"{self.name}.info.in", "w") as text:
-            for key, value in self.info.items():
+            for key, value in info.items():
                 text.write(f"{key} {value}\n")
 
 
