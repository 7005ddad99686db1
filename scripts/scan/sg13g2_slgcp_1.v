// Scan clock gate of the kit, which the Liberty models leave out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
