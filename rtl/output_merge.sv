module output_merge #(
  parameter int LINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic [LINES-1:0]       pair_strobe,
  input  logic [LINES-1:0]       pair_valid,
  input  logic [LINES-1:0][15:0] pair_sum,
  input  logic [LINES-1:0][15:0] pair_diff,
  output logic                   out_valid,
  output logic [2:0]             out_line,
  output logic [15:0]            out_sum,
  output logic [15:0]            out_diff
);

  logic [LINES-1:0]       first_valid;
  logic [LINES-1:0][31:0] first_pair;
  logic                   merged_valid;
  logic [2:0]             merged_line;
  logic [31:0]            merged_pair;
  logic                   second_valid;
  logic [2:0]             second_line;
  logic [31:0]            second_pair;

  // first transport stage per line, zero unless a valid pair is strobed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= '0;
      first_pair <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        first_valid[line] <= pair_strobe[line] & pair_valid[line];
        first_pair[line] <= {pair_sum[line], pair_diff[line]} & {32{pair_strobe[line] & pair_valid[line]}};
      end
    end
  end

  // lines strobe in their own slots, so an or of the zeroed stages selects the pair
  always_comb begin
    merged_valid = 1'b0;
    merged_line = 3'd0;
    merged_pair = 32'd0;
    for (int line = 0; line < LINES; line++) begin
      merged_valid = merged_valid | first_valid[line];
      merged_line = merged_line | (3'(line) & {3{first_valid[line]}});
      merged_pair = merged_pair | first_pair[line];
    end
  end

  // shared second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_line <= 3'd0;
      second_pair <= 32'd0;
    end else begin
      second_valid <= merged_valid;
      second_line <= merged_line;
      second_pair <= merged_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line <= 3'd0;
      out_sum <= 16'd0;
      out_diff <= 16'd0;
    end else begin
      out_valid <= second_valid;
      out_line <= second_line;
      out_sum <= second_pair[31:16];
      out_diff <= second_pair[15:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) $onehot0(pair_strobe));

endmodule
