module squilla_wbx_tb;
  import wbx_reference_model::*;

  // RUN SETTINGS
  localparam real HCLK_HALF_PERIOD = 1.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real TCK_HALF_PERIOD = 10.0;
  localparam real TCK_PHASE = 3.3;
  localparam int PLAN = 64;
  localparam int PROBES = 4096;
  localparam int BIST_START_LATENCY = 200;
  localparam int AHB_CORE_WAIT_LIMIT = 11;
  localparam int AHB_TIMEOUT = 64;
  localparam int MEASURED_CYCLES = 2500;
  localparam int STUCK_ENTRY = 63;
  localparam int EDGE_HISTORY = 256;
  localparam int STATUS_POLL_READS = 72;
  localparam int FLAG_SET_HCLK_CYCLES = 3;
  localparam int FLAG_CLEAR_HCLK_CYCLES = 6;
  localparam int FLAG_LEAST_READS = 3;

  string test_name;
  real core_period;
  int lead;
  int errors;
  wbx_model model;

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic tck;
  logic trst_n;
  logic scan_clk;
  bit tck_running;
  int cycle;
  int last_step;

  // RESULTS AND REQUESTS
  logic [7:0] wb_valid;
  logic [7:0] wb_class;
  logic [71:0] wb_tag;
  logic [511:0] wb_data;
  logic [11:0] rq_valid;
  logic [11:0] rq_replay;
  logic [107:0] rq_tag;
  logic [11:0] op_valid;
  logic [11:0] op_retry;
  logic [767:0] op_data;
  logic [9:0] cr_free;
  logic cr_ready;

  // AHB-LITE
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // SCAN AND TAP
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic tms;
  logic tdi;
  logic tdo;

  // A single slave on the bus sees its own HREADYOUT as HREADY
  assign hready = hreadyout;

  squilla_wbx dut (
    .wb_valid (wb_valid),
    .wb_class (wb_class),
    .wb_tag (wb_tag),
    .wb_data (wb_data),
    .rq_valid (rq_valid),
    .rq_replay (rq_replay),
    .rq_tag (rq_tag),
    .op_valid (op_valid),
    .op_retry (op_retry),
    .op_data (op_data),
    .cr_free (cr_free),
    .cr_ready (cr_ready),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hburst (hburst),
    .hprot (hprot),
    .hwdata (hwdata),
    .hready (hready),
    .hrdata (hrdata),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .scan_clk (scan_clk),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .tck (tck),
    .trst_n (trst_n),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF_PERIOD) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE);
    forever begin
      #(TCK_HALF_PERIOD);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // time of each core edge, by the number of the cycle it starts
  realtime edge_time [EDGE_HISTORY];

  always @(posedge core_clk)
    edge_time[(cycle + 1) % EDGE_HISTORY] = $realtime;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void flush_model();
    while (model.failures.size() > 0)
      fail(model.failures.pop_front());
  endfunction

  // RANDOM STIMULUS
  function automatic int random_below(int n);
    if (n <= 1)
      return 0;
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic int bank_size(int bank);
    return (bank < INTEGER_BANKS) ? 64 : 128;
  endfunction

  function automatic bit [8:0] make_tag(int bank, int index);
    bit [8:0] tag;
    if (bank < INTEGER_BANKS)
      tag = {bank[2:0], index[5:0]};
    else
      tag = {1'b0, bank[0], index[6:0]};
    return tag;
  endfunction

  function automatic int tag_index(int bank, bit [8:0] tag);
    return (bank < INTEGER_BANKS) ? int'(tag[5:0]) : int'(tag[6:0]);
  endfunction

  // CORE-DOMAIN WINDOWS
  bit core_reset_request;
  bit core_release_request;
  bit in_core_reset;
  bit reset_released;
  int reset_assert_cycle;
  int reset_release_cycle;
  bit bist_window;
  int window_open_cycle;
  int window_close_cycle;
  int windows_seen;
  bit bist_start_expected;
  bit start_waiting;
  bit chained_expected;
  int bist_start_issue_cycle;
  int start_write_cycle;
  int start_latency;
  bit clear_fault_at_close;
  bit ready_hook;
  bit window_hook;
  bit age_hook;
  int age_phase_start;
  int age_probes [8];
  bit [11:0] quiet_ports;

  // SCHEDULER
  typedef enum int {
    WORKLOAD_NONE,
    WORKLOAD_FILL,
    WORKLOAD_THROUGHPUT,
    WORKLOAD_RANDOM,
    WORKLOAD_STARVE,
    WORKLOAD_ROUNDS
  } workload_e;

  workload_e workload;
  workload_e workload_after_fill;
  int credit [BANKS];
  bit credits_valid;
  int ignore_credit_bank;
  int fill_next [BANKS];
  int rename_bank;
  int fp_turn;
  int stalls;
  int stalls_in_window;
  int avoid_index;
  int random_results;
  int random_fp_percent;
  int request_percent;
  int hot_bank;
  int hot_percent;
  int duplicate_percent;
  bit requests_in_window;
  int starve_next;
  int fixed_stream_start;
  int starve_probes [$];

  int plan_cycle [PLAN];
  bit plan_result_valid [PLAN][RESULT_BUSES];
  bit plan_result_class [PLAN][RESULT_BUSES];
  bit [8:0] plan_result_tag [PLAN][RESULT_BUSES];
  bit [63:0] plan_result_data [PLAN][RESULT_BUSES];
  bit plan_request_valid [PLAN][READ_PORTS];
  bit [8:0] plan_request_tag [PLAN][READ_PORTS];
  int plan_request_probe [PLAN][READ_PORTS];
  int deferred_requests;

  // request chains, by port and phase of the replay distance
  int replay_cycle [READ_PORTS][REPLAY_DISTANCE];
  bit chain_active [READ_PORTS][REPLAY_DISTANCE];
  int chain_first [READ_PORTS][REPLAY_DISTANCE];
  int chain_last [READ_PORTS][REPLAY_DISTANCE];
  int chain_count [READ_PORTS][REPLAY_DISTANCE];
  bit [8:0] chain_tag [READ_PORTS][REPLAY_DISTANCE];
  int chain_probe [READ_PORTS][REPLAY_DISTANCE];
  bit chain_exempt [READ_PORTS][REPLAY_DISTANCE];
  int max_presentations [2];
  int bounded_chains [2];

  bit [8:0] recent_tag [BANKS][8];
  int recent_count [BANKS];
  bit [8:0] presented_tag [PLAN][READ_PORTS];

  // inputs of the current cycle
  bit [7:0] now_wb_valid;
  bit [7:0] now_wb_class;
  bit [8:0] now_wb_tag [RESULT_BUSES];
  bit [63:0] now_wb_data [RESULT_BUSES];
  bit [11:0] now_rq_valid;
  bit [11:0] now_rq_replay;
  bit [8:0] now_rq_tag [READ_PORTS];
  int now_rq_probe [READ_PORTS];

  // PROBES
  typedef enum int {
    PROBE_PENDING,
    PROBE_DATA,
    PROBE_RETRY,
    PROBE_LOST
  } probe_e;

  probe_e probe_state [PROBES];
  bit [63:0] probe_data [PROBES];
  int probe_presentations [PROBES];
  int probe_first_cycle [PROBES];
  int probe_answer_cycle [PROBES];
  int probe_next;

  int expectation_probe [$];
  bit [63:0] expectation_value [$];
  string expectation_text [$];

  // MEASUREMENT
  int measure_start;
  int measure_end;
  longint measured_results;
  longint measured_reads;

  event stepped;

  // CYCLE STEP
  always @(negedge core_clk) begin
    step();
    -> stepped;
  end

  function automatic void step();
    int x;
    window_e window;
    x = cycle;
    apply_reset_requests(x);
    track_windows(x);
    score(x);
    follow_answers(x);
    if (in_core_reset)
      window = WINDOW_RESET;
    else if (cr_ready)
      window = WINDOW_READY;
    else
      window = WINDOW_BIST;
    build_inputs(x, window);
    return_credits();
    last_step = x;
    if (x < trace_until)
      $display("TRACE %0d rdy %b wbv %b wbc %b tags %h crf %b rqv %h retry %h opv %h opr %h data %h", x, cr_ready, wb_valid, wb_class, wb_tag, cr_free, rq_valid, rq_replay, op_valid, op_retry, wb_data);
  endfunction

  // +trace=N prints the pins of the first N cycles
  int trace_until;
  initial begin
    trace_until = 0;
    void'($value$plusargs("trace=%d", trace_until));
  end

  function automatic void apply_reset_requests(int x);
    if (core_reset_request) begin
      core_reset_request = 0;
      core_rst_n = 1'b0;
      in_core_reset = 1;
      reset_released = 0;
      reset_assert_cycle = x;
      bist_window = 0;
      bist_start_expected = 0;
      start_waiting = 0;
      chained_expected = 0;
      model.core_reset(x);
      scheduler_reset();
    end
    if (core_release_request) begin
      core_release_request = 0;
      core_rst_n = 1'b1;
      reset_released = 1;
      reset_release_cycle = x;
    end
  endfunction

  // core_rst_n presented high in cycle m is first sampled by edge E0 = m+1, so cr_ready rises in m+9
  function automatic void track_windows(int x);
    int expected_ready;
    if (in_core_reset) begin
      expected_ready = reset_release_cycle + 1 + READY_DELAY;
      if (x < reset_assert_cycle + RESET_OUTPUT_CYCLES + 1)
        return;
      if (reset_released && x == expected_ready && !cr_ready)
        fail($sformatf("cr_ready low in E0+8 (core_rst_n presented high in cycle %0d)", reset_release_cycle));
      if (!cr_ready)
        return;
      if (!reset_released || x < expected_ready)
        fail("cr_ready high before E0+8");
      in_core_reset = 0;
      model.ready_after_reset();
      scheduler_start();
      if (ready_hook)
        first_cycle_traffic(x);
      return;
    end
    if (chained_expected && x == window_close_cycle + 1 && cr_ready)
      fail("a start held during a run did not begin the next run in the cycle after it");
    if (!cr_ready && !bist_window) begin
      if (!bist_start_expected)
        fail("cr_ready fell with no BIST start and no core reset");
      if (chained_expected && x != window_close_cycle + 1)
        fail($sformatf("a start held during a run began its run in cycle %0d, not in the cycle after the last run", x));
      chained_expected = 0;
      bist_start_expected = 0;
      bist_window = 1;
      window_open_cycle = x;
      windows_seen++;
      if (start_latency < 0)
        start_latency = x - start_write_cycle;
      model.bist_opened(x);
      if (window_hook)
        window_requests();
    end
    else if (cr_ready && bist_window) begin
      bist_window = 0;
      window_close_cycle = x;
      model.bist_closed(x);
      if (x - window_open_cycle != BIST_WINDOW_CYCLES)
        fail($sformatf("BIST window of %0d cycles, %0d expected", x - window_open_cycle, BIST_WINDOW_CYCLES));
      chained_expected = start_waiting;
      start_waiting = 0;
      if (bist_start_expected)
        bist_start_issue_cycle = x;
      if (clear_fault_at_close) begin
        clear_fault_at_close = 0;
        wbx_macro_fault_pkg::fault_64x64_entry = 32'hFFFF_FFFF;
      end
      if (ready_hook)
        first_cycle_traffic(x);
      if (age_hook)
        new_requests_against_aged(x);
    end
    if (bist_start_expected && !bist_window && x > bist_start_issue_cycle + BIST_START_LATENCY) begin
      fail("a BIST start did not lower cr_ready");
      bist_start_expected = 0;
    end
  endfunction

  // SCOREBOARD
  function automatic void score(int x);
    string message;
    int t;
    int registers [READ_PORTS];
    int distinct;
    if (x < RESET_OUTPUT_CYCLES + 1)
      return;
    for (int p = 0; p < READ_PORTS; p++) begin
      if (op_valid[p] && op_retry[p])
        fail($sformatf("port %0d: op_valid and op_retry both high", p));
      if (!op_valid[p] && op_data[64*p +: 64] != 64'd0)
        fail($sformatf("port %0d: op_data %h while op_valid is low", p, op_data[64*p +: 64]));
    end
    if (in_core_reset) begin
      if (x >= reset_assert_cycle + RESET_OUTPUT_CYCLES + 1) begin
        if (op_valid != 0 || op_retry != 0)
          fail($sformatf("answer during core reset (op_valid %h, op_retry %h)", op_valid, op_retry));
        if (cr_free != 0)
          fail($sformatf("cr_free %b during core reset", cr_free));
      end
      model.advance(x, cr_free);
      return;
    end
    model.advance(x, cr_free);
    for (int p = 0; p < READ_PORTS; p++) begin
      message = model.check_answer(x, p, op_valid[p], op_retry[p], op_data[64*p +: 64]);
      if (message != "")
        fail($sformatf("port %0d: %s", p, message));
    end
    flush_model();

    // distinct registers read per cycle
    t = x - ANSWER_DELAY;
    if (t >= measure_start && t < measure_end) begin
      distinct = 0;
      for (int p = 0; p < READ_PORTS; p++) begin
        bit seen;
        int r;
        if (!op_valid[p])
          continue;
        r = request_register(p, presented_tag[t & (PLAN - 1)][p]);
        seen = 0;
        for (int i = 0; i < distinct; i++)
          if (registers[i] == r)
            seen = 1;
        if (!seen) begin
          registers[distinct] = r;
          distinct++;
        end
      end
      measured_reads += distinct;
    end
  endfunction

  // ANSWERS SEEN BY THE SCHEDULER
  function automatic void follow_answers(int x);
    int t;
    int phase;
    int bound;
    int probe;
    int k;
    if (in_core_reset)
      return;
    t = x - ANSWER_DELAY;
    if (t < 0)
      return;
    phase = t % REPLAY_DISTANCE;
    for (int p = 0; p < READ_PORTS; p++) begin
      if (!chain_active[p][phase] || chain_last[p][phase] != t)
        continue;
      k = (p >= INTEGER_PORTS) ? 1 : 0;
      bound = k ? FP_PRESENTATION_BOUND : INTEGER_PRESENTATION_BOUND;
      probe = chain_probe[p][phase];
      if (op_retry[p]) begin
        if (request_bank(p, chain_tag[p][phase]) < 0) begin
          chain_active[p][phase] = 0;
          if (probe >= 0) begin
            probe_state[probe] = PROBE_RETRY;
            probe_answer_cycle[probe] = x;
          end
          continue;
        end
        if (!chain_exempt[p][phase] && chain_count[p][phase] >= bound && presented_ready[t & (PLAN - 1)])
          fail($sformatf("port %0d: request first presented in cycle %0d retried at its presentation %0d with cr_ready high, beyond the bound of %0d",
                         p, chain_first[p][phase], chain_count[p][phase], bound));
        replay_cycle[p][phase] = x + 1;
        continue;
      end
      chain_active[p][phase] = 0;
      if (!op_valid[p]) begin
        if (probe >= 0)
          probe_state[probe] = PROBE_LOST;
        continue;
      end
      if (probe >= 0) begin
        probe_state[probe] = PROBE_DATA;
        probe_data[probe] = op_data[64*p +: 64];
        probe_answer_cycle[probe] = x;
      end
      if (!chain_exempt[p][phase]) begin
        bounded_chains[k]++;
        if (chain_count[p][phase] > max_presentations[k])
          max_presentations[k] = chain_count[p][phase];
      end
    end
  endfunction

  bit presented_ready [PLAN];

  function automatic void scheduler_reset();
    credits_valid = 0;
    for (int s = 0; s < PLAN; s++)
      plan_cycle[s] = -1000;
    for (int p = 0; p < READ_PORTS; p++) begin
      for (int phase = 0; phase < REPLAY_DISTANCE; phase++) begin
        replay_cycle[p][phase] = -1000;
        if (chain_active[p][phase] && chain_probe[p][phase] >= 0)
          probe_state[chain_probe[p][phase]] = PROBE_LOST;
        chain_active[p][phase] = 0;
      end
    end
  endfunction

  function automatic void scheduler_start();
    for (int b = 0; b < BANKS; b++)
      credit[b] = bank_depth(b);
    credits_valid = 1;
  endfunction

  // A pulse seen in cycle x is spent from cycle x+1 on
  function automatic void return_credits();
    if (!credits_valid || in_core_reset)
      return;
    for (int b = 0; b < BANKS; b++)
      if (cr_free[b]) begin
        credit[b]++;
        if (credit[b] > bank_depth(b))
          fail($sformatf("bank %0d returned more credits than its queue holds", b));
      end
  endfunction

  // PLANS
  function automatic int plan_slot(int y);
    int s;
    if (y <= last_step || y >= last_step + PLAN - 1)
      fail($sformatf("bench: cycle %0d is outside the plan's horizon", y));
    s = y & (PLAN - 1);
    if (plan_cycle[s] != y) begin
      plan_cycle[s] = y;
      for (int bus = 0; bus < RESULT_BUSES; bus++)
        plan_result_valid[s][bus] = 0;
      for (int p = 0; p < READ_PORTS; p++)
        plan_request_valid[s][p] = 0;
    end
    return s;
  endfunction

  function automatic bit take_credit(int bank);
    if (bank < 0)
      return 1;
    if (bank == ignore_credit_bank) begin
      credit[bank]--;
      return 1;
    end
    if (!credits_valid || credit[bank] <= 0)
      return 0;
    credit[bank]--;
    return 1;
  endfunction

  function automatic bit plan_result(int y, int bus, bit fp_class, bit [8:0] tag, bit [63:0] data, bit spend);
    int s;
    s = plan_slot(y);
    if (plan_result_valid[s][bus])
      return 0;
    if (spend && !take_credit(result_bank(fp_class, tag)))
      return 0;
    plan_result_valid[s][bus] = 1;
    plan_result_class[s][bus] = fp_class;
    plan_result_tag[s][bus] = tag;
    plan_result_data[s][bus] = data;
    return 1;
  endfunction

  function automatic int free_bus(int y);
    int s;
    int start;
    s = plan_slot(y);
    start = random_below(RESULT_BUSES);
    for (int i = 0; i < RESULT_BUSES; i++)
      if (!plan_result_valid[s][(start + i) % RESULT_BUSES])
        return (start + i) % RESULT_BUSES;
    return -1;
  endfunction

  function automatic int new_probe();
    int id;
    id = probe_next % PROBES;
    probe_next++;
    probe_state[id] = PROBE_PENDING;
    probe_presentations[id] = 0;
    probe_first_cycle[id] = -1;
    probe_answer_cycle[id] = -1;
    return id;
  endfunction

  function automatic int plan_request(int y, int port, bit [8:0] tag);
    int s;
    int id;
    s = plan_slot(y);
    if (plan_request_valid[s][port]) begin
      fail($sformatf("bench: port %0d planned twice for cycle %0d", port, y));
      return -1;
    end
    id = new_probe();
    plan_request_valid[s][port] = 1;
    plan_request_tag[s][port] = tag;
    plan_request_probe[s][port] = id;
    return id;
  endfunction

  function automatic void defer_request(int y, int port, bit [8:0] tag, int probe);
    int s;
    for (int later = y; later < y + 8; later++) begin
      s = plan_slot(later);
      if (!plan_request_valid[s][port]) begin
        plan_request_valid[s][port] = 1;
        plan_request_tag[s][port] = tag;
        plan_request_probe[s][port] = probe;
        deferred_requests++;
        return;
      end
    end
    fail($sformatf("bench: port %0d could not place a planned request", port));
  endfunction

  function automatic void expect_data(int probe, bit [63:0] data, string text);
    expectation_probe.push_back(probe);
    expectation_value.push_back(data);
    expectation_text.push_back(text);
  endfunction

  // RESERVATIONS
  function automatic void note_stall(int y);
    stalls++;
    if (y >= measure_start && y < measure_end)
      stalls_in_window++;
  endfunction

  function automatic int random_index(int bank);
    int index;
    do
      index = random_below(bank_size(bank));
    while (bank < INTEGER_BANKS && index == avoid_index);
    return index;
  endfunction

  function automatic void shuffle(output int order [RESULT_BUSES]);
    for (int i = 0; i < RESULT_BUSES; i++)
      order[i] = i;
    for (int i = RESULT_BUSES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  function automatic void reserve_results(int x);
    int y;
    y = x + lead;
    case (workload)
      WORKLOAD_FILL: reserve_fill(y);
      WORKLOAD_THROUGHPUT: reserve_throughput(y);
      WORKLOAD_RANDOM, WORKLOAD_STARVE: reserve_random(y);
      default: ;
    endcase
  endfunction

  function automatic void reserve_fill(int y);
    bit remaining;
    remaining = 0;
    for (int i = 0; i < BANKS; i++) begin
      int b;
      int bus;
      b = (y + i) % BANKS;
      if (fill_next[b] >= bank_size(b))
        continue;
      remaining = 1;
      bus = free_bus(y);
      if (bus < 0 || !take_credit(b))
        continue;
      void'(plan_result(y, bus, b >= INTEGER_BANKS, make_tag(b, fill_next[b]), random_data(), 0));
      fill_next[b]++;
    end
    if (!remaining) begin
      workload = workload_after_fill;
    end
  endfunction

  // Eight results a cycle: 7.5 integer in rename order and 0.5 FP alternating between the FP banks
  function automatic void reserve_throughput(int y);
    int order [RESULT_BUSES];
    int integer_results;
    int b;
    shuffle(order);
    integer_results = (y % 2 == 0) ? 8 : 7;
    for (int i = 0; i < integer_results; i++) begin
      b = rename_bank;
      if (!take_credit(b)) begin
        note_stall(y);
        return;
      end
      rename_bank = (rename_bank + 1) % INTEGER_BANKS;
      if (!plan_result(y, order[i], 0, make_tag(b, random_index(b)), random_data(), 0))
        credit[b]++;
    end
    if (integer_results == RESULT_BUSES)
      return;
    b = INTEGER_BANKS + fp_turn;
    if (!take_credit(b)) begin
      note_stall(y);
      return;
    end
    fp_turn = 1 - fp_turn;
    if (!plan_result(y, order[RESULT_BUSES - 1], 1, make_tag(b, random_index(b)), random_data(), 0))
      credit[b]++;
  endfunction

  function automatic int planned_for_bank(int y, int bank);
    int s;
    int count;
    s = plan_slot(y);
    count = 0;
    for (int bus = 0; bus < RESULT_BUSES; bus++)
      if (plan_result_valid[s][bus] && result_bank(plan_result_class[s][bus], plan_result_tag[s][bus]) == bank)
        count++;
    return count;
  endfunction

  // A bank gets at most two results a cycle, as from a scheduler that keeps the rule
  function automatic void reserve_random(int y);
    int count;
    count = random_below(random_results + 1);
    for (int i = 0; i < count; i++) begin
      int bus;
      int b;
      bus = free_bus(y);
      if (bus < 0)
        return;
      if (chance(random_fp_percent))
        b = INTEGER_BANKS + random_below(2);
      else if (hot_bank >= 0 && hot_bank < INTEGER_BANKS && chance(hot_percent))
        b = hot_bank;
      else
        b = random_below(INTEGER_BANKS);
      if (planned_for_bank(y, b) >= 2 || !take_credit(b))
        continue;
      if (!plan_result(y, bus, b >= INTEGER_BANKS, make_tag(b, random_index(b)), random_data(), 0))
        credit[b]++;
    end
  endfunction

  // REQUESTS
  function automatic void add_request(int port, bit [8:0] tag, int probe, bit replay);
    now_rq_valid[port] = 1;
    now_rq_replay[port] = replay;
    now_rq_tag[port] = tag;
    now_rq_probe[port] = probe;
  endfunction

  // A quarter of the reads name a register written in the same cycle, a third a recent one
  function automatic int read_index(int bank, int x);
    int s;
    int roll;
    int index;
    s = x & (PLAN - 1);
    roll = random_below(100);
    if (roll < 25 && plan_cycle[s] == x) begin
      int start;
      start = random_below(RESULT_BUSES);
      for (int i = 0; i < RESULT_BUSES; i++) begin
        int bus;
        bus = (start + i) % RESULT_BUSES;
        if (plan_result_valid[s][bus] && result_bank(plan_result_class[s][bus], plan_result_tag[s][bus]) == bank)
          return tag_index(bank, plan_result_tag[s][bus]);
      end
    end
    if (roll < 60 && recent_count[bank] > 0) begin
      index = tag_index(bank, recent_tag[bank][random_below(recent_count[bank] < 8 ? recent_count[bank] : 8)]);
      if (!(bank < INTEGER_BANKS && index == avoid_index))
        return index;
    end
    return random_index(bank);
  endfunction

  // Ports 0 to 7 name eight different integer banks. Ports 8 and 9 share a register of bank 8, and 10
  // and 11 one of bank 9.
  function automatic void request_throughput(int x);
    int order [RESULT_BUSES];
    bit [8:0] tag;
    shuffle(order);
    for (int p = 0; p < INTEGER_PORTS; p++)
      if (!now_rq_valid[p])
        add_request(p, make_tag(order[p], read_index(order[p], x)), -1, 0);
    for (int pair = 0; pair < 2; pair++) begin
      tag = make_tag(INTEGER_BANKS + pair, read_index(INTEGER_BANKS + pair, x));
      for (int p = INTEGER_PORTS + 2 * pair; p < INTEGER_PORTS + 2 * pair + 2; p++)
        if (!now_rq_valid[p])
          add_request(p, tag, -1, 0);
    end
  endfunction

  function automatic void request_random(int x);
    for (int p = 0; p < READ_PORTS; p++) begin
      int b;
      bit fp;
      if (now_rq_valid[p] || quiet_ports[p] || !chance(request_percent))
        continue;
      fp = (p >= INTEGER_PORTS);
      if (chance(duplicate_percent)) begin
        int first;
        int q;
        first = fp ? INTEGER_PORTS : 0;
        q = first + random_below(fp ? 4 : INTEGER_PORTS);
        if (q != p && now_rq_valid[q] && !now_rq_replay[q]) begin
          add_request(p, now_rq_tag[q], -1, 0);
          continue;
        end
      end
      if (fp)
        b = INTEGER_BANKS + random_below(2);
      else if (hot_bank >= 0 && chance(hot_percent))
        b = hot_bank;
      else
        b = random_below(INTEGER_BANKS);
      add_request(p, make_tag(b, read_index(b, x)), -1, 0);
    end
  endfunction

  // Ports 0 and 1 stream requests to bank 3 every cycle, and port 2 asks another bank-3 register.
  // From fixed_stream_start on they name registers 9'h0C0 and 9'h0C1 only, and port 2 is directed.
  function automatic void request_starve(int x);
    if (fixed_stream_start >= 0) begin
      if (x >= fixed_stream_start)
        for (int p = 0; p < 2; p++)
          if (!now_rq_valid[p])
            add_request(p, make_tag(3, p), -1, 0);
      return;
    end
    for (int p = 0; p < 2; p++)
      if (!now_rq_valid[p]) begin
        add_request(p, make_tag(3, starve_next % 48), -1, 0);
        starve_next++;
      end
    if (!now_rq_valid[2] && x % 5 == 0) begin
      int probe;
      probe = new_probe();
      starve_probes.push_back(probe);
      add_request(2, make_tag(3, 60 + (x / 5) % 3), probe, 0);
    end
  endfunction

  // Ports 0 to 2 ask again for their register of bank 0 in every round after their data
  int rounds_start;

  function automatic void request_rounds(int x);
    if (x <= rounds_start || (x - rounds_start) % REPLAY_DISTANCE != 0)
      return;
    for (int p = 0; p < 3; p++)
      if (!now_rq_valid[p])
        add_request(p, make_tag(0, p), -1, 0);
  endfunction

  function automatic void present_chain(int port, int x, window_e window);
    int phase;
    int probe;
    phase = x % REPLAY_DISTANCE;
    probe = now_rq_probe[port];
    if (window == WINDOW_RESET) begin
      if (probe >= 0)
        probe_state[probe] = PROBE_LOST;
      return;
    end
    if (now_rq_replay[port]) begin
      if (window == WINDOW_READY)
        chain_count[port][phase]++;
      chain_last[port][phase] = x;
    end
    else begin
      if (chain_active[port][phase])
        fail($sformatf("bench: port %0d presents a new request while one of its phase is open", port));
      chain_active[port][phase] = 1;
      chain_first[port][phase] = x;
      chain_last[port][phase] = x;
      chain_count[port][phase] = (window == WINDOW_READY) ? 1 : 0;
      chain_tag[port][phase] = now_rq_tag[port];
      chain_probe[port][phase] = probe;
      chain_exempt[port][phase] = 0;
      if (probe >= 0)
        probe_first_cycle[probe] = x;
    end
    if (request_bank(port, now_rq_tag[port]) < 0)
      chain_exempt[port][phase] = 1;
    if (chain_probe[port][phase] >= 0)
      probe_presentations[chain_probe[port][phase]] = chain_count[port][phase];
  endfunction

  // INPUTS OF ONE CYCLE
  function automatic void build_inputs(int x, window_e window);
    int s;
    int phase;
    s = x & (PLAN - 1);
    phase = x % REPLAY_DISTANCE;
    now_wb_valid = 0;
    now_wb_class = 0;
    now_rq_valid = 0;
    now_rq_replay = 0;
    for (int bus = 0; bus < RESULT_BUSES; bus++) begin
      now_wb_tag[bus] = 0;
      now_wb_data[bus] = 0;
    end
    for (int p = 0; p < READ_PORTS; p++) begin
      now_rq_tag[p] = 0;
      now_rq_probe[p] = -1;
    end

    // planned results
    if (plan_cycle[s] == x)
      for (int bus = 0; bus < RESULT_BUSES; bus++)
        if (plan_result_valid[s][bus]) begin
          now_wb_valid[bus] = 1;
          now_wb_class[bus] = plan_result_class[s][bus];
          now_wb_tag[bus] = plan_result_tag[s][bus];
          now_wb_data[bus] = plan_result_data[s][bus];
        end

    // replays, then planned requests, then the workload's own
    for (int p = 0; p < READ_PORTS; p++)
      if (replay_cycle[p][phase] == x)
        add_request(p, chain_tag[p][phase], chain_probe[p][phase], 1);
    if (plan_cycle[s] == x)
      for (int p = 0; p < READ_PORTS; p++)
        if (plan_request_valid[s][p]) begin
          if (now_rq_valid[p])
            defer_request(x + 1, p, plan_request_tag[s][p], plan_request_probe[s][p]);
          else
            add_request(p, plan_request_tag[s][p], plan_request_probe[s][p], 0);
        end
    if (window == WINDOW_READY || (window == WINDOW_BIST && requests_in_window))
      case (workload)
        WORKLOAD_THROUGHPUT: request_throughput(x);
        WORKLOAD_RANDOM: request_random(x);
        WORKLOAD_STARVE: request_starve(x);
        WORKLOAD_ROUNDS: request_rounds(x);
        default: ;
      endcase

    // slots for cycle x + lead
    if (window == WINDOW_READY && credits_valid)
      reserve_results(x);

    for (int p = 0; p < READ_PORTS; p++)
      if (now_rq_valid[p])
        present_chain(p, x, window);

    // drive the pins for the next edge
    wb_valid = now_wb_valid;
    wb_class = now_wb_class;
    for (int bus = 0; bus < RESULT_BUSES; bus++) begin
      wb_tag[9*bus +: 9] = now_wb_tag[bus];
      wb_data[64*bus +: 64] = now_wb_data[bus];
    end
    rq_valid = now_rq_valid;
    rq_replay = now_rq_replay;
    for (int p = 0; p < READ_PORTS; p++)
      rq_tag[9*p +: 9] = now_rq_tag[p];
    model.present(x, window, now_wb_valid, now_wb_class, now_wb_tag, now_wb_data, now_rq_valid, now_rq_replay, now_rq_tag);

    // bookkeeping
    presented_ready[s] = (window == WINDOW_READY);
    for (int p = 0; p < READ_PORTS; p++)
      presented_tag[s][p] = now_rq_tag[p];
    if (window == WINDOW_RESET)
      return;
    for (int bus = 0; bus < RESULT_BUSES; bus++) begin
      int b;
      if (!now_wb_valid[bus])
        continue;
      b = result_bank(now_wb_class[bus], now_wb_tag[bus]);
      if (b < 0)
        continue;
      recent_tag[b][recent_count[b] % 8] = now_wb_tag[bus];
      recent_count[b]++;
      if (x >= measure_start && x < measure_end)
        measured_results++;
    end
  endfunction

  // Traffic in the first cycle of cr_ready: results to six integer and both FP banks, and requests
  // for the same registers in the same cycle, which must return the new values
  function automatic void first_cycle_traffic(int x);
    int banks [RESULT_BUSES];
    bit [8:0] tag [BANKS];
    bit [63:0] data [BANKS];
    bit written [BANKS];
    int probe;
    banks = '{0, 1, 2, 3, 4, 5, 8, 9};
    ready_hook = 0;
    for (int i = 0; i < RESULT_BUSES; i++) begin
      int b;
      b = banks[i];
      written[b] = 0;
      tag[b] = make_tag(b, random_index(b));
      data[b] = random_data();
      if (plan_result(x, i, b >= INTEGER_BANKS, tag[b], data[b], 1))
        written[b] = 1;
    end
    for (int p = 0; p < READ_PORTS; p++) begin
      int b;
      if (p < INTEGER_PORTS)
        b = p;
      else
        b = (p < INTEGER_PORTS + 2) ? INTEGER_BANKS : INTEGER_BANKS + 1;
      if (b < INTEGER_BANKS && (b > 5 || !written[b])) begin
        void'(plan_request(x, p, make_tag(b, random_index(b))));
        continue;
      end
      if (!written[b])
        continue;
      probe = plan_request(x, p, tag[b]);
      expect_data(probe, data[b], $sformatf("port %0d, request in the first cycle of cr_ready for a result of that cycle", p));
    end
  endfunction

  // New requests of ports 8 and 0 in the first round after the window of the aged chains
  function automatic void new_requests_against_aged(int x);
    int z;
    age_hook = 0;
    quiet_ports = 0;
    z = x;
    while ((z - age_phase_start) % REPLAY_DISTANCE != 0)
      z++;
    age_probes[6] = plan_request(z, INTEGER_PORTS, make_tag(8, 6));
    age_probes[7] = plan_request(z, 0, make_tag(2, 6));
  endfunction

  // Only requests, some of them new, while the window is open
  function automatic void window_requests();
    window_hook = 0;
    workload = WORKLOAD_RANDOM;
    random_results = 0;
    random_fp_percent = 20;
    request_percent = 20;
    hot_bank = -1;
    duplicate_percent = 10;
    requests_in_window = 1;
    quiet_ports = 12'hFC3;
  endfunction

  // WAITING
  // Directed code plans from the last cycle whose inputs are built, which the cycle counter does not
  // tell when a test resumes on an edge of another clock
  task automatic wait_cycles(int count);
    int target;
    target = last_step + count;
    while (last_step < target)
      @(stepped);
  endtask

  task automatic wait_ready();
    while (in_core_reset)
      @(stepped);
  endtask

  task automatic wait_window_open();
    int waited;
    waited = 0;
    while (!bist_window && waited < BIST_START_LATENCY + 10) begin
      @(stepped);
      waited++;
    end
    if (!bist_window)
      fail("the BIST window did not open");
  endtask

  task automatic wait_window_closed();
    while (bist_window)
      @(stepped);
  endtask

  task automatic wait_probe(int probe);
    int waited;
    waited = 0;
    while (probe_state[probe] == PROBE_PENDING && waited < 400) begin
      @(stepped);
      waited++;
    end
    if (probe_state[probe] == PROBE_PENDING)
      fail("bench: a probe request was never answered");
  endtask

  function automatic bit traffic_pending();
    for (int s = 0; s < PLAN; s++)
      if (plan_cycle[s] > cycle) begin
        for (int bus = 0; bus < RESULT_BUSES; bus++)
          if (plan_result_valid[s][bus])
            return 1;
        for (int p = 0; p < READ_PORTS; p++)
          if (plan_request_valid[s][p])
            return 1;
      end
    for (int p = 0; p < READ_PORTS; p++)
      for (int phase = 0; phase < REPLAY_DISTANCE; phase++)
        if (chain_active[p][phase])
          return 1;
    for (int b = 0; b < BANKS; b++)
      if (model.outstanding(b) != 0 || !model.exact[b])
        return 1;
    return 0;
  endfunction

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 20) begin
      @(stepped);
      waited++;
      if (traffic_pending() || bist_window || in_core_reset)
        quiet = 0;
      else
        quiet++;
      if (waited > 4000) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic check_expectations();
    while (expectation_probe.size() > 0) begin
      int probe;
      bit [63:0] value;
      string text;
      probe = expectation_probe.pop_front();
      value = expectation_value.pop_front();
      text = expectation_text.pop_front();
      wait_probe(probe);
      if (probe_state[probe] != PROBE_DATA)
        fail($sformatf("%s: no data", text));
      else if (probe_data[probe] != value)
        fail($sformatf("%s: data %h, expected %h", text, probe_data[probe], value));
    end
  endtask

  // Every credit is back at idle, less those of results that the acceptance rule dropped
  task automatic check_balance(string when);
    for (int b = 0; b < BANKS; b++) begin
      if (credit[b] != bank_depth(b) - model.dropped_results[b])
        fail($sformatf("%s: bank %0d: scheduler holds %0d credits, %0d expected (%0d dropped)", when, b, credit[b],
                       bank_depth(b) - model.dropped_results[b], model.dropped_results[b]));
      if (model.accepted_results[b] != model.returned_credits[b])
        fail($sformatf("%s: bank %0d: %0d results accepted, %0d credits returned", when, b,
                       model.accepted_results[b], model.returned_credits[b]));
    end
    $display("credits balanced %s: accepted %0d, dropped %0d over ten banks", when,
             model.accepted_results.sum(), model.dropped_results.sum());
  endtask

  // AHB-LITE MASTER
  bit ahb_random_attributes;
  int ahb_address_cycle;
  int hreset_edges;

  always @(posedge hclk)
    hreset_edges <= hresetn ? 0 : hreset_edges + 1;

  always @(negedge hclk)
    if (!hresetn && hreset_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("HREADYOUT low or HRESP ERROR while hresetn is low");

  function automatic bit core_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDRESS_ERR_FLAGS || (word >= ADDRESS_CNT_CONFLICT && word <= ADDRESS_CNT_COPY);
  endfunction

  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
  endtask

  task automatic ahb_address_phase(input bit write, input logic [11:0] address, input logic [1:0] transfer);
    hsel = 1'b1;
    haddr = address;
    htrans = transfer;
    hwrite = write;
    if (ahb_random_attributes) begin
      hsize = 3'($urandom);
      hburst = 3'($urandom);
      hprot = 4'($urandom);
    end
    ahb_address_cycle = cycle;
  endtask

  task automatic ahb_data_phase(input bit write, input logic [31:0] write_data, output logic [31:0] read_data,
                                output bit error, output int waits);
    bit last_resp;
    ahb_idle();
    if (write)
      hwdata = write_data;
    waits = 0;
    last_resp = 0;
    while (!hreadyout) begin
      last_resp = hresp;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail("AHB transfer never completed");
        break;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    error = hresp;
    if (error && (waits == 0 || !last_resp))
      fail("ERROR response without its first cycle (HRESP high, HREADYOUT low)");
    if (!error && last_resp)
      fail("HRESP high in a wait state of an OKAY transfer");
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(negedge hclk);
    ahb_address_phase(write, address, 2'b10);
    @(negedge hclk);
    ahb_data_phase(write, write_data, read_data, error, waits);
  endtask

  // An OKAY access, with the wait states the register's domain allows. A write to a counter
  // answers at once.
  task automatic ahb_okay(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    bit error;
    int waits;
    bit handshake;
    ahb_transfer(write, address, write_data, read_data, error, waits);
    handshake = core_register(address) && !(write && {address[11:2], 2'b00} != ADDRESS_ERR_FLAGS);
    if (error)
      fail($sformatf("AHB %s of 0x%03h: ERROR, OKAY expected", write ? "write" : "read", address));
    if (handshake && (waits < 1 || waits > AHB_CORE_WAIT_LIMIT))
      fail($sformatf("AHB access to core-domain register 0x%03h took %0d wait states, 1 to %0d expected", address, waits,
                     AHB_CORE_WAIT_LIMIT));
    if (!handshake && waits != 0)
      fail($sformatf("AHB %s of 0x%03h took %0d wait states, none expected", write ? "write" : "read", address, waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_okay(0, address, 32'd0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_okay(1, address, data, unused);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("AHB read of %s (0x%03h): 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(write, address, write_data, unused, error, waits);
    if (!error)
      fail($sformatf("AHB %s of 0x%03h during core reset: OKAY, ERROR expected", write ? "write" : "read", address));
  endtask

  task automatic compare_counters(string when);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(12'(counter_address(i)), data);
      if (data != model.counter[i])
        fail($sformatf("%s: %s reads %0d, the model counts %0d", when, counter_name(i), data, model.counter[i]));
    end
    ahb_read(ADDRESS_ERR_FLAGS, data);
    if (data != {29'd0, model.flags})
      fail($sformatf("%s: ERR_FLAGS reads 0x%0h, the model gives 0x%0h", when, data, model.flags));
    $display("counters %s: conflict %0d, retry %0d, drop %0d, malformed %0d, copy %0d, flags 0x%0h", when,
             model.counter[COUNT_CONFLICT], model.counter[COUNT_RETRY], model.counter[COUNT_DROP],
             model.counter[COUNT_MALFORMED], model.counter[COUNT_COPY], model.flags);
  endtask

  // A read under traffic lies between the counts before the address phase and after the data phase
  task automatic check_counter_live(int index);
    logic [31:0] data;
    int unsigned low;
    int unsigned high;
    int start;
    @(negedge hclk);
    start = cycle;
    low = model.counter_at(index, start - 3);
    ahb_read(12'(counter_address(index)), data);
    high = model.counter[index];
    if (data < low || data > high)
      fail($sformatf("%s read under traffic: %0d, outside %0d to %0d", counter_name(index), data, low, high));
  endtask

  task automatic wait_status(int bit_index, bit level, int limit_ns, output logic [31:0] status);
    int waited;
    waited = 0;
    forever begin
      ahb_read(ADDRESS_STATUS, status);
      if (status[bit_index] == level)
        return;
      waited += 40;
      if (waited > limit_ns) begin
        fail($sformatf("STATUS bit %0d did not reach %0b (STATUS 0x%0h)", bit_index, level, status));
        return;
      end
      #40.0;
    end
  endtask

  function automatic void note_bist_start();
    bist_start_expected = 1;
    bist_start_issue_cycle = cycle;
    if (bist_window)
      start_waiting = 1;
  endfunction

  // A BIST_CTRL start with a STATUS read in its data phase, which must already show busy
  task automatic ahb_start_bist();
    logic [31:0] status;
    bit error;
    int waits;
    @(negedge hclk);
    start_write_cycle = cycle;
    ahb_address_phase(1, ADDRESS_BIST_CTRL, 2'b10);
    @(negedge hclk);
    hwdata = 32'd1;
    if (!hreadyout || hresp)
      fail("BIST_CTRL start: a wait state or ERROR");
    ahb_address_phase(0, ADDRESS_STATUS, 2'b10);
    @(negedge hclk);
    ahb_data_phase(0, 0, status, error, waits);
    note_bist_start();
    if (error || waits != 0)
      fail("STATUS read in the data phase of a start: a wait state or ERROR");
    if (status[3:1] != 3'b001)
      fail($sformatf("STATUS read in the data phase of a BIST start: 0x%0h, busy without done or pass expected", status));
  endtask

  task automatic ahb_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    repeat (cycles) @(negedge hclk);
  endtask

  // Back-to-back STATUS reads, one an hclk cycle, each with the time of the edge that takes its address
  bit poll_flag [$];
  realtime poll_address_time [$];

  task automatic poll_status(int reads);
    poll_flag.delete();
    poll_address_time.delete();
    @(negedge hclk);
    ahb_address_phase(0, ADDRESS_STATUS, 2'b10);
    poll_address_time.push_back($realtime + HCLK_HALF_PERIOD);
    for (int i = 0; i < reads; i++) begin
      @(negedge hclk);
      if (!hreadyout || hresp)
        fail("STATUS read with a wait state or ERROR");
      poll_flag.push_back(hrdata[STATUS_CORE_IN_RESET]);
      if (i < reads - 1) begin
        ahb_address_phase(0, ADDRESS_STATUS, 2'b10);
        poll_address_time.push_back($realtime + HCLK_HALF_PERIOD);
      end
      else
        ahb_idle();
    end
  endtask

  // STATUS bit 0 around a core reset in mid-traffic. The flag is set from F0+2 and seen within 3 hclk
  // cycles. The core clears it only after it has left reset (E0+2) and after the AHB side's link down
  // has crossed a synchronizer of two core edges, and the clear crosses back in two hclk edges, so
  // the AHB side sees it in at least three successive cycles. It is seen clear within 6 hclk cycles
  // of cr_ready rising, and not again.
  task automatic status_around_core_reset(int low_cycles);
    realtime set_time;
    realtime left_time;
    realtime ready_time;
    int runs;
    int longest;
    int length;
    bit first_due_seen;
    fork
      poll_status(STATUS_POLL_READS);
      begin
        repeat (6) @(negedge hclk);
        core_reset_pulse(low_cycles);
        wait_ready();
      end
    join
    set_time = edge_time[(reset_assert_cycle + 3) % EDGE_HISTORY];
    left_time = edge_time[(reset_release_cycle + 3) % EDGE_HISTORY];
    ready_time = edge_time[(reset_release_cycle + 1 + READY_DELAY) % EDGE_HISTORY];
    if (poll_address_time[poll_address_time.size() - 1] < ready_time + FLAG_CLEAR_HCLK_CYCLES * 2.0 * HCLK_HALF_PERIOD)
      fail("bench: the STATUS reads ended before the flag's clear bound");
    runs = 0;
    longest = 0;
    length = 0;
    first_due_seen = 0;
    foreach (poll_flag[i]) begin
      realtime at;
      bit flag;
      at = poll_address_time[i];
      flag = poll_flag[i];
      if (flag && at < set_time)
        fail($sformatf("STATUS bit 0 set %.3f ns before edge F0+2 of a %0d-cycle core reset", set_time - at, low_cycles + 1));
      if (at >= set_time + FLAG_SET_HCLK_CYCLES * 2.0 * HCLK_HALF_PERIOD && !first_due_seen) begin
        first_due_seen = 1;
        if (!flag)
          fail($sformatf("STATUS bit 0 not set %0d hclk cycles after edge F0+2 of a %0d-cycle core reset",
                         FLAG_SET_HCLK_CYCLES, low_cycles + 1));
      end
      if (!flag && at >= set_time + FLAG_SET_HCLK_CYCLES * 2.0 * HCLK_HALF_PERIOD && at <= left_time)
        fail($sformatf("STATUS bit 0 clear before the core left a %0d-cycle reset", low_cycles + 1));
      if (flag && at >= ready_time + FLAG_CLEAR_HCLK_CYCLES * 2.0 * HCLK_HALF_PERIOD)
        fail($sformatf("STATUS bit 0 still set %0d hclk cycles after cr_ready rose", FLAG_CLEAR_HCLK_CYCLES));
      if (flag) begin
        if (i == 0 || !poll_flag[i - 1])
          runs++;
        length++;
        if (length > longest)
          longest = length;
      end
      else
        length = 0;
    end
    if (runs != 1)
      fail($sformatf("STATUS bit 0 seen set %0d times around one %0d-cycle core reset", runs, low_cycles + 1));
    if (longest < FLAG_LEAST_READS)
      fail($sformatf("STATUS bit 0 seen set in %0d successive reads around a %0d-cycle core reset, at least %0d expected",
                     longest, low_cycles + 1, FLAG_LEAST_READS));
    $display("core reset of %0d cycles: STATUS bit 0 set in %0d successive reads", low_cycles + 1, longest);
  endtask

  // TAP MASTER
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_quiet_step(input bit tms_value);
    bit out;
    tap_step(tms_value, 0, out);
    if (out !== 1'b0)
      fail("tdo not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_goto_idle();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_quiet_step(1);
    tap_quiet_step(1);
    tap_quiet_step(0);
    tap_quiet_step(0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_quiet_step(1);
    tap_quiet_step(0);
  endtask

  task automatic tap_shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    bit out;
    data_out = 0;
    tap_quiet_step(1);
    tap_quiet_step(0);
    tap_quiet_step(0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_quiet_step(1);
    tap_quiet_step(0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured != INSTRUCTION_CAPTURE)
      fail($sformatf("TAP Capture-IR shifted out %b, %b expected", captured, INSTRUCTION_CAPTURE));
  endtask

  task automatic tap_expect_idcode(string when);
    logic [31:0] data;
    tap_shift_dr(32'd0, 32, data);
    if (data != IDCODE_VALUE)
      fail($sformatf("TAP IDCODE %s: 0x%08h", when, data));
  endtask

  task automatic tap_bist_status(output logic [11:0] status);
    logic [31:0] data;
    tap_shift_dr(32'd0, BIST_REGISTER_LENGTH, data);
    status = data[11:0];
  endtask

  task automatic tap_start_bist();
    logic [31:0] unused;
    tap_shift_dr(32'd1, BIST_REGISTER_LENGTH, unused);
  endtask

  // RESET PULSES
  task automatic core_reset_pulse(int cycles);
    core_reset_request = 1;
    wait_cycles(1);
    wait_cycles(cycles);
    core_release_request = 1;
    wait_cycles(1);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    in_core_reset = 1;
    reset_assert_cycle = 0;
    ahb_idle();
    hwdata = 32'd0;
    #(25.0);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(4);
    core_release_request = 1;
    wait_ready();
  endtask

  task automatic start_fill(workload_e next);
    for (int b = 0; b < BANKS; b++)
      fill_next[b] = 0;
    workload_after_fill = next;
    workload = WORKLOAD_FILL;
  endtask

  task automatic wait_fill();
    while (workload == WORKLOAD_FILL)
      @(stepped);
    wait_cycles(lead + 4);
  endtask

  task automatic quiet_random();
    random_results = 3;
    random_fp_percent = 20;
    request_percent = 30;
    hot_bank = -1;
    hot_percent = 0;
    duplicate_percent = 10;
  endtask

  task automatic report_coverage();
    $display("model: %s", model.summary());
    $display("scheduler: stalls %0d, deferred requests %0d, most presentations %0d integer %0d FP over %0d/%0d bounded requests",
             stalls, deferred_requests, max_presentations[0], max_presentations[1], bounded_chains[0], bounded_chains[1]);
  endtask

  // Directed result in lead cycles, with a credit, on the given bus
  task automatic directed_result(int y, int bus, int bank, int index, bit [63:0] data);
    if (bus < 0)
      bus = free_bus(y);
    if (bus < 0 || !plan_result(y, bus, bank >= INTEGER_BANKS, make_tag(bank, index), data, 1))
      fail($sformatf("bench: no credit or bus for a directed result to bank %0d in cycle %0d", bank, y));
  endtask

  task automatic read_expect(int y, int port, int bank, int index, bit [63:0] data, string text);
    int probe;
    probe = plan_request(y, port, make_tag(bank, index));
    expect_data(probe, data, text);
  endtask

  // THROUGHPUT
  task automatic test_throughput();
    int probe;
    int latency;
    real results_per_cycle;
    real reads_per_cycle;
    int write_to_read;
    power_up();

    // latency of a lone request
    wait_cycles(2);
    probe = plan_request(last_step + 2, 0, make_tag(0, 0));
    wait_probe(probe);
    latency = probe_answer_cycle[probe] - probe_first_cycle[probe];

    start_fill(WORKLOAD_THROUGHPUT);
    wait_fill();
    measure_start = cycle + 100;
    measure_end = measure_start + MEASURED_CYCLES;
    while (cycle < measure_end + ANSWER_DELAY + 2)
      wait_cycles(1);
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the throughput workload");
    compare_counters("after the throughput workload");
    if (stalls_in_window != 0)
      fail($sformatf("the scheduler stalled %0d times on credits in the measured cycles", stalls_in_window));
    if (model.drop_bank_cycles != 0)
      fail("results were dropped in the throughput workload");
    if (model.same_cycle_reads[0] == 0 || model.same_cycle_reads[1] == 0)
      fail("the workload read no register in the cycle of its result");
    report_coverage();
    results_per_cycle = real'(measured_results) / MEASURED_CYCLES;
    reads_per_cycle = real'(measured_reads) / MEASURED_CYCLES;
    write_to_read = model.write_to_read_min[0] > model.write_to_read_min[1] ? model.write_to_read_min[0] : model.write_to_read_min[1];
    $display("FIGURE results_per_cycle %.3f", results_per_cycle);
    $display("FIGURE reads_per_cycle %.3f", reads_per_cycle);
    $display("FIGURE read_latency_cycles %0d", latency);
    $display("FIGURE write_to_read_cycles %0d", write_to_read);
  endtask

  task automatic test_lead9();
    power_up();
    lead = 9;
    measure_start = cycle + 50;
    measure_end = measure_start + 1500;
    workload = WORKLOAD_THROUGHPUT;
    while (cycle < measure_end)
      wait_cycles(1);
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the 9-cycle-lead workload");
    compare_counters("after the 9-cycle-lead workload");
    if (model.drop_bank_cycles != 0)
      fail("results were dropped with a 9-cycle lead");
    for (int b = 0; b < BANKS; b++)
      if (model.peak_occupancy[b] > bank_depth(b))
        fail($sformatf("bank %0d held %0d entries", b, model.peak_occupancy[b]));
    $display("lead 9: %.3f results a cycle, %0d stalls on credits, deepest integer queue %0d", real'(measured_results) / 1500.0,
             stalls, model.peak_occupancy[0]);
    report_coverage();
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    int y;
    int probes [READ_PORTS];
    int presentations;
    power_up();
    start_fill(WORKLOAD_NONE);
    wait_fill();
    wait_idle();

    // eight ports, one register: one read, seven copies
    y = last_step + 2;
    for (int p = 0; p < INTEGER_PORTS; p++)
      read_expect(y, p, 1, 7, model.value[1 * 64 + 7], "duplicate integer request");
    for (int p = INTEGER_PORTS; p < READ_PORTS; p++)
      read_expect(y, p, 9, 100, model.value[FP_REGISTER_BASE + 128 + 100], "duplicate FP request");
    check_expectations();
    wait_idle();
    compare_counters("after duplicate requests");

    // two registers of one bank: ports 0 to 3 win, 4 to 7 retry and then beat a new request of port 0
    y = last_step + 2;
    for (int p = 0; p < INTEGER_PORTS; p++)
      probes[p] = plan_request(y, p, make_tag(2, p < 4 ? 1 : 2));
    probes[8] = plan_request(y + REPLAY_DISTANCE, 0, make_tag(2, 3));
    for (int p = 0; p < INTEGER_PORTS; p++)
      wait_probe(probes[p]);
    wait_probe(probes[8]);
    for (int p = 0; p < INTEGER_PORTS; p++)
      if (probe_presentations[probes[p]] != (p < 4 ? 1 : 2))
        fail($sformatf("conflict of two registers: port %0d answered at presentation %0d", p, probe_presentations[probes[p]]));
    if (probe_presentations[probes[8]] != 2)
      fail("a new request beat the replays of its bank");

    // four FP ports, four registers of bank 8: the last gets data at its fourth presentation
    y = last_step + 2;
    for (int p = INTEGER_PORTS; p < READ_PORTS; p++)
      probes[p] = plan_request(y, p, make_tag(8, 10 + p));
    for (int p = INTEGER_PORTS; p < READ_PORTS; p++) begin
      wait_probe(probes[p]);
      presentations = probe_presentations[probes[p]];
      if (presentations != p - INTEGER_PORTS + 1)
        fail($sformatf("FP conflict: port %0d answered at presentation %0d, %0d expected", p, presentations, p - 7));
    end

    // eight ports, eight registers of one bank: the last gets data at its eighth presentation
    y = last_step + 2;
    for (int p = 0; p < INTEGER_PORTS; p++)
      probes[p] = plan_request(y, p, make_tag(5, 20 + p));
    for (int p = 0; p < INTEGER_PORTS; p++) begin
      wait_probe(probes[p]);
      if (probe_presentations[probes[p]] != p + 1)
        fail($sformatf("integer conflict: port %0d answered at presentation %0d, %0d expected", p,
                       probe_presentations[probes[p]], p + 1));
    end
    wait_idle();
    compare_counters("after directed conflicts");

    // phase-locked starvation: ports 0 and 1 stream bank 3, port 2 asks another bank-3 register
    random_results = 2;
    random_fp_percent = 10;
    hot_bank = -1;
    workload = WORKLOAD_STARVE;
    wait_cycles(400);
    workload = WORKLOAD_NONE;
    wait_idle();
    presentations = 0;
    foreach (starve_probes[i]) begin
      if (probe_state[starve_probes[i]] != PROBE_DATA)
        fail("starvation case: port 2 got no data");
      if (probe_presentations[starve_probes[i]] > presentations)
        presentations = probe_presentations[starve_probes[i]];
    end
    if (starve_probes.size() < 60)
      fail("starvation case: too few requests of port 2");
    $display("starvation case: %0d requests of port 2, answered by presentation %0d at the latest", starve_probes.size(),
             presentations);
    if (presentations > INTEGER_PRESENTATION_BOUND)
      fail("starvation case: retry bound exceeded");

    // the same with fixed registers: port 2 is retried in t0+5 and t0+11 and served in t0+17
    begin
      int t0;
      int probe;
      t0 = last_step + 2;
      fixed_stream_start = t0;
      workload = WORKLOAD_STARVE;
      probe = plan_request(t0, 2, make_tag(3, 2));
      expect_data(probe, model.value[3 * 64 + 2], "port 2 against two streams of fixed registers");
      check_expectations();
      if (probe_answer_cycle[probe] != t0 + 17 || probe_presentations[probe] != 3)
        fail($sformatf("port 2 against two streams of fixed registers: data in cycle %0d at presentation %0d, cycle %0d and 3 expected",
                       probe_answer_cycle[probe], probe_presentations[probe], t0 + 17));
      workload = WORKLOAD_NONE;
      fixed_stream_start = -1;
      wait_idle();
    end

    // heavy random conflicts with counter reads under traffic
    random_results = 5;
    random_fp_percent = 15;
    request_percent = 80;
    hot_bank = 4;
    hot_percent = 60;
    duplicate_percent = 25;
    workload = WORKLOAD_RANDOM;
    for (int i = 0; i < 12; i++) begin
      check_counter_live(i % COUNTERS);
      wait_cycles(60);
    end
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the conflict workload");
    compare_counters("after the conflict workload");
    if (max_presentations[0] < 4 || max_presentations[1] < 3)
      fail("the conflict workload never came near the retry bound");
    report_coverage();
  endtask

  // HAZARDS
  task automatic test_hazards();
    int y;
    int bank;
    int index;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] second_value;
    int drain_edge_before [2];
    int port;
    power_up();
    start_fill(WORKLOAD_NONE);
    wait_fill();
    wait_idle();

    // result in r, requests in r-1, r and r+1, both classes
    for (int k = 0; k < 2; k++) begin
      wait_idle();
      bank = k ? 9 : 2;
      index = k ? 17 : 10;
      old_value = model.value[k ? FP_REGISTER_BASE + 128 + 17 : 2 * 64 + 10];
      new_value = random_data();
      y = last_step + lead;
      directed_result(y, 3, bank, index, new_value);
      port = k ? INTEGER_PORTS : 0;
      read_expect(y - 1, port, bank, index, old_value, "request in r-1");
      read_expect(y, port + 1, bank, index, new_value, "request in r");
      read_expect(y + 1, port + 2, bank, index, new_value, "request in r+1");
      check_expectations();
    end

    // a register written twice while the first value is queued behind a backlog
    for (int k = 0; k < 2; k++) begin
      wait_idle();
      bank = k ? 8 : 5;
      index = k ? 99 : 33;
      old_value = model.value[k ? FP_REGISTER_BASE + 99 : 5 * 64 + 33];
      new_value = random_data();
      second_value = random_data();
      y = last_step + lead;
      for (int c = 0; c < (k ? 1 : 6); c++) begin
        directed_result(y + c, 0, bank, k ? 40 + c : c, random_data());
        directed_result(y + c, 1, bank, k ? 50 + c : 10 + c, random_data());
      end
      y = y + (k ? 1 : 6);
      directed_result(y, 2, bank, index, new_value);
      directed_result(y + 1, 2, bank, index, second_value);
      port = k ? INTEGER_PORTS : 0;
      read_expect(y - 1, port, bank, index, old_value, "request before the first write");
      read_expect(y, port, bank, index, new_value, "request with the first write");
      for (int c = 1; c < 16; c++)
        read_expect(y + c, port, bank, index, second_value, "request after the second write");
      check_expectations();
      if (model.queued_reuse_reads[k] == 0)
        fail("no read met a register queued twice");
    end

    // a register written twice with six entries between, in every integer bank
    // Pairs fill the queue from empty, and the register is entry 8 and entry 15, so in three reads the
    // first value sits at place 1, at place 0 or in the drained entry while the second sits at place 8,
    // 7 or 6. The two values are complements, so a read that merges them shows.
    for (int half = 0; half < 2; half++) begin
      int reused [INTEGER_BANKS];
      bit [63:0] first_value [INTEGER_BANKS];
      wait_idle();
      y = last_step + lead;
      for (int i = 0; i < 4; i++) begin
        bank = 4 * half + i;
        reused[bank] = random_index(bank);
        first_value[bank] = random_data();
        for (int e = 0; e < 16; e++) begin
          if (e == 8)
            directed_result(y + e / 2, 2 * i + e % 2, bank, reused[bank], first_value[bank]);
          else if (e == 15)
            directed_result(y + e / 2, 2 * i + e % 2, bank, reused[bank], ~first_value[bank]);
          else
            directed_result(y + e / 2, 2 * i + e % 2, bank, (reused[bank] + 1 + e) % 64, random_data());
        end
        for (int t = y + 4; t < y + 16; t++)
          read_expect(t, bank, bank, reused[bank], t < y + 7 ? first_value[bank] : ~first_value[bank],
                      t < y + 7 ? "request after the first of two writes far apart in the queue"
                                : "request after the second of two writes far apart in the queue");
      end
      check_expectations();
    end
    for (int b = 0; b < INTEGER_BANKS; b++)
      if (model.far_reuse_reads[b] == 0)
        fail($sformatf("bank %0d: no read met a register queued twice with its writes six places apart", b));

    // two results for one register in one cycle: the higher bus wins
    for (int k = 0; k < 2; k++) begin
      wait_idle();
      bank = k ? 9 : 6;
      index = k ? 5 : 44;
      new_value = random_data();
      second_value = random_data();
      y = last_step + lead;
      directed_result(y, 1, bank, index, new_value);
      directed_result(y, 6, bank, index, second_value);
      port = k ? INTEGER_PORTS + 1 : 3;
      for (int c = 0; c < 12; c++)
        read_expect(y + c, port, bank, index, second_value, "two results in one cycle");
      check_expectations();
    end

    // reads around the drain of an entry into an empty queue, then behind a backlog
    drain_edge_before = model.drain_edge_reads;
    for (int k = 0; k < 2; k++) begin
      bank = k ? 8 : 7;
      index = k ? 70 : 50;
      new_value = random_data();
      y = last_step + lead;
      directed_result(y, 4, bank, index, new_value);
      port = k ? INTEGER_PORTS + 2 : 5;
      for (int c = 0; c < 10; c++)
        read_expect(y + c, port, bank, index, new_value, "request around the drain");
      check_expectations();
      wait_idle();
    end
    if (model.drain_edge_reads[0] == drain_edge_before[0] || model.drain_edge_reads[1] == drain_edge_before[1])
      fail("no read was sampled on the edge of its entry's drain");

    // more than two results for one bank in one cycle: the two lowest buses are taken
    for (int k = 0; k < 2; k++) begin
      int buses [4];
      bit [63:0] values [4];
      bit [63:0] olds [4];
      wait_idle();
      buses = '{0, 2, 3, 7};
      bank = k ? 9 : 4;
      y = last_step + lead;
      for (int i = 0; i < (k ? 3 : 4); i++) begin
        index = 8 + i;
        olds[i] = model.value[k ? FP_REGISTER_BASE + 128 + index : bank * 64 + index];
        values[i] = random_data();
        directed_result(y, buses[i], bank, index, values[i]);
      end
      port = k ? INTEGER_PORTS + 3 : 6;
      for (int i = 0; i < (k ? 3 : 4); i++)
        read_expect(y + 1 + i, port, bank, 8 + i, i < 2 ? values[i] : olds[i],
                    i < 2 ? "accepted result of a crowded cycle" : "dropped result of a crowded cycle");
      check_expectations();
    end
    wait_idle();
    if (model.counter[COUNT_DROP] != 2)
      fail("the crowded cycles did not count one drop each");
    compare_counters("after the directed hazards");

    // mixed traffic
    quiet_random();
    random_results = 6;
    request_percent = 50;
    workload = WORKLOAD_RANDOM;
    wait_cycles(600);
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the hazard runs");
    compare_counters("after the hazard runs");
    if (model.previous_cycle_reads[0] == 0 || model.previous_cycle_reads[1] == 0)
      fail("no request read the old value in the cycle before a result");
    report_coverage();
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [11:0] tap_status;
    bit [63:0] kept_value;
    bit kept_known;
    power_up();
    tap_goto_idle();
    tap_instruction(INSTRUCTION_BIST);
    start_fill(WORKLOAD_RANDOM);
    quiet_random();
    random_results = 6;
    request_percent = 50;
    wait_fill();
    wait_cycles(200);

    // core reset alone, in mid-traffic, while a counter read waits for the core side
    ready_hook = 1;
    @(negedge hclk);
    ahb_address_phase(0, ADDRESS_CNT_CONFLICT, 2'b10);
    core_reset_request = 1;
    @(negedge hclk);
    begin
      bit error;
      int waits;
      ahb_data_phase(0, 0, data, error, waits);
      if (!error && data > model.counter_at(COUNT_CONFLICT, reset_assert_cycle - 1))
        fail($sformatf("counter read as the core entered reset: %0d, more than the count before the reset", data));
    end
    wait_cycles(4);
    repeat (4) @(negedge hclk);
    ahb_expect(ADDRESS_STATUS, 32'h1, "STATUS during core reset");
    ahb_expect_error(0, ADDRESS_CNT_RETRY, 0);
    ahb_expect_error(1, ADDRESS_ERR_FLAGS, 32'h7);
    ahb_expect_error(0, ADDRESS_ERR_FLAGS, 0);
    ahb_expect_error(1, ADDRESS_BIST_CTRL, 32'h1);
    ahb_expect_error(1, ADDRESS_BIST_CTRL, 32'h0);
    ahb_expect_error(1, ADDRESS_CNT_DROP, 32'h5);
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL during core reset");

    // a TAP start during the core reset starts nothing
    tap_start_bist();
    tap_bist_status(tap_status);
    if (tap_status != 12'd0)
      fail($sformatf("TAP BIST status after a start during core reset: %b", tap_status));
    core_release_request = 1;

    // a result and a request in E0+7, the last cycle before cr_ready, are ignored
    kept_value = model.value[7 * 64 + 40];
    kept_known = model.known[7 * 64 + 40];
    wait_cycles(1);
    while (last_step < reset_release_cycle + READY_DELAY - 1)
      wait_cycles(1);
    void'(plan_result(last_step + 1, 2, 0, make_tag(7, 40), ~kept_value, 0));
    void'(plan_request(last_step + 1, 7, make_tag(7, 40)));
    wait_ready();
    if (kept_known)
      read_expect(last_step + 2, 6, 7, 40, kept_value, "register after a result presented while cr_ready was low");
    check_expectations();
    repeat (8) @(negedge hclk);
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after core reset");
    wait_cycles(300);
    if (windows_seen != 0)
      fail("a BIST run started after the core reset");

    // AHB reset alone, in mid-traffic, with a transfer in the first cycle after it
    void'(plan_result(last_step + lead, free_bus(last_step + lead), 1, 9'h1A0, random_data(), 0));
    wait_cycles(lead + 10);
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h2, "ERR_FLAGS after a malformed result");
    ahb_reset_pulse(5);
    hresetn = 1'b1;
    ahb_address_phase(0, ADDRESS_ID, 2'b10);
    @(negedge hclk);
    begin
      bit error;
      int waits;
      ahb_data_phase(0, 0, data, error, waits);
      if (error || data != ID_VALUE || waits != 0)
        fail($sformatf("AHB read in the first cycle after hresetn: 0x%08h, error %0b, %0d wait states", data, error, waits));
    end
    ahb_reset_pulse(3);
    hresetn = 1'b1;
    ahb_address_phase(1, ADDRESS_ERR_FLAGS, 2'b10);
    @(negedge hclk);
    begin
      bit error;
      int waits;
      ahb_data_phase(1, 32'h2, data, error, waits);
      if (error)
        fail("AHB write in the first cycle after hresetn: ERROR");
    end
    model.flags = 0;
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h0, "ERR_FLAGS cleared by a write in the first cycle after hresetn");
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after AHB reset");
    wait_cycles(100);

    // STATUS bit 0 around core resets of the least length and of 12 cycles
    status_around_core_reset(1);
    wait_cycles(60);
    status_around_core_reset(11);
    wait_cycles(60);

    // TAP reset alone, in the middle of a scan, then IDCODE from the first tck edge after it
    begin
      bit unused;
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      for (int i = 0; i < 10; i++)
        tap_step(0, 1, unused);
      #(5.0);
      trst_n = 1'b0;
      #(30.0);
      @(negedge tck);
      trst_n = 1'b1;
      tms = 1'b0;
      @(posedge tck);
    end
    tap_expect_idcode("from the first tck edge after trst_n");

    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the resets");
    compare_counters("after the resets");
    if (model.checked_values == 0)
      fail("no value was checked");
    report_coverage();
  endtask

  // AHB AND TAP
  task automatic test_ahb_tap();
    logic [31:0] data;
    logic [11:0] tap_status;
    power_up();
    ahb_random_attributes = 1;

    // reset values
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID");
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS");
    ahb_expect(ADDRESS_BIST_CTRL, 32'h0, "BIST_CTRL");
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL");
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h0, "ERR_FLAGS");
    for (int i = 0; i < COUNTERS; i++)
      ahb_expect(12'(counter_address(i)), 32'h0, counter_name(i));
    ahb_expect(12'h014, 32'h0, "unused address 0x014");
    ahb_expect(12'h034, 32'h0, "unused address 0x034");
    ahb_expect(12'hFFC, 32'h0, "unused address 0xFFC");
    ahb_expect(12'h001, ID_VALUE, "ID at an unaligned address");

    // writes to read-only and unused addresses are ignored
    ahb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_BIST_FAIL, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_CNT_COPY, 32'h1234_5678);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
    ahb_expect(ADDRESS_CNT_COPY, 32'h0, "CNT_COPY after a write");
    ahb_expect(12'h018, 32'h0, "unused address after a write");

    // IDLE and BUSY transfers
    for (int i = 0; i < 2; i++) begin
      @(negedge hclk);
      ahb_address_phase(0, ADDRESS_ERR_FLAGS, i ? 2'b01 : 2'b00);
      @(negedge hclk);
      ahb_idle();
      if (!hreadyout || hresp)
        fail($sformatf("%s transfer: a wait state or ERROR", i ? "BUSY" : "IDLE"));
    end

    // the three error flags, and write 1 to clear
    start_fill(WORKLOAD_RANDOM);
    quiet_random();
    wait_fill();
    begin
      int y;
      y = last_step + lead;
      for (int i = 0; i < 3; i++)
        directed_result(y, i, 1, 40 + i, random_data());
      void'(plan_result(y, 5, 1, 9'h105, random_data(), 0));
      void'(plan_request(y, INTEGER_PORTS, 9'h105));
    end
    wait_cycles(lead + 12);
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h7, "ERR_FLAGS after a drop and two malformed tags");
    ahb_write(ADDRESS_ERR_FLAGS, 32'h2);
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h5, "ERR_FLAGS after clearing bit 1");
    ahb_write(ADDRESS_ERR_FLAGS, 32'hFFFF_FFF8);
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h5, "ERR_FLAGS after writing unused bits");
    ahb_write(ADDRESS_ERR_FLAGS, 32'h5);
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h0, "ERR_FLAGS after clearing");
    model.flags = 0;

    // counter snapshots under conflict traffic
    random_results = 5;
    request_percent = 70;
    hot_bank = 6;
    hot_percent = 60;
    for (int i = 0; i < 10; i++)
      check_counter_live(i % COUNTERS);

    // AHB reset during a pending counter read, and a read in the first cycle after it
    @(negedge hclk);
    ahb_address_phase(0, ADDRESS_CNT_RETRY, 2'b10);
    @(negedge hclk);
    ahb_idle();
    if (hreadyout)
      fail("a counter read had no wait state");
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    workload = WORKLOAD_NONE;
    hresetn = 1'b1;
    ahb_address_phase(0, ADDRESS_CNT_CONFLICT, 2'b10);
    @(negedge hclk);
    begin
      bit error;
      int waits;
      int unsigned low;
      low = model.counter_at(COUNT_CONFLICT, ahb_address_cycle - 1);
      ahb_data_phase(0, 0, data, error, waits);
      if (error || data < low || data > model.counter[COUNT_CONFLICT])
        fail($sformatf("counter read in the first cycle after an AHB reset: %0d, error %0b", data, error));
    end
    wait_idle();
    compare_counters("after the AHB reset");

    // TAP: instruction capture, IDCODE, BYPASS
    tap_goto_idle();
    tap_expect_idcode("after Test-Logic-Reset");
    tap_instruction(INSTRUCTION_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_instruction(INSTRUCTION_BYPASS);
    begin
      logic [31:0] pattern;
      pattern = 32'hC5A3_96E1;
      tap_shift_dr(pattern, 32, data);
      if (data != {pattern[30:0], 1'b0})
        fail($sformatf("BYPASS shifted out 0x%08h", data));
    end
    tap_instruction(4'b0101);
    tap_shift_dr(32'h0000_00FF, 8, data);
    if (data[7:0] != 8'hFE)
      fail($sformatf("an unused instruction does not act as BYPASS: 0x%02h", data[7:0]));

    // BIST from the TAP under traffic, and an AHB start made during it, which waits for the next run
    quiet_random();
    workload = WORKLOAD_RANDOM;
    tap_instruction(INSTRUCTION_BIST);
    tap_bist_status(tap_status);
    if (tap_status != 12'd0)
      fail($sformatf("TAP BIST status before any run: %b", tap_status));
    tap_start_bist();
    note_bist_start();
    wait_window_open();
    tap_bist_status(tap_status);
    if (tap_status[1:0] != 2'b01)
      fail($sformatf("TAP BIST status during a run: %b", tap_status));
    ready_hook = 1;
    ahb_start_bist();
    begin
      int seen;
      seen = windows_seen;
      while (windows_seen == seen)
        wait_cycles(1);
    end
    tap_bist_status(tap_status);
    if (tap_status != 12'b10)
      fail($sformatf("TAP BIST status after its passing run: %b", tap_status));
    begin
      logic [31:0] status;
      wait_status(STATUS_BIST_DONE, 1, 4000, status);
      if (status[3:1] != 3'b110)
        fail($sformatf("STATUS after the AHB run that waited for the TAP run: 0x%0h", status));
    end
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL after a passing run");
    check_expectations();

    // Test-Logic-Reset during a run that the TAP started clears its status, and the run goes on
    tap_start_bist();
    note_bist_start();
    wait_window_open();
    tap_goto_idle();
    tap_instruction(INSTRUCTION_BIST);
    tap_bist_status(tap_status);
    if (tap_status != 12'd0)
      fail($sformatf("TAP BIST status after Test-Logic-Reset during its run: %b", tap_status));
    wait_window_closed();
    tap_bist_status(tap_status);
    if (tap_status != 12'd0)
      fail($sformatf("TAP BIST status after a run it no longer shows: %b", tap_status));
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the TAP BIST run");
    compare_counters("after the TAP BIST run");
    report_coverage();
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] status;
    logic [11:0] tap_status;
    int run_cycles;
    power_up();
    tap_goto_idle();
    tap_instruction(INSTRUCTION_BIST);
    avoid_index = STUCK_ENTRY;
    start_fill(WORKLOAD_THROUGHPUT);
    wait_fill();
    wait_cycles(200);

    // run A from AHB under full traffic, with requests in the window and traffic in the cycle after it
    requests_in_window = 0;
    window_hook = 1;
    ahb_start_bist();
    wait_window_open();

    // A request new in the window keeps age 0 through it, so after it the lower port wins, also
    // against a request presented new after the window
    age_phase_start = last_step + 2;
    age_probes[0] = plan_request(age_phase_start, 10, make_tag(9, 5));
    age_probes[1] = plan_request(age_phase_start, 6, make_tag(4, 5));
    age_probes[2] = plan_request(age_phase_start + REPLAY_DISTANCE, 9, make_tag(9, 6));
    age_probes[3] = plan_request(age_phase_start + REPLAY_DISTANCE, 1, make_tag(4, 6));
    age_probes[4] = plan_request(age_phase_start, 11, make_tag(8, 5));
    age_probes[5] = plan_request(age_phase_start, 7, make_tag(2, 5));
    age_hook = 1;
    ready_hook = 1;
    wait_status(STATUS_BIST_DONE, 1, 4000, status);
    if (status[3:1] != 3'b110)
      fail($sformatf("STATUS after a passing run: 0x%0h", status));
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL after a passing run");
    run_cycles = window_close_cycle - window_open_cycle;

    // Back to back, run B from AHB with bit 0 of entry 63 stuck at 1 in every 64x64 macro. The
    // traffic never names integer index 63, so the fault shows only to the engines. A TAP start
    // during run B waits for run C, which begins in the cycle after B, with the fault gone.
    wbx_macro_fault_pkg::fault_64x64_entry = STUCK_ENTRY;
    workload = WORKLOAD_THROUGHPUT;
    requests_in_window = 0;
    ahb_start_bist();
    wait_window_open();
    wait_cycles(200);
    tap_start_bist();
    note_bist_start();
    clear_fault_at_close = 1;
    for (int i = 0; i < 8; i++)
      wait_probe(age_probes[i]);
    for (int i = 0; i < 2; i++) begin
      if (probe_answer_cycle[age_probes[2 + i]] > probe_answer_cycle[age_probes[i]])
        fail($sformatf("after the window, %s port %0d (answered in cycle %0d) beat port %0d (cycle %0d), both new in it",
                       i ? "integer" : "FP", i ? 6 : 10, probe_answer_cycle[age_probes[i]], i ? 1 : 9,
                       probe_answer_cycle[age_probes[2 + i]]));
      if (probe_answer_cycle[age_probes[6 + i]] > probe_answer_cycle[age_probes[4 + i]])
        fail($sformatf("after the window, %s port %0d new in it (answered in cycle %0d) beat port %0d new after it (cycle %0d)",
                       i ? "integer" : "FP", i ? 7 : 11, probe_answer_cycle[age_probes[4 + i]], i ? 0 : 8,
                       probe_answer_cycle[age_probes[6 + i]]));
    end
    wait_status(STATUS_BIST_DONE, 1, 8000, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS after a failing run: 0x%0h", status));
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0FF, "BIST_FAIL with every integer macro faulty");
    ready_hook = 1;
    while (windows_seen < 3 || bist_window)
      wait_cycles(1);
    tap_bist_status(tap_status);
    if (tap_status != 12'b10)
      fail($sformatf("TAP BIST status after its run C: %b", tap_status));
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0FF, "BIST_FAIL after a TAP run");
    check_expectations();
    wait_cycles(150);
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the back-to-back runs");
    compare_counters("after the back-to-back runs");

    // an AHB run abandoned by a core reset
    ahb_start_bist();
    wait_window_open();
    wait_cycles(100);
    core_reset_pulse(10);
    wait_ready();
    wait_status(STATUS_CORE_IN_RESET, 0, 200, status);
    if (status[3:1] != 3'b000)
      fail($sformatf("STATUS after a run abandoned by core reset: 0x%0h", status));
    ahb_expect(ADDRESS_BIST_FAIL, 32'h0FF, "BIST_FAIL after an abandoned run");
    wait_cycles(400);
    if (bist_window)
      fail("a BIST run started again after the core reset");
    wait_idle();

    // Bound across a window: eight ports ask for eight registers of bank 0 in one phase, ports 0
    // to 2 ask again in every round, and the window opens in the fourth round
    begin
      int probes [INTEGER_PORTS];
      int t0;
      int first_round;
      t0 = last_step + 40;
      for (int p = 0; p < INTEGER_PORTS; p++)
        probes[p] = plan_request(t0, p, make_tag(0, p));
      rounds_start = t0;
      requests_in_window = 1;
      workload = WORKLOAD_ROUNDS;
      while (last_step < t0 + 15 - start_latency - 1)
        wait_cycles(1);
      ahb_start_bist();
      wait_window_open();
      if (window_open_cycle <= t0 + 12 || window_open_cycle > t0 + 18)
        fail($sformatf("bench: the window opened in cycle %0d, not in the fourth round after %0d", window_open_cycle, t0));
      wait_window_closed();
      first_round = t0;
      while (first_round < window_close_cycle)
        first_round += REPLAY_DISTANCE;
      for (int p = 0; p < INTEGER_PORTS; p++) begin
        int expected;
        wait_probe(probes[p]);
        expected = (p < 3) ? t0 + REPLAY_DISTANCE * p + ANSWER_DELAY : first_round + REPLAY_DISTANCE * (p - 3) + ANSWER_DELAY;
        if (probe_answer_cycle[probes[p]] != expected)
          fail($sformatf("bound across a window: port %0d answered in cycle %0d, %0d expected", p, probe_answer_cycle[probes[p]],
                         expected));
      end
      wait_cycles(60);
      workload = WORKLOAD_NONE;
      requests_in_window = 0;
      wait_idle();
    end

    // the TAP starts a run and tck stops, and a core reset must not let its old start run again
    quiet_random();
    workload = WORKLOAD_RANDOM;
    begin
      bit unused_bit;
      tap_start_bist();
      note_bist_start();
      while (!bist_window && cycle < bist_start_issue_cycle + BIST_START_LATENCY)
        tap_step(0, 0, unused_bit);
      @(negedge tck);
      tck_running = 0;
    end
    wait_window_open();
    wait_cycles(100);
    core_reset_pulse(10);
    wait_ready();
    wait_cycles(600);
    if (bist_window)
      fail("a BIST run started after a core reset while tck was stopped");
    ahb_read(ADDRESS_STATUS, status);
    if (status[1])
      fail("STATUS shows busy after the core reset");
    tck_running = 1;
    begin
      bit unused_bit;
      @(posedge tck);
      tap_step(0, 0, unused_bit);
      tap_bist_status(tap_status);
      if (tap_status[1:0] != 2'b00)
        fail($sformatf("TAP BIST status after its run was abandoned: %b", tap_status));
    end
    wait_cycles(300);
    if (bist_window)
      fail("a BIST run started once tck ran again");

    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the abandoned runs");
    compare_counters("after the abandoned runs");
    $display("BIST run under traffic took %0d cycles, %0d windows seen, a start reaches the core in %0d cycles", run_cycles,
             windows_seen, start_latency);
    report_coverage();
  endtask

  // ERRORS
  task automatic test_errors();
    int y;
    bit [63:0] values [4];
    power_up();
    start_fill(WORKLOAD_NONE);
    wait_fill();
    wait_idle();

    // a scheduler that ignores the credits of bank 3
    quiet_random();
    workload = WORKLOAD_RANDOM;
    ignore_credit_bank = 3;
    for (int c = 0; c < 24; c++) begin
      y = last_step + lead;
      directed_result(y, -1, 3, c % 64, random_data());
      directed_result(y, -1, 3, (c + 30) % 64, random_data());
      wait_cycles(1);
    end
    workload = WORKLOAD_NONE;
    wait_idle();
    ignore_credit_bank = -1;
    for (int index = 0; index < 64; index++) begin
      void'(plan_request(last_step + 2, index % INTEGER_PORTS, make_tag(3, index)));
      wait_cycles(1);
    end
    wait_idle();
    if (model.dropped_results[3] == 0)
      fail("over-issue: no result was dropped");
    $display("over-issue: %0d results to bank 3 dropped in %0d bank-cycles", model.dropped_results[3],
             model.counter[COUNT_DROP]);
    check_balance("after the over-issue");
    compare_counters("after the over-issue");

    // the FP queue over-issued
    ignore_credit_bank = 9;
    for (int c = 0; c < 6; c++) begin
      y = last_step + lead;
      directed_result(y, 2, 9, 30 + c, random_data());
      directed_result(y, 3, 9, 60 + c, random_data());
      wait_cycles(1);
    end
    wait_idle();
    ignore_credit_bank = -1;
    if (model.dropped_results[9] == 0)
      fail("FP over-issue: no result was dropped");
    check_balance("after the FP over-issue");

    // malformed result: it must not write register 5 of either FP bank
    values[0] = model.value[FP_REGISTER_BASE + 5];
    values[1] = model.value[FP_REGISTER_BASE + 128 + 5];
    y = last_step + lead;
    void'(plan_result(y, 4, 1, 9'h105, random_data(), 0));
    void'(plan_result(y + 1, 7, 1, 9'h185, random_data(), 0));
    read_expect(y + 2, INTEGER_PORTS, 8, 5, values[0], "FP register 5 of bank 8 after a malformed result");
    read_expect(y + 2, INTEGER_PORTS + 2, 9, 5, values[1], "FP register 5 of bank 9 after a malformed result");
    check_expectations();

    // malformed requests beside well-formed ones of the same index
    y = last_step + 2;
    begin
      int probes [4];
      probes[0] = plan_request(y, INTEGER_PORTS, 9'h105);
      read_expect(y, INTEGER_PORTS + 1, 8, 5, values[0], "request beside a malformed one");
      probes[2] = plan_request(y, INTEGER_PORTS + 2, 9'h185);
      read_expect(y, INTEGER_PORTS + 3, 9, 5, values[1], "request beside a malformed one");
      wait_probe(probes[0]);
      wait_probe(probes[2]);
      if (probe_state[probes[0]] != PROBE_RETRY || probe_state[probes[2]] != PROBE_RETRY)
        fail("malformed request not answered with op_retry");
      check_expectations();
    end
    wait_idle();
    if (model.counter[COUNT_MALFORMED] != 4 || model.flags != 3'b111)
      fail("the malformed cases did not count four events and set three flags");
    compare_counters("after the malformed tags");
    ahb_write(ADDRESS_ERR_FLAGS, 32'h7);
    model.flags = 0;
    ahb_expect(ADDRESS_ERR_FLAGS, 32'h0, "ERR_FLAGS after clearing");

    // traffic goes on normally
    quiet_random();
    workload = WORKLOAD_RANDOM;
    wait_cycles(300);
    workload = WORKLOAD_NONE;
    wait_idle();
    check_balance("after the error cases");
    compare_counters("after the error cases");
    report_coverage();
  endtask

  // QUEUE DEPTH
  typedef enum int {
    READ_EVERY,
    READ_DEEPEST,
    READ_DRAIN_EDGE
  } read_rule_e;

  int fill_order [BANKS][128];
  int entry_result [BANKS][64];
  int entry_present [BANKS][64];
  int entry_drain [BANKS][64];
  int entry_count [BANKS];

  function automatic int read_port(int bank);
    if (bank < INTEGER_BANKS)
      return bank;
    return (bank == INTEGER_BANKS) ? INTEGER_PORTS : INTEGER_PORTS + 2;
  endfunction

  // Distinct registers in random order. Results 30 on of an integer bank reach the top of its queue,
  // and they name odd registers so that index bit 0 is set there.
  function automatic void choose_registers(int bank, int count);
    int pool [128];
    int size;
    size = bank_size(bank);
    for (int i = 0; i < size; i++)
      pool[i] = i;
    for (int i = size - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = pool[i];
      pool[i] = pool[j];
      pool[j] = swap;
    end
    if (bank < INTEGER_BANKS)
      for (int j = 30; j < count; j++)
        for (int k = count; k < size && pool[j] % 2 == 0; k++)
          if (pool[k] % 2 == 1) begin
            int swap;
            swap = pool[j];
            pool[j] = pool[k];
            pool[k] = swap;
          end
    for (int i = 0; i < count; i++)
      fill_order[bank][i] = pool[i];
  endfunction

  // The acceptance rule and drain order for a pair of results every cycle from r0 into an empty queue.
  // F(c) counts the drains up to c, whose pulses reach the port by c+2 (integer) or c+1 (FP).
  function automatic void predict_pairs(int bank, int pairs, int r0);
    int last_drain;
    last_drain = -1000;
    entry_count[bank] = 0;
    for (int k = 0; k < pairs; k++) begin
      int earlier;
      int freed;
      earlier = entry_count[bank];
      freed = 0;
      for (int e = 0; e < earlier; e++)
        if (entry_drain[bank][e] <= r0 + k)
          freed++;
      for (int i = 0; i < 2; i++)
        if (earlier + i < bank_depth(bank) + freed) begin
          int e;
          e = entry_count[bank];
          entry_result[bank][e] = 2 * k + i;
          entry_present[bank][e] = r0 + k;
          entry_drain[bank][e] = (r0 + k + QUEUE_JOIN_DELAY > last_drain + 1) ? r0 + k + QUEUE_JOIN_DELAY : last_drain + 1;
          last_drain = entry_drain[bank][e];
          entry_count[bank]++;
        end
    end
  endfunction

  // One request a cycle for the bank, naming an entry that is queued at the compare in t+3 (or, for
  // READ_DRAIN_EDGE, the entry that drains on the edge the read is sampled). Returns the entries read.
  function automatic int plan_queue_reads(int bank, int r0, read_rule_e rule);
    bit done [64];
    int count;
    count = 0;
    for (int e = 0; e < entry_count[bank]; e++)
      done[e] = 0;
    for (int t = r0; t < r0 + 48; t++) begin
      int pick;
      int best;
      int compare;
      compare = t + QUEUE_JOIN_DELAY;
      pick = -1;
      best = -1;
      for (int e = 0; e < entry_count[bank]; e++) begin
        int position;
        if (done[e] || entry_present[bank][e] > t)
          continue;
        if (rule == READ_DRAIN_EDGE) begin
          if (entry_drain[bank][e] == t + 2)
            pick = e;
          continue;
        end
        if (entry_drain[bank][e] < compare)
          continue;
        position = 0;
        for (int f = 0; f < e; f++)
          if (entry_drain[bank][f] >= compare)
            position++;
        if (rule == READ_EVERY && (pick < 0 || entry_drain[bank][e] < entry_drain[bank][pick]))
          pick = e;
        if (rule == READ_DEEPEST && position > best) begin
          pick = e;
          best = position;
        end
      end
      if (pick < 0)
        continue;
      done[pick] = 1;
      count++;
      void'(plan_request(t, read_port(bank), make_tag(bank, fill_order[bank][entry_result[bank][pick]])));
    end
    return count;
  endfunction

  // Banks first_bank on take a pair a cycle beyond their credits, on buses 2i and 2i+1, so the queue
  // runs as deep as draining allows and the last pairs meet a shadow count of 1. Each register is
  // read by the rule while queued, and again after the queue has drained.
  task automatic queue_pairs(int first_bank, int banks, read_rule_e rule);
    int r0;
    int pairs [BANKS];
    wait_idle();
    r0 = last_step + lead;
    for (int i = 0; i < banks; i++) begin
      int b;
      int read;
      b = first_bank + i;
      pairs[b] = (b < INTEGER_BANKS) ? WQ_DEPTH - 2 : 6;
      choose_registers(b, 2 * pairs[b]);
      predict_pairs(b, pairs[b], r0);
      for (int k = 0; k < pairs[b]; k++)
        for (int j = 0; j < 2; j++) begin
          void'(plan_result(r0 + k, 2 * i + j, b >= INTEGER_BANKS, make_tag(b, fill_order[b][2 * k + j]), random_data(), 0));
          credit[b]--;
        end
      read = plan_queue_reads(b, r0, rule);
      if (rule == READ_EVERY && read != entry_count[b])
        fail($sformatf("bench: %0d of %0d queued registers of bank %0d read while queued", read, entry_count[b], b));
    end
    wait_idle();
    begin
      int y;
      y = last_step + 2;
      for (int i = 0; i < banks; i++)
        for (int k = 0; k < 2 * pairs[first_bank + i]; k++)
          void'(plan_request(y + k, read_port(first_bank + i), make_tag(first_bank + i, fill_order[first_bank + i][k])));
    end
    wait_idle();
  endtask

  // Results to every bank while a BIST run pauses draining, in groups of one or two a cycle:
  // pattern 0 fills by pairs to the full depth, pattern 1 takes one, then pairs to D-1, then a
  // pair with one credit left, and pattern 2 takes singles to D-1 and one more result in the cycle
  // in which draining resumes. Every register is read after the window.
  task automatic pause_fill(int pattern);
    int groups [BANKS][32];
    int group_count [BANKS];
    int next_group [BANKS];
    int placed [BANKS];
    int total [BANKS];
    int single_before [BANKS];
    int y;
    bit remaining;
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      int depth;
      depth = bank_depth(b);
      group_count[b] = 0;
      next_group[b] = 0;
      placed[b] = 0;
      model.peak_occupancy[b] = 0;
      single_before[b] = model.single_credit_pairs[b];
      if (pattern == 0)
        for (int i = 0; i < depth / 2; i++)
          groups[b][group_count[b]++] = 2;
      else if (pattern == 1) begin
        groups[b][group_count[b]++] = 1;
        for (int i = 0; i < (depth - 2) / 2; i++)
          groups[b][group_count[b]++] = 2;
        groups[b][group_count[b]++] = 2;
      end
      else
        for (int i = 0; i < depth - 1; i++)
          groups[b][group_count[b]++] = 1;
      total[b] = (pattern == 1) ? depth + 1 : depth;
      choose_registers(b, total[b]);
    end
    ahb_start_bist();
    wait_window_open();

    // at most eight results a cycle, a bank's group on adjacent buses in order
    y = last_step + 2;
    do begin
      int bus;
      remaining = 0;
      bus = 0;
      for (int i = 0; i < BANKS; i++) begin
        int b;
        b = (y + i) % BANKS;
        if (next_group[b] >= group_count[b])
          continue;
        remaining = 1;
        if (bus + groups[b][next_group[b]] > RESULT_BUSES)
          continue;
        for (int j = 0; j < groups[b][next_group[b]]; j++) begin
          void'(plan_result(y, bus, b >= INTEGER_BANKS, make_tag(b, fill_order[b][placed[b]]), random_data(), 0));
          credit[b]--;
          placed[b]++;
          bus++;
        end
        next_group[b]++;
      end
      y++;
    end while (remaining);

    // the last result of pattern 2 meets the first drain after the engines give the macros back
    if (pattern == 2)
      for (int k = 0; k < 2; k++) begin
        int resume;
        resume = window_open_cycle + (k ? FP_BIST_RETURN_CYCLES : INTEGER_BIST_RETURN_CYCLES) - DECISION_DELAY;
        while (last_step < resume - 20)
          wait_cycles(1);
        for (int b = (k ? INTEGER_BANKS : 0); b < (k ? BANKS : INTEGER_BANKS); b++) begin
          void'(plan_result(resume, b % INTEGER_BANKS, b >= INTEGER_BANKS, make_tag(b, fill_order[b][placed[b]]), random_data(), 0));
          credit[b]--;
          placed[b]++;
        end
      end
    wait_window_closed();

    y = last_step + 2;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < total[b]; k++)
        void'(plan_request(y + k, read_port(b), make_tag(b, fill_order[b][k])));
    wait_idle();
    begin
      logic [31:0] status;
      wait_status(STATUS_BIST_DONE, 1, 4000, status);
      if (status[3:1] != 3'b110)
        fail($sformatf("STATUS after BIST window fill %0d: 0x%0h", pattern, status));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (model.peak_occupancy[b] < bank_depth(b) - (pattern == 2 ? 1 : 0))
        fail($sformatf("pattern %0d: bank %0d held %0d entries in the BIST window", pattern, b, model.peak_occupancy[b]));
      if (pattern == 1 && model.single_credit_pairs[b] == single_before[b])
        fail($sformatf("pattern 1: bank %0d never took a pair with one credit left in the BIST window", b));
    end
    check_balance($sformatf("after BIST window fill %0d", pattern));
  endtask

  task automatic test_queues();
    int drain_edge_before [2];
    power_up();
    start_fill(WORKLOAD_NONE);
    wait_fill();
    wait_idle();

    // pairs beyond the credits with draining, in three read rules
    drain_edge_before = model.drain_edge_reads;
    for (int b = 0; b < BANKS; b++)
      model.peak_occupancy[b] = 0;
    for (int rule = READ_EVERY; rule <= READ_DRAIN_EDGE; rule++) begin
      queue_pairs(0, 4, read_rule_e'(rule));
      queue_pairs(4, 4, read_rule_e'(rule));
      queue_pairs(8, 2, read_rule_e'(rule));
    end
    for (int b = 0; b < BANKS; b++) begin
      int deepest;
      deepest = bank_depth(b) - ((b < INTEGER_BANKS) ? 2 : 1);
      if (model.peak_occupancy[b] < deepest)
        fail($sformatf("bank %0d held %0d entries while draining, %0d expected", b, model.peak_occupancy[b], deepest));
      if (model.single_credit_pairs[b] == 0)
        fail($sformatf("bank %0d never took a pair with one credit left", b));
      for (int position = 0; position < deepest; position++)
        if (model.forward_position_reads[b][position] == 0)
          fail($sformatf("bank %0d: no read was forwarded from queue position %0d", b, position));
      begin
        string counts;
        counts = "";
        for (int position = 0; position < deepest; position++)
          counts = {counts, $sformatf(" %0d", model.forward_position_reads[b][position])};
        $display("bank %0d: %0d entries at most while draining, %0d pairs with one credit left, reads by queue position:%s",
                 b, model.peak_occupancy[b], model.single_credit_pairs[b], counts);
      end
    end
    if (model.drain_edge_reads[0] - drain_edge_before[0] < 8 * (WQ_DEPTH - 3) || model.drain_edge_reads[1] == drain_edge_before[1])
      fail("too few reads were sampled on the edge of their entry's drain");
    check_balance("after the pairs beyond the credits");
    compare_counters("after the pairs beyond the credits");

    // the same queues filled while a BIST run pauses draining
    for (int pattern = 0; pattern < 3; pattern++)
      pause_fill(pattern);
    compare_counters("after the BIST window fills");
    report_coverage();
  endtask

  // RUN SELECTION
  function automatic int unsigned seed_of(string name);
    int unsigned seed;
    seed = 32'h5742_0001;
    for (int i = 0; i < name.len(); i++)
      seed = seed * 31 + name[i];
    return seed;
  endfunction

  // Every variable is set here, since gate-level runs start the bench's own variables at random
  task automatic clear_bench_state();
    errors = 0;
    cycle = 0;
    last_step = -1;
    lead = 6;
    core_reset_request = 0;
    core_release_request = 0;
    in_core_reset = 1;
    reset_released = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    bist_window = 0;
    window_open_cycle = -1000;
    window_close_cycle = -1000;
    windows_seen = 0;
    bist_start_expected = 0;
    start_waiting = 0;
    chained_expected = 0;
    bist_start_issue_cycle = 0;
    start_write_cycle = 0;
    start_latency = -1;
    clear_fault_at_close = 0;
    rounds_start = -1;
    ready_hook = 0;
    window_hook = 0;
    age_hook = 0;
    age_phase_start = 0;
    quiet_ports = 0;
    workload = WORKLOAD_NONE;
    workload_after_fill = WORKLOAD_NONE;
    credits_valid = 0;
    ignore_credit_bank = -1;
    rename_bank = 0;
    fp_turn = 0;
    stalls = 0;
    stalls_in_window = 0;
    avoid_index = -1;
    random_results = 0;
    random_fp_percent = 0;
    request_percent = 0;
    hot_bank = -1;
    hot_percent = 0;
    duplicate_percent = 0;
    requests_in_window = 0;
    starve_next = 0;
    fixed_stream_start = -1;
    deferred_requests = 0;
    probe_next = 0;
    measure_start = -1;
    measure_end = -1;
    measured_results = 0;
    measured_reads = 0;
    ahb_random_attributes = 0;
    ahb_address_cycle = 0;
    hreset_edges = 0;
    for (int b = 0; b < BANKS; b++) begin
      credit[b] = 0;
      fill_next[b] = 0;
      recent_count[b] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      max_presentations[k] = 0;
      bounded_chains[k] = 0;
    end
    for (int s = 0; s < PLAN; s++)
      plan_cycle[s] = -1000;
    for (int p = 0; p < READ_PORTS; p++)
      for (int phase = 0; phase < REPLAY_DISTANCE; phase++) begin
        replay_cycle[p][phase] = -1000;
        chain_active[p][phase] = 0;
        chain_probe[p][phase] = -1;
      end
    for (int i = 0; i < PROBES; i++)
      probe_state[i] = PROBE_LOST;
  endtask

  initial begin
    model = new();
    clear_bench_state();
    tck_running = 1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    tms = 1'b1;
    tdi = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    in_core_reset = 1;
    wb_valid = 0;
    wb_class = 0;
    wb_tag = 0;
    wb_data = 0;
    rq_valid = 0;
    rq_replay = 0;
    rq_tag = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "throughput";
    void'($urandom(seed_of(test_name)));
    $display("run %s, core clock %.3f ns, seed 0x%08h", test_name, core_period, seed_of(test_name));
    begin
        case (test_name)
          "throughput": test_throughput();
          "lead9": test_lead9();
          "conflicts": test_conflicts();
          "hazards": test_hazards();
          "resets": test_resets();
          "ahb_tap": test_ahb_tap();
          "bist": test_bist();
          "errors": test_errors();
          "queues": test_queues();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
    end
    $display("run %s ends in cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(40000.0);
    fail("watchdog: the run did not finish in 40 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
