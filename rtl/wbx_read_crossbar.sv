// Bank read data to the twelve operand ports, with the east output registers.
module wbx_read_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  answer_valid,
  input  logic [11:0]  answer_retry,
  input  logic [23:0]  answer_bank,       // ports 0 to 7, integer bank number
  input  logic [3:0]   answer_bank_fp,    // ports 8 to 11, 0 for bank 8 and 1 for bank 9
  input  logic [511:0] rd_data,           // integer banks 0 to 7
  input  logic [127:0] rd_data_fp,        // FP banks 8 and 9
  output logic [11:0]  op_valid,
  output logic [11:0]  op_retry,
  output logic [767:0] op_data
);

  localparam int PORTS = 12;
  localparam int INT_PORTS = 8;
  localparam int INT_BANKS = 8;
  localparam int FP_BANKS = 2;

  logic [11:0] valid_bank_stage;
  logic [11:0] retry_bank_stage;
  logic [23:0] bank_stage;
  logic [3:0]  bank_stage_fp;
  logic [11:0] valid_read_stage;
  logic [11:0] retry_read_stage;
  logic [7:0]  select [INT_PORTS];
  logic [1:0]  select_fp [PORTS-INT_PORTS];
  logic [7:0]  select_enabled [INT_PORTS];
  logic [1:0]  select_enabled_fp [PORTS-INT_PORTS];
  logic [63:0] port_data [PORTS];

  // CYCLE OF THE BANK ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bank_stage <= '0;
      retry_bank_stage <= '0;
    end else begin
      valid_bank_stage <= answer_valid;
      retry_bank_stage <= answer_retry;
    end
  end

  always_ff @(posedge clk) begin
    bank_stage <= answer_bank;
    bank_stage_fp <= answer_bank_fp;
  end

  // CYCLE OF THE BANK READ
  // Bank numbers are decoded here, so the late read data meets one-hot selects from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read_stage <= '0;
      retry_read_stage <= '0;
      for (int p = 0; p < INT_PORTS; p++) begin
        select[p] <= '0;
      end
      for (int p = INT_PORTS; p < PORTS; p++) begin
        select_fp[p-INT_PORTS] <= '0;
      end
    end else begin
      valid_read_stage <= valid_bank_stage;
      retry_read_stage <= retry_bank_stage;
      for (int p = 0; p < INT_PORTS; p++) begin
        for (int b = 0; b < INT_BANKS; b++) begin
          select[p][b] <= valid_bank_stage[p] && bank_stage[3*p +: 3] == 3'(b);
        end
      end
      for (int p = INT_PORTS; p < PORTS; p++) begin
        select_fp[p-INT_PORTS][0] <= valid_bank_stage[p] && !bank_stage_fp[p-INT_PORTS];
        select_fp[p-INT_PORTS][1] <= valid_bank_stage[p] && bank_stage_fp[p-INT_PORTS];
      end
    end
  end

  // DATA SELECT
  // The bank data arrives late, so reset acts on the selects and the data passes one AND-OR only.
  always_comb begin
    for (int p = 0; p < INT_PORTS; p++) begin
      select_enabled[p] = select[p] & {8{rst_n}};
      port_data[p] = '0;
      for (int b = 0; b < INT_BANKS; b++) begin
        port_data[p] = port_data[p] | (rd_data[64*b +: 64] & {64{select_enabled[p][b]}});
      end
    end

    for (int p = INT_PORTS; p < PORTS; p++) begin
      select_enabled_fp[p-INT_PORTS] = select_fp[p-INT_PORTS] & {2{rst_n}};
      port_data[p] = '0;
      for (int b = 0; b < FP_BANKS; b++) begin
        port_data[p] = port_data[p] | (rd_data_fp[64*b +: 64] & {64{select_enabled_fp[p-INT_PORTS][b]}});
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_retry <= '0;
    end else begin
      op_valid <= valid_read_stage;
      op_retry <= retry_read_stage;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      op_data[64*p +: 64] <= port_data[p];
    end
  end

endmodule
