// Banked physical register file and writeback crossbar of one core.
module squilla_wbx (
  // Results
  input  logic [7:0]   wb_valid,
  input  logic [7:0]   wb_class,
  input  logic [71:0]  wb_tag,
  input  logic [511:0] wb_data,

  // Read requests
  input  logic [11:0]  rq_valid,
  input  logic [11:0]  rq_replay,
  input  logic [107:0] rq_tag,

  // Operands
  output logic [11:0]  op_valid,
  output logic [11:0]  op_retry,
  output logic [767:0] op_data,

  // Credits
  output logic [9:0]   cr_free,
  output logic         cr_ready,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // Every access is a word, so size, burst, protection and the unused data bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // Scan
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Test access port
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  localparam int FP_QUEUE_DEPTH = 4;

  logic         shift_select;
  logic [4:0]   shift_clk;
  logic         clk;
  logic         ahb_clk;
  logic [3:0]   group_clk;

  logic         rst_sync_n;
  logic [3:0]   group_rst_n;

  logic         accept;
  logic [7:0]   result_valid;
  logic [7:0]   result_class;
  logic [71:0]  result_tag;
  logic [511:0] result_data;
  logic [11:0]  request_valid;
  logic [11:0]  request_replay;
  logic [107:0] request_tag;
  logic         request_hold;
  logic [7:0]   malformed_result;

  logic [7:0]   fp_result_valid;
  logic [71:0]  fp_result_tag;
  logic [511:0] fp_result_data;

  logic [9:0]   rd_en;
  logic [47:0]  rd_index;
  logic [13:0]  rd_index_fp;
  logic [511:0] rd_data;
  logic [127:0] rd_data_fp;
  logic [11:0]  answer_valid;
  logic [11:0]  answer_retry;
  logic [23:0]  answer_bank;
  logic [3:0]   answer_bank_fp;
  logic [11:0]  conflict_event;
  logic [11:0]  retry_event;
  logic [11:0]  malformed_request;
  logic [11:0]  copy_event;
  logic [9:0]   drop_event;
  logic [7:0]   group_credit;

  logic         bist_window;
  logic         bist_start;
  logic [4:0]   engine_done;
  logic [9:0]   engine_fail;
  logic         fp_bist_busy;
  logic         fp_mem_read;
  logic         fp_mem_write;
  logic [6:0]   fp_mem_address;
  logic [63:0]  fp_mem_write_data;

  logic [15:0]  group_scan_out [1:3];

  logic         ahb_reset_flag;
  logic         ahb_link_ready;
  logic         ahb_link_down;
  logic         ahb_bist_request;
  logic         ahb_bist_done;
  logic [9:0]   ahb_bist_fail;
  logic         tap_reset_flag;
  logic         tap_link_ready;
  logic         tap_link_down;
  logic         tap_bist_request;
  logic         tap_bist_done;
  logic [9:0]   tap_bist_fail;
  logic         access_request;
  logic [2:0]   access_select;
  logic         access_write;
  logic [2:0]   access_clear;
  logic         access_acknowledge;
  logic [31:0]  access_data;

  // CLOCKS
  assign shift_select = test_mode & scan_en;

  wbx_shift_clocks u_shift_clocks (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .shift_clk (shift_clk)
  );

  wbx_clock_mux u_core_clock_mux (
    .clock_a   (core_clk),
    .clock_b   (shift_clk[0]),
    .select    (shift_select),
    .clock_out (clk)
  );

  wbx_clock_mux u_ahb_clock_mux (
    .clock_a   (hclk),
    .clock_b   (shift_clk[0]),
    .select    (shift_select),
    .clock_out (ahb_clk)
  );

  wbx_clock_mux u_group_clock_mux0 (
    .clock_a   (core_clk),
    .clock_b   (shift_clk[1]),
    .select    (shift_select),
    .clock_out (group_clk[0])
  );

  wbx_clock_mux u_group_clock_mux1 (
    .clock_a   (core_clk),
    .clock_b   (shift_clk[2]),
    .select    (shift_select),
    .clock_out (group_clk[1])
  );

  wbx_clock_mux u_group_clock_mux2 (
    .clock_a   (core_clk),
    .clock_b   (shift_clk[3]),
    .select    (shift_select),
    .clock_out (group_clk[2])
  );

  wbx_clock_mux u_group_clock_mux3 (
    .clock_a   (core_clk),
    .clock_b   (shift_clk[4]),
    .select    (shift_select),
    .clock_out (group_clk[3])
  );

  // CORE RESET
  wbx_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (rst_sync_n)
  );

  // One copy is placed at each bank group, so synthesis must not merge them.
  for (genvar g = 0; g < 4; g++) begin : g_group_reset
    (* keep *) always_ff @(posedge clk) begin
      group_rst_n[g] <= rst_sync_n;
    end
  end

  // RESULT INPUT REGISTERS
  // Valid bits pass only while the block accepts traffic. During a BIST window results are
  // still taken, because the scheduler reserved their slots before cr_ready fell.
  assign accept = cr_ready | bist_window;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= wb_valid & {8{accept}};
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_result
    logic        result_clk;
    logic        class_q;
    logic [8:0]  tag_q;
    logic [63:0] data_q;

    wbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      class_q <= wb_class[j];
      tag_q <= wb_tag[9*j +: 9];
      data_q <= wb_data[64*j +: 64];
    end

    assign result_class[j] = class_q;
    assign result_tag[9*j +: 9] = tag_q;
    assign result_data[64*j +: 64] = data_q;
  end

  // REQUEST INPUT REGISTERS
  // A request taken during a BIST window is held for an answer with op_retry.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid <= '0;
      request_hold <= 1'b0;
    end else begin
      request_valid <= rq_valid & {12{accept}};
      request_hold <= bist_window;
    end
  end

  always_ff @(posedge clk) begin
    request_replay <= rq_replay;
    request_tag <= rq_tag;
  end

  // MALFORMED RESULTS
  for (genvar j = 0; j < 8; j++) begin : g_malformed
    assign malformed_result[j] = result_valid[j] & result_class[j] & result_tag[9*j+8];
  end

  // BANK GROUPS
  // Each engine's busy acts inside its group only
  /* verilator lint_off PINCONNECTEMPTY */
  wbx_bank_group u_bank_group0 (
    .clk        (group_clk[0]),
    .rst_n      (group_rst_n[0]),
    .group_id   (2'd0),
    .wb_valid   (result_valid),
    .wb_class   (result_class),
    .wb_tag     (result_tag),
    .wb_data    (result_data),
    .rd_en      (rd_en[1:0]),
    .rd_index   (rd_index[11:0]),
    .rd_data    (rd_data[127:0]),
    .cr_free    (group_credit[1:0]),
    .err_drop   (drop_event[1:0]),
    .bist_start (bist_start),
    .bist_busy  (),
    .bist_done  (engine_done[0]),
    .bist_fail  (engine_fail[1:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (group_scan_out[1]),
    .scan_out   (scan_out)
  );

  wbx_bank_group u_bank_group1 (
    .clk        (group_clk[1]),
    .rst_n      (group_rst_n[1]),
    .group_id   (2'd1),
    .wb_valid   (result_valid),
    .wb_class   (result_class),
    .wb_tag     (result_tag),
    .wb_data    (result_data),
    .rd_en      (rd_en[3:2]),
    .rd_index   (rd_index[23:12]),
    .rd_data    (rd_data[255:128]),
    .cr_free    (group_credit[3:2]),
    .err_drop   (drop_event[3:2]),
    .bist_start (bist_start),
    .bist_busy  (),
    .bist_done  (engine_done[1]),
    .bist_fail  (engine_fail[3:2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (group_scan_out[2]),
    .scan_out   (group_scan_out[1])
  );

  wbx_bank_group u_bank_group2 (
    .clk        (group_clk[2]),
    .rst_n      (group_rst_n[2]),
    .group_id   (2'd2),
    .wb_valid   (result_valid),
    .wb_class   (result_class),
    .wb_tag     (result_tag),
    .wb_data    (result_data),
    .rd_en      (rd_en[5:4]),
    .rd_index   (rd_index[35:24]),
    .rd_data    (rd_data[383:256]),
    .cr_free    (group_credit[5:4]),
    .err_drop   (drop_event[5:4]),
    .bist_start (bist_start),
    .bist_busy  (),
    .bist_done  (engine_done[2]),
    .bist_fail  (engine_fail[5:4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (group_scan_out[3]),
    .scan_out   (group_scan_out[2])
  );

  wbx_bank_group u_bank_group3 (
    .clk        (group_clk[3]),
    .rst_n      (group_rst_n[3]),
    .group_id   (2'd3),
    .wb_valid   (result_valid),
    .wb_class   (result_class),
    .wb_tag     (result_tag),
    .wb_data    (result_data),
    .rd_en      (rd_en[7:6]),
    .rd_index   (rd_index[47:36]),
    .rd_data    (rd_data[511:384]),
    .cr_free    (group_credit[7:6]),
    .err_drop   (drop_event[7:6]),
    .bist_start (bist_start),
    .bist_busy  (),
    .bist_done  (engine_done[3]),
    .bist_fail  (engine_fail[7:6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (group_scan_out[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FP INPUT REGISTERS
  // The FP banks take the bank group's input stage here, so both classes share one write timing.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fp_result_valid <= '0;
    end else begin
      fp_result_valid <= result_valid & result_class;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_fp_result
    logic        fp_result_clk;
    logic [8:0]  tag_q;
    logic [63:0] data_q;

    wbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid[j] & result_class[j]),
      .test_enable (scan_en),
      .gated_clk   (fp_result_clk)
    );

    always_ff @(posedge fp_result_clk) begin
      tag_q <= result_tag[9*j +: 9];
      data_q <= result_data[64*j +: 64];
    end

    assign fp_result_tag[9*j +: 9] = tag_q;
    assign fp_result_data[64*j +: 64] = data_q;
  end

  // FP BANKS
  // The class is already folded into the FP valid bits.
  for (genvar k = 0; k < 2; k++) begin : g_fp_bank
    wbx_bank #(
      .DEPTH        (FP_QUEUE_DEPTH),
      .INDEX_W      (7),
      .RESULT_CLASS (1'b1)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .bank_id         ({1'b0, k[0]}),
      .wb_valid        (fp_result_valid),
      .wb_class        (8'hFF),
      .wb_tag          (fp_result_tag),
      .wb_data         (fp_result_data),
      .rd_en           (rd_en[8+k]),
      .rd_index        (rd_index_fp[7*k +: 7]),
      .rd_data         (rd_data_fp[64*k +: 64]),
      .cr_free         (cr_free[8+k]),
      .err_drop        (drop_event[8+k]),
      .scan_en         (scan_en),
      .bist_busy       (fp_bist_busy),
      .bist_read       (fp_mem_read),
      .bist_write      (fp_mem_write),
      .bist_address    (fp_mem_address),
      .bist_write_data (fp_mem_write_data)
    );
  end

  wbx_march_bist #(
    .ADDR_W (7)
  ) u_fp_bist (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .bist_start     (bist_start),
    .bist_busy      (fp_bist_busy),
    .bist_done      (engine_done[4]),
    .bist_fail      (engine_fail[9:8]),
    .mem_read       (fp_mem_read),
    .mem_write      (fp_mem_write),
    .mem_address    (fp_mem_address),
    .mem_write_data (fp_mem_write_data),
    .mem_read_data0 (rd_data_fp[63:0]),
    .mem_read_data1 (rd_data_fp[127:64])
  );

  // CREDIT OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cr_free[7:0] <= '0;
    end else begin
      cr_free[7:0] <= group_credit;
    end
  end

  // READ PATH
  wbx_read_arbiter u_read_arbiter (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .request_valid     (request_valid),
    .request_replay    (request_replay),
    .request_hold      ({12{request_hold}}),
    .request_tag       (request_tag),
    .rd_en             (rd_en),
    .rd_index          (rd_index),
    .rd_index_fp       (rd_index_fp),
    .answer_valid      (answer_valid),
    .answer_retry      (answer_retry),
    .answer_bank       (answer_bank),
    .answer_bank_fp    (answer_bank_fp),
    .conflict_event    (conflict_event),
    .retry_event       (retry_event),
    .malformed_request (malformed_request),
    .copy_event        (copy_event)
  );

  wbx_read_crossbar u_read_crossbar (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .answer_valid   (answer_valid),
    .answer_retry   (answer_retry),
    .answer_bank    (answer_bank),
    .answer_bank_fp (answer_bank_fp),
    .rd_data        (rd_data),
    .rd_data_fp     (rd_data_fp),
    .op_valid       (op_valid),
    .op_retry       (op_retry),
    .op_data        (op_data)
  );

  // COUNTERS
  wbx_conflict_counters u_conflict_counters (
    .clk                (clk),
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

  // BIST CONTROL
  wbx_bist_control u_bist_control (
    .clk              (clk),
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

  // AHB-LITE REGISTERS
  wbx_ahb_regs u_ahb_regs (
    .hclk               (ahb_clk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr[11:2]),
    .htrans             (htrans[1]),
    .hwrite             (hwrite),
    .hwdata             (hwdata[2:0]),
    .hready             (hready),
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

  // TEST ACCESS PORT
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

endmodule
