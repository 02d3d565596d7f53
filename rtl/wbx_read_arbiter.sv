// One read per bank a cycle for the twelve operand ports, with copies and retries.
module wbx_read_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  request_valid,
  input  logic [11:0]  request_replay,
  input  logic [11:0]  request_hold,      // presented in a BIST window
  input  logic [107:0] request_tag,
  output logic [9:0]   rd_en,
  output logic [47:0]  rd_index,          // integer banks 0 to 7
  output logic [13:0]  rd_index_fp,       // FP banks 8 and 9
  output logic [11:0]  answer_valid,
  output logic [11:0]  answer_retry,
  output logic [23:0]  answer_bank,       // ports 0 to 7, integer bank number
  output logic [3:0]   answer_bank_fp,    // ports 8 to 11, 0 for bank 8 and 1 for bank 9
  output logic [11:0]  conflict_event,
  output logic [11:0]  retry_event,
  output logic [11:0]  malformed_request,
  output logic [11:0]  copy_event
);

  localparam int PORTS = 12;
  localparam int INT_PORTS = 8;
  localparam int INT_BANKS = 8;
  localparam int FP_BANKS = 2;
  localparam int REPLAY_DISTANCE = 6;

  logic [8:0]  tag [PORTS];
  logic [7:0]  bank_select [INT_PORTS];
  logic [1:0]  bank_select_fp [PORTS-INT_PORTS];
  logic [11:0] malformed;
  logic [11:0] candidate;
  logic [2:0]  age [PORTS];
  logic [2:0]  age_line [PORTS][REPLAY_DISTANCE];
  logic [11:0] same_bank [PORTS];
  logic [11:0] same_register [PORTS];
  logic [11:0] precedes [PORTS];         // [p][q]: port q goes before port p
  logic [11:0] blocked;
  logic [11:0] winner;
  logic [11:0] served;
  logic [11:0] retry;
  logic [9:0]  bank_read;
  logic [5:0]  bank_index [INT_BANKS];
  logic [6:0]  bank_index_fp [FP_BANKS];

  // PORT DECODE
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      tag[p] = request_tag[9*p +: 9];
    end

    for (int p = 0; p < INT_PORTS; p++) begin
      for (int b = 0; b < INT_BANKS; b++) begin
        bank_select[p][b] = tag[p][8:6] == 3'(b);
      end
    end

    for (int p = INT_PORTS; p < PORTS; p++) begin
      bank_select_fp[p-INT_PORTS][0] = !tag[p][7];
      bank_select_fp[p-INT_PORTS][1] = tag[p][7];
    end

    for (int p = 0; p < PORTS; p++) begin
      malformed[p] = p >= INT_PORTS && tag[p][8];
    end

    candidate = request_valid & ~request_hold & ~malformed;
  end

  // AGES
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      age[p] = request_replay[p] ? age_line[p][REPLAY_DISTANCE-1] : 3'd0;
    end
  end

  // PAIRWISE ORDER
  // Ports of one class are compared pairwise, which keeps the winner a few gates behind the ages.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        same_bank[p][q] = 1'b0;
        same_register[p][q] = 1'b0;
        precedes[p][q] = 1'b0;

        if ((p < INT_PORTS) == (q < INT_PORTS)) begin
          same_bank[p][q] = p < INT_PORTS ? tag[p][8:6] == tag[q][8:6] : tag[p][7] == tag[q][7];
          same_register[p][q] = tag[p] == tag[q];
          precedes[p][q] = q < p ? age[q] >= age[p] : age[q] > age[p];
        end
      end
    end
  end

  // WINNERS AND COPIES
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          blocked[p] = blocked[p] | (candidate[q] & same_bank[p][q] & precedes[p][q]);
        end
      end
    end

    winner = candidate & ~blocked;

    for (int p = 0; p < PORTS; p++) begin
      served[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        served[p] = served[p] | (winner[q] & same_register[p][q]);
      end
    end

    served = served & candidate;
    retry = request_valid & ~served;
  end

  // BANK READS
  always_comb begin
    bank_read = '0;

    for (int b = 0; b < INT_BANKS; b++) begin
      bank_index[b] = '0;
      for (int p = 0; p < INT_PORTS; p++) begin
        bank_read[b] = bank_read[b] | (winner[p] & bank_select[p][b]);
        bank_index[b] = bank_index[b] | ({6{winner[p] & bank_select[p][b]}} & tag[p][5:0]);
      end
    end

    for (int b = 0; b < FP_BANKS; b++) begin
      bank_index_fp[b] = '0;
      for (int p = INT_PORTS; p < PORTS; p++) begin
        bank_read[INT_BANKS+b] = bank_read[INT_BANKS+b] | (winner[p] & bank_select_fp[p-INT_PORTS][b]);
        bank_index_fp[b] = bank_index_fp[b] | ({7{winner[p] & bank_select_fp[p-INT_PORTS][b]}} & tag[p][6:0]);
      end
    end
  end

  // AGE LINE
  // A replay 6 cycles later finds the age of this request, one older if it lost arbitration.
  // A retry in a BIST window keeps the age, because every waiting request would otherwise
  // reach age 7 in a long window and fall back to port order, which breaks the retry bound.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || !request_valid[p]) begin
        age_line[p][0] <= 3'd0;
      end else if (retry[p] && !request_hold[p] && age[p] != 3'd7) begin
        age_line[p][0] <= age[p] + 3'd1;
      end else begin
        age_line[p][0] <= age[p];
      end

      for (int stage = 1; stage < REPLAY_DISTANCE; stage++) begin
        if (!rst_n) begin
          age_line[p][stage] <= 3'd0;
        end else begin
          age_line[p][stage] <= age_line[p][stage-1];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      answer_valid <= '0;
      answer_retry <= '0;
      conflict_event <= '0;
      retry_event <= '0;
      malformed_request <= '0;
      copy_event <= '0;
    end else begin
      rd_en <= bank_read;
      answer_valid <= served;
      answer_retry <= retry;
      conflict_event <= candidate & ~served;
      retry_event <= retry;
      malformed_request <= request_valid & malformed;
      copy_event <= served & ~winner;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < INT_BANKS; b++) begin
      rd_index[6*b +: 6] <= bank_index[b];
    end

    for (int b = 0; b < FP_BANKS; b++) begin
      rd_index_fp[7*b +: 7] <= bank_index_fp[b];
    end

    for (int p = 0; p < INT_PORTS; p++) begin
      answer_bank[3*p +: 3] <= tag[p][8:6];
    end

    for (int p = INT_PORTS; p < PORTS; p++) begin
      answer_bank_fp[p-INT_PORTS] <= tag[p][7];
    end
  end

endmodule
