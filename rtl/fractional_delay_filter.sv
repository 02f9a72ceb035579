module fractional_delay_filter (
  input  logic             clk,
  input  logic [8:0][15:0] history,
  input  logic [3:0]       depth,
  input  logic [1:0]       offset,
  input  logic [2:0]       lag_phase,
  input  logic [287:0]     coefficients,
  output logic [15:0]      filtered
);

  logic [3:0][7:0][8:0]      stored;
  logic [8:0][15:0]          visible;
  logic [7:0][15:0]          window;
  logic [7:0][8:0]           selected;
  logic [7:0][8:0]           weight;
  logic signed [24:0]        product [8];
  logic signed [26:0]        partial [2];
  logic signed [27:0]        total;
  logic [20:0]               scaled;

  // phases 1 to 4, tap k of phase p at 8 (p - 1) + k
  assign stored = coefficients;

  // history from before the firing start reads as zero
  always_comb begin
    for (int age = 0; age < 9; age++) begin
      visible[age] = (4'(age) <= depth) ? history[age] : 16'd0;
    end
  end

  // Window starts at 1 + offset. Offset +1 comes only with phase 0, where tap 3 alone
  // carries weight, so the other taps keep the centre window.
  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      window[tap] = (offset == 2'b11) ? visible[tap] : visible[tap + 1];
    end
    if (offset == 2'b01) begin
      window[3] = visible[5];
    end
  end

  // Phase 0 is the unit impulse, phase 8 - p is phase p reversed. The weights are chosen while
  // the sample is in the stream register, so the products start from a register.
  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      case (lag_phase)
        3'd0:                   selected[tap] = (tap == 3) ? 9'd128 : 9'd0;
        3'd1, 3'd2, 3'd3, 3'd4: selected[tap] = stored[2'(lag_phase - 3'd1)][tap];
        default:                selected[tap] = stored[2'(3'd7 - lag_phase)][7 - tap];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    weight <= selected;
  end

  // products, summed in fours
  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      product[tap] = $signed(window[tap]) * $signed(weight[tap]);
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      partial[half] <= 27'(product[4 * half]) + 27'(product[4 * half + 1])
                     + 27'(product[4 * half + 2]) + 27'(product[4 * half + 3]);
    end
  end

  // round, scale by 1/128 and saturate
  assign total = 28'(partial[0]) + 28'(partial[1]) + 28'sd64;
  assign scaled = 21'(total >>> 7);

  always_ff @(posedge clk) begin
    if (scaled[20:15] == 6'b000000 || scaled[20:15] == 6'b111111) begin
      filtered <= scaled[15:0];
    end else begin
      filtered <= {scaled[20], {15{~scaled[20]}}};
    end
  end

endmodule
