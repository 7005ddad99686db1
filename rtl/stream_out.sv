// Output stream registers, chirp completion and chirp count.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        marker_issue,
  output logic        chain_busy,             // a chirp is between its marker and its last beat
  output logic        chirp_done,             // held two cycles for cfg_clk
  output logic [15:0] chirp_count
);

  // OUTPUT REGISTERS
  // A skid register takes a beat while the port is stalled, so that
  // beat_ready is a register and m_axis_tready only reaches these flops. With
  // the sink always ready the skid register stays empty.
  logic        skid_valid;
  logic [39:0] skid_data;
  logic        skid_last;
  logic        out_free;

  assign beat_ready = !skid_valid;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  // tlast is reset with tvalid, so that the port is known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_last     <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= beat_valid;
        if (beat_valid) begin
          m_axis_tlast <= beat_last;
        end
      end
    end else if (beat_valid && beat_ready) begin
      skid_valid <= 1'b1;
      skid_last  <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (beat_valid) begin
        m_axis_tdata <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && beat_valid && beat_ready) begin
      skid_data <= beat_data;
    end
  end

  // CHIRP COMPLETION
  // The incremented count is formed a cycle ahead, so that m_axis_tready,
  // which arrives late in the cycle, only loads the count. Two last beats are
  // never in consecutive cycles, since a chirp has at least 64 bins.
  logic        done;
  logic [1:0]  done_q;
  logic [2:0]  in_chain_q;
  logic [15:0] count_next;

  assign done = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q      <= 2'b00;
      chirp_count <= 16'd0;
      count_next  <= 16'd1;
      in_chain_q  <= 3'd0;
    end else begin
      done_q     <= {done_q[0], done};
      count_next <= chirp_count + 16'd1;
      in_chain_q <= in_chain_q + {2'd0, marker_issue} - {2'd0, done};
      if (done) begin
        chirp_count <= count_next;
      end
    end
  end

  assign chirp_done = |done_q;
  assign chain_busy = in_chain_q != 3'd0;

endmodule
