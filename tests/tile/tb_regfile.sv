// Random test of tile_regfile against a plain array of its words.
module tb_regfile;
  import whitener_pkg::*;

  localparam int WORDS = 2 * BANK_WORDS;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic              read0_enable;
  logic [WORD_W-1:0] read0_address;
  logic [39:0]       read0_data;
  logic              read1_enable;
  logic [WORD_W-1:0] read1_address;
  logic [39:0]       read1_data;
  logic              read2_enable;
  logic [WORD_W-1:0] read2_address;
  logic [39:0]       read2_data;
  logic              write0_enable;
  logic [WORD_W-1:0] write0_address;
  logic [1:0]        write0_field;
  logic [39:0]       write0_data;
  logic              write1_enable;
  logic [WORD_W-1:0] write1_address;
  logic [1:0]        write1_field;
  logic [39:0]       write1_data;

  tile_regfile dut (.*);

  // REFERENCE
  // Diagonal words (first and last slot of each bank) keep the entry in bits 17:0
  // and the reciprocal in bits 39:18, the others a 36-bit entry.
  logic [39:0] model [WORDS];
  logic [39:0] expected [3];
  logic        check [3];
  int errors = 0;
  int checked = 0;

  function automatic bit diagonal(int word);
    return (word % BANK_WORDS == 0) || (word % BANK_WORDS == BANK_WORDS - 1);
  endfunction

  function automatic logic [39:0] merge(int word, logic [39:0] old, logic [1:0] field,
                                        logic [39:0] data);
    logic [39:0] result;
    result = old;
    if (diagonal(word)) begin
      if (field[0]) begin
        result[17:0] = data[17:0];
      end
      if (field[1]) begin
        result[39:18] = data[39:18];
      end
    end else if (field[0]) begin
      result = {4'd0, data[35:0]};
    end
    return result;
  endfunction

  // Port 0 wins a field that both ports write
  function automatic logic [39:0] written(int word);
    logic [39:0] result;
    logic [1:0] field0;
    field0 = (write0_enable && write0_address == WORD_W'(word)) ? write0_field : 2'b00;
    result = merge(word, model[word], field0, write0_data);
    if (write1_enable && write1_address == WORD_W'(word)) begin
      result = merge(word, result, write1_field & ~field0, write1_data);
    end
    return result;
  endfunction

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      model[w] = '0;
    end
    read0_enable = 1'b0;
    read1_enable = 1'b0;
    read2_enable = 1'b0;
    write0_enable = 1'b0;
    write1_enable = 1'b0;

    // Every field of every word is written once so that no read sees X
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      write1_enable = 1'b1;
      write1_address = WORD_W'(w);
      write1_field = 2'b11;
      write1_data = '0;
    end
    @(negedge clk);
    write1_enable = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Reads whose address went in during the last cycle are due now
      for (int p = 0; p < 3; p++) begin
        logic [39:0] got;
        got = (p == 0) ? read0_data : (p == 1) ? read1_data : read2_data;
        if (check[p] && got !== expected[p]) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d port %0d: got %h expected %h", cycle, p, got, expected[p]);
          end
        end
        checked += int'(check[p]);
      end

      // The writes of the last cycle are now in the model
      for (int w = 0; w < WORDS; w++) begin
        model[w] = written(w);
      end

      // New addresses read the words as they are after this cycle's writes
      read0_enable = $urandom % 4 != 0;
      read1_enable = $urandom % 4 != 0;
      read2_enable = $urandom % 4 != 0;
      read0_address = WORD_W'($urandom % WORDS);
      read1_address = WORD_W'($urandom % WORDS);
      read2_address = WORD_W'($urandom % WORDS);
      write0_enable = $urandom % 2;
      write1_enable = $urandom % 2;
      write0_address = WORD_W'($urandom % WORDS);
      write1_address = WORD_W'($urandom % WORDS);
      write0_field = 2'($urandom);
      write1_field = 2'($urandom);
      write0_data = {$urandom, $urandom};
      write1_data = {$urandom, $urandom};
      check = '{read0_enable, read1_enable, read2_enable};
      for (int p = 0; p < 3; p++) begin
        int address;
        address = (p == 0) ? read0_address : (p == 1) ? read1_address : read2_address;
        expected[p] = written(address);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("REGFILE PASS %0d reads", checked);
    end else begin
      $display("REGFILE FAIL %0d errors in %0d reads", errors, checked);
    end
    $finish;
  end

endmodule
