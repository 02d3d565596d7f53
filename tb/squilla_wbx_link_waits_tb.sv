`timescale 1ns / 1ps

// WAIT STATES WHILE THE LINK TO THE CORE DOMAIN COMES UP
// Measures two rows of the wait-state table of the Squilla-WBX interface ("Transfers") on the
// top's RTL with the document's clocks, and fails where a measured figure breaks the table:
//   hresetn: an access to a counter or ERR_FLAGS whose address phase is in the first hclk cycle
//            after hresetn rises, with the link up and no core reset near, for every reset length
//            from 1 to 8 cycles, from each of five starting phases;
//   STATUS:  an access whose address phase follows the first STATUS read whose bit 0 is 0 after
//            one that was 1 (STATUS read back to back from the reset on), by default in that
//            read's data phase, in three groups of cases:
//            alone   a core reset of 1 to 8 cycles, nine starting phases;
//            hresetn a core reset of 1, 2 or 4 cycles that starts from 16 core cycles before to
//                    12 after the release of an hresetn of 1, 2, 4 or 6 cycles, five phases
//                    (a case whose flag was seen only while hresetn was low has no such read);
//            pair    a core reset of 1 or 2 cycles that starts 1 to 24 core cycles after the
//                    release of a core reset of 1 or 4 cycles, nine phases.
//            An access that the AHB side answers with ERROR because it sees the flag of a later
//            reset is not measured; STATUS is then read again until bit 0 falls once more.
// No traffic runs, so every counter and ERR_FLAGS read 0, and each OKAY access must return 0.
// A starting phase is the count of hclk cycles modulo 5, or of core cycles modulo 9, at which a
// case starts. The clocks are 2.000 ns and 1.111 ns, so 5 hclk cycles are 1 ps longer than 9
// core cycles and the edges' alignment drifts by 1 ps every 10 ns through the run.
//
// +chip=MASK models synchronizers that take one edge more, as the interface allows in the
// chip: each set bit makes one synchronizer bit take one more edge for every change of its input,
// bit 0 the AHB side's core-reset flag, 1 its link ready, 2 its acknowledge, 3 the core side's
// link down and 4 its access request. +chip=-1 runs every one of the 31 combinations. With
// +random=SEED, each change of a selected bit takes one edge more or not, at random. The bench
// then checks the chip's figures. +verbose prints each measured access.
//
// +hclk_period_ps=N runs hclk at N ps instead of 2000; a period a few ps off 2000 makes the
// alignment drift by that many ps every hclk cycle, so that each case starts at another one.
// +gap=N puts N idle hclk cycles between the data phase of the STATUS read that shows bit 0 as 0
// and the address phase of the measured access. With 1 or more, a later core reset's flag can come
// and go within the gap unseen by STATUS; such an access follows a reset that no read showed, so
// it is counted apart and checked against the least and most of any OKAY access only.
//
// Ends with LINK WAITS PASS, or LINK WAITS FAIL and the count of errors.
module squilla_wbx_link_waits_tb;

  // RUN SETTINGS
  // core_clk 1.111 ns as 555 ps high and 556 ps low, since delays round to whole picoseconds
  localparam int CORE_PERIOD_PS = 1111;
  localparam real CORE_HALF_PERIOD = 0.5555;  // for cycle counts only
  localparam int HCLK_PERIOD_PS = 2000;
  localparam real HCLK_PHASE = 0.37;
  localparam int AHB_TIMEOUT = 64;
  localparam int POLL_LIMIT = 80;

  // The interface's figures: in simulation, and at most in the chip. The STATUS row's groups
  // are alone, hresetn and pair (above). In simulation no OKAY access to a core register waits
  // fewer than LEAST_WAITS.
  localparam int LEAST_WAITS = 5;
  localparam int ANY_WAITS = 12;
  localparam int ANY_CHIP_WAITS = 17;
  localparam int AFTER_HRESETN_WAITS = 12;
  localparam int AFTER_HRESETN_CHIP_WAITS = 17;
  localparam int ALONE = 0;
  localparam int NEAR_HRESETN = 1;
  localparam int PAIR = 2;
  localparam int AFTER_FLAG_ALONE_WAITS = 8;
  localparam int AFTER_FLAG_NEAR_WAITS = 11;
  localparam int AFTER_FLAG_ALONE_CHIP_WAITS = 13;
  localparam int AFTER_FLAG_NEAR_CHIP_WAITS = 16;

  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ERR_FLAGS = 12'h010;
  localparam logic [11:0] ADDRESS_CNT_CONFLICT = 12'h020;
  localparam int CORE_REGISTERS = 6;

  int errors;
  int core_cycle;
  int hclk_cycle;
  int access_index;
  int chip_mask;
  bit verbose;  // +verbose: a line for each measured access
  bit random_slow;
  int seed;
  int hclk_period_ps;
  int gap;
  real hclk_half_period;

  // Measured wait states of each row: least and most, and the case of the most
  int after_hresetn_least;
  int after_hresetn_most;
  string after_hresetn_most_case;
  int after_flag_least [3];
  int after_flag_most [3];
  string after_flag_most_case [3];
  int after_flag_cases [3];
  int cut_cases;
  int hidden_cases;  // accesses after a flag that came and went between the STATUS read and them
  int hidden_most;
  int unseen_cases;  // hresetn cases whose flag fell before the first STATUS read
  bit flag_in_access;  // the AHB side saw the core-reset flag since the STATUS read that showed 0


  // PORTS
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

  // A single slave on the bus sees its own HREADYOUT as HREADY
  assign hready = hreadyout;

  squilla_wbx dut (
    .wb_valid   (wb_valid),
    .wb_class   (wb_class),
    .wb_tag     (wb_tag),
    .wb_data    (wb_data),
    .rq_valid   (rq_valid),
    .rq_replay  (rq_replay),
    .rq_tag     (rq_tag),
    .op_valid   (op_valid),
    .op_retry   (op_retry),
    .op_data    (op_data),
    .cr_free    (cr_free),
    .cr_ready   (cr_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #((CORE_PERIOD_PS / 2) * 0.001) core_clk = ~core_clk;
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 0.001) core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    // whole picoseconds: an odd period's two halves differ by 1 ps
    forever begin
      #((hclk_period_ps / 2) * 0.001) hclk = ~hclk;
      #((hclk_period_ps - hclk_period_ps / 2) * 0.001) hclk = ~hclk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  always @(posedge hclk)
    if (dut.u_ahb_regs.flag_synced === 1'b1)
      flag_in_access <= 1'b1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR hclk cycle %0d: %s", hclk_cycle, message);
  endfunction

  // SYNCHRONIZERS THAT TAKE ONE EDGE MORE
  // The bench takes over the first stage of the three synchronizers on the path between AHB and
  // the core domain. A selected bit keeps its old value for one edge after each change of its input.
  logic [3:0] ahb_stage1;
  logic [1:0] core_stage1;
  logic       request_stage1;
  logic [3:0] ahb_held;
  logic [1:0] core_held;
  logic       request_held;
  logic [3:0] ahb_slow;
  logic [1:0] core_slow;
  logic       request_slow;

  function automatic bit slow_now();
    return !random_slow || $random(seed) % 2 != 0;
  endfunction

  // {acknowledge, BIST done, link ready, core-reset flag}; never reset
  always @(posedge hclk)
    for (int i = 0; i < 4; i++)
      if (ahb_slow[i] && dut.u_ahb_regs.u_core_sync.d[i] !== ahb_stage1[i] && !ahb_held[i] && slow_now())
        ahb_held[i] <= 1'b1;
      else begin
        ahb_stage1[i] <= dut.u_ahb_regs.u_core_sync.d[i];
        ahb_held[i] <= 1'b0;
      end

  // {BIST request, link down}; reset to 2'b10 by the core domain's reset
  always @(posedge core_clk)
    if (!dut.u_bist_control.u_ahb_sync.rst_n) begin
      core_stage1 <= 2'b10;
      core_held <= '0;
    end
    else
      for (int i = 0; i < 2; i++)
        if (core_slow[i] && dut.u_bist_control.u_ahb_sync.d[i] !== core_stage1[i] && !core_held[i] && slow_now())
          core_held[i] <= 1'b1;
        else begin
          core_stage1[i] <= dut.u_bist_control.u_ahb_sync.d[i];
          core_held[i] <= 1'b0;
        end

  // access request; reset to 1 by the core domain's reset
  always @(posedge core_clk)
    if (!dut.u_conflict_counters.u_request_sync.rst_n) begin
      request_stage1 <= 1'b1;
      request_held <= 1'b0;
    end
    else if (request_slow && dut.u_conflict_counters.u_request_sync.d !== request_stage1 && !request_held && slow_now())
      request_held <= 1'b1;
    else begin
      request_stage1 <= dut.u_conflict_counters.u_request_sync.d;
      request_held <= 1'b0;
    end

  task automatic take_over_synchronizers(int mask);
    ahb_slow = {mask[2], 1'b0, mask[1], mask[0]};
    core_slow = {1'b0, mask[3]};
    request_slow = mask[4];
    ahb_held = '0;
    core_held = '0;
    request_held = 1'b0;
    ahb_stage1 = dut.u_ahb_regs.u_core_sync.stage1;
    core_stage1 = dut.u_bist_control.u_ahb_sync.stage1;
    request_stage1 = dut.u_conflict_counters.u_request_sync.stage1;
    force dut.u_ahb_regs.u_core_sync.stage1 = ahb_stage1;
    force dut.u_bist_control.u_ahb_sync.stage1 = core_stage1;
    force dut.u_conflict_counters.u_request_sync.stage1 = request_stage1;
  endtask

  // AHB
  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
  endtask

  // Called at a falling edge of hclk: the address phase is taken at the next rising edge
  task automatic ahb_address_phase(logic [11:0] address);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
  endtask

  // From the falling edge after the address phase's rising edge, to the falling edge after the
  // data phase ends
  task automatic ahb_data_phase(output logic [31:0] data, output bit error, output int waits);
    ahb_idle();
    waits = 0;
    while (!hreadyout && waits <= AHB_TIMEOUT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits > AHB_TIMEOUT)
      fail("AHB transfer never completed");
    data = hrdata;
    error = hresp;
  endtask

  function automatic logic [11:0] next_core_register();
    access_index = (access_index + 1) % CORE_REGISTERS;
    return access_index == 0 ? ADDRESS_ERR_FLAGS : ADDRESS_CNT_CONFLICT + 12'(4 * (access_index - 1));
  endfunction

  // A core-register read from the current falling edge, expected OKAY with 0
  task automatic core_read(string what, output int waits);
    logic [31:0] data;
    logic [11:0] address;
    bit error;
    address = next_core_register();
    ahb_address_phase(address);
    @(negedge hclk);
    ahb_data_phase(data, error, waits);
    if (error || data !== 32'd0)
      fail($sformatf("%s: read of 0x%03h gave 0x%08h with %s after %0d wait states, OKAY with 0 expected", what,
                     address, data, error ? "ERROR" : "OKAY", waits));
  endtask

  // Waits until the link is up: a core-register read that answers OKAY, then a quiet bus for 8
  // cycles
  task automatic wait_link_up();
    int waits;
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 40; i++) begin
      @(negedge hclk);
      ahb_address_phase(ADDRESS_CNT_CONFLICT);
      @(negedge hclk);
      ahb_data_phase(data, error, waits);
      if (verbose)
        $display("link-up read: %s after %0d wait states", error ? "ERROR" : "OKAY", waits);
      if (!error)
        break;
      if (i == 39)
        fail("the link to the core domain did not come up");
    end
    repeat (8) @(negedge hclk);
  endtask

  task automatic align_hclk(int phase);
    do
      @(negedge hclk);
    while (hclk_cycle % 5 != phase);
  endtask

  // ROWS
  task automatic note_after_hresetn(string what, int waits);
    int limit;
    limit = chip_mask == 0 ? AFTER_HRESETN_WAITS : AFTER_HRESETN_CHIP_WAITS;
    if (verbose)
      $display("%s: %0d wait states", what, waits);
    if (waits < after_hresetn_least)
      after_hresetn_least = waits;
    if (waits > after_hresetn_most) begin
      after_hresetn_most = waits;
      after_hresetn_most_case = what;
    end
    if (chip_mask == 0 ? waits != limit : waits > limit)
      fail($sformatf("%s: %0d wait states, %s%0d expected", what, waits, chip_mask == 0 ? "" : "at most ", limit));
  endtask

  function automatic int after_flag_limit(int group);
    if (chip_mask == 0)
      return group == ALONE ? AFTER_FLAG_ALONE_WAITS : AFTER_FLAG_NEAR_WAITS;
    return group == ALONE ? AFTER_FLAG_ALONE_CHIP_WAITS : AFTER_FLAG_NEAR_CHIP_WAITS;
  endfunction

  task automatic note_after_flag(int group, string what, int waits);
    int limit;
    limit = after_flag_limit(group);
    after_flag_cases[group]++;
    if (verbose)
      $display("%s: %0d wait states", what, waits);
    if (waits < after_flag_least[group])
      after_flag_least[group] = waits;
    if (waits > after_flag_most[group]) begin
      after_flag_most[group] = waits;
      after_flag_most_case[group] = what;
    end
    if (waits > limit)
      fail($sformatf("%s: %0d wait states, at most %0d expected", what, waits, limit));
    if (chip_mask == 0 && waits < LEAST_WAITS)
      fail($sformatf("%s: %0d wait states, at least %0d expected", what, waits, LEAST_WAITS));
  endtask

  // An access after a core-reset flag that came and went after the last STATUS read
  task automatic note_hidden(string what, int waits);
    int limit;
    limit = chip_mask == 0 ? ANY_WAITS : ANY_CHIP_WAITS;
    hidden_cases++;
    if (waits > hidden_most)
      hidden_most = waits;
    if (verbose)
      $display("%s: %0d wait states after a flag that STATUS did not show", what, waits);
    if (waits > limit)
      fail($sformatf("%s: %0d wait states after a flag that STATUS did not show, at most %0d expected", what, waits,
                     limit));
    if (chip_mask == 0 && waits < LEAST_WAITS)
      fail($sformatf("%s: %0d wait states, at least %0d expected", what, waits, LEAST_WAITS));
  endtask

  // An access in the first cycle after an hresetn of the given length
  task automatic after_hresetn(int length, int phase);
    int waits;
    string what;
    wait_link_up();
    align_hclk(phase);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
    what = $sformatf("hresetn of %0d cycles, phase %0d, mask %0d", length, phase, chip_mask);
    core_read(what, waits);
    note_after_hresetn(what, waits);
  endtask

  // STATUS read back to back from the current falling edge, for at most POLL_LIMIT reads; in the
  // cycle after the first read of bit 0 as 0 that follows a read of 1, a core-register read. An
  // ERROR answer needs the flag seen during the access, and STATUS is then read again.
  task automatic poll_then_read(int group, string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] address;
    bit seen_set;
    bit error;
    int waits;
    seen_set = 0;
    ahb_address_phase(ADDRESS_STATUS);
    for (int i = 0; i < POLL_LIMIT; i++) begin
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail($sformatf("%s: STATUS read with a wait state or ERROR", what));
        return;
      end
      status = hrdata;
      if (status[0])
        seen_set = 1;
      else if (seen_set) begin
        address = next_core_register();
        flag_in_access = 0;
        if (gap > 0) begin
          ahb_idle();
          repeat (gap) @(negedge hclk);
        end
        ahb_address_phase(address);
        @(negedge hclk);
        ahb_data_phase(data, error, waits);
        if (error && flag_in_access) begin
          cut_cases++;
          if (verbose)
            $display("%s: ERROR after %0d wait states, the flag of the later reset seen", what, waits);
          seen_set = 1;
        end
        else begin
          if (error || data !== 32'd0)
            fail($sformatf("%s: read of 0x%03h gave 0x%08h with %s after %0d wait states, OKAY with 0 expected", what,
                           address, data, error ? "ERROR" : "OKAY", waits));
          if (flag_in_access)
            note_hidden(what, waits);
          else
            note_after_flag(group, what, waits);
          return;
        end
      end
      ahb_address_phase(ADDRESS_STATUS);
    end
    ahb_idle();
    if (seen_set || group != NEAR_HRESETN)
      fail($sformatf("%s: STATUS bit 0 did not %s within %0d reads", what, seen_set ? "fall again" : "rise", POLL_LIMIT));
    else
      unseen_cases++;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // A core reset alone, from the given phase of core_clk against hclk
  task automatic after_core_reset(int length, int phase);
    string what;
    wait_link_up();
    do
      @(negedge core_clk);
    while (core_cycle % 9 != phase);
    what = $sformatf("core reset of %0d cycles, phase %0d, mask %0d", length, phase, chip_mask);
    fork
      core_reset_pulse(length);
      begin
        @(negedge hclk);
        poll_then_read(ALONE, what);
      end
    join
    ahb_idle();
  endtask

  // An hresetn, and a core reset that starts offset core cycles after the falling edge of hclk
  // that releases hresetn (before it where negative). STATUS is read from the first cycle after
  // hresetn.
  task automatic hresetn_and_core_reset(int hreset_length, int core_length, int offset, int phase);
    string what;
    int start;
    wait_link_up();
    align_hclk(phase);
    what = $sformatf("hresetn of %0d cycles, core reset of %0d cycles %0d core cycles after its release, phase %0d, mask %0d",
                     hreset_length, core_length, offset, phase, chip_mask);
    // the release edge lies hreset_length hclk cycles after hresetn falls, 1.8 core cycles each
    start = $rtoi($floor(hreset_length * 2.0 * hclk_half_period / (2.0 * CORE_HALF_PERIOD))) + offset;
    fork
      begin
        if (start > 0)
          repeat (start) @(negedge core_clk);
        core_reset_pulse(core_length);
      end
      begin
        if (start < 0) begin
          repeat (-start) @(negedge core_clk);
          @(negedge hclk);
        end
        hresetn = 1'b0;
        repeat (hreset_length) @(negedge hclk);
        hresetn = 1'b1;
        poll_then_read(NEAR_HRESETN, what);
      end
    join
    ahb_idle();
  endtask

  // Two core resets: the second starts gap core cycles after the release of the first. STATUS is
  // read from the second's start.
  task automatic core_reset_pair(int first_length, int second_length, int gap, int phase);
    string what;
    wait_link_up();
    do
      @(negedge core_clk);
    while (core_cycle % 9 != phase);
    what = $sformatf("core reset of %0d cycles, then one of %0d cycles %0d core cycles after its release, phase %0d, mask %0d",
                     first_length, second_length, gap, phase, chip_mask);
    core_reset_pulse(first_length);
    repeat (gap - 1) @(negedge core_clk);
    fork
      core_reset_pulse(second_length);
      begin
        @(negedge hclk);
        poll_then_read(PAIR, what);
      end
    join
    ahb_idle();
  endtask

  // SWEEP
  task automatic sweep();
    for (int length = 1; length <= 8; length++)
      for (int phase = 0; phase < 5; phase++)
        after_hresetn(length, phase);
    for (int length = 1; length <= 8; length++)
      for (int phase = 0; phase < 9; phase++)
        after_core_reset(length, phase);
    for (int i = 0; i < 4; i++)
      for (int core_length = 1; core_length <= 4; core_length *= 2)
        for (int offset = -16; offset <= 12; offset++)
          for (int phase = 0; phase < 5; phase++)
            hresetn_and_core_reset(i == 3 ? 6 : 1 << i, core_length, offset, phase);
    for (int first_length = 1; first_length <= 4; first_length += 3)
      for (int second_length = 1; second_length <= 2; second_length++)
        for (int gap = 1; gap <= 24; gap++)
          for (int phase = 0; phase < 9; phase++)
            core_reset_pair(first_length, second_length, gap, phase);
  endtask

  initial begin
    int first_mask;
    int last_mask;
    errors = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    access_index = 0;
    after_hresetn_least = 1000;
    after_hresetn_most = -1;
    for (int group = 0; group < 3; group++) begin
      after_flag_least[group] = 1000;
      after_flag_most[group] = -1;
      after_flag_cases[group] = 0;
    end
    cut_cases = 0;
    hidden_cases = 0;
    hidden_most = -1;
    unseen_cases = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("hclk_period_ps=%d", hclk_period_ps))
      hclk_period_ps = HCLK_PERIOD_PS;
    if (hclk_period_ps < 1500 || hclk_period_ps > 2500)
      fail($sformatf("bench: +hclk_period_ps=%0d is outside 1500 to 2500", hclk_period_ps));
    hclk_half_period = hclk_period_ps / 2000.0;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    if (gap < 0 || gap > 4)
      fail($sformatf("bench: +gap=%0d is outside 0 to 4", gap));
    $display("hclk period %0d ps, core_clk period %0d ps, %0d idle cycles before the access after STATUS", hclk_period_ps,
             CORE_PERIOD_PS, gap);
    random_slow = $value$plusargs("random=%d", seed);
    if (!$value$plusargs("chip=%d", chip_mask))
      chip_mask = 0;
    first_mask = chip_mask < 0 ? 1 : chip_mask;
    last_mask = chip_mask < 0 ? 31 : chip_mask;

    wb_valid = '0;
    wb_class = '0;
    wb_tag = '0;
    wb_data = '0;
    rq_valid = '0;
    rq_replay = '0;
    rq_tag = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    hwdata = '0;
    ahb_idle();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(40.0);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int mask = first_mask; mask <= last_mask; mask++) begin
      chip_mask = mask;
      if (mask != 0)
        take_over_synchronizers(mask);
      sweep();
    end

    $display("first access after hresetn: %0d to %0d wait states (most: %s)", after_hresetn_least,
             after_hresetn_most, after_hresetn_most_case);
    for (int group = 0; group < 3; group++) begin
      $display("access right after STATUS bit 0 reads 0, %s: %0d cases, %0d to %0d wait states (most: %s)",
               group == ALONE ? "core reset alone" : group == NEAR_HRESETN ? "core reset near hresetn" : "two core resets",
               after_flag_cases[group], after_flag_least[group], after_flag_most[group], after_flag_most_case[group]);
      if (after_flag_cases[group] == 0)
        fail("bench: a group of the STATUS row was never measured");
    end
    $display("accesses answered ERROR on the flag of a later reset, not measured: %0d", cut_cases);
    $display("accesses after a later reset's flag that STATUS did not show: %0d, at most %0d wait states", hidden_cases,
             hidden_most);
    $display("hresetn cases whose flag was seen only while hresetn was low, not measured: %0d", unseen_cases);
    if (after_hresetn_most < 0)
      fail("bench: the hresetn row was never measured");
    if (errors == 0)
      $display("LINK WAITS PASS");
    else
      $display("LINK WAITS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
