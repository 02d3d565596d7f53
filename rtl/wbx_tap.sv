// IEEE 1149.1 test access port with IDCODE, BYPASS and BIST instructions.
module wbx_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       core_reset_flag,
  input  logic       core_link_ready,
  output logic       link_down,

  output logic       bist_request,
  input  logic       bist_done,
  input  logic [9:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h1A57_E001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b1000;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;

  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  logic        flag_synced;
  logic        ready_synced;
  logic        done_synced;
  logic        link_up;

  logic        busy;
  logic        done;
  logic [9:0]  fail;
  logic        start;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves all three; tdi enters at the top bit of the selected length
  // (32 for IDCODE, 12 for BIST, 1 for BYPASS and every undefined code).
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:  data_shift <= ID_VALUE;
        BIST:    data_shift <= {20'd0, fail, done, busy};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:  data_shift <= {tdi, data_shift[31:1]};
        BIST:    data_shift <= {20'd0, tdi, data_shift[11:1]};
        default: data_shift <= {31'd0, tdi};
      endcase
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CORE LINK
  // The synchronizer resets to core reset flag and link ready both high, so link down is held
  // until the core side has shown that it dropped the TAP's requests.
  wbx_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b011),
    .ASYNC_RESET (1'b1)
  ) u_core_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_done, core_link_ready, core_reset_flag}),
    .q     ({done_synced, ready_synced, flag_synced})
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      link_down <= 1'b1;
    end else if (state == TEST_LOGIC_RESET || flag_synced) begin
      link_down <= 1'b1;
    end else if (!ready_synced) begin
      link_down <= 1'b0;
    end
  end

  assign link_up = ready_synced & ~flag_synced & ~link_down;

  // BIST RUN
  // A start refused because the core is in reset still clears done, so the status reads as not
  // started. Test-Logic-Reset drops a run like trst_n does.
  assign start = (state == UPDATE_DR) & (instruction == BIST) & data_shift[0] & ~busy;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      bist_request <= 1'b0;
    end else if (start) begin
      busy <= ~flag_synced;
      done <= 1'b0;
      fail <= '0;
    end else if (bist_request && done_synced) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= bist_fail;
      bist_request <= 1'b0;
    end else if (busy && (flag_synced || (bist_request && !link_up))) begin
      busy <= 1'b0;
      bist_request <= 1'b0;
    end else if (busy && !bist_request && link_up && !done_synced) begin
      bist_request <= 1'b1;
    end
  end

endmodule
