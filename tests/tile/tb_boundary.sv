// Bit-exact test of boundary_unit against vectors from the model.
module tb_boundary;
  import whitener_pkg::*;

  localparam int MAX_CASES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic                start_valid;
  logic                start_scale;
  logic                start_row;
  logic [3:0]          start_tag;
  logic [39:0]         diag_word;
  logic [LINK_W-1:0]   start_x;
  logic [LAMBDA_W-1:0] start_lambda;
  logic                update_soon;
  logic                update_valid;
  logic                update_row;
  logic [3:0]          update_tag;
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
  logic                scale_valid;
  logic                scale_row;
  logic [3:0]          scale_tag;
  logic [LINK_W-1:0]   scale_y;

  boundary_unit dut (.*);

  logic [73:0] update_in [MAX_CASES];
  logic [135:0] update_expected [MAX_CASES];
  logic [61:0] scale_in [MAX_CASES];
  logic [39:0] scale_expected [MAX_CASES];
  int update_count;
  int scale_count;
  int updates_checked = 0;
  int coefficients_checked = 0;
  int scales_checked = 0;
  int errors = 0;
  string directory;

  function automatic int read_count(string path);
    int handle;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(handle, "%d", value));
    $fclose(handle);
    return value;
  endfunction

  // RESULT CHECKS
  always @(posedge clk) begin
    if (rst_n && update_valid) begin
      if ({update_s_q, update_s_i, update_c, update_shift, update_mant, update_diag}
          !== update_expected[updates_checked][87:0]) begin
        errors++;
        if (errors < 10) begin
          $display("update %0d: got r=%h mant=%h shift=%0d c=%h s=%h,%h expected %h",
                   updates_checked, update_diag, update_mant, update_shift, update_c,
                   update_s_i, update_s_q, update_expected[updates_checked][87:0]);
        end
      end
      updates_checked++;
    end

    // c*lambda one cycle ahead of s*lambda, rows alternating as started
    if (rst_n && c_lam_valid) begin
      if (c_lam !== update_expected[coefficients_checked][103:88]
          || lam_row !== 1'(coefficients_checked % 2)) begin
        errors++;
        if (errors < 10) begin
          $display("update %0d: got c_lam=%h row %0d expected %h", coefficients_checked, c_lam,
                   lam_row, update_expected[coefficients_checked][103:88]);
        end
      end
    end
    if (rst_n && s_lam_valid) begin
      if ({s_lam_q, s_lam_i} !== update_expected[coefficients_checked][135:104]
          || lam_row !== 1'(coefficients_checked % 2)) begin
        errors++;
        if (errors < 10) begin
          $display("update %0d: got s_lam=%h,%h row %0d expected %h", coefficients_checked,
                   s_lam_i, s_lam_q, lam_row, update_expected[coefficients_checked][135:104]);
        end
      end
      coefficients_checked++;
    end
    if (rst_n && scale_valid) begin
      if (scale_y !== scale_expected[scales_checked]) begin
        errors++;
        if (errors < 10) begin
          $display("scale %0d: got %h expected %h", scales_checked, scale_y,
                   scale_expected[scales_checked]);
        end
      end
      scales_checked++;
    end
  end

  // STIMULUS
  // An update every 14 cycles on alternating rows, and scales in the cycles
  // that the sequencer allows.
  initial begin
    int next_update;
    int next_scale;
    int cycle;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    update_count = read_count({directory, "/update.count"});
    scale_count = read_count({directory, "/scale.count"});
    $readmemh({directory, "/update.in.hex"}, update_in);
    $readmemh({directory, "/update.exp.hex"}, update_expected);
    $readmemh({directory, "/scale.in.hex"}, scale_in);
    $readmemh({directory, "/scale.exp.hex"}, scale_expected);

    start_valid = 1'b0;
    start_scale = 1'b0;
    start_row = 1'b0;
    start_tag = '0;
    diag_word = '0;
    start_x = '0;
    start_lambda = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    next_update = 0;
    next_scale = 0;
    cycle = 0;
    while (next_update < update_count || next_scale < scale_count) begin
      @(negedge clk);
      start_valid = 1'b0;
      if (cycle % 14 == 0 && next_update < update_count) begin
        start_valid = 1'b1;
        start_scale = 1'b0;
        start_row = (cycle / 14) % 2;
        start_tag = 4'(next_update);
        diag_word = {22'd0, update_in[next_update][17:0]};
        start_x = update_in[next_update][57:18];
        start_lambda = update_in[next_update][73:58];
        next_update++;
      end else if (!(cycle % 14 inside {0, 1, 2, 6, 9, 10, 12, 13}) && next_scale < scale_count
                   && ($urandom % 4 != 0)) begin
        start_valid = 1'b1;
        start_scale = 1'b1;
        start_row = $urandom % 2;
        start_tag = 4'(next_scale);
        diag_word = {scale_in[next_scale][61:56], scale_in[next_scale][55:40], 18'd0};
        start_x = scale_in[next_scale][39:0];
        next_scale++;
      end
      cycle++;
    end
    @(negedge clk);
    start_valid = 1'b0;
    repeat (20) @(posedge clk);

    if (updates_checked != update_count || coefficients_checked != update_count
        || scales_checked != scale_count) begin
      $display("checked %0d and %0d of %0d updates and %0d of %0d scales", updates_checked,
               coefficients_checked, update_count, scales_checked, scale_count);
      errors++;
    end
    if (errors == 0) begin
      $display("BOUNDARY PASS %0d updates %0d scales", updates_checked, scales_checked);
    end else begin
      $display("BOUNDARY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
