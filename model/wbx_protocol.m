-- CONSTANTS

const
  DEPTH: 3;              -- write-queue entries and credits of the bank
  CREDIT_DELAY: 2;       -- drain cycle to cr_free at the pins (integer 2, FP 1)
  LEAD: 6;               -- slot reservation to result at the pins
  PORTS: 3;              -- request ports that meet at the bank
  REGISTERS: 3;
  AGE_MAX: 7;
  RESULT_TRAFFIC: true;
  REQUEST_TRAFFIC: false;

-- TYPES

type
  count_t: 0..DEPTH;
  bus_count_t: 0..3;     -- two reserved results and one over-issued result
  port_t: 0..PORTS-1;
  register_t: scalarset(REGISTERS);
  age_t: 0..AGE_MAX;
  retries_t: 0..PORTS-1;

  -- READY is the only mode with cr_ready high
  mode_t: enum { IN_RESET, READY, WINDOW_START, WINDOW_WAIT, ENGINE_START, ENGINE_BUSY, ENGINE_DONE };
  event_t: enum { NO_EVENT, CORE_RESET, BIST_START, BIST_END };
  answer_t: enum { NO_ANSWER, DATA, RETRY };

  request_t: record
    valid: boolean;
    replay: boolean;
    register: register_t;
  end;

  scheduler_port_t: record
    replay_due: boolean;
    register: register_t;
    retries: retries_t;  -- retries given while cr_ready is high, ghost
  end;

  arbiter_port_t: record
    retried: boolean;    -- answer to this port's request one round earlier
    age: age_t;          -- age of its replay
  end;

-- STATE

var
  mode: mode_t;
  final_phase: boolean;  -- no further core reset, for the liveness check
  over_issued: boolean;  -- a result beyond the credits was presented since reset

  -- scheduler
  credits: count_t;
  reserved: array[1..LEAD] of 0..2;
  scheduler_port: array[port_t] of scheduler_port_t;

  -- block, write side
  input_stage: bus_count_t;
  group_stage: bus_count_t;
  shadow: count_t;
  queue_count: count_t;
  credit_pipe: array[1..CREDIT_DELAY] of boolean;
  macro_read: array[1..2] of boolean;

  -- block, request side
  request_turn: 0..PORTS;
  request: array[port_t] of request_t;
  arbiter_port: array[port_t] of arbiter_port_t;

-- FUNCTIONS

function cr_ready(): boolean;
begin
  return mode = READY;
end;

function bist_window(): boolean;
begin
  return mode != READY & mode != IN_RESET;
end;

function engine_busy(): boolean;
begin
  return mode = ENGINE_BUSY;
end;

function reserved_total(): 0..2 * LEAD;
var total: 0..2 * LEAD;
begin
  total := 0;
  for i: 1..LEAD do
    total := total + reserved[i];
  end;
  return total;
end;

function credits_in_pipe(): 0..CREDIT_DELAY;
var total: 0..CREDIT_DELAY;
begin
  total := 0;
  for i: 1..CREDIT_DELAY do
    if credit_pipe[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_requests();
begin
  for p: port_t do
    request[p].valid := false;
    undefine request[p].replay;
    undefine request[p].register;
  end;
end;

procedure clear_scheduler_port(p: port_t);
begin
  scheduler_port[p].replay_due := false;
  undefine scheduler_port[p].register;
  undefine scheduler_port[p].retries;
end;

procedure clear_arbiter_port(p: port_t);
begin
  arbiter_port[p].retried := false;
  undefine arbiter_port[p].age;
end;

-- Core reset empties every queue and pipeline and restarts the credits.
-- The scheduler is reset with the core and drops all it had in flight.
procedure core_reset();
begin
  mode := IN_RESET;
  over_issued := false;
  credits := DEPTH;
  for i: 1..LEAD do
    reserved[i] := 0;
  end;
  input_stage := 0;
  group_stage := 0;
  shadow := DEPTH;
  queue_count := 0;
  for i: 1..CREDIT_DELAY do
    credit_pipe[i] := false;
  end;
  for i: 1..2 do
    macro_read[i] := false;
  end;
  request_turn := 0;
  clear_requests();
  for p: port_t do
    clear_scheduler_port(p);
    clear_arbiter_port(p);
  end;
end;

-- REQUEST ROUND
-- One step of the request side is one round of a single replay phase, six
-- core cycles. Requests of different phases never meet at a bank, so one
-- phase holds every collision.

procedure request_round();
var
  age: array[port_t] of age_t;
  winner: 0..PORTS;
  answer: array[port_t] of answer_t;
begin
  -- ages
  for p: port_t do
    if request[p].valid then
      if request[p].replay then
        assert arbiter_port[p].retried "replay of a request that was not retried";
        age[p] := arbiter_port[p].age;
      else
        age[p] := 0;
      end;
    else
      undefine age[p];
    end;
  end;

  -- oldest wins, ties to the lowest port
  winner := PORTS;
  for p: port_t do
    if request[p].valid then
      if winner = PORTS then
        winner := p;
      elsif age[p] > age[winner] then
        winner := p;
      end;
    end;
  end;

  -- answers
  for p: port_t do
    if !request[p].valid then
      answer[p] := NO_ANSWER;
    elsif !cr_ready() then
      answer[p] := RETRY;
    elsif request[p].register = request[winner].register then
      answer[p] := DATA;
    else
      answer[p] := RETRY;
    end;
  end;

  -- age pipeline
  for p: port_t do
    if answer[p] = RETRY then
      arbiter_port[p].retried := true;
      -- A retry in a BIST window keeps the age.
      if age[p] < AGE_MAX & cr_ready() then
        arbiter_port[p].age := age[p] + 1;
      else
        arbiter_port[p].age := age[p];
      end;
    else
      clear_arbiter_port(p);
    end;
  end;

  cover "one read serves two ports" !REQUEST_TRAFFIC | exists p: port_t do exists q: port_t do p < q & answer[p] = DATA & answer[q] = DATA end end;
  cover "replay served at the retry bound" !REQUEST_TRAFFIC | exists p: port_t do answer[p] = DATA & request[p].replay & scheduler_port[p].retries = PORTS - 1 end;

  -- scheduler takes the answers
  for p: port_t do
    if request[p].valid then
      assert answer[p] != NO_ANSWER "request without an answer";
    else
      assert answer[p] = NO_ANSWER "answer without a request";
    end;

    if answer[p] = DATA then
      clear_scheduler_port(p);
    elsif answer[p] = RETRY then
      -- The bound counts the retries given while cr_ready is high, over the
      -- whole life of a request, BIST windows included.
      if !request[p].replay then
        scheduler_port[p].retries := 0;
      end;
      if cr_ready() then
        assert scheduler_port[p].retries < PORTS - 1 "replayed request retried beyond the bound";
        scheduler_port[p].retries := scheduler_port[p].retries + 1;
      end;
      scheduler_port[p].replay_due := true;
      scheduler_port[p].register := request[p].register;
    end;
  end;

  clear_requests();
end;

-- REQUEST CHOICE
-- Ports choose their requests one at a time before the clock step. A port
-- with a retried request must replay it.

ruleset register: register_t do
  rule "new request"
    request_turn < PORTS & REQUEST_TRAFFIC & mode != IN_RESET & !scheduler_port[request_turn].replay_due
  ==>
  begin
    request[request_turn].valid := true;
    request[request_turn].replay := false;
    request[request_turn].register := register;
    request_turn := request_turn + 1;
  end;
end;

rule "no request"
  REQUEST_TRAFFIC & request_turn < PORTS & !scheduler_port[request_turn].replay_due
==>
begin
  request_turn := request_turn + 1;
end;

rule "replay"
  REQUEST_TRAFFIC & request_turn < PORTS & scheduler_port[request_turn].replay_due
==>
begin
  request[request_turn].valid := true;
  request[request_turn].replay := true;
  request[request_turn].register := scheduler_port[request_turn].register;
  request_turn := request_turn + 1;
end;

-- CLOCK STEP

ruleset slots: 0..2; extra: boolean; event: event_t do
  rule "clock"
    (request_turn = PORTS | !REQUEST_TRAFFIC)
    & (RESULT_TRAFFIC | (slots = 0 & !extra))
    & (over_issued | (slots <= credits + (credit_pipe[CREDIT_DELAY] ? 1 : 0) & (cr_ready() | slots = 0)))
    & (event != CORE_RESET | !final_phase)
    & (event != BIST_START | mode = READY)
    & (event != BIST_END | mode = ENGINE_BUSY)
  ==>
  var
    presented: bus_count_t;
    accepted: 0..2;
    drain: boolean;
    returned: 0..1;
    stage: 1..CREDIT_DELAY;
  begin
    -- credit pulse at the pins
    returned := credit_pipe[CREDIT_DELAY] ? 1 : 0;
    if !over_issued then
      assert credits + returned <= DEPTH "credit returned with none outstanding";
    end;

    -- results at the pins
    -- Once a result beyond the credits is seen, the scheduler's count means
    -- nothing and the results become free input, up to three a cycle.
    if over_issued then
      presented := slots + (extra ? 1 : 0);
    else
      presented := reserved[1] + (extra ? 1 : 0);
    end;
    if !cr_ready() & !bist_window() then
      assert over_issued | reserved[1] = 0 "reserved result presented while the block is in reset";
      presented := 0;
    end;

    -- write select and queue
    if group_stage > 2 then
      accepted := 2;
    else
      accepted := group_stage;
    end;
    if accepted > shadow then
      accepted := shadow;
    end;
    if !over_issued then
      assert accepted = group_stage "result dropped although the scheduler honours credits";
    end;
    assert queue_count + accepted <= DEPTH "write queue overflow";
    cover "result dropped" !RESULT_TRAFFIC | accepted < group_stage;
    cover "results accepted in the BIST window" !RESULT_TRAFFIC | (bist_window() & presented > 0 & !over_issued);
    cover "credit returned in the BIST window" !RESULT_TRAFFIC | (bist_window() & returned = 1 & !over_issued);
    drain := queue_count > 0 & !engine_busy();

    -- macro read port
    -- A request presented with cr_ready high is sampled by the macro two
    -- cycles later. Requests are assumed in every cycle.
    if macro_read[2] then
      assert !engine_busy() "request read while the BIST engine owns the macro";
    end;
    macro_read[2] := macro_read[1];
    macro_read[1] := cr_ready();

    -- registers
    shadow := shadow - accepted + (credit_pipe[1] ? 1 : 0);
    queue_count := queue_count + accepted - (drain ? 1 : 0);
    for i: 1..CREDIT_DELAY do
      stage := CREDIT_DELAY + 1 - i;
      if stage > 1 then
        credit_pipe[stage] := credit_pipe[stage - 1];
      else
        credit_pipe[stage] := drain;
      end;
    end;
    group_stage := input_stage;
    input_stage := presented;
    if over_issued | extra then
      over_issued := true;
      undefine credits;
      for i: 1..LEAD do
        reserved[i] := 0;
      end;
    else
      for i: 1..LEAD do
        if i < LEAD then
          reserved[i] := reserved[i + 1];
        else
          reserved[i] := slots;
        end;
      end;
      credits := credits + returned - slots;
    end;

    -- request round
    request_round();
    request_turn := 0;

    -- ready and BIST window
    if event = CORE_RESET then
      core_reset();
    elsif mode = IN_RESET then
      mode := READY;
    elsif event = BIST_START then
      mode := WINDOW_START;
    elsif mode = WINDOW_START then
      mode := WINDOW_WAIT;
    elsif mode = WINDOW_WAIT then
      mode := ENGINE_START;
    elsif mode = ENGINE_START then
      mode := ENGINE_BUSY;
    elsif event = BIST_END then
      mode := ENGINE_DONE;
    elsif mode = ENGINE_DONE then
      mode := READY;
    end;
  end;
end;

rule "stop resets"
  !final_phase & request_turn = 0
==>
begin
  final_phase := true;
end;

-- START

startstate
begin
  final_phase := false;
  core_reset();
end;

-- PROPERTIES

invariant "shadow credits match the bank"
  shadow + queue_count + (credit_pipe[1] ? 1 : 0) = DEPTH;

invariant "credits conserved"
  over_issued
  | credits + reserved_total() + input_stage + group_stage + queue_count + credits_in_pipe() = DEPTH;

invariant "reservations only against credits"
  over_issued | reserved_total() <= DEPTH;

cover "queue full while the engine is busy" !RESULT_TRAFFIC | (queue_count = DEPTH & mode = ENGINE_BUSY);

liveness "queues drain and every replay is served"
  final_phase
  & mode = READY
  & queue_count = 0
  & shadow = DEPTH
  & (over_issued | credits = DEPTH)
  & forall p: port_t do !scheduler_port[p].replay_due end;
