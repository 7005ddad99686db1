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

  input  logic [1:0]       half_release,
  output logic [1:0]       half_full,
  output logic [1:0][8:0]  half_bins,
  output logic [1:0][7:0]  half_leak_first,
  output logic [1:0][4:0]  half_leak_count,
  output logic [1:0][15:0] half_lambda,
  output logic [1:0][15:0] half_weight,
  output logic [1:0][1:0]  half_profile,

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
  logic       parse_half_q;                   // half that the current chirp fills
  logic [2:0] macro_q;                        // channel mod 6
  logic       group_q;                        // channel div 6
  logic [7:0] bin_q;

  logic [8:0]  chirp_bins_q;
  logic [7:0]  chirp_leak_first_q;
  logic [4:0]  chirp_leak_count_q;
  logic [15:0] chirp_lambda_q;
  logic [15:0] chirp_weight_q;
  logic [1:0]  chirp_profile_q;

  logic       first;
  logic       final_beat;
  logic       keep;
  logic       chirp_end;
  logic       error;
  logic       in_chirp_d;
  logic       discard_d;
  logic       parse_half_d;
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
    parse_half_d = parse_half_q;
    macro_d      = macro_q;
    group_d      = group_q;
    bin_d        = bin_q;

    if (beat_valid) begin
      if (discard_q) begin
        discard_d = !pin_last;
      end else if (pin_last && !final_beat) begin
        // Early tlast: drop the partial chirp and reuse its half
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
          parse_half_d = !parse_half_q;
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
      parse_half_q <= 1'b0;
      macro_q      <= 3'd0;
      group_q      <= 1'b0;
      bin_q        <= 8'd0;
    end else begin
      in_chirp_q   <= in_chirp_d;
      discard_q    <= discard_d;
      parse_half_q <= parse_half_d;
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
  end

  assign progress_valid   = in_chirp_q;
  assign progress_profile = chirp_profile_q;
  assign progress_lambda  = chirp_lambda_q;

  // HOLD STAGE
  // A first beat waits here while its half is still being read.
  logic        hold_valid_q;
  logic [31:0] hold_data_q;
  logic        hold_first_q;
  logic        hold_end_q;
  logic        hold_half_q;
  logic [2:0]  hold_macro_q;
  logic        hold_group_q;
  logic [7:0]  hold_bin_q;
  logic        hold_blocked;
  logic        hold_take;

  assign hold_blocked = hold_valid_q && hold_first_q && half_full[hold_half_q];
  assign hold_take    = hold_valid_q && !hold_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (keep) begin
      hold_valid_q <= 1'b1;
    end else if (hold_take) begin
      hold_valid_q <= 1'b0;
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
    hold_first_q <= first;
    hold_end_q   <= chirp_end;
    hold_half_q  <= parse_half_q;
    hold_macro_q <= beat_macro;
    hold_group_q <= beat_group;
    hold_bin_q   <= beat_bin;
  end

  // TREADY
  // tready leaves a flop, so one more beat can land after it falls. It is
  // dropped as soon as the next beat could be a first beat for a full half.
  logic hazard;

  assign hazard = (!in_chirp_d && !discard_d && half_full[parse_half_d])
                || (keep && first && half_full[parse_half_q])
                || hold_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= store_ready && !hazard;
    end
  end

  // PACKING AND HALVES
  logic [31:0] low_sample_q;
  logic        low_clk;
  logic        write_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (hold_take && !hold_bin_q[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hold_take && hold_bin_q[0]),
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
      write_valid <= hold_take && hold_bin_q[0];
    end
  end

  always_ff @(posedge write_clk) begin
    write_macro   <= hold_macro_q;
    write_address <= {hold_half_q, hold_group_q, hold_bin_q[7:1]};
    write_data    <= {hold_data_q, low_sample_q};
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        half_full[half] <= 1'b0;
      end else if (hold_take && hold_end_q && hold_half_q == half[0]) begin
        half_full[half] <= 1'b1;
      end else if (half_release[half]) begin
        half_full[half] <= 1'b0;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic half_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_take && hold_end_q && hold_half_q == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_bins[half]       <= chirp_bins_q;
      half_leak_first[half] <= chirp_leak_first_q;
      half_leak_count[half] <= chirp_leak_count_q;
      half_lambda[half]     <= chirp_lambda_q;
      half_weight[half]     <= chirp_weight_q;
      half_profile[half]    <= chirp_profile_q;
    end
  end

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

  // A beat may only arrive when the hold stage can take it
  always_ff @(posedge clk) begin
    if (rst_n && keep) begin
      assert (!hold_valid_q || hold_take);
    end
  end

endmodule
