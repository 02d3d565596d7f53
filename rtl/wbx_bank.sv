// One register bank: write select, write queue, macro and read register.
module wbx_bank #(
  parameter int DEPTH = 16,
  parameter int INDEX_W = 6,
  parameter bit RESULT_CLASS = 1'b0,
  localparam int BANK_W = 9 - INDEX_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BANK_W-1:0]  bank_id,

  // Registered result buses
  input  logic [7:0]         wb_valid,
  input  logic [7:0]         wb_class,
  input  logic [71:0]        wb_tag,
  input  logic [511:0]       wb_data,

  input  logic               rd_en,
  input  logic [INDEX_W-1:0] rd_index,
  output logic [63:0]        rd_data,

  output logic               cr_free,
  output logic               err_drop,

  input  logic               scan_en,

  input  logic               bist_busy,
  input  logic               bist_read,
  input  logic               bist_write,
  input  logic [INDEX_W-1:0] bist_address,
  input  logic [63:0]        bist_write_data
);

  logic               write0_valid;
  logic [INDEX_W-1:0] write0_index;
  logic [63:0]        write0_data;
  logic               write1_valid;
  logic [INDEX_W-1:0] write1_index;
  logic [63:0]        write1_data;
  logic               drop;

  logic               drain_valid;
  logic [INDEX_W-1:0] drain_index;
  logic [63:0]        drain_data;
  logic               hit;
  logic [63:0]        hit_data;

  logic               macro_read;
  logic [INDEX_W-1:0] macro_read_address;
  logic [63:0]        macro_read_data;
  logic               macro_write;
  logic [INDEX_W-1:0] macro_write_address;
  logic [63:0]        macro_write_data;

  logic               read_pending;
  logic               read_clk;

  // WRITE SELECT
  wbx_write_select #(
    .DEPTH        (DEPTH),
    .INDEX_W      (INDEX_W),
    .RESULT_CLASS (RESULT_CLASS)
  ) u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_id       (bank_id),
    .wb_valid      (wb_valid),
    .wb_class      (wb_class),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .credit_return (cr_free),
    .write0_valid  (write0_valid),
    .write0_index  (write0_index),
    .write0_data   (write0_data),
    .write1_valid  (write1_valid),
    .write1_index  (write1_index),
    .write1_data   (write1_data),
    .drop          (drop)
  );

  // WRITE QUEUE
  wbx_write_queue #(
    .DEPTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write0_valid  (write0_valid),
    .write0_index  (write0_index),
    .write0_data   (write0_data),
    .write1_valid  (write1_valid),
    .write1_index  (write1_index),
    .write1_data   (write1_data),
    .drain_enable  (~bist_busy & ~scan_en),
    .drain_valid   (drain_valid),
    .drain_index   (drain_index),
    .drain_data    (drain_data),
    .compare_valid (rd_en & ~bist_busy),
    .compare_index (rd_index),
    .hit           (hit),
    .hit_data      (hit_data)
  );

  // BIST MUX
  assign macro_read = (bist_busy ? bist_read : rd_en) & ~scan_en;
  assign macro_read_address = bist_busy ? bist_address : rd_index;
  assign macro_write = (bist_busy ? bist_write : drain_valid) & ~scan_en;
  assign macro_write_address = bist_busy ? bist_address : drain_index;
  assign macro_write_data = bist_busy ? bist_write_data : drain_data;

  // MACRO
  if (INDEX_W == 6) begin : g_macro_64
    wbx_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (macro_read),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write),
      .write_address (macro_write_address),
      .write_data    (macro_write_data)
    );
  end else begin : g_macro_128
    wbx_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (macro_read),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write),
      .write_address (macro_write_address),
      .write_data    (macro_write_data)
    );
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= macro_read;
  end

  wbx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= hit ? hit_data : macro_read_data;
  end

  // CREDIT AND DROP FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_free <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      cr_free <= drain_valid;
      err_drop <= drop;
    end
  end

endmodule
