-- Reference tracker of one tile, message level

const
  STREAMS: 3;
  SLOTS: 2;
  LIMIT: 2;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  NET_SIZE: 3;
  WORDS: 2;
  PROGRAM: 3;
  VALUES: 2 + STREAMS * PROGRAM;
  SCENARIOS: 5;

  -- scenarios
  LOADS: 0;
  PRODUCER: 1;
  RETRY_ORDER: 2;
  SPIN: 3;
  RESET: 4;

  -- initial word values (a store writes 2 + PROGRAM * stream + index)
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
  bit_t: 0 .. 1;
  scenario_t: 0 .. SCENARIOS - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  fifo_count_t: 0 .. FIFO_DEPTH;
  net_t: scalarset(NET_SIZE);

  op_t: enum { NONE, LD, ST, LDFE, STEF, LDFF, DRAIN };
  fly_t: enum { READY, PICKED, WAITING };
  where_t: enum { QUEUED, SENT, RETRYING };
  kind_t: enum { EMPTY, REQUEST, RESPONSE };

  instruction_t: record
    op: op_t;
    addr: word_t;
    wait: boolean;
    data: value_t;
  end;

  -- tag {stream, slot, gen} and payload, with index and epoch kept for checks
  message_t: record
    kind: kind_t;
    stream: stream_t;
    slot: slot_t;
    gen: bit_t;
    op: op_t;
    addr: word_t;
    data: value_t;
    fail: boolean;
    index: index_t;
    epoch: bit_t;
  end;

  slot_entry_t: record
    valid: boolean;
    index: index_t;
    where: where_t;
  end;

  retry_entry_t: record
    valid: boolean;
    slot: slot_t;
    op: op_t;
    addr: word_t;
    data: value_t;
  end;

  queue_entry_t: record
    stream: stream_t;
    slot: slot_t;
  end;

  stream_state_t: record
    pc: pc_t;
    fly: fly_t;
    counter: count_t;
    wait_pending: boolean;
    sync_out: boolean;
    held: boolean;
    retry_wait: boolean;
    retry: retry_entry_t;
    next_send: pc_t;
    slot: array [slot_t] of slot_entry_t;
    reg: array [index_t] of value_t;
    done: array [index_t] of boolean;
    performed: array [index_t] of boolean;
    seen: array [index_t] of value_t;
  end;

  word_state_t: record
    value: value_t;
    full: boolean;
  end;

var
  scenario: scenario_t;
  epoch: bit_t;
  gen: bit_t;
  program: array [stream_t] of array [index_t] of instruction_t;
  stream: array [stream_t] of stream_state_t;
  queue: array [0 .. QUEUE_DEPTH - 1] of queue_entry_t;
  queue_count: queue_count_t;
  fifo: array [0 .. FIFO_DEPTH - 1] of message_t;
  fifo_count: fifo_count_t;
  last_retry: boolean;
  retry_pointer: stream_t;
  net: array [net_t] of message_t;
  memory: array [word_t] of word_state_t;

  -- checking only
  head_passed: 0 .. 2;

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

function store_value(s: stream_t; i: index_t): value_t;
begin
  return 2 + PROGRAM * s + i;
end;

procedure set_instruction(s: stream_t; i: index_t; op: op_t; addr: word_t; wait: boolean);
begin
  program[s][i].op := op;
  program[s][i].addr := addr;
  program[s][i].wait := wait;
  if op = ST | op = STEF then
    program[s][i].data := store_value(s, i);
  else
    undefine program[s][i].data;
  end;
end;

procedure load_program(sc: scenario_t; ep: bit_t);
begin
  for s: stream_t do
    for i: index_t do
      program[s][i].op := NONE;
      undefine program[s][i].addr;
      undefine program[s][i].wait;
      undefine program[s][i].data;
    end;
  end;

  if sc = LOADS | (sc = RESET & ep = 0) then
    set_instruction(0, 0, LD, 0, false);
    set_instruction(0, 1, LD, 1, true);
    set_instruction(1, 0, ST, 0, false);
    set_instruction(1, 1, ST, 1, true);
    set_instruction(1, 2, LD, 0, true);
  elsif sc = RESET then
    set_instruction(0, 0, LD, 1, true);
    set_instruction(1, 0, LD, 0, true);
  elsif sc = PRODUCER then
    set_instruction(0, 0, LDFE, 0, false);
    set_instruction(0, 1, LDFE, 0, true);
    set_instruction(1, 0, STEF, 0, true);
    set_instruction(1, 1, STEF, 0, true);
  elsif sc = RETRY_ORDER then
    set_instruction(0, 0, LDFE, 0, false);
    set_instruction(0, 1, ST, 0, false);
    set_instruction(0, 2, LDFE, 1, true);
    set_instruction(1, 0, ST, 0, false);
    set_instruction(1, 1, STEF, 1, false);
    set_instruction(1, 2, LD, 1, true);
  else
    set_instruction(0, 0, LDFF, 0, true);
    set_instruction(0, 1, LDFF, 0, true);
    set_instruction(1, 0, ST, 1, false);
    set_instruction(1, 1, ST, 0, false);
    set_instruction(1, 2, DRAIN, 0, false);
    set_instruction(2, 0, LDFF, 0, true);
  end;
end;

-- tracker and stream reset

procedure clear_tile();
begin
  for s: stream_t do
    stream[s].pc := 0;
    stream[s].fly := READY;
    stream[s].counter := 0;
    stream[s].wait_pending := false;
    stream[s].sync_out := false;
    stream[s].held := false;
    stream[s].retry_wait := false;
    stream[s].next_send := 0;
    stream[s].retry.valid := false;
    undefine stream[s].retry.slot;
    undefine stream[s].retry.op;
    undefine stream[s].retry.addr;
    undefine stream[s].retry.data;
    for k: slot_t do
      stream[s].slot[k].valid := false;
      undefine stream[s].slot[k].index;
      undefine stream[s].slot[k].where;
    end;
    for i: index_t do
      undefine stream[s].reg[i];
      stream[s].done[i] := false;
      stream[s].performed[i] := false;
      undefine stream[s].seen[i];
    end;
  end;
  for j: 0 .. QUEUE_DEPTH - 1 do
    undefine queue[j];
  end;
  queue_count := 0;
  for j: 0 .. FIFO_DEPTH - 1 do
    undefine fifo[j];
  end;
  fifo_count := 0;
  last_retry := false;
  retry_pointer := 0;
  head_passed := 0;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
  m.kind := EMPTY;
end;

procedure discard_network();
begin
  for n: net_t do
    clear_message(net[n]);
  end;
end;

-- helpers

function finished(s: stream_t): boolean;
begin
  if stream[s].pc = PROGRAM then
    return true;
  end;
  return program[s][stream[s].pc].op = NONE;
end;

function picked_count(): 0 .. STREAMS;
var n: 0 .. STREAMS;
begin
  n := 0;
  for s: stream_t do
    if stream[s].fly = PICKED then
      n := n + 1;
    end;
  end;
  return n;
end;

function retry_waiting(): boolean;
begin
  return exists s: stream_t do stream[s].retry.valid end;
end;

-- completion of the instruction at pc
procedure complete(s: stream_t; fence: boolean);
var op: op_t;
begin
  assert stream[s].fly != READY "completion of a stream that is not in flight";
  if fence then
    for j: index_t do
      if j < stream[s].pc | (j = stream[s].pc & is_memory(program[s][j].op)) then
        op := program[s][j].op;
        if is_memory(op) then
          assert stream[s].done[j] "fence completed before an earlier reference";
          if is_load(op) then
            assert !isundefined(stream[s].reg[j]) & stream[s].reg[j] = stream[s].seen[j]
              "fence completed before earlier load data was written";
          end;
        end;
      end;
    end;
  end;
  stream[s].fly := READY;
  stream[s].pc := stream[s].pc + 1;
end;

-- start

ruleset sc: scenario_t do
  startstate "scenario"
  begin
    scenario := sc;
    epoch := 0;
    gen := 0;
    load_program(sc, 0);
    clear_tile();
    discard_network();
    memory[0].value := X_INIT;
    memory[1].value := Y_INIT;
    memory[0].full := sc = LOADS | sc = RESET;
    memory[1].full := sc != PRODUCER;
  end;
end;

-- spine pick
-- Queue room is reserved for every picked instruction, as the pick rule does.

ruleset s: stream_t do
  rule "pick"
    stream[s].fly = READY
    & !finished(s)
    & stream[s].counter < LIMIT
    & !stream[s].retry_wait
    & queue_count + picked_count() < QUEUE_DEPTH
  ==>
  begin
    stream[s].fly := PICKED;
  end;
end;

-- execution in the tracker

ruleset s: stream_t do
  rule "execute"
    stream[s].fly = PICKED
  ==>
  var
    x: instruction_t;
    k: slot_t;
    found: boolean;
  begin
    x := program[s][stream[s].pc];

    if x.op = DRAIN then
      if stream[s].counter = 0 then
        complete(s, true);
      else
        stream[s].wait_pending := true;
        stream[s].fly := WAITING;
      end;

    elsif is_sync(x.op) & stream[s].sync_out then
      stream[s].held := true;
      stream[s].fly := WAITING;

    else
      found := false;
      for j: slot_t do
        if !found & !stream[s].slot[j].valid then
          found := true;
          k := j;
        end;
      end;
      assert found "no free slot at execution";
      assert stream[s].counter < LIMIT "counter above its limit";
      assert queue_count < QUEUE_DEPTH "request queue full at execution";

      stream[s].slot[k].valid := true;
      stream[s].slot[k].index := stream[s].pc;
      stream[s].slot[k].where := QUEUED;
      stream[s].counter := stream[s].counter + 1;
      queue[queue_count].stream := s;
      queue[queue_count].slot := k;
      queue_count := queue_count + 1;
      if is_sync(x.op) then
        stream[s].sync_out := true;
      end;
      if x.wait then
        stream[s].wait_pending := true;
        stream[s].fly := WAITING;
      else
        complete(s, false);
      end;
    end;
  end;
end;

-- request port

ruleset n: net_t do
  rule "send request"
    net[n].kind = EMPTY & (queue_count > 0 | retry_waiting())
  ==>
  var
    use_retry: boolean;
    s: stream_t;
    k: slot_t;
    i: index_t;
    x: instruction_t;
  begin
    if queue_count > 0 & retry_waiting() then
      use_retry := !last_retry;
    else
      use_retry := retry_waiting();
    end;

    if use_retry then
      s := retry_pointer;
      while !stream[s].retry.valid do
        s := (s + 1) % STREAMS;
      end;
      k := stream[s].retry.slot;
      assert stream[s].slot[k].valid & stream[s].slot[k].where = RETRYING "retry register without its slot";
      i := stream[s].slot[k].index;
      net[n].op := stream[s].retry.op;
      net[n].addr := stream[s].retry.addr;
      if isundefined(stream[s].retry.data) then
        undefine net[n].data;
      else
        net[n].data := stream[s].retry.data;
      end;
      undefine stream[s].retry;
      stream[s].retry.valid := false;
      retry_pointer := (s + 1) % STREAMS;
      if queue_count > 0 then
        head_passed := head_passed + 1;
      end;
    else
      s := queue[0].stream;
      k := queue[0].slot;
      assert stream[s].slot[k].valid & stream[s].slot[k].where = QUEUED "queue entry without its slot";
      i := stream[s].slot[k].index;
      assert i >= stream[s].next_send "request queue sent a stream's references out of order";
      stream[s].next_send := i + 1;
      x := program[s][i];
      net[n].op := x.op;
      net[n].addr := x.addr;
      if isundefined(x.data) then
        undefine net[n].data;
      else
        net[n].data := x.data;
      end;
      for j: 0 .. QUEUE_DEPTH - 2 do
        queue[j] := queue[j + 1];
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      head_passed := 0;
    end;

    assert head_passed <= 1 "queue head passed over by a second retry";
    last_retry := use_retry;
    stream[s].slot[k].where := SENT;
    net[n].kind := REQUEST;
    net[n].stream := s;
    net[n].slot := k;
    net[n].gen := gen;
    net[n].fail := false;
    net[n].index := i;
    net[n].epoch := epoch;
  end;
end;

-- memory, in any order

ruleset n: net_t do
  rule "memory"
    net[n].kind = REQUEST
  ==>
  var
    ok: boolean;
    w: word_t;
    before: value_t;
    s: stream_t;
    i: index_t;
  begin
    s := net[n].stream;
    i := net[n].index;
    w := net[n].addr;
    before := memory[w].value;
    switch net[n].op
    case LD:
      ok := true;
    case ST:
      memory[w].value := net[n].data;
      memory[w].full := true;
      ok := true;
    case LDFE:
      ok := memory[w].full;
      memory[w].full := false;
    case STEF:
      ok := !memory[w].full;
      if ok then
        memory[w].value := net[n].data;
        memory[w].full := true;
      end;
    case LDFF:
      ok := memory[w].full;
    else
      error "memory got a request without a reference";
    end;

    if ok & net[n].epoch = epoch then
      stream[s].performed[i] := true;
      stream[s].seen[i] := memory[net[n].addr].value;
      for j: index_t do
        if j < i & is_memory(program[s][j].op) then
          if exists f: index_t do f >= j & f < i & (program[s][f].wait | program[s][f].op = DRAIN) end then
            assert stream[s].done[j] "reference performed ahead of an earlier one across a fence";
          end;
        end;
      end;
    end;

    -- retry against later references of its stream
    if ok & net[n].epoch = epoch & scenario = RETRY_ORDER & s = 0 & i = 0 then
      cover "retried LDFE took the store issued after it" memory[net[n].addr].value = store_value(0, 1);
    end;
    if net[n].epoch = epoch & scenario = RETRY_ORDER & s = 1 & i = 2 then
      cover "later LD saw the word before its own earlier STEF" before = Y_INIT;
      cover "later LD saw its own earlier STEF" before = store_value(1, 1);
    end;

    net[n].kind := RESPONSE;
    net[n].fail := !ok;
    if is_load(net[n].op) & ok then
      net[n].data := memory[net[n].addr].value;
    end;
  end;
end;

-- response buffer
-- Responses of the other generation are dropped at entry.

ruleset n: net_t do
  rule "deliver response"
    net[n].kind = RESPONSE & (net[n].gen != gen | fifo_count < FIFO_DEPTH)
  ==>
  begin
    if net[n].gen = gen then
      fifo[fifo_count] := net[n];
      fifo_count := fifo_count + 1;
    else
      cover "stale response dropped" true;
    end;
    clear_message(net[n]);
  end;
end;

-- response at the FIFO head

rule "handle response"
  fifo_count > 0
==>
var
  m: message_t;
  s: stream_t;
  k: slot_t;
  i: index_t;
  op: op_t;
begin
  m := fifo[0];
  for j: 0 .. FIFO_DEPTH - 2 do
    fifo[j] := fifo[j + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;

  s := m.stream;
  k := m.slot;
  assert stream[s].slot[k].valid "response to a free slot";
  assert stream[s].slot[k].where = SENT "response to a slot that has not sent";
  assert m.epoch = epoch & stream[s].slot[k].index = m.index "response matched another reference";
  i := stream[s].slot[k].index;
  op := program[s][i].op;

  if m.fail then
    assert is_sync(op) "failed response to an ordinary reference";
    assert !stream[s].retry.valid "second retry for one stream";
    stream[s].retry.valid := true;
    stream[s].retry.slot := k;
    stream[s].retry.op := op;
    stream[s].retry.addr := m.addr;
    if isundefined(m.data) then
      undefine stream[s].retry.data;
    else
      stream[s].retry.data := m.data;
    end;
    stream[s].slot[k].where := RETRYING;
    stream[s].retry_wait := true;
    cover "sync reference retried" true;

  else
    assert stream[s].performed[i] "success response before memory performed it";
    if is_load(op) then
      assert m.data = stream[s].seen[i] "load data differs from the word it read";
      stream[s].reg[i] := m.data;
    end;
    stream[s].done[i] := true;
    undefine stream[s].slot[k];
    stream[s].slot[k].valid := false;
    assert stream[s].counter > 0 "counter below zero";
    stream[s].counter := stream[s].counter - 1;

    if is_sync(op) then
      stream[s].sync_out := false;
      stream[s].retry_wait := false;
      if stream[s].held then
        assert stream[s].fly = WAITING "held stream not in flight";
        stream[s].held := false;
        stream[s].fly := READY;
        cover "held sync released" true;
      end;
    end;

    if stream[s].counter = 0 & stream[s].wait_pending then
      stream[s].wait_pending := false;
      complete(s, true);
    end;
  end;
end;

-- core reset alone

rule "core reset alone"
  scenario = RESET & epoch = 0
==>
begin
  gen := 1 - gen;
  epoch := 1;
  clear_tile();
  load_program(scenario, 1);
end;

-- Resetting both domains clears the generation, so the network must drop this
-- block's traffic as well.
rule "reset of both domains"
  scenario = RESET & epoch = 0
==>
begin
  gen := 0;
  epoch := 1;
  clear_tile();
  load_program(scenario, 1);
  discard_network();
end;

-- properties

invariant "counter equals the slots in use"
  forall s: stream_t do
    stream[s].counter = (stream[s].slot[0].valid ? 1 : 0) + (stream[s].slot[1].valid ? 1 : 0)
  end;

invariant "one synchronizing reference per stream"
  forall s: stream_t do
    forall a: slot_t do forall b: slot_t do
      (a != b & stream[s].slot[a].valid & stream[s].slot[b].valid)
        -> !(is_sync(program[s][stream[s].slot[a].index].op) & is_sync(program[s][stream[s].slot[b].index].op))
    end end
  end;

invariant "every slot has exactly one reference in the system"
  forall s: stream_t do forall k: slot_t do
    stream[s].slot[k].valid ->
      ((stream[s].slot[k].where = QUEUED ? 1 : 0)
       + (stream[s].slot[k].where = RETRYING ? 1 : 0)
       + (exists n: net_t do net[n].kind != EMPTY & net[n].gen = gen & net[n].stream = s & net[n].slot = k end ? 1 : 0)
       + (exists j: 0 .. FIFO_DEPTH - 1 do j < fifo_count & fifo[j].stream = s & fifo[j].slot = k end ? 1 : 0)) = 1
  end end;

invariant "every waiting stream is owed a completion"
  forall s: stream_t do
    stream[s].fly = WAITING ->
      ((stream[s].wait_pending & stream[s].counter > 0) | (stream[s].held & stream[s].sync_out))
  end;

invariant "every message of this generation belongs to the slot that sent it"
  forall n: net_t do
    (net[n].kind != EMPTY & net[n].gen = gen) ->
      (net[n].epoch = epoch
       & stream[net[n].stream].slot[net[n].slot].valid
       & stream[net[n].stream].slot[net[n].slot].where = SENT
       & stream[net[n].stream].slot[net[n].slot].index = net[n].index)
  end;

liveness "every program completes"
  forall s: stream_t do
    finished(s) & stream[s].fly = READY & stream[s].counter = 0
  end
  & (scenario = RESET -> epoch = 1);
