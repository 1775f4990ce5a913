-- the ring node's latency handshake across both resets, one rule per clock
-- edge or reset pin change

-- The two clocks have no frequency relation, so their edges interleave in
-- any order. A synchroniser stage takes its input as it stands at its own
-- clock's edge. An input that changes at that instant is covered by the two
-- orders of the edges, which give the captured value either way.

-- The ring input is idle. The only latency other than the default that can
-- reach the clk side is one left in the ring side's registers at power-up,
-- so two values stand for all 512: the default and one other.

const
  -- true for the rule before the mend, which clears main_reset without
  -- waiting for the ring side's copy of it
  PREMEND: false;

  -- minimum low time of rst_n and ring_rst_n, in edges of their own clock
  RESET_EDGES: 4;

type
  value_t: enum { default_latency, other_latency };
  held_t: 0..RESET_EDGES;
  relation_t: enum { main_alone, together, main_first, ring_first };

  -- reset pin, reset_sync and the block reset register
  reset_path_t: record
    pin: boolean;
    held: held_t;
    stage1: boolean;
    stage2: boolean;
    block: boolean;
  end;

  sync_t: record
    stage1: boolean;
    stage2: boolean;
  end;

var
  -- clk domain
  main: reset_path_t;
  acknowledge: boolean;
  main_reset: boolean;
  latency: value_t;
  request_sync: sync_t;
  return_sync: sync_t;
  main_reset_confirmed: boolean;

  -- ring_clk domain
  ring: reset_path_t;

  -- a frame executing at power-up, a write of latency_high in range
  execute_load: boolean;
  written_latency: value_t;

  load_pending: boolean;
  pending_latency: value_t;
  request: boolean;
  request_load: boolean;
  request_latency: value_t;
  acknowledge_sync: sync_t;
  main_reset_sync: sync_t;

  -- a main reset of at least the minimum length has been released
  checked: boolean;

  -- how the last main reset stood to the ring reset
  relation: relation_t;

procedure step_reset_path(var r: reset_path_t);
begin
  r.block := r.stage2;
  if r.pin then
    r.stage2 := r.stage1;
    r.stage1 := true;
  elsif r.held < RESET_EDGES then
    r.held := r.held + 1;
  endif;
end;

-- reset_sync clears both stages as soon as the pin falls
procedure fall(var r: reset_path_t);
begin
  r.pin := false;
  r.held := 0;
  r.stage1 := false;
  r.stage2 := false;
end;

procedure rise(var r: reset_path_t);
begin
  r.pin := true;
  undefine r.held;
end;

procedure clk_edge();
var
  in_reset: boolean;
  request_seen: boolean;
  take: boolean;
begin
  in_reset := !main.block;
  request_seen := request_sync.stage2;
  take := request_seen & !acknowledge & !main_reset;

  if in_reset then
    acknowledge := false;
    main_reset := true;
    latency := default_latency;
  else
    if take then
      acknowledge := true;
    elsif !request_seen then
      acknowledge := false;
    endif;

    if PREMEND then
      if !request_seen then
        main_reset := false;
      endif;
    else
      if !request_seen & main_reset_confirmed then
        main_reset := false;
      endif;
    endif;

    -- the latency is not kept before the first reset edge, because only its
    -- value after a main reset is checked
    if take & request_load & !isundefined(latency) then
      latency := request_latency;
    endif;
  endif;

  request_sync.stage2 := request_sync.stage1;
  request_sync.stage1 := request;
  if !PREMEND then
    main_reset_confirmed := return_sync.stage2;
    return_sync.stage2 := return_sync.stage1;
    return_sync.stage1 := main_reset_sync.stage2;
  endif;

  step_reset_path(main);
end;

procedure ring_edge();
var
  in_reset: boolean;
  main_reset_seen: boolean;
  acknowledge_seen: boolean;
  load_now: boolean;
  start: boolean;
  capture: boolean;
begin
  in_reset := !ring.block;
  main_reset_seen := main_reset_sync.stage2;
  acknowledge_seen := acknowledge_sync.stage2;
  load_now := execute_load & !main_reset_seen;
  start := !request & !acknowledge_seen & !main_reset_seen;
  capture := request & acknowledge_seen;

  -- request and its data
  if in_reset then
    request := false;
    request_load := false;
    undefine request_latency;
  elsif main_reset_seen | capture then
    request := false;
  elsif start then
    request := true;
    request_load := load_pending | load_now;
    if load_now then
      request_latency := written_latency;
    elsif load_pending then
      request_latency := pending_latency;
    else
      undefine request_latency;
    endif;
  endif;

  -- pending load
  if load_now then
    pending_latency := written_latency;
  endif;
  if in_reset | main_reset_seen | start then
    load_pending := false;
    undefine pending_latency;
  elsif load_now then
    load_pending := true;
  endif;

  -- the ring input is idle, so no frame executes after this edge
  execute_load := false;
  undefine written_latency;

  acknowledge_sync.stage2 := acknowledge_sync.stage1;
  acknowledge_sync.stage1 := acknowledge;
  main_reset_sync.stage2 := main_reset_sync.stage1;
  main_reset_sync.stage1 := main_reset;

  step_reset_path(ring);
end;

-- start value of a reset path: 0 for a pin that starts low, which clears
-- reset_sync, and 1 to 4 for a pin that starts high, with stage1 as the low
-- bit of n - 1 and stage2 as the high bit
procedure start_reset_path(var r: reset_path_t; n: 0..4; block: boolean);
begin
  r.block := block;
  if n = 0 then
    fall(r);
  else
    r.pin := true;
    undefine r.held;
    r.stage1 := n % 2 = 0;
    r.stage2 := n >= 3;
  endif;
end;

-- start value of a field with its valid bit: 0 for none, 1 for the default,
-- 2 for the other latency
procedure start_value(var valid: boolean; var v: value_t; n: 0..2);
begin
  valid := n != 0;
  if n = 0 then
    undefine v;
  elsif n = 1 then
    v := default_latency;
  else
    v := other_latency;
  endif;
end;

-- Every register starts at any value. A pin that starts low has been low for
-- no edge yet, so it is held for the whole minimum from here.
ruleset
  main_start: 0..4; main_block: boolean;
  start_acknowledge: boolean; start_main_reset: boolean;
  request_stage1: boolean; request_stage2: boolean;
  return_stage1: boolean; return_stage2: boolean; start_confirmed: boolean;
  ring_start: 0..4; ring_block: boolean;
  start_written: 0..2; start_pending: 0..2;
  start_request: boolean; start_request_latency: 0..2;
  acknowledge_stage1: boolean; acknowledge_stage2: boolean;
  main_reset_stage1: boolean; main_reset_stage2: boolean
do
  startstate "any"
  begin
    start_reset_path(main, main_start, main_block);
    acknowledge := start_acknowledge;
    main_reset := start_main_reset;
    undefine latency;
    request_sync.stage1 := request_stage1;
    request_sync.stage2 := request_stage2;
    if PREMEND then
      undefine return_sync;
      undefine main_reset_confirmed;
    else
      return_sync.stage1 := return_stage1;
      return_sync.stage2 := return_stage2;
      main_reset_confirmed := start_confirmed;
    endif;

    start_reset_path(ring, ring_start, ring_block);
    start_value(execute_load, written_latency, start_written);
    start_value(load_pending, pending_latency, start_pending);
    request := start_request;
    start_value(request_load, request_latency, start_request_latency);
    acknowledge_sync.stage1 := acknowledge_stage1;
    acknowledge_sync.stage2 := acknowledge_stage2;
    main_reset_sync.stage1 := main_reset_stage1;
    main_reset_sync.stage2 := main_reset_stage2;

    undefine relation;
    if !main.pin then
      if ring.pin then
        relation := main_alone;
      else
        relation := together;
      endif;
    endif;
    checked := false;
  end;
end;

rule "clk edge"
begin
  clk_edge();
end;

rule "ring_clk edge"
begin
  ring_edge();
end;

rule "rst_n falls"
  main.pin
==>
begin
  fall(main);
  if ring.pin then
    relation := main_alone;
  else
    relation := ring_first;
  endif;
end;

rule "ring_rst_n falls"
  ring.pin
==>
begin
  fall(ring);
  if !main.pin & relation = main_alone then
    relation := main_first;
  endif;
end;

rule "both resets fall"
  main.pin & ring.pin
==>
begin
  fall(main);
  fall(ring);
  relation := together;
end;

rule "rst_n rises"
  !main.pin & main.held = RESET_EDGES
==>
begin
  rise(main);
  checked := true;
end;

rule "ring_rst_n rises"
  !ring.pin & ring.held = RESET_EDGES
==>
begin
  rise(ring);
end;

-- no latency write arrives, so after a main reset only the default is right
invariant "latency holds the default after a main reset"
  checked -> latency = default_latency;

-- Once main_reset has cleared, a load left on the ring side must be one that
-- its next edge drops. The rule before the mend is checked on the latency
-- alone, so that its counterexample ends in the effect.
invariant "no load left for the clk side once main_reset has cleared"
  !PREMEND & checked & !main_reset ->
    (main_reset_sync.stage2 | !load_pending & !execute_load)
    & !(request_load & (request | request_sync.stage1 | request_sync.stage2));

cover "main_reset cleared after a main reset alone"
  checked & main.pin & !main_reset & relation = main_alone;

cover "main_reset cleared after both resets together"
  checked & main.pin & !main_reset & relation = together;

cover "main_reset cleared after overlapping resets, rst_n first"
  checked & main.pin & !main_reset & relation = main_first;

cover "main_reset cleared after overlapping resets, ring_rst_n first"
  checked & main.pin & !main_reset & relation = ring_first;

cover "pending load from power-up after the main reset"
  checked & main.pin & load_pending;

cover "main_reset cleared before the ring side dropped a pending load"
  checked & !main_reset & load_pending & main_reset_sync.stage2;

cover "request taken after the main reset"
  checked & main.pin & acknowledge;
