// Leakage whitener top: streams, corner turn, factor store, registers and the rotation tiles.
module whitener
  import whitener_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic        s_axis_tready,

  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic clk_rst_n;
  logic cfg_rst_n_sync;

  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  // REGISTERS
  logic [8:0]  committed_bins;
  logic [7:0]  committed_leak_first;
  logic [4:0]  committed_leak_count;
  logic [15:0] committed_lambda;
  logic [15:0] committed_weight;
  logic [4:0]  committed_delta_shift;
  logic        frame_error;
  logic        chirp_done;
  logic [15:0] chirp_count;
  logic        init_busy;
  logic        entry_busy;
  logic        chain_busy;
  logic        init_request;
  logic        init_ack;
  logic        fs_read_request;
  logic [8:0]  fs_read_address;
  logic        fs_read_ack;
  logic [63:0] fs_read_data;

  axil_regs u_axil_regs (
    .cfg_clk               (cfg_clk),
    .rst_n                 (cfg_rst_n_sync),
    .scan_en               (scan_en),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .irq                   (irq),
    .committed_bins        (committed_bins),
    .committed_leak_first  (committed_leak_first),
    .committed_leak_count  (committed_leak_count),
    .committed_lambda      (committed_lambda),
    .committed_weight      (committed_weight),
    .committed_delta_shift (committed_delta_shift),
    .frame_error           (frame_error),
    .chirp_done            (chirp_done),
    .busy                  (init_busy || entry_busy || chain_busy),
    .chirp_count           (chirp_count),
    .init_request          (init_request),
    .init_ack              (init_ack),
    .fs_read_request       (fs_read_request),
    .fs_read_address       (fs_read_address),
    .fs_read_ack           (fs_read_ack),
    .fs_read_data          (fs_read_data)
  );

  // INPUT STREAM
  logic             store_ready;
  logic             pair_release;
  logic             queued_take;
  logic             queued_valid;
  logic [8:0]       queued_bins;
  logic [7:0]       queued_leak_first;
  logic [4:0]       queued_leak_count;
  logic [15:0]      queued_lambda;
  logic [15:0]      queued_weight;
  logic [1:0]       queued_profile;
  logic [7:0]       queued_base;
  logic             progress_valid;
  logic [1:0]       progress_profile;
  logic [15:0]      progress_lambda;
  logic             write_valid;
  logic [2:0]       write_macro;
  logic [8:0]       write_address;
  logic [63:0]      write_data;

  stream_in u_stream_in (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tready        (s_axis_tready),
    .store_ready          (store_ready),
    .committed_bins       (committed_bins),
    .committed_leak_first (committed_leak_first),
    .committed_leak_count (committed_leak_count),
    .committed_lambda     (committed_lambda),
    .committed_weight     (committed_weight),
    .pair_release         (pair_release),
    .queued_take          (queued_take),
    .queued_valid         (queued_valid),
    .queued_bins          (queued_bins),
    .queued_leak_first    (queued_leak_first),
    .queued_leak_count    (queued_leak_count),
    .queued_lambda        (queued_lambda),
    .queued_weight        (queued_weight),
    .queued_profile       (queued_profile),
    .queued_base          (queued_base),
    .progress_valid       (progress_valid),
    .progress_profile     (progress_profile),
    .progress_lambda      (progress_lambda),
    .write_valid          (write_valid),
    .write_macro          (write_macro),
    .write_address        (write_address),
    .write_data           (write_data),
    .frame_error          (frame_error)
  );

  // CORNER TURN
  logic            read_valid;
  logic [8:0]      read_address;
  logic [6:0]      read_tag;
  logic            transport_valid;
  logic [6:0]      transport_tag;
  logic [383:0]    transport_data;
  logic [5:0]      ct_enable;
  logic [5:0]      ct_write;
  logic [5:0][8:0] ct_address;
  logic [5:0][63:0] ct_write_data;
  logic [5:0][63:0] ct_read_data;

  corner_turn #(
    .TAG_WIDTH (7)
  ) u_corner_turn (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_macro     (write_macro),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_tag        (read_tag),
    .ct_enable       (ct_enable),
    .ct_write        (ct_write),
    .ct_address      (ct_address),
    .ct_write_data   (ct_write_data),
    .ct_read_data    (ct_read_data),
    .transport_valid (transport_valid),
    .transport_tag   (transport_tag),
    .transport_data  (transport_data)
  );

  sram_512x64 u_ct0 (
    .clk        (clk),
    .enable     (ct_enable[0]),
    .write      (ct_write[0]),
    .address    (ct_address[0]),
    .write_data (ct_write_data[0]),
    .read_data  (ct_read_data[0])
  );

  sram_512x64 u_ct1 (
    .clk        (clk),
    .enable     (ct_enable[1]),
    .write      (ct_write[1]),
    .address    (ct_address[1]),
    .write_data (ct_write_data[1]),
    .read_data  (ct_read_data[1])
  );

  sram_512x64 u_ct2 (
    .clk        (clk),
    .enable     (ct_enable[2]),
    .write      (ct_write[2]),
    .address    (ct_address[2]),
    .write_data (ct_write_data[2]),
    .read_data  (ct_read_data[2])
  );

  sram_512x64 u_ct3 (
    .clk        (clk),
    .enable     (ct_enable[3]),
    .write      (ct_write[3]),
    .address    (ct_address[3]),
    .write_data (ct_write_data[3]),
    .read_data  (ct_read_data[3])
  );

  sram_512x64 u_ct4 (
    .clk        (clk),
    .enable     (ct_enable[4]),
    .write      (ct_write[4]),
    .address    (ct_address[4]),
    .write_data (ct_write_data[4]),
    .read_data  (ct_read_data[4])
  );

  sram_512x64 u_ct5 (
    .clk        (clk),
    .enable     (ct_enable[5]),
    .write      (ct_write[5]),
    .address    (ct_address[5]),
    .write_data (ct_write_data[5]),
    .read_data  (ct_read_data[5])
  );

  // CHAIN ENTRY
  logic        target_valid;
  logic [1:0]  target_profile;
  logic [15:0] target_lambda;
  logic        next_valid;
  logic [1:0]  next_profile;
  logic [15:0] next_lambda;
  logic        prepared;
  logic        prepared_swap;
  logic        marker_issue;
  logic [8:0]  marker_bins;
  logic        marker_leak;
  logic        marker_exit;
  logic [39:0] entry_data;
  logic        entry_valid;
  logic [2:0]  entry_kind;
  logic        entry_last;
  logic        entry_credit;

  chain_entry u_chain_entry (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .queued_valid      (queued_valid),
    .queued_bins       (queued_bins),
    .queued_leak_first (queued_leak_first),
    .queued_leak_count (queued_leak_count),
    .queued_lambda     (queued_lambda),
    .queued_weight     (queued_weight),
    .queued_profile    (queued_profile),
    .queued_base       (queued_base),
    .queued_take       (queued_take),
    .pair_release      (pair_release),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_tag        (read_tag),
    .transport_valid (transport_valid),
    .transport_tag   (transport_tag),
    .transport_data  (transport_data),
    .progress_valid  (progress_valid),
    .progress_profile (progress_profile),
    .progress_lambda (progress_lambda),
    .target_valid    (target_valid),
    .target_profile  (target_profile),
    .target_lambda   (target_lambda),
    .next_valid      (next_valid),
    .next_profile    (next_profile),
    .next_lambda     (next_lambda),
    .prepared        (prepared),
    .prepared_swap   (prepared_swap),
    .marker_issue    (marker_issue),
    .marker_bins     (marker_bins),
    .marker_leak     (marker_leak),
    .busy            (entry_busy),
    .out_data        (entry_data),
    .out_valid       (entry_valid),
    .out_kind        (entry_kind),
    .out_last        (entry_last),
    .out_credit      (entry_credit)
  );

  // FACTOR STORE
  logic             fs_enable;
  logic             fs_write;
  logic [8:0]       fs_address;
  logic [63:0]      fs_write_data;
  logic [63:0]      fs_read_word;
  logic [TILES-1:0]       fac_valid;
  logic [TILES-1:0]       fac_write;
  logic [TILES-1:0][3:0]  fac_addr;
  logic [TILES-1:0][35:0] fac_wdata;
  logic [TILES-1:0]       fac_ready;
  logic [TILES-1:0]       fac_rvalid;
  logic [TILES-1:0][35:0] fac_rdata;

  factor_store u_factor_store (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .fs_enable       (fs_enable),
    .fs_write        (fs_write),
    .fs_address      (fs_address),
    .fs_write_data   (fs_write_data),
    .fs_read_data    (fs_read_word),
    .fac_valid       (fac_valid),
    .fac_write       (fac_write),
    .fac_addr        (fac_addr),
    .fac_wdata       (fac_wdata),
    .fac_ready       (fac_ready),
    .fac_rvalid      (fac_rvalid),
    .fac_rdata       (fac_rdata),
    .target_valid    (target_valid),
    .target_profile  (target_profile),
    .target_lambda   (target_lambda),
    .next_valid      (next_valid),
    .next_profile    (next_profile),
    .next_lambda     (next_lambda),
    .prepared        (prepared),
    .prepared_swap   (prepared_swap),
    .marker_issue    (marker_issue),
    .marker_leak     (marker_leak),
    .marker_exit     (marker_exit),
    .delta_shift     (committed_delta_shift),
    .init_request    (init_request),
    .init_ack        (init_ack),
    .read_request    (fs_read_request),
    .read_address    (fs_read_address),
    .read_ack        (fs_read_ack),
    .read_data       (fs_read_data),
    .store_ready     (store_ready),
    .init_busy       (init_busy)
  );

  sram_512x64 u_fs (
    .clk        (clk),
    .enable     (fs_enable),
    .write      (fs_write),
    .address    (fs_address),
    .write_data (fs_write_data),
    .read_data  (fs_read_word)
  );

  // CHAIN LINKS
  // Forward link t feeds tile t, return link t feeds tile t's return input.
  // One register stage each way on every link, the turn at the last tile included.
  logic [TILES-1:0][39:0] fwd_in_data;
  logic [TILES-1:0]       fwd_in_valid;
  logic [TILES-1:0][2:0]  fwd_in_kind;
  logic [TILES-1:0]       fwd_in_last;
  logic [TILES-1:0]       fwd_in_credit;
  logic [TILES-1:0][39:0] fwd_out_data;
  logic [TILES-1:0]       fwd_out_valid;
  logic [TILES-1:0][2:0]  fwd_out_kind;
  logic [TILES-1:0]       fwd_out_last;
  logic [TILES-1:0]       fwd_out_credit;
  logic [TILES-1:0][39:0] ret_in_data;
  logic [TILES-1:0]       ret_in_valid;
  logic [TILES-1:0][2:0]  ret_in_kind;
  logic [TILES-1:0]       ret_in_last;
  logic [TILES-1:0]       ret_in_credit;
  logic [TILES-1:0][39:0] ret_out_data;
  logic [TILES-1:0]       ret_out_valid;
  logic [TILES-1:0][2:0]  ret_out_kind;
  logic [TILES-1:0]       ret_out_last;
  logic [TILES-1:0]       ret_out_credit;
  logic [39:0]            exit_data;
  logic                   exit_valid;
  logic [2:0]             exit_kind;
  logic                   exit_last;
  logic                   exit_credit;

  link_stage u_link_entry (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_data    (entry_data),
    .in_valid   (entry_valid),
    .in_kind    (entry_kind),
    .in_last    (entry_last),
    .in_credit  (entry_credit),
    .out_data   (fwd_in_data[0]),
    .out_valid  (fwd_in_valid[0]),
    .out_kind   (fwd_in_kind[0]),
    .out_last   (fwd_in_last[0]),
    .out_credit (fwd_in_credit[0])
  );

  for (genvar tile = 1; tile < TILES; tile++) begin : g_forward
    link_stage u_link (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .in_data    (fwd_out_data[tile - 1]),
      .in_valid   (fwd_out_valid[tile - 1]),
      .in_kind    (fwd_out_kind[tile - 1]),
      .in_last    (fwd_out_last[tile - 1]),
      .in_credit  (fwd_out_credit[tile - 1]),
      .out_data   (fwd_in_data[tile]),
      .out_valid  (fwd_in_valid[tile]),
      .out_kind   (fwd_in_kind[tile]),
      .out_last   (fwd_in_last[tile]),
      .out_credit (fwd_in_credit[tile])
    );
  end

  link_stage u_link_turn (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_data    (fwd_out_data[TILES - 1]),
    .in_valid   (fwd_out_valid[TILES - 1]),
    .in_kind    (fwd_out_kind[TILES - 1]),
    .in_last    (fwd_out_last[TILES - 1]),
    .in_credit  (fwd_out_credit[TILES - 1]),
    .out_data   (ret_in_data[TILES - 1]),
    .out_valid  (ret_in_valid[TILES - 1]),
    .out_kind   (ret_in_kind[TILES - 1]),
    .out_last   (ret_in_last[TILES - 1]),
    .out_credit (ret_in_credit[TILES - 1])
  );

  for (genvar tile = 0; tile < TILES - 1; tile++) begin : g_return
    link_stage u_link (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .in_data    (ret_out_data[tile + 1]),
      .in_valid   (ret_out_valid[tile + 1]),
      .in_kind    (ret_out_kind[tile + 1]),
      .in_last    (ret_out_last[tile + 1]),
      .in_credit  (ret_out_credit[tile + 1]),
      .out_data   (ret_in_data[tile]),
      .out_valid  (ret_in_valid[tile]),
      .out_kind   (ret_in_kind[tile]),
      .out_last   (ret_in_last[tile]),
      .out_credit (ret_in_credit[tile])
    );
  end

  link_stage u_link_exit (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_data    (ret_out_data[0]),
    .in_valid   (ret_out_valid[0]),
    .in_kind    (ret_out_kind[0]),
    .in_last    (ret_out_last[0]),
    .in_credit  (ret_out_credit[0]),
    .out_data   (exit_data),
    .out_valid  (exit_valid),
    .out_kind   (exit_kind),
    .out_last   (exit_last),
    .out_credit (exit_credit)
  );

  // ROTATION TILES

  rotation_tile u_tile0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fwd_in_data    (fwd_in_data[0]),
    .fwd_in_valid   (fwd_in_valid[0]),
    .fwd_in_kind    (fwd_in_kind[0]),
    .fwd_in_last    (fwd_in_last[0]),
    .fwd_in_credit  (fwd_in_credit[0]),
    .fwd_out_data   (fwd_out_data[0]),
    .fwd_out_valid  (fwd_out_valid[0]),
    .fwd_out_kind   (fwd_out_kind[0]),
    .fwd_out_last   (fwd_out_last[0]),
    .fwd_out_credit (fwd_out_credit[0]),
    .ret_in_data    (ret_in_data[0]),
    .ret_in_valid   (ret_in_valid[0]),
    .ret_in_kind    (ret_in_kind[0]),
    .ret_in_last    (ret_in_last[0]),
    .ret_in_credit  (ret_in_credit[0]),
    .ret_out_data   (ret_out_data[0]),
    .ret_out_valid  (ret_out_valid[0]),
    .ret_out_kind   (ret_out_kind[0]),
    .ret_out_last   (ret_out_last[0]),
    .ret_out_credit (ret_out_credit[0]),
    .cfg_tile       (3'd0),
    .fac_valid      (fac_valid[0]),
    .fac_write      (fac_write[0]),
    .fac_addr       (fac_addr[0]),
    .fac_wdata      (fac_wdata[0]),
    .fac_ready      (fac_ready[0]),
    .fac_rvalid     (fac_rvalid[0]),
    .fac_rdata      (fac_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: TILE_SCAN_CHAINS])
  );

  rotation_tile u_tile1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fwd_in_data    (fwd_in_data[1]),
    .fwd_in_valid   (fwd_in_valid[1]),
    .fwd_in_kind    (fwd_in_kind[1]),
    .fwd_in_last    (fwd_in_last[1]),
    .fwd_in_credit  (fwd_in_credit[1]),
    .fwd_out_data   (fwd_out_data[1]),
    .fwd_out_valid  (fwd_out_valid[1]),
    .fwd_out_kind   (fwd_out_kind[1]),
    .fwd_out_last   (fwd_out_last[1]),
    .fwd_out_credit (fwd_out_credit[1]),
    .ret_in_data    (ret_in_data[1]),
    .ret_in_valid   (ret_in_valid[1]),
    .ret_in_kind    (ret_in_kind[1]),
    .ret_in_last    (ret_in_last[1]),
    .ret_in_credit  (ret_in_credit[1]),
    .ret_out_data   (ret_out_data[1]),
    .ret_out_valid  (ret_out_valid[1]),
    .ret_out_kind   (ret_out_kind[1]),
    .ret_out_last   (ret_out_last[1]),
    .ret_out_credit (ret_out_credit[1]),
    .cfg_tile       (3'd1),
    .fac_valid      (fac_valid[1]),
    .fac_write      (fac_write[1]),
    .fac_addr       (fac_addr[1]),
    .fac_wdata      (fac_wdata[1]),
    .fac_ready      (fac_ready[1]),
    .fac_rvalid     (fac_rvalid[1]),
    .fac_rdata      (fac_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rotation_tile u_tile2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fwd_in_data    (fwd_in_data[2]),
    .fwd_in_valid   (fwd_in_valid[2]),
    .fwd_in_kind    (fwd_in_kind[2]),
    .fwd_in_last    (fwd_in_last[2]),
    .fwd_in_credit  (fwd_in_credit[2]),
    .fwd_out_data   (fwd_out_data[2]),
    .fwd_out_valid  (fwd_out_valid[2]),
    .fwd_out_kind   (fwd_out_kind[2]),
    .fwd_out_last   (fwd_out_last[2]),
    .fwd_out_credit (fwd_out_credit[2]),
    .ret_in_data    (ret_in_data[2]),
    .ret_in_valid   (ret_in_valid[2]),
    .ret_in_kind    (ret_in_kind[2]),
    .ret_in_last    (ret_in_last[2]),
    .ret_in_credit  (ret_in_credit[2]),
    .ret_out_data   (ret_out_data[2]),
    .ret_out_valid  (ret_out_valid[2]),
    .ret_out_kind   (ret_out_kind[2]),
    .ret_out_last   (ret_out_last[2]),
    .ret_out_credit (ret_out_credit[2]),
    .cfg_tile       (3'd2),
    .fac_valid      (fac_valid[2]),
    .fac_write      (fac_write[2]),
    .fac_addr       (fac_addr[2]),
    .fac_wdata      (fac_wdata[2]),
    .fac_ready      (fac_ready[2]),
    .fac_rvalid     (fac_rvalid[2]),
    .fac_rdata      (fac_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rotation_tile u_tile3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fwd_in_data    (fwd_in_data[3]),
    .fwd_in_valid   (fwd_in_valid[3]),
    .fwd_in_kind    (fwd_in_kind[3]),
    .fwd_in_last    (fwd_in_last[3]),
    .fwd_in_credit  (fwd_in_credit[3]),
    .fwd_out_data   (fwd_out_data[3]),
    .fwd_out_valid  (fwd_out_valid[3]),
    .fwd_out_kind   (fwd_out_kind[3]),
    .fwd_out_last   (fwd_out_last[3]),
    .fwd_out_credit (fwd_out_credit[3]),
    .ret_in_data    (ret_in_data[3]),
    .ret_in_valid   (ret_in_valid[3]),
    .ret_in_kind    (ret_in_kind[3]),
    .ret_in_last    (ret_in_last[3]),
    .ret_in_credit  (ret_in_credit[3]),
    .ret_out_data   (ret_out_data[3]),
    .ret_out_valid  (ret_out_valid[3]),
    .ret_out_kind   (ret_out_kind[3]),
    .ret_out_last   (ret_out_last[3]),
    .ret_out_credit (ret_out_credit[3]),
    .cfg_tile       (3'd3),
    .fac_valid      (fac_valid[3]),
    .fac_write      (fac_write[3]),
    .fac_addr       (fac_addr[3]),
    .fac_wdata      (fac_wdata[3]),
    .fac_ready      (fac_ready[3]),
    .fac_rvalid     (fac_rvalid[3]),
    .fac_rdata      (fac_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tiles beyond the fourth exist only at 12 channels. The first four are
  // written out so that their instance names stay flat for the flow.
  for (genvar tile = 4; tile < TILES; tile++) begin : g_tile
    rotation_tile u_tile (
      .clk            (clk),
      .rst_n          (clk_rst_n),
      .fwd_in_data    (fwd_in_data[tile]),
      .fwd_in_valid   (fwd_in_valid[tile]),
      .fwd_in_kind    (fwd_in_kind[tile]),
      .fwd_in_last    (fwd_in_last[tile]),
      .fwd_in_credit  (fwd_in_credit[tile]),
      .fwd_out_data   (fwd_out_data[tile]),
      .fwd_out_valid  (fwd_out_valid[tile]),
      .fwd_out_kind   (fwd_out_kind[tile]),
      .fwd_out_last   (fwd_out_last[tile]),
      .fwd_out_credit (fwd_out_credit[tile]),
      .ret_in_data    (ret_in_data[tile]),
      .ret_in_valid   (ret_in_valid[tile]),
      .ret_in_kind    (ret_in_kind[tile]),
      .ret_in_last    (ret_in_last[tile]),
      .ret_in_credit  (ret_in_credit[tile]),
      .ret_out_data   (ret_out_data[tile]),
      .ret_out_valid  (ret_out_valid[tile]),
      .ret_out_kind   (ret_out_kind[tile]),
      .ret_out_last   (ret_out_last[tile]),
      .ret_out_credit (ret_out_credit[tile]),
      .cfg_tile       (3'(tile)),
      .fac_valid      (fac_valid[tile]),
      .fac_write      (fac_write[tile]),
      .fac_addr       (fac_addr[tile]),
      .fac_wdata      (fac_wdata[tile]),
      .fac_ready      (fac_ready[tile]),
      .fac_rvalid     (fac_rvalid[tile]),
      .fac_rdata      (fac_rdata[tile]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[tile * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out       (scan_out[tile * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN_CHAINS*TILES] = '0;

  // CHAIN EXIT AND OUTPUT STREAM
  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_last;
  logic        beat_ready;

  chain_exit u_chain_exit (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .in_data      (exit_data),
    .in_valid     (exit_valid),
    .in_kind      (exit_kind),
    .in_last      (exit_last),
    .in_credit    (exit_credit),
    .marker_issue (marker_issue),
    .marker_bins  (marker_bins),
    .marker_exit  (marker_exit),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready)
  );

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .marker_issue  (marker_issue),
    .chain_busy    (chain_busy),
    .chirp_done    (chirp_done),
    .chirp_count   (chirp_count)
  );

endmodule
