-- CONSTANTS

const
  DEPTH: 3;

-- TYPES

type
  register_t: scalarset(2);
  data_t: enum { ZERO, ONE, UNKNOWN };
  bus_t: 0..1;
  slot_t: 0..DEPTH-1;

  -- READY is the only mode with cr_ready high
  mode_t: enum { IN_RESET, READY, WINDOW_START, WINDOW_WAIT, ENGINE_START, ENGINE_BUSY, ENGINE_DONE };
  event_t: enum { NO_EVENT, CORE_RESET, BIST_START, BIST_END };

  entry_t: record
    valid: boolean;
    register: register_t;
    data: data_t;
  end;

  compare_t: record
    valid: boolean;
    register: register_t;
    macro_data: data_t;  -- macro read port output
    expected: data_t;    -- reference value, ghost
  end;

-- STATE

var
  mode: mode_t;
  final_phase: boolean;
  ready_history: array[1..2] of boolean;  -- cr_ready one and two cycles back
  open_history: array[1..2] of boolean;   -- pins out of reset one and two cycles back

  queue: array[slot_t] of entry_t;        -- slot 0 is the oldest
  queue_count: 0..DEPTH;
  kept: entry_t;                          -- entry drained in the previous cycle
  shadow: 0..DEPTH;
  credit_out: boolean;
  macro: array[register_t] of data_t;
  compare: compare_t;

  reference: array[register_t] of data_t;

-- FUNCTIONS

function bist_window(): boolean;
begin
  return mode != READY & mode != IN_RESET;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.register;
  undefine entry.data;
end;

procedure clear_compare();
begin
  compare.valid := false;
  undefine compare.register;
  undefine compare.macro_data;
  undefine compare.expected;
end;

function oldest_value(register: register_t): data_t;
begin
  for i: slot_t do
    if queue[i].valid & queue[i].register = register then
      return queue[i].data;
    end;
  end;
  return macro[register];
end;

function queued(register: register_t): boolean;
begin
  for i: slot_t do
    if queue[i].valid & queue[i].register = register then
      return true;
    end;
  end;
  return false;
end;

-- value the register holds once the queue has drained
function settled(register: register_t): data_t;
var value: data_t;
begin
  value := macro[register];
  for i: slot_t do
    if queue[i].valid & queue[i].register = register then
      value := queue[i].data;
    end;
  end;
  return value;
end;

-- The macros keep their contents. A register whose last value was still
-- queued is undefined after the reset.
procedure core_reset();
begin
  for r: register_t do
    if queued(r) then
      reference[r] := UNKNOWN;
    else
      reference[r] := macro[r];
    end;
  end;
  mode := IN_RESET;
  for i: 1..2 do
    ready_history[i] := false;
    open_history[i] := false;
  end;
  for i: slot_t do
    clear_entry(queue[i]);
  end;
  queue_count := 0;
  clear_entry(kept);
  shadow := DEPTH;
  credit_out := false;
  clear_compare();
end;

-- CLOCK STEP
-- Results enter at the write select and requests at the macro read port.
-- Both arrive there exactly two cycles after the pins, so a result and a
-- request that meet at the pins also meet here, and the pin-level timing
-- rule becomes: a read sampled in the cycle of a write select sees it.

ruleset
  write0: boolean; register0: register_t; data0: boolean;
  write1: boolean; register1: register_t; data1: boolean;
  read: boolean; read_register: register_t;
  event: event_t
do
  rule "clock"
    (event != CORE_RESET | !final_phase)
    & (write0 | !data0)
    & (write1 | !data1)
    & (event != BIST_START | mode = READY)
    & (event != BIST_END | mode = ENGINE_BUSY)
    & (open_history[2] | (!write0 & !write1))
    & (ready_history[2] | !read)
  ==>
  var
    write: array[bus_t] of entry_t;
    selected: data_t;
    matches: 0..DEPTH;
    accepted: 0..2;
    drained: entry_t;
    next_queue: array[slot_t] of entry_t;
    next_count: 0..DEPTH;
  begin
    -- forwarding select, youngest match first
    if compare.valid then
      selected := compare.macro_data;
      matches := 0;
      if kept.valid & kept.register = compare.register then
        selected := kept.data;
      end;
      for i: slot_t do
        if queue[i].valid & queue[i].register = compare.register then
          selected := queue[i].data;
          matches := matches + 1;
        end;
      end;
      assert compare.expected = UNKNOWN | selected = compare.expected "read returns a value other than the last accepted result";

      cover "read served by the kept entry" matches = 0 & kept.valid & kept.register = compare.register & kept.data != compare.macro_data;
      cover "read served by the younger of two queued entries" matches >= 2 & selected != oldest_value(compare.register);
    end;

    -- write select, lower bus is older
    for b: bus_t do
      clear_entry(write[b]);
    end;
    if write0 then
      write[0].valid := true;
      write[0].register := register0;
      write[0].data := data0 ? ONE : ZERO;
    end;
    if write1 then
      write[1].valid := true;
      write[1].register := register1;
      write[1].data := data1 ? ONE : ZERO;
    end;
    accepted := 0;
    for b: bus_t do
      if write[b].valid & accepted < shadow then
        accepted := accepted + 1;
        cover "request one cycle ahead of a new value reads the old one" compare.valid & compare.register = write[b].register & compare.expected != UNKNOWN & compare.expected != write[b].data;
        reference[write[b].register] := write[b].data;
      else
        cover "result dropped without a credit" write[b].valid;
        clear_entry(write[b]);
      end;
    end;
    assert queue_count + accepted <= DEPTH "write queue overflow";

    -- drain oldest, paused while the engine owns the macro
    clear_entry(drained);
    if queue_count > 0 & mode != ENGINE_BUSY then
      drained := queue[0];
    end;

    -- macro read port, old data on a write to the same entry
    if read then
      assert mode != ENGINE_BUSY "request read while the BIST engine owns the macro";
      cover "request in the cycle of a new value reads it" (write[0].valid & write[0].register = read_register & write[0].data != macro[read_register]) | (write[1].valid & write[1].register = read_register & write[1].data != macro[read_register]);
      compare.valid := true;
      compare.register := read_register;
      compare.macro_data := macro[read_register];
      compare.expected := reference[read_register];
    else
      clear_compare();
    end;

    -- queue update
    for i: slot_t do
      clear_entry(next_queue[i]);
    end;
    next_count := 0;
    for i: slot_t do
      if queue[i].valid & !(drained.valid & i = 0) then
        next_queue[next_count] := queue[i];
        next_count := next_count + 1;
      end;
    end;
    for b: bus_t do
      if write[b].valid then
        next_queue[next_count] := write[b];
        next_count := next_count + 1;
      end;
    end;
    queue := next_queue;
    queue_count := next_count;

    -- macro write port
    if drained.valid then
      macro[drained.register] := drained.data;
    end;
    kept := drained;

    -- credits
    shadow := shadow - accepted + (credit_out ? 1 : 0);
    credit_out := drained.valid;

    -- BIST run overwrites the macro, queued results survive it
    if mode = ENGINE_BUSY then
      for r: register_t do
        macro[r] := UNKNOWN;
        if !queued(r) then
          reference[r] := UNKNOWN;
        end;
      end;
    end;

    -- pin history
    ready_history[2] := ready_history[1];
    ready_history[1] := mode = READY;
    open_history[2] := open_history[1];
    open_history[1] := mode != IN_RESET;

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
  !final_phase
==>
begin
  final_phase := true;
end;

-- START

startstate
begin
  final_phase := false;
  for r: register_t do
    macro[r] := UNKNOWN;
  end;
  for i: slot_t do
    clear_entry(queue[i]);
  end;
  core_reset();
end;

-- PROPERTIES

invariant "shadow credits match the queue"
  shadow + queue_count + (credit_out ? 1 : 0) = DEPTH;

invariant "queue drains to the reference"
  forall r: register_t do
    reference[r] = UNKNOWN | reference[r] = settled(r)
  end;

invariant "queue slots in order"
  forall i: slot_t do
    queue[i].valid = (i < queue_count)
  end;

cover "queue full" queue_count = DEPTH;

cover "results queued at the end of a BIST run" mode = ENGINE_DONE & queue_count > 0;

liveness "queue drains"
  final_phase & mode = READY & queue_count = 0 & shadow = DEPTH;
