// Rotation tile holding forward row t and return row CHANNELS-1-t of the factor.
module rotation_tile
  import whitener_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FORWARD CHAIN
  input  logic [LINK_W-1:0] fwd_in_data,
  input  logic              fwd_in_valid,
  input  logic [2:0]        fwd_in_kind,
  input  logic              fwd_in_last,
  output logic              fwd_in_credit,
  output logic [LINK_W-1:0] fwd_out_data,
  output logic              fwd_out_valid,
  output logic [2:0]        fwd_out_kind,
  output logic              fwd_out_last,
  input  logic              fwd_out_credit,

  // RETURN CHAIN
  input  logic [LINK_W-1:0] ret_in_data,
  input  logic              ret_in_valid,
  input  logic [2:0]        ret_in_kind,
  input  logic              ret_in_last,
  output logic              ret_in_credit,
  output logic [LINK_W-1:0] ret_out_data,
  output logic              ret_out_valid,
  output logic [2:0]        ret_out_kind,
  output logic              ret_out_last,
  input  logic              ret_out_credit,

  // CONFIGURATION AND FACTOR PORT
  input  logic [2:0]        cfg_tile,
  input  logic              fac_valid,
  input  logic              fac_write,
  input  logic [3:0]        fac_addr,
  input  logic [FAC_W-1:0]  fac_wdata,
  output logic              fac_ready,
  output logic              fac_rvalid,
  output logic [FAC_W-1:0]  fac_rdata,

  // SCAN
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // LOCAL RESET
  // rst_n is registered once, so that its port budget covers a single flop
  // and the reset tree inside the tile has a whole cycle. The tile enters and
  // leaves reset one cycle after the top.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CHAIN INPUT FIFOS
  logic [1:0]                  head_valid;
  logic [1:0][LINK_W+3:0]      head_word;
  logic [1:0]                  pop;
  logic [$clog2(LINK_DEPTH):0] return_level;

  element_fifo u_fwd_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (fwd_in_valid),
    .in_data    ({fwd_in_last, fwd_in_kind, fwd_in_data}),
    .level      (),
    .head_valid (head_valid[0]),
    .head_data  (head_word[0]),
    .pop        (pop[0])
  );

  element_fifo u_ret_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (ret_in_valid),
    .in_data    ({ret_in_last, ret_in_kind, ret_in_data}),
    .level      (return_level),
    .head_valid (head_valid[1]),
    .head_data  (head_word[1]),
    .pop        (pop[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fwd_in_credit <= 1'b0;
      ret_in_credit <= 1'b0;
    end else begin
      fwd_in_credit <= pop[0];
      ret_in_credit <= pop[1];
    end
  end

  // RESULT QUEUES AND CHAIN OUTPUTS
  logic [1:0]             queue_space;
  logic [1:0][SLOT_W-1:0] queue_tail;
  logic [1:0]             alloc_valid;
  logic [1:0]             alloc_ready;
  logic [1:0][LINK_W-1:0] alloc_data;
  logic [1:0][2:0]        alloc_kind;
  logic [1:0]             alloc_last;
  logic                   element_valid;
  logic [ROT_TAG_W-1:0]   element_tag;
  logic [LINK_W-1:0]      element_x;
  logic                   scale_valid;
  logic                   scale_row;
  logic [SLOT_W-1:0]      scale_tag;
  logic [LINK_W-1:0]      scale_y;

  result_queue u_fwd_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .space       (queue_space[0]),
    .tail        (queue_tail[0]),
    .alloc_valid (alloc_valid[0]),
    .alloc_ready (alloc_ready[0]),
    .alloc_data  (alloc_data[0]),
    .alloc_kind  (alloc_kind[0]),
    .alloc_last  (alloc_last[0]),
    .fill0_valid (element_valid && !element_tag[ROT_TAG_W-1]),
    .fill0_slot  (element_tag[SLOT_W-1:0]),
    .fill0_data  (element_x),
    .fill1_valid (scale_valid && !scale_row),
    .fill1_slot  (scale_tag),
    .fill1_data  (scale_y),
    .out_data    (fwd_out_data),
    .out_valid   (fwd_out_valid),
    .out_kind    (fwd_out_kind),
    .out_last    (fwd_out_last),
    .out_credit  (fwd_out_credit)
  );

  result_queue u_ret_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .space       (queue_space[1]),
    .tail        (queue_tail[1]),
    .alloc_valid (alloc_valid[1]),
    .alloc_ready (alloc_ready[1]),
    .alloc_data  (alloc_data[1]),
    .alloc_kind  (alloc_kind[1]),
    .alloc_last  (alloc_last[1]),
    .fill0_valid (element_valid && element_tag[ROT_TAG_W-1]),
    .fill0_slot  (element_tag[SLOT_W-1:0]),
    .fill0_data  (element_x),
    .fill1_valid (scale_valid && scale_row),
    .fill1_slot  (scale_tag),
    .fill1_data  (scale_y),
    .out_data    (ret_out_data),
    .out_valid   (ret_out_valid),
    .out_kind    (ret_out_kind),
    .out_last    (ret_out_last),
    .out_credit  (ret_out_credit)
  );

  // REGISTER FILE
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

  tile_regfile u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .read0_enable   (read0_enable),
    .read0_address  (read0_address),
    .read0_data     (read0_data),
    .read1_enable   (read1_enable),
    .read1_address  (read1_address),
    .read1_data     (read1_data),
    .read2_enable   (read2_enable),
    .read2_address  (read2_address),
    .read2_data     (read2_data),
    .write0_enable  (write0_enable),
    .write0_address (write0_address),
    .write0_field   (write0_field),
    .write0_data    (write0_data),
    .write1_enable  (write1_enable),
    .write1_address (write1_address),
    .write1_field   (write1_field),
    .write1_data    (write1_data)
  );

  // BOUNDARY UNIT
  logic                boundary_valid;
  logic                boundary_scale;
  logic                boundary_row;
  logic [SLOT_W-1:0]   boundary_tag;
  logic [39:0]         boundary_diag;
  logic [LINK_W-1:0]   boundary_x;
  logic [LAMBDA_W-1:0] boundary_lambda;
  logic                update_soon;
  logic                update_valid;
  logic                update_row;
  logic [SLOT_W-1:0]   update_tag;
  logic [ENTRY_W-1:0]  update_diag;
  logic [MANT_W-1:0]   update_mant;
  logic [SHIFT_W-1:0]  update_shift;
  logic [COEF_W-1:0]   update_c;
  logic [COEF_W-1:0]   update_s_i;
  logic [COEF_W-1:0]   update_s_q;
  logic                c_lam_valid;
  logic                s_lam_valid;
  logic                lam_row;
  logic [COEF_W-1:0]   c_lam;
  logic [COEF_W-1:0]   s_lam_i;
  logic [COEF_W-1:0]   s_lam_q;

  boundary_unit u_boundary (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start_valid  (boundary_valid),
    .start_scale  (boundary_scale),
    .start_row    (boundary_row),
    .start_tag    (boundary_tag),
    .diag_word    (boundary_diag),
    .start_x      (boundary_x),
    .start_lambda (boundary_lambda),
    .update_soon  (update_soon),
    .update_valid (update_valid),
    .update_row   (update_row),
    .update_tag   (update_tag),
    .update_diag  (update_diag),
    .update_mant  (update_mant),
    .update_shift (update_shift),
    .update_c     (update_c),
    .update_s_i   (update_s_i),
    .update_s_q   (update_s_q),
    .c_lam_valid  (c_lam_valid),
    .s_lam_valid  (s_lam_valid),
    .lam_row      (lam_row),
    .c_lam        (c_lam),
    .s_lam_i      (s_lam_i),
    .s_lam_q      (s_lam_q),
    .scale_valid  (scale_valid),
    .scale_row    (scale_row),
    .scale_tag    (scale_tag),
    .scale_y      (scale_y)
  );

  // ROTATION UNIT
  logic [2:0]           rotation_op;
  logic [ROT_TAG_W-1:0] rotation_tag;
  logic [FAC_W-1:0]     rotation_r;
  logic [LINK_W-1:0]    rotation_x;
  logic [LINK_W-1:0]    rotation_y;
  logic [COEF_W-1:0]    rotation_coef0;
  logic [COEF_W-1:0]    rotation_coef1;
  logic                 entry_valid;
  logic [ROT_TAG_W-1:0] entry_tag;
  logic [FAC_W-1:0]     entry_r;

  rotation_unit u_rotation (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .op_code      (rotation_op),
    .op_tag     (rotation_tag),
    .op_r       (rotation_r),
    .op_x       (rotation_x),
    .op_y       (rotation_y),
    .op_coef0   (rotation_coef0),
    .op_coef1   (rotation_coef1),
    .entry_valid   (entry_valid),
    .entry_tag     (entry_tag),
    .entry_r       (entry_r),
    .element_valid (element_valid),
    .element_tag   (element_tag),
    .element_x     (element_x)
  );

  // SEQUENCER
  tile_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_tile        (cfg_tile),
    .return_level    (return_level),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .pop             (pop),
    .queue_space     (queue_space),
    .queue_tail      (queue_tail),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_data      (alloc_data),
    .alloc_kind      (alloc_kind),
    .alloc_last      (alloc_last),
    .read0_enable    (read0_enable),
    .read0_address   (read0_address),
    .read0_data      (read0_data),
    .read1_enable    (read1_enable),
    .read1_address   (read1_address),
    .read1_data      (read1_data),
    .read2_enable    (read2_enable),
    .read2_address   (read2_address),
    .read2_data      (read2_data),
    .write0_enable   (write0_enable),
    .write0_address  (write0_address),
    .write0_field    (write0_field),
    .write0_data     (write0_data),
    .write1_enable   (write1_enable),
    .write1_address  (write1_address),
    .write1_field    (write1_field),
    .write1_data     (write1_data),
    .boundary_valid  (boundary_valid),
    .boundary_scale  (boundary_scale),
    .boundary_row    (boundary_row),
    .boundary_tag    (boundary_tag),
    .boundary_diag   (boundary_diag),
    .boundary_x      (boundary_x),
    .boundary_lambda (boundary_lambda),
    .update_soon     (update_soon),
    .update_valid    (update_valid),
    .update_row      (update_row),
    .update_tag      (update_tag),
    .update_diag     (update_diag),
    .update_mant     (update_mant),
    .update_shift    (update_shift),
    .update_c        (update_c),
    .update_s_i      (update_s_i),
    .update_s_q      (update_s_q),
    .c_lam_valid     (c_lam_valid),
    .s_lam_valid     (s_lam_valid),
    .lam_row         (lam_row),
    .c_lam           (c_lam),
    .s_lam_i         (s_lam_i),
    .s_lam_q         (s_lam_q),
    .scale_valid     (scale_valid),
    .scale_row       (scale_row),
    .scale_y         (scale_y),
    .rotation_op     (rotation_op),
    .rotation_tag    (rotation_tag),
    .rotation_r      (rotation_r),
    .rotation_x      (rotation_x),
    .rotation_y      (rotation_y),
    .rotation_coef0  (rotation_coef0),
    .rotation_coef1  (rotation_coef1),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_r         (entry_r),
    .fac_valid       (fac_valid),
    .fac_write       (fac_write),
    .fac_addr        (fac_addr),
    .fac_wdata       (fac_wdata),
    .fac_ready       (fac_ready),
    .fac_rvalid      (fac_rvalid),
    .fac_rdata       (fac_rdata)
  );

endmodule
