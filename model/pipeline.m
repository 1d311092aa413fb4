const
  RESULT_DEPTH: 8;
  OP_DEPTH: 4;
  COMMAND_CREDITS: 2;
  COUNT_SIZE: 2;

type
  Tag: 0..1;
  Count: 0..COUNT_SIZE-1;
  Grant: enum { Idle, GrantHeader, GrantCommand };
  Choice: 0..3;
  Operations: 0..2;

  Context: record
    count: Count;
    damaged: boolean;
  end;

  Front: record
    valid: boolean;
    command: boolean;
    tag: Tag;
    undefined_read: boolean;
    word: Context;
  end;

  Back: record
    valid: boolean;
    command: boolean;
    tag: Tag;
    write: boolean;
    word: Context;
    operations: Operations;
  end;

  Written: record
    valid: boolean;
    word: Context;
  end;

var
  stage_a: Front;
  stage_r: Front;
  stage_m: Front;
  stage_d: Front;
  stage_c: Back;
  stage_w: Back;
  history: array [1..2] of Written;
  memory: Context;
  expected: Context;
  result_count: 0..RESULT_DEPTH;
  op_count: 0..OP_DEPTH;
  credit: 0..OP_DEPTH;
  grant_tag: Tag;
  result_tag: Tag;

function free_context(): Context;
var word: Context;
begin
  word.count := 0;
  word.damaged := false;
  return word;
end;

function empty_front(): Front;
var stage: Front;
begin
  stage.valid := false;
  undefine stage.command;
  undefine stage.tag;
  undefine stage.undefined_read;
  undefine stage.word;
  return stage;
end;

function empty_back(): Back;
var stage: Back;
begin
  stage.valid := false;
  undefine stage.command;
  undefine stage.tag;
  undefine stage.write;
  undefine stage.word;
  undefine stage.operations;
  return stage;
end;

function empty_written(): Written;
var entry: Written;
begin
  entry.valid := false;
  undefine entry.word;
  return entry;
end;

function writes(stage: Back): boolean;
begin
  if !stage.valid then return false; end;
  return stage.write;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if stage_a.valid then n := n + 1; end;
  if stage_r.valid then n := n + 1; end;
  if stage_m.valid then n := n + 1; end;
  if stage_d.valid then n := n + 1; end;
  if stage_c.valid then n := n + 1; end;
  return n;
end;

function grant_legal(grant: Grant): boolean;
begin
  if grant = Idle then return true; end;
  if result_count + in_flight() + 1 > RESULT_DEPTH then return false; end;
  if grant = GrantCommand & credit < COMMAND_CREDITS then return false; end;
  return true;
end;

function choice_legal(choice: Choice): boolean;
begin
  if !stage_d.valid then return choice = 0; end;
  if !stage_d.command then return choice <= 1; end;
  return true;
end;

-- into stage d: forwarding newest first from c, w and the write history
function forward(m: Front): Front;
var d: Front;
begin
  d := m;
  if !m.valid then return d; end;
  if writes(stage_c) then
    d.word := stage_c.word;
  elsif writes(stage_w) then
    d.word := stage_w.word;
  elsif history[1].valid then
    d.word := history[1].word;
  elsif history[2].valid then
    d.word := history[2].word;
  else
    assert !m.undefined_read "read of a word being written is used";
  end;
  undefine d.undefined_read;
  return d;
end;

-- stage c: the bypass from the operation ahead, then checks and update
function check(d: Front; choice: Choice): Back;
var
  result: Back;
  base: Context;
begin
  result := empty_back();
  if !d.valid then return result; end;

  if writes(stage_c) then
    base := stage_c.word;
  else
    base := d.word;
  end;
  assert base = expected "operation misses an older update";

  -- a header passes on choice 1
  -- a command opens on 0, frees on 1, rearms on 2 and fails on 3
  result.valid := true;
  result.command := d.command;
  result.tag := d.tag;
  result.operations := 0;
  result.word := base;
  result.write := false;
  if !d.command then
    if choice = 1 & !base.damaged then
      result.write := true;
      result.word.count := (base.count + 1) % COUNT_SIZE;
    end;
  elsif base.damaged then
    if choice = 1 then
      result.write := true;
      result.word := free_context();
      result.operations := 2;
    end;
  elsif choice = 0 then
    result.write := true;
    result.word := free_context();
    result.operations := 1;
  elsif choice = 1 then
    result.write := true;
    result.word := free_context();
    result.operations := 2;
  elsif choice = 2 then
    result.operations := 2;
  end;

  if !result.write then undefine result.word; end;
  return result;
end;

startstate
begin
  stage_a := empty_front();
  stage_r := empty_front();
  stage_m := empty_front();
  stage_d := empty_front();
  stage_c := empty_back();
  stage_w := empty_back();
  for i: 1..2 do history[i] := empty_written(); end;
  memory := free_context();
  expected := free_context();
  result_count := 0;
  op_count := 0;
  credit := OP_DEPTH;
  grant_tag := 0;
  result_tag := 0;
end;

ruleset grant: Grant; choice: Choice; result_ready: boolean; op_leaves: boolean do
rule "clock edge"
  grant_legal(grant) & choice_legal(choice) & (result_ready -> result_count > 0) & (op_leaves -> op_count > 0)
==>
var
  next_c: Back;
  next_d: Front;
  read: Front;
  returned: 0..3;
begin
  next_c := check(stage_d, choice);
  next_d := forward(stage_m);
  if writes(next_c) then
    expected := next_c.word;
  end;

  -- sram read on port 1, against the write on port 0 at the same edge
  read := stage_a;
  if read.valid then
    read.undefined_read := writes(stage_w);
    if !read.undefined_read then
      read.word := memory;
    end;
  end;

  -- sram write and write history
  history[2] := history[1];
  history[1] := empty_written();
  if writes(stage_w) then
    memory := stage_w.word;
    history[1].valid := true;
    history[1].word := stage_w.word;
  end;

  -- heap operation queue and credits
  returned := 0;
  if stage_w.valid & stage_w.command then
    assert op_count + stage_w.operations <= OP_DEPTH "heap operation queue overflows";
    op_count := op_count + stage_w.operations;
    returned := COMMAND_CREDITS - stage_w.operations;
  end;
  if op_leaves then
    op_count := op_count - 1;
    returned := returned + 1;
  end;
  if grant = GrantCommand then
    credit := credit - COMMAND_CREDITS;
  end;
  assert credit + returned <= OP_DEPTH "credit returned twice";
  credit := credit + returned;

  -- result queue
  if result_ready then
    result_count := result_count - 1;
  end;
  if stage_c.valid then
    assert stage_c.tag = result_tag "result out of grant order";
    assert result_count < RESULT_DEPTH "result queue overflows";
    result_count := result_count + 1;
    result_tag := (result_tag + 1) % 2;
  end;

  -- advance
  stage_w := stage_c;
  stage_c := next_c;
  stage_d := next_d;
  stage_m := stage_r;
  stage_r := read;
  stage_a := empty_front();
  if grant != Idle then
    stage_a.valid := true;
    stage_a.command := grant = GrantCommand;
    stage_a.tag := grant_tag;
    grant_tag := (grant_tag + 1) % 2;
  end;
end;
end;

-- the upset strikes an idle context, so that it has a place in the order of operations
rule "uncorrectable upset"
  !memory.damaged
  & !stage_a.valid & !stage_r.valid & !stage_m.valid & !stage_d.valid & !stage_c.valid & !stage_w.valid
  & !history[1].valid & !history[2].valid
==>
begin
  memory.damaged := true;
  expected.damaged := true;
end;

invariant "credits account for every operation"
  credit + op_count
  + (stage_a.valid & stage_a.command ? COMMAND_CREDITS : 0)
  + (stage_r.valid & stage_r.command ? COMMAND_CREDITS : 0)
  + (stage_m.valid & stage_m.command ? COMMAND_CREDITS : 0)
  + (stage_d.valid & stage_d.command ? COMMAND_CREDITS : 0)
  + (stage_c.valid & stage_c.command ? COMMAND_CREDITS : 0)
  + (stage_w.valid & stage_w.command ? COMMAND_CREDITS : 0)
  = OP_DEPTH;

liveness "pipeline drains"
  !stage_a.valid & !stage_r.valid & !stage_m.valid & !stage_d.valid & !stage_c.valid & !stage_w.valid
  & result_count = 0 & op_count = 0 & credit = OP_DEPTH;
