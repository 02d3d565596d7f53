// Unit testbench of the AHB slave, TAP, BIST control and counters across their three clocks.
`timescale 1ps/1ps
module wbx_control_tb;

  localparam int DRIVE = 100;
  localparam int TCK_HALF = 10000;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] BIST_CTRL_ADDRESS = 12'h008;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h00C;
  localparam logic [11:0] ERR_FLAGS_ADDRESS = 12'h010;
  localparam logic [11:0] CONFLICT_ADDRESS = 12'h020;
  localparam logic [11:0] RETRY_ADDRESS = 12'h024;
  localparam logic [11:0] DROP_ADDRESS = 12'h028;
  localparam logic [11:0] MALFORMED_ADDRESS = 12'h02C;
  localparam logic [11:0] COPY_ADDRESS = 12'h030;

  // CLOCKS AND RESETS
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        hclk_run = 1'b1;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_sync_n;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b1;

  always begin
    #555 core_clk = 1'b1;
    #556 core_clk = 1'b0;
  end

  initial begin
    forever begin
      #1000;
      if (hclk_run || hclk) begin
        hclk = ~hclk;
      end
    end
  end

  wbx_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (rst_sync_n)
  );

  // DEVICE UNDER TEST
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  logic        cr_ready;
  logic        bist_window;
  logic        bist_start;
  logic [4:0]  engine_busy;
  logic [4:0]  engine_done;
  logic [9:0]  engine_fail;

  logic        ahb_reset_flag;
  logic        ahb_link_ready;
  logic        ahb_link_down;
  logic        ahb_bist_request;
  logic        ahb_bist_done;
  logic [9:0]  ahb_bist_fail;
  logic        tap_reset_flag;
  logic        tap_link_ready;
  logic        tap_link_down;
  logic        tap_bist_request;
  logic        tap_bist_done;
  logic [9:0]  tap_bist_fail;

  logic        access_request;
  logic [2:0]  access_select;
  logic        access_write;
  logic [2:0]  access_clear;
  logic        access_acknowledge;
  logic [31:0] access_data;

  logic [11:0] conflict_event = '0;
  logic [11:0] retry_event = '0;
  logic [9:0]  drop_event = '0;
  logic [7:0]  malformed_result = '0;
  logic [11:0] malformed_request = '0;
  logic [11:0] copy_event = '0;

  wbx_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr[11:2]),
    .htrans             (htrans[1]),
    .hwrite             (hwrite),
    .hwdata             (hwdata[2:0]),
    .hready             (hreadyout),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .core_reset_flag    (ahb_reset_flag),
    .core_link_ready    (ahb_link_ready),
    .link_down          (ahb_link_down),
    .access_request     (access_request),
    .access_select      (access_select),
    .access_write       (access_write),
    .access_clear       (access_clear),
    .access_acknowledge (access_acknowledge),
    .access_data        (access_data),
    .bist_request       (ahb_bist_request),
    .bist_done          (ahb_bist_done),
    .bist_fail          (ahb_bist_fail)
  );

  wbx_conflict_counters u_counters (
    .clk                (core_clk),
    .rst_n              (rst_sync_n),
    .conflict_event     (conflict_event),
    .retry_event        (retry_event),
    .drop_event         (drop_event),
    .malformed_result   (malformed_result),
    .malformed_request  (malformed_request),
    .copy_event         (copy_event),
    .ahb_link_ready     (ahb_link_ready),
    .access_request     (access_request),
    .access_select      (access_select),
    .access_write       (access_write),
    .access_clear       (access_clear),
    .access_acknowledge (access_acknowledge),
    .access_data        (access_data)
  );

  wbx_bist_control u_bist_control (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .cr_ready         (cr_ready),
    .bist_window      (bist_window),
    .bist_start       (bist_start),
    .engine_done      (engine_done),
    .engine_fail      (engine_fail),
    .ahb_reset_flag   (ahb_reset_flag),
    .ahb_link_ready   (ahb_link_ready),
    .ahb_link_down    (ahb_link_down),
    .ahb_bist_request (ahb_bist_request),
    .ahb_bist_done    (ahb_bist_done),
    .ahb_bist_fail    (ahb_bist_fail),
    .tap_reset_flag   (tap_reset_flag),
    .tap_link_ready   (tap_link_ready),
    .tap_link_down    (tap_link_down),
    .tap_bist_request (tap_bist_request),
    .tap_bist_done    (tap_bist_done),
    .tap_bist_fail    (tap_bist_fail)
  );

  wbx_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .core_reset_flag (tap_reset_flag),
    .core_link_ready (tap_link_ready),
    .link_down       (tap_link_down),
    .bist_request    (tap_bist_request),
    .bist_done       (tap_bist_done),
    .bist_fail       (tap_bist_fail)
  );

  // ENGINE STUBS
  // Each engine is busy for its own number of cycles and reports the fail bits planted at its start.
  int          run_length = 40;
  logic [9:0]  planted_fail = '0;
  int          remaining [5];
  logic [9:0]  run_fail;

  always @(posedge core_clk) begin
    for (int g = 0; g < 5; g++) begin
      if (!rst_sync_n) begin
        engine_busy[g] <= 1'b0;
        engine_done[g] <= 1'b0;
        engine_fail[2*g+:2] <= '0;
        remaining[g] <= 0;
      end else begin
        engine_done[g] <= 1'b0;
        if (bist_start && !engine_busy[g]) begin
          engine_busy[g] <= 1'b1;
          engine_fail[2*g+:2] <= '0;
          run_fail[2*g+:2] <= planted_fail[2*g+:2];
          remaining[g] <= run_length + 7 * g;
        end else if (engine_busy[g]) begin
          remaining[g] <= remaining[g] - 1;
          if (remaining[g] == 1) begin
            engine_busy[g] <= 1'b0;
            engine_done[g] <= 1'b1;
            engine_fail[2*g+:2] <= run_fail[2*g+:2];
          end
        end
      end
    end
  end

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // CORE CYCLE MONITOR
  // Edge numbers follow the specification: E0 is the first edge that samples core_rst_n high.
  int          core_edge = 0;
  int          reset_release_edge = -1;
  logic        ready_expected = 1'b0;
  logic        ready_seen = 1'b0;
  logic        window_seen = 1'b0;
  int          window_edge = 0;
  int          last_done_edge = 0;
  int          start_pulses = 0;
  int          windows_closed = 0;
  int          windows_aborted = 0;
  logic        reset_sampled = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    reset_sampled <= !rst_sync_n;
    if (!core_rst_n) begin
      reset_release_edge <= -1;
      ready_expected <= 1'b1;
    end else if (reset_release_edge < 0) begin
      reset_release_edge <= core_edge;
    end
  end

  always @(negedge core_clk) begin
    if (cr_ready && !ready_seen && ready_expected) begin
      check(core_edge == reset_release_edge + 8,
            $sformatf("cr_ready rose at E0+%0d, expected E0+8", core_edge - reset_release_edge));
      ready_expected = 1'b0;
    end
    if (reset_sampled) begin
      check(!bist_window && !cr_ready && !bist_start, "BIST window, start or cr_ready high during core reset");
    end
    if (bist_window && !window_seen) begin
      window_edge = core_edge;
      check(!cr_ready, "cr_ready high in the first cycle of the BIST window");
    end
    if (bist_start) begin
      start_pulses++;
      check(core_edge == window_edge + 2, $sformatf("bist_start at s+%0d, expected s+2", core_edge - window_edge));
    end
    if (|engine_done) begin
      last_done_edge = core_edge;
    end
    if (!bist_window && window_seen && reset_sampled) begin
      windows_aborted++;
    end
    if (!bist_window && window_seen && !reset_sampled) begin
      windows_closed++;
      check(core_edge == last_done_edge + 1, "bist_window did not fall in the cycle after the last done");
      check(cr_ready, "cr_ready did not rise with the end of the BIST window");
      check(engine_busy == '0, "an engine is still busy when the window ends");
    end
    if (bist_window) begin
      check(!cr_ready, "cr_ready high during the BIST window");
    end
    ready_seen = cr_ready;
    window_seen = bist_window;
  end

  // COUNTER TRAFFIC AND MODEL
  logic        traffic = 1'b0;
  logic        copy_burst = 1'b0;
  longint      model_count [5];
  logic [2:0]  model_flags = '0;
  logic [31:0] retry_history [$];

  always @(posedge core_clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 5; i++) begin
        model_count[i] = 0;
      end
      model_flags = '0;
    end else begin
      model_count[0] += $countones(conflict_event);
      model_count[1] += $countones(retry_event);
      model_count[2] += $countones(drop_event);
      model_count[3] += $countones(malformed_result) + $countones(malformed_request);
      model_count[4] += $countones(copy_event);
      model_flags |= {|malformed_request, |malformed_result, |drop_event};
    end
    if (retry_history.size() > 4000) begin
      void'(retry_history.pop_front());
    end
    retry_history.push_back(u_counters.retry_count);
    #DRIVE;
    if (traffic) begin
      conflict_event = 12'($urandom);
      retry_event = 12'($urandom);
      drop_event = 10'($urandom) & 10'($urandom);
      malformed_result = 8'($urandom) & 8'($urandom) & 8'($urandom);
      malformed_request = 12'($urandom) & 12'($urandom) & 12'($urandom);
      copy_event = 12'($urandom) & 12'($urandom);
    end else begin
      conflict_event = '0;
      retry_event = '0;
      drop_event = '0;
      malformed_result = '0;
      malformed_request = '0;
      copy_event = {12{copy_burst}};
    end
  end

  function automatic logic in_history(input logic [31:0] value);
    foreach (retry_history[i]) begin
      if (retry_history[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // AHB MASTER
  // Drives after the rising edge and samples the registered slave outputs at the falling edge.
  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #DRIVE;
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
  endtask

  int last_wait_cycles = 0;

  task automatic ahb_data(input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #DRIVE;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    wait_cycles = 0;
    @(negedge hclk);
    while (!hreadyout) begin
      if (hresp) begin
        @(negedge hclk);
        check(hreadyout && hresp, "ERROR response is not two cycles");
      end else begin
        wait_cycles++;
        check(wait_cycles < 2000, "transfer never completes");
        if (wait_cycles >= 2000) begin
          break;
        end
        @(negedge hclk);
      end
    end
    read_data = hrdata;
    error = hresp;
    last_wait_cycles = wait_cycles;
    @(posedge hclk);
    #DRIVE;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    ahb_address(1'b0, address);
    ahb_data('0, read_data, error);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] write_data, output logic error);
    logic [31:0] ignored;
    ahb_address(1'b1, address);
    ahb_data(write_data, ignored, error);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic        error;
    ahb_read(address, value, error);
    check(!error, $sformatf("%s read got ERROR", name));
    check(value == expected, $sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic ahb_wait_done(output logic [31:0] status);
    logic error;
    int   polls;
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status, error);
      polls++;
    end while (!status[2] && status[1] && polls < 500);
    check(status[2], $sformatf("AHB BIST run did not finish, STATUS 0x%08h", status));
  endtask

  // TAP MASTER
  // tck idles low; tms and tdi change while it is low and tdo is sampled before the rising edge.
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_value = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic ignored;
    repeat (count) tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    logic ignored;
    repeat (5) tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_wait_done(output logic [11:0] status);
    logic [31:0] captured;
    int          polls;
    polls = 0;
    do begin
      tap_shift_dr(12, 32'h0, captured);
      status = captured[11:0];
      polls++;
    end while (!status[1] && status[0] && polls < 100);
    check(status[1], $sformatf("TAP BIST run did not finish, status 0x%03h", status));
  endtask

  // WAITS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #DRIVE;
  endtask

  task automatic wait_window(input string name);
    int cycles;
    cycles = 0;
    while (!bist_window && cycles < 5000) begin
      core_cycles(1);
      cycles++;
    end
    check(bist_window, {"BIST window did not open: ", name});
  endtask

  task automatic wait_link(input string name);
    int cycles;
    cycles = 0;
    while (!(ahb_link_ready && !u_ahb_regs.link_down) && cycles < 200) begin
      hclk_cycles(1);
      cycles++;
    end
    check(cycles < 200, {"AHB link did not come up: ", name});
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] captured;
  logic [3:0]  instruction_captured;
  logic [11:0] tap_status;
  logic        error;
  int          pulses_before;
  logic [31:0] first_value;
  logic [31:0] second_value;

  initial begin
    // POWER-UP RESET
    // Unknown checks use a reduction XOR, because Icarus gets $isunknown wrong on concatenations.
    // trst_n falls at 1 ps, so the asynchronous reset sees an edge.
    #1;
    trst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #DRIVE;
    trst_n = 1'b1;
    hclk_cycles(4);
    check(((^{hreadyout, hresp, hrdata, ahb_link_down, access_request, ahb_bist_request}) !== 1'bx),
          $sformatf("AHB outputs unknown during reset: %b %b %h %b %b %b", hreadyout, hresp, hrdata, ahb_link_down, access_request, ahb_bist_request));
    check(((^{cr_ready, bist_window, bist_start, ahb_reset_flag, ahb_link_ready,
                       tap_reset_flag, tap_link_ready, ahb_bist_done, tap_bist_done, access_acknowledge}) !== 1'bx),
          $sformatf("core outputs unknown during reset: %b", {cr_ready, bist_window, bist_start, ahb_reset_flag, ahb_link_ready,
                       tap_reset_flag, tap_link_ready, ahb_bist_done, tap_bist_done, access_acknowledge}));
    check(((^{tdo, tap_link_down, tap_bist_request}) !== 1'bx), $sformatf("TAP outputs unknown after trst_n: %b", {tdo, tap_link_down, tap_bist_request}));
    core_rst_n = 1'b1;

    // FIRST TRANSFERS AFTER HRESETN
    // hresetn rises and the first address phase is presented in the same cycle.
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b1;
    ahb_expect(ID_ADDRESS, 32'h5742_0001, "ID in the first cycle after hresetn");
    core_cycles(20);
    ahb_expect(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    check(cr_ready, "cr_ready low after core reset");

    hclk_cycles(3);
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    ahb_expect(ERR_FLAGS_ADDRESS, 32'h0, "ERR_FLAGS in the first cycle after hresetn");
    $display("note: ERR_FLAGS read in the first cycle after hresetn took %0d wait states", last_wait_cycles);
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    ahb_expect(CONFLICT_ADDRESS, 32'h0, "CNT_CONFLICT in the first cycle after hresetn");
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    ahb_write(ERR_FLAGS_ADDRESS, 32'h7, error);
    check(!error, "ERR_FLAGS write in the first cycle after hresetn got ERROR");
    ahb_expect(BIST_CTRL_ADDRESS, 32'h0, "BIST_CTRL reads zero");
    ahb_expect(12'h040, 32'h0, "unmapped address");
    ahb_write(12'h044, 32'hFFFF_FFFF, error);
    check(!error, "write to an unmapped address got ERROR");

    // COUNTER SNAPSHOTS
    traffic = 1'b1;
    core_cycles(300);
    first_value = 0;
    for (int i = 0; i < 20; i++) begin
      ahb_read(RETRY_ADDRESS, value, error);
      check(!error, "CNT_RETRY read under traffic got ERROR");
      check(in_history(value), $sformatf("CNT_RETRY read 0x%08h, a value the counter never held", value));
      check(value > first_value, "CNT_RETRY did not advance between reads");
      first_value = value;
    end
    $display("note: a counter read with the link up took %0d wait states", last_wait_cycles);
    ahb_write(CONFLICT_ADDRESS, 32'h0, error);
    check(!error, "write to a counter got ERROR");
    traffic = 1'b0;
    core_cycles(10);
    ahb_expect(CONFLICT_ADDRESS, 32'(model_count[0]), "CNT_CONFLICT");
    ahb_expect(RETRY_ADDRESS, 32'(model_count[1]), "CNT_RETRY");
    ahb_expect(DROP_ADDRESS, 32'(model_count[2]), "CNT_DROP");
    ahb_expect(MALFORMED_ADDRESS, 32'(model_count[3]), "CNT_MALFORMED");
    ahb_expect(COPY_ADDRESS, 32'(model_count[4]), "CNT_COPY");
    ahb_expect(ERR_FLAGS_ADDRESS, {29'd0, model_flags}, "ERR_FLAGS");
    ahb_write(ERR_FLAGS_ADDRESS, 32'h2, error);
    ahb_expect(ERR_FLAGS_ADDRESS, {29'd0, model_flags & 3'b101}, "ERR_FLAGS after clearing bit 1");
    ahb_write(ERR_FLAGS_ADDRESS, 32'h5, error);
    ahb_expect(ERR_FLAGS_ADDRESS, 32'h0, "ERR_FLAGS after clearing bits 0 and 2");

    // Counter wrap at 2^32
    force u_counters.copy_count = 32'hFFFF_FFF8;
    core_cycles(1);
    release u_counters.copy_count;
    @(negedge core_clk);
    copy_burst = 1'b1;
    @(negedge core_clk);
    copy_burst = 1'b0;
    core_cycles(5);
    ahb_expect(COPY_ADDRESS, 32'h0000_0004, "CNT_COPY after wrapping");

    // BACK-TO-BACK AHB BIST RUNS
    planted_fail = '0;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    check(!error, "BIST start got ERROR");
    ahb_expect(STATUS_ADDRESS, 32'h2, "STATUS right after the first start");
    ahb_wait_done(value);
    check(value[3:0] == 4'b1100, $sformatf("first run STATUS 0x%08h, expected done and pass", value));
    ahb_expect(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after the first run");
    planted_fail = 10'h120;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    ahb_expect(STATUS_ADDRESS, 32'h2, "STATUS right after the second start (no stale pass)");
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    check(!error, "start while busy got ERROR");
    ahb_wait_done(value);
    check(value[3:0] == 4'b0100, $sformatf("second run STATUS 0x%08h, expected done and fail", value));
    ahb_expect(BIST_FAIL_ADDRESS, 32'h120, "BIST_FAIL after the second run");
    core_cycles(100);
    check(start_pulses == 2, $sformatf("%0d BIST starts, expected 2 (start while busy ignored)", start_pulses));

    // TAP IDCODE AND BYPASS
    tap_reset_by_tms();
    tap_shift_dr(32, 32'h0, captured);
    check(captured == 32'h1A57_E001, $sformatf("IDCODE 0x%08h after reset", captured));
    tap_shift_ir(4'b1111, instruction_captured);
    check(instruction_captured == 4'b0001, $sformatf("IR captured 0x%0h", instruction_captured));
    tap_shift_dr(8, 32'hA5, captured);
    check(captured[7:0] == 8'h4A, $sformatf("BYPASS returned 0x%02h, expected 0x4A", captured[7:0]));
    tap_shift_ir(4'b0001, instruction_captured);
    tap_shift_dr(32, 32'h0, captured);
    check(captured == 32'h1A57_E001, $sformatf("IDCODE 0x%08h", captured));
    trst_n = 1'b0;
    #5000;
    trst_n = 1'b1;
    tap_idle(1);
    tap_shift_dr(32, 32'h0, captured);
    check(captured == 32'h1A57_E001, $sformatf("IDCODE 0x%08h after trst_n", captured));

    // TAP BIST RUN
    planted_fail = 10'h003;
    tap_shift_ir(4'b1000, instruction_captured);
    tap_shift_dr(12, 32'h0, captured);
    check(captured[11:0] == 12'h000, $sformatf("TAP BIST status 0x%03h before any run", captured[11:0]));
    tap_shift_dr(12, 32'h1, captured);
    tap_wait_done(tap_status);
    check(tap_status == {10'h003, 2'b10}, $sformatf("TAP BIST status 0x%03h after the run", tap_status));
    ahb_expect(BIST_FAIL_ADDRESS, 32'h120, "AHB BIST_FAIL unchanged by a TAP run");

    // CORE RESET WHILE TCK IS STOPPED
    // The TAP's request is high and the run has begun when the debugger stops tck. A core
    // reset of 10 cycles must not restart the run, and the TAP must see it abandoned.
    run_length = 200;
    planted_fail = 10'h000;
    tap_shift_dr(12, 32'h1, captured);
    tap_idle(1);
    check(tap_bist_request, "TAP request not raised");
    wait_window("TAP run before the core reset");
    core_cycles(5);
    pulses_before = start_pulses;
    @(posedge core_clk);
    #DRIVE;
    core_rst_n = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b1;
    core_cycles(1000);
    check(start_pulses == pulses_before, "a BIST run started again after the core reset");
    check(tap_reset_flag, "TAP reset flag not held while tck is stopped");
    check(!tap_link_ready, "TAP link up while tck is stopped");
    check(cr_ready, "cr_ready low after the core reset");
    tap_idle(4);
    tap_shift_dr(12, 32'h0, captured);
    check(captured[1:0] == 2'b00, $sformatf("TAP status 0x%03h after the core reset, expected not started", captured[11:0]));
    tap_idle(4);
    check(tap_link_ready && !tap_reset_flag, "TAP link not up again");
    core_cycles(1000);
    check(start_pulses == pulses_before, "a BIST run started after tck resumed");
    run_length = 40;
    planted_fail = 10'h300;
    tap_shift_dr(12, 32'h1, captured);
    tap_wait_done(tap_status);
    check(tap_status == {10'h300, 2'b10}, $sformatf("TAP status 0x%03h after the run following the reset", tap_status));
    check(start_pulses == pulses_before + 1, "expected exactly one run after the core reset");

    // CORE RESET WHILE HCLK IS STOPPED
    wait_link("before the hclk-stopped case");
    run_length = 200;
    planted_fail = 10'h000;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    wait_window("AHB run before the core reset");
    #DRIVE;
    hclk_run = 1'b0;
    core_cycles(5);
    pulses_before = start_pulses;
    core_rst_n = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b1;
    core_cycles(1000);
    check(start_pulses == pulses_before, "a BIST run started again after the core reset (AHB)");
    check(ahb_reset_flag, "AHB reset flag not held while hclk is stopped");
    hclk_run = 1'b1;
    hclk_cycles(4);
    ahb_read(STATUS_ADDRESS, value, error);
    check(value[2:1] == 2'b00, $sformatf("STATUS 0x%08h after the core reset, expected not started", value));
    wait_link("after the hclk-stopped case");
    ahb_expect(STATUS_ADDRESS, 32'h0, "STATUS once the link is up");
    core_cycles(500);
    check(start_pulses == pulses_before, "a BIST run started after hclk resumed");
    run_length = 40;

    // ERROR WHILE THE CORE IS IN RESET
    core_rst_n = 1'b0;
    hclk_cycles(6);
    ahb_expect(STATUS_ADDRESS, 32'h1, "STATUS during core reset");
    ahb_read(CONFLICT_ADDRESS, value, error);
    check(error, "counter read during core reset did not get ERROR");
    ahb_read(ERR_FLAGS_ADDRESS, value, error);
    check(error, "ERR_FLAGS read during core reset did not get ERROR");
    ahb_write(ERR_FLAGS_ADDRESS, 32'h7, error);
    check(error, "ERR_FLAGS write during core reset did not get ERROR");
    ahb_write(COPY_ADDRESS, 32'h0, error);
    check(error, "counter write during core reset did not get ERROR");
    pulses_before = start_pulses;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    check(error, "BIST start during core reset did not get ERROR");
    ahb_expect(ID_ADDRESS, 32'h5742_0001, "ID during core reset");
    ahb_expect(STATUS_ADDRESS, 32'h1, "STATUS after a refused start");
    tap_shift_dr(12, 32'h1, captured);
    tap_idle(4);
    tap_shift_dr(12, 32'h0, captured);
    check(captured[1:0] == 2'b00, "TAP start during core reset was not refused");
    core_rst_n = 1'b1;
    wait_link("after the core reset");
    ahb_expect(STATUS_ADDRESS, 32'h0, "STATUS after the core reset");
    ahb_expect(CONFLICT_ADDRESS, 32'h0, "CNT_CONFLICT after the core reset");
    core_cycles(300);
    check(start_pulses == pulses_before, "a refused start began a run");

    // CORE RESET DURING A PENDING SNAPSHOT
    traffic = 1'b1;
    core_cycles(100);
    ahb_address(1'b0, RETRY_ADDRESS);
    fork
      ahb_data('0, value, error);
      begin
        hclk_cycles(2);
        core_rst_n = 1'b0;
        core_cycles(4);
        core_rst_n = 1'b1;
      end
    join
    traffic = 1'b0;
    if (error) begin
      $display("note: snapshot during core reset answered ERROR");
    end else begin
      check(in_history(value), "snapshot during core reset returned a value the counter never held");
      $display("note: snapshot during core reset completed before the reset, 0x%08h", value);
    end
    wait_link("after the core reset during a snapshot");
    core_cycles(10);
    ahb_expect(RETRY_ADDRESS, 32'(model_count[1]), "CNT_RETRY after the core reset");

    // AHB RESET DURING A PENDING SNAPSHOT
    traffic = 1'b1;
    core_cycles(100);
    ahb_address(1'b0, RETRY_ADDRESS);
    @(posedge hclk);
    #DRIVE;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #DRIVE;
    check(!hreadyout, "counter read did not wait");
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    ahb_read(RETRY_ADDRESS, value, error);
    check(!error, "counter read in the first cycle after hresetn got ERROR");
    check(in_history(value), "counter read after hresetn returned a value the counter never held");
    ahb_read(RETRY_ADDRESS, second_value, error);
    check(second_value > value, "second counter read did not advance");
    traffic = 1'b0;
    core_cycles(10);
    ahb_expect(RETRY_ADDRESS, 32'(model_count[1]), "CNT_RETRY after the AHB reset");

    // AHB RESET DURING A BIST RUN
    // The restarted request must get the result of a run that started after it.
    run_length = 150;
    planted_fail = 10'h00C;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    wait_window("AHB run before hresetn");
    core_cycles(20);
    pulses_before = start_pulses;
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    planted_fail = 10'h0C0;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    check(!error, "BIST start in the first cycle after hresetn got ERROR");
    ahb_wait_done(value);
    check(value[3:0] == 4'b0100, $sformatf("STATUS 0x%08h after the run following hresetn", value));
    ahb_expect(BIST_FAIL_ADDRESS, 32'h0C0, "BIST_FAIL belongs to the run started after hresetn");
    check(start_pulses == pulses_before + 1, "expected exactly one more run after hresetn");

    // TRST_N DURING A TAP BIST RUN
    planted_fail = 10'h030;
    tap_shift_ir(4'b1000, instruction_captured);
    tap_shift_dr(12, 32'h1, captured);
    tap_idle(2);
    wait_window("TAP run before trst_n");
    pulses_before = start_pulses;
    trst_n = 1'b0;
    #5000;
    trst_n = 1'b1;
    planted_fail = 10'h201;
    tap_idle(1);
    tap_shift_ir(4'b1000, instruction_captured);
    tap_shift_dr(12, 32'h1, captured);
    tap_wait_done(tap_status);
    check(tap_status == {10'h201, 2'b10}, $sformatf("TAP status 0x%03h after the run following trst_n", tap_status));
    check(start_pulses == pulses_before + 1, "expected exactly one more run after trst_n");

    // A TAP START DURING AN AHB RUN
    run_length = 60;
    planted_fail = 10'h011;
    ahb_write(BIST_CTRL_ADDRESS, 32'h1, error);
    tap_shift_dr(12, 32'h1, captured);
    ahb_wait_done(value);
    tap_wait_done(tap_status);
    ahb_expect(BIST_FAIL_ADDRESS, 32'h011, "BIST_FAIL after the AHB run");
    check(tap_status == {10'h011, 2'b10}, "TAP status after the run that followed");

    // END
    core_cycles(50);
    check(windows_aborted == 2, $sformatf("%0d windows ended by a core reset, expected 2", windows_aborted));
    check(windows_closed + windows_aborted == start_pulses, "every other run closed its window after its done");
    check(((^{hreadyout, hresp, hrdata, tdo, cr_ready, bist_window, bist_start}) !== 1'bx),
          $sformatf("outputs unknown at the end: %b %b %h %b %b %b %b", hreadyout, hresp, hrdata, tdo, cr_ready, bist_window, bist_start));
    if (errors == 0) begin
      $display("PASS wbx_control_tb: %0d BIST runs", start_pulses);
    end else begin
      $display("FAIL wbx_control_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL wbx_control_tb: time-out");
    $finish;
  end

endmodule
