-- Levels 0 and 1 are flops, levels 2 and 3 are SRAM and level 3 is the late
-- leaf.  Only nodes 3 and 4 of level 2 have children, which keeps the state
-- space small while both SRAM levels still see two different word pairs.

const
  LAST_NODE: 10;
  LAST_PARENT: 4;

type
  Token: 0..4;  -- 0 is EMPTY, 1 to 4 are the two-bit keys 0 to 3
  Key: 1..4;
  Node: 0..LAST_NODE;
  Direction: 0..1;

  Pair: record
    left: Token;
    right: Token;
  end;

  StageRegister: record
    valid: boolean;
    token: Token;
    node: Node;
    stay: boolean;
    direction: Direction;
    children: Pair;
  end;

  LateRegister: record
    valid: boolean;
    token: Token;
    node: Node;
  end;

  FlightRegister: record
    valid: boolean;
    pending: boolean;
    token: Token;
    node: Node;
  end;

var
  memory: array [Node] of Token;
  reference: array [Node] of Token;
  slot_now: boolean;
  stage0: StageRegister;      -- outcome of stage 0, loaded on edge s+1
  level2_data: Pair;          -- level 2 words read on edge s+1
  stage1: StageRegister;      -- outcome of stage 1, loaded on edge s+2
  leaf_data: Pair;            -- level 3 words read on edge s+2, held for the late stage
  late: LateRegister;         -- late stage input, loaded on edge s+3
  flight: FlightRegister;     -- level 3 write, loaded on edge s+4, written on s+5


-- ORDER AND SHAPE

function le(a: Token; b: Token): boolean;
begin
  return a <= b;
end;

function has_children(p: Node): boolean;
begin
  return p <= LAST_PARENT;
end;

function staying_value(entry: StageRegister): Token;
begin
  if entry.stay then
    return entry.token;
  elsif entry.direction = 0 then
    return entry.children.left;
  else
    return entry.children.right;
  endif;
end;

function idle(): boolean;
begin
  return !stage0.valid & !stage1.valid & !late.valid & !flight.valid;
end;

procedure decide(token: Token; children: Pair; var stay: boolean; var direction: Direction);
begin
  stay := le(token, children.left) & le(token, children.right);
  if le(children.left, children.right) then
    direction := 0;
  else
    direction := 1;
  endif;
end;


-- SEQUENTIAL HEAP

procedure reference_take(token: Token; var emitted: Token);
var
  p: Node;
  done: boolean;
  left: Token;
  right: Token;
begin
  if le(token, reference[0]) then
    emitted := token;
  else
    emitted := reference[0];
    p := 0;
    done := false;
    while !done do
      if !has_children(p) then
        done := true;
      else
        left := reference[2 * p + 1];
        right := reference[2 * p + 2];
        if le(token, left) & le(token, right) then
          done := true;
        elsif le(left, right) then
          reference[p] := left;
          p := 2 * p + 1;
        else
          reference[p] := right;
          p := 2 * p + 2;
        endif;
      endif;
    endwhile;
    reference[p] := token;
  endif;
end;


-- ONE CLOCK CYCLE

procedure clock(take: boolean; token: Token);
var
  root_value: Token;
  level1_value: Token;
  level2_value: Token;
  children: Pair;
  stay: boolean;
  direction: Direction;
  parent: Node;
  emitted: Token;
  expected: Token;
  next0: StageRegister;
  next1: StageRegister;
  next_late: LateRegister;
  next_flight: FlightRegister;
  next_level2_data: Pair;
  next_leaf_data: Pair;
  read_level2: boolean;
  read_level3: boolean;
begin
  undefine root_value;
  undefine level1_value;
  undefine level2_value;
  undefine next0;
  undefine next1;
  undefine next_late;
  undefine next_flight;
  undefine next_level2_data;
  undefine next_leaf_data;
  next0.valid := false;
  next1.valid := false;
  next_late.valid := false;
  next_flight.valid := false;

  -- values formed from registers
  if stage0.valid then
    root_value := staying_value(stage0);
  endif;
  if stage1.valid then
    level1_value := staying_value(stage1);
  endif;

  -- late stage
  if late.valid then
    if has_children(late.node) then
      children := leaf_data;
      if flight.valid then
        if flight.node = 2 * late.node + 1 then
          children.left := flight.token;
        endif;
        if flight.node = 2 * late.node + 2 then
          children.right := flight.token;
        endif;
      endif;
      decide(late.token, children, stay, direction);
      if stay then
        level2_value := late.token;
      else
        if direction = 0 then
          level2_value := children.left;
        else
          level2_value := children.right;
        endif;
        next_flight.valid := true;
        next_flight.pending := true;
        next_flight.token := late.token;
        next_flight.node := 2 * late.node + 1 + direction;
      endif;
    else
      level2_value := late.token;
    endif;
  endif;

  -- stage 1, level 2 forwarded from the late stage of the token ahead
  if stage0.valid then
    if !stage0.stay then
      parent := 1 + stage0.direction;
      children := level2_data;
      if late.valid then
        if late.node = 2 * parent + 1 then
          children.left := level2_value;
        endif;
        if late.node = 2 * parent + 2 then
          children.right := level2_value;
        endif;
      endif;
      decide(stage0.token, children, stay, direction);
      next1.valid := true;
      next1.token := stage0.token;
      next1.node := parent;
      next1.stay := stay;
      next1.direction := direction;
      next1.children := children;
      if !stay & has_children(2 * parent + 1 + direction) then
        next_leaf_data.left := memory[2 * (2 * parent + 1 + direction) + 1];
        next_leaf_data.right := memory[2 * (2 * parent + 1 + direction) + 2];
      endif;
    endif;
  endif;

  -- stage 0, level 1 forwarded from the stage 1 register of the token ahead
  if take then
    if le(token, memory[0]) then
      emitted := token;
    else
      emitted := memory[0];
      children.left := memory[1];
      children.right := memory[2];
      if stage1.valid then
        if stage1.node = 1 then
          children.left := level1_value;
        else
          children.right := level1_value;
        endif;
      endif;
      decide(token, children, stay, direction);
      next0.valid := true;
      next0.token := token;
      next0.node := 0;
      next0.stay := stay;
      next0.direction := direction;
      next0.children := children;
      if !stay then
        next_level2_data.left := memory[2 * (1 + direction) + 1];
        next_level2_data.right := memory[2 * (1 + direction) + 2];
      endif;
    endif;

    reference_take(token, expected);
    assert emitted = expected "emitted token differs from the sequential heap";
  endif;

  -- SRAM schedule
  read_level2 := take;
  read_level3 := stage0.valid;
  assert !(read_level2 & late.valid) "level 2 read and written on the same edge";
  assert !(read_level3 & flight.valid & flight.pending) "level 3 read and written on the same edge";

  -- edge
  if stage0.valid then
    memory[0] := root_value;
  endif;
  if stage1.valid then
    memory[stage1.node] := level1_value;
  endif;
  if late.valid then
    memory[late.node] := level2_value;
  endif;
  if flight.valid & flight.pending then
    memory[flight.node] := flight.token;
  endif;

  if stage1.valid then
    if !stage1.stay then
      next_late.valid := true;
      next_late.token := stage1.token;
      next_late.node := 2 * stage1.node + 1 + stage1.direction;
    endif;
  endif;

  -- the in-flight register keeps its word one cycle after the write for the next late stage
  if !next_flight.valid & flight.valid & flight.pending then
    next_flight.valid := true;
    next_flight.pending := false;
    next_flight.token := flight.token;
    next_flight.node := flight.node;
  endif;

  -- leaf words wait one cycle in their capture flops for the late stage
  if !read_level3 & next_late.valid then
    if has_children(next_late.node) then
      next_leaf_data := leaf_data;
    endif;
  endif;

  stage0 := next0;
  stage1 := next1;
  late := next_late;
  flight := next_flight;
  level2_data := next_level2_data;
  leaf_data := next_leaf_data;
  slot_now := !slot_now;
end;


-- RULES

ruleset key: Key do
  rule "token enters"
    slot_now
  ==>
  begin
    clock(true, key);
  end;
endruleset;

rule "slot skipped"
  slot_now
==>
begin
  clock(false, 1);
end;

rule "cycle between slots"
  !slot_now
==>
begin
  clock(false, 1);
end;

startstate "lanes initialised"
begin
  for p: Node do
    memory[p] := 0;
    reference[p] := 0;
  endfor;
  slot_now := true;
  undefine stage0;
  undefine stage1;
  undefine late;
  undefine flight;
  undefine level2_data;
  undefine leaf_data;
  stage0.valid := false;
  stage1.valid := false;
  late.valid := false;
  flight.valid := false;
end;


-- PROPERTIES

invariant "drained heap equals the sequential heap"
  idle() -> forall p: Node do memory[p] = reference[p] endforall;

liveness "pipeline drains"
  idle();
