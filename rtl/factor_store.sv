// Factor store: macro FS access, profile swap engine, initialisation and software reads.
module factor_store
  import whitener_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             fs_enable,
  output logic             fs_write,
  output logic [8:0]       fs_address,
  output logic [63:0]      fs_write_data,
  input  logic [63:0]      fs_read_data,

  output logic [TILES-1:0]       fac_valid,
  output logic [TILES-1:0]       fac_write,
  output logic [TILES-1:0][3:0]  fac_addr,
  output logic [TILES-1:0][35:0] fac_wdata,
  input  logic [TILES-1:0]       fac_ready,
  input  logic [TILES-1:0]       fac_rvalid,
  input  logic [TILES-1:0][35:0] fac_rdata,

  input  logic             target_valid,
  input  logic [1:0]       target_profile,
  input  logic [15:0]      target_lambda,
  input  logic             next_valid,
  input  logic [1:0]       next_profile,
  input  logic [15:0]      next_lambda,
  output logic             prepared,          // standby banks and lambda ready for the next marker
  output logic             prepared_swap,
  input  logic             marker_issue,
  input  logic             marker_leak,
  input  logic             marker_exit,

  input  logic [4:0]       delta_shift,       // committed, cfg_clk
  input  logic             init_request,      // level from cfg_clk, held until init_ack
  output logic             init_ack,
  input  logic             read_request,      // level from cfg_clk, held until read_ack
  input  logic [8:0]       read_address,
  output logic             read_ack,
  output logic [63:0]      read_data,

  output logic             store_ready,       // first initialisation after rst_n done
  output logic             init_busy
);


  typedef enum logic [2:0] {
    IDLE,
    INIT,
    UNLOAD,
    STAGE,
    PRELOAD,
    DRAIN,
    SOFTWARE
  } state_t;

  state_t     state_q;
  logic [1:0] profile_q;                      // INIT walks all four profiles
  logic [2:0] tile_q;
  logic [3:0] index_q;
  logic [3:0] response_q;
  logic       issue_done_q;
  logic [4:0] init_shift_q;

  // PROFILE BOOKKEEPING
  logic       init_pending_q;
  logic [1:0] markers_q;                      // markers between the entry and the exit
  logic       active_valid_q;
  logic [1:0] active_profile_q;
  logic       active_dirty_q;                 // a leakage vector has updated the active bank
  logic       force_swap_q;
  logic       unload_pending_q;
  logic [1:0] unload_profile_q;
  logic [1:0] prep_profile_q;
  logic [15:0] prep_lambda_q;
  logic       prep_swap;

  logic       prepared_q;

  assign prep_swap = force_swap_q || !active_valid_q || target_profile != active_profile_q;

  // A preparation made for a chirp that was later dropped does not match
  // the chirp at the entry and is made again.
  assign prepared = prepared_q && next_valid && next_profile == prep_profile_q && next_lambda == prep_lambda_q;

  localparam logic [3:0] LAST_INDEX = 4'(FAC_RET_RECIP);

  // FAC COMMAND
  // One command at a time on the shared bus. The issue pulse, each tile's
  // valid and the taken flags are all registered, so fac_ready never
  // reaches the engine in the same cycle. A command takes three cycles.
  logic [TILES-1:0] post_q;
  logic [TILES-1:0] taken_q;
  logic             command_busy_q;
  logic             command_free;

  assign command_free = !command_busy_q || |taken_q;

  // PRELOAD QUEUE
  // Holds lambda words and words read from FS on their way to the tiles.
  logic [2:0]  queue_tile [4];
  logic [3:0]  queue_addr [4];
  logic [35:0] queue_data [4];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic        queue_push;
  logic [2:0]  queue_push_tile;
  logic [3:0]  queue_push_addr;
  logic [35:0] queue_push_data;
  logic        queue_pop;

  // FS READ PIPELINE
  logic        issue_valid_q;
  logic        issue_software_q;
  logic [2:0]  issue_tile_q;
  logic [3:0]  issue_index_q;
  logic        access_valid_q;
  logic        access_software_q;
  logic [2:0]  access_tile_q;
  logic [3:0]  access_index_q;
  logic        capture_valid_q;
  logic        capture_software_q;
  logic [2:0]  capture_tile_q;
  logic [3:0]  capture_index_q;
  logic        room;
  logic        fs_read;

  assign room = ({1'b0, queue_count_q} + {3'd0, issue_valid_q} + {3'd0, access_valid_q} + {3'd0, capture_valid_q}) < 4'd4;

  // UNLOAD RESPONSES
  logic        response_valid_q;
  logic [35:0] response_data_q;

  always_ff @(posedge clk) begin
    response_valid_q <= rst_n && state_q == UNLOAD && fac_rvalid[tile_q];
    response_data_q  <= fac_rdata[tile_q];
  end

  // SEQUENCER
  logic last_tile;

  assign last_tile = tile_q == 3'(TILES - 1);
  assign fs_read   = (state_q == PRELOAD && room) || (state_q == SOFTWARE && !issue_valid_q && !access_valid_q && !capture_valid_q && !issue_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      init_pending_q   <= 1'b1;
      init_ack         <= 1'b0;
      read_ack         <= 1'b0;
      store_ready      <= 1'b0;
      prepared_q       <= 1'b0;
      markers_q        <= 2'd0;
      active_valid_q   <= 1'b0;
      force_swap_q     <= 1'b1;
      unload_pending_q <= 1'b0;
      issue_done_q     <= 1'b0;
    end else begin
      init_ack  <= init_request;
      markers_q <= markers_q + {1'b0, marker_issue} - {1'b0, marker_exit};
      if (init_request && !init_ack) begin
        init_pending_q <= 1'b1;
      end
      if (!read_request) begin
        read_ack <= 1'b0;
      end

      if (marker_issue) begin
        prepared_q <= 1'b0;
        // A bank that no leakage vector has touched still equals its FS copy
        if (prepared_swap) begin
          unload_pending_q <= active_valid_q && active_dirty_q;
          unload_profile_q <= active_profile_q;
          active_profile_q <= prep_profile_q;
          active_valid_q   <= 1'b1;
          active_dirty_q   <= marker_leak;
          force_swap_q     <= 1'b0;
        end else begin
          active_dirty_q <= active_dirty_q || marker_leak;
        end
      end

      case (state_q)
        IDLE: begin
          tile_q       <= 3'd0;
          index_q      <= 4'd0;
          response_q   <= 4'd0;
          issue_done_q <= 1'b0;
          if (init_pending_q) begin
            state_q        <= INIT;
            prepared_q     <= 1'b0;
            init_pending_q <= 1'b0;
            init_shift_q   <= delta_shift;
            profile_q      <= 2'd0;
          end else if (unload_pending_q && markers_q == 2'd0) begin
            state_q <= UNLOAD;
          end else if (read_request && !read_ack) begin
            state_q <= SOFTWARE;
          end else if (prepared_q && target_valid && (target_profile != prep_profile_q || target_lambda != prep_lambda_q)) begin
            prepared_q <= 1'b0;
          end else if (target_valid && !prepared_q && !unload_pending_q && markers_q == 2'd0) begin
            prep_profile_q <= target_profile;
            prep_lambda_q  <= target_lambda;
            prepared_swap  <= prep_swap;
            state_q        <= STAGE;
          end
        end

        // Every profile to delta*I, one FS word a cycle
        INIT: begin
          if (index_q == LAST_INDEX) begin
            index_q <= 4'd0;
            if (last_tile) begin
              tile_q    <= 3'd0;
              profile_q <= profile_q + 2'd1;
              if (profile_q == 2'd3) begin
                state_q          <= IDLE;
                store_ready      <= 1'b1;
                active_valid_q   <= 1'b0;
                force_swap_q     <= 1'b1;
                unload_pending_q <= 1'b0;
              end
            end else begin
              tile_q <= tile_q + 3'd1;
            end
          end else begin
            index_q <= index_q + 4'd1;
          end
        end

        // Standby banks back into the old profile's slot, one tile at a time
        UNLOAD: begin
          if (!issue_done_q && command_free) begin
            index_q <= index_q + 4'd1;
            if (index_q == LAST_INDEX) begin
              issue_done_q <= 1'b1;
            end
          end
          if (response_valid_q) begin
            response_q <= response_q + 4'd1;
            if (response_q == LAST_INDEX) begin
              response_q   <= 4'd0;
              index_q      <= 4'd0;
              issue_done_q <= 1'b0;
              if (last_tile) begin
                tile_q           <= 3'd0;
                unload_pending_q <= 1'b0;
                state_q          <= IDLE;
              end else begin
                tile_q <= tile_q + 3'd1;
              end
            end
          end
        end

        // Lambda for every tile, then the new profile if the marker swaps
        STAGE: begin
          if (room) begin
            if (last_tile) begin
              tile_q  <= 3'd0;
              index_q <= 4'd0;
              state_q <= prepared_swap ? PRELOAD : DRAIN;
            end else begin
              tile_q <= tile_q + 3'd1;
            end
          end
        end

        PRELOAD: begin
          if (room) begin
            if (index_q == LAST_INDEX) begin
              index_q <= 4'd0;
              if (last_tile) begin
                state_q <= DRAIN;
              end else begin
                tile_q <= tile_q + 3'd1;
              end
            end else begin
              index_q <= index_q + 4'd1;
            end
          end
        end

        DRAIN: begin
          if (queue_count_q == 3'd0 && !issue_valid_q && !access_valid_q && !capture_valid_q && !command_busy_q) begin
            prepared_q <= 1'b1;
            state_q    <= IDLE;
          end
        end

        SOFTWARE: begin
          if (fs_read) begin
            issue_done_q <= 1'b1;
          end
          if (capture_valid_q && capture_software_q) begin
            read_ack <= 1'b1;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign init_busy = init_pending_q || state_q == INIT;

  // FS ACCESS
  logic [35:0] init_word;
  logic        init_diagonal;
  logic        init_reciprocal;

  assign init_diagonal   = index_q == 4'd0 || index_q == 4'(CHANNELS) - {1'b0, tile_q};
  assign init_reciprocal = index_q == 4'(FAC_FWD_RECIP) || index_q == 4'(FAC_RET_RECIP);

  always_comb begin
    init_word = 36'd0;
    if (init_diagonal) begin
      init_word[17:0] = 18'd1 << init_shift_q;
    end else if (init_reciprocal) begin
      init_word[21:0] = {6'd15 + {1'b0, init_shift_q}, 16'h8000};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_enable <= 1'b0;
      fs_write  <= 1'b0;
    end else begin
      fs_enable <= state_q == INIT || (state_q == UNLOAD && response_valid_q) || fs_read;
      fs_write  <= state_q == INIT || (state_q == UNLOAD && response_valid_q);
    end
  end

  // Only the low 36 bits of an FS word are ever written, the rest reads as 0
  logic [35:0] fs_word_q;

  always_ff @(posedge clk) begin
    fs_word_q <= (state_q == INIT) ? init_word : response_data_q;
  end

  assign fs_write_data = {28'd0, fs_word_q};

  always_ff @(posedge clk) begin
    if (state_q == INIT) begin
      fs_address <= {profile_q, tile_q, index_q};
    end else if (state_q == UNLOAD) begin
      fs_address <= {unload_profile_q, tile_q, response_q};
    end else if (state_q == SOFTWARE) begin
      fs_address <= read_address;
    end else begin
      fs_address <= {prep_profile_q, tile_q, index_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q   <= 1'b0;
      access_valid_q  <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      issue_valid_q   <= fs_read;
      access_valid_q  <= issue_valid_q;
      capture_valid_q <= access_valid_q;
    end
    issue_software_q   <= state_q == SOFTWARE;
    issue_tile_q       <= tile_q;
    issue_index_q      <= index_q;
    access_software_q  <= issue_software_q;
    access_tile_q      <= issue_tile_q;
    access_index_q     <= issue_index_q;
    capture_software_q <= access_software_q;
    capture_tile_q     <= access_tile_q;
    capture_index_q    <= access_index_q;
  end

  // The macro output goes into one plain register and nowhere else, so the
  // read path ends at a flop beside the macro. The queue and the software
  // word load from that register one cycle later.
  logic [35:0] fs_capture_q;

  always_ff @(posedge clk) begin
    fs_capture_q <= fs_read_data[35:0];
  end

  logic [35:0] read_word_q;

  always_ff @(posedge clk) begin
    if (capture_valid_q && capture_software_q) begin
      read_word_q <= fs_capture_q;
    end
  end

  assign read_data = {28'd0, read_word_q};

  // QUEUE
  always_comb begin
    queue_push      = 1'b0;
    queue_push_tile = capture_tile_q;
    queue_push_addr = capture_index_q;
    queue_push_data = fs_capture_q;
    if (capture_valid_q && !capture_software_q) begin
      queue_push = 1'b1;
    end else if (state_q == STAGE && room) begin
      queue_push      = 1'b1;
      queue_push_tile = tile_q;
      queue_push_addr = 4'(FAC_LAMBDA);
      queue_push_data = {20'd0, prep_lambda_q};
    end
  end

  assign queue_pop = queue_count_q != 3'd0 && command_free && state_q != UNLOAD;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_clk;
    logic [2:0]  entry_tile_q;
    logic [3:0]  entry_addr_q;
    logic [35:0] entry_data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tile_q <= queue_push_tile;
      entry_addr_q <= queue_push_addr;
      entry_data_q <= queue_push_data;
    end

    assign queue_tile[entry] = entry_tile_q;
    assign queue_addr[entry] = entry_addr_q;
    assign queue_data[entry] = entry_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // FAC PORT
  logic unload_issue;

  assign unload_issue = state_q == UNLOAD && !issue_done_q && command_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_q         <= '0;
      fac_valid      <= '0;
      taken_q        <= '0;
      command_busy_q <= 1'b0;
    end else begin
      if (unload_issue) begin
        post_q <= TILES'(1) << tile_q;
      end else if (queue_pop) begin
        post_q <= TILES'(1) << queue_tile[queue_read_q];
      end else begin
        post_q <= '0;
      end
      fac_valid <= post_q | (fac_valid & ~fac_ready);
      taken_q   <= fac_valid & fac_ready;
      if (unload_issue || queue_pop) begin
        command_busy_q <= 1'b1;
      end else if (|taken_q) begin
        command_busy_q <= 1'b0;
      end
    end
  end

  // Every tile has its own command register beside its port, loaded only by
  // commands to that tile, so no fac_ net runs along the tile row. The tile
  // ignores fac_wdata on a read, so it is left as it comes.
  logic [2:0] command_tile;

  assign command_tile = unload_issue ? tile_q : queue_tile[queue_read_q];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_command
    logic command_clk;

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      ((unload_issue || queue_pop) && command_tile == 3'(tile)),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      fac_write[tile] <= !unload_issue;
      fac_addr[tile]  <= unload_issue ? index_q : queue_addr[queue_read_q];
      fac_wdata[tile] <= queue_data[queue_read_q];
    end
  end

endmodule
