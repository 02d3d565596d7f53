// Bank group partition: two integer banks and their March BIST engine.
module wbx_bank_group #(
  parameter int WQ_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   group_id,

  input  logic [7:0]   wb_valid,
  input  logic [7:0]   wb_class,
  input  logic [71:0]  wb_tag,
  input  logic [511:0] wb_data,

  input  logic [1:0]   rd_en,
  input  logic [11:0]  rd_index,
  output logic [127:0] rd_data,

  output logic [1:0]   cr_free,
  output logic [1:0]   err_drop,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [1:0]   bist_fail,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic [1:0]   group_id_q;
  logic [7:0]   result_valid;
  logic [7:0]   result_class;
  logic [71:0]  result_tag;
  logic [511:0] result_data;

  logic         mem_read;
  logic         mem_write;
  logic [5:0]   mem_address;
  logic [63:0]  mem_write_data;

  assign scan_out = '0;

  // GROUP NUMBER
  // The top ties group_id, but it is timed as an ordinary input, so it is registered
  // before the bank compare rather than adding its input delay to the write select.
  always_ff @(posedge clk) begin
    group_id_q <= group_id;
  end

  // RESULT INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= '0;
    else
      result_valid <= wb_valid;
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

  // BANKS
  for (genvar k = 0; k < 2; k++) begin : g_bank
    wbx_bank #(
      .DEPTH        (WQ_DEPTH),
      .INDEX_W      (6),
      .RESULT_CLASS (1'b0)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .bank_id         ({group_id_q, k[0]}),
      .wb_valid        (result_valid),
      .wb_class        (result_class),
      .wb_tag          (result_tag),
      .wb_data         (result_data),
      .rd_en           (rd_en[k]),
      .rd_index        (rd_index[6*k +: 6]),
      .rd_data         (rd_data[64*k +: 64]),
      .cr_free         (cr_free[k]),
      .err_drop        (err_drop[k]),
      .scan_en         (scan_en),
      .bist_busy       (bist_busy),
      .bist_read       (mem_read),
      .bist_write      (mem_write),
      .bist_address    (mem_address),
      .bist_write_data (mem_write_data)
    );
  end

  // MEMORY BIST
  wbx_march_bist #(
    .ADDR_W (6)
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
    .mem_read_data0 (rd_data[63:0]),
    .mem_read_data1 (rd_data[127:64])
  );

endmodule
