// Picks up to two results a cycle for one bank within its shadow credits.
module wbx_write_select #(
  parameter int DEPTH = 16,
  parameter int INDEX_W = 6,
  parameter bit RESULT_CLASS = 1'b0,
  localparam int BANK_W = 9 - INDEX_W,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BANK_W-1:0]  bank_id,

  input  logic [7:0]         wb_valid,
  input  logic [7:0]         wb_class,
  input  logic [71:0]        wb_tag,
  input  logic [511:0]       wb_data,

  input  logic               credit_return,

  output logic               write0_valid,
  output logic [INDEX_W-1:0] write0_index,
  output logic [63:0]        write0_data,
  output logic               write1_valid,
  output logic [INDEX_W-1:0] write1_index,
  output logic [63:0]        write1_data,
  output logic               drop
);

  logic [7:0]         match;
  logic               seen_one;
  logic               seen_two;
  logic               seen_three;
  logic [7:0]         first;
  logic [7:0]         second;
  logic [COUNT_W-1:0] credits;
  logic               credits_one;
  logic               credits_two;

  // MATCH
  // The bank bits include tag bit 8 for FP banks, so a malformed FP tag matches neither bank.
  always_comb begin
    for (int j = 0; j < 8; j++)
      match[j] = wb_valid[j] & (wb_class[j] == RESULT_CLASS) & (wb_tag[9*j+INDEX_W +: BANK_W] == bank_id);
  end

  // LOWEST TWO MATCHES
  always_comb begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    seen_three = 1'b0;
    for (int j = 0; j < 8; j++) begin
      first[j] = match[j] & ~seen_one;
      second[j] = match[j] & seen_one & ~seen_two;
      seen_three = seen_three | (seen_two & match[j]);
      seen_two = seen_two | (seen_one & match[j]);
      seen_one = seen_one | match[j];
    end
  end

  // CREDIT LIMIT
  assign credits_one = |credits;
  assign credits_two = |credits[COUNT_W-1:1];

  assign write0_valid = seen_one & credits_one;
  assign write1_valid = seen_two & credits_two;
  assign drop = (seen_one & ~credits_one) | (seen_two & ~credits_two) | seen_three;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= COUNT_W'(DEPTH);
    else
      credits <= credits - COUNT_W'(write0_valid) - COUNT_W'(write1_valid) + COUNT_W'(credit_return);
  end

  // DATA SELECT
  always_comb begin
    write0_index = '0;
    write0_data = '0;
    write1_index = '0;
    write1_data = '0;
    for (int j = 0; j < 8; j++) begin
      write0_index = write0_index | ({INDEX_W{first[j]}} & wb_tag[9*j +: INDEX_W]);
      write0_data = write0_data | ({64{first[j]}} & wb_data[64*j +: 64]);
      write1_index = write1_index | ({INDEX_W{second[j]}} & wb_tag[9*j +: INDEX_W]);
      write1_data = write1_data | ({64{second[j]}} & wb_data[64*j +: 64]);
    end
  end

endmodule
