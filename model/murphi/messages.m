-- sequencer and lanes, clock by clock, through the registered north ports

const
  LANES: 2;
  RING: 2;
  ROWS: 2;
  AHEAD: 4;
  DEPTH: 1;
  MAXREC: 2;
  BLIND: 4;
  WIPE: 2;
  BOUND: 14;

  -- make model-selftest sets a mutation number in a copy under build/
  -- 1 lane 1 sees the arm one clock late, 2 sequencer reads busy at once,
  -- 3 operation ends before the port has reopened
  MUTANT: 0;

type
  lane: 0..LANES-1;
  count: 0..MAXREC;
  total: 0..RING;
  steps: 0..ROWS;
  request: 1..ROWS+1;
  -- cycle numbers less the top's cycle counter; older records are out of reach
  offset: 0..AHEAD+ROWS;
  age: -ROWS..AHEAD;

  slot: record
    rec: boolean;
    strobe: boolean;
  end;

  down: record
    arm: boolean;
    close: boolean;
    bist: boolean;
    wipe: boolean;
    pop: boolean;
    load: boolean;
    total: array [lane] of total;
    steps: steps;
  end;

  up: record
    recvalid: boolean;
    count: count;
    stamp: offset;
    drained: boolean;
    busy: boolean;
    failed: boolean;
  end;

  operation: enum { IDLE, REVERSING, CLEARING, TESTING };
  phase: enum { NONE, DRAIN, READ, POP, RUN, REOPEN };

var
  -- lanes
  pipe: array [lane] of array [0..DEPTH-1] of slot;
  ring: array [lane] of array [0..RING-1] of age;
  lost: array [lane] of age;
  opencount: array [lane] of count;
  lanecycle: array [lane] of offset;
  closedafter: array [lane] of boolean;
  armlast: array [lane] of boolean;
  popleft: array [lane] of total;
  popsteps: array [lane] of steps;
  lastdistance: array [lane] of steps;
  popping: array [lane] of boolean;
  wiping: array [lane] of 0..WIPE;

  -- north ports, two registers each way
  downlink: array [0..1] of down;
  uplink: array [lane] of array [0..1] of up;

  -- top
  op: operation;
  step: phase;
  wanted: request;
  released: steps;
  poptotal: array [lane] of total;
  readindex: steps;
  blind: 0..BLIND;
  rows: array [0..ROWS-1] of array [lane] of count;
  tableocc: steps;
  ringocc: array [lane] of total;
  closed: 0..BOUND;

procedure ClearDown(var d: down);
begin
  undefine d;
  d.arm := false;
  d.close := false;
  d.bist := false;
  d.wipe := false;
  d.pop := false;
  d.load := false;
end;

procedure ClearUp(var u: up);
begin
  undefine u;
  u.recvalid := false;
  u.drained := false;
  u.busy := false;
  u.failed := false;
end;

function PipeEmpty(l: lane): boolean;
begin
  for k: 0..DEPTH-1 do
    if pipe[l][k].rec | pipe[l][k].strobe then
      return false;
    end;
  end;
  return true;
end;

-- records of the open cycle already accepted by lane l
function OpenRecords(l: lane): 0..MAXREC+DEPTH;
var
  n: 0..MAXREC+DEPTH;
begin
  n := opencount[l];
  for k := DEPTH-1 to 0 by -1 do
    if pipe[l][k].rec then
      n := n + 1;
    end;
    if pipe[l][k].strobe then
      n := 0;
    end;
  end;
  return n;
end;

-- the top's cycle counter moves; every age moves the other way
procedure Renumber(delta: -ROWS..ROWS);
begin
  for l: lane do
    lanecycle[l] := lanecycle[l] - delta;
    for k: 0..1 do
      if uplink[l][k].recvalid then
        uplink[l][k].stamp := uplink[l][k].stamp - delta;
      end;
    end;
    for k: 0..RING-1 do
      if !isundefined(ring[l][k]) then
        if ring[l][k] - delta < -ROWS then
          undefine ring[l][k];
        else
          ring[l][k] := ring[l][k] - delta;
        end;
      end;
    end;
    if !isundefined(lost[l]) then
      if lost[l] - delta < -ROWS then
        undefine lost[l];
      else
        lost[l] := lost[l] - delta;
      end;
    end;
  end;
end;

procedure Reset();
begin
  for l: lane do
    for k: 0..DEPTH-1 do
      pipe[l][k].rec := false;
      pipe[l][k].strobe := false;
    end;
    opencount[l] := 0;
    lanecycle[l] := 0;
    closedafter[l] := false;
    armlast[l] := false;
    popleft[l] := 0;
    undefine popsteps[l];
    undefine lastdistance[l];
    popping[l] := false;
    wiping[l] := 0;
    ringocc[l] := 0;
    undefine poptotal[l];
    for k: 0..1 do
      ClearUp(uplink[l][k]);
    end;
  end;
  -- rings keep their words but nothing in them can be reached
  undefine ring;
  undefine lost;
  ClearDown(downlink[0]);
  ClearDown(downlink[1]);
  op := IDLE;
  step := NONE;
  undefine wanted;
  undefine released;
  undefine readindex;
  blind := 0;
  undefine rows;
  tableocc := 0;
  closed := 0;
end;

procedure LaneClock(l: lane; rec: boolean; strobe: boolean);
var
  d: down;
  u: up;
  arm: boolean;
  portclosed: boolean;
  oldest: slot;
  popped: age;
  distance: steps;
  shift: 0..DEPTH;
begin
  d := downlink[1];
  ClearUp(u);

  arm := d.arm;
  if MUTANT = 1 & l = 1 then
    arm := armlast[l];
    armlast[l] := d.arm;
  end;

  -- unexpected messages
  assert !(d.arm & (d.close | d.bist)) "arm with another operation";
  if d.pop | d.wipe then
    assert closedafter[l] | d.close "pop or clear with the port open";
    assert PipeEmpty(l) "pop or clear before the drain";
    assert !popping[l] & wiping[l] = 0 "pop or clear while busy";
  end;
  if d.bist then
    assert d.close & PipeEmpty(l) "BIST before the drain";
  end;
  if d.load then
    assert !popping[l] "cycle load during pops";
  end;
  if !arm & !d.close then
    assert !popping[l] & wiping[l] = 0 "port reopened while busy";
  end;

  -- S3: push, count, close the cycle
  oldest := pipe[l][DEPTH-1];
  if oldest.rec then
    assert !popping[l] "push during pops";
    if !isundefined(ring[l][RING-1]) then
      lost[l] := ring[l][RING-1];
    end;
    for k := RING-1 to 1 by -1 do
      if isundefined(ring[l][k-1]) then
        undefine ring[l][k];
      else
        ring[l][k] := ring[l][k-1];
      end;
    end;
    ring[l][0] := lanecycle[l];
    opencount[l] := opencount[l] + 1;
  end;
  if oldest.strobe then
    u.recvalid := true;
    u.count := opencount[l];
    u.stamp := lanecycle[l];
    opencount[l] := 0;
    lanecycle[l] := lanecycle[l] + 1;
  end;

  -- S0 to S2, port decision ahead of the pipeline
  shift := DEPTH-1;
  while shift >= 1 do
    pipe[l][shift] := pipe[l][shift-1];
    shift := shift - 1;
  end;
  if !arm then
    closedafter[l] := false;
  end;
  portclosed := closedafter[l] | d.close | popping[l];
  if portclosed then
    pipe[l][0].rec := false;
    pipe[l][0].strobe := false;
  else
    pipe[l][0].rec := rec;
    pipe[l][0].strobe := strobe;
    if arm & strobe then
      closedafter[l] := true;
    end;
  end;

  -- pops, newest first
  if popping[l] then
    if popleft[l] > 0 then
      popped := ring[l][0];
      for k := 0 to RING-2 do
        if isundefined(ring[l][k+1]) then
          undefine ring[l][k];
        else
          ring[l][k] := ring[l][k+1];
        end;
      end;
      undefine ring[l][RING-1];
      assert popped <= -1 "record newer than the released steps";
      distance := -1 - popped;
      assert distance < popsteps[l] "record outside the released steps";
      if !isundefined(lastdistance[l]) then
        assert distance >= lastdistance[l] "record newer than the one before";
      end;
      lastdistance[l] := distance;
      popleft[l] := popleft[l] - 1;
    else
      popping[l] := false;
      undefine popsteps[l];
      undefine lastdistance[l];
    end;
  end;
  if d.pop then
    popping[l] := true;
    popleft[l] := d.total[l];
    popsteps[l] := d.steps;
  end;
  if d.load then
    lanecycle[l] := 0;
  end;

  -- clear and BIST empty the flags, counts and ring
  if wiping[l] > 0 then
    wiping[l] := wiping[l] - 1;
  end;
  if d.wipe | d.bist then
    opencount[l] := 0;
    undefine ring[l];
    undefine lost[l];
  end;
  if d.wipe then
    wiping[l] := WIPE;
  end;

  u.drained := (closedafter[l] | d.close) & PipeEmpty(l) & !u.recvalid;
  u.busy := popping[l] | wiping[l] > 0;
  u.failed := false;

  uplink[l][1] := uplink[l][0];
  uplink[l][0] := u;
end;

procedure TopClock(u: array [lane] of up);
var
  d: down;
  row: boolean;
  drained: boolean;
  reopened: boolean;
  busy: boolean;
  fits: boolean;
  inreach: total;
begin
  d := downlink[0];
  d.wipe := false;
  d.pop := false;
  d.load := false;
  undefine d.total;
  undefine d.steps;

  row := u[0].recvalid;
  drained := true;
  reopened := true;
  busy := false;
  for l: lane do
    assert u[l].recvalid = row "counts row from some lanes only";
    assert !u[l].failed "replay error";
    drained := drained & u[l].drained;
    reopened := reopened & !u[l].drained;
    busy := busy | u[l].busy;
  end;
  if op = IDLE then
    assert !busy "busy while idle";
    assert reopened "drained while idle";
  end;

  -- counts row into the table at the cycle counter
  if row then
    assert step != READ & step != POP & step != RUN "counts row while the table is read or emptied";
    for l: lane do
      assert u[l].stamp = 0 "lane and top disagree on the cycle";
    end;
    for k := ROWS-1 to 1 by -1 do
      rows[k] := rows[k-1];
    end;
    for l: lane do
      rows[0][l] := u[l].count;
      if ringocc[l] + u[l].count <= RING then
        ringocc[l] := ringocc[l] + u[l].count;
      else
        ringocc[l] := RING;
      end;
    end;
    if tableocc < ROWS then
      tableocc := tableocc + 1;
    end;
    Renumber(1);
  end;

  if blind > 0 then
    blind := blind - 1;
  end;

  if step = DRAIN & drained then
    if op = REVERSING then
      step := READ;
      readindex := 0;
      released := 0;
      for l: lane do
        poptotal[l] := 0;
      end;
    elsif op = CLEARING then
      step := RUN;
      d.wipe := true;
      blind := BLIND;
    else
      step := RUN;
      d.bist := true;
      blind := BLIND;
    end;

  -- one table row a clock, whole steps only
  elsif step = READ then
    fits := readindex < wanted & readindex < tableocc;
    if fits then
      for l: lane do
        fits := fits & poptotal[l] + rows[readindex][l] <= ringocc[l];
      end;
    end;
    if fits then
      for l: lane do
        poptotal[l] := poptotal[l] + rows[readindex][l];
      end;
      readindex := readindex + 1;
      released := readindex;
    else
      undefine readindex;
      -- every record of the released cycles must still be in its ring
      for l: lane do
        inreach := 0;
        for k: 0..RING-1 do
          if !isundefined(ring[l][k]) then
            if ring[l][k] <= -1 & ring[l][k] >= -released then
              inreach := inreach + 1;
            end;
          end;
        end;
        assert inreach = poptotal[l] "pop total against the ring";
        if !isundefined(lost[l]) then
          assert lost[l] < -released "record of a released cycle overwritten";
        end;
      end;
      if released = 0 then
        step := REOPEN;
        d.arm := false;
      else
        step := POP;
        d.pop := true;
        d.total := poptotal;
        d.steps := released;
        if MUTANT != 2 then
          blind := BLIND;
        end;
      end;
    end;

  elsif step = POP & blind = 0 & !busy then
    tableocc := tableocc - released;
    for k: 0..ROWS-1 do
      if k + released < ROWS then
        rows[k] := rows[k + released];
      else
        undefine rows[k];
      end;
    end;
    for l: lane do
      ringocc[l] := ringocc[l] - poptotal[l];
    end;
    Renumber(-released);
    undefine poptotal;
    undefine released;
    d.load := true;
    d.arm := false;
    step := REOPEN;

  elsif step = RUN & blind = 0 & !busy then
    tableocc := 0;
    undefine rows;
    for l: lane do
      ringocc[l] := 0;
    end;
    d.close := false;
    d.bist := false;
    step := REOPEN;

  elsif step = REOPEN & (reopened | MUTANT = 3) then
    op := IDLE;
    step := NONE;
    undefine wanted;
    closed := 0;
  end;

  -- bounded once every lane has closed its port
  if op != IDLE & step != DRAIN then
    assert closed < BOUND "operation ends after the drain";
    closed := closed + 1;
  end;

  downlink[1] := downlink[0];
  downlink[0] := d;
end;

procedure Clock(rec0: boolean; rec1: boolean; strobe: boolean);
var
  seen: array [lane] of up;
begin
  for l: lane do
    seen[l] := uplink[l][1];
  end;
  LaneClock(0, rec0, strobe);
  LaneClock(1, rec1, strobe);
  TopClock(seen);
end;

startstate "after reset"
begin
  Reset();
end;

-- west inputs of one clock; each bank makes at most MAXREC records a cycle
ruleset rec0: boolean; rec1: boolean; strobe: boolean do
  rule "clock"
    (!rec0 | OpenRecords(0) < MAXREC) & (!rec1 | OpenRecords(1) < MAXREC)
  ==>
  begin
    Clock(rec0, rec1, strobe);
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
    downlink[0].arm := true;
  end;
end;

rule "clear request"
  op = IDLE
==>
begin
  op := CLEARING;
  step := DRAIN;
  downlink[0].close := true;
end;

rule "BIST request"
  op = IDLE
==>
begin
  op := TESTING;
  step := DRAIN;
  downlink[0].close := true;
end;

rule "core reset"
  true
==>
begin
  Reset();
end;
