// In-order result queue and output register of one row of a tile.
module result_queue
  import whitener_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ALLOCATION AT THE ROW INPUT
  output logic              space,
  output logic [SLOT_W-1:0] tail,
  input  logic              alloc_valid,
  input  logic              alloc_ready,      // passed element or leakage zero
  input  logic [LINK_W-1:0] alloc_data,
  input  logic [2:0]        alloc_kind,
  input  logic              alloc_last,

  // RESULTS
  input  logic              fill0_valid,
  input  logic [SLOT_W-1:0] fill0_slot,
  input  logic [LINK_W-1:0] fill0_data,
  input  logic              fill1_valid,
  input  logic [SLOT_W-1:0] fill1_slot,
  input  logic [LINK_W-1:0] fill1_data,

  // LINK OUTPUT
  output logic [LINK_W-1:0] out_data,
  output logic              out_valid,
  output logic [2:0]        out_kind,
  output logic              out_last,
  input  logic              out_credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(LINK_DEPTH + 1);

  logic [SLOT_W-1:0]   head;
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W-1:0]  count_next;
  logic [CREDIT_W-1:0] credits;
  logic [DEPTH-1:0]    ready;
  logic [LINK_W-1:0]   data [DEPTH];
  logic [3:0]          meta [DEPTH];   // {last, kind}
  logic                send;
  logic [CREDIT_W-1:0] credits_after_send;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + SLOT_W'(1);
  endfunction

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic alloc_hit;
    logic fill0_hit;
    logic fill1_hit;
    logic meta_clk;
    logic data_clk;
    logic [3:0] meta_q;
    logic [LINK_W-1:0] data_q;

    assign alloc_hit = alloc_valid && tail == SLOT_W'(e);
    assign fill0_hit = fill0_valid && fill0_slot == SLOT_W'(e);
    assign fill1_hit = fill1_valid && fill1_slot == SLOT_W'(e);

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (alloc_hit),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (alloc_hit || fill0_hit || fill1_hit),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_q <= {alloc_last, alloc_kind};
    end

    always_ff @(posedge data_clk) begin
      if (fill0_hit) begin
        data_q <= fill0_data;
      end else if (fill1_hit) begin
        data_q <= fill1_data;
      end else begin
        data_q <= alloc_data;
      end
    end

    assign meta[e] = meta_q;
    assign data[e] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[e] <= 1'b0;
      end else if (alloc_hit) begin
        ready[e] <= alloc_ready;
      end else if (fill0_hit || fill1_hit) begin
        ready[e] <= 1'b1;
      end else if (send && head == SLOT_W'(e)) begin
        ready[e] <= 1'b0;
      end
    end
  end

  // POINTERS AND CREDITS
  assign send = (count != '0) && ready[head] && (credits != '0);
  assign count_next = count + COUNT_W'(alloc_valid) - COUNT_W'(send);

  // The link credit only selects between precomputed counts
  assign credits_after_send = credits - CREDIT_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      credits <= CREDIT_W'(LINK_DEPTH);
      space <= 1'b1;
    end else begin
      if (alloc_valid) begin
        tail <= next_slot(tail);
      end
      if (send) begin
        head <= next_slot(head);
      end
      count <= count_next;
      credits <= out_credit ? credits_after_send + CREDIT_W'(1) : credits_after_send;
      space <= count_next < COUNT_W'(DEPTH);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= data[head];
      out_kind <= meta[head][2:0];
      out_last <= meta[head][3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(alloc_valid && count == COUNT_W'(DEPTH)));
      fill0_pending: assert (!(fill0_valid && ready[fill0_slot]));
      fill1_pending: assert (!(fill1_valid && ready[fill1_slot]));
      credit_limit: assert (credits <= CREDIT_W'(LINK_DEPTH));
    end
  end

endmodule
