module combiner #(
  parameter int LINES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] grp_sum_0,
  input  logic [15:0] grp_sum_1,
  input  logic [15:0] grp_sum_2,
  input  logic [15:0] grp_sum_3,
  input  logic [15:0] grp_sum_4,
  input  logic [15:0] grp_sum_5,
  input  logic [15:0] grp_sum_6,
  input  logic [15:0] grp_sum_7,
  input  logic [7:0]  grp_valid,
  input  logic        grp_start,
  input  logic        grp_inverted,
  output logic [15:0] out_sum,
  output logic [15:0] out_diff,
  output logic [2:0]  out_line,
  output logic        out_valid,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                   core_rst_n;

  logic                   first_start;
  logic [LINES-1:0][15:0] line_sample;
  logic [LINES-1:0]       line_start;
  logic [LINES-1:0]       line_inverted;

  logic [287:0]           active_coefficients;
  logic [LINES-1:0][55:0] active_delay;
  logic [LINES-1:0][2:0]  active_reference;

  logic [LINES-1:0][1:0]  lag_offset;
  logic [LINES-1:0][2:0]  lag_phase;
  logic [LINES-1:0]       reference_valid;
  logic [LINES-1:0][15:0] reference_sample;
  logic [LINES-1:0][10:0] reference_depth;
  logic [LINES-1:0]       reference_inverted;
  logic [LINES-1:0]       firing_start;
  logic [LINES-1:0]       firing_cut;

  logic [LINES-1:0]       pair_strobe;
  logic [LINES-1:0]       pair_valid;
  logic [LINES-1:0][15:0] pair_sum;
  logic [LINES-1:0][15:0] pair_diff;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  reset_sync u_core_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  group_input #(
    .LINES (LINES)
  ) u_group_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .grp_sum_0     (grp_sum_0),
    .grp_sum_1     (grp_sum_1),
    .grp_sum_2     (grp_sum_2),
    .grp_sum_3     (grp_sum_3),
    .grp_sum_4     (grp_sum_4),
    .grp_sum_5     (grp_sum_5),
    .grp_sum_6     (grp_sum_6),
    .grp_sum_7     (grp_sum_7),
    .grp_valid     (grp_valid),
    .grp_start     (grp_start),
    .grp_inverted  (grp_inverted),
    .first_start   (first_start),
    .line_sample   (line_sample),
    .line_start    (line_start),
    .line_inverted (line_inverted)
  );

  register_ring #(
    .LINES (LINES)
  ) u_register_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .ring_in             (ring_in),
    .ring_shift          (ring_shift),
    .ring_capture        (ring_capture),
    .ring_update         (ring_update),
    .ring_out            (ring_out),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .first_start         (first_start),
    .active_coefficients (active_coefficients),
    .active_delay        (active_delay),
    .active_reference    (active_reference)
  );

  for (genvar line = 0; line < LINES; line++) begin : gen_line
    line_unit #(
      .LINE (line)
    ) u_line (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .sample             (line_sample[line]),
      .rotation_start     (line_start[0]),
      .start              (line_start[line]),
      .inverted           (line_inverted[line]),
      .delay              (active_delay[line]),
      .coefficients       (active_coefficients),
      .lag_offset         (lag_offset[line]),
      .lag_phase          (lag_phase[line]),
      .reference_group    (active_reference[line]),
      .reference_valid    (reference_valid[line]),
      .reference_sample   (reference_sample[line]),
      .reference_depth    (reference_depth[line]),
      .reference_inverted (reference_inverted[line]),
      .firing_start       (firing_start[line]),
      .firing_cut         (firing_cut[line]),
      .pair_strobe        (pair_strobe[line]),
      .pair_valid         (pair_valid[line]),
      .pair_sum           (pair_sum[line]),
      .pair_diff          (pair_diff[line])
    );

    motion_estimator #(
      .LINE (line)
    ) u_estimator (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .reference_valid    (reference_valid[line]),
      .reference_sample   (reference_sample[line]),
      .reference_depth    (reference_depth[line]),
      .reference_inverted (reference_inverted[line]),
      .firing_start       (firing_start[line]),
      .firing_cut         (firing_cut[line]),
      .lag_offset         (lag_offset[line]),
      .lag_phase          (lag_phase[line])
    );
  end

  output_merge #(
    .LINES (LINES)
  ) u_output_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .pair_strobe (pair_strobe),
    .pair_valid  (pair_valid),
    .pair_sum    (pair_sum),
    .pair_diff   (pair_diff),
    .out_valid   (out_valid),
    .out_line    (out_line),
    .out_sum     (out_sum),
    .out_diff    (out_diff)
  );

  // The assertions check mode func. In scan_mode the reset pin acts between clock edges, which no
  // sampled check can see, and scan_en opens every clock gate, so they are off.

  // The coefficient paths are timed over four cycles. That holds if the coefficients are unchanged
  // for the three cycles before every cycle in which a line's weights take them, that is, in which
  // the line's lag phase is not 0.
  assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    (|lag_phase) |->
      $stable(active_coefficients) &&
      $past(active_coefficients, 1) == $past(active_coefficients, 2) &&
      $past(active_coefficients, 2) == $past(active_coefficients, 3));

  // an empty output cycle is all zero
  assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    !out_valid |-> (out_line == 3'd0 && out_sum == 16'd0 && out_diff == 16'd0));

endmodule
