// Self-checking top-level testbench of the whitener.
module whitener_tb;

  // CONSTANTS
  localparam int CHANNELS = whitener_pkg::CHANNELS;
  localparam int TILES = whitener_pkg::TILES;
  localparam int COMMAND_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 17;
  localparam int MAX_PLAN = 256;
  localparam logic [63:0] UNLOADED = 64'hDEAD_0000_0000_0000;

  // A chirp whose first beat is taken this many clk edges or more after the
  // cfg_clk edge that accepted CTRL.COMMIT gets the new set. It is the edge
  // that performs the write and raises s_axil_bvalid.
  localparam int COMMIT_LATENCY = 2;

  // Chirps with bench-made samples run with LEAK_COUNT 0 on a profile that no
  // update has touched since its initialisation, so every row scales by
  // 2**-DELTA_SHIFT and subtracts nothing: y = x * 2**(12 - 8).
  localparam int GENERATED_SHIFT = 4;

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_BINS        = 12'h004;
  localparam logic [11:0] REG_LEAK_FIRST  = 12'h008;
  localparam logic [11:0] REG_LEAK_COUNT  = 12'h00C;
  localparam logic [11:0] REG_LAMBDA      = 12'h010;
  localparam logic [11:0] REG_WEIGHT      = 12'h014;
  localparam logic [11:0] REG_DELTA_SHIFT = 12'h018;
  localparam logic [11:0] REG_STATUS      = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] REG_CHIRPS      = 12'h024;
  localparam logic [11:0] REG_COMMITTED   = 12'h028;
  localparam logic [11:0] REG_FS_ADDR     = 12'h030;
  localparam logic [11:0] REG_FS_DATA_LO  = 12'h034;
  localparam logic [11:0] REG_FS_DATA_HI  = 12'h038;

  localparam int STATUS_COMMIT_ERR = 0;
  localparam int STATUS_FRAME_ERR  = 1;
  localparam int STATUS_CHIRP_DONE = 2;
  localparam int STATUS_BUSY       = 8;

  // Factor store words after initialisation with DELTA_SHIFT 8
  localparam int FS_FORWARD_RECIPROCAL = CHANNELS + 1;
  localparam int FS_LAST_TILE = 16 * (TILES - 1);
  localparam logic [31:0] INITIAL_DIAGONAL = 32'h100;
  localparam logic [31:0] INITIAL_RECIPROCAL = {10'b0, 6'd23, 16'h8000};

  // DESIGN
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tready;
  logic [39:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [whitener_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [whitener_pkg::SCAN_CHAINS-1:0] scan_out;

  whitener dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // cfg_clk toggles on every rising edge of clk, so it rises with every other
  // one and both clocks change in the same step, ahead of any flop update.
  real period_ns = 8.5;
  int  cycle = 0;                                 // clk rising edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.5;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The design's own checks are judged once the resets have acted: from
  // power-up its state is arbitrary until then, and the sign-off's gate-level
  // runs start every flop and memory at random or at all ones. Both resets are
  // low from time 0, and four cfg_clk edges take them through the
  // synchronizers.
  initial begin : checks_after_reset
    $assertoff(0, dut);
    repeat (4) @(posedge cfg_clk);
    $asserton(0, dut);
  end

  // REPORTING
  int    errors = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 12) $display("BENCH FAIL [cycle %0d] %s", cycle, text);
    if (errors == 12) $display("BENCH FAIL further failures are not printed");
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in %s", errors, test_name);
    $finish;
  endtask

  // Bench-side stimulus uses its own generator so that a gate-level run with a
  // reseeded $urandom drives the same traffic.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CASE FILES
  logic [63:0] command_words [0:COMMAND_DEPTH-1];
  logic [63:0] output_words [0:OUTPUT_DEPTH-1];
  int          case_chirps = 0;
  int          case_delta_shift = 8;

  typedef struct packed {
    int bin_count;
    int leak_first;
    int leak_count;
    int lambda;
    int weight;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{bin_count: 256, leak_first: 0, leak_count: 0,
                                             lambda: 32'hFF00, weight: 32'h169B};

  typedef struct packed {
    settings_t settings;     // set the chirp must latch
    int profile;
    int sample_base;         // first sample word, -1 for bench-made samples
    int output_base;         // first expected beat in output_words
    int seed;                // bench-made samples
    int beats;               // beats driven
    int tlast_beat;          // beat that carries tlast, -1 for none
    int output_bins;         // bins expected on m_axis, 0 for a discarded chirp
    int predict;             // settings chosen by the commit log when it starts
    int bin_offset;          // bench-made samples come from bin + bin_offset
    int unchecked;           // data not compared, for chirps with leakage
  } chirp_t;

  chirp_t case_plan [$];

  function automatic logic [63:0] checked_word(input logic [63:0] word, input string what, input int index);
    if (word[63:40] != '0) begin
      fail($sformatf("%s word %0d is missing from the case file", what, index));
      return '0;
    end
    return word;
  endfunction

  task automatic load_case(input string name);
    int offset;
    int outputs;
    chirp_t chirp;

    for (int i = 0; i < COMMAND_DEPTH; i++) command_words[i] = UNLOADED;
    for (int i = 0; i < OUTPUT_DEPTH; i++) output_words[i] = UNLOADED;
    $readmemh($sformatf("tests/cases/%s.cmd.hex", name), command_words);
    $readmemh($sformatf("tests/cases/%s.out.hex", name), output_words);

    case_plan.delete();
    case_chirps = int'(checked_word(command_words[0], "command", 0));
    case_delta_shift = int'(checked_word(command_words[1], "command", 1));
    if (case_chirps < 1 || case_chirps > MAX_PLAN) begin
      fail($sformatf("case %s holds %0d chirps", name, case_chirps));
      case_chirps = 0;
    end
    offset = 2;
    outputs = 0;
    for (int k = 0; k < case_chirps; k++) begin
      chirp.settings.bin_count = int'(checked_word(command_words[offset], "command", offset));
      chirp.settings.leak_first = int'(checked_word(command_words[offset + 1], "command", offset + 1));
      chirp.settings.leak_count = int'(checked_word(command_words[offset + 2], "command", offset + 2));
      chirp.settings.lambda = int'(checked_word(command_words[offset + 3], "command", offset + 3));
      chirp.settings.weight = int'(checked_word(command_words[offset + 4], "command", offset + 4));
      chirp.profile = int'(checked_word(command_words[offset + 5], "command", offset + 5));
      chirp.sample_base = offset + 8;
      chirp.output_base = outputs;
      chirp.seed = 0;
      chirp.beats = CHANNELS * chirp.settings.bin_count;
      chirp.tlast_beat = chirp.beats - 1;
      chirp.output_bins = chirp.settings.bin_count;
      chirp.predict = 0;
      chirp.bin_offset = 0;
      chirp.unchecked = 0;
      offset += 8 + chirp.beats;
      outputs += chirp.beats;
      if (offset > COMMAND_DEPTH || outputs > OUTPUT_DEPTH) begin
        fail($sformatf("case %s does not fit the bench memories", name));
        break;
      end
      void'(checked_word(command_words[offset - 1], "command", offset - 1));
      case_plan.push_back(chirp);
    end

    // Exactly as many expected beats as the chirps give
    if (outputs > 0) void'(checked_word(output_words[outputs - 1], "output", outputs - 1));
    if (outputs < OUTPUT_DEPTH && output_words[outputs] != UNLOADED)
      fail($sformatf("case %s has more expected beats than its chirps give", name));
    if (command_words[offset] != UNLOADED)
      fail($sformatf("case %s has more command words than its headers describe", name));
    $display("case %s: %0d chirps, DELTA_SHIFT %0d, %0d output beats", name, case_chirps, case_delta_shift, outputs);
  endtask

  // BENCH-MADE CHIRPS
  function automatic logic [31:0] generated_sample(int seed, int channel, int bin);
    int unsigned hash;
    logic [31:0] sample;
    hash = (seed * 32'h9E37_79B1) ^ (channel * 32'h85EB_CA77) ^ (bin * 32'hC2B2_AE3D);
    hash ^= hash >> 15;
    hash *= 32'h2C1B_3C6D;
    hash ^= hash >> 12;
    hash *= 32'h297A_2D39;
    hash ^= hash >> 15;
    sample = hash;
    if (bin % 37 == 5) sample[15:0] = 16'h8000;
    if (bin % 41 == 7) sample[31:16] = 16'h7FFF;
    return sample;
  endfunction

  function automatic logic [39:0] generated_output(int seed, int channel, int bin);
    logic [31:0] sample;
    logic [19:0] in_phase;
    logic [19:0] quadrature;
    sample = generated_sample(seed, channel, bin);
    in_phase = 20'(signed'(sample[15:0])) <<< GENERATED_SHIFT;
    quadrature = 20'(signed'(sample[31:16])) <<< GENERATED_SHIFT;
    return {quadrature, in_phase};
  endfunction

  function automatic chirp_t generated_chirp(settings_t settings, int profile, int seed);
    chirp_t chirp;
    chirp.settings = settings;
    chirp.profile = profile;
    chirp.sample_base = -1;
    chirp.output_base = 0;
    chirp.seed = seed;
    chirp.beats = CHANNELS * settings.bin_count;
    chirp.tlast_beat = chirp.beats - 1;
    chirp.output_bins = settings.bin_count;
    chirp.predict = 0;
    chirp.bin_offset = 0;
    chirp.unchecked = 0;
    return chirp;
  endfunction

  function automatic settings_t identity_settings(int bin_count);
    settings_t settings;
    settings = DEFAULT_SETTINGS;
    settings.bin_count = bin_count;
    return settings;
  endfunction

  function automatic logic [31:0] chirp_sample(chirp_t chirp, int beat);
    int bin_count;
    bin_count = chirp.settings.bin_count;
    if (chirp.sample_base < 0)
      return generated_sample(chirp.seed, (beat / bin_count) % CHANNELS, beat % bin_count + chirp.bin_offset);
    return command_words[chirp.sample_base + beat][31:0];
  endfunction

  // AXI4-LITE MASTER
  // One process makes every access. Verilator copies a task into each caller,
  // and with the handshake in a task the bench took 20 minutes to build.
  // Every change is made at a falling edge of clk, and a handshake is decided
  // at the falling edge just before a rising cfg_clk edge (cfg_clk low there).
  int cfg_generation = 0;                         // counts cfg_rst_n assertions
  bit cfg_resetting = 1'b0;
  int last_write_accept = 0;                      // clk edge of the last accepted write

  // Every accepted COMMIT with the values staged at the time
  settings_t staged = DEFAULT_SETTINGS;           // bench copy of the staged registers
  int        commit_log_edge [$];
  settings_t commit_log_set [$];

  function automatic logic [31:0] committed_word(int bin_count, int leak_first, int leak_count, int delta_shift);
    return 32'(bin_count) | (32'(leak_first) << 9) | (32'(leak_count) << 17) | (32'(delta_shift) << 22);
  endfunction

  function automatic bit settings_valid(settings_t settings);
    return settings.bin_count % 2 == 0 && settings.bin_count >= 64 && settings.bin_count <= 256 &&
           settings.leak_count <= 16 && settings.leak_first + settings.leak_count <= settings.bin_count;
  endfunction

  typedef struct packed {
    logic        write;
    logic        read;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
    logic        in_reset;                        // may run while cfg_resetting
    int          id;
  } axil_request_t;

  axil_request_t axil_queue [$];
  int            axil_issued = 0;
  int            axil_served = 0;

  // results by request id
  int            axil_finished [0:63];
  bit            axil_ok [0:63];
  logic [31:0]   axil_data [0:63];
  int            axil_write_edge [0:63];
  int            axil_read_edge [0:63];
  int            axil_answer_edge [0:63];         // rvalid rose

  initial for (int i = 0; i < 64; i++) axil_finished[i] = -1;

  task automatic to_cfg_point();
    @(negedge clk);
    while (cfg_clk !== 1'b0) @(negedge clk);
  endtask

  initial begin : axil_server
    axil_request_t request;
    int  generation;
    int  waited;
    bit  aw_pending;
    bit  w_pending;
    bit  b_pending;
    bit  ar_pending;
    bit  r_pending;
    bit  aw_fire;
    bit  w_fire;
    bit  b_fire;
    bit  ar_fire;
    bit  r_fire;
    logic [31:0] sampled;
    int  pick;
    int  slot;

    // while cfg_rst_n is handled, only its own accesses go ahead
    forever begin
      wait (axil_issued > axil_served);
      pick = -1;
      while (pick < 0) begin
        foreach (axil_queue[i])
          if (pick < 0 && (!cfg_resetting || axil_queue[i].in_reset)) pick = i;
        if (pick < 0) @(negedge clk);
      end
      request = axil_queue[pick];
      axil_queue.delete(pick);
      axil_served++;
      slot = request.id % 64;
      axil_ok[slot] = 1'b0;
      axil_data[slot] = '0;
      axil_write_edge[slot] = 0;
      axil_read_edge[slot] = 0;
      axil_answer_edge[slot] = 0;
      generation = cfg_generation;
      to_cfg_point();
      if (generation == cfg_generation) begin
        s_axil_awaddr = request.address;
        s_axil_awvalid = request.write;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strobe;
        s_axil_wvalid = request.write;
        s_axil_araddr = request.read_address;
        s_axil_arvalid = request.read;
        {aw_pending, w_pending, b_pending} = {3{request.write}};
        {ar_pending, r_pending} = {2{request.read}};
        waited = 0;
        while (b_pending || r_pending) begin
          aw_fire = s_axil_awvalid && s_axil_awready;
          w_fire = s_axil_wvalid && s_axil_wready;
          ar_fire = s_axil_arvalid && s_axil_arready;
          b_fire = s_axil_bvalid && s_axil_bready;
          r_fire = s_axil_rvalid && s_axil_rready;
          sampled = s_axil_rdata;
          if (b_fire && (aw_pending || w_pending || !b_pending)) fail($sformatf("write response with no write to 0x%03h done", request.address));
          if (r_fire && (ar_pending || !r_pending)) fail($sformatf("read data with no read of 0x%03h taken", request.read_address));
          if (b_fire && s_axil_bresp != 2'b00) fail($sformatf("write to 0x%03h answered %0d", request.address, s_axil_bresp));
          if (r_fire && s_axil_rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", request.read_address, s_axil_rresp));
          if ((aw_fire || w_fire) && (aw_fire || !aw_pending) && (w_fire || !w_pending)) begin
            axil_write_edge[slot] = cycle + 1;
            last_write_accept = cycle + 1;
            if (request.address == REG_CTRL && request.data[0] && settings_valid(staged)) begin
              commit_log_edge.push_back(cycle + 1);
              commit_log_set.push_back(staged);
            end
          end
          if (ar_fire) axil_read_edge[slot] = cycle + 1;

          // Responses rise on a cfg_clk edge, which is the clk edge before
          // this point. A write is performed on the cfg_clk edge after both
          // halves are in, and a register read is answered on the one after
          // its address.
          if (b_fire && b_pending && !aw_pending && !w_pending && cycle - 1 != axil_write_edge[slot] + 2)
            fail($sformatf("write to 0x%03h accepted at edge %0d answered at edge %0d",
                           request.address, axil_write_edge[slot], cycle - 1));
          if (r_fire && r_pending && !ar_pending) begin
            axil_answer_edge[slot] = cycle - 1;
            if (request.read_address[11:2] != REG_FS_DATA_LO[11:2] && request.read_address[11:2] != REG_FS_DATA_HI[11:2] &&
                cycle - 1 != axil_read_edge[slot] + 2)
              fail($sformatf("read of 0x%03h accepted at edge %0d answered at edge %0d",
                             request.read_address, axil_read_edge[slot], cycle - 1));
          end

          to_cfg_point();
          if (generation != cfg_generation) break;
          if (aw_fire) begin
            s_axil_awvalid = 1'b0;
            aw_pending = 1'b0;
          end
          if (w_fire) begin
            s_axil_wvalid = 1'b0;
            w_pending = 1'b0;
          end
          if (ar_fire) begin
            s_axil_arvalid = 1'b0;
            ar_pending = 1'b0;
          end
          if (b_fire && !aw_pending && !w_pending) b_pending = 1'b0;
          if (r_fire && !ar_pending) begin
            r_pending = 1'b0;
            axil_data[slot] = sampled;
          end
          waited++;
          if (waited > 400) begin
            fail($sformatf("access to 0x%03h never completed", request.write ? request.address : request.read_address));
            {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid} = '0;
            break;
          end
        end
        axil_ok[slot] = !b_pending && !r_pending;
      end
      axil_finished[slot] = request.id;
    end
  end

  task automatic axil_access(input axil_request_t request, output int slot);
    request.id = axil_issued;
    slot = request.id % 64;
    axil_queue.push_back(request);
    axil_issued++;
    while (axil_finished[slot] != request.id) @(negedge clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output bit ok, input bit in_reset = 1'b0);
    int slot;
    axil_access('{write: 1'b1, read: 1'b0, address: address, data: data, strobe: strobe,
                  read_address: 12'h0, in_reset: in_reset, id: 0}, slot);
    ok = axil_ok[slot];
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit ok,
                           input bit in_reset = 1'b0);
    int slot;
    axil_access('{write: 1'b0, read: 1'b1, address: 12'h0, data: 32'h0, strobe: 4'h0,
                  read_address: address, in_reset: in_reset, id: 0}, slot);
    data = axil_data[slot];
    ok = axil_ok[slot];
  endtask

  // Write and read presented at the same cfg_clk edge
  task automatic axil_write_read(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [11:0] read_address, output logic [31:0] read_data,
                                 output int write_edge, output int read_edge);
    int slot;
    axil_access('{write: 1'b1, read: 1'b1, address: address, data: data, strobe: strobe,
                  read_address: read_address, in_reset: 1'b0, id: 0}, slot);
    read_data = axil_data[slot];
    write_edge = axil_write_edge[slot];
    read_edge = axil_read_edge[slot];
    if (!axil_ok[slot]) fail($sformatf("write and read of 0x%03h lost", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit ok;
    axil_write(address, data, 4'hF, ok);
    if (!ok) fail($sformatf("write to 0x%03h lost", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axil_read(address, data, ok);
    if (!ok) fail($sformatf("read of 0x%03h lost", address));
  endtask

  // Read with the clk edges from address to answer
  task automatic read_timed(input logic [11:0] address, output logic [31:0] data, output int latency);
    int slot;
    axil_access('{write: 1'b0, read: 1'b1, address: 12'h0, data: 32'h0, strobe: 4'h0,
                  read_address: address, in_reset: 1'b0, id: 0}, slot);
    data = axil_data[slot];
    latency = axil_answer_edge[slot] - axil_read_edge[slot];
    if (!axil_ok[slot]) fail($sformatf("read of 0x%03h lost", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  // SETTINGS
  // The keeper commits a plan's chirp settings once the chirp before has
  // latched its own, and lets the stream driver start the chirp after the
  // commit has reached the clk domain.
  chirp_t    plan [$];
  int        plan_generation = 0;
  int        plan_ready = 0;                      // chirps whose settings are committed
  int        keeper_index = 0;
  bit        keeper_busy = 1'b0;
  bit        keeper_hold = 1'b0;
  settings_t committed = DEFAULT_SETTINGS;
  int        commit_edge = 0;                     // clk edge of the last accepted COMMIT

  int        first_accept [0:MAX_PLAN-1];         // clk edge of each chirp's first beat
  int        started = 0;                         // chirps whose first beat was accepted

  task automatic stage_settings(input settings_t wanted, output bit ok);
    ok = 1'b1;
    if (wanted.bin_count != staged.bin_count) begin
      axil_write(REG_BINS, wanted.bin_count, 4'hF, ok);
      if (ok) staged.bin_count = wanted.bin_count;
    end
    if (ok && wanted.leak_first != staged.leak_first) begin
      axil_write(REG_LEAK_FIRST, wanted.leak_first, 4'hF, ok);
      if (ok) staged.leak_first = wanted.leak_first;
    end
    if (ok && wanted.leak_count != staged.leak_count) begin
      axil_write(REG_LEAK_COUNT, wanted.leak_count, 4'hF, ok);
      if (ok) staged.leak_count = wanted.leak_count;
    end
    if (ok && wanted.lambda != staged.lambda) begin
      axil_write(REG_LAMBDA, wanted.lambda, 4'hF, ok);
      if (ok) staged.lambda = wanted.lambda;
    end
    if (ok && wanted.weight != staged.weight) begin
      axil_write(REG_WEIGHT, wanted.weight, 4'hF, ok);
      if (ok) staged.weight = wanted.weight;
    end
  endtask

  task automatic commit_settings(input settings_t wanted, output bit ok);
    logic [31:0] status;
    stage_settings(wanted, ok);
    if (ok && wanted != committed) begin
      axil_write(REG_CTRL, 32'h1, 4'hF, ok);
      if (ok) begin
        commit_edge = last_write_accept;
        committed = wanted;
        axil_read(REG_STATUS, status, ok);
        if (ok && status[STATUS_COMMIT_ERR]) begin
          fail($sformatf("commit of BINS %0d LEAK_FIRST %0d LEAK_COUNT %0d refused",
                         wanted.bin_count, wanted.leak_first, wanted.leak_count));
          axil_write(REG_STATUS, 32'h1, 4'hF, ok);
        end
      end
    end
    while (cycle < commit_edge + COMMIT_LATENCY) @(negedge clk);
  endtask

  initial begin : keeper
    int generation;
    bit ok;
    forever begin
      repeat (8) @(negedge clk);
      if (!keeper_hold && !cfg_resetting && keeper_index < plan.size() &&
          (keeper_index == 0 || keeper_index <= started)) begin
        keeper_busy = 1'b1;
        generation = plan_generation;
        commit_settings(plan[keeper_index].settings, ok);
        if (ok && generation == plan_generation && !cfg_resetting) begin
          keeper_index++;
          plan_ready = keeper_index;
        end
        keeper_busy = 1'b0;
      end
    end
  end

  task automatic keeper_idle();
    keeper_hold = 1'b1;
    while (keeper_busy) @(negedge clk);
  endtask

  // STREAM DRIVER
  chirp_t current;
  bit     driving = 1'b0;                         // a chirp is being sent
  int     beat = 0;
  int     driver_index = 0;
  bit     s_fire = 1'b0;
  bit     start_hold = 1'b0;                      // no new chirp may start
  bit     early_start = 1'b0;                     // start before the keeper has committed
  int     stream_start_cycle = 0;                 // no beat before this
  int     stream_abort_cycle = -1;
  int     source_idle_percent = 0;
  int     gate_chirp = -1;                        // beat gate_beat of chirp gate_chirp
  int     gate_beat = 0;                          // waits for gate_cycle
  int     gate_cycle = 0;
  int     current_generation = 0;
  settings_t predict_base = DEFAULT_SETTINGS;     // committed set before the logged commits
  int     predicted_edge = 0;
  bit     current_predicted = 1'b0;

  chirp_t expected [$];

  // The set that a chirp whose first beat is taken at this edge gets
  function automatic settings_t predicted_settings(int accept_edge);
    settings_t settings;
    settings = predict_base;
    foreach (commit_log_edge[i])
      if (commit_log_edge[i] + COMMIT_LATENCY <= accept_edge) settings = commit_log_set[i];
    return settings;
  endfunction

  always @(negedge clk) begin
    bit own;

    // A chirp left over from a dropped plan runs out without touching the new one
    if (s_fire) begin
      own = current_generation == plan_generation;
      if (beat == 0) begin
        if (current.output_bins > 0) expected.push_back(current);
        if (own) begin
          first_accept[driver_index] = cycle;
          started = driver_index + 1;
          if (driver_index >= plan_ready && !early_start)
            fail($sformatf("chirp %0d started before its settings were committed", driver_index));
          if (current_predicted && cycle != predicted_edge)
            fail($sformatf("chirp %0d started at edge %0d, not at %0d as planned", driver_index, cycle, predicted_edge));
        end
      end
      beat++;
      if (beat == current.beats) begin
        driving = 1'b0;
        if (own) begin
          driver_index++;
        end
      end
    end

    if (stream_abort_cycle >= 0 && cycle >= stream_abort_cycle) begin
      driving = 1'b0;
      s_axis_tvalid = 1'b0;
      stream_abort_cycle = -1;
    end

    if (!driving && !start_hold && cycle >= stream_start_cycle && driver_index < plan.size() &&
        (driver_index < plan_ready || early_start) &&
        !(gate_chirp == driver_index && gate_beat == 0 && cycle < gate_cycle)) begin
      current = plan[driver_index];
      current_generation = plan_generation;
      driving = 1'b1;
      beat = 0;
      current_predicted = current.predict != 0;
      if (current_predicted) begin
        predicted_edge = cycle + 1;
        current = generated_chirp(predicted_settings(predicted_edge), current.profile, current.seed);
      end
    end

    if (s_axis_tvalid && !s_fire && driving) begin
      // presented beat not taken yet: hold it
    end else if (driving && !(gate_chirp == driver_index && gate_beat == beat && cycle < gate_cycle &&
                              current_generation == plan_generation) &&
                 !(source_idle_percent > 0 && random_range(0, 99) < source_idle_percent)) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = chirp_sample(current, beat);
      s_axis_tlast = (beat == current.tlast_beat);
      s_axis_tuser = (beat == 0) ? 2'(current.profile) : 2'(random_next());
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_next();
      s_axis_tlast = random_next() % 2 == 1;
    end
    s_fire = s_axis_tvalid && s_axis_tready;
  end

  // OUTPUT MONITOR
  int  output_beat = 0;                           // beat within the chirp at the head
  int  chirps_out = 0;
  int  beats_out = 0;
  int  sink_stall_percent = 0;
  int  sink_block_from = -1;                      // m_axis_tready low from here
  int  sink_block_to = -1;
  bit  sink_hold_last = 1'b0;                     // last beat of a chirp waits
  int  sink_release_cycle = 0;                    // for this cycle
  int  flush_cycle = -1;
  bit  held = 1'b0;
  logic [39:0] held_data = '0;
  logic        held_last = 1'b0;
  int  hold_exempt_to = -1;                       // reset window

  function automatic logic [39:0] expected_beat(chirp_t chirp, int index);
    int bin;
    int channel;
    logic [63:0] word;
    bin = index / CHANNELS;
    channel = index % CHANNELS;
    if (chirp.sample_base < 0) return generated_output(chirp.seed, channel, bin + chirp.bin_offset);
    word = checked_word(output_words[chirp.output_base + index], "output", chirp.output_base + index);
    return word[39:0];
  endfunction

  always @(negedge clk) begin
    logic [39:0] want;
    bit          fire;

    if (flush_cycle >= 0 && cycle >= flush_cycle) begin
      expected.delete();
      output_beat = 0;
      flush_cycle = -1;
    end

    if (cycle >= sink_block_from && cycle < sink_block_to) m_axis_tready = 1'b0;
    else if (sink_hold_last && m_axis_tvalid && m_axis_tlast && cycle < sink_release_cycle) m_axis_tready = 1'b0;
    else if (sink_stall_percent > 0) m_axis_tready = random_range(0, 99) >= sink_stall_percent;
    else m_axis_tready = 1'b1;

    if (held && cycle > hold_exempt_to && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
      fail("m_axis beat changed or dropped while tready was low");

    // outputs mean nothing before the power-up reset has acted
    fire = m_axis_tvalid && m_axis_tready && cycle >= 4;
    if (fire) begin
      beats_out++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected m_axis beat 0x%010h", m_axis_tdata));
      end else begin
        want = expected_beat(expected[0], output_beat);
        if (m_axis_tdata !== want && !expected[0].unchecked)
          fail($sformatf("output chirp %0d beat %0d (bin %0d, y%0d): 0x%010h, expected 0x%010h",
                         chirps_out, output_beat, output_beat / CHANNELS, output_beat % CHANNELS, m_axis_tdata, want));
        if (m_axis_tlast !== (output_beat == CHANNELS * expected[0].output_bins - 1))
          fail($sformatf("output chirp %0d beat %0d: tlast %b", chirps_out, output_beat, m_axis_tlast));
        output_beat++;
        if (output_beat == CHANNELS * expected[0].output_bins) begin
          void'(expected.pop_front());
          output_beat = 0;
          chirps_out++;
        end
      end
    end
    held = m_axis_tvalid && !m_axis_tready && cycle >= 4;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
  end

  // RESETS
  // Each reset passes two flops on its own clock. With the input sampled low
  // first at edge E, the domain is in reset from E + 2 and leaves it at the
  // third edge that samples the input high.
  int clk_quiet_from = -1;
  int clk_quiet_to = -1;
  int cfg_quiet_from = -1;
  int cfg_quiet_to = -1;
  bit watch_input_ready = 1'b0;

  always @(negedge clk) begin
    if (watch_input_ready && s_axis_tvalid && s_axis_tready !== 1'b1)
      fail("s_axis_tready low with a free corner-turn half during CTRL.INIT");
    if (cycle >= clk_quiet_from && cycle <= clk_quiet_to) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during rst_n");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during rst_n");
    end
    if (cycle >= cfg_quiet_from && cycle <= cfg_quiet_to) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite ready high during cfg_rst_n");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) fail("AXI4-Lite response valid during cfg_rst_n");
      if (irq !== 1'b0) fail("irq high during cfg_rst_n");
    end
  end

  // A chirp under way when the plan is replaced runs out on its own
  task automatic new_plan(input chirp_t chirps [$]);
    plan_generation++;
    plan = chirps;
    keeper_index = 0;
    plan_ready = 0;
    driver_index = 0;
    started = 0;
    for (int k = 0; k < MAX_PLAN; k++) begin
      first_accept[k] = 0;
    end
  endtask

  // Caller stands at a falling edge of clk. Both resets held for their minimum
  // length, 4 clk cycles and 4 cfg_clk cycles.
  task automatic pulse_resets(input bit clk_domain, input bit cfg_domain);
    int start;
    int first_cfg;
    logic [31:0] data;
    bit ok;

    start = cycle;
    first_cfg = (cfg_clk == 1'b0) ? start + 1 : start + 2;
    if (clk_domain) begin
      rst_n = 1'b0;
      clk_quiet_from = start + 3;
      clk_quiet_to = start + 6;
      flush_cycle = start + 3;
      stream_abort_cycle = start + 3;
      hold_exempt_to = start + 8;
      stream_start_cycle = start + 4;
    end
    if (cfg_domain) begin
      cfg_rst_n = 1'b0;
      cfg_generation++;
      cfg_resetting = 1'b1;
      {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid} = '0;
      cfg_quiet_from = first_cfg + 4;
      cfg_quiet_to = first_cfg + 11;
    end

    // chirps may start again with the first cycle after rst_n
    while (cycle < start + 3) @(negedge clk);
    if (clk_domain) start_hold = 1'b0;
    while (cycle < start + 4) @(negedge clk);
    if (clk_domain) rst_n = 1'b1;
    while (cfg_domain && cycle < first_cfg + 6) @(negedge clk);

    if (cfg_domain) begin
      cfg_rst_n = 1'b1;
      plan_ready = started;
      keeper_index = started;
      staged = DEFAULT_SETTINGS;
      committed = DEFAULT_SETTINGS;

      // access in the first cfg_clk cycle after the release
      axil_read(REG_BINS, data, ok, 1'b1);
      if (!ok || data[8:0] != 9'd256) fail($sformatf("BINS reads 0x%08h after cfg_rst_n", data));
      axil_read(REG_IRQ_ENABLE, data, ok, 1'b1);
      if (!ok || data[2:0] != 3'b000) fail($sformatf("IRQ_ENABLE reads 0x%08h after cfg_rst_n", data));
      cfg_resetting = 1'b0;
    end
  endtask

  // Wait for s_axis_tready after rst_n, while the factor store initialises
  task automatic wait_ready(input string what);
    int limit;
    limit = cycle + 4000;
    while (s_axis_tready !== 1'b1 && cycle < limit) @(negedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready never rose %s", what));
  endtask

  task automatic wait_plan_done(input int limit_cycles, input string what);
    int limit;
    limit = cycle + limit_cycles;
    while ((driver_index < plan.size() || expected.size() > 0) && cycle < limit) repeat (16) @(negedge clk);
    if (driver_index < plan.size() || expected.size() > 0) begin
      fail($sformatf("%s: %0d of %0d chirps sent, %0d chirps still expected on m_axis",
                     what, driver_index, plan.size(), expected.size()));

      // realign, so that later chirps are still checked on their own
      expected.delete();
      output_beat = 0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_delta_shift(input int shift);
    bit ok;
    axil_write(REG_DELTA_SHIFT, shift, 4'hF, ok);
    if (!ok) fail("DELTA_SHIFT write lost");
  endtask

  // Power-up: both resets, the case's DELTA_SHIFT committed, then rst_n again
  // so that the factor store initialises with it.
  task automatic start_up(input int delta_shift);
    bit ok;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(12);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(6);
    if (delta_shift != 8) begin
      set_delta_shift(delta_shift);
      axil_write(REG_CTRL, 32'h1, 4'hF, ok);
      if (!ok) fail("commit of DELTA_SHIFT lost");
      @(negedge clk);
      pulse_resets(1'b1, 1'b0);
    end
    wait_ready("after reset");
  endtask

  // Steady-state chirp period over the chirps after the first two
  function automatic int chirp_period(int count);
    int longest;
    longest = 0;
    for (int k = 2; k + 1 < count; k++)
      if (first_accept[k + 1] - first_accept[k] > longest) longest = first_accept[k + 1] - first_accept[k];
    return longest;
  endfunction

  // TESTS
  task automatic run_plan(input chirp_t chirps [$], input int limit_cycles, input string what);
    new_plan(chirps);
    wait_plan_done(limit_cycles, what);
  endtask

  task automatic fresh_start();
    @(negedge clk);
    pulse_resets(1'b1, 1'b0);
    wait_ready("after rst_n");
  endtask

  task automatic test_workload();
    int period;
    int budget;
    load_case("workload");
    start_up(case_delta_shift);
    run_plan(case_plan, 40000, "workload");
    period = chirp_period(case_chirps);
    budget = CHANNELS * case_plan[2].settings.bin_count + 64 * case_plan[2].settings.leak_count;
    for (int k = 0; k + 1 < case_chirps; k++)
      $display("chirp %0d to %0d: %0d cycles", k, k + 1, first_accept[k + 1] - first_accept[k]);
    $display("FIGURE chirp_cycles %0d", period);
    $display("FIGURE chirp_budget_cycles %0d", budget);
  endtask

  // Chirps without leakage, each case of the list from rst_n. After the
  // first two, every chirp must start the next within CHANNELS·BINS cycles
  // of its own first beat, whatever the BINS of the chirps around it.
  task automatic test_no_leakage(input string list);
    string names [$];
    int from;
    int period;
    int budget;
    int longest;
    int longest_budget;
    bit ok;

    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[n]) begin
      load_case(names[n]);
      if (n == 0) begin
        start_up(case_delta_shift);
      end else begin
        set_delta_shift(case_delta_shift);
        axil_write(REG_CTRL, 32'h1, 4'hF, ok);
        fresh_start();
      end
      run_plan(case_plan, case_chirps * CHANNELS * 256 * 2, names[n]);

      longest = 0;
      longest_budget = 0;
      for (int k = 2; k + 1 < case_chirps; k++) begin
        period = first_accept[k + 1] - first_accept[k];
        budget = CHANNELS * case_plan[k].settings.bin_count;
        if (period > budget)
          fail($sformatf("%s: chirp %0d took %0d cycles, over %0d", names[n], k, period, budget));
        if (period - budget >= longest - longest_budget) begin
          longest = period;
          longest_budget = budget;
        end
      end
      $display("%s: longest chirp after the first two %0d cycles, budget %0d", names[n], longest, longest_budget);
    end
  endtask

  // Factor store words that a case expects after its last chirp. Words the
  // file leaves out keep the UNLOADED marker and are not read.
  logic [63:0] factor_words [0:511];

  task automatic check_factor_store(input string name);
    logic [63:0] word;
    int checked;
    int differ;

    for (int i = 0; i < 512; i++) factor_words[i] = UNLOADED;
    $readmemh($sformatf("tests/cases/%s.fs.hex", name), factor_words);
    checked = 0;
    differ = 0;
    for (int address = 0; address < 512; address++) begin
      if (factor_words[address] != UNLOADED) begin
        read_fs_word(address, word);
        checked++;
        if (word != factor_words[address]) begin
          differ++;
          fail($sformatf("%s: FS word %0d reads 0x%016h, expected 0x%016h", name, address, word, factor_words[address]));
        end
      end
    end
    if (checked == 0) fail($sformatf("%s: no factor store word to check", name));
    $display("%s: %0d factor store words checked, %0d differ", name, checked, differ);
  endtask

  // Steady state at fixed BINS and L, each case from rst_n. The intervals
  // from chirps 0 and 1 are warm-up: chirp 1 fills the free corner-turn half
  // at once, and chirp 2 waits only on chirp 0, which entered an empty chain.
  // From chirp 2 on a first beat waits for the half that the chirp two
  // earlier must leave, so the interval follows the chain.
  localparam int WARM_UP_CHIRPS = 2;

  task automatic test_throughput(input string list);
    string names [$];
    int from;
    int bin_count;
    int leak_count;
    int budget;
    int period;
    int longest;
    bit ok;

    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[n]) begin
      load_case(names[n]);
      if (n == 0) begin
        start_up(case_delta_shift);
      end else begin
        set_delta_shift(case_delta_shift);
        axil_write(REG_CTRL, 32'h1, 4'hF, ok);
        fresh_start();
      end

      bin_count = case_plan[0].settings.bin_count;
      leak_count = case_plan[0].settings.leak_count;
      budget = CHANNELS * bin_count + 64 * leak_count;
      foreach (case_plan[k])
        if (case_plan[k].settings.bin_count != bin_count || case_plan[k].settings.leak_count != leak_count)
          fail($sformatf("%s: chirp %0d changes BINS or L", names[n], k));
      if (case_chirps < WARM_UP_CHIRPS + 2) fail($sformatf("%s: too few chirps for a steady state", names[n]));

      run_plan(case_plan, case_chirps * budget * 3 + 20000, names[n]);

      // PERIODS
      longest = 0;
      for (int k = 0; k + 1 < case_chirps; k++) begin
        period = first_accept[k + 1] - first_accept[k];
        if (k < WARM_UP_CHIRPS) begin
          $display("%s: chirp %0d to %0d: %0d cycles, budget %0d, warm-up", names[n], k, k + 1, period, budget);
        end else begin
          $display("%s: chirp %0d to %0d: %0d cycles, budget %0d", names[n], k, k + 1, period, budget);
          if (period > budget)
            fail($sformatf("%s: chirp %0d took %0d cycles, over %0d", names[n], k, period, budget));
          if (period > longest) longest = period;
        end
      end
      $display("%s: BINS %0d, L %0d, longest steady-state chirp %0d cycles, budget %0d",
               names[n], bin_count, leak_count, longest, budget);

      // unloaded profiles
      check_factor_store(names[n]);
    end
  endtask

  // Random stalls on both streams and long back-pressure on m_axis
  task automatic test_stalls(input string name);
    int total;
    load_case(name);
    start_up(case_delta_shift);
    source_idle_percent = 25;
    sink_stall_percent = 30;
    new_plan(case_plan);
    total = 0;
    for (int k = 0; k < case_chirps; k++) total += case_plan[k].beats;

    // long back-pressure from around the start of every other chirp
    for (int k = 1; k < case_chirps; k += 2) begin
      while (started <= k && cycle < 300000) @(negedge clk);
      sink_block_from = cycle + random_range(0, 40);
      sink_block_to = sink_block_from + random_range(1500, 3000);
      while (cycle < sink_block_to) @(negedge clk);
    end
    wait_plan_done(total * 8 + 20000, name);
    source_idle_percent = 0;
    sink_stall_percent = 0;
  endtask

  task automatic check_refused_commit(input int bin_count, input int leak_first, input int leak_count, input int delta_shift);
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] status;
    bit ok;
    write_register(REG_STATUS, 32'h1);
    read_register(REG_COMMITTED, previous);
    write_register(REG_BINS, bin_count);
    write_register(REG_LEAK_FIRST, leak_first);
    write_register(REG_LEAK_COUNT, leak_count);
    write_register(REG_DELTA_SHIFT, delta_shift);
    staged.bin_count = bin_count;
    staged.leak_first = leak_first;
    staged.leak_count = leak_count;
    axil_write(REG_CTRL, 32'h1, 4'hF, ok);
    read_register(REG_STATUS, status);
    if (!status[STATUS_COMMIT_ERR])
      fail($sformatf("commit of BINS %0d LEAK_FIRST %0d LEAK_COUNT %0d DELTA_SHIFT %0d not refused",
                     bin_count, leak_first, leak_count, delta_shift));
    read_register(REG_COMMITTED, after);
    if (after != previous)
      fail($sformatf("refused commit changed COMMITTED from 0x%08h to 0x%08h", previous, after));
    write_register(REG_DELTA_SHIFT, 8);
  endtask

  // Registers, access collisions, commit refusal and irq
  task automatic test_registers();
    logic [31:0] data;
    int write_edge;
    int read_edge;
    bit ok;

    start_up(8);

    // reset values
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    expect_register(REG_BINS, 32'hFFFF_FFFF, 32'd256, "BINS reset");
    expect_register(REG_LEAK_FIRST, 32'hFFFF_FFFF, 32'd0, "LEAK_FIRST reset");
    expect_register(REG_LEAK_COUNT, 32'hFFFF_FFFF, 32'd0, "LEAK_COUNT reset");
    expect_register(REG_LAMBDA, 32'hFFFF_FFFF, 32'hFF00, "LAMBDA reset");
    expect_register(REG_WEIGHT, 32'hFFFF_FFFF, 32'h169B, "WEIGHT reset");
    expect_register(REG_DELTA_SHIFT, 32'hFFFF_FFFF, 32'd8, "DELTA_SHIFT reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after initialisation");
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    expect_register(REG_CHIRPS, 32'hFFFF_FFFF, 32'h0, "CHIRPS reset");
    expect_register(REG_COMMITTED, 32'hFFFF_FFFF, committed_word(256, 0, 0, 8), "COMMITTED reset");
    expect_register(REG_FS_ADDR, 32'hFFFF_FFFF, 32'h0, "FS_ADDR reset");

    // unmapped addresses read 0 and ignore writes
    write_register(12'h02C, 32'hFFFF_FFFF);
    write_register(12'h800, 32'hFFFF_FFFF);
    expect_register(12'h02C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x02C");
    expect_register(12'h800, 32'hFFFF_FFFF, 32'h0, "unmapped 0x800");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
    expect_register(REG_BINS, 32'hFFFF_FFFF, 32'd256, "BINS after unmapped writes");

    // byte strobes, and bits beyond a field read 0
    write_register(REG_LAMBDA, 32'h0000_1234);
    axil_write(REG_LAMBDA, 32'h0000_AB00, 4'b0010, ok);
    expect_register(REG_LAMBDA, 32'hFFFF_FFFF, 32'hAB34, "LAMBDA after an upper-byte write");
    axil_write(REG_LAMBDA, 32'h0000_00CD, 4'b0001, ok);
    expect_register(REG_LAMBDA, 32'hFFFF_FFFF, 32'hABCD, "LAMBDA after a lower-byte write");
    axil_write(REG_LAMBDA, 32'h5555_5555, 4'b1100, ok);
    expect_register(REG_LAMBDA, 32'hFFFF_FFFF, 32'hABCD, "LAMBDA after a write of unused bytes");
    axil_write(REG_BINS, 32'hFFFF_FF40, 4'b0001, ok);
    expect_register(REG_BINS, 32'hFFFF_FFFF, 32'h140, "BINS after a lower-byte write");
    staged.bin_count = 32'h140;

    // write and read of one register at one edge: the read returns the old value
    write_register(REG_LAMBDA, 32'h0000_1111);
    axil_write_read(REG_LAMBDA, 32'h0000_2222, 4'hF, REG_LAMBDA, data, write_edge, read_edge);
    if (write_edge != read_edge) fail($sformatf("write and read of LAMBDA taken at edges %0d and %0d", write_edge, read_edge));
    if (data != 32'h1111) fail($sformatf("read colliding with a write of LAMBDA returned 0x%08h", data));
    expect_register(REG_LAMBDA, 32'hFFFF_FFFF, 32'h2222, "LAMBDA after the colliding write");
    write_register(REG_LAMBDA, 32'hFF00);

    // FS_ADDR write against an FS_DATA read at one edge: the old address counts
    write_register(REG_FS_ADDR, 0);
    axil_write_read(REG_FS_ADDR, FS_FORWARD_RECIPROCAL, 4'hF, REG_FS_DATA_LO, data, write_edge, read_edge);
    if (write_edge != read_edge) fail($sformatf("FS_ADDR write and FS_DATA_LO read taken at edges %0d and %0d", write_edge, read_edge));
    if (data != INITIAL_DIAGONAL) fail($sformatf("FS_DATA_LO read with the FS_ADDR write returned 0x%08h, not word 0", data));
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, INITIAL_RECIPROCAL, "FS forward reciprocal after initialisation");
    expect_register(REG_FS_DATA_HI, 32'hFFFF_FFFF, 32'h0, "FS forward reciprocal, upper half");
    write_register(REG_FS_ADDR, 128 * 3 + FS_LAST_TILE + CHANNELS - (TILES - 1));
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, INITIAL_DIAGONAL, "FS diagonal of profile 3, last tile, return row");
    write_register(REG_FS_ADDR, 128 * 3 + FS_LAST_TILE + CHANNELS + 2);
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, INITIAL_RECIPROCAL, "FS return reciprocal of profile 3, last tile");
    write_register(REG_FS_ADDR, 128 * 2 + 16 + 3);
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, 32'h0, "FS off-diagonal entry of profile 2");
    write_register(REG_FS_ADDR, 0);

    // out-of-range commits change nothing
    check_refused_commit(62, 0, 0, 8);
    check_refused_commit(258, 0, 0, 8);
    check_refused_commit(65, 0, 0, 8);
    check_refused_commit(0, 0, 0, 8);
    check_refused_commit(510, 0, 0, 8);
    check_refused_commit(64, 60, 16, 8);
    check_refused_commit(256, 241, 16, 8);
    check_refused_commit(64, 0, 17, 8);
    check_refused_commit(64, 0, 0, 17);

    // good commits set no error, and every field lands in COMMITTED
    write_register(REG_STATUS, 32'h7);
    write_register(REG_BINS, 200);
    write_register(REG_LEAK_FIRST, 184);
    write_register(REG_LEAK_COUNT, 16);
    write_register(REG_DELTA_SHIFT, 16);
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_COMMITTED, 32'hFFFF_FFFF, committed_word(200, 184, 16, 16), "COMMITTED after a commit at the limits");
    expect_register(REG_STATUS, 32'h1, 32'h0, "COMMIT_ERR after a commit at the limits");
    write_register(REG_BINS, 64);
    write_register(REG_LEAK_FIRST, 0);
    write_register(REG_LEAK_COUNT, 0);
    write_register(REG_DELTA_SHIFT, 8);
    write_register(REG_CTRL, 32'h1);
    staged = identity_settings(64);
    committed = identity_settings(64);
    commit_settings(identity_settings(66), ok);
    expect_register(REG_COMMITTED, 32'hFFFF_FFFF, committed_word(66, 0, 0, 8), "COMMITTED after a good commit");
    expect_register(REG_STATUS, 32'h1, 32'h0, "COMMIT_ERR after a good commit");

    // W1C, with a read at the edge of the clearing write
    check_refused_commit(63, 0, 0, 8);
    axil_write_read(REG_STATUS, 32'h1, 4'hF, REG_STATUS, data, write_edge, read_edge);
    if (write_edge == read_edge && !data[STATUS_COMMIT_ERR]) fail("STATUS read with its clearing write missed COMMIT_ERR");
    expect_register(REG_STATUS, 32'h1, 32'h0, "COMMIT_ERR after W1C");

    // irq follows STATUS and IRQ_ENABLE
    check_refused_commit(63, 0, 0, 8);
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    write_register(REG_IRQ_ENABLE, 32'h1);
    wait_cycles(6);
    if (irq !== 1'b1) fail("irq low with COMMIT_ERR set and enabled");
    write_register(REG_STATUS, 32'h1);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq high after COMMIT_ERR was cleared");
    write_register(REG_IRQ_ENABLE, 32'h0);
    commit_settings(identity_settings(64), ok);
  endtask

  // Factor store reads during a swap, CTRL.INIT, CHIRPS and CHIRP_DONE
  task automatic test_factor_store();
    chirp_t chirps [$];
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] final_value;
    logic [31:0] seen [$];
    int latency;
    int quiet_latency;
    int waited_new;
    int waited_old;
    bit changed;

    // Case short updates profile 0 and then moves to profile 1, so the swap
    // unloads the updated profile 0 into FS word 0 while the bench reads it.
    // A read that meets the unload waits for its end and must return the
    // unloaded word, so every read slower than one at rest is counted.
    load_case("short");
    write_register(REG_FS_ADDR, 0);
    write_register(REG_IRQ_ENABLE, 32'h4);
    read_timed(REG_FS_DATA_LO, data, quiet_latency);
    new_plan(case_plan);
    while (started < 2 && cycle < 100000) @(negedge clk);
    read_register(REG_FS_DATA_LO, first_value);
    seen.delete();
    waited_new = 0;
    waited_old = 0;
    while (chirps_out < 2 && cycle < 100000) begin
      read_timed(REG_FS_DATA_LO, data, latency);
      seen.push_back(data);
      if (latency > quiet_latency && data == first_value) waited_old++;
      if (latency > quiet_latency && data != first_value) waited_new++;
    end
    wait_plan_done(20000, "case short with factor store reads");
    read_register(REG_FS_DATA_LO, final_value);
    changed = 1'b0;
    foreach (seen[i]) begin
      if (seen[i] != first_value && seen[i] != final_value)
        fail($sformatf("FS word 0 read 0x%08h during the swap, neither 0x%08h nor 0x%08h", seen[i], first_value, final_value));
      if (seen[i] == final_value) changed = 1'b1;
      else if (changed) fail("FS word 0 went back to its old value during the swap");
    end
    if (first_value != INITIAL_DIAGONAL) fail($sformatf("FS word 0 read 0x%08h before the swap", first_value));
    if (final_value == INITIAL_DIAGONAL) fail("FS word 0 unchanged after profile 0 was unloaded");
    if (waited_new == 0) fail("no FS_DATA_LO read waited for the unload and returned the unloaded word");
    $display("FS word 0: 0x%08h before the swap, 0x%08h after, %0d reads in between, %0d and %0d of them waited (old, new), %0d edges at rest",
             first_value, final_value, seen.size(), waited_old, waited_new, quiet_latency);

    expect_register(REG_CHIRPS, 32'hFFFF_FFFF, 32'd3, "CHIRPS after case short");
    expect_register(REG_STATUS, 32'h7, 32'h4, "STATUS after case short");
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with CHIRP_DONE set and enabled");
    write_register(REG_STATUS, 32'h4);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq high after CHIRP_DONE was cleared");
    write_register(REG_IRQ_ENABLE, 32'h0);

    // CTRL.INIT brings every profile back to delta*I, including profile 1
    // that the tiles still hold
    write_register(REG_CTRL, 32'h2);
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, data);
      if (!data[STATUS_BUSY]) break;
    end
    if (data[STATUS_BUSY]) fail("BUSY still set long after CTRL.INIT");
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, INITIAL_DIAGONAL, "FS word 0 after CTRL.INIT");
    chirps.delete();
    chirps.push_back(generated_chirp(identity_settings(64), 1, 150));
    run_plan(chirps, 10000, "profile 1 after CTRL.INIT");
    run_plan(case_plan, 20000, "case short after CTRL.INIT");
    expect_register(REG_CHIRPS, 32'hFFFF_FFFF, 32'd7, "CHIRPS after CTRL.INIT and case short");
  endtask

  // Early and missing tlast
  task automatic test_frames();
    chirp_t chirps [$];
    chirp_t chirp;
    int cut;
    bit ok;

    commit_settings(identity_settings(64), ok);
    write_register(REG_STATUS, 32'h7);
    chirps.delete();

    // early tlast inside a chirp, then a whole chirp
    chirp = generated_chirp(identity_settings(64), 2, 101);
    cut = random_range(1, chirp.beats - 2);
    chirp.beats = cut + 1;
    chirp.tlast_beat = cut;
    chirp.output_bins = 0;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 3, 102));

    // tlast on the first beat
    chirp = generated_chirp(identity_settings(64), 2, 103);
    chirp.beats = 1;
    chirp.tlast_beat = 0;
    chirp.output_bins = 0;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 2, 104));

    // tlast one beat before the end
    chirp = generated_chirp(identity_settings(64), 3, 105);
    chirp.beats = chirp.beats - 1;
    chirp.tlast_beat = chirp.beats - 1;
    chirp.output_bins = 0;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 3, 106));

    // last beat without tlast, then more beats up to a tlast
    chirp = generated_chirp(identity_settings(64), 3, 107);
    chirp.beats = chirp.beats + 100;
    chirp.tlast_beat = chirp.beats - 1;
    chirp.output_bins = 0;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 2, 108));

    // tlast on the beat right after the last one
    chirp = generated_chirp(identity_settings(64), 2, 109);
    chirp.beats = chirp.beats + 1;
    chirp.tlast_beat = chirp.beats - 1;
    chirp.output_bins = 0;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(66), 3, 110));

    run_plan(chirps, 40000, "frame errors");
    expect_register(REG_STATUS, 32'h2, 32'h2, "FRAME_ERR after discarded chirps");
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h2, 32'h0, "FRAME_ERR after W1C");

    // a clean chirp sets no frame error
    chirps.delete();
    chirps.push_back(generated_chirp(identity_settings(64), 3, 111));
    run_plan(chirps, 10000, "frame errors");
    expect_register(REG_STATUS, 32'h2, 32'h0, "FRAME_ERR after a clean chirp");
  endtask

  // A STATUS event whose bit is set at a clk edge of the given phase: the
  // first beat of a chirp with tlast on it, or the last output beat of a chirp.
  // Returns the edge that takes that beat.
  task automatic status_event(input int bit_index, input int phase, input int seed, output int event_edge);
    chirp_t chirps [$];
    chirp_t chirp;
    int limit;

    chirps.delete();
    chirp = generated_chirp(identity_settings(64), 2, seed);
    if (bit_index == STATUS_FRAME_ERR) begin
      chirp.beats = 1;
      chirp.tlast_beat = 0;
      chirp.output_bins = 0;
      gate_chirp = 0;
      gate_beat = 0;
      gate_cycle = 1 << 30;
    end else begin
      sink_hold_last = 1'b1;
      sink_release_cycle = 1 << 30;
    end
    chirps.push_back(chirp);
    new_plan(chirps);
    plan_ready = 1;
    keeper_index = 1;

    if (bit_index == STATUS_CHIRP_DONE) begin
      limit = cycle + 4 * CHANNELS * 64 + 2000;
      while (!(m_axis_tvalid && m_axis_tlast && !m_axis_tready) && cycle < limit) @(negedge clk);
      if (!(m_axis_tvalid && m_axis_tlast)) fail("last output beat never shown");
    end
    to_cfg_point();
    event_edge = cycle + 20 + phase;
    gate_cycle = event_edge - 1;
    sink_release_cycle = event_edge - 1;
  endtask

  // A W1C of the bit and a read of STATUS, both at the edge that puts the
  // write OFFSET clk edges from the set. The first of each series finds the
  // set edge from irq, which follows STATUS one cfg_clk cycle later.
  task automatic status_collision(input int bit_index, input int phase, input int offset, input bit calibrate,
                                  inout int delay, input int seed);
    logic [31:0] data;
    logic [31:0] status;
    int event_edge;
    int access_edge;
    int write_edge;
    int read_edge;
    int limit;
    string what;

    what = $sformatf("STATUS bit %0d set at a clk edge of phase %0d", bit_index, phase);
    write_register(REG_STATUS, 32'h7);
    write_register(REG_IRQ_ENABLE, 32'(1) << bit_index);
    status_event(bit_index, phase, seed, event_edge);

    if (calibrate) begin
      limit = event_edge + 400;
      while (irq !== 1'b1 && cycle < limit) @(negedge clk);
      if (irq !== 1'b1) fail($sformatf("%s: irq never rose", what));
      delay = cycle - 2 - event_edge;
      $display("%s: beat taken at edge %0d, irq at edge %0d, so STATUS sets %0d edges after the beat",
               what, event_edge, cycle, delay);
      expect_register(REG_STATUS, 32'(1) << bit_index, 32'hFFFF_FFFF, what);
    end else begin
      access_edge = event_edge + delay - 2 + offset;
      if (cycle > access_edge - 3) fail($sformatf("%s: too late for the access", what));
      while (cycle < access_edge - 3) @(negedge clk);
      axil_write_read(REG_STATUS, 32'(1) << bit_index, 4'hF, REG_STATUS, data, write_edge, read_edge);
      if (write_edge != access_edge || read_edge != access_edge) begin
        fail($sformatf("%s: W1C and read taken at edges %0d and %0d, planned for %0d", what, write_edge, read_edge, access_edge));
      end else begin
        if (data[bit_index] !== (offset > 0))
          fail($sformatf("%s: read answered %0d edges from the set returned %b", what, offset, data[bit_index]));
        read_register(REG_STATUS, status);
        if (status[bit_index] !== (offset <= 0))
          fail($sformatf("%s: W1C performed %0d edges from the set left the bit at %b", what, offset, status[bit_index]));
        wait_cycles(4);
        if (irq !== status[bit_index]) fail($sformatf("%s: irq %b with the bit at %b", what, irq, status[bit_index]));
      end
    end

    limit = cycle + 3000;
    while (driver_index < 1 && cycle < limit) @(negedge clk);
    if (first_accept[0] != event_edge && bit_index == STATUS_FRAME_ERR)
      fail($sformatf("%s: beat taken at edge %0d, planned for %0d", what, first_accept[0], event_edge));
    gate_chirp = -1;
    wait_plan_done(3000, what);
    sink_hold_last = 1'b0;
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_STATUS, 32'h7);
  endtask

  // CTRL.INIT in the last beats of a chirp's input. Input goes on into the
  // free corner-turn half, the marker waits for the initialisation, and both
  // chirps run from delta*I on profiles that case short has updated.
  task automatic test_init_during_input();
    chirp_t chirps [$];
    logic [31:0] status;
    int limit;
    bit ok;

    load_case("short");
    run_plan(case_plan, 20000, "case short before CTRL.INIT");
    chirps.delete();
    chirps.push_back(generated_chirp(identity_settings(64), 0, 600));
    chirps.push_back(generated_chirp(identity_settings(64), 1, 601));
    chirps.push_back(generated_chirp(identity_settings(64), 0, 602));
    new_plan(chirps);
    limit = cycle + 20000;
    while (!(driving && driver_index == 0 && beat >= chirps[0].beats - 64) && cycle < limit) @(negedge clk);
    watch_input_ready = 1'b1;
    write_register(REG_CTRL, 32'h2);
    read_register(REG_STATUS, status);
    if (!status[STATUS_BUSY]) fail("BUSY clear just after CTRL.INIT");
    while (driver_index < 2 && cycle < limit) @(negedge clk);
    watch_input_ready = 1'b0;
    if (driver_index < 2) fail("chirps after CTRL.INIT not taken");
    wait_plan_done(20000, "chirps around CTRL.INIT");
    write_register(REG_FS_ADDR, 0);
    expect_register(REG_FS_DATA_LO, 32'hFFFF_FFFF, INITIAL_DIAGONAL, "FS word 0 after CTRL.INIT in the input");
  endtask

  // CTRL.INIT in the last beats of a chirp that nothing follows. The
  // initialisation outlasts the input, so the swap engine has to prepare the
  // chirp from the chain entry alone, with no input in progress and no full
  // half behind it.
  task automatic test_init_last_chirp();
    chirp_t chirps [$];
    int limit;

    chirps.delete();
    chirps.push_back(generated_chirp(identity_settings(64), 2, 610));
    new_plan(chirps);
    limit = cycle + 20000;
    while (!(driving && driver_index == 0 && beat >= chirps[0].beats - 32) && cycle < limit) @(negedge clk);
    write_register(REG_CTRL, 32'h2);
    wait_plan_done(4000, "lone chirp behind CTRL.INIT");
  endtask

  task automatic read_fs_word(input int address, output logic [63:0] word);
    write_register(REG_FS_ADDR, address);
    read_register(REG_FS_DATA_LO, word[31:0]);
    read_register(REG_FS_DATA_HI, word[63:32]);
  endtask

  // Every word of two profiles, after both have been unloaded
  task automatic compare_profiles(input int first, input int second, input string what);
    logic [63:0] first_word;
    logic [63:0] second_word;
    int differ;
    bit updated;

    differ = 0;
    updated = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index <= CHANNELS + 2; index++) begin
        read_fs_word(first * 128 + tile * 16 + index, first_word);
        read_fs_word(second * 128 + tile * 16 + index, second_word);
        if (first_word != second_word) begin
          differ++;
          if (differ <= 3)
            fail($sformatf("%s: tile %0d word %0d reads 0x%016h in profile %0d and 0x%016h in profile %0d",
                           what, tile, index, first_word, first, second_word, second));
        end
        if (tile == 0 && index == 0 && first_word != 64'(INITIAL_DIAGONAL)) updated = 1'b1;
      end
    end
    if (!updated) fail($sformatf("%s: profile %0d still at delta*I", what, first));
  endtask

  // One leakage bin at an odd LEAK_FIRST must update the profile exactly as
  // the same samples do at an even LEAK_FIRST
  task automatic test_odd_leakage();
    chirp_t chirps [$];
    chirp_t chirp;
    settings_t settings;

    settings = identity_settings(64);
    settings.leak_count = 1;
    chirps.delete();
    settings.leak_first = 5;
    chirp = generated_chirp(settings, 1, 800);
    chirp.unchecked = 1;
    chirps.push_back(chirp);
    settings.leak_first = 6;
    chirp = generated_chirp(settings, 2, 800);
    chirp.bin_offset = -1;
    chirp.unchecked = 1;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 3, 802));
    run_plan(chirps, 20000, "one leakage bin at LEAK_FIRST 5 and 6");
    compare_profiles(1, 2, "one leakage bin at LEAK_FIRST 5 and 6");
  endtask

  // CTRL.INIT written again and again holds a chirp's marker while the next
  // chirp, of another profile, fills the other corner-turn half. The held
  // chirp must still update its own profile.
  task automatic test_marker_held();
    chirp_t chirps [$];
    chirp_t chirp;
    settings_t settings;
    logic [63:0] word;
    int limit;

    settings = identity_settings(64);
    settings.leak_count = 1;
    settings.leak_first = 20;
    chirps.delete();
    chirp = generated_chirp(settings, 0, 900);
    chirp.unchecked = 1;
    chirps.push_back(chirp);
    chirps.push_back(generated_chirp(identity_settings(64), 1, 901));
    chirps.push_back(generated_chirp(identity_settings(64), 2, 902));
    new_plan(chirps);
    limit = cycle + 20000;
    while (!(driving && driver_index == 0 && beat >= chirps[0].beats - 64) && cycle < limit) @(negedge clk);
    while (driver_index < 2 && cycle < limit) begin
      write_register(REG_CTRL, 32'h2);
      wait_cycles(100);
    end
    wait_plan_done(20000, "chirps behind repeated CTRL.INIT");
    read_fs_word(0, word);
    if (word == 64'(INITIAL_DIAGONAL)) fail("profile 0 not updated by the chirp held behind CTRL.INIT");
    read_fs_word(128, word);
    if (word != 64'(INITIAL_DIAGONAL)) fail($sformatf("profile 1 word 0 reads 0x%016h after whitening alone", word));
  endtask

  task automatic test_collisions();
    int delay [0:1];
    int bit_index;
    bit ok;

    start_up(8);
    commit_settings(identity_settings(64), ok);
    keeper_idle();
    for (int event_kind = 0; event_kind < 2; event_kind++) begin
      bit_index = event_kind == 0 ? STATUS_FRAME_ERR : STATUS_CHIRP_DONE;
      for (int phase = 0; phase < 2; phase++) begin
        status_collision(bit_index, phase, 0, 1'b1, delay[phase], 700 + 10 * phase);
        for (int offset = -2; offset <= 2; offset += 2)
          status_collision(bit_index, phase, offset, 1'b0, delay[phase], 701 + 10 * phase + offset);
      end
    end
    keeper_hold = 1'b0;
    test_init_during_input();
    test_init_last_chirp();
    test_odd_leakage();
    test_marker_held();
  endtask

  // Commits around a chirp boundary. The two sets differ in BINS (66 and 64),
  // so the output length shows which set each chirp got, and the set expected
  // follows from the edges that accepted the COMMIT writes. A split pair
  // commits its second half SPLIT_GAP clk cycles after the first. The output
  // of one step drains while the next step sends its first chirp.
  localparam int SPLIT_GAP = 24;
  string boundary_step = "";

  task automatic commit_at_boundary(input int offset, input settings_t first_set, input settings_t second_set,
                                    input bit split, input int seed);
    chirp_t chirps [$];
    chirp_t following;
    settings_t got;
    int commit_point;
    int first_edge;
    int second_edge;
    int boundary;
    int limit;
    bit ok;

    chirps.delete();
    chirps.push_back(generated_chirp(committed, 3, seed));
    following = generated_chirp(committed, 3, seed + 1);
    following.predict = 1;
    chirps.push_back(following);
    predict_base = committed;
    commit_log_edge.delete();
    commit_log_set.delete();

    // the last beat of the first chirp waits at the gate
    gate_chirp = 0;
    gate_beat = chirps[0].beats - 1;
    gate_cycle = 1 << 30;
    new_plan(chirps);
    plan_ready = 2;
    keeper_index = 2;
    limit = cycle + 20000;
    while (!(driving && current_generation == plan_generation && driver_index == 0 && beat == gate_beat) &&
           cycle < limit) @(negedge clk);

    // the step before is out, so the other corner-turn half is free
    limit = cycle + 3000;
    while (expected.size() > 1 && cycle < limit) @(negedge clk);
    if (expected.size() > 1) begin
      fail($sformatf("%s: not seen on m_axis", boundary_step));
      while (expected.size() > 1) void'(expected.pop_front());
      output_beat = 0;
    end

    // commits at planned cfg_clk edges, with the boundary placed around them
    stage_settings(split ? first_set : second_set, ok);
    to_cfg_point();
    commit_point = cycle + 24;
    boundary = commit_point + 1 + COMMIT_LATENCY + offset;
    gate_cycle = boundary - 2;
    while (cycle < commit_point - 2) @(negedge clk);
    axil_write(REG_CTRL, 32'h1, 4'hF, ok);
    first_edge = last_write_accept;
    if (first_edge != commit_point + 1)
      fail($sformatf("COMMIT taken at edge %0d, planned for %0d", first_edge, commit_point + 1));
    second_edge = first_edge;
    if (split) begin
      stage_settings(second_set, ok);
      while (cycle < commit_point + SPLIT_GAP - 2) @(negedge clk);
      axil_write(REG_CTRL, 32'h1, 4'hF, ok);
      second_edge = last_write_accept;
      if (second_edge != commit_point + SPLIT_GAP + 1)
        fail($sformatf("second COMMIT taken at edge %0d, planned for %0d", second_edge, commit_point + SPLIT_GAP + 1));
    end

    limit = cycle + 20000;
    while (started < 2 && cycle < limit) @(negedge clk);
    got = predicted_settings(first_accept[1]);
    $display("commits at edges %0d and %0d, first beat at edge %0d: BINS %0d",
             first_edge, second_edge, first_accept[1], got.bin_count);
    boundary_step = $sformatf("chirp with its first beat %0d and %0d edges after the COMMITs, expected with BINS %0d",
                              first_accept[1] - first_edge, first_accept[1] - second_edge, got.bin_count);
    gate_chirp = -1;
    committed = second_set;
  endtask

  task automatic test_commits();
    settings_t set_a;
    settings_t set_b;
    settings_t middle;
    settings_t refused;
    logic [31:0] status;
    bit ok;

    // LEAK_FIRST 65 is only legal with 66 bins, so the order of a split pair matters
    set_a = identity_settings(66);
    set_a.leak_first = 65;
    set_b = identity_settings(64);

    keeper_idle();
    commit_settings(set_a, ok);

    // one commit at every clk cycle around the boundary
    for (int offset = -3; offset <= 2; offset++)
      commit_at_boundary(offset, set_a, committed.bin_count == 66 ? set_b : set_a, 1'b0, 200 + 2 * (offset + 4));

    // split pairs in the legal order, the boundary around the half that
    // changes BINS: B to A sets BINS first, A to B sets LEAK_FIRST first
    middle = set_b;
    middle.bin_count = 66;
    for (int offset = -1; offset <= 0; offset++) begin
      commit_settings(set_b, ok);
      commit_at_boundary(offset, middle, set_a, 1'b1, 300 + 2 * (offset + 2));
    end
    middle = set_a;
    middle.leak_first = 0;
    for (int offset = SPLIT_GAP - 1; offset <= SPLIT_GAP; offset++) begin
      commit_settings(set_a, ok);
      commit_at_boundary(offset, middle, set_b, 1'b1, 320 + 2 * (offset - SPLIT_GAP + 2));
    end

    // a pair in the wrong order: BINS 64 with LEAK_FIRST 65 is refused
    commit_settings(set_a, ok);
    write_register(REG_STATUS, 32'h1);
    refused = set_a;
    refused.bin_count = 64;
    commit_at_boundary(-2, refused, set_b, 1'b1, 400);
    wait_plan_done(CHANNELS * 66 * 4 + 3000, boundary_step);
    read_register(REG_STATUS, status);
    if (!status[STATUS_COMMIT_ERR]) fail("commit of BINS 64 with LEAK_FIRST 65 not refused");
    write_register(REG_STATUS, 32'h1);
    keeper_hold = 1'b0;
  endtask

  // Each reset alone and both together, in mid-traffic of case short
  task automatic reset_in_traffic(input int kind, input int phase);
    string what;
    int delay;
    bit clk_domain;
    bit cfg_domain;
    logic [31:0] data;

    clk_domain = kind != 1;
    cfg_domain = kind != 0;
    if (kind == 0) what = "rst_n alone";
    else if (kind == 1) what = "cfg_rst_n alone";
    else what = "both resets";
    what = $sformatf("%s at phase %0d", what, phase);

    load_case("short");
    new_plan(case_plan);
    delay = random_range(100, 2 * CHANNELS * 64 + 400);
    wait_cycles(delay);

    // no chirp starts across the reset
    start_hold = 1'b1;
    while (driving && beat == 0) @(negedge clk);
    if (clk_domain) begin
      // the first settings of the restart go in ahead, since rst_n keeps them
      keeper_idle();
      new_plan(case_plan);
      keeper_hold = 1'b0;
      while (plan_ready < 1) @(negedge clk);
      keeper_idle();
    end

    @(negedge clk);
    while ((cfg_clk == 1'b0) != (phase == 0)) @(negedge clk);
    $display("%s, %0d cycles into case short, first sampled at edge %0d", what, delay, cycle + 1);
    early_start = kind == 2;
    pulse_resets(clk_domain, cfg_domain);
    start_hold = 1'b0;
    keeper_hold = 1'b0;

    if (clk_domain) begin
      read_register(REG_CHIRPS, data);
      if (data != 32'd0) fail($sformatf("CHIRPS reads %0d after rst_n", data));
    end
    wait_plan_done(30000, what);
    early_start = 1'b0;
    if (kind == 2 && first_accept[0] < commit_edge + COMMIT_LATENCY)
      fail("first chirp after both resets started before its settings were committed");
  endtask

  // In test mode rst_n bypasses its synchronizer and acts on the next edge
  task automatic test_mode_reset();
    logic [31:0] data;

    wait_cycles(20);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low before the test-mode reset");
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (s_axis_tready !== 1'b0) fail("test mode: s_axis_tready high one edge after rst_n fell");
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_ready("after the test-mode reset");
    read_register(REG_CHIRPS, data);
    if (data != 32'd0) fail($sformatf("CHIRPS reads %0d after the test-mode reset", data));
    load_case("short");
    run_plan(case_plan, 20000, "case short after the test-mode reset");
  endtask

  task automatic test_resets();
    start_up(8);
    for (int i = 0; i < 6; i++) begin
      if (i > 0) fresh_start();
      reset_in_traffic(i % 3, i / 3);
    end
    test_mode_reset();
  endtask

  // cfg_rst_n at every clk cycle around a chirp's first beat. The chirp gets
  // either its whole committed set (64 bins, output) or the whole default set
  // (256 bins, so its beats end in an early tlast: no output, FRAME_ERR).
  task automatic test_reset_at_latch();
    chirp_t chirps [$];
    logic [31:0] status;
    int target;
    int head;
    int outputs;
    int limit;
    bit ok;

    start_up(8);
    keeper_idle();
    early_start = 1'b1;
    for (int offset = -7; offset <= 1; offset++) begin
      commit_settings(identity_settings(64), ok);
      write_register(REG_STATUS, 32'h7);
      chirps.delete();
      chirps.push_back(generated_chirp(identity_settings(64), 2, 400 + offset));
      gate_chirp = 0;
      gate_beat = 0;
      gate_cycle = 1 << 30;
      new_plan(chirps);
      plan_ready = 1;
      keeper_index = 1;
      wait_cycles(20);
      if (s_axis_tready !== 1'b1) fail("s_axis_tready low before the chirp");

      target = cycle + 20;
      gate_cycle = target;
      while (cycle < target + offset) @(negedge clk);
      head = chirps_out;
      pulse_resets(1'b0, 1'b1);
      limit = cycle + 2000;
      while (driver_index < 1 && cycle < limit) @(negedge clk);
      gate_chirp = -1;
      outputs = beats_out;
      wait_cycles(CHANNELS * 64 + 1000);
      read_register(REG_STATUS, status);
      if (chirps_out == head + 1 && !status[STATUS_FRAME_ERR]) begin
        $display("cfg_rst_n at %0d cycles from the first beat: committed set", offset);
      end else if (chirps_out == head && beats_out == outputs && status[STATUS_FRAME_ERR]) begin
        $display("cfg_rst_n at %0d cycles from the first beat: default set", offset);
      end else begin
        fail($sformatf("cfg_rst_n at %0d cycles from the first beat: %0d chirps out, FRAME_ERR %b",
                       offset, chirps_out - head, status[STATUS_FRAME_ERR]));
      end
      expected.delete();
      output_beat = 0;
    end
    early_start = 1'b0;
    keeper_hold = 1'b0;

    // the stream goes on bit-exact
    chirps.delete();
    chirps.push_back(generated_chirp(identity_settings(64), 3, 500));
    chirps.push_back(generated_chirp(identity_settings(66), 2, 501));
    run_plan(chirps, 10000, "after the cfg_rst_n sweep");
  endtask

  // Cases at the extremes. Between the first two the profiles are set up
  // again by COMMIT and INIT in one write, later by rst_n.
  task automatic test_cases(input string list);
    string names [$];
    logic [31:0] data;
    int from;
    bit ok;

    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[n]) begin
      load_case(names[n]);
      if (n == 0) begin
        start_up(case_delta_shift);
      end else begin
        set_delta_shift(case_delta_shift);
        if (n == 1) begin
          axil_write(REG_CTRL, 32'h3, 4'hF, ok);
          for (int i = 0; i < 200; i++) begin
            read_register(REG_STATUS, data);
            if (!data[STATUS_BUSY]) break;
          end
          if (data[STATUS_BUSY]) fail("BUSY still set long after CTRL.INIT");
        end else begin
          axil_write(REG_CTRL, 32'h1, 4'hF, ok);
          fresh_start();
        end
      end
      run_plan(case_plan, 80000, names[n]);
    end
  endtask

  // Scaled results one LSB beyond either limit before rounding, on tile 0's
  // forward row. The case runs last in the cases test.
  task automatic test_saturation_edge();
    bit ok;
    load_case("saturation_edge");
    set_delta_shift(case_delta_shift);
    axil_write(REG_CTRL, 32'h1, 4'hF, ok);
    fresh_start();
    run_plan(case_plan, 20000, "saturation_edge");
  endtask

  // s_i of row 0 rounded up from 0x5FFF and from 0x7FFF, on the first
  // leakage vector of profiles 0 and 1. Runs after saturation_edge.
  task automatic test_coefficient_edge();
    bit ok;
    load_case("coefficient_edge");
    set_delta_shift(case_delta_shift);
    axil_write(REG_CTRL, 32'h1, 4'hF, ok);
    fresh_start();
    run_plan(case_plan, 20000, "coefficient_edge");
  endtask

  // WATCHDOG
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.5;
    #(400000 * period);
    fail("watchdog: run did not finish in 400000 clk cycles");
    finish_run();
  end

  // RUN
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B1);
    if (random_state == 0) random_state = 1;

    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "no_leakage") begin
      if (!$value$plusargs("case=%s", name)) name = "l0_b64";
      test_no_leakage(name);
    end else if (test_name == "throughput") begin
      if (!$value$plusargs("cases=%s", name)) name = "l1_b64";
      test_throughput(name);
    end else if (test_name == "stalls") begin
      if (!$value$plusargs("case=%s", name)) name = "leak_b64";
      test_stalls(name);
    end else if (test_name == "registers") begin
      test_registers();
      test_factor_store();
      test_frames();
    end else if (test_name == "collisions") begin
      test_collisions();
    end else if (test_name == "commits") begin
      start_up(8);
      test_commits();
    end else if (test_name == "resets") begin
      test_resets();
    end else if (test_name == "reset_latch") begin
      test_reset_at_latch();
    end else if (test_name == "cases") begin
      if (!$value$plusargs("cases=%s", name)) name = "extremes";
      test_cases(name);
      test_saturation_edge();
      test_coefficient_edge();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait_cycles(20);
    if (expected.size() != 0) fail("expected output left over at the end");
    finish_run();
  end

endmodule
