// Random checks of the read crossbar and its output registers.
module wbx_read_crossbar_tb;

  localparam int PORTS = 12;
  localparam int INT_PORTS = 8;
  localparam int DEPTH = 3;

  logic         clk;
  logic         rst_n;
  logic [11:0]  answer_valid;
  logic [11:0]  answer_retry;
  logic [23:0]  answer_bank;
  logic [3:0]   answer_bank_fp;
  logic [511:0] rd_data;
  logic [127:0] rd_data_fp;
  logic [11:0]  op_valid;
  logic [11:0]  op_retry;
  logic [767:0] op_data;

  wbx_read_crossbar dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned cycle = 0;
  logic [11:0]  valid_history [DEPTH];
  logic [11:0]  retry_history [DEPTH];
  logic [23:0]  bank_history [DEPTH];
  logic [3:0]   bank_fp_history [DEPTH];

  task automatic check(string what, logic [767:0] seen, logic [767:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d %s: seen %h expected %h", cycle, what, seen, expected);
      end
    end
  endtask

  // Drive one cycle of answers and bank data at random.
  task automatic drive_random();
    answer_valid = 12'($urandom);
    answer_retry = 12'($urandom) & ~answer_valid;
    answer_bank = 24'($urandom);
    answer_bank_fp = 4'($urandom);
    for (int w = 0; w < 16; w++) begin
      rd_data[32*w +: 32] = $urandom;
    end
    for (int w = 0; w < 4; w++) begin
      rd_data_fp[32*w +: 32] = $urandom;
    end
  endtask

  // Answers of cycle k meet the bank data of cycle k+2 and show at the ports after its end.
  task automatic step_and_check();
    logic [767:0] expected_data;
    int slot = cycle % DEPTH;
    int old_slot = (cycle + 1) % DEPTH;
    valid_history[slot] = answer_valid;
    retry_history[slot] = answer_retry;
    bank_history[slot] = answer_bank;
    bank_fp_history[slot] = answer_bank_fp;

    expected_data = '0;
    for (int p = 0; p < INT_PORTS; p++) begin
      if (valid_history[old_slot][p]) begin
        expected_data[64*p +: 64] = rd_data[64*bank_history[old_slot][3*p +: 3] +: 64];
      end
    end
    for (int p = INT_PORTS; p < PORTS; p++) begin
      if (valid_history[old_slot][p]) begin
        expected_data[64*p +: 64] = rd_data_fp[64*bank_fp_history[old_slot][p-INT_PORTS] +: 64];
      end
    end

    @(posedge clk);
    #1;
    if (cycle >= 2) begin
      check("op_valid", 768'(op_valid), 768'(valid_history[old_slot]));
      check("op_retry", 768'(op_retry), 768'(retry_history[old_slot]));
      check("op_data", op_data, expected_data);
    end
    cycle++;
  endtask

  initial begin
    rst_n = 1'b0;
    drive_random();
    repeat (2) @(posedge clk);
    #1;
    check("op_valid in reset", 768'(op_valid), 768'(0));
    check("op_data in reset", op_data, 768'(0));
    rst_n = 1'b1;

    // RANDOM TRAFFIC
    repeat (5000) begin
      drive_random();
      step_and_check();
    end

    // RESET IN TRAFFIC
    answer_valid = '1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check("op_valid at the first reset edge", 768'(op_valid), 768'(0));
    check("op_data at the first reset edge", op_data, 768'(0));
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    answer_valid = '0;
    answer_retry = '0;
    repeat (3) @(posedge clk);
    #1;
    check("op_valid after reset", 768'(op_valid), 768'(0));
    check("op_data after reset", op_data, 768'(0));

    if (errors == 0) begin
      $display("PASS wbx_read_crossbar_tb: %0d checks", checks);
    end else begin
      $fatal(1, "FAIL wbx_read_crossbar_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
