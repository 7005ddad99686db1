// Testbench of rotation_tile against the two-row reference of gen_vectors.py.
module tb_tile;
  import whitener_pkg::*;

  localparam int MAX_ELEMENTS = 65536;
  localparam int MAX_COMMANDS = 4096;

  localparam int SEND_FWD = 1;
  localparam int SEND_RET = 2;
  localparam int FAC_WRITE = 3;
  localparam int FAC_READ = 4;
  localparam int WAIT_MARKERS = 5;
  localparam int WAIT_DRAIN = 6;
  localparam int MEASURE = 7;
  localparam int MEASURE_LEAKAGE = 8;
  localparam int LEAKAGE_BUDGET = 64;   // cycles per leakage vector and tile

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [LINK_W-1:0] fwd_in_data;
  logic              fwd_in_valid;
  logic [2:0]        fwd_in_kind;
  logic              fwd_in_last;
  logic              fwd_in_credit;
  logic [LINK_W-1:0] fwd_out_data;
  logic              fwd_out_valid;
  logic [2:0]        fwd_out_kind;
  logic              fwd_out_last;
  logic              fwd_out_credit;
  logic [LINK_W-1:0] ret_in_data;
  logic              ret_in_valid;
  logic [2:0]        ret_in_kind;
  logic              ret_in_last;
  logic              ret_in_credit;
  logic [LINK_W-1:0] ret_out_data;
  logic              ret_out_valid;
  logic [2:0]        ret_out_kind;
  logic              ret_out_last;
  logic              ret_out_credit;
  logic [2:0]        cfg_tile;
  logic              fac_valid;
  logic              fac_write;
  logic [3:0]        fac_addr;
  logic [FAC_W-1:0]  fac_wdata;
  logic              fac_ready;
  logic              fac_rvalid;
  logic [FAC_W-1:0]  fac_rdata;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  rotation_tile dut (.*);

  // RUN OPTIONS
  string directory;
  int tile = TILES - 1;
  bit loop = 0;
  bit stall = 0;
  bit measuring = 0;

  logic [63:0] commands [MAX_COMMANDS];
  logic [43:0] fwd_in_mem [MAX_ELEMENTS];
  logic [43:0] ret_in_mem [MAX_ELEMENTS];
  logic [43:0] fwd_out_mem [MAX_ELEMENTS];
  logic [43:0] ret_out_mem [MAX_ELEMENTS];
  int fwd_in_count;
  int ret_in_count;
  int fwd_out_count;
  int ret_out_count;
  int channels;
  int errors = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // SENDERS
  // Each sender has its own credits and one register stage to the tile, as
  // the links of the top do.
  int fwd_released = 0;
  int ret_released = 0;
  int fwd_sent = 0;
  int ret_sent = 0;
  int fwd_credits = LINK_DEPTH;
  int ret_credits = LINK_DEPTH;
  logic fwd_credit_q;
  logic ret_credit_q;

  always @(posedge clk) begin
    fwd_credit_q <= fwd_in_credit;
    ret_credit_q <= ret_in_credit;
    if (!rst_n) begin
      fwd_in_valid <= 1'b0;
      fwd_credits = LINK_DEPTH;
      fwd_sent = 0;
    end else begin
      fwd_credits += int'(fwd_credit_q);
      fwd_in_valid <= 1'b0;
      if (fwd_sent < fwd_released && fwd_credits > 0 && !(stall && !measuring && chance(30))) begin
        {fwd_in_last, fwd_in_kind, fwd_in_data} <= fwd_in_mem[fwd_sent];
        fwd_in_valid <= 1'b1;
        fwd_sent++;
        fwd_credits--;
      end
    end
  end

  // RETURN INPUT, FROM ITS OWN SOURCE OR FROM THE FORWARD OUTPUT
  logic [LINK_W-1:0] loop_data;
  logic              loop_valid;
  logic [2:0]        loop_kind;
  logic              loop_last;
  logic              loop_credit;

  always @(posedge clk) begin
    loop_data <= fwd_out_data;
    loop_valid <= rst_n && fwd_out_valid;
    loop_kind <= fwd_out_kind;
    loop_last <= fwd_out_last;
    loop_credit <= rst_n && ret_in_credit;
  end

  logic [LINK_W-1:0] source_data;
  logic              source_valid;
  logic [2:0]        source_kind;
  logic              source_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      ret_credits = LINK_DEPTH;
      ret_sent = 0;
    end else begin
      ret_credits += int'(ret_credit_q);
      source_valid <= 1'b0;
      if (ret_sent < ret_released && ret_credits > 0 && !(stall && !measuring && chance(30))) begin
        {source_last, source_kind, source_data} <= ret_in_mem[ret_sent];
        source_valid <= 1'b1;
        ret_sent++;
        ret_credits--;
      end
    end
  end

  assign ret_in_data = loop ? loop_data : source_data;
  assign ret_in_valid = loop ? loop_valid : source_valid;
  assign ret_in_kind = loop ? loop_kind : source_kind;
  assign ret_in_last = loop ? loop_last : source_last;

  // SINKS
  // A register stage, a receiver FIFO of LINK_DEPTH and a credit register
  int fwd_sink_level = 0;
  int ret_sink_level = 0;
  logic fwd_sink_valid;
  logic ret_sink_valid;
  logic fwd_sink_credit;
  logic ret_sink_credit;

  always @(posedge clk) begin
    fwd_sink_valid <= rst_n && fwd_out_valid && !loop;
    ret_sink_valid <= rst_n && ret_out_valid;
    fwd_sink_credit <= 1'b0;
    ret_sink_credit <= 1'b0;
    if (!rst_n) begin
      fwd_sink_level = 0;
      ret_sink_level = 0;
    end else begin
      fwd_sink_level += int'(fwd_sink_valid);
      ret_sink_level += int'(ret_sink_valid);
      if (fwd_sink_level > LINK_DEPTH || ret_sink_level > LINK_DEPTH) begin
        $display("receiver FIFO overflow at cycle %0d", cycle);
        errors++;
      end
      if (fwd_sink_level > 0 && !(stall && !measuring && chance(40))) begin
        fwd_sink_level--;
        fwd_sink_credit <= 1'b1;
      end
      if (ret_sink_level > 0 && !(stall && !measuring && chance(40))) begin
        ret_sink_level--;
        ret_sink_credit <= 1'b1;
      end
    end
  end

  logic fwd_sink_credit_q;
  logic ret_sink_credit_q;

  always @(posedge clk) begin
    fwd_sink_credit_q <= fwd_sink_credit;
    ret_sink_credit_q <= ret_sink_credit;
  end

  assign fwd_out_credit = loop ? loop_credit : fwd_sink_credit_q;
  assign ret_out_credit = ret_sink_credit_q;

  // OUTPUT CHECKS
  int fwd_received = 0;
  int ret_received = 0;
  int fwd_markers = 0;
  int ret_markers = 0;
  longint fwd_arrival [MAX_ELEMENTS];
  longint ret_arrival [MAX_ELEMENTS];

  always @(posedge clk) begin
    if (rst_n && fwd_out_valid) begin
      if (fwd_received >= fwd_out_count
          || {fwd_out_last, fwd_out_kind, fwd_out_data} !== fwd_out_mem[fwd_received]) begin
        errors++;
        if (errors < 10) begin
          $display("fwd_out %0d (cycle %0d): got %h expected %h", fwd_received, cycle,
                   {fwd_out_last, fwd_out_kind, fwd_out_data}, fwd_out_mem[fwd_received]);
        end
      end
      fwd_arrival[fwd_received] = cycle;
      fwd_received++;
      if (fwd_out_kind[KIND_MARKER]) begin
        fwd_markers++;
      end
    end
    if (rst_n && ret_out_valid) begin
      if (ret_received >= ret_out_count
          || {ret_out_last, ret_out_kind, ret_out_data} !== ret_out_mem[ret_received]) begin
        errors++;
        if (errors < 10) begin
          $display("ret_out %0d (cycle %0d): got %h expected %h", ret_received, cycle,
                   {ret_out_last, ret_out_kind, ret_out_data}, ret_out_mem[ret_received]);
        end
      end
      ret_arrival[ret_received] = cycle;
      ret_received++;
      if (ret_out_kind[KIND_MARKER]) begin
        ret_markers++;
      end
    end
  end

  // FACTOR PORT
  int fac_reads_pending = 0;
  logic [FAC_W-1:0] fac_expected [$];
  logic [3:0] fac_expected_address [$];

  always @(posedge clk) begin
    if (rst_n && fac_rvalid) begin
      if (fac_expected.size() == 0) begin
        $display("unexpected fac_rvalid at cycle %0d", cycle);
        errors++;
      end else begin
        if (fac_rdata !== fac_expected[0]) begin
          errors++;
          if (errors < 10) begin
            $display("fac read of %0d (cycle %0d): got %h expected %h", fac_expected_address[0],
                     cycle, fac_rdata, fac_expected[0]);
          end
        end
        void'(fac_expected.pop_front());
        void'(fac_expected_address.pop_front());
      end
    end
  end

  task automatic fac_access(input bit write, input logic [3:0] address, input logic [35:0] data);
    @(negedge clk);
    fac_valid = 1'b1;
    fac_write = write;
    fac_addr = address;
    fac_wdata = write ? data : 36'($urandom);
    @(posedge clk);
    while (!fac_ready) begin
      @(posedge clk);
    end
    if (!write) begin
      fac_expected.push_back(data);
      fac_expected_address.push_back(address);
    end
    @(negedge clk);
    fac_valid = 1'b0;
    if (stall) begin
      repeat ($urandom % 3) @(negedge clk);
    end
  endtask

  // CONTROL
  int measure_first = 0;
  int measure_count = 0;
  int leakage_first = 0;
  int leakage_count = 0;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    void'($value$plusargs("tile=%d", tile));
    loop = $test$plusargs("loop");
    stall = $test$plusargs("stall");
    handle = $fopen({directory, "/counts"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/counts", directory);
    end
    void'($fscanf(handle, "%d %d %d %d %d", fwd_in_count, ret_in_count, fwd_out_count,
                  ret_out_count, channels));
    $fclose(handle);
    if (channels != CHANNELS) begin
      $fatal(1, "TILE FAIL vectors for %0d channels, package has %0d", channels, CHANNELS);
    end
    $readmemh({directory, "/commands.hex"}, commands);
    $readmemh({directory, "/fwd_in.hex"}, fwd_in_mem);
    $readmemh({directory, "/ret_in.hex"}, ret_in_mem);
    $readmemh({directory, "/fwd_out.hex"}, fwd_out_mem);
    $readmemh({directory, "/ret_out.hex"}, ret_out_mem);

    cfg_tile = 3'(tile);
    fac_valid = 1'b0;
    fac_write = 1'b0;
    fac_addr = '0;
    fac_wdata = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; commands[index][63:60] != 4'd0; index++) begin
      automatic logic [63:0] command = commands[index];
      case (int'(command[63:60]))
        SEND_FWD: fwd_released += int'(command[31:0]);
        SEND_RET: ret_released += int'(command[31:0]);
        FAC_WRITE: fac_access(1'b1, command[39:36], command[35:0]);
        FAC_READ: fac_access(1'b0, command[39:36], command[35:0]);
        WAIT_MARKERS: begin
          while (fwd_markers < int'(command[31:0]) || ret_markers < int'(command[31:0])) begin
            @(posedge clk);
          end
        end
        WAIT_DRAIN: begin
          // Up to a given element count, or everything if none is given
          automatic int fwd_target = (command[31:0] != 0) ? int'(command[31:0]) : fwd_out_count;
          automatic int ret_target = (command[31:0] != 0) ? int'(command[31:0]) : ret_out_count;
          while (fwd_received < fwd_target || ret_received < ret_target) begin
            @(posedge clk);
          end
        end
        MEASURE: begin
          measuring = 1'b1;
          measure_first = int'(command[51:20]);
          measure_count = int'(command[19:0]);
        end
        MEASURE_LEAKAGE: begin
          leakage_first = int'(command[51:20]);
          leakage_count = int'(command[19:0]);
        end
        default: $fatal(1, "bad command %h", command);
      endcase
    end
    repeat (20) @(posedge clk);

    // THROUGHPUT
    begin
      automatic int fwd_gaps = 0;
      automatic int ret_gaps = 0;
      for (int i = measure_first; i < measure_first + measure_count - 1; i++) begin
        fwd_gaps += (fwd_arrival[i + 1] != fwd_arrival[i] + 1);
        ret_gaps += (ret_arrival[i + 1] != ret_arrival[i] + 1);
      end
      $display("steady whitening: %0d elements, %0d gaps on fwd_out, %0d gaps on ret_out",
               measure_count, fwd_gaps, ret_gaps);
      if (fwd_gaps != 0 || ret_gaps != 0) begin
        errors++;
      end
    end

    // LEAKAGE COST
    begin
      automatic longint fwd_worst = 0;
      automatic longint ret_worst = 0;
      for (int i = leakage_first; i + CHANNELS < leakage_first + leakage_count; i += CHANNELS) begin
        fwd_worst = (fwd_arrival[i + CHANNELS] - fwd_arrival[i] > fwd_worst)
                    ? fwd_arrival[i + CHANNELS] - fwd_arrival[i] : fwd_worst;
        ret_worst = (ret_arrival[i + CHANNELS] - ret_arrival[i] > ret_worst)
                    ? ret_arrival[i + CHANNELS] - ret_arrival[i] : ret_worst;
      end
      $display("back-to-back leakage: at most %0d cycles a vector on fwd_out, %0d on ret_out",
               fwd_worst, ret_worst);
      if (leakage_count == 0 || fwd_worst > LEAKAGE_BUDGET || ret_worst > LEAKAGE_BUDGET) begin
        errors++;
      end
    end

    if (fwd_received != fwd_out_count || ret_received != ret_out_count
        || fac_expected.size() != 0) begin
      $display("received %0d of %0d fwd, %0d of %0d ret, %0d reads open", fwd_received,
               fwd_out_count, ret_received, ret_out_count, fac_expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("TILE PASS tile %0d loop %0d stall %0d: %0d fwd and %0d ret elements", tile,
               loop, stall, fwd_received, ret_received);
    end else begin
      $display("TILE FAIL tile %0d: %0d errors", tile, errors);
    end
    $finish;
  end

  // Hang guard
  initial begin
    #50000000;
    $display("TILE FAIL timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
