// Element FIFO at a chain input of a tile.
module element_fifo
  import whitener_pkg::*;
#(
  parameter int DEPTH = LINK_DEPTH,
  parameter int WIDTH = LINK_W + 4,
  parameter int FLAG_W = 4              // top bits of the head word from a register
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic [$clog2(DEPTH):0] level,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_after_pop;
  logic [WIDTH-1:0]     entry [DEPTH];

  function automatic logic [POINTER_W-1:0] next_entry(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // STORAGE
  // The link input goes straight to the D pins, the write enable only to
  // the clock gates.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[e] = stored;
  end

  // POINTERS
  // The link valid only selects between precomputed counts
  assign count_after_pop = count - (POINTER_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= next_entry(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_entry(read_pointer);
      end
      count <= in_valid ? count_after_pop + (POINTER_W+1)'(1) : count_after_pop;
    end
  end

  // HEAD FLAGS
  // The sequencer arbitrates on {last, kind} of the head, so these bits leave
  // a register that follows the read pointer instead of the entry
  // multiplexer. A word written in the cycle it becomes the head is taken
  // from the input.
  logic [POINTER_W-1:0] read_next;
  logic [FLAG_W-1:0]    flags_here;
  logic [FLAG_W-1:0]    flags_next;
  logic [FLAG_W-1:0]    head_flags;

  assign read_next = next_entry(read_pointer);
  assign flags_here = (in_valid && write_pointer == read_pointer) ? in_data[WIDTH-1 -: FLAG_W]
                                                                  : entry[read_pointer][WIDTH-1 -: FLAG_W];
  assign flags_next = (in_valid && write_pointer == read_next) ? in_data[WIDTH-1 -: FLAG_W]
                                                               : entry[read_next][WIDTH-1 -: FLAG_W];

  always_ff @(posedge clk) begin
    head_flags <= pop ? flags_next : flags_here;
  end

  assign level = count;
  assign head_valid = (count != '0);
  assign head_data = {head_flags, entry[read_pointer][WIDTH-FLAG_W-1:0]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(in_valid && count == (POINTER_W+1)'(DEPTH)));
      no_underflow: assert (!(pop && count == '0));
      head_flags_follow: assert (count == '0 || head_flags == entry[read_pointer][WIDTH-1 -: FLAG_W]);
    end
  end

endmodule
