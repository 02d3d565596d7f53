package wbx_reference_model;

  // SIZES
  localparam int WQ_DEPTH = 20;
  localparam int FP_QUEUE_DEPTH = 4;
  localparam int RESULT_BUSES = 8;
  localparam int READ_PORTS = 12;
  localparam int INTEGER_PORTS = 8;
  localparam int BANKS = 10;
  localparam int INTEGER_BANKS = 8;
  localparam int REGISTERS = 768;
  localparam int FP_REGISTER_BASE = 512;
  localparam int HISTORY = 64;
  localparam int QUEUE_SLOTS = 64;

  // PORT TIMING, IN CYCLES
  localparam int ANSWER_DELAY = 5;
  localparam int DECISION_DELAY = 2;
  localparam int QUEUE_JOIN_DELAY = 3;
  localparam int REPLAY_DISTANCE = 6;
  localparam int READY_DELAY = 8;
  localparam int RESET_UNDEFINED_CYCLES = 8;
  localparam int RESET_OUTPUT_CYCLES = 2;

  // BIST WINDOW, FROM ITS FIRST CYCLE s
  localparam int BIST_TAKE_CYCLES = 3;
  localparam int INTEGER_BIST_RETURN_CYCLES = 1285;
  localparam int FP_BIST_RETURN_CYCLES = 2565;
  localparam int BIST_WINDOW_CYCLES = 2566;

  // RETRY BOUND, IN PRESENTATIONS
  localparam int INTEGER_PRESENTATION_BOUND = 8;
  localparam int FP_PRESENTATION_BOUND = 4;
  localparam int AGE_LIMIT = 7;

  // AHB REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDRESS_ERR_FLAGS = 12'h010;
  localparam logic [11:0] ADDRESS_CNT_CONFLICT = 12'h020;
  localparam logic [11:0] ADDRESS_CNT_RETRY = 12'h024;
  localparam logic [11:0] ADDRESS_CNT_DROP = 12'h028;
  localparam logic [11:0] ADDRESS_CNT_MALFORMED = 12'h02C;
  localparam logic [11:0] ADDRESS_CNT_COPY = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5742_0001;

  localparam int STATUS_CORE_IN_RESET = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;

  // COUNTERS
  localparam int COUNTERS = 5;
  localparam int COUNT_CONFLICT = 0;
  localparam int COUNT_RETRY = 1;
  localparam int COUNT_DROP = 2;
  localparam int COUNT_MALFORMED = 3;
  localparam int COUNT_COPY = 4;

  localparam int FLAG_DROP = 0;
  localparam int FLAG_MALFORMED_RESULT = 1;
  localparam int FLAG_MALFORMED_REQUEST = 2;

  // TAP
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A57_E001;
  localparam int BIST_REGISTER_LENGTH = 12;

  typedef enum int {
    WINDOW_READY,
    WINDOW_BIST,
    WINDOW_RESET
  } window_e;

  typedef enum int {
    ANSWER_NONE,
    ANSWER_DATA,
    ANSWER_RETRY,
    ANSWER_ANY
  } answer_e;

  // NUMBERING
  function automatic int counter_address(int index);
    return 32 + 4 * index;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_CONFLICT: return "CNT_CONFLICT";
      COUNT_RETRY: return "CNT_RETRY";
      COUNT_DROP: return "CNT_DROP";
      COUNT_MALFORMED: return "CNT_MALFORMED";
      default: return "CNT_COPY";
    endcase
  endfunction

  function automatic int bank_depth(int bank);
    return (bank < INTEGER_BANKS) ? WQ_DEPTH : FP_QUEUE_DEPTH;
  endfunction

  // Cycles from a drain to its cr_free pulse, and from a result to the last pulse its bank may use
  function automatic int credit_delay(int bank);
    return (bank < INTEGER_BANKS) ? 2 : 1;
  endfunction

  function automatic int result_bank(bit fp_class, bit [8:0] tag);
    if (!fp_class)
      return int'(tag[8:6]);
    if (tag[8])
      return -1;
    return INTEGER_BANKS + int'(tag[7]);
  endfunction

  function automatic int result_register(bit fp_class, bit [8:0] tag);
    if (!fp_class)
      return int'(tag);
    if (tag[8])
      return -1;
    return FP_REGISTER_BASE + int'(tag[7:0]);
  endfunction

  function automatic int request_bank(int port, bit [8:0] tag);
    return result_bank(port >= INTEGER_PORTS, tag);
  endfunction

  function automatic int request_register(int port, bit [8:0] tag);
    return result_register(port >= INTEGER_PORTS, tag);
  endfunction

  function automatic int register_bank(int register_id);
    if (register_id < FP_REGISTER_BASE)
      return register_id / 64;
    return INTEGER_BANKS + (register_id - FP_REGISTER_BASE) / 128;
  endfunction

  function automatic int slot(int cycle);
    return cycle & (HISTORY - 1);
  endfunction

  class wbx_model;

    // REGISTER VALUES
    bit [63:0] value [REGISTERS];
    bit known [REGISTERS];
    int value_cycle [REGISTERS];
    int value_serial [REGISTERS];
    int drain_cycle [REGISTERS];
    int write_serial;

    // BANKS
    int accepted_total [BANKS];
    int pulse_total [BANKS];
    int pulse_history [BANKS][HISTORY];
    int queue_register [BANKS][QUEUE_SLOTS];
    int queue_join [BANKS][QUEUE_SLOTS];
    int queue_serial [BANKS][QUEUE_SLOTS];
    int queue_head [BANKS];
    int queue_count [BANKS];
    bit exact [BANKS];
    bit pulse_due [BANKS][HISTORY];
    int accepted_results [BANKS];
    int dropped_results [BANKS];
    int returned_credits [BANKS];
    int peak_occupancy [BANKS];
    int single_credit_pairs [BANKS];
    int forward_position_reads [BANKS][QUEUE_SLOTS];

    // RESULTS BY PRESENTATION CYCLE
    int result_cycle [HISTORY];
    window_e result_window [HISTORY];
    bit result_undefined [HISTORY];
    bit result_valid [HISTORY][RESULT_BUSES];
    bit result_class [HISTORY][RESULT_BUSES];
    bit [8:0] result_tag [HISTORY][RESULT_BUSES];
    bit [63:0] result_data [HISTORY][RESULT_BUSES];

    // REQUESTS BY PRESENTATION CYCLE
    int request_cycle [HISTORY];
    window_e request_window [HISTORY];
    answer_e request_answer [HISTORY][READ_PORTS];
    int request_age [HISTORY][READ_PORTS];
    int request_register_id [HISTORY][READ_PORTS];
    bit request_known [HISTORY][READ_PORTS];
    bit [63:0] request_value [HISTORY][READ_PORTS];
    int request_value_cycle [HISTORY][READ_PORTS];

    // WINDOWS
    bit in_reset;
    bit in_bist;
    int bist_open_cycle;
    int bist_close_cycle;

    // COUNTERS AND FLAGS
    int unsigned counter [COUNTERS];
    int unsigned counter_history [256][COUNTERS];
    bit [2:0] flags;

    // COVERAGE AND FIGURES
    int same_cycle_reads [2];
    int previous_cycle_reads [2];
    int drain_edge_reads [2];
    int queued_reuse_reads [2];
    int far_reuse_reads [BANKS];
    int write_to_read_min [2];
    int drained_latest_at [REGISTERS];
    int copy_reads;
    int conflict_losses;
    int drop_bank_cycles;
    int multi_drop_bank_cycles;
    int checked_values;
    int unchecked_values;

    string failures [$];

    function new();
      foreach (known[r]) begin
        known[r] = 0;
        value[r] = 0;
        value_cycle[r] = -1000;
        value_serial[r] = 0;
        drain_cycle[r] = -1;
        drained_latest_at[r] = -1000;
      end
      foreach (result_cycle[s]) begin
        result_cycle[s] = -1000;
        request_cycle[s] = -1000;
      end
      foreach (write_to_read_min[k]) begin
        write_to_read_min[k] = 1 << 30;
        same_cycle_reads[k] = 0;
        previous_cycle_reads[k] = 0;
        drain_edge_reads[k] = 0;
        queued_reuse_reads[k] = 0;
      end
      foreach (peak_occupancy[b]) begin
        peak_occupancy[b] = 0;
        far_reuse_reads[b] = 0;
        single_credit_pairs[b] = 0;
        for (int i = 0; i < QUEUE_SLOTS; i++)
          forward_position_reads[b][i] = 0;
      end
      foreach (counter[i])
        counter[i] = 0;
      for (int c = 0; c < 256; c++)
        for (int i = 0; i < COUNTERS; i++)
          counter_history[c][i] = 0;
      flags = 0;
      write_serial = 0;
      copy_reads = 0;
      conflict_losses = 0;
      drop_bank_cycles = 0;
      multi_drop_bank_cycles = 0;
      checked_values = 0;
      unchecked_values = 0;
      in_bist = 0;
      in_reset = 1;
      bist_open_cycle = -1000;
      bist_close_cycle = -1000;
      clear_banks();
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    function void clear_banks();
      for (int b = 0; b < BANKS; b++) begin
        accepted_total[b] = 0;
        pulse_total[b] = 0;
        queue_head[b] = 0;
        queue_count[b] = 0;
        exact[b] = 1;
        accepted_results[b] = 0;
        dropped_results[b] = 0;
        returned_credits[b] = 0;
        for (int s = 0; s < HISTORY; s++) begin
          pulse_history[b][s] = 0;
          pulse_due[b][s] = 0;
        end
      end
    endfunction

    // WINDOWS

    // Called in the cycle in which core_rst_n is presented low, so F0 is the next edge. A register
    // keeps its value only if its last result came before the undefined cycles and its credit
    // pulse came by F0, because a core reset loses the queues.
    function void core_reset(int cycle);
      int first_undefined;
      bit touched [REGISTERS];
      first_undefined = cycle - RESET_UNDEFINED_CYCLES;
      for (int c = first_undefined; c <= cycle; c++) begin
        int s;
        if (c < 0)
          continue;
        s = slot(c);
        if (request_cycle[s] == c)
          for (int p = 0; p < READ_PORTS; p++)
            if (request_answer[s][p] != ANSWER_NONE)
              request_answer[s][p] = ANSWER_ANY;
        if (result_cycle[s] == c && result_window[s] != WINDOW_RESET) begin
          for (int bus = 0; bus < RESULT_BUSES; bus++)
            if (result_valid[s][bus] && result_bank(result_class[s][bus], result_tag[s][bus]) >= 0)
              touched[result_register(result_class[s][bus], result_tag[s][bus])] = 1;
        end
        if (result_cycle[s] == c)
          result_undefined[s] = 1;
      end
      for (int r = 0; r < REGISTERS; r++) begin
        if (!known[r])
          continue;
        if (touched[r] || value_cycle[r] >= first_undefined || drain_cycle[r] < 0
            || drain_cycle[r] + credit_delay(register_bank(r)) > cycle)
          known[r] = 0;
      end
      clear_banks();
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      flags = 0;
      in_reset = 1;
      in_bist = 0;
      bist_open_cycle = -1000;
    endfunction

    function void ready_after_reset();
      clear_banks();
      in_reset = 0;
    endfunction

    function void bist_opened(int cycle);
      in_bist = 1;
      bist_open_cycle = cycle;
      for (int b = 0; b < BANKS; b++)
        exact[b] = 0;
    endfunction

    function void bist_closed(int cycle);
      in_bist = 0;
      bist_close_cycle = cycle;
    endfunction

    // A BIST run destroys the macros, so only results presented from the window's first cycle on
    // keep their registers defined
    function void wipe_registers();
      for (int r = 0; r < REGISTERS; r++)
        known[r] = 0;
    endfunction

    // PRESENTATION
    function void present(int cycle, window_e window,
                          input bit [7:0] wb_valid, input bit [7:0] wb_class,
                          input bit [8:0] wb_tag [RESULT_BUSES], input bit [63:0] wb_data [RESULT_BUSES],
                          input bit [11:0] rq_valid, input bit [11:0] rq_replay,
                          input bit [8:0] rq_tag [READ_PORTS]);
      int s;
      int winner [BANKS];
      s = slot(cycle);

      // results
      result_cycle[s] = cycle;
      result_window[s] = window;
      result_undefined[s] = 0;
      for (int bus = 0; bus < RESULT_BUSES; bus++) begin
        result_valid[s][bus] = wb_valid[bus];
        result_class[s][bus] = wb_class[bus];
        result_tag[s][bus] = wb_tag[bus];
        result_data[s][bus] = wb_data[bus];
        if (wb_valid[bus] && window != WINDOW_RESET && wb_class[bus] && wb_tag[bus][8]) begin
          counter[COUNT_MALFORMED]++;
          flags[FLAG_MALFORMED_RESULT] = 1;
        end
      end

      // requests and their ages, which a retry in a BIST window passes on unchanged
      request_cycle[s] = cycle;
      request_window[s] = window;
      for (int p = 0; p < READ_PORTS; p++) begin
        request_answer[s][p] = ANSWER_NONE;
        request_age[s][p] = 0;
        request_register_id[s][p] = -1;
        request_known[s][p] = 0;
        if (!rq_valid[p] || window == WINDOW_RESET)
          continue;
        if (rq_replay[p]) begin
          int previous;
          previous = slot(cycle - REPLAY_DISTANCE);
          if (cycle >= REPLAY_DISTANCE && request_cycle[previous] == cycle - REPLAY_DISTANCE
              && request_answer[previous][p] != ANSWER_NONE) begin
            request_age[s][p] = request_age[previous][p];
            if (request_answer[previous][p] == ANSWER_RETRY && request_window[previous] == WINDOW_READY
                && request_age[s][p] < AGE_LIMIT)
              request_age[s][p]++;
          end
        end
        if (request_bank(p, rq_tag[p]) < 0) begin
          request_answer[s][p] = ANSWER_RETRY;
          counter[COUNT_RETRY]++;
          counter[COUNT_MALFORMED]++;
          flags[FLAG_MALFORMED_REQUEST] = 1;
          continue;
        end
        if (window == WINDOW_BIST) begin
          request_answer[s][p] = ANSWER_RETRY;
          counter[COUNT_RETRY]++;
          continue;
        end
        request_register_id[s][p] = request_register(p, rq_tag[p]);
        request_answer[s][p] = ANSWER_DATA;
      end
      if (window != WINDOW_READY)
        return;

      // arbitration: highest age wins, lowest port on a tie, the winner's register is copied
      foreach (winner[b])
        winner[b] = -1;
      for (int p = 0; p < READ_PORTS; p++) begin
        int b;
        if (request_answer[s][p] != ANSWER_DATA)
          continue;
        b = request_bank(p, rq_tag[p]);
        if (winner[b] < 0 || request_age[s][p] > request_age[s][winner[b]])
          winner[b] = p;
      end
      for (int b = 0; b < BANKS; b++) begin
        int served;
        if (winner[b] < 0)
          continue;
        served = 0;
        for (int p = 0; p < READ_PORTS; p++) begin
          if (request_answer[s][p] != ANSWER_DATA || request_bank(p, rq_tag[p]) != b)
            continue;
          if (request_register_id[s][p] == request_register_id[s][winner[b]])
            served++;
          else begin
            request_answer[s][p] = ANSWER_RETRY;
            counter[COUNT_CONFLICT]++;
            counter[COUNT_RETRY]++;
            conflict_losses++;
          end
        end
        counter[COUNT_COPY] += served - 1;
        copy_reads += served - 1;
      end
    endfunction

    // CYCLE STEP
    function void advance(int cycle, bit [9:0] cr_free);
      if (in_reset) begin
        record_counters(cycle);
        return;
      end
      for (int b = 0; b < BANKS; b++)
        credit_check(b, cycle, cr_free[b]);
      if (cycle == bist_open_cycle + DECISION_DELAY)
        wipe_registers();
      decide_results(cycle - DECISION_DELAY);
      for (int b = 0; b < BANKS; b++)
        drain(b, cycle);
      evaluate_reads(cycle - DECISION_DELAY);
      record_counters(cycle);
    endfunction

    function void record_counters(int cycle);
      for (int i = 0; i < COUNTERS; i++)
        counter_history[cycle & 255][i] = counter[i];
    endfunction

    function int unsigned counter_at(int index, int cycle);
      return counter_history[cycle & 255][index];
    endfunction

    // CREDITS
    function void credit_check(int bank, int cycle, bit pulse);
      bit due;
      due = pulse_due[bank][slot(cycle)];
      pulse_due[bank][slot(cycle)] = 0;
      if (pulse) begin
        pulse_total[bank]++;
        returned_credits[bank]++;
      end
      pulse_history[bank][slot(cycle)] = pulse_total[bank];
      if (exact[bank]) begin
        if (pulse != due)
          fail($sformatf("bank %0d: cr_free %0b, the drain order gives %0b", bank, pulse, due));
        return;
      end

      // BIST window: pulses are checked for order and count only
      if (due) begin
        if (!pulse)
          fail($sformatf("bank %0d: no cr_free for an entry drained before the BIST window", bank));
        return;
      end
      if (!pulse)
        return;
      if (queue_count[bank] == 0 || queue_join[bank][queue_head[bank]] > cycle - credit_delay(bank)) begin
        fail($sformatf("bank %0d: cr_free with no queued entry to return it", bank));
        return;
      end
      if (in_bist_pause(bank, cycle - credit_delay(bank)))
        fail($sformatf("bank %0d: cr_free for a drain in cycle %0d, while the engines own the macros (window from cycle %0d)",
                       bank, cycle - credit_delay(bank), bist_open_cycle));
      mark_drained(bank, cycle - credit_delay(bank));
    endfunction

    function bit in_bist_pause(int bank, int cycle);
      int returned;
      returned = (bank < INTEGER_BANKS) ? INTEGER_BIST_RETURN_CYCLES : FP_BIST_RETURN_CYCLES;
      return bist_open_cycle >= 0 && cycle >= bist_open_cycle + BIST_TAKE_CYCLES && cycle < bist_open_cycle + returned;
    endfunction

    function void mark_drained(int bank, int cycle);
      int r;
      int serial;
      r = queue_register[bank][queue_head[bank]];
      serial = queue_serial[bank][queue_head[bank]];
      queue_head[bank] = (queue_head[bank] + 1) % QUEUE_SLOTS;
      queue_count[bank]--;
      if (serial != value_serial[r])
        return;
      drain_cycle[r] = cycle;
      drained_latest_at[r] = cycle;
    endfunction

    function void drain(int bank, int cycle);
      int occupancy;
      occupancy = 0;
      for (int i = 0; i < queue_count[bank]; i++)
        if (queue_join[bank][(queue_head[bank] + i) % QUEUE_SLOTS] <= cycle)
          occupancy++;
      if (occupancy > peak_occupancy[bank])
        peak_occupancy[bank] = occupancy;
      if (occupancy > bank_depth(bank))
        fail($sformatf("bank %0d: %0d entries held, more than the queue depth", bank, occupancy));
      if (!exact[bank]) begin
        if (!in_bist && cycle > bist_close_cycle && occupancy == 0)
          exact[bank] = 1;
        return;
      end
      if (occupancy == 0)
        return;
      pulse_due[bank][slot(cycle + credit_delay(bank))] = 1;
      mark_drained(bank, cycle);
    endfunction

    // WRITE SELECT
    function void decide_results(int cycle);
      int s;
      s = slot(cycle);
      if (cycle < 0 || result_cycle[s] != cycle)
        return;
      if (result_window[s] == WINDOW_RESET || result_undefined[s])
        return;
      for (int b = 0; b < BANKS; b++) begin
        int accepted;
        int dropped;
        int credit_limit;
        int candidates;
        accepted = 0;
        dropped = 0;
        candidates = 0;
        credit_limit = bank_depth(b) + pulse_history[b][slot(cycle + credit_delay(b))];
        for (int bus = 0; bus < RESULT_BUSES; bus++) begin
          if (!result_valid[s][bus] || result_bank(result_class[s][bus], result_tag[s][bus]) != b)
            continue;
          candidates++;
          if (accepted < 2 && accepted_total[b] + accepted < credit_limit) begin
            accepted++;
            accept(b, cycle, result_register(result_class[s][bus], result_tag[s][bus]), result_data[s][bus]);
          end
          else
            dropped++;
        end
        if (candidates >= 2 && credit_limit - accepted_total[b] == 1)
          single_credit_pairs[b]++;
        accepted_total[b] += accepted;
        accepted_results[b] += accepted;
        if (dropped > 0) begin
          counter[COUNT_DROP]++;
          flags[FLAG_DROP] = 1;
          dropped_results[b] += dropped;
          drop_bank_cycles++;
          if (dropped > 1)
            multi_drop_bank_cycles++;
        end
      end
    endfunction

    function void accept(int bank, int cycle, int register_id, bit [63:0] data);
      int tail;
      int previous;
      write_serial++;
      if (queue_count[bank] == QUEUE_SLOTS) begin
        fail($sformatf("bank %0d: more than %0d results outstanding", bank, QUEUE_SLOTS));
        return;
      end
      tail = (queue_head[bank] + queue_count[bank]) % QUEUE_SLOTS;
      queue_register[bank][tail] = register_id;
      queue_join[bank][tail] = cycle + QUEUE_JOIN_DELAY;
      queue_serial[bank][tail] = write_serial;
      queue_count[bank]++;
      previous = slot(cycle - 1);
      if (known[register_id] && value[register_id] != data && request_cycle[previous] == cycle - 1)
        for (int p = 0; p < READ_PORTS; p++)
          if (request_answer[previous][p] == ANSWER_DATA && request_register_id[previous][p] == register_id)
            previous_cycle_reads[p >= INTEGER_PORTS]++;
      known[register_id] = 1;
      value[register_id] = data;
      value_cycle[register_id] = cycle;
      value_serial[register_id] = write_serial;
      drain_cycle[register_id] = -1;
    endfunction

    // READS
    function void evaluate_reads(int cycle);
      int s;
      s = slot(cycle);
      if (cycle < 0 || request_cycle[s] != cycle)
        return;
      for (int p = 0; p < READ_PORTS; p++) begin
        int r;
        int k;
        if (request_answer[s][p] != ANSWER_DATA)
          continue;
        r = request_register_id[s][p];
        k = (p >= INTEGER_PORTS);
        request_known[s][p] = known[r];
        request_value[s][p] = value[r];
        request_value_cycle[s][p] = value_cycle[r];
        if (!known[r])
          continue;
        if (value_cycle[r] == cycle)
          same_cycle_reads[k]++;
        if (drained_latest_at[r] == cycle + DECISION_DELAY)
          drain_edge_reads[k]++;
        if (queued_writes(r) >= 2)
          queued_reuse_reads[k]++;
        if (exact[register_bank(r)] && far_reuse(r, cycle + QUEUE_JOIN_DELAY))
          far_reuse_reads[register_bank(r)]++;
        if (exact[register_bank(r)] && queue_position(r, cycle + QUEUE_JOIN_DELAY) >= 0)
          forward_position_reads[register_bank(r)][queue_position(r, cycle + QUEUE_JOIN_DELAY)]++;
      end
    endfunction

    // Entries ahead of the youngest queued write of a register at a read's compare, or -1
    function int queue_position(int register_id, int compare_cycle);
      int position;
      int b;
      position = -1;
      b = register_bank(register_id);
      for (int i = 0; i < queue_count[b]; i++) begin
        int s;
        s = (queue_head[b] + i) % QUEUE_SLOTS;
        if (queue_register[b][s] == register_id && queue_join[b][s] <= compare_cycle)
          position = i;
      end
      return position;
    endfunction

    // A write of the register at place 0 or 1 and a younger one six or more places above it
    function bit far_reuse(int register_id, int compare_cycle);
      int oldest;
      int b;
      oldest = -1;
      b = register_bank(register_id);
      for (int i = 0; i < queue_count[b]; i++) begin
        int s;
        s = (queue_head[b] + i) % QUEUE_SLOTS;
        if (queue_register[b][s] != register_id || queue_join[b][s] > compare_cycle)
          continue;
        if (oldest < 0)
          oldest = i;
        else if (oldest <= 1 && i - oldest >= 6)
          return 1;
      end
      return 0;
    endfunction

    function int queued_writes(int register_id);
      int count;
      int b;
      count = 0;
      b = register_bank(register_id);
      for (int i = 0; i < queue_count[b]; i++)
        if (queue_register[b][(queue_head[b] + i) % QUEUE_SLOTS] == register_id)
          count++;
      return count;
    endfunction

    // ANSWERS
    function answer_e expected_answer(int cycle, int port);
      int t;
      t = cycle - ANSWER_DELAY;
      if (t < 0 || request_cycle[slot(t)] != t)
        return ANSWER_NONE;
      return request_answer[slot(t)][port];
    endfunction

    function string check_answer(int cycle, int port, bit op_valid, bit op_retry, bit [63:0] op_data);
      int t;
      int s;
      int k;
      t = cycle - ANSWER_DELAY;
      s = slot(t);
      if (op_valid && op_retry)
        return "op_valid and op_retry both high";
      case (expected_answer(cycle, port))
        ANSWER_ANY:
          return "";
        ANSWER_NONE: begin
          if (op_valid || op_retry)
            return $sformatf("%s with no request taken in cycle %0d", op_valid ? "op_valid" : "op_retry", t);
          return "";
        end
        ANSWER_RETRY: begin
          if (!op_retry)
            return $sformatf("request of cycle %0d: %s, op_retry expected", t, op_valid ? "op_valid" : "no answer");
          return "";
        end
        default: begin
          if (!op_valid)
            return $sformatf("request of cycle %0d for register %0d: %s, op_valid expected", t,
                             request_register_id[s][port], op_retry ? "op_retry" : "no answer");
          if (!request_known[s][port]) begin
            unchecked_values++;
            return "";
          end
          if (op_data != request_value[s][port])
            return $sformatf("request of cycle %0d for register %0d: data %h, expected %h from the result of cycle %0d",
                             t, request_register_id[s][port], op_data, request_value[s][port],
                             request_value_cycle[s][port]);
          checked_values++;
          k = (port >= INTEGER_PORTS);
          if (t - request_value_cycle[s][port] < write_to_read_min[k])
            write_to_read_min[k] = t - request_value_cycle[s][port];
          return "";
        end
      endcase
    endfunction

    // BALANCE
    function int outstanding(int bank);
      return queue_count[bank];
    endfunction

    function string summary();
      string text;
      text = $sformatf("checked values %0d, unchecked %0d, copies %0d, conflict losses %0d, drop bank-cycles %0d (%0d with several)",
                       checked_values, unchecked_values, copy_reads, conflict_losses, drop_bank_cycles, multi_drop_bank_cycles);
      text = {text, $sformatf(", same-cycle reads %0d/%0d, previous-cycle reads %0d/%0d", same_cycle_reads[0], same_cycle_reads[1],
                              previous_cycle_reads[0], previous_cycle_reads[1])};
      text = {text, $sformatf(", drain-edge reads %0d/%0d, reads of a register queued twice %0d/%0d", drain_edge_reads[0],
                              drain_edge_reads[1], queued_reuse_reads[0], queued_reuse_reads[1])};
      return text;
    endfunction

  endclass

endpackage
