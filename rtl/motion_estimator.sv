module motion_estimator #(
  parameter int LINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        reference_valid,
  input  logic [15:0] reference_sample,
  input  logic [10:0] reference_depth,
  input  logic        reference_inverted,
  input  logic        firing_start,
  input  logic        firing_cut,
  output logic [1:0]  lag_offset,
  output logic [2:0]  lag_phase
);

  localparam int LAGS = 17;

  // 16 products of at most 2^14 in magnitude never overflow 19 bits
  localparam int SUM_WIDTH = 19;

  localparam int TAP [1:7][0:5] = '{
    '{  2,  -9, 122,  17,  -5,   1},
    '{  3, -15, 112,  35,  -9,   2},
    '{  3, -16,  95,  57, -14,   3},
    '{  4, -17,  77,  77, -17,   4},
    '{  3, -14,  57,  95, -16,   3},
    '{  2,  -9,  35, 112, -15,   3},
    '{  1,  -5,  17, 122,  -9,   2}
  };

  typedef struct packed {
    logic signed [SUM_WIDTH-1:0] value;
    logic signed [4:0]           lag;
  } candidate_t;

  function automatic candidate_t pick(candidate_t preferred, candidate_t other);
    return (other.value > preferred.value) ? other : preferred;
  endfunction

  // lag of the k-th candidate in order of preference: 0, -1, +1, -2, +2, ...
  function automatic int ranked_lag(int rank);
    int magnitude;
    magnitude = (rank + 1) / 2;
    return (rank % 2 == 1) ? -magnitude : magnitude;
  endfunction

  logic                        arrival;
  logic                        first_depth;
  logic                        window_end;

  logic                        store_write;
  logic [8:0]                  store_write_address;
  logic [3:0]                  store_write_bytes;
  logic [7:0]                  store_write_data;
  logic [31:0]                 read_data;

  logic                        sample_pending;
  logic signed [7:0]           sample_value;
  logic                        sample_last;
  logic                        first_pass;
  logic                        second_pass;

  logic [3:0]                  priming;
  logic                        step;
  logic [11:0]                 fetch_index;
  logic                        fetch_read;
  logic [3:0]                  fetch_bytes;
  logic [8:0]                  fetch_address;
  logic [3:0]                  load_bytes;
  logic                        load_zero;
  logic signed [7:0]           stored [4];

  logic signed [7:0]           earliest;
  logic signed [7:0]           earlier;
  logic signed [7:0]           latest;
  logic signed [7:0]           next;
  logic signed [7:0]           after_next;
  logic signed [7:0]           farthest;
  logic signed [7:0]           interpolated [1:7];
  logic                        window_clk;
  logic signed [7:0]           window [LAGS];

  logic                        restart;
  logic                        accumulator_clear;
  logic                        first_clk;
  logic                        second_clk;
  logic                        best_clk;
  logic signed [SUM_WIDTH-1:0] first_sum [9];
  logic signed [SUM_WIDTH-1:0] second_sum [8];
  logic signed [SUM_WIDTH-1:0] accumulator [LAGS];

  logic                        window_complete;
  candidate_t                  ranked [LAGS];
  logic                        group_valid;
  candidate_t                  group_best [3];
  candidate_t                  best;
  logic                        lag_load;
  logic signed [4:0]           lag;

  assign arrival     = reference_valid && reference_inverted && !firing_start;
  assign first_depth = arrival && reference_depth == 11'd0;
  assign window_end  = arrival && reference_depth[3:0] == 4'd15;

  // reference store, first firing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= reference_valid && !reference_inverted;
    end
  end

  always_ff @(posedge clk) begin
    if (reference_valid) begin
      store_write_address <= reference_depth[10:2];
      store_write_bytes   <= 4'b0001 << reference_depth[1:0];
      store_write_data    <= reference_sample[15:8];
    end
  end

  sram_2p_512x32 u_store (
    .clk           (clk),
    .read_enable   (fetch_read),
    .read_address  (fetch_address),
    .read_data     (read_data),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    ({4{store_write_data}}),
    .write_bytes   (store_write_bytes)
  );

  // inverted-firing sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
    end else if (firing_start) begin
      sample_pending <= 1'b0;
    end else if (arrival) begin
      sample_pending <= 1'b1;
    end else if (first_pass) begin
      sample_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      sample_value <= reference_sample[15:8];
      sample_last  <= reference_depth[3:0] == 4'd15;
    end
  end

  // The window is built from the store when depth 0 arrives and is ready
  // five edges later, so that sample waits in sample_pending. Every later
  // sample starts correlating in the cycle after it arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 4'd0;
    end else if (firing_start) begin
      priming <= 4'd0;
    end else begin
      priming <= {priming[2:0], first_depth};
    end
  end

  // lags -8 to 0 in the first pass, +1 to +8 in the second
  assign first_pass = sample_pending && priming == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
    end else begin
      second_pass <= first_pass && !firing_start;
    end
  end

  assign step = priming[2] || priming[3] || second_pass;

  // Lane k of stored holds a sample whose depth is k mod 4. Each step uses
  // three lanes and refills the oldest with the sample four depths on. The
  // first read of a firing is latched after the last store write of a first
  // firing that its start cut short, so the store never reads a word while
  // it is being written.
  always_ff @(posedge clk) begin
    if (first_depth) begin
      fetch_index <= 12'd4;
    end else if (step) begin
      fetch_index <= fetch_index + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read  <= 1'b0;
      fetch_bytes <= 4'd0;
      load_bytes  <= 4'd0;
      load_zero   <= 1'b0;
    end else begin
      if (first_depth) begin
        fetch_read  <= 1'b1;
        fetch_bytes <= 4'b1111;
      end else if (step) begin
        fetch_read  <= !fetch_index[11];
        fetch_bytes <= 4'b0001 << fetch_index[1:0];
      end else begin
        fetch_read  <= 1'b0;
        fetch_bytes <= 4'd0;
      end
      load_bytes <= fetch_bytes;
      load_zero  <= !fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= first_depth ? 9'd0 : fetch_index[10:2];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (load_bytes[lane]) begin
        stored[lane] <= load_zero ? 8'sd0 : read_data[8*lane +: 8];
      end
    end
  end

  // interpolation of the next depth, from zero samples before depth 0
  // window[0] holds an older firing's sample in the first two steps
  assign earliest   = (priming[2] || priming[3]) ? 8'sd0 : window[0];
  assign earlier    = priming[2] ? 8'sd0 : window[8];
  assign latest     = priming[2] ? 8'sd0 : window[16];
  assign next       = stored[fetch_index[1:0]];
  assign after_next = stored[fetch_index[1:0] + 2'd1];
  assign farthest   = stored[fetch_index[1:0] + 2'd2];

  for (genvar phase = 1; phase < 8; phase++) begin : gen_phase
    logic signed [15:0] weighted;
    logic signed [8:0]  scaled;

    assign weighted = 16'(TAP[phase][0] * earliest + TAP[phase][1] * earlier + TAP[phase][2] * latest
                        + TAP[phase][3] * next + TAP[phase][4] * after_next
                        + TAP[phase][5] * farthest + 64);
    assign scaled   = 9'(weighted >>> 7);

    always_comb begin
      if (scaled[8] != scaled[7]) begin
        interpolated[phase] = scaled[8] ? -8'sd128 : 8'sd127;
      end else begin
        interpolated[phase] = scaled[7:0];
      end
    end
  end

  // reference window, lags -8 to +8
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int lag_index = 0; lag_index < 8; lag_index++) begin
      window[lag_index] <= window[lag_index + 8];
    end
    window[8] <= latest;
    for (int phase = 1; phase < 8; phase++) begin
      window[8 + phase] <= interpolated[phase];
    end
    window[16] <= next;
  end

  // The accumulators are cleared after the peak search has read them and
  // after every firing start, so a window starts from zero without a select
  // in front of the adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= firing_start;
    end
  end

  assign accumulator_clear = group_valid || restart;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_pass || accumulator_clear),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_pass || accumulator_clear),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  for (genvar lag_index = 0; lag_index < 9; lag_index++) begin : gen_multiplier
    logic signed [7:0]           operand;
    logic signed [15:0]          product;
    logic signed [SUM_WIDTH-1:0] partial;
    logic signed [SUM_WIDTH-1:0] sum;

    if (lag_index < 8) begin : gen_shared
      assign operand = second_pass ? window[lag_index + 9] : window[lag_index];
      assign partial = second_pass ? second_sum[lag_index] : first_sum[lag_index];

      always_ff @(posedge second_clk) begin
        second_sum[lag_index] <= accumulator_clear ? SUM_WIDTH'(0) : sum;
      end

      assign accumulator[lag_index + 9] = second_sum[lag_index];
    end else begin : gen_single
      assign operand = window[lag_index];
      assign partial = first_sum[lag_index];
    end

    assign product = sample_value * operand;
    assign sum     = partial - SUM_WIDTH'(product);

    always_ff @(posedge first_clk) begin
      first_sum[lag_index] <= accumulator_clear ? SUM_WIDTH'(0) : sum;
    end

    assign accumulator[lag_index] = first_sum[lag_index];
  end

  // peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_complete <= 1'b0;
      group_valid     <= 1'b0;
    end else begin
      window_complete <= second_pass && sample_last && !firing_start;
      group_valid     <= window_complete && !firing_start;
    end
  end

  for (genvar rank = 0; rank < LAGS; rank++) begin : gen_rank
    assign ranked[rank].value = accumulator[ranked_lag(rank) + 8];
    assign ranked[rank].lag   = 5'(ranked_lag(rank));
  end

  // the group peaks are read only in the cycle after a window completes
  clock_gate u_best_gate (
    .clk       (clk),
    .enable    (window_complete),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    group_best[0] <= pick(pick(pick(ranked[0], ranked[1]), pick(ranked[2], ranked[3])),
                          pick(ranked[4], ranked[5]));
    group_best[1] <= pick(pick(pick(ranked[6], ranked[7]), pick(ranked[8], ranked[9])),
                          pick(ranked[10], ranked[11]));
    group_best[2] <= pick(pick(pick(ranked[12], ranked[13]), pick(ranked[14], ranked[15])),
                          ranked[16]);
  end

  assign best     = pick(pick(group_best[0], group_best[1]), group_best[2]);
  assign lag_load = group_valid && !firing_start;

  // lag register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 5'sd0;
    end else if (firing_start) begin
      lag <= 5'sd0;
    end else if (group_valid) begin
      lag <= best.lag;
    end
  end

  assign lag_offset = lag[4:3];
  assign lag_phase  = lag[2:0];

  // A rotation cut by a start off the boundary can bring the reference sample again a few
  // cycles after the last one, so the checks are off until the line's own start clears the
  // pipeline.

  // The line takes the lag with the sample in its stream register, so the
  // lag of a window loads exactly four edges after the window's last sample
  // was in the stream register, unless a firing start comes in between.
  // A core reset in those four edges clears the pipeline, so both checks look only at windows
  // that the reset left alone.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode || firing_cut)
    lag_load && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    |-> $past(window_end, 4));

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode || firing_cut)
    $past(window_end, 4) && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
    && !$past(firing_start, 3) && !$past(firing_start, 2)
    && !$past(firing_start) && !firing_start |-> lag_load);

  // a window is ready for every sample after depth 0
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode || firing_cut)
    arrival |-> !sample_pending && !second_pass && (first_depth || priming == 4'd0));

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode || firing_cut)
    !(first_pass && second_pass) && !((first_pass || second_pass) && accumulator_clear));

endmodule
