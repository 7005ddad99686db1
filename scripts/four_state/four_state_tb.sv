// Reset bench in four states: inputs start unknown, and no control output may stay unknown after reset.
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime HALF_PERIOD = 4.25ns;   // clk 8.5 ns
  localparam int RUN_CYCLES = 400;
  localparam int READ_CYCLE = 60;
  localparam logic [11:0] STATUS = 12'h01C;

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 'x;
  logic        s_axis_tlast = 'x;
  logic [1:0]  s_axis_tuser = 'x;
  wire         s_axis_tready;
  wire  [39:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 'x;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_awvalid = 'x;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_wvalid = 'x;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 'x;
  logic [11:0] s_axil_araddr = 'x;
  logic        s_axil_arvalid = 'x;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 'x;
  wire         irq;
  logic        scan_en = 'x;
  logic        test_mode = 'x;
  logic [31:0] scan_in = 'x;
  wire  [31:0] scan_out;

  whitener dut (.*);

  // CLOCKS
  // Both clocks change in one process, so that a cfg_clk edge and its clk
  // edge fall in the same time step and neither domain sees the other's
  // new values early.
  initial forever begin
    #(HALF_PERIOD);
    clk = 1'b1;
    cfg_clk = !cfg_clk;
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  // CONTROL OUTPUTS
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  logic [31:0] read_data;
  logic        read_done = 1'b0;

  task automatic report_unknown(input string name, input string value);
    unknown++;
    if (unknown <= 20)
      $display("four-state: %s is %s at %0t ps", name, value, $realtime);
  endtask

  task automatic check(input string name, input logic [31:0] value);
    if ($isunknown(value))
      report_unknown(name, $sformatf("%b", value));
  endtask

  always @(clk) begin
    if (checking) begin
      samples++;
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      check("irq", irq);
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_bresp", s_axil_bresp);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("s_axil_rresp", s_axil_rresp);
      check("scan_out", scan_out);
      if (s_axil_rvalid === 1'b1)
        check("s_axil_rdata with rvalid", s_axil_rdata);
      if (m_axis_tvalid === 1'b1) begin
        check("m_axis_tdata[39:32] with tvalid", m_axis_tdata[39:32]);
        check("m_axis_tdata[31:0] with tvalid", m_axis_tdata[31:0]);
      end
    end
  end

  // RESET SEQUENCE
  // Both resets fall together at the minimum low times of the integration
  // notes, rst_n for 4 clk cycles and cfg_rst_n for 4 cfg_clk cycles. The
  // inputs stay unknown until rst_n rises, and data inputs stay unknown after.
  int   ready_cycle = -1;
  logic skip_cfg_reset;

  initial begin
    skip_cfg_reset = $test$plusargs("skip_cfg_reset");
    if (skip_cfg_reset)
      cfg_rst_n = 1'b1;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;

    // Each domain runs from the second edge after it samples its reset high
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    checking = 1'b1;
    $display("four-state: checking from %0t ps", $realtime);

    // Bad input: one control register of the AXI4-Lite slave loses its value
    if ($test$plusargs("x_register")) begin
      force dut.\u_axil_regs.w_held_q = 1'bx;
      @(negedge clk);
      release dut.\u_axil_regs.w_held_q ;
      $display("four-state: u_axil_regs.w_held_q set unknown at %0t ps", $time);
    end

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (cycle == READ_CYCLE)
        fork
          read_register(STATUS);
        join_none
      if (ready_cycle < 0 && s_axis_tready === 1'b1)
        ready_cycle = cycle;
      @(negedge clk);
    end

    $display("four-state: s_axis_tready rose %0d clk cycles after the check started", ready_cycle);
    $display("four-state: data outputs at the end: m_axis_tdata %h, s_axil_rdata %h", m_axis_tdata, s_axil_rdata);
    $display("four_state_tb done: %0d samples, %0d unknown, register read %0s", samples, unknown,
             read_done ? "done" : "not done");
    $finish;
  end

  // AXI4-LITE READ
  // Inputs change on falling clk edges, away from every cfg_clk rising edge.
  task automatic read_register(input logic [11:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    while (s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
    read_data = s_axil_rdata;
    read_done = 1'b1;
    $display("four-state: read %h from %h at %0t ps", read_data, address, $time);
    if ($isunknown(read_data))
      report_unknown("read data", $sformatf("%h", read_data));
  endtask

endmodule
