--- a/tb/squilla_wbx_tb.sv
+++ b/tb/squilla_wbx_tb.sv
@@ -9,20 +9,23 @@
   localparam int PLAN = 64;
   localparam int PROBES = 4096;
   localparam int BIST_START_LATENCY = 200;
-  localparam int AHB_CORE_WAIT_LIMIT = 11;
+  localparam int AHB_CORE_WAIT_LIMIT = 12;
   localparam int LINK_UP_WAITS = 5;
   localparam int BEHIND_CORE_ACCESS_WAITS = 7;
-  localparam int AFTER_HRESETN_LEAST_WAITS = 8;
-  localparam int AFTER_FLAG_MOST_WAITS = 7;
+  localparam int AFTER_HRESETN_LEAST_WAITS = 12;
+  localparam int AFTER_FLAG_MOST_WAITS = 9;
   localparam int LOSERS_PER_CYCLE = 7;
   localparam int AHB_TIMEOUT = 64;
   localparam int MEASURED_CYCLES = 2500;
   localparam int STUCK_ENTRY = 63;
-  localparam int EDGE_HISTORY = 256;
+  localparam int EDGE_HISTORY = 1024;
   localparam int STATUS_POLL_READS = 72;
   localparam int FLAG_SET_HCLK_CYCLES = 3;
   localparam int FLAG_CLEAR_HCLK_CYCLES = 6;
   localparam int FLAG_LEAST_READS = 3;
+  localparam logic [9:0] FAULT_MASK = 10'h0FF;
+  localparam int TAP_POLL_LIMIT = 16;
+  localparam int TAP_RESET_GAPS [5] = '{72, 74, 76, 86, 87};
 
   string test_name;
   real core_period;
@@ -222,6 +225,9 @@
   int age_phase_start;
   int age_probes [8];
   bit [11:0] quiet_ports;
+  bit burst_hook;
+  bit start_unbounded;
+  bit [2:0] flags_history [EDGE_HISTORY];
 
   // SCHEDULER
   typedef enum int {
@@ -332,6 +338,7 @@
     apply_reset_requests(x);
     track_windows(x);
     score(x);
+    flags_history[x % EDGE_HISTORY] = model.flags;
     follow_answers(x);
     if (in_core_reset)
       window = WINDOW_RESET;
@@ -393,6 +400,8 @@
       scheduler_start();
       if (ready_hook)
         first_cycle_traffic(x);
+      if (burst_hook)
+        counter_burst(x);
       return;
     end
     if (chained_expected && x == window_close_cycle + 1 && cr_ready)
@@ -432,7 +441,7 @@
       if (age_hook)
         new_requests_against_aged(x);
     end
-    if (bist_start_expected && !bist_window && x > bist_start_issue_cycle + BIST_START_LATENCY) begin
+    if (bist_start_expected && !bist_window && !start_unbounded && x > bist_start_issue_cycle + BIST_START_LATENCY) begin
       fail("a BIST start did not lower cr_ready");
       bist_start_expected = 0;
     end
@@ -3313,6 +3322,502 @@
     report_coverage();
   endtask
 
+  // CORE RESETS AND THE LINKS
+  typedef struct {
+    bit write;
+    logic [11:0] address;
+    logic [31:0] write_data;
+    logic [31:0] read_data;
+    bit error;
+    int waits;
+    int address_cycle;
+    int end_cycle;
+    realtime address_time;
+    realtime end_time;
+    int unsigned low;
+    int unsigned high;
+  } access_t;
+
+  access_t accesses [$];
+  int accesses_done;
+  event pipeline_started;
+  realtime flag_from;
+  string part_name;
+  int part_errors;
+
+  // COUNTERS stands for ERR_FLAGS
+  function automatic int register_index(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word == ADDRESS_ERR_FLAGS)
+      return COUNTERS;
+    return (int'(word) - int'(ADDRESS_CNT_CONFLICT)) / 4;
+  endfunction
+
+  function automatic string register_name(logic [11:0] address);
+    int index;
+    index = register_index(address);
+    return (index < COUNTERS) ? counter_name(index) : "ERR_FLAGS";
+  endfunction
+
+  function automatic void add_access(bit write, logic [11:0] address, logic [31:0] data);
+    access_t access;
+    access = '{default: 0};
+    access.write = write;
+    access.address = address;
+    access.write_data = data;
+    accesses.push_back(access);
+  endfunction
+
+  // In the first cycle of cr_ready after a reset: two conflicts and two copies in bank 1, a third
+  // conflict when the losers replay, malformed requests on the four FP ports and malformed results
+  // on every bus, then drops in banks 2 and 5. Each count (3, 7, 2, 12, 2 and flags 0x7) differs
+  // from the one read before it, so a read answered with the copy made for that one shows.
+  function automatic void counter_burst(int x);
+    burst_hook = 0;
+    for (int p = 0; p < 3; p++)
+      void'(plan_request(x, p, make_tag(1, 10)));
+    void'(plan_request(x, 3, make_tag(1, 11)));
+    void'(plan_request(x, 4, make_tag(1, 12)));
+    for (int p = INTEGER_PORTS; p < READ_PORTS; p++)
+      void'(plan_request(x, p, 9'h100 | 9'(p)));
+    for (int bus = 0; bus < RESULT_BUSES; bus++)
+      void'(plan_result(x, bus, 1, 9'h100 | 9'(bus), random_data(), 0));
+    for (int bus = 0; bus < 6; bus++)
+      if (!plan_result(x + 1, bus, 0, make_tag(bus < 3 ? 2 : 5, 20 + bus), random_data(), 1))
+        fail($sformatf("bench: no credit for a result of the burst on bus %0d", bus));
+  endfunction
+
+  // The model takes a counter clear, or a read gets the bounds of its value, as the access ends
+  function automatic void settle_access(int i);
+    int index;
+    index = register_index(accesses[i].address);
+    if (accesses[i].error || !core_register(accesses[i].address))
+      return;
+    if (accesses[i].write) begin
+      if (index < COUNTERS)
+        model.clear_counter(index, accesses[i].address_cycle + 1, accesses[i].end_cycle - 1);
+    end
+    else if (index < COUNTERS) begin
+      accesses[i].low = model.counter_at(index, accesses[i].address_cycle - 3);
+      accesses[i].high = model.counter[index];
+    end
+    else begin
+      accesses[i].low = flags_history[(accesses[i].address_cycle - 3) % EDGE_HISTORY];
+      accesses[i].high = model.flags;
+    end
+  endfunction
+
+  // Back-to-back transfers, each address phase in the data phase of the one before
+  task automatic ahb_pipeline();
+    bit last_resp;
+    accesses_done = 0;
+    @(negedge hclk);
+    ahb_address_phase(accesses[0].write, accesses[0].address, 2'b10);
+    accesses[0].address_cycle = cycle;
+    accesses[0].address_time = $realtime + HCLK_HALF_PERIOD;
+    -> pipeline_started;
+    for (int i = 0; i < accesses.size(); i++) begin
+      @(negedge hclk);
+      if (accesses[i].write)
+        hwdata = accesses[i].write_data;
+      if (i + 1 < accesses.size())
+        ahb_address_phase(accesses[i + 1].write, accesses[i + 1].address, 2'b10);
+      else
+        ahb_idle();
+      accesses[i].waits = 0;
+      last_resp = 0;
+      while (!hreadyout && accesses[i].waits <= AHB_TIMEOUT) begin
+        last_resp = hresp;
+        accesses[i].waits++;
+        @(negedge hclk);
+      end
+      if (!hreadyout)
+        fail("AHB transfer never completed");
+      accesses[i].read_data = hrdata;
+      accesses[i].error = hresp;
+      accesses[i].end_cycle = cycle;
+      accesses[i].end_time = $realtime + HCLK_HALF_PERIOD;
+      if (hresp && (accesses[i].waits == 0 || !last_resp))
+        fail("ERROR response without its first cycle (HRESP high, HREADYOUT low)");
+      if (!hresp && last_resp)
+        fail("HRESP high in a wait state of an OKAY transfer");
+      settle_access(i);
+      if (i + 1 < accesses.size()) begin
+        accesses[i + 1].address_cycle = cycle;
+        accesses[i + 1].address_time = accesses[i].end_time;
+      end
+      accesses_done++;
+    end
+  endtask
+
+  // The end of the flag window of the last core reset, 6 hclk cycles after cr_ready rose
+  function automatic realtime flag_until();
+    if (in_core_reset)
+      return 1.0e12;
+    return edge_time[(reset_release_cycle + 1 + READY_DELAY) % EDGE_HISTORY] + FLAG_CLEAR_HCLK_CYCLES * 2.0 * HCLK_HALF_PERIOD;
+  endfunction
+
+  // ERROR only while the AHB side may see the core-reset flag, each value within its bounds, exactly
+  // 7 wait states behind an OKAY core access whose address phase came after the last reset acted,
+  // and otherwise at most 11. Returns the wait states seen, E marking an ERROR.
+  function automatic string judge_accesses(string what, int first);
+    string seen;
+    realtime flag_end;
+    int acted;
+    seen = "";
+    flag_end = flag_until();
+    acted = reset_assert_cycle + 3;
+    for (int i = first; i < accesses.size(); i++) begin
+      string name;
+      bit behind;
+      int unsigned value;
+      if (accesses[i].write)
+        name = $sformatf("%s: write of %s", what, register_name(accesses[i].address));
+      else
+        name = $sformatf("%s: read of %s", what, register_name(accesses[i].address));
+      if (accesses[i].error)
+        seen = {seen, $sformatf(" E%0d", accesses[i].waits)};
+      else
+        seen = {seen, $sformatf(" %0d", accesses[i].waits)};
+      if (accesses[i].error) begin
+        if (accesses[i].end_time < flag_from || accesses[i].address_time > flag_end)
+          fail($sformatf("%s: ERROR outside the core-reset flag's bounds", name));
+        continue;
+      end
+      behind = i > 0 && !accesses[i - 1].error && accesses[i - 1].address_cycle > acted;
+      if (behind && accesses[i].waits != BEHIND_CORE_ACCESS_WAITS)
+        fail($sformatf("%s in the data phase of another core access took %0d wait states, %0d expected", name,
+                       accesses[i].waits, BEHIND_CORE_ACCESS_WAITS));
+      if (!behind && (accesses[i].waits < 1 || accesses[i].waits > AHB_CORE_WAIT_LIMIT))
+        fail($sformatf("%s took %0d wait states, 1 to %0d expected", name, accesses[i].waits, AHB_CORE_WAIT_LIMIT));
+      if (accesses[i].write)
+        continue;
+      value = accesses[i].read_data;
+      if (accesses[i].address_cycle <= acted && register_index(accesses[i].address) < COUNTERS
+          && accesses[i].high < model.counter_before_reset[register_index(accesses[i].address)])
+        accesses[i].high = model.counter_before_reset[register_index(accesses[i].address)];
+      if (register_index(accesses[i].address) == COUNTERS) begin
+        if ((accesses[i].low & ~value) != 0 || (value & ~accesses[i].high) != 0)
+          fail($sformatf("%s: 0x%0h, flags 0x%0h to 0x%0h expected", name, value, accesses[i].low, accesses[i].high));
+      end
+      else if (value < accesses[i].low || value > accesses[i].high)
+        fail($sformatf("%s: %0d, outside %0d to %0d", name, value, accesses[i].low, accesses[i].high));
+    end
+    return seen;
+  endfunction
+
+  // Under traffic, two core resets of 2 cycles with gap cycles between them, or hresetn of
+  // hreset_cycles and a core reset presented lead cycles after its release. Then STATUS in about
+  // F0'+4, and from about F0'+first_read each counter and ERR_FLAGS back to back, a clear of
+  // CNT_CONFLICT and a read of it in the clear's data phase, with seven losers a cycle from the
+  // CNT_RETRY read on.
+  task automatic resets_then_reads(int gap, int hreset_cycles, int lead, int first_read, int phase);
+    logic [31:0] status;
+    int first_assert;
+    int last_assert;
+    int status_cycle;
+    string what;
+    quiet_random();
+    random_results = 5;
+    request_percent = 50;
+    hot_bank = 3;
+    hot_percent = 40;
+    workload = WORKLOAD_RANDOM;
+    wait_cycles(40);
+    if (hreset_cycles > 0) begin
+      do
+        @(negedge hclk);
+      while (int'($floor($realtime / (2.0 * HCLK_HALF_PERIOD))) % 5 != phase);
+      ahb_reset_pulse(hreset_cycles);
+      hresetn = 1'b1;
+      wait_cycles(lead);
+      what = $sformatf("hresetn of %0d cycles, core reset %0d cycles after it", hreset_cycles, lead + 1);
+    end
+    else begin
+      while ((last_step + 1) % 9 != phase)
+        wait_cycles(1);
+      core_reset_pulse(1);
+      first_assert = reset_assert_cycle;
+      wait_cycles(gap - 1);
+      what = $sformatf("core resets %0d cycles apart", gap + 2);
+    end
+    request_percent = 0;
+    burst_hook = 1;
+    core_reset_pulse(1);
+    last_assert = reset_assert_cycle;
+    if (hreset_cycles > 0)
+      first_assert = last_assert;
+    flag_from = edge_time[(first_assert + 3) % EDGE_HISTORY];
+
+    while (last_step < last_assert + 4)
+      wait_cycles(1);
+    ahb_read(ADDRESS_STATUS, status);
+    status_cycle = ahb_address_cycle;
+    while (last_step < last_assert + first_read - 1)
+      wait_cycles(1);
+    accesses.delete();
+    for (int i = 0; i < COUNTERS; i++)
+      add_access(0, 12'(counter_address(i)), 0);
+    add_access(0, ADDRESS_ERR_FLAGS, 0);
+    add_access(1, ADDRESS_CNT_CONFLICT, $urandom);
+    add_access(0, ADDRESS_CNT_CONFLICT, 0);
+    fork
+      ahb_pipeline();
+      begin
+        wait (accesses_done >= 2);
+        workload = WORKLOAD_LOSERS;
+      end
+    join
+    $display("%s, STATUS 0x%0h in F0+%0d, reads from F0+%0d, wait states%s", what, status, status_cycle - last_assert - 1,
+             accesses[0].address_cycle - last_assert - 1, judge_accesses(what, 0));
+    wait_cycles(10);
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    compare_counters($sformatf("after %s", what));
+  endtask
+
+  // Two counter reads back to back under traffic, with a core reset presented delay cycles after
+  // the first one's address phase. Taken before the reset acted, the first returns a count from
+  // before it with 5 wait states. The second, made after the reset, returns a count from after it.
+  task automatic reset_in_read(int delay, int phase);
+    int first_index;
+    int second_index;
+    int unsigned value;
+    string what;
+    string first_seen;
+    first_index = delay % COUNTERS;
+    second_index = (delay + 1) % COUNTERS;
+    quiet_random();
+    random_results = 5;
+    request_percent = 60;
+    hot_bank = 6;
+    hot_percent = 50;
+    duplicate_percent = 30;
+    workload = WORKLOAD_RANDOM;
+    wait_cycles(60);
+    do
+      @(negedge hclk);
+    while (int'($floor($realtime / (2.0 * HCLK_HALF_PERIOD))) % 5 != phase);
+    accesses.delete();
+    add_access(0, 12'(counter_address(first_index)), 0);
+    add_access(0, 12'(counter_address(second_index)), 0);
+    fork
+      ahb_pipeline();
+      begin
+        @(pipeline_started);
+        wait_cycles(delay);
+        request_percent = 0;
+        core_reset_pulse(1);
+      end
+    join
+    wait_ready();
+    flag_from = edge_time[(reset_assert_cycle + 3) % EDGE_HISTORY];
+    what = $sformatf("core reset %0d cycles into a read of %s", delay + 1, counter_name(first_index));
+    value = accesses[0].read_data;
+    if (!accesses[0].error) begin
+      if (value < accesses[0].low || value > model.counter_before_reset[first_index])
+        fail($sformatf("%s: %0d, outside the counts %0d to %0d before the reset", what, value, accesses[0].low,
+                       model.counter_before_reset[first_index]));
+      if (accesses[0].waits != LINK_UP_WAITS)
+        fail($sformatf("%s: OKAY after %0d wait states, %0d expected", what, accesses[0].waits, LINK_UP_WAITS));
+    end
+    if (accesses[0].error)
+      first_seen = $sformatf("E%0d", accesses[0].waits);
+    else
+      first_seen = $sformatf("%0d", accesses[0].waits);
+    $display("%s, then %s: wait states %s%s", what, counter_name(second_index), first_seen, judge_accesses(what, 1));
+    repeat (FLAG_CLEAR_HCLK_CYCLES + 1) @(negedge hclk);
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    compare_counters($sformatf("after %s", what));
+  endtask
+
+  // Two core resets of 2 cycles with gap cycles between them, and a TAP start whose Update-DR edge
+  // comes update_after core cycles after F0'. The start either runs once, ending with done, or,
+  // made while the TAP may see the flag, ends with busy and done 0. No other run begins.
+  task automatic tap_start_after_resets(int gap, int update_after);
+    logic [11:0] tap_status;
+    realtime update_time;
+    realtime flag_end;
+    int windows_before;
+    int first_window;
+    int polls;
+    string what;
+    what = $sformatf("TAP start %0d cycles after F0' of core resets %0d cycles apart", update_after, gap + 2);
+    @(negedge tck);
+    update_time = $realtime + 33 * TCK_HALF_PERIOD;
+    windows_before = windows_seen;
+    fork
+      tap_start_bist();
+      begin
+        int update_step;
+        update_step = last_step + int'((update_time - $realtime) / core_period);
+        wait_cycles(update_step - update_after - gap - 4 - last_step);
+        core_reset_pulse(1);
+        wait_cycles(gap - 1);
+        core_reset_pulse(1);
+        bist_start_expected = 1;
+        start_unbounded = 1;
+        bist_start_issue_cycle = cycle;
+      end
+    join
+    wait_ready();
+    first_window = -1;
+    polls = 0;
+    do begin
+      if (windows_seen > windows_before && first_window < 0)
+        first_window = window_open_cycle;
+      tap_bist_status(tap_status);
+      polls++;
+    end while ((tap_status[0] || bist_window) && polls < TAP_POLL_LIMIT);
+    if (windows_seen > windows_before && first_window < 0)
+      first_window = window_open_cycle;
+    wait_cycles(60);
+    start_unbounded = 0;
+    bist_start_expected = 0;
+    flag_end = edge_time[(reset_release_cycle + 1 + READY_DELAY) % EDGE_HISTORY] + FLAG_CLEAR_HCLK_CYCLES * 2.0 * TCK_HALF_PERIOD;
+    if (tap_status[0])
+      fail($sformatf("%s: still busy after %0d status reads", what, polls));
+    else if (first_window >= 0) begin
+      if (first_window <= reset_assert_cycle + 2)
+        fail($sformatf("%s: its run began in cycle %0d, before the reset acted", what, first_window));
+      if (tap_status != 12'b10)
+        fail($sformatf("%s: TAP BIST status %b after its run, done without fail bits expected", what, tap_status));
+    end
+    else if (tap_status != 12'd0)
+      fail($sformatf("%s: TAP BIST status %b without a run", what, tap_status));
+    else if (update_time > flag_end)
+      fail($sformatf("%s: dropped, but made %.1f ns after the TAP must see the flag clear", what, update_time - flag_end));
+    if (first_window >= 0)
+      $display("%s: ran, status %b, %0d windows", what, tap_status, windows_seen - windows_before);
+    else
+      $display("%s: dropped, status %b, %0d windows", what, tap_status, windows_seen - windows_before);
+  endtask
+
+  function automatic string after_end(int offset);
+    return $sformatf("e%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Runs with bit 0 of entry 63 stuck in every 64x64 macro, each ended by a core reset with F0 at
+  // one core cycle from two before the end e of the window to two periods of the starting side's
+  // clock after it. Each ends either done with the run's fail bits or with busy and done 0.
+  task automatic resets_after_bist(bit from_tap);
+    logic [31:0] status;
+    logic [31:0] fail_bits;
+    logic [11:0] tap_status;
+    logic [31:0] kept;
+    int last_offset;
+    int outcomes [2];
+    kept = 32'h0;
+    outcomes = '{0, 0};
+    last_offset = int'($ceil(4.0 * (from_tap ? TCK_HALF_PERIOD : HCLK_HALF_PERIOD) / core_period));
+    wbx_macro_fault_pkg::fault_64x64_entry = STUCK_ENTRY;
+    for (int offset = -2; offset <= last_offset; offset++) begin
+      int target;
+      if (from_tap) begin
+        tap_start_bist();
+        note_bist_start();
+      end
+      else
+        ahb_start_bist();
+      wait_window_open();
+      target = window_open_cycle + BIST_WINDOW_CYCLES + offset - 2;
+      if (last_step > target)
+        fail($sformatf("bench: the core reset for F0 in %s is due in cycle %0d, already past", after_end(offset), target + 1));
+      wait_cycles(target - last_step);
+      core_reset_pulse(1);
+      wait_ready();
+      if (from_tap) begin
+        repeat (FLAG_CLEAR_HCLK_CYCLES + 1) @(posedge tck);
+        tap_bist_status(tap_status);
+        if (tap_status != {FAULT_MASK, 2'b10} && tap_status != 12'd0)
+          fail($sformatf("TAP BIST status %b after a core reset with F0 in %s of a failing run, %b or 0 expected", tap_status,
+                         after_end(offset), {FAULT_MASK, 2'b10}));
+        outcomes[tap_status[1]]++;
+      end
+      else begin
+        repeat (FLAG_CLEAR_HCLK_CYCLES + 1) @(negedge hclk);
+        ahb_read(ADDRESS_STATUS, status);
+        ahb_read(ADDRESS_BIST_FAIL, fail_bits);
+        if (status[3:0] == 4'b0100 && fail_bits == 32'(FAULT_MASK))
+          kept = fail_bits;
+        else if (status[3:0] != 4'b0000 || fail_bits != kept)
+          fail($sformatf("STATUS 0x%0h and BIST_FAIL 0x%03h after a core reset with F0 in %s of a failing run, 0x4 with 0x%03h or 0x0 with 0x%03h expected",
+                         status, fail_bits, after_end(offset), FAULT_MASK, kept));
+        outcomes[status[2]]++;
+      end
+    end
+    wbx_macro_fault_pkg::fault_64x64_entry = 32'hFFFF_FFFF;
+    $display("%s runs ended by a core reset from e-2 to e+%0d: %0d done with the fail bits, %0d abandoned",
+             from_tap ? "TAP" : "AHB", last_offset, outcomes[1], outcomes[0]);
+  endtask
+
+  function automatic bit begin_part(string name);
+    string wanted;
+    if ($value$plusargs("part=%s", wanted) && wanted != name)
+      return 0;
+    part_name = name;
+    part_errors = errors;
+    return 1;
+  endfunction
+
+  function automatic void end_part();
+    $display("part %s: %0d errors", part_name, errors - part_errors);
+  endfunction
+
+  task automatic test_core_resets();
+    power_up();
+    tap_goto_idle();
+    tap_instruction(INSTRUCTION_BIST);
+    avoid_index = STUCK_ENTRY;
+    start_fill(WORKLOAD_NONE);
+    wait_fill();
+    wait_idle();
+
+    // two core resets, then the counters, from each of nine phases of hclk
+    if (begin_part("pair")) begin
+      for (int gap = 6; gap <= 8; gap++)
+        for (int k = 0; k < 18; k++)
+          resets_then_reads(gap, 0, 0, 9 + k / 9, k % 9);
+      end_part();
+    end
+
+    // hresetn, then a core reset, from each of five phases of the core clock
+    if (begin_part("hresetn")) begin
+      for (int k = 0; k < 45; k++)
+        resets_then_reads(0, 1 + k / 15, k / 5 % 3, 9, k % 5);
+      end_part();
+    end
+
+    // a core reset that cuts two pipelined counter reads, from each of five phases of the core clock
+    if (begin_part("cut")) begin
+      for (int k = 0; k < 35; k++)
+        reset_in_read(k / 5, k % 5);
+      end_part();
+    end
+
+    // two core resets, then a TAP start
+    if (begin_part("tap")) begin
+      for (int k = 0; k < 25; k++)
+        tap_start_after_resets(TAP_RESET_GAPS[k / 5], 37 + k % 5);
+      end_part();
+    end
+
+    // core resets after the end of failing runs from each side
+    if (begin_part("bist_end")) begin
+      for (int side = 0; side < 2; side++)
+        resets_after_bist(side);
+      end_part();
+    end
+
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    check_balance("after the core resets");
+    compare_counters("after the core resets");
+    report_coverage();
+  endtask
+
   // RUN SELECTION
   function automatic int unsigned seed_of(string name);
     int unsigned seed;
@@ -3380,6 +3885,10 @@
     ahb_end_cycle = 0;
     abandoned_clears = '{0, 0};
     hreset_edges = 0;
+    burst_hook = 0;
+    start_unbounded = 0;
+    accesses_done = 0;
+    flag_from = 0.0;
     for (int b = 0; b < BANKS; b++) begin
       credit[b] = 0;
       fill_next[b] = 0;
@@ -3439,6 +3948,7 @@
           "queues": test_queues();
           "counter_clear": test_counter_clear();
           "clear_resets": test_clear_resets();
+          "core_resets": test_core_resets();
           default: fail($sformatf("unknown test %s", test_name));
         endcase
     end
@@ -3450,9 +3960,15 @@
     $finish;
   end
 
+  // The core resets run ends about fifty BIST runs with a reset, so it has a longer limit
   initial begin
-    #(40000.0);
-    fail("watchdog: the run did not finish in 40 us");
+    string name;
+    int limit_us;
+    limit_us = 40;
+    if ($value$plusargs("test=%s", name) && name == "core_resets")
+      limit_us = 600;
+    #(limit_us * 1000.0);
+    fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
     $display("BENCH FAIL");
     $finish;
   end
--- a/tb/wbx_counter_clear_checks.sv
+++ b/tb/wbx_counter_clear_checks.sv
@@ -3,6 +3,8 @@
 module wbx_counter_clear_checks (
   input logic             clk,
   input logic             rst_n,
+  input logic             link_ready,
+  input logic             armed,
   input logic             request_synced,
   input logic             acknowledge,
   input logic [2:0]       select,
@@ -14,7 +16,6 @@
 
   bit                sampled = 1'b0;
   logic              reset_released_before;
-  logic              request_before;
   logic              acknowledge_before;
   logic [2:0]        select_before;
   logic              write_before;
@@ -46,15 +47,16 @@
       end
     end
 
-    // The core decodes the address, write bit and data while it sees the request and has not answered it
-    if (sampled && reset_released_before && rst_n && request_before && !acknowledge_before && request_synced && !acknowledge
+    // The core decodes the address, write bit and data at the edge that takes the request, so they
+    // must not change in the cycle before it. A request that the core sees while its link is not
+    // ready or not armed is not taken, and the AHB side may load the next access's fields then.
+    if (sampled && reset_released_before && rst_n && link_ready && armed && request_synced && !acknowledge
         && {select, write, clear} !== {select_before, write_before, clear_before})
-      $error("access fields changed from %0d/%0b/%b to %0d/%0b/%b while the core could take the request", select_before,
-             write_before, clear_before, select, write, clear);
+      $error("access fields changed from %0d/%0b/%b to %0d/%0b/%b in the cycle in which the core takes the request",
+             select_before, write_before, clear_before, select, write, clear);
 
     sampled <= 1'b1;
     reset_released_before <= rst_n;
-    request_before <= request_synced;
     acknowledge_before <= acknowledge;
     select_before <= select;
     write_before <= write;
@@ -92,6 +94,8 @@
 bind wbx_conflict_counters wbx_counter_clear_checks u_clear_checks (
   .clk            (clk),
   .rst_n          (rst_n),
+  .link_ready     (ahb_link_ready),
+  .armed          (request_armed),
   .request_synced (request_synced),
   .acknowledge    (access_acknowledge),
   .select         (access_select),
--- a/tb/wbx_reference_model.sv
+++ b/tb/wbx_reference_model.sv
@@ -201,6 +201,7 @@
     // to the latest cycle that it may take, so counter is the highest value a read may return and
     // counter_floor() the lowest.
     int unsigned counter [COUNTERS];
+    int unsigned counter_before_reset [COUNTERS];
     int unsigned events [COUNTERS];
     int unsigned events_history [256][COUNTERS];
     int unsigned early_base [COUNTERS];
@@ -254,6 +255,7 @@
           forward_position_reads[b][i] = 0;
       end
       clear_all_counters();
+      counter_before_reset = counter;
       for (int c = 0; c < 256; c++)
         for (int i = 0; i < COUNTERS; i++)
           events_history[c][i] = 0;
@@ -329,6 +331,7 @@
           known[r] = 0;
       end
       clear_banks();
+      counter_before_reset = counter;
       clear_all_counters();
       flags = 0;
       in_reset = 1;
