// Corner-turn access to macros CT0 to CT5, read capture and transport stage.
module corner_turn
  import whitener_pkg::*;
#(
  parameter int TAG_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [2:0]            write_macro,
  input  logic [8:0]            write_address,
  input  logic [63:0]           write_data,

  input  logic                  read_valid,        // one-cycle pulse, address and tag held a cycle longer
  input  logic [8:0]            read_address,
  input  logic [TAG_WIDTH-1:0]  read_tag,

  output logic [5:0]            ct_enable,
  output logic [5:0]            ct_write,
  output logic [5:0][8:0]       ct_address,
  output logic [5:0][63:0]      ct_write_data,
  input  logic [5:0][63:0]      ct_read_data,

  output logic                  transport_valid,
  output logic [TAG_WIDTH-1:0]  transport_tag,
  output logic [383:0]          transport_data
);

  // MACRO INPUT REGISTERS
  // A write never waits: it comes at most every second cycle, and a read
  // that meets it is taken on the next cycle from the held request.
  logic read_waiting_q;
  logic read_now;
  logic read_group;

  assign read_now   = (read_valid || read_waiting_q) && !write_valid;
  assign read_group = read_address[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting_q <= 1'b0;
    end else begin
      read_waiting_q <= read_valid && write_valid;
    end
  end

  // Group 1 holds channels 6 and up, so only those macros are read. Every
  // macro has its own input registers, and keep stops synthesis from joining
  // the equal address copies into one register whose nets span the macro row.
  // A write strobes only its own macro, so the write flags differ as well.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      if (!rst_n) begin
        ct_enable[macro] <= 1'b0;
        ct_write[macro]  <= 1'b0;
      end else begin
        ct_enable[macro] <= write_valid ? (write_macro == macro[2:0])
                                        : read_now && (!read_group || macro < CHANNELS - 6);
        ct_write[macro]  <= write_valid && write_macro == macro[2:0];
      end
      ct_address[macro] <= write_valid ? write_address : read_address;
    end
  end

  // WRITE DATA
  // The stream input loads write_data only for a write, so the copies are
  // clocked with write_valid. They are also clocked in the cycle after a reset
  // cycle, because a write loaded as reset is asserted brings no write_valid.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_write_data
    logic        write_clk;
    logic [63:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid || reset_q),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    (* keep *)
    always_ff @(posedge write_clk) begin
      held <= write_data;
    end

    assign ct_write_data[macro] = held;
  end

  // READ PIPELINE
  logic                 issue_valid_q;
  logic [TAG_WIDTH-1:0] issue_tag_q;
  logic                 access_valid_q;
  logic [TAG_WIDTH-1:0] access_tag_q;
  logic                 capture_valid_q;
  logic [TAG_WIDTH-1:0] capture_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q   <= 1'b0;
      access_valid_q  <= 1'b0;
      capture_valid_q <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      issue_valid_q   <= read_now;
      access_valid_q  <= issue_valid_q;
      capture_valid_q <= access_valid_q;
      transport_valid <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag_q   <= read_tag;
    access_tag_q  <= issue_tag_q;
    capture_tag_q <= access_tag_q;
    transport_tag <= capture_tag_q;
  end

  // CHECKS
  logic write_valid_q;

  always_ff @(posedge clk) begin
    write_valid_q <= rst_n && write_valid;
    if (rst_n) begin
      assert (!(write_valid && write_valid_q));
      assert (!(read_valid && read_waiting_q));
    end
  end

  // CAPTURE AND TRANSPORT
  // Capture beside the macros, then one transport stage to the chain entry.
  // A macro output changes only after a read of that macro, so its capture
  // is clocked in the next cycle and its transport stage one cycle later.
  // The read flags have no reset, because a read issued in the cycle that
  // reset is asserted still changes the macro output.
  logic [5:0] read_done;
  logic [5:0] capture_done;

  always_ff @(posedge clk) begin
    read_done    <= ct_enable & ~ct_write;
    capture_done <= read_done;
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_capture
    logic        capture_clk;
    logic        transport_clk;
    logic [63:0] captured;
    logic [63:0] transported;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (capture_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= ct_read_data[macro];
    end

    always_ff @(posedge transport_clk) begin
      transported <= captured;
    end

    assign transport_data[64*macro +: 64] = transported;
  end

endmodule
