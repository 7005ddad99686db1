// Chain exit: receiver FIFO on tile 0's return chain, leakage drop and output framing.
module chain_exit
  import whitener_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [39:0] in_data,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic        in_last,
  output logic        in_credit,

  input  logic        marker_issue,
  input  logic [8:0]  marker_bins,
  output logic        marker_exit,            // marker has left the last row

  output logic        beat_valid,
  output logic [39:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready
);

  localparam int POINTER_WIDTH = $clog2(LINK_DEPTH);

  // ELEMENT FIFO
  logic [42:0]            fifo_word [LINK_DEPTH];    // {kind[1:0], last, data}, swap bit not needed here
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic                   pop;
  logic [39:0]            head_data;
  logic [1:0]             head_kind;
  logic                   head_last;

  function automatic logic [POINTER_WIDTH-1:0] pointer_after(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(LINK_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign {head_kind, head_last, head_data} = fifo_word[read_pointer_q];

  // One clock gate per entry instead of a load multiplexer on every flop
  for (genvar entry = 0; entry < LINK_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [42:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer_q == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {in_kind[1:0], in_last, in_data};
    end

    assign fifo_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      in_credit       <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= pointer_after(write_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= pointer_after(read_pointer_q);
      end
      count_q   <= count_q + {{POINTER_WIDTH{1'b0}}, in_valid} - {{POINTER_WIDTH{1'b0}}, pop};
      in_credit <= pop;
    end
  end

  assign marker_exit = in_valid && in_kind[1];

  // Leakage elements leave at once, whitened ones when the output stage is free
  assign beat_valid = count_q != '0 && !head_kind[0];
  assign pop        = count_q != '0 && (head_kind[0] || beat_ready);
  assign beat_data  = head_data;

  // BINS PER CHIRP
  // The entry pushes each chirp's BINS with its marker, so that tlast can be
  // placed on the last beat without waiting for the next marker.
  logic [8:0] bins_queue_q [4];
  logic [1:0] bins_write_q;
  logic [1:0] bins_read_q;
  logic [2:0] bins_count_q;
  logic       head_marker;
  logic [8:0] chirp_bins_q;
  logic [8:0] vector_count_q;
  logic [8:0] current_bins;
  logic [8:0] current_count;

  assign head_marker = head_kind[1];

  always_ff @(posedge clk) begin
    if (marker_issue) begin
      bins_queue_q[bins_write_q] <= marker_bins;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_write_q <= 2'd0;
      bins_read_q  <= 2'd0;
      bins_count_q <= 3'd0;
    end else begin
      if (marker_issue) begin
        bins_write_q <= bins_write_q + 2'd1;
      end
      if (pop && head_marker) begin
        bins_read_q <= bins_read_q + 2'd1;
      end
      bins_count_q <= bins_count_q + {2'd0, marker_issue} - {2'd0, pop && head_marker};
    end
  end

  assign current_bins  = head_marker ? bins_queue_q[bins_read_q] : chirp_bins_q;
  assign current_count = head_marker ? 9'd0 : vector_count_q;
  assign beat_last     = head_last && (current_count == current_bins - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_count_q <= 9'd0;
    end else if (pop) begin
      if (head_marker) begin
        chirp_bins_q <= bins_queue_q[bins_read_q];
      end
      if (!head_kind[0] && head_last) begin
        vector_count_q <= current_count + 9'd1;
      end else begin
        vector_count_q <= current_count;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && count_q == (POINTER_WIDTH + 1)'(LINK_DEPTH)));
      assert (!(marker_issue && bins_count_q == 3'd4));
      assert (!(pop && head_marker && bins_count_q == 3'd0));
    end
  end

endmodule
