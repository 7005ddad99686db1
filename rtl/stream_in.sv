// Input stream registers, chirp framing and sample packing for the corner turn.
module stream_in
  import whitener_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tuser,
  output logic             s_axis_tready,

  input  logic             store_ready,       // factor store initialised after rst_n
  input  logic [8:0]       committed_bins,
  input  logic [7:0]       committed_leak_first,
  input  logic [4:0]       committed_leak_count,
  input  logic [15:0]      committed_lambda,
  input  logic [15:0]      committed_weight,

  input  logic             pair_release,      // oldest unreleased bin pair read for the last time
  input  logic             queued_take,
  output logic             queued_valid,      // oldest received chirp still to be read
  output logic [8:0]       queued_bins,
  output logic [7:0]       queued_leak_first,
  output logic [4:0]       queued_leak_count,
  output logic [15:0]      queued_lambda,
  output logic [15:0]      queued_weight,
  output logic [1:0]       queued_profile,
  output logic [7:0]       queued_base,

  output logic             progress_valid,    // a chirp is being written
  output logic [1:0]       progress_profile,
  output logic [15:0]      progress_lambda,

  output logic             write_valid,
  output logic [2:0]       write_macro,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data,

  output logic             frame_error        // held two cycles for cfg_clk
);

  // PIN REGISTERS
  // The port flops take every cycle without an enable because the range FFT
  // leaves about 3 ns. A beat counts only if tready was high in that cycle.
  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic [1:0]  pin_user;
  logic        ready_q;
  logic        taken_q;

  always_ff @(posedge clk) begin
    pin_data  <= s_axis_tdata;
    pin_valid <= s_axis_tvalid;
    pin_last  <= s_axis_tlast;
    pin_user  <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= ready_q;
    end
  end

  assign s_axis_tready = ready_q;

  logic beat_valid;
  assign beat_valid = pin_valid & taken_q;

  // CHIRP FRAMING
  logic       in_chirp_q;                     // a chirp has started
  logic       discard_q;                      // dropping beats up to the next tlast
  logic [8:0] base_q;                         // first bin pair of the current chirp's region
  logic [2:0] macro_q;                        // channel mod 6
  logic       group_q;                        // channel div 6
  logic [7:0] bin_q;

  logic [8:0]  chirp_bins_q;
  logic [7:0]  chirp_leak_first_q;
  logic [4:0]  chirp_leak_count_q;
  logic [15:0] chirp_lambda_q;
  logic [15:0] chirp_weight_q;
  logic [1:0]  chirp_profile_q;
  logic [7:0]  chirp_base_q;

  logic       first;
  logic       final_beat;
  logic       keep;
  logic       chirp_end;
  logic       error;
  logic       in_chirp_d;
  logic       discard_d;
  logic [8:0] base_d;
  logic [2:0] macro_d;
  logic       group_d;
  logic [7:0] bin_d;
  logic [2:0] beat_macro;
  logic       beat_group;
  logic [7:0] beat_bin;

  localparam logic [2:0] LAST_MACRO = 3'((CHANNELS - 1) % 6);
  localparam logic       LAST_GROUP = 1'((CHANNELS - 1) / 6);

  assign first      = !in_chirp_q && !discard_q;
  assign beat_macro = first ? 3'd0 : macro_q;
  assign beat_group = first ? 1'b0 : group_q;
  assign beat_bin   = first ? 8'd0 : bin_q;
  assign final_beat = !first && macro_q == LAST_MACRO && group_q == LAST_GROUP && ({1'b0, bin_q} == chirp_bins_q - 9'd1);

  always_comb begin
    keep         = 1'b0;
    chirp_end    = 1'b0;
    error        = 1'b0;
    in_chirp_d   = in_chirp_q;
    discard_d    = discard_q;
    base_d       = base_q;
    macro_d      = macro_q;
    group_d      = group_q;
    bin_d        = bin_q;

    if (beat_valid) begin
      if (discard_q) begin
        discard_d = !pin_last;
      end else if (pin_last && !final_beat) begin
        // Early tlast: drop the partial chirp and reuse its region
        error      = 1'b1;
        in_chirp_d = 1'b0;
      end else if (final_beat && !pin_last) begin
        error      = 1'b1;
        in_chirp_d = 1'b0;
        discard_d  = 1'b1;
      end else begin
        keep = 1'b1;
        if (final_beat) begin
          chirp_end    = 1'b1;
          in_chirp_d   = 1'b0;
          base_d       = base_q + {1'b0, chirp_bins_q[8:1]};
        end else begin
          in_chirp_d = 1'b1;
          if ({1'b0, beat_bin} == chirp_bins_q - 9'd1 && !first) begin
            bin_d = 8'd0;
            if (beat_macro == 3'd5) begin
              macro_d = 3'd0;
              group_d = 1'b1;
            end else begin
              macro_d = beat_macro + 3'd1;
              group_d = beat_group;
            end
          end else begin
            bin_d   = beat_bin + 8'd1;
            macro_d = beat_macro;
            group_d = beat_group;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_chirp_q   <= 1'b0;
      discard_q    <= 1'b0;
      base_q       <= 9'd0;
      macro_q      <= 3'd0;
      group_q      <= 1'b0;
      bin_q        <= 8'd0;
    end else begin
      in_chirp_q   <= in_chirp_d;
      discard_q    <= discard_d;
      base_q       <= base_d;
      macro_q      <= macro_d;
      group_q      <= group_d;
      bin_q        <= bin_d;
    end
  end

  // Settings snapshot, taken one edge after the first beat was accepted
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (beat_valid && first),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    chirp_bins_q       <= committed_bins;
    chirp_leak_first_q <= committed_leak_first;
    chirp_leak_count_q <= committed_leak_count;
    chirp_lambda_q     <= committed_lambda;
    chirp_weight_q     <= committed_weight;
    chirp_profile_q    <= pin_user;
    chirp_base_q       <= base_q[7:0];
  end

  assign progress_valid   = in_chirp_q;
  assign progress_profile = chirp_profile_q;
  assign progress_lambda  = chirp_lambda_q;

  // BUFFER REGIONS
  // Each chirp fills BINS/2 consecutive bin pairs of a ring of 256, and the
  // chain entry releases them in order once it has read them for the last
  // time. A pair is free while it lies less than 256 pairs past the oldest
  // unreleased one. Only channel 0 can reach a pair that is not yet free,
  // because every later channel writes pairs that channel 0 has taken.
  logic [8:0] tail_q;                         // oldest unreleased pair

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 9'd0;
    end else if (pair_release) begin
      tail_q <= tail_q + 9'd1;
    end
  end

  // HOLD STAGE
  logic        hold_valid_q;
  logic [31:0] hold_data_q;
  logic        hold_end_q;
  logic [8:0]  hold_pair_q;
  logic [2:0]  hold_macro_q;
  logic        hold_group_q;
  logic        hold_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= keep;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q  <= pin_data;
    hold_end_q   <= chirp_end;
    hold_pair_q  <= base_q + {2'd0, beat_bin[7:1]};
    hold_macro_q <= beat_macro;
    hold_group_q <= beat_group;
    hold_odd_q   <= beat_bin[0];
  end

  // TREADY
  // tready leaves a flop, so a beat accepted now lands one beat after the
  // next one. It is accepted only if the latest pair it can need is free:
  // the next chirp's first pair, the pair after channel 0's next bin, or,
  // when the next beat ends the chirp, the first pair of the chirp after.
  logic       next_final;
  logic       next_check;
  logic [8:0] next_pair;
  logic [8:0] next_distance;

  assign next_final = macro_d == LAST_MACRO && group_d == LAST_GROUP && ({1'b0, bin_d} == chirp_bins_q - 9'd1);

  always_comb begin
    next_check = 1'b1;
    next_pair  = base_d;
    if (in_chirp_d && macro_d == 3'd0 && !group_d) begin
      next_pair = base_d + (({1'b0, bin_d} + 9'd1) >> 1);
    end else if (in_chirp_d && next_final) begin
      next_pair = base_d + {1'b0, chirp_bins_q[8:1]};
    end else if (in_chirp_d) begin
      next_check = 1'b0;
    end
  end

  assign next_distance = next_pair - tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= store_ready && !(next_check && next_distance[8]);
    end
  end

  // PACKING
  logic [31:0] low_sample_q;
  logic        low_clk;
  logic        write_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (hold_valid_q && !hold_odd_q),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hold_valid_q && hold_odd_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sample_q <= hold_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= hold_valid_q && hold_odd_q;
    end
  end

  always_ff @(posedge write_clk) begin
    write_macro   <= hold_macro_q;
    write_address <= {hold_pair_q[7], hold_group_q, hold_pair_q[6:0]};
    write_data    <= {hold_data_q, low_sample_q};
  end

  // CHIRP QUEUE
  // A chirp enters with its last beat and leaves when the chain entry starts
  // to read it. Regions of at least 32 pairs in a ring of 256 leave room for
  // at most eight received chirps.
  localparam int CHIRP_QUEUE_DEPTH = 8;

  logic       push;
  logic [2:0] push_q;
  logic [2:0] pop_q;
  logic [3:0] count_q;

  assign push = hold_valid_q && hold_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q  <= 3'd0;
      pop_q   <= 3'd0;
      count_q <= 4'd0;
    end else begin
      push_q  <= push_q + 3'(push);
      pop_q   <= pop_q + 3'(queued_take);
      count_q <= count_q + 4'(push) - 4'(queued_take);
    end
  end

  logic [CHIRP_QUEUE_DEPTH-1:0][8:0]  entry_bins;
  logic [CHIRP_QUEUE_DEPTH-1:0][7:0]  entry_leak_first;
  logic [CHIRP_QUEUE_DEPTH-1:0][4:0]  entry_leak_count;
  logic [CHIRP_QUEUE_DEPTH-1:0][15:0] entry_lambda;
  logic [CHIRP_QUEUE_DEPTH-1:0][15:0] entry_weight;
  logic [CHIRP_QUEUE_DEPTH-1:0][1:0]  entry_profile;
  logic [CHIRP_QUEUE_DEPTH-1:0][7:0]  entry_base;

  for (genvar entry = 0; entry < CHIRP_QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  bins_q;
    logic [7:0]  leak_first_q;
    logic [4:0]  leak_count_q;
    logic [15:0] lambda_q;
    logic [15:0] weight_q;
    logic [1:0]  profile_q;
    logic [7:0]  region_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && push_q == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bins_q       <= chirp_bins_q;
      leak_first_q <= chirp_leak_first_q;
      leak_count_q <= chirp_leak_count_q;
      lambda_q     <= chirp_lambda_q;
      weight_q     <= chirp_weight_q;
      profile_q    <= chirp_profile_q;
      region_q     <= chirp_base_q;
    end

    assign entry_bins[entry]       = bins_q;
    assign entry_leak_first[entry] = leak_first_q;
    assign entry_leak_count[entry] = leak_count_q;
    assign entry_lambda[entry]     = lambda_q;
    assign entry_weight[entry]     = weight_q;
    assign entry_profile[entry]    = profile_q;
    assign entry_base[entry]       = region_q;
  end

  assign queued_valid      = count_q != 4'd0;
  assign queued_bins       = entry_bins[pop_q];
  assign queued_leak_first = entry_leak_first[pop_q];
  assign queued_leak_count = entry_leak_count[pop_q];
  assign queued_lambda     = entry_lambda[pop_q];
  assign queued_weight     = entry_weight[pop_q];
  assign queued_profile    = entry_profile[pop_q];
  assign queued_base       = entry_base[pop_q];

  // FRAME ERROR
  logic [1:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 2'b00;
    end else begin
      error_q <= {error_q[0], error};
    end
  end

  assign frame_error = |error_q;

  // Every accepted beat finds its pair free, and the queue never overflows
  logic [8:0] hold_distance;

  assign hold_distance = hold_pair_q - tail_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hold_valid_q && hold_distance[8]));
      assert (!(push && count_q == 4'(CHIRP_QUEUE_DEPTH)));
      assert (!(queued_take && count_q == 4'd0));
    end
  end

endmodule
