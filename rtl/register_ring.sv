module register_ring #(
  parameter int LINES = 6
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   first_start,
  output logic [287:0]           active_coefficients,
  output logic [LINES-1:0][55:0] active_delay,
  output logic [LINES-1:0][2:0]  active_reference
);

  localparam int COEFFICIENT_BITS = 288;
  localparam int SLICE_BITS = 59;
  localparam int TABLE_BITS = COEFFICIENT_BITS + SLICE_BITS * LINES;
  localparam logic [3:0] COEFFICIENT_STEP = 4'd15;

  logic                  ring_reset_n;
  logic [3:0]            shift_status;
  logic [TABLE_BITS-1:0] shift_table;
  logic                  status_clk;
  logic                  table_clk;
  logic                  status_enable;
  logic                  table_enable;
  logic [TABLE_BITS-1:0] update_stage;
  logic                  update_clk;
  logic                  update_accept;
  logic                  update_pending;
  logic                  request;
  logic                  acknowledge_ring;
  logic                  table_loaded_ring;

  logic                  request_core;
  logic                  acknowledge;
  logic                  table_loaded;
  logic                  copy_start;
  logic [3:0]            copy_step;
  logic                  copy_done;
  logic [LINES-1:0]      slice_load;
  logic                  coefficient_clk;

  // ring domain

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_reset_n)
  );

  assign update_pending = request | acknowledge_ring;
  assign update_accept = ring_update & ~update_pending & ring_reset_n;

  // shift stage, capture wins over shift
  assign status_enable = (ring_shift | ring_capture) & ring_reset_n;
  assign table_enable = ring_shift & ~ring_capture & ring_reset_n;

  clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (status_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  clock_gate u_table_gate (
    .clk       (ring_clk),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge status_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_status <= 4'd0;
    end else if (ring_capture) begin
      shift_status <= {2'b00, table_loaded_ring, update_pending};
    end else begin
      shift_status <= {shift_table[0], shift_status[3:1]};
    end
  end

  always_ff @(posedge table_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_table <= '0;
    end else begin
      shift_table <= {ring_in, shift_table[TABLE_BITS-1:1]};
    end
  end

  assign ring_out = shift_status[0];

  // The update stage has no reset, so that a ring reset cannot change the table under a copy
  // that is still running in the core.
  clock_gate u_update_gate (
    .clk       (ring_clk),
    .enable    (update_accept),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_stage <= shift_table;
  end

  // request, cleared once the acknowledge has crossed
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (update_accept) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_2ff u_table_loaded_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (table_loaded),
    .q     (table_loaded_ring)
  );

  // core domain

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign copy_start = first_start & request_core & ~acknowledge;

  // copy sequence, step k is the cycle k after the start is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_step <= 4'd0;
    end else if (copy_start) begin
      copy_step <= 4'd1;
    end else if (copy_step != 4'd0) begin
      copy_step <= copy_step + 4'd1;
    end
  end

  // A start that copies again in the last step takes over the copy, so the coefficients and the
  // acknowledge follow 16 cycles after the latest start.
  assign copy_done = (copy_step == COEFFICIENT_STEP) & ~copy_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      table_loaded <= 1'b0;
    end else if (copy_done) begin
      acknowledge <= 1'b1;
      table_loaded <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // active stage, line L loads its slice L cycles after line 0
  always_comb begin
    slice_load[0] = copy_start;
    for (int line = 1; line < LINES; line++) begin
      slice_load[line] = copy_step == 4'(line);
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : gen_slice
    localparam int BASE = COEFFICIENT_BITS + SLICE_BITS * line;

    logic        slice_clk;
    logic [2:0]  reference;
    logic [55:0] delay;

    clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (slice_load[line]),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference <= 3'd0;
        delay <= 56'd0;
      end else begin
        reference <= update_stage[BASE +: 3];
        delay <= update_stage[BASE + 3 +: 56];
      end
    end

    assign active_reference[line] = reference;
    assign active_delay[line] = delay;
  end

  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (copy_done),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_coefficients <= '0;
    end else begin
      active_coefficients <= update_stage[COEFFICIENT_BITS-1:0];
    end
  end

endmodule
