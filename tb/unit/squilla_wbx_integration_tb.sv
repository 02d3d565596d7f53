// Directed checks of the assembled top: reset to ready, write and read timing, copies, retries, credits, counters and a BIST run.
module squilla_wbx_integration_tb;

  logic [7:0]   wb_valid;
  logic [7:0]   wb_class;
  logic [71:0]  wb_tag;
  logic [511:0] wb_data;
  logic [11:0]  rq_valid;
  logic [11:0]  rq_replay;
  logic [107:0] rq_tag;
  logic [11:0]  op_valid;
  logic [11:0]  op_retry;
  logic [767:0] op_data;
  logic [9:0]   cr_free;
  logic         cr_ready;
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;

  squilla_wbx dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #555 core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1000 hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    forever #10000 tck = ~tck;
  end

  assign hready = hreadyout;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned credits [10];
  int          release_edge = -1;
  int          ready_edge = -1;

  // The counts and edge numbers are those before this edge.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 10; b++) begin
      if (cr_free[b]) begin
        credits[b] <= credits[b] + 1;
      end
    end
    if (core_rst_n && release_edge < 0) begin
      release_edge <= int'(cycle);
    end
    if (cr_ready && ready_edge < 0) begin
      ready_edge <= int'(cycle);
    end
  end

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR cycle %0d %s: seen %h expected %h", cycle, what, seen, expected);
    end
  endtask

  // Inputs change at the falling edge, so each call presents one cycle.
  task automatic next_cycle();
    @(negedge core_clk);
    wb_valid = '0;
    rq_valid = '0;
    rq_replay = '0;
  endtask

  task automatic result(int bus, logic fp, logic [8:0] tag, logic [63:0] data);
    wb_valid[bus] = 1'b1;
    wb_class[bus] = fp;
    wb_tag[9*bus +: 9] = tag;
    wb_data[64*bus +: 64] = data;
  endtask

  task automatic request(int port, logic [8:0] tag);
    rq_valid[port] = 1'b1;
    rq_tag[9*port +: 9] = tag;
  endtask

  // A request presented in this cycle is answered in the fifth cycle after it.
  task automatic wait_answer();
    @(negedge core_clk);
    wb_valid = '0;
    rq_valid = '0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(posedge hclk);
      #1;
    end
    data = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(posedge hclk);
      #1;
    end
  endtask

  logic [31:0] read_data;
  logic        read_error;
  int          ready_distance;

  initial begin
    wb_valid = '0;
    wb_class = '0;
    wb_tag = '0;
    wb_data = '0;
    rq_valid = '0;
    rq_replay = '0;
    rq_tag = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    for (int b = 0; b < 10; b++) begin
      credits[b] = 0;
    end

    // RESET
    repeat (6) @(negedge core_clk);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    while (!cr_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ready_distance = ready_edge - release_edge - 1;
    check("cr_ready rises at edge E0+8", 64'(ready_distance), 64'd8);
    check("outputs idle after reset", 64'({op_valid, op_retry, cr_free}), 64'd0);

    // WRITE AND READ IN ONE CYCLE
    // Integer bank 5 and FP bank 9, each read in the cycle its result arrives.
    next_cycle();
    result(0, 1'b0, {3'd5, 6'd9}, 64'h1111_2222_3333_4444);
    result(6, 1'b1, {1'b0, 1'b1, 7'd100}, 64'hF00D_0000_0000_0009);
    request(3, {3'd5, 6'd9});
    request(9, {1'b0, 1'b1, 7'd100});
    wait_answer();
    check("integer answer valid", 64'(op_valid), 64'h208);
    check("integer same-cycle read", op_data[64*3 +: 64], 64'h1111_2222_3333_4444);
    check("FP same-cycle read", op_data[64*9 +: 64], 64'hF00D_0000_0000_0009);
    check("idle ports zero", op_data[0 +: 64] | op_data[64*11 +: 64], 64'd0);

    // OLD VALUE A CYCLE EARLIER
    next_cycle();
    request(1, {3'd5, 6'd9});
    request(10, {1'b0, 1'b1, 7'd100});
    next_cycle();
    result(2, 1'b0, {3'd5, 6'd9}, 64'h5555_6666_7777_8888);
    result(7, 1'b1, {1'b0, 1'b1, 7'd100}, 64'hF00D_0000_0000_000A);
    request(2, {3'd5, 6'd9});
    request(11, {1'b0, 1'b1, 7'd100});
    @(negedge core_clk);
    wb_valid = '0;
    rq_valid = '0;
    repeat (3) @(negedge core_clk);
    check("earlier request reads old integer", op_data[64*1 +: 64], 64'h1111_2222_3333_4444);
    check("earlier request reads old FP", op_data[64*10 +: 64], 64'hF00D_0000_0000_0009);
    @(negedge core_clk);
    check("later request reads new integer", op_data[64*2 +: 64], 64'h5555_6666_7777_8888);
    check("later request reads new FP", op_data[64*11 +: 64], 64'hF00D_0000_0000_000A);

    // COPIES, CONFLICTS AND A MALFORMED REQUEST
    next_cycle();
    request(0, {3'd5, 6'd9});
    request(4, {3'd5, 6'd9});
    request(6, {3'd5, 6'd9});
    request(7, {3'd5, 6'd10});
    request(8, 9'h164);
    wait_answer();
    check("copies valid", 64'(op_valid), 64'h051);
    check("conflict and malformed retried", 64'(op_retry), 64'h180);
    check("copy data", op_data[64*6 +: 64], 64'h5555_6666_7777_8888);
    check("retry data zero", op_data[64*7 +: 64], 64'd0);

    // CREDITS
    repeat (10) next_cycle();
    check("bank 5 credits", 64'(credits[5]), 64'd2);
    check("bank 9 credits", 64'(credits[9]), 64'd2);
    check("other credits", 64'(credits[0] + credits[8]), 64'd0);

    // COUNTERS
    ahb_read(12'h020, read_data, read_error);
    check("CNT_CONFLICT", 64'(read_data), 64'd1);
    ahb_read(12'h024, read_data, read_error);
    check("CNT_RETRY", 64'(read_data), 64'd2);
    ahb_read(12'h02C, read_data, read_error);
    check("CNT_MALFORMED", 64'(read_data), 64'd1);
    ahb_read(12'h030, read_data, read_error);
    check("CNT_COPY", 64'(read_data), 64'd2);
    ahb_read(12'h010, read_data, read_error);
    check("ERR_FLAGS", 64'(read_data), 64'd4);

    // BIST RUN
    // A request in the window is retried and a result is still queued and credited.
    ahb_write(12'h008, 32'd1);
    while (cr_ready) begin
      @(negedge core_clk);
    end
    next_cycle();
    request(5, {3'd2, 6'd1});
    result(1, 1'b0, {3'd2, 6'd1}, 64'hABCD);
    wait_answer();
    check("window request retried", 64'(op_retry), 64'h020);
    while (!cr_ready) begin
      @(negedge core_clk);
    end
    ahb_read(12'h004, read_data, read_error);
    for (int poll = 0; poll < 20 && read_data[1]; poll++) begin
      ahb_read(12'h004, read_data, read_error);
    end
    check("BIST done and pass", 64'(read_data[3:1]), 64'b110);
    next_cycle();
    request(5, {3'd2, 6'd1});
    wait_answer();
    check("queued result read after the run", op_data[64*5 +: 64], 64'hABCD);
    check("bank 2 credit", 64'(credits[2]), 64'd1);

    if (errors == 0) begin
      $display("PASS squilla_wbx_integration_tb: %0d checks", checks);
    end else begin
      $fatal(1, "FAIL squilla_wbx_integration_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL squilla_wbx_integration_tb: time-out");
  end

endmodule
