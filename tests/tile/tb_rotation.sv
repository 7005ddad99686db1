// Bit-exact test of rotation_unit against vectors from the model.
module tb_rotation;
  import whitener_pkg::*;

  localparam int MAX_CASES = 1024;   // tags carry the case index

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic [2:0]           op_code;
  logic [ROT_TAG_W-1:0] op_tag;
  logic [FAC_W-1:0]     op_r;
  logic [LINK_W-1:0]    op_x;
  logic [LINK_W-1:0]    op_y;
  logic [COEF_W-1:0]    op_coef0;
  logic [COEF_W-1:0]    op_coef1;
  logic                 entry_valid;
  logic [ROT_TAG_W-1:0] entry_tag;
  logic [FAC_W-1:0]     entry_r;
  logic                 element_valid;
  logic [ROT_TAG_W-1:0] element_tag;
  logic [LINK_W-1:0]    element_x;

  rotation_unit dut (.*);

  logic [229:0] stimulus [MAX_CASES];
  logic [75:0]  expected [MAX_CASES];
  int count;
  int errors = 0;
  int checked = 0;
  string directory;

  // FIELDS OF A CASE
  function automatic logic [1:0] operation_of(int index);
    return stimulus[index][1:0];
  endfunction

  // RESULT CHECKS
  // Tags carry the case index. A rotation gives its entry first and its
  // element two cycles later, so the entry is checked when the element arrives.
  logic [FAC_W-1:0] entry_seen [MAX_CASES];

  always @(posedge clk) begin
    if (rst_n && entry_valid) begin
      entry_seen[entry_tag] <= entry_r;
    end
    if (rst_n && element_valid) begin
      automatic int index = int'(element_tag);
      automatic logic [75:0] got;
      if (operation_of(index) == 2'd0) begin
        got = {element_x, entry_seen[index]};
      end else begin
        got = {element_x, 36'd0};
      end
      if (got !== expected[index]) begin
        errors++;
        if (errors < 10) begin
          $display("case %0d op %0d: got %h expected %h", index, operation_of(index), got,
                   expected[index]);
        end
      end
      checked++;
    end
  end

  task automatic start(input logic [2:0] op, input int index);
    logic [229:0] word;
    word = stimulus[index];
    op_code = op;
    op_tag = ROT_TAG_W'(index);
    op_r = word[37:2];
    op_x = word[77:38];
    op_y = word[117:78];
    case (op)
      ROT_A: begin
        op_coef0 = word[181:166];
        op_coef1 = word[133:118];
      end
      ROT_B: begin
        op_coef0 = word[149:134];
        op_coef1 = word[165:150];
      end
      ROT_C: begin
        op_coef0 = word[197:182];
        op_coef1 = word[213:198];
      end
      default: begin
        op_coef0 = word[133:118];
        op_coef1 = word[149:134];
      end
    endcase
    if (op == ROT_B || op == ROT_C) begin
      op_r = $urandom;
      op_x = {$urandom, $urandom};
    end
  endtask

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    begin
      int handle;
      handle = $fopen({directory, "/rotation.count"}, "r");
      if (handle == 0) begin
        $fatal(1, "cannot open the count file");
      end
      void'($fscanf(handle, "%d", count));
      $fclose(handle);
    end
    $readmemh({directory, "/rotation.in.hex"}, stimulus);
    $readmemh({directory, "/rotation.exp.hex"}, expected);

    op_code = ROT_NONE;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      case (operation_of(index))
        2'd0: begin
          start(ROT_A, index);
          @(negedge clk);
          start(ROT_B, index);
          @(negedge clk);
          start(ROT_C, index);
        end
        default: start(ROT_W, index);
      endcase
      if ($urandom % 5 == 0) begin
        @(negedge clk);
        op_code = ROT_NONE;
      end
    end
    @(negedge clk);
    op_code = ROT_NONE;
    repeat (10) @(posedge clk);

    if (checked != count) begin
      $display("checked %0d of %0d cases", checked, count);
      errors++;
    end
    if (errors == 0) begin
      $display("ROTATION PASS %0d cases", checked);
    end else begin
      $display("ROTATION FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
