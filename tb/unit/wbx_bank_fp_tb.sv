// Unit testbench of the FP bank pair and its BIST engine against a register and credit model.
module wbx_bank_fp_tb;

  import wbx_macro_fault_pkg::*;

  localparam int DEPTH = 4;
  localparam int BIST_CYCLES = 20 * 128 + 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   wb_valid = '0;
  logic [7:0]   wb_class = '0;
  logic [71:0]  wb_tag = '0;
  logic [511:0] wb_data = '0;
  logic [1:0]   rd_en = '0;
  logic [6:0]   rd_index [2];
  logic [63:0]  rd_data [2];
  logic [1:0]   cr_free;
  logic [1:0]   err_drop;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic [1:0]   bist_fail;
  logic         mem_read;
  logic         mem_write;
  logic [6:0]   mem_address;
  logic [63:0]  mem_write_data;

  // MODEL STATE
  logic [63:0]  value [2][128];
  logic         known [2][128];
  int           accepted [2];
  int           returned [2];
  int           drops [2];
  logic [1:0]   drop_pipe [2];
  logic         read_pipe_valid [2][3];
  logic         read_pipe_known [2][3];
  logic [63:0]  read_pipe_value [2][3];
  int           errors = 0;
  int           read_checks = 0;
  int           cycle_count = 0;

  always #5 clk = ~clk;

  // BANKS 8 AND 9
  for (genvar k = 0; k < 2; k++) begin : g_bank
    wbx_bank #(
      .DEPTH        (DEPTH),
      .INDEX_W      (7),
      .RESULT_CLASS (1'b1)
    ) dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .bank_id         (2'(k)),
      .wb_valid        (wb_valid),
      .wb_class        (wb_class),
      .wb_tag          (wb_tag),
      .wb_data         (wb_data),
      .rd_en           (rd_en[k]),
      .rd_index        (rd_index[k]),
      .rd_data         (rd_data[k]),
      .cr_free         (cr_free[k]),
      .err_drop        (err_drop[k]),
      .scan_en         (1'b0),
      .bist_busy       (bist_busy),
      .bist_read       (mem_read),
      .bist_write      (mem_write),
      .bist_address    (mem_address),
      .bist_write_data (mem_write_data)
    );
  end

  wbx_march_bist #(
    .ADDR_W (7)
  ) u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .mem_read       (mem_read),
    .mem_write      (mem_write),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_read_data0 (rd_data[0]),
    .mem_read_data1 (rd_data[1])
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, message);
  endtask

  // STIMULUS TASKS
  task automatic put_result(int bus, logic [8:0] tag, logic [63:0] data);
    wb_valid[bus] = 1'b1;
    wb_class[bus] = 1'b1;
    wb_tag[9*bus +: 9] = tag;
    wb_data[64*bus +: 64] = data;
  endtask

  task automatic put_read(int bank, int index);
    rd_en[bank] = 1'b1;
    rd_index[bank] = 7'(index);
  endtask

  task automatic clear_inputs();
    wb_valid = '0;
    wb_class = '0;
    wb_tag = '0;
    wb_data = '0;
    rd_en = '0;
    rd_index[0] = '0;
    rd_index[1] = '0;
    bist_start = 1'b0;
  endtask

  task automatic forget_values();
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 128; i++)
        known[k][i] = 1'b0;
    end
  endtask

  // CYCLE CHECK
  // The buses here are already registered. A result selected in cycle q counts the credits
  // returned in cycles before q, and a read in cycle p sees the results selected up to p.
  task automatic tick();
    logic [1:0]  drop_now;
    int          taken [2];
    int          updates;
    int          update_bank [8];
    int          update_index [8];
    logic [63:0] update_value [8];

    #2;
    cycle_count++;
    taken[0] = 0;
    taken[1] = 0;
    drop_now = 2'b00;
    updates = 0;

    for (int j = 0; j < 8; j++) begin
      if (wb_valid[j] && wb_class[j] && !wb_tag[9*j+8]) begin
        int k;
        k = int'(wb_tag[9*j+7]);
        if (taken[k] < 2 && accepted[k] + taken[k] < DEPTH + returned[k]) begin
          taken[k]++;
          update_bank[updates] = k;
          update_index[updates] = int'(wb_tag[9*j +: 7]);
          update_value[updates] = wb_data[64*j +: 64];
          updates++;
        end else begin
          drop_now[k] = 1'b1;
          drops[k]++;
        end
      end
    end

    drop_pipe[1] = drop_pipe[0];
    drop_pipe[0] = drop_now;
    if (err_drop !== drop_pipe[1])
      fail($sformatf("err_drop %b expected %b", err_drop, drop_pipe[1]));

    accepted[0] += taken[0];
    accepted[1] += taken[1];
    for (int i = 0; i < updates; i++) begin
      value[update_bank[i]][update_index[i]] = update_value[i];
      known[update_bank[i]][update_index[i]] = 1'b1;
    end

    for (int k = 0; k < 2; k++) begin
      read_pipe_valid[k][2] = read_pipe_valid[k][1];
      read_pipe_known[k][2] = read_pipe_known[k][1];
      read_pipe_value[k][2] = read_pipe_value[k][1];
      read_pipe_valid[k][1] = read_pipe_valid[k][0];
      read_pipe_known[k][1] = read_pipe_known[k][0];
      read_pipe_value[k][1] = read_pipe_value[k][0];
      read_pipe_valid[k][0] = rd_en[k];
      read_pipe_known[k][0] = known[k][rd_index[k]];
      read_pipe_value[k][0] = value[k][rd_index[k]];
      if (read_pipe_valid[k][2] && read_pipe_known[k][2]) begin
        read_checks++;
        if (rd_data[k] !== read_pipe_value[k][2])
          fail($sformatf("bank %0d read %h expected %h", k + 8, rd_data[k], read_pipe_value[k][2]));
      end
      returned[k] += int'(cr_free[k]);
    end

    @(negedge clk);
    clear_inputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic check_credits(string label);
    for (int k = 0; k < 2; k++) begin
      if (returned[k] != accepted[k])
        fail($sformatf("%s: bank %0d returned %0d credits for %0d results", label, k + 8, returned[k], accepted[k]));
    end
  endtask

  task automatic bist_run(string label, logic [1:0] expect_fail);
    int busy_cycles;

    bist_start = 1'b1;
    tick();
    busy_cycles = 0;
    while (bist_busy === 1'b1) begin
      busy_cycles++;
      tick();
    end
    if (bist_done !== 1'b1)
      fail($sformatf("%s: no done as busy fell", label));
    if (busy_cycles != BIST_CYCLES)
      fail($sformatf("%s: busy for %0d cycles, expected %0d", label, busy_cycles, BIST_CYCLES));
    if (bist_fail !== expect_fail)
      fail($sformatf("%s: fail %b expected %b", label, bist_fail, expect_fail));
    $display("%s: busy %0d cycles, fail %b", label, busy_cycles, bist_fail);
    tick();
    forget_values();
  endtask

  initial begin
    for (int k = 0; k < 2; k++) begin
      accepted[k] = 0;
      returned[k] = 0;
      drops[k] = 0;
      for (int i = 0; i < 128; i++)
        value[k][i] = '0;
      for (int s = 0; s < 3; s++) begin
        read_pipe_valid[k][s] = 1'b0;
        read_pipe_known[k][s] = 1'b0;
        read_pipe_value[k][s] = '0;
      end
    end
    drop_pipe[0] = 2'b00;
    drop_pipe[1] = 2'b00;
    forget_values();
    clear_inputs();

    // RESET
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (cr_free !== 2'b00 || err_drop !== 2'b00 || bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 2'b00)
      fail("control outputs not reset");
    rst_n = 1'b1;

    // WRITE THEN READ
    put_result(6, 9'h005, 64'h8_0005);
    put_result(7, 9'h085, 64'h9_0005);
    put_read(0, 5);
    put_read(1, 5);
    tick();
    put_read(0, 5);
    put_read(1, 5);
    tick();
    idle(10);
    put_read(0, 5);
    put_read(1, 5);
    tick();
    idle(3);

    // MALFORMED TAGS AND OTHER CLASSES
    // A tag with bit 8 set matches neither bank and raises no drop.
    put_result(0, 9'h105, 64'hBAD0);
    put_result(1, 9'h185, 64'hBAD1);
    put_result(2, 9'h005, 64'hBAD2);
    wb_class[2] = 1'b0;
    put_read(0, 5);
    put_read(1, 5);
    tick();
    put_read(0, 5);
    put_read(1, 5);
    tick();
    idle(3);

    // DROPS AT FOUR CREDITS
    for (int n = 0; n < 20; n++) begin
      put_result(0, {2'b00, 7'(n)}, 64'h8000 + n);
      put_result(3, {2'b00, 7'(n + 64)}, 64'h8100 + n);
      put_result(1, {2'b01, 7'(n)}, 64'h9000 + n);
      put_result(4, {2'b01, 7'(n + 32)}, 64'h9100 + n);
      put_result(7, {2'b01, 7'(n + 64)}, 64'h9200 + n);
      put_read(0, n);
      put_read(1, (n + 127) % 128);
      tick();
    end
    idle(10);
    check_credits("after drops");

    // RANDOM TRAFFIC
    for (int n = 0; n < 10000; n++) begin
      int density;
      density = (n / 1000) % 4;
      for (int j = 0; j < 8; j++) begin
        if ($urandom_range(0, 7) < density) begin
          put_result(j, {($urandom_range(0, 15) == 0), $urandom_range(0, 1) == 1, 7'($urandom_range(0, 11))},
                     {$urandom, $urandom});
          wb_class[j] = ($urandom_range(0, 7) != 0);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if ($urandom_range(0, 1) == 1)
          put_read(k, $urandom_range(0, 11));
      end
      tick();
    end
    idle(20);
    check_credits("after random traffic");

    // BIST
    bist_run("fp bist pass", 2'b00);
    fault_128x64_entry = 100;
    bist_run("fp bist with stuck-at-1 bit in entry 100", 2'b11);
    fault_128x64_entry = 32'hFFFF_FFFF;
    bist_run("fp bist after fault removed", 2'b00);

    for (int n = 0; n < 128; n++) begin
      put_result(0, {2'b00, 7'(n)}, {32'hC000_0000 + n, 32'h1234_5678});
      put_result(5, {2'b01, 7'(127 - n)}, {32'hD000_0000 + n, 32'h8765_4321});
      tick();
      if (n % 2 == 1)
        idle(1);
    end
    idle(10);
    for (int n = 0; n < 128; n++) begin
      put_read(0, n);
      put_read(1, n);
      tick();
    end
    idle(3);
    check_credits("at end");

    $display("fp banks: %0d cycles, %0d reads checked, accepted %0d/%0d, dropped %0d/%0d, %0d errors",
             cycle_count, read_checks, accepted[0], accepted[1], drops[0], drops[1], errors);
    if (errors == 0)
      $display("PASS wbx_bank_fp_tb");
    else
      $display("FAIL wbx_bank_fp_tb");
    $finish;
  end

endmodule
