// Latch-based clock gate for register banks.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en in the tiles and the top
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
