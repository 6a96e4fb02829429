-- Reference tracker pipeline of one tile, one rule per clock edge

const
  STREAMS: 3;
  SLOTS: 2;
  LIMIT: 2;
  QUEUE_DEPTH: 2;
  PICK_FREE: 2;
  FIFO_DEPTH: 2;
  TRANSIT_LIMIT: 2;
  CREDITS: 2;
  ISSUE_GAP: 2;
  MUL_EXTRA: 1;
  WORDS: 2;
  PROGRAM: 4;
  SCENARIOS: 5;
  VALUES: 2 + STREAMS * PROGRAM;
  NO_CHOICE: STREAMS * SLOTS;

  -- scenarios
  LOADS: 0;
  PRODUCER: 1;
  SPIN: 2;
  DRAIN_RACE: 3;
  QUEUE: 4;

  X_INIT: 0;
  Y_INIT: 1;

type
  stream_t: 0 .. STREAMS - 1;
  slot_t: 0 .. SLOTS - 1;
  count_t: 0 .. LIMIT;
  word_t: 0 .. WORDS - 1;
  index_t: 0 .. PROGRAM - 1;
  pc_t: 0 .. PROGRAM;
  value_t: 0 .. VALUES - 1;
  scenario_t: 0 .. SCENARIOS - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  fifo_count_t: 0 .. FIFO_DEPTH;
  transit_t: 0 .. TRANSIT_LIMIT + 2;
  credit_t: 0 .. CREDITS;
  choice_t: 0 .. NO_CHOICE;
  pick_t: 0 .. STREAMS;

  op_t: enum { NONE, NOP, ALU, MUL, LD, ST, LDFE, STEF, LDFF, DRAIN };

  -- where a slot's reference is now
  loc_t: enum { FREE, QUEUED, MREQ, ARBITER, NETWORK, ANSWERED, RELEASED, INPUT, FIFO, RETRY };

  instruction_t: record
    op: op_t;
    addr: word_t;
    wait: boolean;
    data: value_t;
  end;

  reference_t: record
    loc: loc_t;
    index: index_t;
    fail: boolean;
    data: value_t;
  end;

  pointer_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  issue_t: record
    valid: boolean;
    stream: stream_t;
    index: index_t;
  end;

  npc_t: record
    valid: boolean;
    stream: stream_t;
    done: boolean;
    held: boolean;
  end;

  reg_write_t: record
    valid: boolean;
    stream: stream_t;
    load: boolean;
    index: index_t;
    data: value_t;
    done: boolean;
  end;

  done_t: record
    valid: boolean;
    stream: stream_t;
  end;

  slot_entry_t: record
    valid: boolean;
    index: index_t;
  end;

  retry_entry_t: record
    valid: boolean;
    slot: slot_t;
  end;

  tracker_t: record
    counter: count_t;
    slot: array [slot_t] of slot_entry_t;
    wait_pending: boolean;
    sync_out: boolean;
    held: boolean;
    retry_wait: boolean;
    retry: retry_entry_t;
  end;

  spine_stream_t: record
    pc: pc_t;
    in_flight: boolean;
    fence: boolean;
  end;

  check_t: record
    reg: array [index_t] of value_t;
    done: array [index_t] of boolean;
    performed: array [index_t] of boolean;
    seen: array [index_t] of value_t;
    next_send: pc_t;
  end;

  multiplier_t: record
    busy: boolean;
    stream: stream_t;
    left: 0 .. MUL_EXTRA;
  end;

  word_state_t: record
    value: value_t;
    full: boolean;
  end;

  -- sts_ outputs as registered in the spine
  status_t: record
    queue_free: queue_count_t;
    counter_full: array [stream_t] of boolean;
    retry: array [stream_t] of boolean;
  end;

  machine_t: record
    -- spine
    spine: array [stream_t] of spine_stream_t;
    iss: issue_t;
    gap: 0 .. ISSUE_GAP - 1;
    rel: pointer_t;
    transit: transit_t;
    status: status_t;
    credit_pulse: boolean;

    -- tile registers
    p8: issue_t;
    wb_npc: npc_t;
    wb_reg: reg_write_t;
    wb_done: done_t;
    wb_ret: boolean;
    tracker: array [stream_t] of tracker_t;
    queue: array [0 .. QUEUE_DEPTH - 1] of pointer_t;
    queue_count: queue_count_t;
    input: pointer_t;
    fifo: array [0 .. FIFO_DEPTH - 1] of pointer_t;
    fifo_count: fifo_count_t;
    credit_in: boolean;
    credits: credit_t;
    last_retry: boolean;
    retry_pointer: stream_t;
    multiplier: multiplier_t;

    -- references and memory
    ref: array [stream_t] of array [slot_t] of reference_t;
    memory: array [word_t] of word_state_t;

    -- checking only
    check: array [stream_t] of check_t;
    head_passed: 0 .. 2;
  end;

var
  scenario: scenario_t;
  program: array [stream_t] of array [index_t] of instruction_t;
  m: machine_t;

-- instruction classes

function is_memory(op: op_t): boolean;
begin
  return op = LD | op = ST | op = LDFE | op = STEF | op = LDFF;
end;

function is_sync(op: op_t): boolean;
begin
  return op = LDFE | op = STEF | op = LDFF;
end;

function is_load(op: op_t): boolean;
begin
  return op = LD | op = LDFE | op = LDFF;
end;

-- programs

procedure set_instruction(s: stream_t; i: index_t; op: op_t; addr: word_t; wait: boolean);
begin
  program[s][i].op := op;
  if is_memory(op) then
    program[s][i].addr := addr;
    program[s][i].wait := wait;
  end;
  if op = ST | op = STEF then
    program[s][i].data := 2 + PROGRAM * s + i;
  end;
end;

procedure load_program(sc: scenario_t);
begin
  for s: stream_t do
    for i: index_t do
      undefine program[s][i];
      program[s][i].op := NONE;
    end;
  end;

  if sc = LOADS then
    set_instruction(0, 0, LD, 0, false);
    set_instruction(0, 1, ALU, 0, false);
    set_instruction(0, 2, DRAIN, 0, false);
    set_instruction(1, 0, LD, 1, false);
    set_instruction(1, 1, MUL, 0, false);
    set_instruction(1, 2, LD, 0, true);
  elsif sc = PRODUCER then
    set_instruction(0, 0, LDFE, 0, false);
    set_instruction(0, 1, LDFE, 0, true);
    set_instruction(1, 0, STEF, 0, true);
    set_instruction(1, 1, STEF, 0, true);
  elsif sc = SPIN then
    set_instruction(0, 0, LDFF, 0, true);
    set_instruction(2, 0, LDFF, 0, true);
    set_instruction(1, 0, ST, 0, false);
    set_instruction(1, 1, DRAIN, 0, false);
  elsif sc = QUEUE then
    set_instruction(0, 0, LD, 0, false);
    set_instruction(0, 1, LD, 1, false);
    set_instruction(1, 0, ST, 1, false);
    set_instruction(1, 1, LD, 0, false);
    set_instruction(2, 0, LD, 1, false);
  else
    set_instruction(0, 0, STEF, 1, false);
    set_instruction(0, 1, LD, 1, true);
    set_instruction(1, 0, LD, 0, false);
    set_instruction(1, 1, LDFE, 1, false);
    set_instruction(1, 2, DRAIN, 0, false);
  end;
end;

function finished(s: stream_t): boolean;
begin
  if m.spine[s].pc = PROGRAM then
    return true;
  end;
  return program[s][m.spine[s].pc].op = NONE;
end;

-- undefine empty entries

procedure clear_pointer(var p: pointer_t);
begin
  if !p.valid then
    undefine p;
    p.valid := false;
  end;
end;

procedure clear_issue(var p: issue_t);
begin
  if !p.valid then
    undefine p;
    p.valid := false;
  end;
end;

procedure normalize(var n: machine_t);
begin
  clear_issue(n.iss);
  clear_issue(n.p8);
  clear_pointer(n.rel);
  clear_pointer(n.input);
  if !n.wb_npc.valid then
    undefine n.wb_npc;
    n.wb_npc.valid := false;
  end;
  if !n.wb_reg.valid then
    undefine n.wb_reg;
    n.wb_reg.valid := false;
  end;
  if !n.wb_done.valid then
    undefine n.wb_done;
    n.wb_done.valid := false;
  end;
  if !n.multiplier.busy then
    undefine n.multiplier;
    n.multiplier.busy := false;
  end;
  for j: 0 .. QUEUE_DEPTH - 1 do
    if j >= n.queue_count then
      n.queue[j].valid := false;
    end;
    clear_pointer(n.queue[j]);
  end;
  for j: 0 .. FIFO_DEPTH - 1 do
    if j >= n.fifo_count then
      n.fifo[j].valid := false;
    end;
    clear_pointer(n.fifo[j]);
  end;
  for s: stream_t do
    for k: slot_t do
      if !n.tracker[s].slot[k].valid then
        undefine n.tracker[s].slot[k];
        n.tracker[s].slot[k].valid := false;
      end;
      if n.ref[s][k].loc = FREE then
        undefine n.ref[s][k];
        n.ref[s][k].loc := FREE;
      end;
    end;
    if !n.tracker[s].retry.valid then
      undefine n.tracker[s].retry;
      n.tracker[s].retry.valid := false;
    end;
  end;
end;

-- fence completion at index f
procedure check_fence(s: stream_t; f: index_t; var n: machine_t);
var op: op_t;
begin
  for j: index_t do
    op := program[s][j].op;
    if j <= f & is_memory(op) then
      assert n.check[s].done[j] "fence completed before an earlier reference";
      if is_load(op) then
        assert !isundefined(n.check[s].reg[j]) & n.check[s].reg[j] = n.check[s].seen[j]
          "fence completed before earlier load data was written";
      end;
    end;
  end;
end;

function pick_ready(s: stream_t): boolean;
begin
  return m.gap = 0
    & !m.spine[s].in_flight
    & !finished(s)
    & !m.status.counter_full[s]
    & !m.status.retry[s]
    & m.status.queue_free >= PICK_FREE;
end;

procedure sample_status(var n: machine_t);
begin
  n.status.queue_free := QUEUE_DEPTH - m.queue_count;
  for s: stream_t do
    n.status.counter_full[s] := m.tracker[s].counter = LIMIT;
    n.status.retry[s] := m.tracker[s].retry_wait;
  end;
end;

function release_ready(s: stream_t; k: slot_t): boolean;
begin
  return m.ref[s][k].loc = ANSWERED
    & m.transit + (m.rel.valid ? 1 : 0) < TRANSIT_LIMIT;
end;

-- start

ruleset sc: scenario_t do
  startstate "scenario"
  begin
    scenario := sc;
    load_program(sc);
    undefine m;
    for s: stream_t do
      m.spine[s].pc := 0;
      m.spine[s].in_flight := false;
      m.spine[s].fence := false;
      m.tracker[s].counter := 0;
      m.tracker[s].wait_pending := false;
      m.tracker[s].sync_out := false;
      m.tracker[s].held := false;
      m.tracker[s].retry_wait := false;
      m.tracker[s].retry.valid := false;
      for k: slot_t do
        m.tracker[s].slot[k].valid := false;
        m.ref[s][k].loc := FREE;
      end;
      for i: index_t do
        m.check[s].done[i] := false;
        m.check[s].performed[i] := false;
      end;
      m.check[s].next_send := 0;
    end;
    m.iss.valid := false;
    m.gap := 0;
    m.rel.valid := false;
    m.transit := 0;
    m.credit_pulse := false;
    m.p8.valid := false;
    m.wb_npc.valid := false;
    m.wb_reg.valid := false;
    m.wb_done.valid := false;
    m.wb_ret := false;
    m.queue_count := 0;
    m.input.valid := false;
    m.fifo_count := 0;
    m.credit_in := false;
    m.credits := CREDITS;
    m.last_retry := false;
    m.retry_pointer := 0;
    m.multiplier.busy := false;
    m.head_passed := 0;
    m.status.queue_free := QUEUE_DEPTH;
    for s: stream_t do
      m.status.counter_full[s] := false;
      m.status.retry[s] := false;
    end;
    m.memory[0].value := X_INIT;
    m.memory[1].value := Y_INIT;
    m.memory[0].full := sc = LOADS | sc = DRAIN_RACE | sc = QUEUE;
    m.memory[1].full := sc != PRODUCER;
    normalize(m);
  end;
end;

-- clock edge
-- The spine picks at most one stream and releases at most one response each cycle.

ruleset pick: pick_t do
ruleset release: choice_t do
  rule "clock"
    (pick = STREAMS | pick_ready(pick))
    & (release = NO_CHOICE | release_ready(release / SLOTS, release % SLOTS))
  ==>
  var
    n: machine_t;
    s: stream_t;
    k: slot_t;
    i: index_t;
    x: instruction_t;
    op: op_t;
    found: boolean;
    completions: 0 .. 3;
    result_now: boolean;
    popped: boolean;
    freed: array [stream_t] of boolean;
    sync_done: array [stream_t] of boolean;
    counter_next: array [stream_t] of 0 .. LIMIT + 1;
    send: boolean;
    use_retry: boolean;
    retry_waiting: boolean;
    enqueue: boolean;
    enqueued: pointer_t;
  begin
    n := m;

    -- load data seen by the spine
    if m.wb_reg.valid & m.wb_reg.load then
      s := m.wb_reg.stream;
      i := m.wb_reg.index;
      assert m.check[s].performed[i] & m.wb_reg.data = m.check[s].seen[i]
        "load data differs from the word memory held for the access";
      n.check[s].reg[i] := m.wb_reg.data;
    end;

    -- completions and next PC
    for t: stream_t do
      completions := 0;
      if m.wb_npc.valid & m.wb_npc.stream = t & m.wb_npc.done then
        completions := completions + 1;
      end;
      if m.wb_reg.valid & m.wb_reg.stream = t & m.wb_reg.done then
        completions := completions + 1;
      end;
      if m.wb_done.valid & m.wb_done.stream = t then
        completions := completions + 1;
      end;
      assert completions <= 1 "two completions for one stream in one cycle";
      if completions = 1 then
        assert m.spine[t].in_flight "completion for a stream that is not in flight";
        n.spine[t].in_flight := false;
      end;
      if m.wb_done.valid & m.wb_done.stream = t & m.spine[t].fence then
        check_fence(t, m.spine[t].pc - 1, n);
        n.spine[t].fence := false;
      end;
    end;
    if m.wb_npc.valid then
      s := m.wb_npc.stream;
      assert m.spine[s].in_flight "next PC for a stream that is not in flight";
      if !m.wb_npc.held then
        i := m.spine[s].pc;
        op := program[s][i].op;
        n.spine[s].pc := m.spine[s].pc + 1;
        if op = DRAIN & m.wb_npc.done then
          check_fence(s, i, n);
        end;
        if !m.wb_npc.done & (op = DRAIN | (is_memory(op) & program[s][i].wait)) then
          n.spine[s].fence := true;
        end;
      end;
    end;

    -- transit count
    assert m.transit + (m.rel.valid ? 1 : 0) >= (m.wb_ret ? 1 : 0) "transit below zero";
    n.transit := m.transit + (m.rel.valid ? 1 : 0) - (m.wb_ret ? 1 : 0);

    -- release and pick
    n.rel.valid := false;
    if release != NO_CHOICE then
      s := release / SLOTS;
      k := release % SLOTS;
      n.rel.valid := true;
      n.rel.stream := s;
      n.rel.slot := k;
      n.ref[s][k].loc := RELEASED;
    end;
    sample_status(n);
    n.iss.valid := false;
    if m.gap > 0 then
      n.gap := m.gap - 1;
    end;
    if pick != STREAMS then
      n.iss.valid := true;
      n.iss.stream := pick;
      n.iss.index := m.spine[pick].pc;
      n.spine[pick].in_flight := true;
      n.gap := ISSUE_GAP - 1;
    end;

    -- input registers
    n.p8 := m.iss;
    n.input := m.rel;
    if m.rel.valid then
      n.ref[m.rel.stream][m.rel.slot].loc := INPUT;
    end;

    -- results own wb_reg
    result_now := (m.p8.valid & program[m.p8.stream][m.p8.index].op = ALU)
      | (m.multiplier.busy & m.multiplier.left = 1);
    assert !((m.p8.valid & program[m.p8.stream][m.p8.index].op = ALU) & (m.multiplier.busy & m.multiplier.left = 1))
      "two results meet on wb_reg";
    n.wb_reg.valid := false;
    n.wb_ret := false;
    n.wb_done.valid := false;
    for t: stream_t do
      freed[t] := false;
      sync_done[t] := false;
    end;

    -- response at the FIFO head
    popped := false;
    if m.fifo_count > 0 then
      s := m.fifo[0].stream;
      k := m.fifo[0].slot;
      assert m.ref[s][k].loc = FIFO "FIFO entry without its response";
      assert m.tracker[s].slot[k].valid "response to a free slot";
      assert m.tracker[s].slot[k].index = m.ref[s][k].index "response matched another reference";
      i := m.tracker[s].slot[k].index;
      op := program[s][i].op;
      if m.ref[s][k].fail then
        assert is_sync(op) "failed response to an ordinary reference";
        assert !m.tracker[s].retry.valid "second retry for one stream";
        n.tracker[s].retry.valid := true;
        n.tracker[s].retry.slot := k;
        n.tracker[s].retry_wait := true;
        n.ref[s][k].loc := RETRY;
        n.ref[s][k].fail := false;
        undefine n.ref[s][k].data;
        popped := true;
      elsif is_load(op) & result_now then
        cover "load data waits behind a result" true;
        cover "load data waits with the FIFO full" m.fifo_count = FIFO_DEPTH;
      else
        if is_load(op) then
          n.wb_reg.valid := true;
          n.wb_reg.stream := s;
          n.wb_reg.load := true;
          n.wb_reg.index := i;
          n.wb_reg.data := m.ref[s][k].data;
          n.wb_reg.done := false;
        end;
        n.check[s].done[i] := true;
        n.tracker[s].slot[k].valid := false;
        n.ref[s][k].loc := FREE;
        freed[s] := true;
        if is_sync(op) then
          sync_done[s] := true;
          n.tracker[s].sync_out := false;
          n.tracker[s].retry_wait := false;
        end;
        popped := true;
      end;
      if popped then
        n.wb_ret := true;
      end;
    end;

    -- counters after the response
    for t: stream_t do
      counter_next[t] := m.tracker[t].counter;
      if freed[t] then
        assert m.tracker[t].counter > 0 "counter below zero";
        counter_next[t] := counter_next[t] - 1;
      end;
    end;

    -- execute
    n.wb_npc.valid := false;
    enqueue := false;
    if m.p8.valid then
      s := m.p8.stream;
      i := m.p8.index;
      x := program[s][i];
      n.wb_npc.valid := true;
      n.wb_npc.stream := s;
      n.wb_npc.done := true;
      n.wb_npc.held := false;

      if x.op = ALU then
        assert !n.wb_reg.valid "result and load data meet on wb_reg";
        n.wb_reg.valid := true;
        n.wb_reg.stream := s;
        n.wb_reg.load := false;
        n.wb_reg.index := i;
        undefine n.wb_reg.data;
        n.wb_reg.done := false;

      elsif x.op = MUL then
        assert !m.multiplier.busy "multiply while the multiplier is busy";
        n.multiplier.busy := true;
        n.multiplier.stream := s;
        n.multiplier.left := MUL_EXTRA;
        n.wb_npc.done := false;

      elsif x.op = DRAIN then
        cover "DRAIN meets the last response" m.tracker[s].counter != 0 & counter_next[s] = 0;
        if counter_next[s] != 0 then
          n.tracker[s].wait_pending := true;
          n.wb_npc.done := false;
        end;

      elsif is_memory(x.op) then
        cover "second sync meets the completion of the first" is_sync(x.op) & sync_done[s];
        if is_sync(x.op) & m.tracker[s].sync_out & !sync_done[s] then
          n.tracker[s].held := true;
          n.wb_npc.done := false;
          n.wb_npc.held := true;
        else
          found := false;
          for j: slot_t do
            if !found & !m.tracker[s].slot[j].valid then
              found := true;
              k := j;
            end;
          end;
          assert found "no free slot at execution";
          assert counter_next[s] < LIMIT "counter above its limit";
          n.tracker[s].slot[k].valid := true;
          n.tracker[s].slot[k].index := i;
          counter_next[s] := counter_next[s] + 1;
          n.ref[s][k].loc := QUEUED;
          n.ref[s][k].index := i;
          enqueue := true;
          enqueued.valid := true;
          enqueued.stream := s;
          enqueued.slot := k;
          if is_sync(x.op) then
            n.tracker[s].sync_out := true;
          end;
          if x.wait then
            n.tracker[s].wait_pending := true;
            n.wb_npc.done := false;
          end;
        end;
      end;
    end;

    -- multiplier
    if m.multiplier.busy then
      if m.multiplier.left = 1 then
        assert !n.wb_reg.valid "result and load data meet on wb_reg";
        n.wb_reg.valid := true;
        n.wb_reg.stream := m.multiplier.stream;
        n.wb_reg.load := false;
        undefine n.wb_reg.index;
        undefine n.wb_reg.data;
        n.wb_reg.done := true;
        n.multiplier.busy := false;
      else
        n.multiplier.left := m.multiplier.left - 1;
      end;
    end;

    -- tracker completions
    -- They leave in the edge that changes the counter, so sts_ never lags a completion.
    for t: stream_t do
      n.tracker[t].counter := counter_next[t];
      if freed[t] & counter_next[t] = 0 & m.tracker[t].wait_pending then
        n.tracker[t].wait_pending := false;
        assert !n.wb_done.valid "two tracker completions in one cycle";
        n.wb_done.valid := true;
        n.wb_done.stream := t;
      end;
      if sync_done[t] & m.tracker[t].held then
        n.tracker[t].held := false;
        assert !n.wb_done.valid "two tracker completions in one cycle";
        n.wb_done.valid := true;
        n.wb_done.stream := t;
      end;
    end;

    -- request port
    retry_waiting := exists t: stream_t do m.tracker[t].retry.valid end;
    send := m.credits > 0 & (m.queue_count > 0 | retry_waiting);
    if send then
      if m.queue_count > 0 & retry_waiting then
        cover "retry and queue head both wait" true;
        use_retry := !m.last_retry;
      else
        use_retry := retry_waiting;
      end;
      if use_retry then
        s := m.retry_pointer;
        while !m.tracker[s].retry.valid do
          s := (s + 1) % STREAMS;
        end;
        k := m.tracker[s].retry.slot;
        assert m.ref[s][k].loc = RETRY "retry register without its reference";
        n.tracker[s].retry.valid := false;
        n.retry_pointer := (s + 1) % STREAMS;
        if m.queue_count > 0 then
          n.head_passed := m.head_passed + 1;
        end;
      else
        s := m.queue[0].stream;
        k := m.queue[0].slot;
        assert m.ref[s][k].loc = QUEUED "queue entry without its reference";
        assert m.ref[s][k].index >= m.check[s].next_send "request queue sent a stream's references out of order";
        n.check[s].next_send := m.ref[s][k].index + 1;
        n.head_passed := 0;
      end;
      assert n.head_passed <= 1 "queue head passed over by a second retry";
      n.last_retry := use_retry;
      n.ref[s][k].loc := MREQ;
    end;

    -- request queue
    n.queue_count := m.queue_count;
    if send & !use_retry then
      for j: 0 .. QUEUE_DEPTH - 2 do
        n.queue[j] := m.queue[j + 1];
      end;
      n.queue_count := m.queue_count - 1;
    end;
    if enqueue then
      assert m.queue_count < QUEUE_DEPTH "request queue full at P10";
      n.queue[n.queue_count] := enqueued;
      n.queue_count := n.queue_count + 1;
    end;

    -- response FIFO
    n.fifo_count := m.fifo_count;
    if popped then
      for j: 0 .. FIFO_DEPTH - 2 do
        n.fifo[j] := m.fifo[j + 1];
      end;
      n.fifo_count := m.fifo_count - 1;
    end;
    if m.input.valid then
      assert m.fifo_count < FIFO_DEPTH "response FIFO full when the input register pushes";
      n.fifo[n.fifo_count] := m.input;
      n.fifo_count := n.fifo_count + 1;
      n.ref[m.input.stream][m.input.slot].loc := FIFO;
    end;

    -- arbiter capture and credits
    for t: stream_t do
      for j: slot_t do
        if m.ref[t][j].loc = MREQ then
          n.ref[t][j].loc := ARBITER;
        end;
      end;
    end;
    n.credits := m.credits + (m.credit_in ? 1 : 0) - (send ? 1 : 0);
    n.credit_in := m.credit_pulse;
    n.credit_pulse := false;

    normalize(n);
    m := n;
  end;
end;
end;

-- arbiter forward
-- One per cycle, because the credit pulse is a one-cycle register.

ruleset s: stream_t do
ruleset k: slot_t do
  rule "arbiter forwards"
    m.ref[s][k].loc = ARBITER & !m.credit_pulse
  ==>
  begin
    m.ref[s][k].loc := NETWORK;
    m.credit_pulse := true;
  end;
end;
end;

-- memory, in any order

ruleset s: stream_t do
ruleset k: slot_t do
  rule "memory"
    m.ref[s][k].loc = NETWORK
  ==>
  var
    x: instruction_t;
    i: index_t;
    ok: boolean;
  begin
    i := m.ref[s][k].index;
    x := program[s][i];
    switch x.op
    case LD:
      ok := true;
    case ST:
      m.memory[x.addr].value := x.data;
      m.memory[x.addr].full := true;
      ok := true;
    case LDFE:
      ok := m.memory[x.addr].full;
      m.memory[x.addr].full := false;
    case STEF:
      ok := !m.memory[x.addr].full;
      if ok then
        m.memory[x.addr].value := x.data;
        m.memory[x.addr].full := true;
      end;
    case LDFF:
      ok := m.memory[x.addr].full;
    else
      error "memory got a request without a reference";
    end;

    if ok then
      m.check[s].performed[i] := true;
      m.check[s].seen[i] := m.memory[x.addr].value;
      for j: index_t do
        if j < i & is_memory(program[s][j].op) then
          if exists f: index_t do f >= j & f < i & (program[s][f].op = DRAIN | (is_memory(program[s][f].op) & program[s][f].wait)) end then
            assert m.check[s].done[j] "reference performed ahead of an earlier one across a fence";
          end;
        end;
      end;
    end;

    m.ref[s][k].loc := ANSWERED;
    m.ref[s][k].fail := !ok;
    if is_load(x.op) & ok then
      m.ref[s][k].data := m.memory[x.addr].value;
    end;
  end;
end;
end;

-- properties

function requests_at_arbiter(): 0 .. STREAMS * SLOTS;
var c: 0 .. STREAMS * SLOTS;
begin
  c := 0;
  for s: stream_t do
    for k: slot_t do
      if m.ref[s][k].loc = MREQ | m.ref[s][k].loc = ARBITER then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

invariant "counter equals the slots in use"
  forall s: stream_t do
    m.tracker[s].counter = (m.tracker[s].slot[0].valid ? 1 : 0) + (m.tracker[s].slot[1].valid ? 1 : 0)
  end;

invariant "a slot is in use exactly while its reference is outstanding"
  forall s: stream_t do forall k: slot_t do
    m.tracker[s].slot[k].valid = (m.ref[s][k].loc != FREE)
  end end;

invariant "retry register holds exactly the retrying reference"
  forall s: stream_t do forall k: slot_t do
    (m.ref[s][k].loc = RETRY) = (m.tracker[s].retry.valid & m.tracker[s].retry.slot = k)
  end end;

invariant "every stream in flight is owed a completion"
  forall s: stream_t do
    m.spine[s].in_flight ->
      ((m.iss.valid & m.iss.stream = s)
       | (m.p8.valid & m.p8.stream = s)
       | (m.wb_npc.valid & m.wb_npc.stream = s)
       | (m.wb_reg.valid & m.wb_reg.stream = s & m.wb_reg.done)
       | (m.wb_done.valid & m.wb_done.stream = s)
       | (m.multiplier.busy & m.multiplier.stream = s)
       | (m.tracker[s].wait_pending & m.tracker[s].counter > 0)
       | (m.tracker[s].held & m.tracker[s].sync_out))
  end;

invariant "credits cover the arbiter buffer"
  m.credits
    + (m.credit_in ? 1 : 0)
    + (m.credit_pulse ? 1 : 0)
    + requests_at_arbiter()
    = CREDITS;

cover "held sync" exists s: stream_t do m.tracker[s].held end;
cover "response FIFO full" m.fifo_count = FIFO_DEPTH;
cover "request queue full" m.queue_count = QUEUE_DEPTH;
cover "transit at its limit" m.transit = TRANSIT_LIMIT;
cover "counter full" exists s: stream_t do m.tracker[s].counter = LIMIT end;
cover "no credit left" m.credits = 0;

liveness "every program completes"
  forall s: stream_t do
    finished(s) & !m.spine[s].in_flight & m.tracker[s].counter = 0
  end;
