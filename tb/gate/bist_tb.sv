// March BIST of the ten macros through the AHB registers, with faults planted from a run list.
`timescale 1ns / 1ps

module bist_tb;
  import wbx_macro_fault_pkg::*;

  // RUN SETTINGS
  localparam real CORE_HALF_PERIOD = 0.5555;
  localparam real HCLK_HALF_PERIOD = 1.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real TCK_HALF_PERIOD = 10.0;
  localparam int READY_LIMIT = 200;        // core cycles from reset release to cr_ready
  localparam int LINK_LIMIT = 400;         // ns until STATUS shows the core-reset flag clear
  localparam int RUN_LIMIT = 4000;         // core cycles from a start to done
  localparam int WINDOW_CYCLES = 2566;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int WATCHDOG_RUN_NS = 8000;   // per run of the list, power-up included

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5742_0001;

  int errors;
  int cycle;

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
    forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF_PERIOD) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_PERIOD) tck = ~tck;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // BIST WINDOW
  // cr_ready low after the first rise marks the window, so its length is measured at the pin
  bit ready_seen;
  int window_open_cycle;
  int window_close_cycle;
  logic ready_last;

  always @(negedge core_clk) begin
    if (ready_seen && cr_ready !== 1'b0 && cr_ready !== 1'b1)
      fail($sformatf("cr_ready is %b", cr_ready));
    if (ready_seen && ready_last === 1'b1 && cr_ready === 1'b0)
      window_open_cycle = cycle;
    if (ready_seen && ready_last === 1'b0 && cr_ready === 1'b1)
      window_close_cycle = cycle;
    if (cr_ready === 1'b1)
      ready_seen = 1;
    ready_last = cr_ready;
  end

  // SINGLE MACRO FAULTS
  // The fault package plants its fault in every macro of a size, so a fault in one macro is
  // planted here. Bit 0 of one entry is set again on every falling edge, so that every read of the
  // entry returns it as 1, like the package's fault.
  int stuck_bank = -1;
  int stuck_entry = 0;

  always @(negedge core_clk) begin
    case (stuck_bank)
      0: `BIST_MACRO_BANK0(memory[stuck_entry][0]) = 1'b1;
      1: `BIST_MACRO_BANK1(memory[stuck_entry][0]) = 1'b1;
      2: `BIST_MACRO_BANK2(memory[stuck_entry][0]) = 1'b1;
      3: `BIST_MACRO_BANK3(memory[stuck_entry][0]) = 1'b1;
      4: `BIST_MACRO_BANK4(memory[stuck_entry][0]) = 1'b1;
      5: `BIST_MACRO_BANK5(memory[stuck_entry][0]) = 1'b1;
      6: `BIST_MACRO_BANK6(memory[stuck_entry][0]) = 1'b1;
      7: `BIST_MACRO_BANK7(memory[stuck_entry][0]) = 1'b1;
      8: `BIST_MACRO_BANK8(memory[stuck_entry][0]) = 1'b1;
      9: `BIST_MACRO_BANK9(memory[stuck_entry][0]) = 1'b1;
      default: ;
    endcase
  end

  // AHB-LITE MASTER
  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    ahb_idle();
    if (write)
      hwdata = write_data;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to 0x%03h never completed", address));
        break;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    if (hresp !== 1'b0)
      fail($sformatf("AHB %s of 0x%03h answered %b, OKAY expected", write ? "write" : "read", address, hresp));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 32'd0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  // RESET
  task automatic power_up();
    logic [31:0] data;
    int waited;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(25.0);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    waited = 0;
    while (cr_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (cr_ready !== 1'b1)
      fail($sformatf("cr_ready not high %0d cycles after reset", READY_LIMIT));
    ahb_read(ADDRESS_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
    waited = 0;
    forever begin
      ahb_read(ADDRESS_STATUS, data);
      if (data[0] === 1'b0 || waited > LINK_LIMIT)
        break;
      #(20.0);
      waited += 20;
    end
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS 0x%08h still shows the core-reset flag", data));
  endtask

  // ONE BIST RUN
  task automatic run_bist(input string name, input logic [9:0] expected);
    logic [31:0] status;
    logic [31:0] fail_bits;
    int start_cycle;
    int window;
    bit done;
    window_open_cycle = -1;
    window_close_cycle = -1;
    start_cycle = cycle;
    ahb_write(ADDRESS_BIST_CTRL, 32'd1);
    done = 0;
    while (!done && cycle < start_cycle + RUN_LIMIT) begin
      #(100.0);
      ahb_read(ADDRESS_STATUS, status);
      if ($isunknown(status[3:0]))
        fail($sformatf("%s: STATUS reads 0x%08h", name, status));
      done = status[2] === 1'b1;
    end
    if (!done) begin
      fail($sformatf("%s: no done within %0d cycles", name, RUN_LIMIT));
      return;
    end
    ahb_read(ADDRESS_BIST_FAIL, fail_bits);
    window = window_close_cycle - window_open_cycle;
    $display("BIST %-16s BIST_FAIL 0x%03h, expected 0x%03h, STATUS 0x%01h, window %0d cycles", name, fail_bits[9:0],
             expected, status[3:0], window);
    if (fail_bits !== {22'd0, expected})
      fail($sformatf("%s: BIST_FAIL 0x%08h, 0x%03h expected", name, fail_bits, expected));
    if (status[3:1] !== {expected == 10'd0, 2'b10})
      fail($sformatf("%s: STATUS 0x%08h, pass %0d expected", name, status, expected == 10'd0));
    if (window_open_cycle < 0 || window_close_cycle < 0 || window != WINDOW_CYCLES)
      fail($sformatf("%s: cr_ready low for %0d cycles, %0d expected", name, window, WINDOW_CYCLES));
  endtask

  // RUN LIST
  // One run a line: name, fault (none, every-64x64, every-128x64 or bank-N), stuck entry or -,
  // and the expected BIST_FAIL as 0x and up to three hex digits
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EVERY_64 = 1;
  localparam int FAULT_EVERY_128 = 2;
  localparam int FAULT_BANK = 3;

  string run_names[$];
  int run_faults[$];
  int run_banks[$];
  int run_entries[$];
  logic [9:0] run_masks[$];
  bit list_read;

  function automatic bit is_number(string text, bit hex);
    byte character;
    if (text.len() == 0)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!(character >= "0" && character <= "9") &&
          !(hex && ((character >= "a" && character <= "f") || (character >= "A" && character <= "F"))))
        return 0;
    end
    return 1;
  endfunction

  task automatic read_run_list();
    string path;
    string line;
    string name;
    string fault_text;
    string entry_text;
    string mask_text;
    string extra;
    string digits;
    string where;
    int file;
    int line_number;
    int fields;
    int fault;
    int bank;
    int entry;
    int entry_limit;
    int mask;
    if (!$value$plusargs("faults=%s", path)) begin
      fail("no run list given, +faults=PATH expected");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the run list %s", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      where = $sformatf("%s line %0d", path, line_number);
      name = "";
      extra = "";
      fields = $sscanf(line, "%s %s %s %s %s", name, fault_text, entry_text, mask_text, extra);
      if (fields <= 0 || name[0] == "#")
        continue;
      if (fields != 4) begin
        fail($sformatf("%s has %0d fields, 4 expected", where, fields));
        continue;
      end

      // Fault and its entry limit
      bank = -1;
      digits = "";
      if (fault_text.len() > 5)
        digits = fault_text.substr(5, fault_text.len() - 1);
      if (fault_text == "none") begin
        fault = FAULT_NONE;
        entry_limit = 0;
      end else if (fault_text == "every-64x64") begin
        fault = FAULT_EVERY_64;
        entry_limit = 64;
      end else if (fault_text == "every-128x64") begin
        fault = FAULT_EVERY_128;
        entry_limit = 128;
      end else if (fault_text.substr(0, 4) == "bank-" && is_number(digits, 0) && digits.atoi() <= 9) begin
        fault = FAULT_BANK;
        bank = digits.atoi();
        entry_limit = bank < 8 ? 64 : 128;
      end else begin
        fail($sformatf("%s: fault %s is none, every-64x64, every-128x64 or bank-0 to bank-9", where, fault_text));
        continue;
      end

      // Entry
      entry = 0;
      if (fault == FAULT_NONE) begin
        if (entry_text != "-") begin
          fail($sformatf("%s: entry %s given without a fault, - expected", where, entry_text));
          continue;
        end
      end else if (is_number(entry_text, 0) && entry_text.len() <= 3 && entry_text.atoi() < entry_limit) begin
        entry = entry_text.atoi();
      end else begin
        fail($sformatf("%s: entry %s is not 0 to %0d", where, entry_text, entry_limit - 1));
        continue;
      end

      // Expected fail mask
      digits = "";
      if (mask_text.len() > 2)
        digits = mask_text.substr(2, mask_text.len() - 1);
      if (mask_text.substr(0, 1) != "0x" || !is_number(digits, 1) || digits.len() > 3 || digits.atohex() > 'h3FF) begin
        fail($sformatf("%s: expected mask %s is not 0x000 to 0x3FF", where, mask_text));
        continue;
      end
      mask = digits.atohex();

      run_names.push_back(name);
      run_faults.push_back(fault);
      run_banks.push_back(bank);
      run_entries.push_back(entry);
      run_masks.push_back(mask[9:0]);
    end
    $fclose(file);

    if (run_names.size() == 0)
      fail($sformatf("the run list %s holds no run", path));
  endtask

  // RUNS
  task automatic finish_runs();
    $display("bist_tb ends in cycle %0d with %0d errors", cycle, errors);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    ready_seen = 0;
    ready_last = 1'b0;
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
    tms = 1'b1;
    tdi = 1'b0;
    hwdata = '0;
    ahb_idle();
    read_run_list();
    if (errors > 0)
      finish_runs();
    list_read = 1;

    power_up();
    if (errors > 0)
      finish_runs();

    for (int i = 0; i < run_names.size(); i++) begin
      case (run_faults[i])
        FAULT_EVERY_64: fault_64x64_entry = run_entries[i];
        FAULT_EVERY_128: fault_128x64_entry = run_entries[i];
        FAULT_BANK: begin
          stuck_entry = run_entries[i];
          stuck_bank = run_banks[i];
        end
        default: ;
      endcase
      run_bist(run_names[i], run_masks[i]);
      fault_64x64_entry = 32'hFFFF_FFFF;
      fault_128x64_entry = 32'hFFFF_FFFF;
      stuck_bank = -1;
    end
    finish_runs();
  end

  initial begin
    wait (list_read);
    #(WATCHDOG_RUN_NS * run_names.size());
    fail($sformatf("watchdog: %0d runs did not finish in %0d ns", run_names.size(), WATCHDOG_RUN_NS * run_names.size()));
    finish_runs();
  end

endmodule
