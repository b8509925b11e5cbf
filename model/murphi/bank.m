-- one bank of a lane, clock by clock, with an ideal sequencer beside it

const
  ADDRS: 2;
  VALUES: 2;
  RING: 2;
  ROWS: 2;
  SEQ: 3;
  BOUND: 10;

  -- make model-selftest sets a mutation number in a copy under build/
  -- 1 no bypass, 2 port closes one clock late, 3 flag set wins over the clear
  MUTANT: 0;

type
  address: 0..ADDRS-1;
  value: 0..VALUES-1;
  seqnum: 0..SEQ-1;
  count: 0..ADDRS;
  total: 0..RING;
  steps: 0..ROWS;
  request: 1..ROWS+1;
  memory: array [address] of value;

  stage: record
    valid: boolean;
    strobe: boolean;
    addr: address;
    data: value;
    read: value;
    bypass: boolean;
    recorded: boolean;
    old: value;
    first: boolean;
  end;

  entry: record
    valid: boolean;
    addr: address;
    old: value;
    seq: seqnum;
  end;

  portstate: enum { OPEN, ARMED, LATE, CLOSED };
  operation: enum { IDLE, REVERSING, CLEARING };
  phase: enum { NONE, DRAIN, POP, WIPE };

var
  mem: memory;
  flag: array [address] of boolean;
  held: value;
  s1: stage;
  s2: stage;
  s3: stage;
  eastload: boolean;
  ring: array [0..RING-1] of entry;
  opencount: count;
  lanecycle: seqnum;
  port: portstate;

  rowvalid: boolean;
  rowcount: count;
  rows: array [0..ROWS-1] of count;
  tableocc: steps;
  ringocc: total;

  op: operation;
  step: phase;
  wanted: request;
  released: steps;
  poptotal: total;
  popleft: total;
  popnewest: seqnum;
  lastdistance: seqnum;
  r1: entry;
  wipeaddr: address;
  closed: 0..BOUND;

  -- reference model
  ref: memory;
  written: array [address] of boolean;
  hist: array [0..ROWS] of memory;
  known: steps;

procedure ClearStage(var s: stage);
begin
  undefine s;
  s.valid := false;
  s.strobe := false;
end;

function Drained(): boolean;
begin
  return port = CLOSED
       & !s1.valid & !s1.strobe
       & !s2.valid & !s2.strobe & !s3.valid & !s3.strobe
       & !rowvalid;
end;

function Distance(newest: seqnum; older: seqnum): seqnum;
begin
  return (newest - older + SEQ) % SEQ;
end;

-- sequence numbers are kept relative to the top's cycle counter, which stays 0
procedure Renumber(delta: seqnum);
begin
  lanecycle := (lanecycle + delta) % SEQ;
  for k: 0..RING-1 do
    if !isundefined(ring[k].seq) then
      ring[k].seq := (ring[k].seq + delta) % SEQ;
    end;
  end;
  if !isundefined(r1.seq) then
    r1.seq := (r1.seq + delta) % SEQ;
  end;
end;

procedure Release();
var
  t: total;
begin
  -- largest whole number of steps within the table and the ring
  released := 0;
  poptotal := 0;
  t := 0;
  for k: 1..ROWS do
    if k <= wanted & k <= tableocc then
      if t + rows[k-1] <= ringocc then
        t := t + rows[k-1];
        released := k;
        poptotal := t;
      end;
    end;
  end;
end;

procedure EndReverse();
begin
  -- restored state must equal the start of the oldest undone cycle
  for a: address do
    assert mem[a] = hist[released][a] "restored data";
    assert !flag[a] "flags after reverse";
  end;
  assert opencount = 0 "open count after reverse";

  Renumber(released);
  lanecycle := 0;
  tableocc := tableocc - released;
  ringocc := ringocc - poptotal;
  for k: 0..ROWS-1 do
    if k + released < ROWS & !isundefined(rows[k + released]) then
      rows[k] := rows[k + released];
    else
      undefine rows[k];
    end;
  end;

  ref := hist[released];
  for k: 0..ROWS do
    if k + released <= ROWS & k + released <= known then
      hist[k] := hist[k + released];
    elsif k > 0 then
      undefine hist[k];
    end;
  end;
  known := known - released;
  for a: address do
    written[a] := false;
  end;

  undefine wanted;
  undefine released;
  undefine poptotal;
  undefine popnewest;
  undefine lastdistance;
  op := IDLE;
  step := NONE;
  port := OPEN;
  closed := 0;
end;

procedure EndClear();
begin
  for a: address do
    assert mem[a] = 0 "cleared data";
    flag[a] := false;
    written[a] := false;
    ref[a] := 0;
  end;
  opencount := 0;
  undefine ring;
  undefine rows;
  tableocc := 0;
  ringocc := 0;
  hist[0] := ref;
  for k: 1..ROWS do
    undefine hist[k];
  end;
  known := 0;
  undefine wipeaddr;
  op := IDLE;
  step := NONE;
  port := OPEN;
  closed := 0;
end;

procedure Clock(wvalid: boolean; waddr: address; wdata: value; wstrobe: boolean);
var
  readword: value;
  lookup: boolean;
  same: boolean;
  oldword: value;
  popped: entry;
  distance: seqnum;
  restoring: boolean;
begin
  eastload := false;

  -- top writes the counts row of a closed cycle
  if rowvalid then
    assert step != POP "table row write during pops";
    for k := ROWS-1 to 1 by -1 do
      if isundefined(rows[k-1]) then
        undefine rows[k];
      else
        rows[k] := rows[k-1];
      end;
    end;
    rows[0] := rowcount;
    if tableocc < ROWS then
      tableocc := tableocc + 1;
    end;
    if ringocc + rowcount <= RING then
      ringocc := ringocc + rowcount;
    else
      ringocc := RING;
    end;
    Renumber(SEQ - 1);
    rowvalid := false;
    undefine rowcount;
  end;

  -- combinational values of S1 and S2, taken before any edge update
  if s1.valid then
    readword := mem[s1.addr];
    lookup := !flag[s1.addr];
    assert lookup = s1.first "record decision";
    same := s2.valid & s2.addr = s1.addr;
  end;
  if s2.valid then
    if s2.bypass & MUTANT != 1 then
      oldword := held;
    else
      oldword := s2.read;
    end;
  end;

  -- R1: check the popped record and write it back
  restoring := r1.valid;
  if restoring then
    distance := Distance(popnewest, r1.seq);
    assert distance < released "record outside the released steps";
    if !isundefined(lastdistance) then
      assert distance >= lastdistance "record newer than the one before";
    end;
    lastdistance := distance;
    assert !s2.valid "state bank written by S2 and R1";
    mem[r1.addr] := r1.old;
    eastload := true;
    undefine r1;
    r1.valid := false;
  end;

  -- R0: read both rings at the pop pointer
  if step = POP & popleft > 0 then
    assert !s3.valid "ring pushed and popped in one clock";
    popped := ring[0];
    for k := 0 to RING-2 do
      ring[k] := ring[k+1];
    end;
    undefine ring[RING-1];
    r1 := popped;
    assert r1.valid "record valid";
    popleft := popleft - 1;
  end;

  -- S3: ring push, record count, east load, cycle close
  if s3.valid then
    assert s3.old != s3.data "old word";
    assert !eastload "east register loaded by S3 and R1";
    if s3.recorded then
      for k := RING-1 to 1 by -1 do
        ring[k] := ring[k-1];
      end;
      ring[0].valid := true;
      ring[0].addr := s3.addr;
      ring[0].old := s3.old;
      ring[0].seq := lanecycle;
      opencount := opencount + 1;
    end;
  end;
  if s3.strobe then
    rowvalid := true;
    rowcount := opencount;
    opencount := 0;
    lanecycle := (lanecycle + 1) % SEQ;
  end;

  -- S2: old word select and state bank write
  ClearStage(s3);
  if s2.valid then
    mem[s2.addr] := s2.data;
    held := s2.data;
    s3.valid := true;
    s3.addr := s2.addr;
    s3.data := s2.data;
    s3.old := oldword;
    s3.recorded := s2.recorded;
  end;
  s3.strobe := s2.strobe;

  -- S1: history flag lookup and set, read, compare with S2
  ClearStage(s2);
  if s1.valid then
    s2.valid := true;
    s2.addr := s1.addr;
    s2.data := s1.data;
    s2.read := readword;
    s2.bypass := same;
    s2.recorded := lookup;
  end;
  s2.strobe := s1.strobe;
  if s1.strobe & !(MUTANT = 3 & s1.valid) then
    for a: address do
      flag[a] := false;
    end;
  elsif s1.strobe then
    for a: address do
      flag[a] := a = s1.addr;
    end;
  elsif s1.valid then
    flag[s1.addr] := true;
  end;

  -- S0: port acceptance, drops ahead of any lookup
  ClearStage(s1);
  if port != CLOSED & (wvalid | wstrobe) then
    if wvalid then
      s1.valid := true;
      s1.addr := waddr;
      s1.data := wdata;
      s1.first := !written[waddr];
      ref[waddr] := wdata;
      written[waddr] := true;
    end;
    if wstrobe then
      s1.strobe := true;
      for a: address do
        written[a] := false;
      end;
      for k := ROWS to 1 by -1 do
        hist[k] := hist[k-1];
      end;
      hist[0] := ref;
      if known < ROWS then
        known := known + 1;
      end;
    end;
  end;
  if port = LATE then
    port := CLOSED;
  elsif port = ARMED & wstrobe then
    if MUTANT = 2 then
      port := LATE;
    else
      port := CLOSED;
    end;
  end;

  -- sequencer, bounded once the port has closed
  if op != IDLE & port = CLOSED then
    assert closed < BOUND "operation ends after the port closes";
    closed := closed + 1;
  end;
  if step = DRAIN & Drained() then
    if op = REVERSING then
      Release();
      if released = 0 then
        EndReverse();
      else
        step := POP;
        popleft := poptotal;
        popnewest := SEQ - 1;
        undefine lastdistance;
      end;
    else
      step := WIPE;
      wipeaddr := 0;
    end;
  elsif step = POP & popleft = 0 & !r1.valid then
    EndReverse();
  elsif step = WIPE then
    mem[wipeaddr] := 0;
    if wipeaddr = ADDRS-1 then
      EndClear();
    else
      wipeaddr := wipeaddr + 1;
    end;
  end;
end;

startstate "after clear"
begin
  for a: address do
    mem[a] := 0;
    ref[a] := 0;
    flag[a] := false;
    written[a] := false;
  end;
  undefine held;
  ClearStage(s1);
  ClearStage(s2);
  ClearStage(s3);
  eastload := false;
  undefine ring;
  opencount := 0;
  lanecycle := 0;
  port := OPEN;
  rowvalid := false;
  undefine rowcount;
  undefine rows;
  tableocc := 0;
  ringocc := 0;
  op := IDLE;
  step := NONE;
  undefine wanted;
  undefine released;
  undefine poptotal;
  popleft := 0;
  undefine popnewest;
  undefine lastdistance;
  undefine r1;
  r1.valid := false;
  undefine wipeaddr;
  closed := 0;
  undefine hist;
  hist[0] := ref;
  known := 0;
end;

-- west inputs, one clock
-- every write inverts its word, so a one-bit value shows any wrong old word
ruleset a: address; strobe: boolean do
  rule "write"
    true
  ==>
  begin
    Clock(true, a, VALUES - 1 - ref[a], strobe);
  end;
end;

ruleset strobe: boolean do
  rule "no write"
    true
  ==>
  begin
    Clock(false, 0, 0, strobe);
  end;
end;

-- register port starts
ruleset n: request do
  rule "reverse request"
    op = IDLE
  ==>
  begin
    op := REVERSING;
    step := DRAIN;
    wanted := n;
    port := ARMED;
  end;
end;

rule "clear request"
  op = IDLE
==>
begin
  op := CLEARING;
  step := DRAIN;
  port := CLOSED;
end;

invariant "table within the reference history"
  tableocc <= known;

invariant "state bank follows the accepted writes"
  (!s1.valid & !s2.valid & step != POP & step != WIPE) -> mem = ref;
