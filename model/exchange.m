const
  RESULT_DEPTH: 2;
  OP_DEPTH: 4;
  COMMAND_CREDITS: 2;
  MODULUS: 8;
  HALF: 4;
  HOLD: 1;
  CLASS: 1;

type
  Exchange: 0..1;
  Number: 0..1;
  Timer: 0..3;
  Offset: -7..1;
  Wait: 0..RESULT_DEPTH;
  Slot: 0..OP_DEPTH-1;
  Kind: enum { Frame, Open, Rearm, Close, Abort };

  Context: record
    open: boolean;
    count: 0..1;
    damaged: boolean;
  end;

  -- arming: results still to be accepted up to that of the command that armed the timer
  -- killed: a command that deletes the timer has passed its checks
  -- wait: results still to be accepted up to that command's own
  Entry: record
    present: boolean;
    offset: Offset;
    arming: Wait;
    killed: boolean;
    wait: Wait;
  end;

  Operation: record
    valid: boolean;
    insert: boolean;
    timer: Timer;
    offset: Offset;
    arming: Wait;
    killed: boolean;
    wait: Wait;
  end;

  Event: record
    valid: boolean;
    timer: Timer;
    offset: Offset;
    arming: Wait;
    killed: boolean;
    wait: Wait;
    named: boolean;
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    exchange: Exchange;
    number: Number;
    sequence: 0..1;
  end;

  Checked: record
    valid: boolean;
    kind: Kind;
    exchange: Exchange;
    number: Number;
    passed: boolean;
  end;

var
  context: array [Exchange] of Context;
  link_open: array [Exchange] of boolean;
  link_count: array [Exchange] of 0..1;
  front: Request;
  checked: Checked;
  queue: array [Slot] of Operation;
  queue_count: 0..OP_DEPTH;
  credit: 0..OP_DEPTH;
  result_count: 0..RESULT_DEPTH;
  heap: array [Timer] of Entry;
  position_damaged: array [Timer] of boolean;
  event: Event;

function timer_of(exchange: Exchange; number: Number): Timer;
begin
  return exchange * 2 + number;
end;

function empty_operation(): Operation;
var operation: Operation;
begin
  operation.valid := false;
  undefine operation.insert;
  undefine operation.timer;
  undefine operation.offset;
  undefine operation.arming;
  undefine operation.killed;
  undefine operation.wait;
  return operation;
end;

function empty_entry(): Entry;
var entry: Entry;
begin
  entry.present := false;
  undefine entry.offset;
  undefine entry.arming;
  undefine entry.killed;
  undefine entry.wait;
  return entry;
end;

function empty_event(): Event;
var slot: Event;
begin
  slot.valid := false;
  undefine slot.timer;
  undefine slot.offset;
  undefine slot.arming;
  undefine slot.killed;
  undefine slot.wait;
  undefine slot.named;
  return slot;
end;

function empty_request(): Request;
var request: Request;
begin
  request.valid := false;
  undefine request.kind;
  undefine request.exchange;
  undefine request.number;
  undefine request.sequence;
  return request;
end;

function empty_checked(): Checked;
var stage: Checked;
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.exchange;
  undefine stage.number;
  undefine stage.passed;
  return stage;
end;

function deletes(stage: Checked; timer: Timer): boolean;
begin
  if !stage.valid then return false; end;
  if !stage.passed then return false; end;
  if timer / 2 != stage.exchange then return false; end;
  switch stage.kind
    case Rearm: return timer % 2 = stage.number;
    case Close, Abort: return true;
  else
    return false;
  end;
end;

function delete_pending(timer: Timer): boolean;
begin
  if deletes(checked, timer) then return true; end;
  for i: Slot do
    if i < queue_count then
      if !queue[i].insert & queue[i].timer = timer then return true; end;
    end;
  end;
  return false;
end;

-- serial deadline order, then timer ID
function earlier(a: Timer; b: Timer): boolean;
var
  difference: 0..MODULUS-1;
  serial: boolean;
begin
  difference := (heap[a].offset - heap[b].offset + 2 * MODULUS) % MODULUS;
  if difference = 0 then
    serial := a < b;
  else
    serial := difference >= HALF;
  end;
  assert serial = (heap[a].offset < heap[b].offset | (heap[a].offset = heap[b].offset & a < b))
    "serial comparison of deadlines is wrong";
  return serial;
end;

function heap_empty(): boolean;
begin
  return forall t: Timer do !heap[t].present end;
end;

function root(): Timer;
var best: Timer;
begin
  best := 0;
  for t: Timer do
    if heap[t].present & !heap[best].present then
      best := t;
    elsif heap[t].present & t != best then
      if earlier(t, best) then best := t; end;
    end;
  end;
  return best;
end;

-- ticks the timebase has passed the deadline, in serial arithmetic
function overdue(offset: Offset): 0..MODULUS-1;
begin
  return (2 * MODULUS - offset) % MODULUS;
end;

function due(timer: Timer): boolean;
var serial: boolean;
begin
  serial := overdue(heap[timer].offset) < HALF;
  assert serial = (heap[timer].offset <= 0) "serial comparison with the timebase is wrong";
  return serial;
end;

function timebase_held(): boolean;
var t: Timer;
begin
  if event.valid then
    if overdue(event.offset) < HALF & overdue(event.offset) >= HOLD then return true; end;
  end;
  if heap_empty() then return false; end;
  t := root();
  return due(t) & overdue(heap[t].offset) >= HOLD;
end;

-- an insert waits in the queue far fewer ticks than the hold threshold
function insert_late(): boolean;
begin
  for i: Slot do
    if i < queue_count then
      if queue[i].insert & queue[i].offset <= -HOLD then return true; end;
    end;
  end;
  return false;
end;

function room(): boolean;
var flight: 0..2;
begin
  flight := 0;
  if front.valid then flight := flight + 1; end;
  if checked.valid then flight := flight + 1; end;
  return result_count + flight + 1 <= RESULT_DEPTH;
end;

procedure kill(timer: Timer);
var wait: Wait;
begin
  wait := result_count + 1;
  if heap[timer].present then
    if !heap[timer].killed then
      heap[timer].killed := true;
      heap[timer].wait := wait;
    end;
  end;
  for i: Slot do
    if i < queue_count then
      if queue[i].insert & queue[i].timer = timer & !queue[i].killed then
        queue[i].killed := true;
        queue[i].wait := wait;
      end;
    end;
  end;
  if event.valid then
    if event.timer = timer & !event.killed then
      event.killed := true;
      event.wait := wait;
    end;
  end;
end;

procedure count_down(var arming: Wait; var killed: boolean; var wait: Wait);
begin
  if arming > 0 then arming := arming - 1; end;
  if killed then
    if wait > 0 then wait := wait - 1; end;
  end;
end;

startstate
begin
  for x: Exchange do
    context[x].open := false;
    context[x].count := 0;
    context[x].damaged := false;
    link_open[x] := false;
    link_count[x] := 0;
  end;
  front := empty_request();
  checked := empty_checked();
  for i: Slot do queue[i] := empty_operation(); end;
  queue_count := 0;
  credit := OP_DEPTH;
  result_count := 0;
  for t: Timer do
    heap[t] := empty_entry();
    position_damaged[t] := false;
  end;
  event := empty_event();
end;

-- host and link

-- exchange 1 shares the heap and the event link, and is not rearmed
ruleset kind: Kind; exchange: Exchange; number: Number do
rule "command granted"
  kind != Frame & (kind != Rearm -> number = 0) & (kind = Rearm -> exchange = 0)
  & !front.valid & room() & credit >= COMMAND_CREDITS
==>
begin
  credit := credit - COMMAND_CREDITS;
  front.valid := true;
  front.kind := kind;
  front.exchange := exchange;
  front.number := number;
end;
end;

-- frames are sent on exchange 0, since they meet the timers only through its state
rule "frame granted"
  link_open[0] & !front.valid & room()
==>
begin
  front.valid := true;
  front.kind := Frame;
  front.exchange := 0;
  front.number := 0;
  front.sequence := link_count[0];
  link_count[0] := 1 - link_count[0];
end;

rule "result accepted"
  result_count > 0
==>
begin
  result_count := result_count - 1;
  for t: Timer do
    if heap[t].present then count_down(heap[t].arming, heap[t].killed, heap[t].wait); end;
  end;
  for i: Slot do
    if i < queue_count then
      if queue[i].insert then count_down(queue[i].arming, queue[i].killed, queue[i].wait); end;
    end;
  end;
  if event.valid then count_down(event.arming, event.killed, event.wait); end;
end;

rule "event accepted"
  event.valid
==>
begin
  assert event.arming = 0 "expiry accepted before the result of the command that armed its timer";
  assert !(event.killed & event.wait = 0 & !event.named)
    "expiry accepted after the result of the command that deleted its timer";
  event := empty_event();
end;

-- context pipeline

rule "checks"
  front.valid & !checked.valid
==>
var
  x: Exchange;
  word: Context;
  passed: boolean;
begin
  x := front.exchange;
  word := context[x];
  passed := false;
  switch front.kind
    case Frame:
      if word.open & !word.damaged then
        assert front.sequence = word.count "frame in sequence fails its check";
        passed := true;
        context[x].count := 1 - word.count;
      end;
    case Open:
      if !word.open & !word.damaged then
        passed := true;
        context[x].open := true;
        context[x].count := 0;
        link_open[x] := true;
        link_count[x] := 0;
      end;
    case Rearm:
      passed := word.open & !word.damaged;
    case Close:
      passed := word.open & !word.damaged;
    case Abort:
      passed := word.open | word.damaged;
  end;
  if passed & (front.kind = Close | front.kind = Abort) then
    context[x].open := false;
    context[x].count := 0;
    context[x].damaged := false;
    link_open[x] := false;
  end;

  checked.valid := true;
  checked.kind := front.kind;
  checked.exchange := x;
  checked.number := front.number;
  checked.passed := passed;
  for t: Timer do
    if deletes(checked, t) then kill(t); end;
  end;

  -- the result samples the event link while the command sits in stage c
  if event.valid then
    if deletes(checked, event.timer) then
      event.named := true;
    end;
  end;
  front := empty_request();
end;

procedure push(insert: boolean; timer: Timer);
begin
  assert queue_count < OP_DEPTH "heap operation queue overflows";
  queue[queue_count].valid := true;
  queue[queue_count].insert := insert;
  queue[queue_count].timer := timer;
  if insert then
    queue[queue_count].offset := CLASS;
    queue[queue_count].arming := result_count;
    queue[queue_count].killed := false;
    queue[queue_count].wait := 0;
  end;
  queue_count := queue_count + 1;
end;

rule "result written"
  checked.valid
==>
var
  x: Exchange;
  operations: 0..2;
begin
  assert result_count < RESULT_DEPTH "result queue overflows";
  result_count := result_count + 1;
  x := checked.exchange;

  operations := 0;
  if checked.passed then
    switch checked.kind
      case Open:
        push(true, timer_of(x, 0));
        push(true, timer_of(x, 1));
        operations := 2;
      case Rearm:
        push(false, timer_of(x, checked.number));
        push(true, timer_of(x, checked.number));
        operations := 2;
      case Close, Abort:
        push(false, timer_of(x, 0));
        push(false, timer_of(x, 1));
        operations := 2;
    end;
  end;
  if checked.kind != Frame then
    credit := credit + COMMAND_CREDITS - operations;
  end;
  checked := empty_checked();
end;

-- timer heap

rule "heap operation"
  queue_count > 0
==>
var
  operation: Operation;
  t: Timer;
begin
  operation := queue[0];
  for i: Slot do
    if i < OP_DEPTH - 1 then queue[i] := queue[i + 1]; end;
  end;
  queue[OP_DEPTH - 1] := empty_operation();
  queue_count := queue_count - 1;
  credit := credit + 1;
  t := operation.timer;

  if operation.insert then
    assert !heap[t].present "insert of an armed timer";
    heap[t].present := true;
    heap[t].offset := operation.offset;
    heap[t].arming := operation.arming;
    heap[t].killed := operation.killed;
    heap[t].wait := operation.wait;
    position_damaged[t] := false;
  else
    -- a damaged position word or a timer ID mismatch falls back to a search by timer ID
    heap[t] := empty_entry();
    position_damaged[t] := false;
  end;
end;

-- an expiry waits while the result that armed the root's timer waits for the host
rule "expiry"
  !event.valid & !heap_empty() & due(root())
  & (heap[root()].arming = 0 | delete_pending(root()))
==>
var t: Timer;
begin
  t := root();

  -- a root whose delete is still pending leaves without an event
  if !delete_pending(t) then
    event.valid := true;
    event.timer := t;
    event.offset := heap[t].offset;
    event.arming := heap[t].arming;
    event.killed := heap[t].killed;
    event.wait := heap[t].wait;
    event.named := false;
  end;
  heap[t] := empty_entry();
  position_damaged[t] := false;
end;

rule "tick"
  !timebase_held() & !insert_late()
==>
begin
  if event.valid then event.offset := event.offset - 1; end;
  for t: Timer do
    if heap[t].present then heap[t].offset := heap[t].offset - 1; end;
  end;
  for i: Slot do
    if i < queue_count then
      if queue[i].insert then queue[i].offset := queue[i].offset - 1; end;
    end;
  end;
end;

-- single upsets, one at a time

function undamaged(): boolean;
begin
  return !context[0].damaged & !position_damaged[0];
end;

rule "context upset"
  undamaged() & context[0].open
==>
begin
  context[0].damaged := true;
end;

rule "position upset"
  undamaged() & heap[0].present
==>
begin
  position_damaged[0] := true;
end;

invariant "an armed timer belongs to an open exchange"
  forall t: Timer do
    heap[t].present -> (context[t / 2].open | delete_pending(t))
  end;

invariant "deadlines lie within half the serial range"
  forall t: Timer do
    heap[t].present -> (heap[t].offset > -HALF & heap[t].offset < HALF)
  end
  & forall a: Timer do forall b: Timer do
    (heap[a].present & heap[b].present) -> heap[a].offset - heap[b].offset < HALF
  end end;

function same_deadline(a: Offset; b: Offset): boolean;
begin
  return (a - b + 2 * MODULUS) % MODULUS = 0;
end;

invariant "a timer and a deadline name one event"
  event.valid -> (
    (heap[event.timer].present -> !same_deadline(heap[event.timer].offset, event.offset))
    & forall i: Slot do
      (i < queue_count & queue[i].insert & queue[i].timer = event.timer)
        -> !same_deadline(queue[i].offset, event.offset)
    end);

invariant "credits account for every operation"
  credit + queue_count
  + (front.valid & front.kind != Frame ? COMMAND_CREDITS : 0)
  + (checked.valid & checked.kind != Frame ? COMMAND_CREDITS : 0)
  = OP_DEPTH;

liveness "traffic settles and every timer leaves"
  !front.valid & !checked.valid & queue_count = 0 & credit = OP_DEPTH & result_count = 0 & !event.valid
  & heap_empty();
