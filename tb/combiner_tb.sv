module combiner_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam real DefaultPeriodNs = 9.009;
  localparam longint RingPeriod = 40040;
  localparam longint RingHigh = 20020;
  localparam longint RingOffset = 500;
  localparam longint ApplyDelay = 2000;
  localparam longint CompareLead = 1000;
  localparam int Lines = 6;
  localparam int OutputLatency = 10;
  localparam int ReleaseCycles = 2;
  // a reset pulse falls with the inputs of its cycle and rises this much later
  localparam longint PulseWidth = 1500;
  localparam int ShownErrors = 10;
  localparam int CoreFields = 16;
  localparam int RingFields = 6;
  localparam int LongestRun = 4_000_000;
  localparam int Depths = 2048;
  localparam int Window = 16;
  localparam int LargestDelay = 127;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] grp_sum [8] = '{default: 16'h0000};
  logic [7:0] grp_valid = 8'h00;
  logic grp_start = 1'b0;
  logic grp_inverted = 1'b0;
  wire [15:0] out_sum;
  wire [15:0] out_diff;
  wire [2:0] out_line;
  wire out_valid;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  combiner dut (
    .clk(clk),
    .rst_n(rst_n),
    .grp_sum_0(grp_sum[0]),
    .grp_sum_1(grp_sum[1]),
    .grp_sum_2(grp_sum[2]),
    .grp_sum_3(grp_sum[3]),
    .grp_sum_4(grp_sum[4]),
    .grp_sum_5(grp_sum[5]),
    .grp_sum_6(grp_sum[6]),
    .grp_sum_7(grp_sum[7]),
    .grp_valid(grp_valid),
    .grp_start(grp_start),
    .grp_inverted(grp_inverted),
    .out_sum(out_sum),
    .out_diff(out_diff),
    .out_line(out_line),
    .out_valid(out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test = "";
  string folder = "build/vectors";
  real period_ns = DefaultPeriodNs;
  longint core_period = 0;
  longint core_high = 0;
  int core_file = 0;
  int ring_file = 0;
  int cycles = 0;
  int ring_cycles = 0;
  int steady_first = 0;
  int steady_cycles = 0;
  int test_mode = 0;
  int reset_pulse = 0;
  int scan_first = 0;
  int scan_cycles = 0;
  bit setup_done = 1'b0;
  longint end_time = 0;

  int problems = 0;
  int mismatches = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int pairs = 0;
  int steady_pairs = 0;

  int expected_core [4] = '{default: 0};
  int expected_ring = 0;
  int since_release = 0;
  int release_cycles = ReleaseCycles;
  int last_reset = 0;
  int group_zero [Lines] = '{default: -1};
  int next_group_zero [Lines] = '{default: -1};
  logic [Lines-1:0] group_seven [16] = '{default: '0};

  // still lines of a run with one firing pair, by their equal delay
  int still_delay [Lines] = '{default: -1};
  int still_pairs [Lines] = '{default: 0};
  bit still_residue [Lines][Depths / Window + LargestDelay / Window + 1];

  // clocks
  initial begin
    wait (core_period > 0);
    for (longint edge_index = 1; ; edge_index++) begin
      #(core_period * edge_index - $time);
      clk = 1'b1;
      #(core_high);
      clk = 1'b0;
    end
  end

  initial begin
    for (longint edge_index = 1; ; edge_index++) begin
      #(RingOffset + RingPeriod * edge_index - $time);
      ring_clk = 1'b1;
      #(RingHigh);
      ring_clk = 1'b0;
    end
  end

  function automatic void problem(input string text);
    problems++;
    if (problems <= ShownErrors) $display("error: %s", text);
  endfunction

  function automatic void mismatch(input string where, input int number, input string port, input int seen, input int wanted);
    mismatches++;
    if (mismatches <= ShownErrors)
      $display("mismatch in %s cycle %0d: %s is %s, expected %0h", where, number, port,
               seen < 0 ? "x" : $sformatf("%0h", seen), wanted);
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  function automatic void split(input string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int index = 0; index <= text.len(); index++) begin
      byte character = index < text.len() ? text.getc(index) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
  endfunction

  // a field given as x is not compared and reads as -1
  function automatic bit hex_fields(input string text, input int count, ref int fields[$]);
    string words[$];
    split(text, words);
    fields.delete();
    if (words.size() == 1 && words[0].len() == count) begin
      string packed_word = words[0];
      words.delete();
      for (int index = 0; index < packed_word.len(); index++) words.push_back(string'(packed_word.getc(index)));
    end
    if (words.size() != count) return 1'b0;
    foreach (words[index]) begin
      int value = 0;
      bit unknown = 1'b0;
      for (int position = 0; position < words[index].len(); position++) begin
        byte character = words[index].getc(position);
        if (character == "x" || character == "X") unknown = 1'b1;
        else if (hex_digit(character) < 0) return 1'b0;
        else value = value * 16 + hex_digit(character);
      end
      if (words[index].len() == 0 || words[index].len() > 4) return 1'b0;
      fields.push_back(unknown ? -1 : value);
    end
    return 1'b1;
  endfunction

  function automatic bit decimal(input string word, output int value);
    value = 0;
    if (word.len() == 0 || word.len() > 9) return 1'b0;
    for (int index = 0; index < word.len(); index++) begin
      byte character = word.getc(index);
      if (character < "0" || character > "9") return 1'b0;
      value = value * 10 + (character - "0");
    end
    return 1'b1;
  endfunction

  // still_line_L gives the delay of every group of line L, which is still
  function automatic bit still_line(input string key, input int delay);
    string prefix = "still_line_";
    int line;
    if (key.len() < prefix.len() || key.substr(0, prefix.len() - 1) != prefix) return 1'b1;
    if (!decimal(key.substr(prefix.len(), key.len() - 1), line) || line >= Lines || delay > LargestDelay) return 1'b0;
    still_delay[line] = delay;
    return 1'b1;
  endfunction

  function automatic bit read_info(input string path);
    int file;
    string text;
    string words[$];
    bit found_cycles = 1'b0;
    bit found_ring = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fgets(text, file) > 0) begin
      int value;
      split(text, words);
      if (words.size() == 0) continue;
      if (words.size() != 2 || !decimal(words[1], value)) begin
        problem($sformatf("%s: cannot read the line '%s'", path, text.substr(0, text.len() - 2)));
        continue;
      end
      if (!still_line(words[0], value)) problem($sformatf("%s: %s %0d names no line or delay of the design", path, words[0], value));
      case (words[0])
        "cycles": begin cycles = value; found_cycles = 1'b1; end
        "ring_cycles": begin ring_cycles = value; found_ring = 1'b1; end
        "steady_first": steady_first = value;
        "steady_cycles": steady_cycles = value;
        "scan_mode": test_mode = value;
        "reset_pulse": reset_pulse = value;
        "scan_en_first": scan_first = value;
        "scan_en_cycles": scan_cycles = value;
        default: ;
      endcase
    end
    $fclose(file);
    if (!found_cycles || !found_ring) problem($sformatf("%s gives no cycles or no ring_cycles", path));
    if (cycles < 1 || cycles > LongestRun) problem($sformatf("%s: %0d cycles is out of range", path, cycles));
    return found_cycles && found_ring && cycles >= 1 && cycles <= LongestRun;
  endfunction

  function automatic void check_tail(input int file, input string path, input int expected_lines);
    string text;
    while ($fgets(text, file) > 0) begin
      string words[$];
      split(text, words);
      if (words.size() > 0) begin
        problem($sformatf("%s has more lines than the %0d that the info file gives", path, expected_lines));
        return;
      end
    end
  endfunction

  // core stream
  task automatic drive_core();
    string path = {folder, "/", test, ".core"};
    string text;
    int fields[$];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      bit readable;
      #(core_period * (cycle - 1) + ApplyDelay - $time);
      readable = $fgets(text, core_file) > 0 && hex_fields(text, CoreFields, fields);
      if (!readable) begin
        problem($sformatf("%s: line %0d is missing or cannot be read", path, cycle));
        return;
      end
      if (fields[0] < 0 || fields[0] > 1 || fields[1] < 0 || fields[1] > 1 || fields[2] < 0 || fields[2] > 1) begin
        problem($sformatf("%s: line %0d has an input that is not 0 or 1", path, cycle));
        return;
      end
      rst_n = fields[0][0];
      grp_start = fields[1][0];
      grp_inverted = fields[2][0];
      grp_valid = fields[3][7:0];
      for (int group = 0; group < 8; group++) grp_sum[group] = fields[4 + group][15:0];
      for (int index = 0; index < 4; index++) expected_core[index] = fields[12 + index];
      if (scan_cycles > 0) scan_en = cycle >= scan_first && cycle < scan_first + scan_cycles;
      if (cycle == reset_pulse) begin
        rst_n = 1'b0;
        #(PulseWidth);
        rst_n = 1'b1;
      end

      // each line counts its own groups and restarts the count at its slot after an accepted start
      if (!rst_n || cycle == reset_pulse) begin
        since_release = 0;
        last_reset = cycle;
        for (int line = 0; line < Lines; line++) begin
          group_zero[line] = -1;
          next_group_zero[line] = -1;
        end
      end
      if (rst_n) begin
        if (since_release <= release_cycles) since_release++;
        if (since_release > release_cycles && grp_start)
          for (int line = 0; line < Lines; line++) next_group_zero[line] = cycle + line;
      end
      for (int line = 0; line < Lines; line++) begin
        if (next_group_zero[line] == cycle) begin
          group_zero[line] = cycle;
          next_group_zero[line] = -1;
        end
        group_seven[cycle % 16][line] = group_zero[line] >= 0 && (cycle - group_zero[line]) % 8 == 7;
      end

      #(core_period * cycle - CompareLead - $time);
      compare_core(cycle);
    end
    check_tail(core_file, path, cycles);
  endtask

  task automatic compare_core(input int cycle);
    int seen [4];
    bit known [4];
    seen[0] = int'(out_valid);
    seen[1] = int'(out_line);
    seen[2] = int'(out_sum);
    seen[3] = int'(out_diff);
    known[0] = !$isunknown(out_valid);
    known[1] = !$isunknown(out_line);
    known[2] = !$isunknown(out_sum);
    known[3] = !$isunknown(out_diff);
    core_checked++;
    for (int index = 0; index < 4; index++) begin
      string port;
      case (index)
        0: port = "out_valid";
        1: port = "out_line";
        2: port = "out_sum";
        default: port = "out_diff";
      endcase
      if (expected_core[index] >= 0 && (!known[index] || seen[index] != expected_core[index]))
        mismatch("core", cycle, port, known[index] ? seen[index] : -1, expected_core[index]);
    end

    // A valid pair leaves exactly 10 cycles after its line's group 7. A scan shift leaves the state
    // unknown, so the check ends there.
    if (out_valid === 1'b1 && (scan_cycles == 0 || cycle < scan_first)) begin
      int port_cycle = cycle - OutputLatency;
      pairs++;
      if (steady_cycles > 0 && cycle >= steady_first && cycle < steady_first + steady_cycles) steady_pairs++;
      if (out_line >= Lines)
        problem($sformatf("cycle %0d: valid pair of line %0d, which does not exist", cycle, out_line));
      else if (port_cycle < 1 || port_cycle <= last_reset || !group_seven[port_cycle % 16][out_line])
        problem($sformatf("cycle %0d: valid pair of line %0d, but cycle %0d holds no group 7 of that line",
                          cycle, out_line, port_cycle));
      if (out_line < Lines && still_delay[out_line] >= 0) still_pair(int'(out_line), known[2] && seen[2] == 0);
    end
  endtask

  // The n-th pair of a still line is address n, accumulated at depth n + delay. The lag chosen at
  // the end of window m - 1 applies from 5 port cycles after its last reference sample, so depths
  // 16 m + 1 to 16 m + 14 take it in every group, whichever group is the reference.
  function automatic void still_pair(input int line, input bit zero);
    int depth = still_pairs[line] + still_delay[line];
    still_pairs[line]++;
    if (depth % Window != 0 && depth % Window != Window - 1 && !zero) still_residue[line][depth / Window] = 1'b1;
  endfunction

  // A window whose lag is 0 takes phase 0, the unit impulse, so a still line's negated firing
  // cancels exactly in the sum field, while any other lag leaves a residue on echoes. Window 0 keeps
  // the lag of the firing start and is not counted, nor is a window with a depth outside the pairs.
  function automatic void check_still_lines();
    for (int line = 0; line < Lines; line++) begin
      int first;
      int last;
      int windows;
      int zero = 0;
      if (still_delay[line] < 0) continue;
      if (still_pairs[line] != Depths) begin
        problem($sformatf("still line %0d gave %0d pairs, not %0d", line, still_pairs[line], Depths));
        continue;
      end
      first = (still_delay[line] + Window - 2) / Window;
      if (first < 1) first = 1;
      last = (Depths - 1 + still_delay[line] - (Window - 2)) / Window;
      windows = last - first + 1;
      for (int window = first; window <= last; window++) if (!still_residue[line][window]) zero++;
      $display("still line %0d: %0d of %0d windows leave a sum field of 0", line, zero, windows);
      if (2 * zero <= windows)
        problem($sformatf("still line %0d keeps lag 0 in %0d of %0d windows, not in most", line, zero, windows));
    end
  endfunction

  // ring stream
  task automatic drive_ring();
    string path = {folder, "/", test, ".ring"};
    string text;
    int fields[$];
    for (int cycle = 1; cycle <= ring_cycles; cycle++) begin
      bit readable;
      #(RingOffset + RingPeriod * (cycle - 1) + ApplyDelay - $time);
      readable = $fgets(text, ring_file) > 0 && hex_fields(text, RingFields, fields);
      if (readable) foreach (fields[index]) if (fields[index] > 1 || (index < 5 && fields[index] < 0)) readable = 1'b0;
      if (!readable) begin
        problem($sformatf("%s: line %0d is missing or cannot be read", path, cycle));
        return;
      end
      ring_rst_n = fields[0][0];
      ring_shift = fields[1][0];
      ring_capture = fields[2][0];
      ring_update = fields[3][0];
      ring_in = fields[4][0];
      expected_ring = fields[5];

      #(RingOffset + RingPeriod * cycle - CompareLead - $time);
      ring_checked++;
      if (expected_ring >= 0 && ring_out !== expected_ring[0])
        mismatch("ring", cycle, "ring_out", $isunknown(ring_out) ? -1 : int'(ring_out), expected_ring);
    end
    check_tail(ring_file, path, ring_cycles);

    // past the file the ring rests, out of reset
    #(RingOffset + RingPeriod * ring_cycles + ApplyDelay - $time);
    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  // the period that a vector folder states it was made for
  function automatic bit read_period(input string path);
    int file;
    string text;
    string words[$];
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("no vectors were made for a core period of %0d ps (%s is missing)", core_period, path));
      return 1'b0;
    end
    void'($fgets(text, file));
    $fclose(file);
    split(text, words);
    if (words.size() != 2 || words[0] != "core_period_ps" || !decimal(words[1], value)) begin
      problem($sformatf("%s: cannot read the line '%s'", path, text.substr(0, text.len() - 2)));
      return 1'b0;
    end
    if (value != core_period) begin
      problem($sformatf("%s states vectors for %0d ps, but the core period is %0d ps", path, value, core_period));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit set_up();
    bit ready = 1'b1;
    if (!$value$plusargs("test=%s", test)) begin
      problem("no +test=NAME given");
      return 1'b0;
    end
    void'($value$plusargs("vectors=%s", folder));

    // each core period has its own folder of vectors
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!(period_ns * 1000.0 > ApplyDelay + CompareLead)) begin
      problem($sformatf("+period_ns=%f leaves no room between the inputs and the compare", period_ns));
      return 1'b0;
    end
    core_period = longint'(period_ns * 1000.0);
    core_high = core_period / 2;
    folder = $sformatf("%s/%0d", folder, core_period);
    if (!read_period({folder, "/core_period"})) return 1'b0;

    if (!read_info({folder, "/", test, ".info"})) return 1'b0;

    // scan_mode bypasses the reset synchronizers
    scan_mode = test_mode[0];
    if (test_mode != 0) release_cycles = 0;
    if (RingOffset + RingPeriod * ring_cycles > core_period * cycles) begin
      problem($sformatf("the ring file runs %0d ring cycles, past the end of %0d core cycles", ring_cycles, cycles));
      ready = 1'b0;
    end
    if (test == "workload" && (steady_cycles <= 0 || steady_first < 1 || steady_first + steady_cycles - 1 > cycles)) begin
      problem("the workload info file gives no steady window inside the run");
      ready = 1'b0;
    end
    core_file = $fopen({folder, "/", test, ".core"}, "r");
    ring_file = $fopen({folder, "/", test, ".ring"}, "r");
    if (core_file == 0) problem($sformatf("cannot open %s/%s.core", folder, test));
    if (ring_file == 0) problem($sformatf("cannot open %s/%s.ring", folder, test));
    return ready && core_file != 0 && ring_file != 0;
  endfunction

  task automatic finish_run();
    real rate;
    real least_rate;
    longint least_hundredths;
    $display("%s: %0d core cycles and %0d ring cycles compared, %0d mismatches, %0d valid pairs",
             test, core_checked, ring_checked, mismatches, pairs);
    if (mismatches > ShownErrors) $display("(only the first %0d mismatches are shown)", ShownErrors);
    if (core_checked != cycles || ring_checked != ring_cycles) problem("the run ended before the end of its vectors");
    $display("FIGURE cycles %0d", cycles);
    if (test == "workload" && steady_cycles > 0) begin
      // the full rate of every line at the applied period, rounded down to 0.01 MS/s
      rate = steady_pairs * 1.0e6 / (steady_cycles * real'(core_period));
      least_hundredths = Lines * 100_000_000 / (8 * core_period);
      least_rate = least_hundredths / 100.0;
      $display("%0d pairs in the steady window of %0d cycles from cycle %0d", steady_pairs, steady_cycles, steady_first);
      $display("FIGURE pair_rate_msps %.3f", rate);
      if (rate < least_rate) problem($sformatf("pair rate %.3f MS/s is below %.2f MS/s", rate, least_rate));
    end
    check_still_lines();
    if (problems == 0 && mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      fail_run();
    end
  endtask

  // a failing run also ends with a nonzero exit code
  task automatic fail_run();
    $display("BENCH FAIL");
    $fatal(1, "%0d mismatches and %0d other errors", mismatches, problems);
  endtask

  initial begin
    if (!set_up()) begin
      fail_run();
    end else begin
      end_time = core_period * (cycles + 64);
      setup_done = 1'b1;
      fork
        drive_core();
        drive_ring();
      join
      finish_run();
    end
  end

  // watchdog
  initial begin
    wait (setup_done);
    #(end_time - $time);
    problem($sformatf("watchdog, the run did not end by %0d ns", end_time / 1000));
    fail_run();
  end

endmodule
