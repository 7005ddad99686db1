// Chain entry: corner-turn read scheduling, vector buffer, leakage weight and issue into tile 0.
module chain_entry
  import whitener_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             queued_valid,
  input  logic [8:0]       queued_bins,
  input  logic [7:0]       queued_leak_first,
  input  logic [4:0]       queued_leak_count,
  input  logic [15:0]      queued_lambda,
  input  logic [15:0]      queued_weight,
  input  logic [1:0]       queued_profile,
  input  logic [7:0]       queued_base,
  output logic             queued_take,
  output logic             pair_release,

  output logic             read_valid,
  output logic [8:0]       read_address,
  output logic [6:0]       read_tag,
  input  logic             transport_valid,
  input  logic [6:0]       transport_tag,
  input  logic [383:0]     transport_data,

  input  logic             progress_valid,
  input  logic [1:0]       progress_profile,
  input  logic [15:0]      progress_lambda,

  output logic             target_valid,      // oldest chirp whose marker is still to come
  output logic [1:0]       target_profile,
  output logic [15:0]      target_lambda,
  output logic             next_valid,        // chirp waiting for its marker
  output logic [1:0]       next_profile,
  output logic [15:0]      next_lambda,
  input  logic             prepared,
  input  logic             prepared_swap,
  output logic             marker_issue,
  output logic [8:0]       marker_bins,
  output logic             marker_leak,       // the chirp updates the factor
  output logic             busy,

  output logic [39:0]      out_data,
  output logic             out_valid,
  output logic [2:0]       out_kind,
  output logic             out_last,
  input  logic             out_credit
);

  // CHIRP START
  logic       read_active_q;
  logic [7:0] read_base_q;                    // first pair of the chirp's region
  logic       leak_phase_q;
  logic       read_group_q;
  logic       first_vector_q;
  logic [8:0] read_bin_q;                     // next bin still to be read
  logic [8:0] read_bins_q;
  logic [8:0] leak_end_q;
  logic [8:0] next_bins_q;
  logic [15:0] next_weight_q;
  logic        next_leak_q;
  logic       start;

  assign start       = !read_active_q && queued_valid && !next_valid;
  assign queued_take = start;

  // PAIR SCHEDULE
  // A read of group g at ring pair m returns channels 6g..6g+5 of bins 2m
  // and 2m+1. Both reads of a pair land in the same one or two vector slots.
  localparam int SLOTS = 3;
  logic [8:0] pair_base;
  logic [8:0] pair_next;
  logic       low_use;
  logic       high_use;
  logic [1:0] need;
  logic       pair_last;
  logic [2:0] free_q;
  logic [1:0] alloc_q;
  logic [1:0] alloc_high;
  logic       pair_low_use_q;
  logic       pair_high_use_q;
  logic [1:0] pair_low_slot_q;
  logic [1:0] pair_high_slot_q;
  logic       read_go;
  logic       allocate;
  logic       pair_done;

  assign pair_base = {read_bin_q[8:1], 1'b0};
  assign pair_next = pair_base + 9'd2;
  assign low_use   = !leak_phase_q || !read_bin_q[0];
  assign high_use  = !leak_phase_q || read_bin_q[0] || (read_bin_q + 9'd1 < leak_end_q);
  assign need      = {1'b0, low_use} + {1'b0, high_use};
  assign pair_last = leak_phase_q ? (pair_next >= leak_end_q) : (pair_next >= read_bins_q);

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  assign alloc_high = low_use ? slot_after(alloc_q) : alloc_q;

  // The request leaves a flop and is held for two cycles, because the
  // corner turn lets a colliding write go first and takes the read one
  // cycle later from the same request register.
  assign read_go   = read_active_q && !read_valid && (read_group_q || free_q >= {1'b0, need});
  assign allocate  = read_go && !read_group_q;
  assign pair_done = read_go && read_group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  logic [7:0] read_pair;

  assign read_pair = read_base_q + read_bin_q[8:1];

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_address <= {read_pair[7], read_group_q, read_pair[6:0]};
      read_tag     <= read_group_q
                    ? {1'b1, pair_low_use_q, pair_low_slot_q, pair_high_use_q, pair_high_slot_q}
                    : {1'b0, low_use, alloc_q, high_use, alloc_high};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q  <= 1'b0;
      read_group_q   <= 1'b0;
      leak_phase_q   <= 1'b0;
      first_vector_q <= 1'b0;
      pair_release   <= 1'b0;
    end else begin
      pair_release <= pair_done && !leak_phase_q;
      if (start) begin
        read_active_q  <= 1'b1;
        leak_phase_q   <= queued_leak_count != 5'd0;
        read_bin_q     <= (queued_leak_count != 5'd0) ? {1'b0, queued_leak_first} : 9'd0;
        first_vector_q <= 1'b1;
      end
      if (allocate) begin
        read_group_q   <= 1'b1;
        first_vector_q <= 1'b0;
      end
      if (pair_done) begin
        read_group_q <= 1'b0;
        if (!pair_last) begin
          read_bin_q <= pair_next;
        end else if (leak_phase_q) begin
          leak_phase_q <= 1'b0;
          read_bin_q   <= 9'd0;
        end else begin
          read_active_q <= 1'b0;
        end
      end
    end
  end

  // Chirp settings, loaded once a chirp
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_base_q   <= queued_base;
    read_bins_q   <= queued_bins;
    leak_end_q    <= {1'b0, queued_leak_first} + {4'd0, queued_leak_count};
    next_profile  <= queued_profile;
    next_lambda   <= queued_lambda;
    next_bins_q   <= queued_bins;
    next_weight_q <= queued_weight;
    next_leak_q   <= queued_leak_count != 5'd0;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pair_low_use_q   <= low_use;
      pair_high_use_q  <= high_use;
      pair_low_slot_q  <= alloc_q;
      pair_high_slot_q <= alloc_high;
    end
  end

  // HANDOFF TO THE SWAP ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b1;
    end else if (marker_issue) begin
      next_valid <= 1'b0;
    end
  end

  // The engine prepares the oldest chirp whose marker is still to come, as
  // soon as its first beat is in, so that a profile swap is ready in time.
  always_comb begin
    target_valid   = 1'b1;
    target_profile = next_profile;
    target_lambda  = next_lambda;
    if (!next_valid) begin
      if (queued_valid) begin
        target_profile = queued_profile;
        target_lambda  = queued_lambda;
      end else begin
        target_valid   = progress_valid;
        target_profile = progress_profile;
        target_lambda  = progress_lambda;
      end
    end
  end

  assign marker_bins = next_bins_q;
  assign marker_leak = next_leak_q;
  assign busy        = read_active_q || next_valid;

  // VECTOR BUFFER
  // Three vector slots used as a ring. A pair read lands about ten cycles
  // after two slots free up, inside the two vectors still to be sent, so
  // three slots keep one element a cycle. Each slot and read group sits
  // behind its own clock gate instead of a load multiplexer on every flop.
  localparam int GROUPS = (CHANNELS + 5) / 6;

  logic [31:0] sample [SLOTS][CHANNELS];
  logic [SLOTS-1:0] slot_ready_q;
  logic [SLOTS-1:0] slot_leak_q;
  logic [SLOTS-1:0] slot_marker_q;
  logic        tag_group;
  logic        tag_low_use;
  logic [1:0]  tag_low_slot;
  logic        tag_high_use;
  logic [1:0]  tag_high_slot;

  assign {tag_group, tag_low_use, tag_low_slot, tag_high_use, tag_high_slot} = transport_tag;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic low_hit;
    logic high_hit;

    assign low_hit  = tag_low_use && tag_low_slot == 2'(slot);
    assign high_hit = tag_high_use && tag_high_slot == 2'(slot);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int WIDTH = (CHANNELS - 6 * group < 6) ? CHANNELS - 6 * group : 6;

      logic                   group_clk;
      logic [WIDTH-1:0][31:0] group_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (transport_valid && tag_group == 1'(group) && (low_hit || high_hit)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int macro = 0; macro < WIDTH; macro++) begin
          group_q[macro] <= low_hit ? transport_data[64 * macro +: 32] : transport_data[64 * macro + 32 +: 32];
        end
      end

      for (genvar macro = 0; macro < WIDTH; macro++) begin : g_sample
        assign sample[slot][6 * group + macro] = group_q[macro];
      end
    end
  end

  // SERIALIZER
  localparam int CREDIT_WIDTH  = $clog2(LINK_DEPTH + 1);
  localparam int ELEMENT_WIDTH = $clog2(CHANNELS);

  logic [1:0]               serial_slot_q;
  logic [ELEMENT_WIDTH-1:0] element_q;

  logic [CREDIT_WIDTH-1:0] credits_q;
  logic       marker_vector;
  logic       issue;
  logic       vector_end;

  assign marker_vector = slot_marker_q[serial_slot_q] && element_q == '0;
  assign issue         = slot_ready_q[serial_slot_q] && credits_q != '0 && (!marker_vector || prepared);
  assign vector_end    = issue && element_q == ELEMENT_WIDTH'(CHANNELS - 1);
  assign marker_issue  = issue && marker_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q       <= 2'd0;
      free_q        <= 3'(SLOTS);
      serial_slot_q <= 2'd0;
      element_q     <= '0;
      slot_ready_q  <= '0;
    end else begin
      if (allocate) begin
        alloc_q <= low_use && high_use ? slot_after(slot_after(alloc_q)) : slot_after(alloc_q);
      end
      free_q <= free_q - (allocate ? {1'b0, need} : 3'd0) + {2'd0, vector_end};

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (transport_valid && tag_group
            && ((tag_low_use && tag_low_slot == slot[1:0]) || (tag_high_use && tag_high_slot == slot[1:0]))) begin
          slot_ready_q[slot] <= 1'b1;
        end else if (vector_end && serial_slot_q == slot[1:0]) begin
          slot_ready_q[slot] <= 1'b0;
        end
      end

      if (vector_end) begin
        element_q     <= '0;
        serial_slot_q <= slot_after(serial_slot_q);
      end else if (issue) begin
        element_q <= element_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      if (low_use) begin
        slot_leak_q[alloc_q]   <= leak_phase_q;
        slot_marker_q[alloc_q] <= first_vector_q;
      end
      if (high_use) begin
        slot_leak_q[alloc_high]   <= leak_phase_q;
        slot_marker_q[alloc_high] <= first_vector_q && !low_use;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_WIDTH'(LINK_DEPTH);
    end else begin
      credits_q <= credits_q - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(out_credit);
    end
  end

  // WEIGHT PIPELINE
  // Leakage samples are multiplied by the chirp's weight in two halves of
  // eight weight bits, summed in the next stage and rounded in the last.
  // Whitening samples take the factor 2^16, so the same path returns them
  // unchanged and no bypass registers are needed. The factor is chosen after
  // the multipliers rather than ahead of them, so that the kind register's
  // select tree stays off the product path.
  logic [15:0] weight_q;
  logic        stage1_valid_q;
  logic [31:0] stage1_sample_q;
  logic [2:0]  stage1_kind_q;
  logic        stage1_last_q;
  logic        stage2_valid_q;
  logic [2:0]  stage2_kind_q;
  logic        stage2_last_q;
  logic        stage3_valid_q;
  logic [2:0]  stage3_kind_q;
  logic        stage3_last_q;
  logic signed [23:0] partial_low_i_q;
  logic signed [23:0] partial_low_q_q;
  logic signed [23:0] partial_high_i_q;
  logic signed [23:0] partial_high_q_q;
  logic signed [32:0] product_i_q;
  logic signed [32:0] product_q_q;

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (marker_issue),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= next_weight_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      out_valid      <= stage3_valid_q;
    end
  end

  logic signed [23:0] weight_low_i;
  logic signed [23:0] weight_low_q;
  logic signed [23:0] weight_high_i;
  logic signed [23:0] weight_high_q;

  assign weight_low_i  = 24'($signed(stage1_sample_q[15:0]) * $signed({1'b0, weight_q[7:0]}));
  assign weight_low_q  = 24'($signed(stage1_sample_q[31:16]) * $signed({1'b0, weight_q[7:0]}));
  assign weight_high_i = 24'($signed(stage1_sample_q[15:0]) * $signed({1'b0, weight_q[15:8]}));
  assign weight_high_q = 24'($signed(stage1_sample_q[31:16]) * $signed({1'b0, weight_q[15:8]}));

  always_ff @(posedge clk) begin
    stage1_sample_q <= sample[serial_slot_q][element_q];
    stage1_kind_q   <= {marker_vector && prepared_swap, marker_vector, slot_leak_q[serial_slot_q]};
    stage1_last_q   <= element_q == ELEMENT_WIDTH'(CHANNELS - 1);

    // Partial products
    stage2_kind_q    <= stage1_kind_q;
    stage2_last_q    <= stage1_last_q;
    partial_low_i_q  <= stage1_kind_q[0] ? weight_low_i : 24'sd0;
    partial_low_q_q  <= stage1_kind_q[0] ? weight_low_q : 24'sd0;
    partial_high_i_q <= stage1_kind_q[0] ? weight_high_i : 24'($signed(stage1_sample_q[15:0])) <<< 8;
    partial_high_q_q <= stage1_kind_q[0] ? weight_high_q : 24'($signed(stage1_sample_q[31:16])) <<< 8;

    // Sum
    stage3_kind_q <= stage2_kind_q;
    stage3_last_q <= stage2_last_q;
    product_i_q   <= 33'(partial_low_i_q) + (33'(partial_high_i_q) <<< 8);
    product_q_q   <= 33'(partial_low_q_q) + (33'(partial_high_q_q) <<< 8);

    // Rounding
    out_kind <= stage3_kind_q;
    out_last <= stage3_last_q;
    out_data <= {weight_round(product_q_q), weight_round(product_i_q)};
  end

  // Round half to even by 2^16. The result is within 16 bits, so it never
  // needs the saturation of the 20-bit element.
  function automatic logic [19:0] weight_round(input logic signed [32:0] product);
    logic signed [16:0] quotient;
    logic        [15:0] remainder;
    logic signed [16:0] rounded;
    quotient  = product[32:16];
    remainder = product[15:0];
    rounded   = quotient;
    if (remainder > 16'h8000 || (remainder == 16'h8000 && quotient[0])) begin
      rounded = quotient + 17'sd1;
    end
    return {{3{rounded[16]}}, rounded};
  endfunction

endmodule
