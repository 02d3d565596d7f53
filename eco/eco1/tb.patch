--- a/tb/squilla_wbx_tb.sv
+++ b/tb/squilla_wbx_tb.sv
@@ -10,6 +10,11 @@
   localparam int PROBES = 4096;
   localparam int BIST_START_LATENCY = 200;
   localparam int AHB_CORE_WAIT_LIMIT = 11;
+  localparam int LINK_UP_WAITS = 5;
+  localparam int BEHIND_CORE_ACCESS_WAITS = 7;
+  localparam int AFTER_HRESETN_LEAST_WAITS = 8;
+  localparam int AFTER_FLAG_MOST_WAITS = 7;
+  localparam int LOSERS_PER_CYCLE = 7;
   localparam int AHB_TIMEOUT = 64;
   localparam int MEASURED_CYCLES = 2500;
   localparam int STUCK_ENTRY = 63;
@@ -225,7 +230,8 @@
     WORKLOAD_THROUGHPUT,
     WORKLOAD_RANDOM,
     WORKLOAD_STARVE,
-    WORKLOAD_ROUNDS
+    WORKLOAD_ROUNDS,
+    WORKLOAD_LOSERS
   } workload_e;
 
   workload_e workload;
@@ -898,6 +904,14 @@
     end
   endfunction
 
+  // Ports 0 to 7 ask for registers 0 to 7 of bank 1 in every cycle, new or replayed, so seven of
+  // them lose in every cycle
+  function automatic void request_losers(int x);
+    for (int p = 0; p < INTEGER_PORTS; p++)
+      if (!now_rq_valid[p])
+        add_request(p, make_tag(1, p), -1, 0);
+  endfunction
+
   // Ports 0 to 2 ask again for their register of bank 0 in every round after their data
   int rounds_start;
 
@@ -990,6 +1004,7 @@
         WORKLOAD_RANDOM: request_random(x);
         WORKLOAD_STARVE: request_starve(x);
         WORKLOAD_ROUNDS: request_rounds(x);
+        WORKLOAD_LOSERS: request_losers(x);
         default: ;
       endcase
 
@@ -1209,6 +1224,7 @@
   // AHB-LITE MASTER
   bit ahb_random_attributes;
   int ahb_address_cycle;
+  int ahb_end_cycle;
   int hreset_edges;
 
   always @(posedge hclk)
@@ -1266,6 +1282,7 @@
     end
     read_data = hrdata;
     error = hresp;
+    ahb_end_cycle = cycle;
     if (error && (waits == 0 || !last_resp))
       fail("ERROR response without its first cycle (HRESP high, HREADYOUT low)");
     if (!error && last_resp)
@@ -1280,15 +1297,14 @@
     ahb_data_phase(write, write_data, read_data, error, waits);
   endtask
 
-  // An OKAY access, with the wait states the register's domain allows. A write to a counter
-  // answers at once.
+  // An OKAY access, with the wait states the register's domain allows
   task automatic ahb_okay(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data);
     bit error;
     int waits;
     bit handshake;
     ahb_transfer(write, address, write_data, read_data, error, waits);
-    handshake = core_register(address) && !(write && {address[11:2], 2'b00} != ADDRESS_ERR_FLAGS);
+    handshake = core_register(address);
     if (error)
       fail($sformatf("AHB %s of 0x%03h: ERROR, OKAY expected", write ? "write" : "read", address));
     if (handshake && (waits < 1 || waits > AHB_CORE_WAIT_LIMIT))
@@ -1323,12 +1339,21 @@
       fail($sformatf("AHB %s of 0x%03h during core reset: OKAY, ERROR expected", write ? "write" : "read", address));
   endtask
 
+  // Counts are exact, or after a clear under traffic within its bounds. Traffic has drained, so the
+  // value read is then the count from there on.
   task automatic compare_counters(string when);
     logic [31:0] data;
     for (int i = 0; i < COUNTERS; i++) begin
       ahb_read(12'(counter_address(i)), data);
-      if (data != model.counter[i])
-        fail($sformatf("%s: %s reads %0d, the model counts %0d", when, counter_name(i), data, model.counter[i]));
+      if (model.counter_exact(i)) begin
+        if (data != model.counter[i])
+          fail($sformatf("%s: %s reads %0d, the model counts %0d", when, counter_name(i), data, model.counter[i]));
+      end
+      else if (data < model.counter_floor(i) || data > model.counter[i])
+        fail($sformatf("%s: %s reads %0d, the model gives %0d to %0d after a clear", when, counter_name(i), data,
+                       model.counter_floor(i), model.counter[i]));
+      else
+        model.settle_counter(i, data);
     end
     ahb_read(ADDRESS_ERR_FLAGS, data);
     if (data != {29'd0, model.flags})
@@ -1494,6 +1519,200 @@
     $display("core reset of %0d cycles: STATUS bit 0 set in %0d successive reads", low_cycles + 1, longest);
   endtask
 
+  // COUNTER CLEARS
+  task automatic check_clear_waits(string what, int waits, int least, int most);
+    if (waits < least || waits > most)
+      fail($sformatf("%s took %0d wait states, %0d to %0d expected", what, waits, least, most));
+  endtask
+
+  // CNT_MALFORMED against the malformed tags presented since its clear, with no traffic
+  int unsigned malformed_tags;
+
+  task automatic check_malformed_count(string when);
+    logic [31:0] data;
+    ahb_read(ADDRESS_CNT_MALFORMED, data);
+    if (model.counter[COUNT_MALFORMED] != malformed_tags)
+      fail($sformatf("bench: %s: the model counts %0d, %0d presented", when, model.counter[COUNT_MALFORMED],
+                     malformed_tags));
+    if (data != malformed_tags)
+      fail($sformatf("CNT_MALFORMED after %s: %0d, %0d expected", when, data, malformed_tags));
+  endtask
+
+  // A write to a counter clears it in one core cycle from the one after its address phase to the one
+  // before HREADYOUT rises. A byte lane of 0 to 3 makes it a byte write there.
+  task automatic ahb_clear(input int index, input logic [31:0] data, input int byte_lane, input int least_waits,
+                           input int most_waits);
+    logic [31:0] unused;
+    bit error;
+    int waits;
+    int first;
+    @(negedge hclk);
+    ahb_address_phase(1, 12'(counter_address(index) + (byte_lane > 0 ? byte_lane : 0)), 2'b10);
+    if (byte_lane >= 0)
+      hsize = 3'b000;
+    first = ahb_address_cycle + 1;
+    @(negedge hclk);
+    ahb_data_phase(1, data, unused, error, waits);
+    if (error) begin
+      fail($sformatf("clear of %s: ERROR, OKAY expected", counter_name(index)));
+      return;
+    end
+    check_clear_waits($sformatf("clear of %s", counter_name(index)), waits, least_waits, most_waits);
+    model.clear_counter(index, first, ahb_end_cycle - 1);
+  endtask
+
+  // A clear with a read in its data phase. The read's address phase is held through the clear's
+  // wait states, and its value lies between the count from the clear's latest cycle to the read's
+  // address phase and the count from the clear's earliest cycle to the end of the read.
+  task automatic ahb_clear_then_read(input int index, output logic [31:0] data);
+    bit error;
+    int clear_waits;
+    int read_waits;
+    int first;
+    int read_start;
+    int unsigned low;
+    int unsigned high;
+    @(negedge hclk);
+    ahb_address_phase(1, 12'(counter_address(index)), 2'b10);
+    first = ahb_address_cycle + 1;
+    @(negedge hclk);
+    hwdata = $urandom;
+    ahb_address_phase(0, 12'(counter_address(index)), 2'b10);
+    read_start = ahb_address_cycle;
+    clear_waits = 0;
+    while (!hreadyout && clear_waits <= AHB_TIMEOUT) begin
+      clear_waits++;
+      @(negedge hclk);
+    end
+    if (hresp) begin
+      fail($sformatf("clear of %s with a read in its data phase: ERROR", counter_name(index)));
+      ahb_idle();
+      return;
+    end
+    check_clear_waits($sformatf("clear of %s", counter_name(index)), clear_waits, 1, AHB_CORE_WAIT_LIMIT);
+    model.clear_counter(index, first, cycle - 1);
+    @(negedge hclk);
+    ahb_data_phase(0, 0, data, error, read_waits);
+    if (error)
+      fail($sformatf("read of %s in the data phase of a clear: ERROR", counter_name(index)));
+    check_clear_waits($sformatf("read of %s in the data phase of a clear", counter_name(index)), read_waits,
+                      BEHIND_CORE_ACCESS_WAITS, BEHIND_CORE_ACCESS_WAITS);
+    low = model.counter_at(index, read_start - 3);
+    high = model.counter[index];
+    if (data < low || data > high)
+      fail($sformatf("read of %s in the data phase of its clear: %0d, outside %0d to %0d", counter_name(index), data, low,
+                     high));
+  endtask
+
+  // Every counter and flag moves: a drop in the given bank, a malformed result, a copy and a
+  // conflict in the next bank, and a malformed request
+  task automatic stir_counters(int bank);
+    int y;
+    int other;
+    wait_idle();
+    bank = bank % INTEGER_BANKS;
+    other = (bank + 1) % INTEGER_BANKS;
+    y = last_step + lead;
+    for (int bus = 0; bus < 3; bus++)
+      directed_result(y, bus, bank, 40 + bus, random_data());
+    void'(plan_result(y, 5, 1, 9'h1A0, random_data(), 0));
+    void'(plan_request(y, 0, make_tag(other, 10)));
+    void'(plan_request(y, 1, make_tag(other, 10)));
+    void'(plan_request(y, 2, make_tag(other, 11)));
+    void'(plan_request(y, INTEGER_PORTS, 9'h105));
+    wait_idle();
+  endtask
+
+  // The count that a read returns if a clear acted from first_cycle on
+  function automatic int unsigned count_since(int index, int first_cycle);
+    return model.events[index] - model.events_to(index, first_cycle - CLEAR_SLACK - 1);
+  endfunction
+
+  int abandoned_clears [2];  // counter writes and ERR_FLAGS writes that acted
+
+  // A write to a counter, or to ERR_FLAGS with 1 while every flag is set, abandoned by hresetn
+  // after the given hclk cycles of its data phase. A read of the same register in the first cycle
+  // after the reset shows the write acting in full or not at all, and every other register keeps
+  // its count.
+  task automatic hreset_during_clear(int index, int offset, int length);
+    logic [31:0] data;
+    logic [11:0] address;
+    bit error;
+    int waits;
+    int first;
+    int read_start;
+    int unsigned low;
+    int unsigned high;
+    address = (index < 0) ? ADDRESS_ERR_FLAGS : 12'(counter_address(index));
+    @(negedge hclk);
+    ahb_address_phase(1, address, 2'b10);
+    first = ahb_address_cycle + 1;
+    @(negedge hclk);
+    ahb_idle();
+    hwdata = (index < 0) ? 32'h1 : $urandom;
+    for (int i = 0; i < offset; i++)
+      @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (length) @(negedge hclk);
+    hresetn = 1'b1;
+
+    // read in the first cycle after the reset
+    ahb_address_phase(0, address, 2'b10);
+    read_start = ahb_address_cycle;
+    @(negedge hclk);
+    ahb_data_phase(0, 0, data, error, waits);
+    if (error) begin
+      fail($sformatf("read of 0x%03h in the first cycle after hresetn: ERROR", address));
+      return;
+    end
+    check_clear_waits($sformatf("read of 0x%03h in the first cycle after a %0d-cycle hresetn", address, length), waits,
+                      AFTER_HRESETN_LEAST_WAITS, length >= 4 ? AFTER_HRESETN_LEAST_WAITS : AHB_CORE_WAIT_LIMIT);
+    if (index < 0) begin
+      if (data != 32'h7 && data != 32'h6)
+        fail($sformatf("ERR_FLAGS write of 0x1 abandoned by hresetn after %0d cycles: ERR_FLAGS 0x%0h, 0x7 or 0x6 expected", offset,
+                       data));
+      if (data == 32'h6) begin
+        abandoned_clears[1]++;
+        model.flags[FLAG_DROP] = 0;
+      end
+    end
+    else begin
+      bit kept;
+      bit cleared;
+      low = model.counter_at(index, read_start - 3);
+      high = model.counter[index];
+      kept = data >= low && data <= high;
+      cleared = data <= count_since(index, first);
+      if (!kept && !cleared)
+        fail($sformatf("%s write abandoned by hresetn after %0d cycles: %0d, neither kept (%0d to %0d) nor cleared (at most %0d)",
+                       counter_name(index), offset, data, low, high, count_since(index, first)));
+      else if (!kept) begin
+        model.clear_counter(index, first, read_start);
+        abandoned_clears[0]++;
+      end
+    end
+
+    // every other register
+    for (int i = 0; i < COUNTERS; i++)
+      if (i != index)
+        check_counter_live(i);
+    if (index >= 0) begin
+      ahb_read(ADDRESS_ERR_FLAGS, data);
+      if (data != {29'd0, model.flags})
+        fail($sformatf("ERR_FLAGS 0x%0h after a %s write abandoned by hresetn, 0x%0h expected", data, counter_name(index),
+                       model.flags));
+    end
+  endtask
+
+  // Three results for one bank in a cycle, which set ERR_FLAGS bit 0 again
+  task automatic raise_drop_flag(int bank);
+    int y;
+    y = last_step + lead;
+    for (int i = 0; i < 3; i++)
+      directed_result(y, -1, bank % INTEGER_BANKS, 50 + i, random_data());
+    wait_cycles(lead + 8);
+  endtask
+
   // TAP MASTER
   task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
     @(negedge tck);
@@ -2133,11 +2352,11 @@
     ahb_expect(12'hFFC, 32'h0, "unused address 0xFFC");
     ahb_expect(12'h001, ID_VALUE, "ID at an unaligned address");
 
-    // writes to read-only and unused addresses are ignored
+    // writes to read-only and unused addresses are ignored, and a write to a counter clears it
     ahb_write(ADDRESS_ID, 32'hFFFF_FFFF);
     ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     ahb_write(ADDRESS_BIST_FAIL, 32'hFFFF_FFFF);
-    ahb_write(ADDRESS_CNT_COPY, 32'h1234_5678);
+    ahb_clear(COUNT_COPY, 32'h1234_5678, -1, 1, AHB_CORE_WAIT_LIMIT);
     ahb_write(12'h018, 32'hFFFF_FFFF);
     ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
     ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
@@ -2324,6 +2543,7 @@
     workload = WORKLOAD_THROUGHPUT;
     requests_in_window = 0;
     ahb_start_bist();
+    ahb_expect(ADDRESS_BIST_FAIL, 32'h0, "BIST_FAIL right after a start that follows a passing run");
     wait_window_open();
     wait_cycles(200);
     tap_start_bist();
@@ -2361,6 +2581,7 @@
 
     // an AHB run abandoned by a core reset
     ahb_start_bist();
+    ahb_expect(ADDRESS_BIST_FAIL, 32'h0FF, "BIST_FAIL right after a start that follows a failing run");
     wait_window_open();
     wait_cycles(100);
     core_reset_pulse(10);
@@ -2848,6 +3069,250 @@
     report_coverage();
   endtask
 
+  // COUNTER CLEAR
+  task automatic test_counter_clear();
+    logic [31:0] data;
+    int offsets_seen;
+    int y;
+    power_up();
+    start_fill(WORKLOAD_NONE);
+    wait_fill();
+    wait_idle();
+
+    // each counter written with zero, all ones, a random value and as a byte, while every other
+    // counter and flag holds a count
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      stir_counters(pattern);
+      compare_counters($sformatf("before the clears of pattern %0d", pattern));
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.counter[i] == 0)
+          fail($sformatf("bench: %s holds no count before its clear", counter_name(i)));
+      if (model.flags != 3'b111)
+        fail("bench: not every flag is set before the clears");
+      for (int i = 0; i < COUNTERS; i++) begin
+        logic [31:0] value;
+        case (pattern)
+          0: value = 32'h0;
+          1: value = 32'hFFFF_FFFF;
+          default: value = $urandom;
+        endcase
+        repeat (4) @(negedge hclk);
+        ahb_clear(i, value, pattern == 3 ? (i + 1) % 4 : -1, LINK_UP_WAITS, LINK_UP_WAITS);
+        compare_counters($sformatf("after %s written with 0x%08h in %0d bytes", counter_name(i), value, pattern == 3 ? 1 : 4));
+      end
+    end
+
+    // writes next to the counters and at an alias of CNT_CONFLICT change nothing
+    stir_counters(4);
+    ahb_write(12'h034, 32'hFFFF_FFFF);
+    ahb_write(12'h01C, 32'hFFFF_FFFF);
+    ahb_write(12'h420, 32'hFFFF_FFFF);
+    compare_counters("after writes to 0x034, 0x01C and 0x420");
+
+    // malformed requests on every set of the FP ports in one cycle, then malformed results on every
+    // bus with requests on every FP port a cycle earlier, so that twelve are decided in one cycle
+    wait_idle();
+    ahb_clear(COUNT_MALFORMED, $urandom, -1, LINK_UP_WAITS, LINK_UP_WAITS);
+    malformed_tags = 0;
+    for (int ports = 1; ports < 1 << (READ_PORTS - INTEGER_PORTS); ports++) begin
+      for (int p = INTEGER_PORTS; p < READ_PORTS; p++)
+        if (ports[p - INTEGER_PORTS])
+          void'(plan_request(last_step + 2, p, 9'h100 | 9'(ports)));
+      malformed_tags += $countones(ports);
+      wait_idle();
+      check_malformed_count($sformatf("malformed requests on FP ports %04b in one cycle", ports[3:0]));
+    end
+    y = last_step + lead;
+    for (int bus = 0; bus < RESULT_BUSES; bus++)
+      if (!plan_result(y, bus, 1, 9'h100 | 9'(bus), random_data(), 0))
+        fail($sformatf("bench: result bus %0d taken in cycle %0d", bus, y));
+    for (int p = INTEGER_PORTS; p < READ_PORTS; p++)
+      void'(plan_request(y - 1, p, 9'h1FF));
+    malformed_tags += RESULT_BUSES + READ_PORTS - INTEGER_PORTS;
+    wait_idle();
+    check_malformed_count("malformed results on every bus and requests on every FP port decided in one cycle");
+    compare_counters("after the malformed tags");
+
+    // one conflict at each core cycle from four before to four after the clear's address phase
+    offsets_seen = 0;
+    for (int offset = -4; offset <= 4; offset++) begin
+      int y;
+      wait_idle();
+      y = last_step + 12;
+      void'(plan_request(y, 0, make_tag(6, 1)));
+      void'(plan_request(y, 1, make_tag(6, 2)));
+      while (cycle < y - offset - 2)
+        @(negedge hclk);
+      ahb_clear(COUNT_CONFLICT, 32'h0, -1, 1, AHB_CORE_WAIT_LIMIT);
+      offsets_seen |= 1 << (y - ahb_address_cycle + 8);
+      wait_idle();
+      compare_counters($sformatf("after a conflict %0d cycles from the address phase of a clear", y - ahb_address_cycle));
+    end
+    $display("single conflicts at %0d cycle offsets around the address phase of a clear", $countones(offsets_seen));
+
+    // clears under heavy conflict traffic, each with a read of the counter in its data phase
+    random_results = 5;
+    random_fp_percent = 15;
+    request_percent = 80;
+    hot_bank = 4;
+    hot_percent = 60;
+    duplicate_percent = 25;
+    workload = WORKLOAD_RANDOM;
+    wait_cycles(60);
+    for (int i = 0; i < 10; i++) begin
+      ahb_clear_then_read(i % COUNTERS, data);
+      check_counter_live((i + 1) % COUNTERS);
+      check_counter_live(i % COUNTERS);
+      wait_cycles(20);
+    end
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    check_balance("after clears under traffic");
+    compare_counters("after clears under traffic");
+
+    // seven losers in every cycle across a clear, so every read is a multiple of seven
+    workload = WORKLOAD_LOSERS;
+    wait_cycles(30);
+    for (int k = 0; k < 2; k++) begin
+      int index;
+      index = k ? COUNT_RETRY : COUNT_CONFLICT;
+      ahb_clear_then_read(index, data);
+      if (data == 0 || data % LOSERS_PER_CYCLE != 0)
+        fail($sformatf("%s read in the data phase of its clear with seven losers a cycle: %0d", counter_name(index), data));
+      check_counter_live(index);
+      ahb_read(12'(counter_address(index)), data);
+      if (data % LOSERS_PER_CYCLE != 0)
+        fail($sformatf("%s read after its clear with seven losers a cycle: %0d", counter_name(index), data));
+    end
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    check_balance("after the clears among seven losers a cycle");
+    compare_counters("after the clears among seven losers a cycle");
+    $display("counter clears: %0d taken by the model", model.clears);
+    report_coverage();
+  endtask
+
+  // RESETS AROUND A CLEAR
+  task automatic test_clear_resets();
+    logic [31:0] data;
+    logic [31:0] status;
+    bit error;
+    int waits;
+    int outcomes [2];
+    power_up();
+    start_fill(WORKLOAD_NONE);
+    wait_fill();
+    wait_idle();
+
+    // a clear in the first cycle after hresetn of 1 and of 4 cycles
+    for (int k = 0; k < 2; k++) begin
+      int index;
+      int first;
+      stir_counters(k);
+      index = k ? COUNT_COPY : COUNT_DROP;
+      ahb_reset_pulse(k ? 4 : 1);
+      hresetn = 1'b1;
+      ahb_address_phase(1, 12'(counter_address(index)), 2'b10);
+      first = ahb_address_cycle + 1;
+      @(negedge hclk);
+      ahb_data_phase(1, 32'h0, data, error, waits);
+      if (error)
+        fail($sformatf("clear of %s in the first cycle after hresetn: ERROR", counter_name(index)));
+      else
+        model.clear_counter(index, first, ahb_end_cycle - 1);
+      check_clear_waits($sformatf("clear of %s in the first cycle after a %0d-cycle hresetn", counter_name(index), k ? 4 : 1), waits,
+                        AFTER_HRESETN_LEAST_WAITS, k ? AFTER_HRESETN_LEAST_WAITS : AHB_CORE_WAIT_LIMIT);
+      compare_counters($sformatf("after a clear in the first cycle after hresetn of %0d cycles", k ? 4 : 1));
+    end
+
+    // hresetn in each hclk cycle of a waiting write to a counter or ERR_FLAGS, under traffic
+    stir_counters(2);
+    random_results = 4;
+    random_fp_percent = 15;
+    request_percent = 70;
+    hot_bank = 2;
+    hot_percent = 50;
+    duplicate_percent = 20;
+    workload = WORKLOAD_RANDOM;
+    wait_cycles(60);
+    abandoned_clears = '{0, 0};
+    for (int length = 1; length <= 4; length += 3)
+      for (int offset = 0; offset < 8; offset++) begin
+        hreset_during_clear((offset + length) % COUNTERS, offset, length);
+        if (model.flags != 3'b111)
+          raise_drop_flag(offset);
+        hreset_during_clear(-1, offset, length);
+      end
+    $display("writes abandoned by hresetn: %0d of 16 counter writes and %0d of 16 ERR_FLAGS writes acted", abandoned_clears[0],
+             abandoned_clears[1]);
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    compare_counters("after the AHB resets during writes");
+
+    // core reset in each core cycle of a waiting clear
+    outcomes = '{0, 0};
+    for (int delay = 0; delay < 12; delay++) begin
+      int index;
+      stir_counters(delay);
+      index = delay % COUNTERS;
+      fork
+        begin
+          logic [31:0] unused;
+          ahb_transfer(1, 12'(counter_address(index)), $urandom, unused, error, waits);
+          outcomes[error]++;
+        end
+        begin
+          @(negedge hclk);
+          wait_cycles(delay);
+          core_reset_pulse(2);
+        end
+      join
+      wait_ready();
+      wait_status(STATUS_CORE_IN_RESET, 0, 400, status);
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.counter[i] != 0)
+          fail("bench: the model counts events after a core reset with no traffic");
+      compare_counters($sformatf("after a core reset %0d cycles into a clear of %s", delay, counter_name(index)));
+    end
+    $display("clears met by a core reset: %0d OKAY, %0d ERROR", outcomes[0], outcomes[1]);
+
+    // counter writes while STATUS bit 0 shows the core-reset flag, then the first one after it clears
+    quiet_random();
+    request_percent = 60;
+    hot_bank = 5;
+    hot_percent = 60;
+    workload = WORKLOAD_RANDOM;
+    wait_cycles(40);
+    core_reset_pulse(4);
+    outcomes = '{0, 0};
+    status = 32'h0;
+    for (int i = 0; i < 20 && !status[STATUS_CORE_IN_RESET]; i++)
+      ahb_read(ADDRESS_STATUS, status);
+    if (!status[STATUS_CORE_IN_RESET])
+      fail("STATUS bit 0 did not show the core-reset flag");
+    while (status[STATUS_CORE_IN_RESET] && outcomes[1] < 100) begin
+      ahb_transfer(1, ADDRESS_CNT_RETRY, 32'h0, data, error, waits);
+      if (error)
+        outcomes[1]++;
+      else
+        model.clear_counter(COUNT_RETRY, ahb_address_cycle + 1, ahb_end_cycle - 1);
+      ahb_read(ADDRESS_STATUS, status);
+      if (!error && status[STATUS_CORE_IN_RESET])
+        fail("a counter write while STATUS bit 0 shows the core-reset flag: OKAY, ERROR expected");
+    end
+    if (outcomes[1] == 0)
+      fail("bench: no counter write met the core-reset flag");
+    ahb_clear(COUNT_CONFLICT, 32'hFFFF_FFFF, -1, 1, AFTER_FLAG_MOST_WAITS);
+    check_counter_live(COUNT_CONFLICT);
+    check_counter_live(COUNT_RETRY);
+    $display("%0d counter writes answered ERROR while STATUS bit 0 was set", outcomes[1]);
+    workload = WORKLOAD_NONE;
+    wait_idle();
+    check_balance("after the resets around clears");
+    compare_counters("after the resets around clears");
+    report_coverage();
+  endtask
+
   // RUN SELECTION
   function automatic int unsigned seed_of(string name);
     int unsigned seed;
@@ -2912,6 +3377,8 @@
     measured_reads = 0;
     ahb_random_attributes = 0;
     ahb_address_cycle = 0;
+    ahb_end_cycle = 0;
+    abandoned_clears = '{0, 0};
     hreset_edges = 0;
     for (int b = 0; b < BANKS; b++) begin
       credit[b] = 0;
@@ -2970,6 +3437,8 @@
           "bist": test_bist();
           "errors": test_errors();
           "queues": test_queues();
+          "counter_clear": test_counter_clear();
+          "clear_resets": test_clear_resets();
           default: fail($sformatf("unknown test %s", test_name));
         endcase
     end
--- a/tb/wbx_reference_model.sv
+++ b/tb/wbx_reference_model.sv
@@ -21,6 +21,7 @@
   localparam int READY_DELAY = 8;
   localparam int RESET_UNDEFINED_CYCLES = 8;
   localparam int RESET_OUTPUT_CYCLES = 2;
+  localparam int CLEAR_SLACK = 2;
 
   // BIST WINDOW, FROM ITS FIRST CYCLE s
   localparam int BIST_TAKE_CYCLES = 3;
@@ -196,8 +197,16 @@
     int bist_close_cycle;
 
     // COUNTERS AND FLAGS
+    // Events are counted from the core reset. A clear subtracts the events up to the earliest and up
+    // to the latest cycle that it may take, so counter is the highest value a read may return and
+    // counter_floor() the lowest.
     int unsigned counter [COUNTERS];
-    int unsigned counter_history [256][COUNTERS];
+    int unsigned events [COUNTERS];
+    int unsigned events_history [256][COUNTERS];
+    int unsigned early_base [COUNTERS];
+    int unsigned late_base [COUNTERS];
+    int last_recorded;
+    int clears;
     bit [2:0] flags;
 
     // COVERAGE AND FIGURES
@@ -244,11 +253,12 @@
         for (int i = 0; i < QUEUE_SLOTS; i++)
           forward_position_reads[b][i] = 0;
       end
-      foreach (counter[i])
-        counter[i] = 0;
+      clear_all_counters();
       for (int c = 0; c < 256; c++)
         for (int i = 0; i < COUNTERS; i++)
-          counter_history[c][i] = 0;
+          events_history[c][i] = 0;
+      last_recorded = -1;
+      clears = 0;
       flags = 0;
       write_serial = 0;
       copy_reads = 0;
@@ -319,8 +329,7 @@
           known[r] = 0;
       end
       clear_banks();
-      for (int i = 0; i < COUNTERS; i++)
-        counter[i] = 0;
+      clear_all_counters();
       flags = 0;
       in_reset = 1;
       in_bist = 0;
@@ -371,7 +380,7 @@
         result_tag[s][bus] = wb_tag[bus];
         result_data[s][bus] = wb_data[bus];
         if (wb_valid[bus] && window != WINDOW_RESET && wb_class[bus] && wb_tag[bus][8]) begin
-          counter[COUNT_MALFORMED]++;
+          count(COUNT_MALFORMED, 1);
           flags[FLAG_MALFORMED_RESULT] = 1;
         end
       end
@@ -399,14 +408,14 @@
         end
         if (request_bank(p, rq_tag[p]) < 0) begin
           request_answer[s][p] = ANSWER_RETRY;
-          counter[COUNT_RETRY]++;
-          counter[COUNT_MALFORMED]++;
+          count(COUNT_RETRY, 1);
+          count(COUNT_MALFORMED, 1);
           flags[FLAG_MALFORMED_REQUEST] = 1;
           continue;
         end
         if (window == WINDOW_BIST) begin
           request_answer[s][p] = ANSWER_RETRY;
-          counter[COUNT_RETRY]++;
+          count(COUNT_RETRY, 1);
           continue;
         end
         request_register_id[s][p] = request_register(p, rq_tag[p]);
@@ -438,12 +447,12 @@
             served++;
           else begin
             request_answer[s][p] = ANSWER_RETRY;
-            counter[COUNT_CONFLICT]++;
-            counter[COUNT_RETRY]++;
+            count(COUNT_CONFLICT, 1);
+            count(COUNT_RETRY, 1);
             conflict_losses++;
           end
         end
-        counter[COUNT_COPY] += served - 1;
+        count(COUNT_COPY, served - 1);
         copy_reads += served - 1;
       end
     endfunction
@@ -467,11 +476,65 @@
 
     function void record_counters(int cycle);
       for (int i = 0; i < COUNTERS; i++)
-        counter_history[cycle & 255][i] = counter[i];
+        events_history[cycle & 255][i] = events[i];
+      last_recorded = cycle;
     endfunction
 
+    // The lowest value that a read may return for the count up to the given cycle
     function int unsigned counter_at(int index, int cycle);
-      return counter_history[cycle & 255][index];
+      if (events_history[cycle & 255][index] < late_base[index])
+        return 0;
+      return events_history[cycle & 255][index] - late_base[index];
+    endfunction
+
+    function int unsigned counter_floor(int index);
+      return events[index] - late_base[index];
+    endfunction
+
+    function bit counter_exact(int index);
+      return early_base[index] == late_base[index];
+    endfunction
+
+    // COUNTERS
+    function void count(int index, int amount);
+      events[index] += amount;
+      counter[index] += amount;
+    endfunction
+
+    function void clear_all_counters();
+      for (int i = 0; i < COUNTERS; i++) begin
+        counter[i] = 0;
+        events[i] = 0;
+        early_base[i] = 0;
+        late_base[i] = 0;
+      end
+    endfunction
+
+    // Events up to the given cycle. A cycle that the model has not recorded yet has none beyond
+    // the present count.
+    function int unsigned events_to(int index, int cycle);
+      if (cycle >= last_recorded)
+        return events[index];
+      if (cycle < last_recorded - 250)
+        fail($sformatf("clear window starts in cycle %0d, beyond the counter history", cycle));
+      return events_history[cycle & 255][index];
+    endfunction
+
+    // A clear taken in one cycle from first_cycle to last_cycle. The model counts an event in a
+    // cycle that may differ from the one in which the RTL decides it, by up to CLEAR_SLACK cycles
+    // either way, so both bounds are widened by that much.
+    function void clear_counter(int index, int first_cycle, int last_cycle);
+      early_base[index] = events_to(index, first_cycle - CLEAR_SLACK - 1);
+      late_base[index] = events_to(index, last_cycle + CLEAR_SLACK);
+      counter[index] = events[index] - early_base[index];
+      clears++;
+    endfunction
+
+    // A value read once the counter no longer moves pins it down
+    function void settle_counter(int index, int unsigned value);
+      early_base[index] = events[index] - value;
+      late_base[index] = early_base[index];
+      counter[index] = value;
     endfunction
 
     // CREDITS
@@ -581,7 +644,7 @@
         accepted_total[b] += accepted;
         accepted_results[b] += accepted;
         if (dropped > 0) begin
-          counter[COUNT_DROP]++;
+          count(COUNT_DROP, 1);
           flags[FLAG_DROP] = 1;
           dropped_results[b] += dropped;
           drop_bank_cycles++;
--- a/tb/unit/wbx_control_tb.sv
+++ b/tb/unit/wbx_control_tb.sv
@@ -284,21 +284,45 @@
   longint      model_count [5];
   logic [2:0]  model_flags = '0;
   logic [31:0] retry_history [$];
+  longint      sampled_events [5];
+  longint      earlier_events [5][2];  // events sampled at the last edge and the one before
+  logic        acknowledge_before = 1'b0;
+  logic        write_before = 1'b0;
+  logic [2:0]  select_before = '0;
+  int          counter_clears = 0;
 
   always @(posedge core_clk) begin
+    sampled_events[0] = $countones(conflict_event);
+    sampled_events[1] = $countones(retry_event);
+    sampled_events[2] = $countones(drop_event);
+    sampled_events[3] = $countones(malformed_result) + $countones(malformed_request);
+    sampled_events[4] = $countones(copy_event);
     if (!rst_sync_n) begin
       for (int i = 0; i < 5; i++) begin
         model_count[i] = 0;
       end
       model_flags = '0;
     end else begin
-      model_count[0] += $countones(conflict_event);
-      model_count[1] += $countones(retry_event);
-      model_count[2] += $countones(drop_event);
-      model_count[3] += $countones(malformed_result) + $countones(malformed_request);
-      model_count[4] += $countones(copy_event);
+      for (int i = 0; i < 5; i++) begin
+        model_count[i] += sampled_events[i];
+      end
       model_flags |= {|malformed_request, |malformed_result, |drop_event};
+
+      // The edge that raised the acknowledge of a counter write loaded the events sampled one edge
+      // before it, so the count restarts from there.
+      if (access_acknowledge && !acknowledge_before && write_before && select_before >= 3'd1 && select_before <= 3'd5) begin
+        model_count[select_before - 1] = earlier_events[select_before - 1][1] + earlier_events[select_before - 1][0]
+                                         + sampled_events[select_before - 1];
+        counter_clears++;
+      end
     end
+    for (int i = 0; i < 5; i++) begin
+      earlier_events[i][1] = rst_sync_n ? earlier_events[i][0] : 0;
+      earlier_events[i][0] = rst_sync_n ? sampled_events[i] : 0;
+    end
+    acknowledge_before = access_acknowledge;
+    write_before = access_write;
+    select_before = access_select;
     if (retry_history.size() > 4000) begin
       void'(retry_history.pop_front());
     end
@@ -571,6 +595,7 @@
     $display("note: a counter read with the link up took %0d wait states", last_wait_cycles);
     ahb_write(CONFLICT_ADDRESS, 32'h0, error);
     check(!error, "write to a counter got ERROR");
+    check(last_wait_cycles >= 1, "a counter write had no wait state");
     traffic = 1'b0;
     core_cycles(10);
     ahb_expect(CONFLICT_ADDRESS, 32'(model_count[0]), "CNT_CONFLICT");
@@ -584,6 +609,34 @@
     ahb_write(ERR_FLAGS_ADDRESS, 32'h5, error);
     ahb_expect(ERR_FLAGS_ADDRESS, 32'h0, "ERR_FLAGS after clearing bits 0 and 2");
 
+    // COUNTER CLEARS UNDER TRAFFIC
+    // Each counter is written with other data under traffic, and every count is compared once the
+    // traffic stops.
+    for (int i = 0; i < 5; i++) begin
+      logic [11:0] address;
+      address = CONFLICT_ADDRESS + 12'(4 * i);
+      traffic = 1'b1;
+      core_cycles(40);
+
+      // The master presents an address phase right after an hclk edge. Presented later, it would
+      // be held through the wait states and taken a second time.
+      hclk_cycles(1);
+      ahb_write(address, $urandom, error);
+      check(!error, $sformatf("clear of the counter at 0x%03h got ERROR", address));
+      core_cycles(5);
+      traffic = 1'b0;
+      core_cycles(10);
+      ahb_expect(CONFLICT_ADDRESS, 32'(model_count[0]), "CNT_CONFLICT after a clear");
+      ahb_expect(RETRY_ADDRESS, 32'(model_count[1]), "CNT_RETRY after a clear");
+      ahb_expect(DROP_ADDRESS, 32'(model_count[2]), "CNT_DROP after a clear");
+      ahb_expect(MALFORMED_ADDRESS, 32'(model_count[3]), "CNT_MALFORMED after a clear");
+      ahb_expect(COPY_ADDRESS, 32'(model_count[4]), "CNT_COPY after a clear");
+      ahb_expect(ERR_FLAGS_ADDRESS, {29'd0, model_flags}, "ERR_FLAGS after a counter clear");
+    end
+    check(counter_clears == 6, $sformatf("%0d counter clears seen, 6 expected", counter_clears));
+    ahb_write(ERR_FLAGS_ADDRESS, 32'h7, error);
+    model_flags = '0;
+
     // Counter wrap at 2^32
     force u_counters.copy_count = 32'hFFFF_FFF8;
     core_cycles(1);
--- a/tb/wbx_counter_clear_checks.sv
+++ b/tb/wbx_counter_clear_checks.sv
@@ -0,0 +1,111 @@
+// Counter clear checks inside the counters and the AHB slave, bound to every instance of each.
+// They reach inside the design, so they are compiled into RTL runs only and design.json does not list them.
+module wbx_counter_clear_checks (
+  input logic             clk,
+  input logic             rst_n,
+  input logic             request_synced,
+  input logic             acknowledge,
+  input logic [2:0]       select,
+  input logic             write,
+  input logic [2:0]       clear,
+  input logic [4:0][31:0] count,
+  input logic [4:0][31:0] increment
+);
+
+  bit                sampled = 1'b0;
+  logic              reset_released_before;
+  logic              request_before;
+  logic              acknowledge_before;
+  logic [2:0]        select_before;
+  logic              write_before;
+  logic [2:0]        clear_before;
+  logic [4:0][31:0]  count_before;
+  logic [4:0][31:0]  increment_before;
+  bit [4:0]          reported = '0;
+
+  // COUNTER UPDATE
+  // The edge that raises the acknowledge of a counter write loads that counter with the registered
+  // increment. Every other edge out of reset adds it.
+  always @(posedge clk) begin
+    if (sampled && reset_released_before) begin
+      for (int k = 0; k < 5; k++) begin
+        bit taken;
+        logic [31:0] expected;
+        taken = acknowledge && !acknowledge_before && write_before && select_before == 3'(k + 1);
+        expected = taken ? increment_before[k] : count_before[k] + increment_before[k];
+        if (taken && count[k] !== expected)
+          $error("counter %0d is %0d after the edge that takes its clear, %0d expected (count %0d, registered increment %0d)", k,
+                 count[k], expected, count_before[k], increment_before[k]);
+        else if (count[k] !== expected)
+          $error("counter %0d is %0d after an edge without a clear, %0d expected (count %0d, registered increment %0d)", k,
+                 count[k], expected, count_before[k], increment_before[k]);
+        if (taken && increment_before[k] != 0 && !reported[k]) begin
+          reported[k] = 1'b1;
+          $display("counter %0d cleared at an edge with a registered increment of %0d", k, increment_before[k]);
+        end
+      end
+    end
+
+    // The core decodes the address, write bit and data while it sees the request and has not answered it
+    if (sampled && reset_released_before && rst_n && request_before && !acknowledge_before && request_synced && !acknowledge
+        && {select, write, clear} !== {select_before, write_before, clear_before})
+      $error("access fields changed from %0d/%0b/%b to %0d/%0b/%b while the core could take the request", select_before,
+             write_before, clear_before, select, write, clear);
+
+    sampled <= 1'b1;
+    reset_released_before <= rst_n;
+    request_before <= request_synced;
+    acknowledge_before <= acknowledge;
+    select_before <= select;
+    write_before <= write;
+    clear_before <= clear;
+    count_before <= count;
+    increment_before <= increment;
+  end
+
+endmodule
+
+module wbx_access_field_checks (
+  input logic       hclk,
+  input logic       request,
+  input logic [2:0] select,
+  input logic       write,
+  input logic [2:0] clear
+);
+
+  bit         sampled = 1'b0;
+  logic       request_before;
+  logic [6:0] fields_before;
+
+  // FIELDS HELD WITH THE REQUEST
+  always @(posedge hclk) begin
+    if (sampled && request_before && {select, write, clear} !== fields_before)
+      $error("access fields changed from %h to %h across an hclk edge with the request high", fields_before,
+             {select, write, clear});
+    sampled <= 1'b1;
+    request_before <= request;
+    fields_before <= {select, write, clear};
+  end
+
+endmodule
+
+bind wbx_conflict_counters wbx_counter_clear_checks u_clear_checks (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .request_synced (request_synced),
+  .acknowledge    (access_acknowledge),
+  .select         (access_select),
+  .write          (access_write),
+  .clear          (access_clear),
+  .count          ({copy_count, malformed_count, drop_count, retry_count, conflict_count}),
+  .increment      ({32'(copy_increment), 32'(malformed_increment), 32'(drop_increment), 32'(retry_increment),
+                    32'(conflict_increment)})
+);
+
+bind wbx_ahb_regs wbx_access_field_checks u_field_checks (
+  .hclk    (hclk),
+  .request (access_request),
+  .select  (access_select),
+  .write   (access_write),
+  .clear   (access_clear)
+);
