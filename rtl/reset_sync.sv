module reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands reset control to the pin. A library mux keeps synthesis from building the
  // choice out of gates that could glitch on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (pin_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
