// Directed and random checks of the read arbiter against a port-level model.
module wbx_read_arbiter_tb;

  localparam int PORTS = 12;
  localparam int INT_PORTS = 8;
  localparam int BANKS = 10;
  localparam int REPLAY_DISTANCE = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  request_valid = '0;
  logic [11:0]  request_replay = '0;
  logic [11:0]  request_hold = '0;
  logic [107:0] request_tag = '0;
  logic [9:0]   rd_en;
  logic [47:0]  rd_index;
  logic [13:0]  rd_index_fp;
  logic [11:0]  answer_valid;
  logic [11:0]  answer_retry;
  logic [23:0]  answer_bank;
  logic [3:0]   answer_bank_fp;
  logic [11:0]  conflict_event;
  logic [11:0]  retry_event;
  logic [11:0]  malformed_request;
  logic [11:0]  copy_event;

  wbx_read_arbiter dut (.*);

  always #5 clk = ~clk;

  // MODEL STATE
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  logic [2:0]  age_history [PORTS][REPLAY_DISTANCE];    // indexed by cycle modulo 6

  logic [11:0] expected_valid;
  logic [11:0] expected_retry;
  logic [11:0] expected_conflict;
  logic [11:0] expected_copy;
  logic [11:0] expected_malformed;
  logic [9:0]  expected_rd_en;
  logic [6:0]  expected_index [BANKS];
  int          expected_bank [PORTS];

  // SCHEDULER STATE
  logic        replay_due [PORTS][REPLAY_DISTANCE];
  logic [8:0]  replay_tag [PORTS][REPLAY_DISTANCE];
  int unsigned presentations [PORTS][REPLAY_DISTANCE];
  int unsigned worst_presentations [2];
  int unsigned served_requests = 0;

  function automatic logic [8:0] tag_of(int p);
    return request_tag[9*p +: 9];
  endfunction

  function automatic int bank_of(int p);
    logic [8:0] tag = tag_of(p);
    if (p < INT_PORTS) begin
      return int'(tag[8:6]);
    end
    if (tag[8]) begin
      return -1;
    end
    return 8 + int'(tag[7]);
  endfunction

  function automatic logic [2:0] age_of(int p);
    if (!request_replay[p]) begin
      return 3'd0;
    end
    return age_history[p][cycle % REPLAY_DISTANCE];
  endfunction

  // Winner per bank by the highest age, then the lowest port; copies by equal tags.
  task automatic model_cycle();
    int winner [BANKS];
    expected_valid = '0;
    expected_retry = '0;
    expected_conflict = '0;
    expected_copy = '0;
    expected_malformed = '0;
    expected_rd_en = '0;

    for (int b = 0; b < BANKS; b++) begin
      winner[b] = -1;
      expected_index[b] = '0;
    end

    for (int p = 0; p < PORTS; p++) begin
      expected_bank[p] = bank_of(p);
      if (!request_valid[p]) begin
        continue;
      end
      if (expected_bank[p] < 0) begin
        expected_malformed[p] = 1'b1;
        continue;
      end
      if (request_hold[p]) begin
        continue;
      end
      if (winner[expected_bank[p]] < 0 || age_of(p) > age_of(winner[expected_bank[p]])) begin
        winner[expected_bank[p]] = p;
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (winner[b] >= 0) begin
        logic [8:0] tag = tag_of(winner[b]);
        expected_rd_en[b] = 1'b1;
        expected_index[b] = b < 8 ? {1'b0, tag[5:0]} : tag[6:0];
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (!request_valid[p]) begin
        continue;
      end
      if (expected_bank[p] >= 0 && !request_hold[p] && tag_of(p) == tag_of(winner[expected_bank[p]])) begin
        expected_valid[p] = 1'b1;
        expected_copy[p] = winner[expected_bank[p]] != p;
      end else begin
        expected_retry[p] = 1'b1;
        expected_conflict[p] = expected_bank[p] >= 0 && !request_hold[p];
      end
    end
  endtask

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d %s: seen %h expected %h", cycle, what, seen, expected);
      end
    end
  endtask

  // One arbitration cycle: model, clock edge, compare, update the age history.
  task automatic step();
    model_cycle();
    @(posedge clk);
    #1;
    check("answer_valid", 64'(answer_valid), 64'(expected_valid));
    check("answer_retry", 64'(answer_retry), 64'(expected_retry));
    check("conflict_event", 64'(conflict_event), 64'(expected_conflict));
    check("retry_event", 64'(retry_event), 64'(expected_retry));
    check("copy_event", 64'(copy_event), 64'(expected_copy));
    check("malformed_request", 64'(malformed_request), 64'(expected_malformed));
    check("rd_en", 64'(rd_en), 64'(expected_rd_en));
    for (int b = 0; b < 8; b++) begin
      if (expected_rd_en[b]) begin
        check($sformatf("rd_index bank %0d", b), 64'(rd_index[6*b +: 6]), 64'(expected_index[b][5:0]));
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (expected_rd_en[8+b]) begin
        check($sformatf("rd_index bank %0d", 8 + b), 64'(rd_index_fp[7*b +: 7]), 64'(expected_index[8+b]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (expected_valid[p]) begin
        if (p < INT_PORTS) begin
          check($sformatf("answer_bank port %0d", p), 64'(answer_bank[3*p +: 3]), 64'(expected_bank[p]));
        end else begin
          check($sformatf("answer_bank port %0d", p), 64'(answer_bank_fp[p-8]), 64'(expected_bank[p] - 8));
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] age = age_of(p);
      if (!request_valid[p]) begin
        age_history[p][cycle % REPLAY_DISTANCE] = 3'd0;
      end else if (expected_retry[p] && age != 3'd7) begin
        age_history[p][cycle % REPLAY_DISTANCE] = age + 3'd1;
      end else begin
        age_history[p][cycle % REPLAY_DISTANCE] = age;
      end
    end
    cycle++;
  endtask

  task automatic idle(int cycles);
    request_valid = '0;
    request_replay = '0;
    request_hold = '0;
    repeat (cycles) step();
  endtask

  task automatic present(int p, logic [8:0] tag, logic replay);
    request_valid[p] = 1'b1;
    request_replay[p] = replay;
    request_tag[9*p +: 9] = tag;
  endtask

  // SCHEDULER MODEL
  // A retried request comes back exactly 6 cycles later with the replay flag.
  task automatic schedule_cycle(logic [11:0] streaming, int hot_bank, int spread);
    int slot = cycle % REPLAY_DISTANCE;
    request_valid = '0;
    request_replay = '0;
    request_hold = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (replay_due[p][slot]) begin
        present(p, replay_tag[p][slot], 1'b1);
        presentations[p][slot]++;
      end else if (streaming[p]) begin
        int bank = $urandom_range(99) < spread ? $urandom_range(p < INT_PORTS ? 7 : 1) : hot_bank;
        logic [8:0] tag = p < INT_PORTS ? {3'(bank), 6'($urandom_range(63))} : {1'b0, 1'(bank), 7'($urandom_range(127))};
        if ($urandom_range(9) == 0) begin
          tag[5:0] = 6'd17;
        end
        present(p, tag, 1'b0);
        presentations[p][slot] = 1;
      end
    end

    step();

    for (int p = 0; p < PORTS; p++) begin
      replay_due[p][slot] = 1'b0;
      if (answer_retry[p]) begin
        replay_due[p][slot] = 1'b1;
        replay_tag[p][slot] = tag_of(p);
      end
      if (answer_valid[p]) begin
        served_requests++;
        if (presentations[p][slot] > worst_presentations[p >= INT_PORTS]) begin
          worst_presentations[p >= INT_PORTS] = presentations[p][slot];
        end
      end
      if (presentations[p][slot] > (p < INT_PORTS ? 8 : 4)) begin
        errors++;
        $display("ERROR cycle %0d port %0d: presentation %0d exceeds the retry bound", cycle, p, presentations[p][slot]);
      end
    end
  endtask

  task automatic run_scheduler(string name, logic [11:0] streaming, int hot_bank, int spread, int cycles);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < REPLAY_DISTANCE; s++) begin
        replay_due[p][s] = 1'b0;
        presentations[p][s] = 0;
      end
    end
    worst_presentations[0] = 0;
    worst_presentations[1] = 0;
    served_requests = 0;
    repeat (cycles) schedule_cycle(streaming, hot_bank, spread);
    idle(REPLAY_DISTANCE);
    $display("%s: %0d served, most presentations integer %0d, FP %0d", name, served_requests,
             worst_presentations[0], worst_presentations[1]);
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < REPLAY_DISTANCE; s++) begin
        age_history[p][s] = 3'd0;
      end
    end

    // RESET
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // DISTINCT BANKS
    for (int p = 0; p < INT_PORTS; p++) begin
      present(p, {3'(p), 6'(p + 40)}, 1'b0);
    end
    present(8, 9'h005, 1'b0);
    present(9, 9'h0A2, 1'b0);
    present(10, 9'h005, 1'b0);
    present(11, 9'h0A2, 1'b0);
    step();
    check("distinct banks served", 64'(answer_valid), 64'hFFF);
    check("distinct banks copies", 64'(copy_event), 64'hC00);
    idle(1);

    // DUPLICATES AND CONFLICTS
    present(0, 9'h09C, 1'b0);
    present(1, 9'h09D, 1'b0);
    present(3, 9'h09C, 1'b0);
    present(5, 9'h09C, 1'b0);
    present(7, 9'h09D, 1'b0);
    step();
    check("duplicates served", 64'(answer_valid), 64'h029);
    check("duplicates conflicts", 64'(conflict_event), 64'h082);
    idle(1);

    // AGES
    // Port 4 loses twice in one phase and then beats a new request of port 0.
    present(0, 9'h1C1, 1'b0);
    present(1, 9'h1C6, 1'b0);
    present(4, 9'h1C2, 1'b0);
    step();
    check("ages first round", 64'(answer_valid), 64'h001);
    idle(5);
    present(0, 9'h1C3, 1'b0);
    present(1, 9'h1C6, 1'b1);
    present(2, 9'h1C4, 1'b0);
    present(4, 9'h1C2, 1'b1);
    step();
    check("ages second round", 64'(answer_valid), 64'h002);
    idle(5);
    present(0, 9'h1C5, 1'b0);
    present(4, 9'h1C2, 1'b1);
    step();
    check("aged replay wins", 64'(answer_valid), 64'h010);
    idle(6);

    // MALFORMED AND BIST WINDOW
    present(8, 9'h105, 1'b0);
    present(9, 9'h005, 1'b0);
    present(10, 9'h185, 1'b0);
    present(0, 9'h000, 1'b0);
    request_hold[0] = 1'b1;
    present(1, 9'h000, 1'b0);
    step();
    check("malformed retried", 64'(answer_retry), 64'h501);
    check("malformed events", 64'(malformed_request), 64'h500);
    check("hold retried without conflict", 64'(conflict_event), 64'h000);
    request_hold = '1;
    for (int p = 0; p < PORTS; p++) begin
      present(p, 9'(p), 1'b0);
    end
    step();
    check("window retries every request", 64'(answer_retry), 64'hFFF);
    check("window reads no bank", 64'(rd_en), 64'h000);
    idle(6);

    // PHASE-LOCKED CASE
    // Ports 0 and 1 stream requests to bank 3 every cycle and port 2 keeps asking for it.
    run_scheduler("phase-locked ports 0 to 2 on bank 3", 12'h007, 3, 0, 600);
    run_scheduler("every port on one bank per class", 12'hFFF, 5, 0, 600);
    run_scheduler("random with a hot bank", 12'hFFF, 2, 60, 4000);
    run_scheduler("random uniform", 12'hFFF, 0, 100, 4000);

    // RESET IN TRAFFIC
    for (int p = 0; p < PORTS; p++) begin
      present(p, 9'(p), 1'b0);
    end
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check("reset clears answers", 64'(answer_valid | answer_retry), 64'h0);
    check("reset clears reads", 64'(rd_en), 64'h0);
    rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < REPLAY_DISTANCE; s++) begin
        age_history[p][s] = 3'd0;
      end
    end
    step();

    if (errors == 0) begin
      $display("PASS wbx_read_arbiter_tb: %0d checks", checks);
    end else begin
      $fatal(1, "FAIL wbx_read_arbiter_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
