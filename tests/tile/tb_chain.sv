// Testbench of the rotation tiles linked as in the top, against the model.
module tb_chain;
  import whitener_pkg::*;

  localparam int MAX_ELEMENTS = 65536;
  localparam int MAX_COMMANDS = 8192;

  localparam int SEND_FWD = 1;
  localparam int FAC_WRITE = 3;
  localparam int FAC_READ = 4;
  localparam int WAIT_MARKERS = 5;
  localparam int WAIT_DRAIN = 6;
  localparam int MEASURE = 7;
  localparam int MEASURE_LEAKAGE = 8;
  localparam int LEAKAGE_BUDGET = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TILES AND LINKS
  typedef struct packed {
    logic [LINK_W-1:0] data;
    logic              valid;
    logic [2:0]        kind;
    logic              last;
  } link_t;

  link_t fwd_in [TILES];
  link_t fwd_out [TILES];
  link_t ret_in [TILES];
  link_t ret_out [TILES];
  logic  fwd_in_credit [TILES];
  logic  fwd_out_credit [TILES];
  logic  ret_in_credit [TILES];
  logic  ret_out_credit [TILES];
  logic  fac_valid [TILES];
  logic  fac_ready [TILES];
  logic  fac_rvalid [TILES];
  logic [FAC_W-1:0] fac_rdata [TILES];
  logic              fac_write;
  logic [3:0]        fac_addr;
  logic [FAC_W-1:0]  fac_wdata;
  link_t source;
  logic  source_credit;
  logic  sink_credit;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [TILE_SCAN_CHAINS-1:0] scan_out;

    rotation_tile u_tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .fwd_in_data    (fwd_in[t].data),
      .fwd_in_valid   (fwd_in[t].valid),
      .fwd_in_kind    (fwd_in[t].kind),
      .fwd_in_last    (fwd_in[t].last),
      .fwd_in_credit  (fwd_in_credit[t]),
      .fwd_out_data   (fwd_out[t].data),
      .fwd_out_valid  (fwd_out[t].valid),
      .fwd_out_kind   (fwd_out[t].kind),
      .fwd_out_last   (fwd_out[t].last),
      .fwd_out_credit (fwd_out_credit[t]),
      .ret_in_data    (ret_in[t].data),
      .ret_in_valid   (ret_in[t].valid),
      .ret_in_kind    (ret_in[t].kind),
      .ret_in_last    (ret_in[t].last),
      .ret_in_credit  (ret_in_credit[t]),
      .ret_out_data   (ret_out[t].data),
      .ret_out_valid  (ret_out[t].valid),
      .ret_out_kind   (ret_out[t].kind),
      .ret_out_last   (ret_out[t].last),
      .ret_out_credit (ret_out_credit[t]),
      .cfg_tile       (3'(t)),
      .fac_valid      (fac_valid[t]),
      .fac_write      (fac_write),
      .fac_addr       (fac_addr),
      .fac_wdata      (fac_wdata),
      .fac_ready      (fac_ready[t]),
      .fac_rvalid     (fac_rvalid[t]),
      .fac_rdata      (fac_rdata[t]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        ('0),
      .scan_out       (scan_out)
    );

    // One register stage on every link signal, as the top has
    always @(posedge clk) begin
      if (t == 0) begin
        fwd_in[t] <= rst_n ? source : '0;
        source_credit <= rst_n && fwd_in_credit[t];
        ret_out_credit[t] <= rst_n && sink_credit;
      end else begin
        fwd_in[t] <= rst_n ? fwd_out[t - 1] : '0;
        fwd_out_credit[t - 1] <= rst_n && fwd_in_credit[t];
        ret_in[t - 1] <= rst_n ? ret_out[t] : '0;
        ret_out_credit[t] <= rst_n && ret_in_credit[t - 1];
      end
      if (t == TILES - 1) begin
        ret_in[t] <= rst_n ? fwd_out[t] : '0;
        fwd_out_credit[t] <= rst_n && ret_in_credit[t];
      end
    end
  end

  // STREAMS
  string directory;
  bit measuring = 0;
  logic [63:0] commands [MAX_COMMANDS];
  logic [43:0] fwd_in_mem [MAX_ELEMENTS];
  logic [43:0] ret_out_mem [MAX_ELEMENTS];
  int fwd_in_count;
  int ret_out_count;
  int unused_count;
  int channels;
  int errors = 0;
  int released = 0;
  int sent = 0;
  int credits = LINK_DEPTH;

  always @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
      credits = LINK_DEPTH;
    end else begin
      credits += int'(source_credit);
      source.valid <= 1'b0;
      if (sent < released && credits > 0) begin
        {source.last, source.kind, source.data} <= fwd_in_mem[sent];
        source.valid <= 1'b1;
        sent++;
        credits--;
      end
    end
  end

  // Exit FIFO drained every cycle, behind one register stage
  link_t exit_link;
  int exit_level = 0;

  always @(posedge clk) begin
    exit_link <= rst_n ? ret_out[0] : '0;
    sink_credit <= 1'b0;
    if (rst_n) begin
      exit_level += int'(exit_link.valid);
      if (exit_level > LINK_DEPTH) begin
        $display("exit FIFO overflow at cycle %0d", cycle);
        errors++;
      end
      if (exit_level > 0) begin
        exit_level--;
        sink_credit <= 1'b1;
      end
    end
  end

  int received = 0;
  int markers = 0;
  longint arrival [MAX_ELEMENTS];

  always @(posedge clk) begin
    if (rst_n && ret_out[0].valid) begin
      if (received >= ret_out_count
          || {ret_out[0].last, ret_out[0].kind, ret_out[0].data} !== ret_out_mem[received]) begin
        errors++;
        if (errors < 10) begin
          $display("ret_out %0d (cycle %0d): got %h expected %h", received, cycle,
                   {ret_out[0].last, ret_out[0].kind, ret_out[0].data}, ret_out_mem[received]);
        end
      end
      arrival[received] = cycle;
      received++;
      if (ret_out[0].kind[KIND_MARKER]) begin
        markers++;
      end
    end
  end

  // FACTOR PORTS
  logic [FAC_W-1:0] fac_expected [$];

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst_n && fac_rvalid[t]) begin
        if (fac_expected.size() == 0 || fac_rdata[t] !== fac_expected[0]) begin
          errors++;
          if (errors < 10) begin
            $display("fac read of tile %0d (cycle %0d): got %h", t, cycle, fac_rdata[t]);
          end
        end
        if (fac_expected.size() != 0) begin
          void'(fac_expected.pop_front());
        end
      end
    end
  end

  task automatic fac_access(input int tile, input bit write, input logic [3:0] address,
                            input logic [35:0] data);
    @(negedge clk);
    fac_valid[tile] = 1'b1;
    fac_write = write;
    fac_addr = address;
    fac_wdata = data;
    @(posedge clk);
    while (!fac_ready[tile]) begin
      @(posedge clk);
    end
    if (!write) begin
      fac_expected.push_back(data);
    end
    @(negedge clk);
    fac_valid[tile] = 1'b0;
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
    handle = $fopen({directory, "/counts"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/counts", directory);
    end
    void'($fscanf(handle, "%d %d %d %d %d", fwd_in_count, unused_count, unused_count,
                  ret_out_count, channels));
    $fclose(handle);
    if (channels != CHANNELS) begin
      $fatal(1, "CHAIN FAIL vectors for %0d channels, package has %0d", channels, CHANNELS);
    end
    $readmemh({directory, "/commands.hex"}, commands);
    $readmemh({directory, "/fwd_in.hex"}, fwd_in_mem);
    $readmemh({directory, "/ret_out.hex"}, ret_out_mem);

    for (int t = 0; t < TILES; t++) begin
      fac_valid[t] = 1'b0;
    end
    fac_write = 1'b0;
    fac_addr = '0;
    fac_wdata = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; commands[index][63:60] != 4'd0; index++) begin
      automatic logic [63:0] command = commands[index];
      case (int'(command[63:60]))
        SEND_FWD: released += int'(command[31:0]);
        FAC_WRITE: fac_access(int'(command[42:40]), 1'b1, command[39:36], command[35:0]);
        FAC_READ: fac_access(int'(command[42:40]), 1'b0, command[39:36], command[35:0]);
        WAIT_MARKERS: begin
          while (markers < int'(command[31:0])) begin
            @(posedge clk);
          end
        end
        WAIT_DRAIN: begin
          while (received < ret_out_count) begin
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
      automatic int gaps = 0;
      automatic longint worst = 0;
      for (int i = measure_first; i < measure_first + measure_count - 1; i++) begin
        if (arrival[i + 1] != arrival[i] + 1) begin
          gaps++;
          $display("gap after exit element %0d (cycle %0d)", i, arrival[i]);
        end
      end
      for (int i = leakage_first; i + CHANNELS < leakage_first + leakage_count; i += CHANNELS) begin
        worst = (arrival[i + CHANNELS] - arrival[i] > worst)
                ? arrival[i + CHANNELS] - arrival[i] : worst;
      end
      $display("steady whitening: %0d elements at the exit, %0d gaps", measure_count, gaps);
      $display("back-to-back leakage: at most %0d cycles a vector at the exit", worst);
      if (gaps != 0 || leakage_count == 0 || worst > LEAKAGE_BUDGET) begin
        errors++;
      end
    end

    if (received != ret_out_count || fac_expected.size() != 0) begin
      $display("received %0d of %0d, %0d reads open", received, ret_out_count,
               fac_expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("CHAIN PASS %0d elements", received);
    end else begin
      $display("CHAIN FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("CHAIN FAIL timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
