module group_input #(
  parameter int LINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            grp_sum_0,
  input  logic [15:0]            grp_sum_1,
  input  logic [15:0]            grp_sum_2,
  input  logic [15:0]            grp_sum_3,
  input  logic [15:0]            grp_sum_4,
  input  logic [15:0]            grp_sum_5,
  input  logic [15:0]            grp_sum_6,
  input  logic [15:0]            grp_sum_7,
  input  logic [7:0]             grp_valid,
  input  logic                   grp_start,
  input  logic                   grp_inverted,
  output logic                   first_start,
  output logic [LINES-1:0][15:0] line_sample,
  output logic [LINES-1:0]       line_start,
  output logic [LINES-1:0]       line_inverted
);

  logic [7:0][15:0] port_sum;
  logic [7:0][15:0] group_sum;
  logic [2:0]       slot;
  logic             first_rotation;
  logic             inverted;

  assign port_sum = {grp_sum_7, grp_sum_6, grp_sum_5, grp_sum_4, grp_sum_3, grp_sum_2, grp_sum_1, grp_sum_0};

  // input registers, dropped samples enter as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_sum[group] <= port_sum[group] & {16{grp_valid[group]}};
      end
    end
  end

  // slot of the registered samples, counted from the last start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      first_rotation <= 1'b0;
      inverted <= 1'b0;
    end else if (grp_start) begin
      slot <= 3'd0;
      first_rotation <= 1'b1;
      inverted <= grp_inverted;
    end else begin
      slot <= slot + 3'd1;
      if (slot == 3'd7) begin
        first_rotation <= 1'b0;
      end
    end
  end

  // de-rotation, line L is on port (slot - L) mod 8
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_sample[line] = group_sum[slot - 3'(line)];
      line_start[line] = first_rotation & (slot == 3'(line));
      line_inverted[line] = inverted;
    end
  end

  assign first_start = line_start[0] & ~inverted;

endmodule
