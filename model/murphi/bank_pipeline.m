const
  ROWS: 2;
  VALUES: 2;
  POISON: VALUES;

type
  row_t: 0..ROWS-1;
  word_t: 0..1;
  value_t: 0..VALUES-1;
  data_t: 0..POISON;
  op_t: enum { ADD, XCHG };
  words_t: array [word_t] of value_t;
  read_words_t: array [word_t] of data_t;
  enables_t: array [word_t] of boolean;

  -- b0 and b1 carry the value that a serial execution in issue order
  -- fetches (expected), which the hardware does not hold
  b0_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    enable: enables_t;
    operand: words_t;
    expected: words_t;
  end;

  b1_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    enable: enables_t;
    operand: words_t;
    expected: words_t;
    fwd_b2: boolean;
    fwd_b3: boolean;
  end;

  b2_t: record
    valid: boolean;
    row: row_t;
    enable: enables_t;
    new: words_t;
  end;

  b3_t: record
    valid: boolean;
    row: row_t;
    new: words_t;
  end;

var
  sram: array [row_t] of words_t;
  read_data: read_words_t;
  b0: b0_t;
  b1: b1_t;
  b2: b2_t;
  b3: b3_t;
  serial: array [row_t] of words_t;

function alu(op: op_t; earlier: value_t; later: value_t): value_t;
begin
  if op = ADD then
    return (earlier + later) % VALUES;
  end;
  return later;
end;

function writes(enable: enables_t): boolean;
begin
  return enable[0] | enable[1];
end;

function empty(): boolean;
begin
  return !b0.valid & !b1.valid & !b2.valid & !b3.valid;
end;

procedure clock(issue: boolean; op: op_t; row: row_t; enable: enables_t; operand: words_t);
var
  write_now: boolean;
  next_read: read_words_t;
  next_b0: b0_t;
  next_b1: b1_t;
  next_b2: b2_t;
  next_b3: b3_t;
  old: words_t;
  source: read_words_t;
begin
  write_now := b2.valid & writes(b2.enable);

  -- sram read capture at the edge that loads b1
  -- a read of the row written at the same edge returns undefined data
  undefine next_read;
  if b0.valid then
    if write_now & b2.row = b0.row then
      for w: word_t do
        next_read[w] := POISON;
      end;
    else
      for w: word_t do
        next_read[w] := sram[b0.row][w];
      end;
    end;
  end;

  -- b1 forward select and alus
  undefine next_b2;
  next_b2.valid := false;
  if b1.valid then
    if b1.fwd_b2 then
      for w: word_t do
        source[w] := b2.new[w];
      end;
    elsif b1.fwd_b3 then
      for w: word_t do
        source[w] := b3.new[w];
      end;
    else
      source := read_data;
    end;
    for w: word_t do
      assert source[w] != POISON "undefined read data used";
      old[w] := source[w];
    end;
    assert old = b1.expected "old row differs from serial execution";
    next_b2.valid := true;
    next_b2.row := b1.row;
    next_b2.enable := b1.enable;
    for w: word_t do
      if b1.enable[w] then
        next_b2.new[w] := alu(b1.op, old[w], b1.operand[w]);
      else
        next_b2.new[w] := old[w];
      end;
    end;
  end;

  -- b3 keeps the row just written
  undefine next_b3;
  next_b3.valid := false;
  if write_now then
    next_b3.valid := true;
    next_b3.row := b2.row;
    next_b3.new := b2.new;
  end;

  -- b1 with row-match flags compared one stage early
  undefine next_b1;
  next_b1.valid := false;
  if b0.valid then
    next_b1.valid := true;
    next_b1.op := b0.op;
    next_b1.row := b0.row;
    next_b1.enable := b0.enable;
    next_b1.operand := b0.operand;
    next_b1.expected := b0.expected;
    next_b1.fwd_b2 := b1.valid & b1.row = b0.row;
    next_b1.fwd_b3 := b2.valid & writes(b2.enable) & b2.row = b0.row;
    if next_b1.fwd_b2 | next_b1.fwd_b3 then
      undefine next_read;
    end;
  end;

  -- b0 from dispatch
  undefine next_b0;
  next_b0.valid := false;
  if issue then
    next_b0.valid := true;
    next_b0.op := op;
    next_b0.row := row;
    next_b0.enable := enable;
    next_b0.expected := serial[row];
    for w: word_t do
      if enable[w] then
        next_b0.operand[w] := operand[w];
        serial[row][w] := alu(op, serial[row][w], operand[w]);
      end;
    end;
  end;

  -- sram write at the edge after b2
  if write_now then
    for w: word_t do
      if b2.enable[w] then
        sram[b2.row][w] := b2.new[w];
      end;
    end;
  end;

  read_data := next_read;
  b0 := next_b0;
  b1 := next_b1;
  b2 := next_b2;
  b3 := next_b3;
end;

startstate "reset"
begin
  for r: row_t do
    for w: word_t do
      sram[r][w] := 0;
      serial[r][w] := 0;
    end;
  end;
  undefine read_data;
  undefine b0;
  undefine b1;
  undefine b2;
  undefine b3;
  b0.valid := false;
  b1.valid := false;
  b2.valid := false;
  b3.valid := false;
end;

rule "no issue"
  !empty()
==>
var
  none: enables_t;
  zero: words_t;
begin
  undefine none;
  undefine zero;
  clock(false, ADD, 0, none, zero);
end;

-- an op without enables is a window read, xchg on one word a window write
ruleset op: op_t; row: row_t; enable0: boolean; enable1: boolean; operand0: value_t; operand1: value_t do
  rule "issue"
    (enable0 | operand0 = 0) & (enable1 | operand1 = 0) & (enable0 | enable1 | op = ADD)
  ==>
  var
    enable: enables_t;
    operand: words_t;
  begin
    enable[0] := enable0;
    enable[1] := enable1;
    undefine operand;
    if enable0 then
      operand[0] := operand0;
    end;
    if enable1 then
      operand[1] := operand1;
    end;
    clock(true, op, row, enable, operand);
  end;
end;

invariant "memory equals serial execution when the pipeline is empty"
  empty() -> sram = serial;
