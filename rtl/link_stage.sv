// One register stage of a chain link, element forward and credit back.
module link_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] in_data,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic        in_last,
  output logic        in_credit,
  output logic [39:0] out_data,
  output logic        out_valid,
  output logic [2:0]  out_kind,
  output logic        out_last,
  input  logic        out_credit
);

  // ELEMENT FORWARD
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_kind <= in_kind;
    out_last <= in_last;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // CREDIT BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= out_credit;
    end
  end

endmodule
