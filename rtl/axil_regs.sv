// AXI4-Lite register file on cfg_clk with the staged and committed chirp settings.
module axil_regs (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic [8:0]  committed_bins,
  output logic [7:0]  committed_leak_first,
  output logic [4:0]  committed_leak_count,
  output logic [15:0] committed_lambda,
  output logic [15:0] committed_weight,
  output logic [4:0]  committed_delta_shift,

  input  logic        frame_error,            // clk domain, held two clk cycles
  input  logic        chirp_done,             // clk domain, held two clk cycles
  input  logic        busy,
  input  logic [15:0] chirp_count,

  output logic        init_request,
  input  logic        init_ack,
  output logic        fs_read_request,
  output logic [8:0]  fs_read_address,
  input  logic        fs_read_ack,
  input  logic [63:0] fs_read_data
);

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] BINS        = 10'h001;
  localparam logic [9:0] LEAK_FIRST  = 10'h002;
  localparam logic [9:0] LEAK_COUNT  = 10'h003;
  localparam logic [9:0] LAMBDA      = 10'h004;
  localparam logic [9:0] WEIGHT      = 10'h005;
  localparam logic [9:0] DELTA_SHIFT = 10'h006;
  localparam logic [9:0] STATUS      = 10'h007;
  localparam logic [9:0] IRQ_ENABLE  = 10'h008;
  localparam logic [9:0] CHIRPS      = 10'h009;
  localparam logic [9:0] COMMITTED   = 10'h00A;
  localparam logic [9:0] FS_ADDR     = 10'h00C;
  localparam logic [9:0] FS_DATA_LO  = 10'h00D;
  localparam logic [9:0] FS_DATA_HI  = 10'h00E;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // WRITE CHANNELS
  // Address and data are held until both are in, then written on the next
  // edge together with the B response.
  logic        aw_held_q;
  logic [9:0]  aw_index_q;
  logic        w_held_q;
  logic [15:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic        aw_held_d;
  logic        w_held_d;
  logic        bvalid_d;

  assign aw_take   = s_axil_awvalid && s_axil_awready;
  assign w_take    = s_axil_wvalid && s_axil_wready;
  assign write     = aw_held_q && w_held_q;
  assign aw_held_d = (aw_held_q && !write) || aw_take;
  assign w_held_d  = (w_held_q && !write) || w_take;
  assign bvalid_d  = write || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      aw_held_q      <= 1'b0;
      w_held_q       <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_held_q      <= aw_held_d;
      w_held_q       <= w_held_d;
      s_axil_bvalid  <= bvalid_d;
      s_axil_awready <= !aw_held_d && !bvalid_d;
      s_axil_wready  <= !w_held_d && !bvalid_d;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_index_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata[15:0];
      w_strb_q <= s_axil_wstrb[1:0];
    end
  end

  // REGISTER WORDS
  // Every word sits behind its own clock gate. The gate also opens during
  // reset, so that the synchronous reset reaches the flops.
  logic [8:0]  bins_q;
  logic [7:0]  leak_first_q;
  logic [4:0]  leak_count_q;
  logic [15:0] lambda_q;
  logic [15:0] weight_q;
  logic [4:0]  delta_shift_q;
  logic [2:0]  irq_enable_q;
  logic [8:0]  fs_address_q;
  logic        commit;
  logic        commit_valid;
  logic        commit_ok;
  logic [8:0]  word_enable;
  logic [8:0]  word_clk;

  assign commit       = write && aw_index_q == CTRL && w_strb_q[0] && w_data_q[0];
  assign commit_valid = !bins_q[0] && bins_q >= 9'd64 && bins_q <= 9'd256
                      && {1'b0, leak_first_q} + {4'd0, leak_count_q} <= bins_q
                      && leak_count_q <= 5'd16 && delta_shift_q <= 5'd16;
  assign commit_ok    = commit && commit_valid;

  assign word_enable[0] = !rst_n || (write && aw_index_q == BINS);
  assign word_enable[1] = !rst_n || (write && aw_index_q == LEAK_FIRST);
  assign word_enable[2] = !rst_n || (write && aw_index_q == LEAK_COUNT);
  assign word_enable[3] = !rst_n || (write && aw_index_q == LAMBDA);
  assign word_enable[4] = !rst_n || (write && aw_index_q == WEIGHT);
  assign word_enable[5] = !rst_n || (write && aw_index_q == DELTA_SHIFT);
  assign word_enable[6] = !rst_n || (write && aw_index_q == IRQ_ENABLE);
  assign word_enable[7] = !rst_n || (write && aw_index_q == FS_ADDR);
  assign word_enable[8] = !rst_n || commit_ok;

  for (genvar word = 0; word < 9; word++) begin : g_gate
    clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      (word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    if (!rst_n) begin
      bins_q <= 9'd256;
    end else begin
      if (w_strb_q[0]) bins_q[7:0] <= w_data_q[7:0];
      if (w_strb_q[1]) bins_q[8] <= w_data_q[8];
    end
  end

  always_ff @(posedge word_clk[1]) begin
    if (!rst_n) begin
      leak_first_q <= 8'd0;
    end else if (w_strb_q[0]) begin
      leak_first_q <= w_data_q[7:0];
    end
  end

  always_ff @(posedge word_clk[2]) begin
    if (!rst_n) begin
      leak_count_q <= 5'd0;
    end else if (w_strb_q[0]) begin
      leak_count_q <= w_data_q[4:0];
    end
  end

  always_ff @(posedge word_clk[3]) begin
    if (!rst_n) begin
      lambda_q <= 16'hFF00;
    end else begin
      if (w_strb_q[0]) lambda_q[7:0] <= w_data_q[7:0];
      if (w_strb_q[1]) lambda_q[15:8] <= w_data_q[15:8];
    end
  end

  always_ff @(posedge word_clk[4]) begin
    if (!rst_n) begin
      weight_q <= 16'h169B;
    end else begin
      if (w_strb_q[0]) weight_q[7:0] <= w_data_q[7:0];
      if (w_strb_q[1]) weight_q[15:8] <= w_data_q[15:8];
    end
  end

  always_ff @(posedge word_clk[5]) begin
    if (!rst_n) begin
      delta_shift_q <= 5'd8;
    end else if (w_strb_q[0]) begin
      delta_shift_q <= w_data_q[4:0];
    end
  end

  always_ff @(posedge word_clk[6]) begin
    if (!rst_n) begin
      irq_enable_q <= 3'd0;
    end else if (w_strb_q[0]) begin
      irq_enable_q <= w_data_q[2:0];
    end
  end

  always_ff @(posedge word_clk[7]) begin
    if (!rst_n) begin
      fs_address_q <= 9'd0;
    end else begin
      if (w_strb_q[0]) fs_address_q[7:0] <= w_data_q[7:0];
      if (w_strb_q[1]) fs_address_q[8] <= w_data_q[8];
    end
  end

  // COMMITTED SET
  // Read by the clk domain at a chirp's first beat. All bits change on one
  // cfg_clk edge, so a chirp sees either the whole old or the whole new set.
  always_ff @(posedge word_clk[8]) begin
    if (!rst_n) begin
      committed_bins        <= 9'd256;
      committed_leak_first  <= 8'd0;
      committed_leak_count  <= 5'd0;
      committed_lambda      <= 16'hFF00;
      committed_weight      <= 16'h169B;
      committed_delta_shift <= 5'd8;
    end else begin
      committed_bins        <= bins_q;
      committed_leak_first  <= leak_first_q;
      committed_leak_count  <= leak_count_q;
      committed_lambda      <= lambda_q;
      committed_weight      <= weight_q;
      committed_delta_shift <= delta_shift_q;
    end
  end

  // STATUS AND IRQ
  logic [2:0] status_q;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = {chirp_done, frame_error, commit && !commit_valid};
  assign status_clear = (write && aw_index_q == STATUS && w_strb_q[0]) ? w_data_q[2:0] : 3'd0;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      status_q <= 3'd0;
      irq      <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      irq      <= |(status_q & irq_enable_q);
    end
  end

  // INIT REQUEST
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      init_request <= 1'b0;
    end else if (write && aw_index_q == CTRL && w_strb_q[0] && w_data_q[1]) begin
      init_request <= 1'b1;
    end else if (init_ack) begin
      init_request <= 1'b0;
    end
  end

  // READ CHANNEL
  logic       ar_held_q;
  logic [9:0] ar_index_q;
  logic       ar_take;
  logic       fs_word;
  logic       answer;
  logic       ar_held_d;
  logic       rvalid_d;

  assign ar_take   = s_axil_arvalid && s_axil_arready;
  assign fs_word   = ar_index_q == FS_DATA_LO || ar_index_q == FS_DATA_HI;
  assign answer    = ar_held_q && (!fs_word || (fs_read_request && fs_read_ack));
  assign ar_held_d = (ar_held_q && !answer) || ar_take;
  assign rvalid_d  = answer || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ar_held_q       <= 1'b0;
      s_axil_rvalid   <= 1'b0;
      s_axil_arready  <= 1'b0;
      fs_read_request <= 1'b0;
    end else begin
      ar_held_q      <= ar_held_d;
      s_axil_rvalid  <= rvalid_d;
      s_axil_arready <= !ar_held_d && !rvalid_d;
      // Factor store reads wait for the previous handshake to close
      if (ar_held_q && fs_word && !fs_read_request && !fs_read_ack) begin
        fs_read_request <= 1'b1;
      end else if (fs_read_ack) begin
        fs_read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_index_q <= s_axil_araddr[11:2];
    end
    if (ar_held_q && fs_word && !fs_read_request && !fs_read_ack) begin
      fs_read_address <= fs_address_q;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (answer) begin
      case (ar_index_q)
        BINS:        s_axil_rdata <= {23'd0, bins_q};
        LEAK_FIRST:  s_axil_rdata <= {24'd0, leak_first_q};
        LEAK_COUNT:  s_axil_rdata <= {27'd0, leak_count_q};
        LAMBDA:      s_axil_rdata <= {16'd0, lambda_q};
        WEIGHT:      s_axil_rdata <= {16'd0, weight_q};
        DELTA_SHIFT: s_axil_rdata <= {27'd0, delta_shift_q};
        STATUS:      s_axil_rdata <= {23'd0, busy, 5'd0, status_q};
        IRQ_ENABLE:  s_axil_rdata <= {29'd0, irq_enable_q};
        CHIRPS:      s_axil_rdata <= {16'd0, chirp_count};
        COMMITTED:   s_axil_rdata <= {5'd0, committed_delta_shift, committed_leak_count, committed_leak_first, committed_bins};
        FS_ADDR:     s_axil_rdata <= {23'd0, fs_address_q};
        FS_DATA_LO:  s_axil_rdata <= fs_read_data[31:0];
        FS_DATA_HI:  s_axil_rdata <= fs_read_data[63:32];
        default:     s_axil_rdata <= 32'd0;
      endcase
    end
  end

endmodule
