module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CoreHigh = 4504;
  localparam longint CoreLow = 4505;
  localparam longint RingHalf = 20000;
  localparam longint RingOffset = 1300;
  localparam longint AssertTime = 5000;
  localparam longint SettleTime = 2000;
  localparam longint ClockStart = 10000;
  localparam longint CoreReleaseDelay = 3000;
  localparam longint RingReleaseLag = 17000;
  localparam int ResetRingCycles = 10;
  localparam int RunRingCycles = 32;
  localparam int ShownFailures = 3;

  // every input starts unknown
  logic clk;
  logic rst_n;
  logic [15:0] grp_sum [8];
  logic [7:0] grp_valid;
  logic grp_start;
  logic grp_inverted;
  wire [15:0] out_sum;
  wire [15:0] out_diff;
  wire [2:0] out_line;
  wire out_valid;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  wire ring_out;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  string phase = "before reset";
  bit checking = 1'b0;
  bit running = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int failures = 0;
  int phase_failures [string];
  string phases [$];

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

  // the first few failures of each phase are shown
  function automatic void report(string clock, string message);
    failures++;
    if (!phase_failures.exists(phase)) begin
      phase_failures[phase] = 0;
      phases.push_back(phase);
    end
    phase_failures[phase]++;
    if (phase_failures[phase] <= ShownFailures) begin
      $display("FAIL %0t ps, %s, %s sample: %s", $time, phase, clock, message);
    end
  endfunction

  function automatic void check_outputs(string clock);
    if ($isunknown(out_valid)) report(clock, $sformatf("out_valid = %b", out_valid));
    if ($isunknown(out_line)) report(clock, $sformatf("out_line = %b", out_line));
    if ($isunknown(out_sum)) report(clock, $sformatf("out_sum = %b", out_sum));
    if ($isunknown(out_diff)) report(clock, $sformatf("out_diff = %b", out_diff));
    if ($isunknown(ring_out)) report(clock, $sformatf("ring_out = %b", ring_out));
    if ($isunknown(scan_out)) report(clock, $sformatf("scan_out = %b", scan_out));

    // no firing starts, so every line stays idle and the stream stays empty
    if (out_valid === 1'b1) report(clock, "out_valid = 1 with no firing");
    if (out_valid === 1'b0 && !$isunknown({out_line, out_sum, out_diff}) &&
        {out_line, out_sum, out_diff} != '0) begin
      report(clock, $sformatf("out_line = %0d, out_sum = %h, out_diff = %h with out_valid 0",
                              out_line, out_sum, out_diff));
    end
  endfunction

  // Outputs change only at the rising edge of their clock or at reset, so each domain samples
  // them at its falling edge.
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      check_outputs("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      check_outputs("ring_clk");
    end
  end

  // clocks
  initial begin
    wait (running);
    forever begin
      #CoreLow clk = 1'b1;
      #CoreHigh clk = 1'b0;
    end
  end

  initial begin
    wait (running);
    #RingOffset;
    forever begin
      #RingHalf ring_clk = 1'b1;
      #RingHalf ring_clk = 1'b0;
    end
  end

  initial begin
    // a four-state run starts with every output flop unknown
    #(AssertTime - SettleTime);
    if (!$isunknown(out_valid) || !$isunknown(out_line) || !$isunknown(out_sum) ||
        !$isunknown(out_diff) || !$isunknown(ring_out)) begin
      report("no clock", "an output flop is known before reset, so the run did not start from X");
    end
    #SettleTime;

    // both resets asserted, data inputs and test controls at 0, clocks stopped low
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    grp_sum = '{default: 16'h0000};
    grp_valid = 8'h00;
    grp_start = 1'b0;
    grp_inverted = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;

    // The outputs must be known before any clock edge, because every output flop has an
    // asynchronous reset.
    #SettleTime;
    phase = "in reset, clocks stopped";
    check_outputs("no clock");

    #(ClockStart - AssertTime - SettleTime);
    phase = "in reset";
    checking = 1'b1;
    running = 1'b1;

    repeat (ResetRingCycles) @(posedge ring_clk);
    #CoreReleaseDelay;
    rst_n = 1'b1;
    phase = "after core release";
    #RingReleaseLag;
    ring_rst_n = 1'b1;
    phase = "after both releases";

    repeat (RunRingCycles) @(posedge ring_clk);
    @(negedge ring_clk);
    checking = 1'b0;

    foreach (phases[index]) begin
      $display("FAIL %s: %0d failures", phases[index], phase_failures[phases[index]]);
    end
    $display("reset_x_tb: %0d core samples, %0d ring samples, %0d failures", core_samples,
             ring_samples, failures);
    if (failures > 0) begin
      $error("%0d failed output checks", failures);
    end
    $display("reset_x_tb finished");
    $finish;
  end

endmodule
