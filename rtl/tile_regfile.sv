// Clock-gated flip-flop register file for the factor banks of a tile.
module tile_regfile
  import whitener_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // READ PORTS
  // The address is given one cycle before the data is used, so that the
  // one-hot select is a flop and the read itself is an AND-OR tree.
  input  logic              read0_enable,
  input  logic [WORD_W-1:0] read0_address,
  output logic [39:0]       read0_data,
  input  logic              read1_enable,
  input  logic [WORD_W-1:0] read1_address,
  output logic [39:0]       read1_data,
  input  logic              read2_enable,
  input  logic [WORD_W-1:0] read2_address,
  output logic [39:0]       read2_data,

  // WRITE PORTS
  // field[0] writes the entry, field[1] the reciprocal of a diagonal word
  input  logic              write0_enable,
  input  logic [WORD_W-1:0] write0_address,
  input  logic [1:0]        write0_field,
  input  logic [39:0]       write0_data,
  input  logic              write1_enable,
  input  logic [WORD_W-1:0] write1_address,
  input  logic [1:0]        write1_field,
  input  logic [39:0]       write1_data
);

  // Word bank*BANK_WORDS + slot. The first slot holds the forward diagonal
  // and the last the return diagonal, each with its reciprocal in bits 39:18.
  localparam int WORDS = 2 * BANK_WORDS;

  function automatic bit is_diagonal(int word);
    return (word % BANK_WORDS == 0) || (word % BANK_WORDS == BANK_WORDS - 1);
  endfunction

  logic [39:0] word_q [WORDS];

  // STORAGE
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic hit0;
    logic hit1;
    logic entry_write;
    logic entry_from0;
    logic entry_clk;

    assign hit0 = write0_enable && write0_address == WORD_W'(w);
    assign hit1 = write1_enable && write1_address == WORD_W'(w);
    assign entry_write = (hit0 && write0_field[0]) || (hit1 && write1_field[0]);
    assign entry_from0 = hit0 && write0_field[0];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (is_diagonal(w)) begin : g_diagonal
      logic recip_write;
      logic recip_from0;
      logic recip_clk;
      logic [ENTRY_W-1:0] entry;
      logic [RECIP_W-1:0] recip;

      assign recip_write = (hit0 && write0_field[1]) || (hit1 && write1_field[1]);
      assign recip_from0 = hit0 && write0_field[1];

      clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_write),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
      );

      // The diagonal is real, so its Q part is not stored
      always_ff @(posedge entry_clk) begin
        entry <= entry_from0 ? write0_data[ENTRY_W-1:0] : write1_data[ENTRY_W-1:0];
      end

      always_ff @(posedge recip_clk) begin
        recip <= recip_from0 ? write0_data[39:ENTRY_W] : write1_data[39:ENTRY_W];
      end

      assign word_q[w] = {recip, entry};
    end else begin : g_entry
      logic [FAC_W-1:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= entry_from0 ? write0_data[FAC_W-1:0] : write1_data[FAC_W-1:0];
      end

      assign word_q[w] = {4'd0, entry};
    end
  end

  // READ SELECTS
  // One select flop per 7 data bits keeps each flop within the fanout limit
  // of 8 with its scan output. The keep attribute stops synthesis from
  // merging the equal copies.
  localparam int SELECT_BITS   = 7;
  localparam int SELECT_COPIES = (40 + SELECT_BITS - 1) / SELECT_BITS;

  logic [WORDS-1:0] select0 [SELECT_COPIES];
  logic [WORDS-1:0] select1 [SELECT_COPIES];
  logic [WORDS-1:0] select2 [SELECT_COPIES];
  logic             select0_clk;
  logic             select1_clk;
  logic             select2_clk;

  clock_gate u_select0_gate (
    .clk         (clk),
    .enable      (read0_enable),
    .test_enable (scan_en),
    .gated_clk   (select0_clk)
  );

  clock_gate u_select1_gate (
    .clk         (clk),
    .enable      (read1_enable),
    .test_enable (scan_en),
    .gated_clk   (select1_clk)
  );

  clock_gate u_select2_gate (
    .clk         (clk),
    .enable      (read2_enable),
    .test_enable (scan_en),
    .gated_clk   (select2_clk)
  );

  (* keep *)
  always_ff @(posedge select0_clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int w = 0; w < WORDS; w++) begin
        select0[copy][w] <= (read0_address == WORD_W'(w));
      end
    end
  end

  (* keep *)
  always_ff @(posedge select1_clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int w = 0; w < WORDS; w++) begin
        select1[copy][w] <= (read1_address == WORD_W'(w));
      end
    end
  end

  (* keep *)
  always_ff @(posedge select2_clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int w = 0; w < WORDS; w++) begin
        select2[copy][w] <= (read2_address == WORD_W'(w));
      end
    end
  end

  // AND-OR TREES
  always_comb begin
    read0_data = '0;
    read1_data = '0;
    read2_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 40; b++) begin
        read0_data[b] = read0_data[b] | (select0[b / SELECT_BITS][w] & word_q[w][b]);
        read1_data[b] = read1_data[b] | (select1[b / SELECT_BITS][w] & word_q[w][b]);
        read2_data[b] = read2_data[b] | (select2[b / SELECT_BITS][w] & word_q[w][b]);
      end
    end
  end

endmodule
