// Shift bench for the scan chains of a final netlist.
`timescale 1ns/1ps
module scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam time HALF_PERIOD = 20ns;   // 40 ns shift

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0] stimulus [MAX_CYCLES];

  always #(HALF_PERIOD) clk = ~clk;

  // DUT IN SHIFT
  // cfg_clk is clk itself, as the chip bypasses its divider in test mode.
`ifdef LEVEL_TOP
  whitener dut (
    .clk            (clk),
    .cfg_clk        (clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   ('0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rotation_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fwd_in_data    ('0),
    .fwd_in_valid   (1'b0),
    .fwd_in_kind    ('0),
    .fwd_in_last    (1'b0),
    .fwd_in_credit  (),
    .fwd_out_data   (),
    .fwd_out_valid  (),
    .fwd_out_kind   (),
    .fwd_out_last   (),
    .fwd_out_credit (1'b0),
    .ret_in_data    ('0),
    .ret_in_valid   (1'b0),
    .ret_in_kind    ('0),
    .ret_in_last    (1'b0),
    .ret_in_credit  (),
    .ret_out_data   (),
    .ret_out_valid  (),
    .ret_out_kind   (),
    .ret_out_last   (),
    .ret_out_credit (1'b0),
    .cfg_tile       ('0),
    .fac_valid      (1'b0),
    .fac_write      (1'b0),
    .fac_addr       ('0),
    .fac_wdata      ('0),
    .fac_ready      (),
    .fac_rvalid     (),
    .fac_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // SHIFT
  // scan_out is recorded before each rising edge, so line n holds the
  // chains' outputs after n shifts, and scan_in changes on the falling edge.
  string stimulus_file, response_file;
  int cycles, response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "scan_tb needs +stimulus, +response and +cycles up to %0d", MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%08h", 32'(scan_out));
      scan_in = stimulus[cycle][CHAINS-1:0];
      @(negedge clk);
    end
    $fdisplay(response, "done");
    $fclose(response);
    $finish;
  end

endmodule
