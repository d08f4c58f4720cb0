-- Items carry a two-bit sequence tag so that loss, duplication and reordering
-- show up as a wrong tag at the arbiter's take.

type
  Tag: 0..3;
  Count: 0..2;
  SyncStage: 0..2;  -- clock edges seen since the reset port was released, 2 is released
  Stage: enum { STOPPED, FLUSH, INIT, RUNNING };
  Request: enum { NO_REQUEST, LOAD_TIME_BASE, SET_RUN, CLEAR_RUN };

var
  -- reset ports, true while low
  core_port_low: boolean;
  cfg_port_low: boolean;

  -- reset distribution
  core_sync: SyncStage;
  common_sync: SyncStage;
  cfg_sync: SyncStage;
  hold: boolean;
  cfg_phase: boolean;

  -- core domain
  time_valid: boolean;
  run: boolean;
  initialised: boolean;
  stage: Stage;
  slot: boolean;
  ready: boolean;
  count: Count;
  entries: array [0..1] of Tag;

  -- cfg domain request to the core, held until the core's cfg_phase = 0 cycle
  request: Request;

  -- sector link
  valid: boolean;
  data: Tag;

  -- checker
  next_tag: Tag;
  expected: Tag;
  transferred: boolean;
  common_reset: boolean;  -- both ports were low and the cfg domain has not left reset since


function core_in_reset(): boolean;
begin
  return core_sync != 2 | hold;
end;

function cfg_in_reset(): boolean;
begin
  return cfg_sync != 2;
end;

procedure drop_held();
begin
  expected := (expected + count) % 4;
  count := 0;
  undefine entries;
end;

procedure reset_core_flops();
begin
  drop_held();
  ready := false;
  time_valid := false;
  run := false;
  initialised := false;
  stage := STOPPED;
  slot := true;
end;

procedure apply_reset_levels();
begin
  if core_port_low then
    core_sync := 0;
  endif;
  if core_port_low & cfg_port_low then
    common_sync := 0;
    common_reset := true;
  endif;
  if common_sync != 2 then
    hold := true;
    cfg_phase := false;
  endif;
  if cfg_port_low then
    cfg_sync := 0;
    request := NO_REQUEST;
  endif;
  if core_in_reset() then
    reset_core_flops();
  endif;
end;


-- ONE CLK_CORE CYCLE

procedure clock(present: boolean; skip: boolean);
var
  transfer: boolean;
  take: boolean;
  next_stage: Stage;
  clk_cfg_edge: boolean;
  phase_released: boolean;
begin
  take := false;

  -- link side: valid stays up with the same data until the transfer
  if !valid & present then
    valid := true;
    data := next_tag;
  endif;
  transfer := valid & ready;
  assert !(transfer & core_in_reset()) "transfer accepted while the core is in reset";

  if !core_in_reset() then
    take := stage = RUNNING & slot & !skip & count > 0;

    -- the arbiter takes the head
    if take then
      assert entries[0] = expected "skid returned a lost, duplicated or reordered item";
      expected := (expected + 1) % 4;
      if count = 2 then
        entries[0] := entries[1];
      else
        undefine entries[0];
      endif;
      undefine entries[1];
      count := count - 1;
    endif;

    if transfer then
      assert count < 2 "transfer into a full skid buffer";
      entries[count] := data;
      count := count + 1;
      valid := false;
      undefine data;
      next_tag := (next_tag + 1) % 4;
    endif;

    -- run control, acting on the cfg request in the cfg_phase = 0 cycle
    next_stage := stage;
    if stage = FLUSH then
      drop_held();
      next_stage := STOPPED;
    elsif stage = INIT then
      initialised := true;
      next_stage := run ? RUNNING : STOPPED;
    elsif stage = RUNNING & !run then
      next_stage := STOPPED;
    elsif stage = STOPPED & run & time_valid then
      next_stage := initialised ? RUNNING : INIT;
    endif;
    if !cfg_phase & request != NO_REQUEST then
      switch request
        case LOAD_TIME_BASE:
          time_valid := true;
          initialised := false;
          next_stage := FLUSH;
        case SET_RUN:
          run := true;
        case CLEAR_RUN:
          run := false;
          if next_stage = RUNNING then
            next_stage := STOPPED;
          endif;
      endswitch;
      request := NO_REQUEST;
    endif;

    if stage = RUNNING then
      slot := !slot;
    endif;
    if next_stage = RUNNING & stage != RUNNING & stage != STOPPED then
      slot := true;
    endif;
    stage := next_stage;
    ready := stage = RUNNING & count < 2;
  else
    assert !ready "sl_ready high during core reset";
    if !cfg_phase then
      request := NO_REQUEST;
    endif;
  endif;
  transferred := transfer;

  -- reset synchronisers and the clk_cfg gate
  clk_cfg_edge := cfg_phase;
  phase_released := common_sync = 2;
  if cfg_sync = 2 & common_sync = 2 then
    hold := false;
  endif;
  if !core_port_low & core_sync < 2 then
    core_sync := core_sync + 1;
  endif;
  if !(core_port_low & cfg_port_low) & common_sync < 2 then
    common_sync := common_sync + 1;
  endif;
  if clk_cfg_edge & !cfg_port_low & cfg_sync < 2 then
    cfg_sync := cfg_sync + 1;
  endif;
  cfg_phase := phase_released & !cfg_phase;
  apply_reset_levels();
  if cfg_sync = 2 then
    common_reset := false;
  endif;
end;


-- RULES

ruleset present: boolean; skip: boolean do
  rule "clock"
    true
  ==>
  begin
    clock(present, skip);
  end;
endruleset;

rule "core reset asserted"
  !core_port_low
==>
begin
  core_port_low := true;
  apply_reset_levels();
end;

rule "core reset released"
  core_port_low
==>
begin
  core_port_low := false;
end;

rule "cfg reset asserted"
  !cfg_port_low
==>
var
  was_in_reset: boolean;
  held_before: Count;
begin
  was_in_reset := core_in_reset();
  held_before := count;
  cfg_port_low := true;
  apply_reset_levels();
  if !core_port_low & !was_in_reset then
    assert !core_in_reset() & count = held_before "cfg reset alone disturbed the core";
  endif;
end;

rule "cfg reset released"
  cfg_port_low
==>
begin
  cfg_port_low := false;
end;

ruleset wanted: Request do
  rule "software request"
    wanted != NO_REQUEST & request = NO_REQUEST & !cfg_in_reset()
  ==>
  begin
    request := wanted;
  end;
endruleset;

startstate "both resets asserted at power-up"
begin
  core_port_low := true;
  cfg_port_low := true;
  core_sync := 0;
  common_sync := 0;
  cfg_sync := 0;
  hold := true;
  cfg_phase := false;
  request := NO_REQUEST;
  next_tag := 0;
  expected := 0;
  count := 0;
  reset_core_flops();
  valid := false;
  undefine data;
  transferred := false;
  common_reset := true;
end;


-- PROPERTIES

invariant "core waits for the cfg domain after a common reset"
  common_reset -> core_in_reset();

invariant "sl_ready only in RUNNING with room"
  ready -> (!core_in_reset() & stage = RUNNING & count < 2);

liveness "link keeps transferring"
  transferred;

liveness "skid drains"
  count = 0;
