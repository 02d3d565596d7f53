// Unit testbench of one bank group against a register and credit model.
module wbx_bank_group_tb;

  import wbx_macro_fault_pkg::*;

  localparam int DEPTH = 20;
  localparam logic [1:0] GROUP = 2'd2;
  localparam int BIST_CYCLES = 20 * 64 + 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   wb_valid = '0;
  logic [7:0]   wb_class = '0;
  logic [71:0]  wb_tag = '0;
  logic [511:0] wb_data = '0;
  logic [1:0]   rd_en = '0;
  logic [11:0]  rd_index = '0;
  logic [127:0] rd_data;
  logic [1:0]   cr_free;
  logic [1:0]   err_drop;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic [1:0]   bist_fail;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  // MODEL STATE
  logic [63:0]  value [2][64];
  logic         known [2][64];
  int           accepted [2];
  int           returned [2];
  int           drops [2];
  logic [1:0]   drop_pipe [3];
  logic         read_pipe_valid [2][3];
  logic         read_pipe_known [2][3];
  logic [63:0]  read_pipe_value [2][3];
  int           busy_cycles = 0;
  int           done_pulses = 0;
  int           errors = 0;
  int           read_checks = 0;
  int           drop_checks = 0;
  int           cycle_count = 0;

  always #5 clk = ~clk;

  wbx_bank_group dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .group_id   (GROUP),
    .wb_valid   (wb_valid),
    .wb_class   (wb_class),
    .wb_tag     (wb_tag),
    .wb_data    (wb_data),
    .rd_en      (rd_en),
    .rd_index   (rd_index),
    .rd_data    (rd_data),
    .cr_free    (cr_free),
    .err_drop   (err_drop),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (scan_en),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, message);
  endtask

  // STIMULUS TASKS
  task automatic put_result(int bus, int bank, int index, logic [63:0] data);
    wb_valid[bus] = 1'b1;
    wb_class[bus] = 1'b0;
    wb_tag[9*bus +: 9] = {3'(bank), 6'(index)};
    wb_data[64*bus +: 64] = data;
  endtask

  task automatic put_read(int bank, int index);
    rd_en[bank] = 1'b1;
    rd_index[6*bank +: 6] = 6'(index);
  endtask

  task automatic clear_inputs();
    wb_valid = '0;
    wb_class = '0;
    wb_tag = '0;
    wb_data = '0;
    rd_en = '0;
    rd_index = '0;
    bist_start = 1'b0;
  endtask

  // CYCLE CHECK
  // Inputs are set before this is called in the second half of a cycle. Results at the group pins
  // in cycle q are accepted against the credits returned at cr_free in cycles up to q, and a read
  // in cycle p sees the results presented up to p-1, with its data at rd_data in p+2.
  task automatic tick();
    logic [1:0]  drop_now;
    int          taken [2];
    int          updates;
    int          update_bank [8];
    int          update_index [8];
    logic [63:0] update_value [8];

    #2;
    cycle_count++;

    for (int k = 0; k < 2; k++) begin
      returned[k] += int'(cr_free[k]);
      taken[k] = 0;
    end

    drop_now = 2'b00;
    updates = 0;
    for (int j = 0; j < 8; j++) begin
      if (wb_valid[j] && !wb_class[j] && wb_tag[9*j+7 +: 2] == GROUP) begin
        int k;
        k = int'(wb_tag[9*j+6]);
        if (taken[k] < 2 && accepted[k] + taken[k] < DEPTH + returned[k]) begin
          taken[k]++;
          update_bank[updates] = k;
          update_index[updates] = int'(wb_tag[9*j +: 6]);
          update_value[updates] = wb_data[64*j +: 64];
          updates++;
        end else begin
          drop_now[k] = 1'b1;
          drops[k]++;
        end
      end
    end

    drop_pipe[2] = drop_pipe[1];
    drop_pipe[1] = drop_pipe[0];
    drop_pipe[0] = drop_now;
    drop_checks++;
    if (err_drop !== drop_pipe[2])
      fail($sformatf("err_drop %b expected %b", err_drop, drop_pipe[2]));

    for (int k = 0; k < 2; k++) begin
      read_pipe_valid[k][2] = read_pipe_valid[k][1];
      read_pipe_known[k][2] = read_pipe_known[k][1];
      read_pipe_value[k][2] = read_pipe_value[k][1];
      read_pipe_valid[k][1] = read_pipe_valid[k][0];
      read_pipe_known[k][1] = read_pipe_known[k][0];
      read_pipe_value[k][1] = read_pipe_value[k][0];
      read_pipe_valid[k][0] = rd_en[k];
      read_pipe_known[k][0] = known[k][rd_index[6*k +: 6]];
      read_pipe_value[k][0] = value[k][rd_index[6*k +: 6]];
      if (read_pipe_valid[k][2] && read_pipe_known[k][2]) begin
        read_checks++;
        if (rd_data[64*k +: 64] !== read_pipe_value[k][2])
          fail($sformatf("bank %0d read %h expected %h", k, rd_data[64*k +: 64], read_pipe_value[k][2]));
      end
    end

    accepted[0] += taken[0];
    accepted[1] += taken[1];
    for (int i = 0; i < updates; i++) begin
      value[update_bank[i]][update_index[i]] = update_value[i];
      known[update_bank[i]][update_index[i]] = 1'b1;
    end

    if (bist_busy)
      busy_cycles++;
    if (bist_done)
      done_pulses++;

    @(negedge clk);
    clear_inputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic check_credits(string label);
    for (int k = 0; k < 2; k++) begin
      if (returned[k] != accepted[k])
        fail($sformatf("%s: bank %0d returned %0d credits for %0d results", label, k, returned[k], accepted[k]));
    end
  endtask

  // One run of the engine from the start pulse to its done pulse
  task automatic bist_run(string label, logic [1:0] expect_fail);
    int start_busy;
    int start_done;

    start_busy = busy_cycles;
    start_done = done_pulses;
    bist_start = 1'b1;
    tick();
    if (bist_busy !== 1'b1)
      fail($sformatf("%s: busy not set after start", label));
    while (bist_busy === 1'b1)
      tick();
    if (bist_done !== 1'b1)
      fail($sformatf("%s: no done as busy fell", label));
    tick();
    if (busy_cycles - start_busy != BIST_CYCLES)
      fail($sformatf("%s: busy for %0d cycles, expected %0d", label, busy_cycles - start_busy, BIST_CYCLES));
    if (done_pulses - start_done != 1)
      fail($sformatf("%s: %0d done pulses", label, done_pulses - start_done));
    if (bist_fail !== expect_fail)
      fail($sformatf("%s: fail %b expected %b", label, bist_fail, expect_fail));
    $display("%s: busy %0d cycles, fail %b", label, busy_cycles - start_busy, bist_fail);
    forget_values();
  endtask

  // A BIST run or a reset leaves the register values unknown
  task automatic forget_values();
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 64; i++)
        known[k][i] = 1'b0;
    end
  endtask

  task automatic reset_model();
    forget_values();
    for (int k = 0; k < 2; k++) begin
      accepted[k] = 0;
      returned[k] = 0;
      for (int s = 0; s < 3; s++) begin
        read_pipe_valid[k][s] = 1'b0;
        read_pipe_known[k][s] = 1'b0;
        read_pipe_value[k][s] = '0;
      end
    end
    for (int s = 0; s < 3; s++)
      drop_pipe[s] = 2'b00;
  endtask

  initial begin
    int stall;
    int start_busy;

    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 64; i++)
        value[k][i] = '0;
    end
    drops[0] = 0;
    drops[1] = 0;
    reset_model();

    // RESET
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (cr_free !== 2'b00 || err_drop !== 2'b00 || bist_busy !== 1'b0 || bist_done !== 1'b0 ||
        bist_fail !== 2'b00 || scan_out !== 16'h0)
      fail("control outputs not reset");
    rst_n = 1'b1;

    // WRITE THEN READ
    // Register 10 of bank 4 is rewritten in cycle q; a read in q sees the old value, in q+1 the new.
    put_result(0, 4, 10, 64'h0123_4567_89AB_CDEF);
    tick();
    idle(30);
    put_result(3, 4, 10, 64'hFEDC_BA98_7654_3210);
    put_read(0, 10);
    tick();
    put_read(0, 10);
    tick();
    idle(2);
    put_read(0, 10);
    tick();
    idle(3);
    if (read_checks != 3)
      fail($sformatf("%0d directed reads checked", read_checks));

    // BOTH BANKS, TWO RESULTS EACH
    put_result(1, 5, 1, 64'h51);
    put_result(2, 4, 2, 64'h42);
    put_result(5, 5, 3, 64'h53);
    put_result(7, 4, 2, 64'h43);
    tick();
    put_read(0, 2);
    put_read(1, 3);
    tick();
    idle(20);
    put_read(0, 2);
    put_read(1, 1);
    tick();
    idle(3);
    check_credits("after directed writes");

    // DROPS
    // Bank 4 takes two results a cycle against one drain, and bank 5 is offered three.
    for (int n = 0; n < 40; n++) begin
      put_result(0, 4, n % 64, 64'h4000 + n);
      put_result(1, 4, (n + 1) % 64, 64'h4100 + n);
      put_result(2, 5, n % 8, 64'h5000 + n);
      put_result(4, 5, n % 8 + 8, 64'h5100 + n);
      put_result(6, 5, n % 8 + 16, 64'h5200 + n);
      put_read(0, (n + 63) % 64);
      put_read(1, n % 24);
      tick();
    end
    idle(30);
    check_credits("after drops");
    $display("drops: bank 4 %0d, bank 5 %0d", drops[0], drops[1]);
    if (drops[0] == 0 || drops[1] < 40)
      fail("drop test dropped too little");

    // RANDOM TRAFFIC
    // Results for other groups, FP results and malformed class bits mix with this group's.
    for (int n = 0; n < 20000; n++) begin
      int density;
      density = (n / 1000) % 4;
      for (int j = 0; j < 8; j++) begin
        if ($urandom_range(0, 3) < density) begin
          put_result(j, $urandom_range(3, 6), $urandom_range(0, 15), {$urandom, $urandom});
          wb_class[j] = ($urandom_range(0, 15) == 0);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if ($urandom_range(0, 1) == 1)
          put_read(k, $urandom_range(0, 15));
      end
      tick();
    end
    idle(40);
    check_credits("after random traffic");

    // SCAN SHIFT
    // Shift destroys the queue contents, so the group is reset after it.
    for (int n = 0; n < 4; n++) begin
      put_result(0, 4, 32 + n, 64'h7700 + n);
      put_result(1, 5, 32 + n, 64'h7800 + n);
      tick();
    end
    scan_en = 1'b1;
    for (int n = 0; n < 20; n++) begin
      put_read(0, n);
      put_read(1, n);
      #1;
      if (dut.g_bank[0].u_bank.macro_read !== 1'b0 || dut.g_bank[0].u_bank.macro_write !== 1'b0 ||
          dut.g_bank[1].u_bank.macro_read !== 1'b0 || dut.g_bank[1].u_bank.macro_write !== 1'b0)
        fail("macro enabled during scan shift");
      rd_en = '0;
      @(negedge clk);
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reset_model();
    idle(3);

    // BIST
    bist_run("bist pass", 2'b00);

    // Results reserved before the run are queued while it runs and drain after it.
    bist_start = 1'b1;
    tick();
    forget_values();
    for (int n = 0; n < 8; n++) begin
      put_result(n, 4 + n % 2, 40 + n, 64'h9900 + n);
      tick();
    end
    stall = 0;
    while (bist_busy === 1'b1) begin
      stall += int'(cr_free[0]) + int'(cr_free[1]);
      tick();
    end
    if (stall > 1)
      fail($sformatf("%0d credits returned while the engine owned the macros", stall));
    idle(20);
    for (int n = 0; n < 8; n++) begin
      put_read(n % 2, 40 + n);
      tick();
    end
    idle(3);
    check_credits("after bist with traffic");

    // A start while busy is ignored, so this run keeps its length.
    start_busy = busy_cycles;
    bist_start = 1'b1;
    tick();
    idle(100);
    bist_start = 1'b1;
    tick();
    while (bist_busy === 1'b1)
      tick();
    tick();
    if (busy_cycles - start_busy != BIST_CYCLES)
      fail($sformatf("restarted run busy for %0d cycles", busy_cycles - start_busy));
    forget_values();

    fault_64x64_entry = 13;
    bist_run("bist with stuck-at-1 bit in entry 13", 2'b11);
    fault_64x64_entry = 32'hFFFF_FFFF;

    // A stuck-at-0 read bit in bank 5 alone must flag only that macro.
    force dut.g_bank[1].u_bank.macro_read_data[37] = 1'b0;
    bist_run("bist with stuck-at-0 read bit 37 in bank 5", 2'b10);
    release dut.g_bank[1].u_bank.macro_read_data[37];
    bist_run("bist after fault removed", 2'b00);

    // WRITE AND READ AFTER BIST
    for (int n = 0; n < 64; n++) begin
      put_result(0, 4, n, {32'hA000_0000 + n, 32'h5555_5555});
      put_result(1, 5, 63 - n, {32'hB000_0000 + n, 32'hAAAA_AAAA});
      tick();
    end
    idle(40);
    for (int n = 0; n < 64; n++) begin
      put_read(0, n);
      put_read(1, n);
      tick();
    end
    idle(3);
    check_credits("at end");

    $display("bank group: %0d cycles, %0d reads checked, %0d drop checks, accepted since reset %0d/%0d, dropped %0d/%0d, %0d errors",
             cycle_count, read_checks, drop_checks, accepted[0], accepted[1], drops[0], drops[1], errors);
    if (errors == 0)
      $display("PASS wbx_bank_group_tb");
    else
      $display("FAIL wbx_bank_group_tb");
    $finish;
  end

endmodule
