-- one quadrant's oldest crossing, arbiter, ring and matcher, one rule per clock edge

-- Every crossing is kept as its distance behind the counter at the column port
-- registers (bcid_q), and every distance grows by one when that counter steps.
-- The compares of the design are taken on these distances modulo STAMPS (the
-- 9-bit stamp) and modulo WIDE (the 10-bit crossing), so the value of the
-- counter is not part of the state and the age of D is a plain counter.

const
  STAMP_BITS: 3;
  STAMPS: 1 << STAMP_BITS;
  WIDE: 2 * STAMPS;

  -- room flags and hold, as 509, 508 and 510 are to the design's 512
  JUMP_ROOM: STAMPS - 3;
  STEP_ROOM: STAMPS - 4;
  HOLD: STAMPS - 2;

  -- The decision age sits one crossing below the jump room, so that a lag of
  -- two crossings stops the jump, where the design needs eight.
  DECIDE_AGE: JUMP_ROOM - 1;
  LATENCY: DECIDE_AGE - 2;

  -- greatest age for these FIFO and ring sizes, which the checker reaches
  AGE_BOUND: JUMP_ROOM + 2;

  -- false for the rule of releases 1.1 and 1.2, true for release 1.3
  STEP_WHEN_EMPTY: true;

  GROUPS: 2;
  REGION_DEPTH: 2;
  RING_WORDS: 6;

  -- distances kept, past every bound that an invariant checks
  FAR: WIDE + 2;

type
  distance_t: -2..FAR;
  group_t: 0..GROUPS-1;
  slot_t: 0..REGION_DEPTH-1;
  depth_t: 0..REGION_DEPTH;
  word_t: 0..RING_WORDS-1;
  words_t: 0..RING_WORDS;

var
  -- the counter stepped at the last edge, so the crossing register is one behind it
  stepped: boolean;

  -- column port registers, each hit of the counter's crossing
  column: array [group_t] of boolean;

  -- region fifos, head first
  region: array [group_t] of array [slot_t] of distance_t;
  region_count: array [group_t] of depth_t;

  -- arbiter
  oldest: distance_t;
  oldest_room: boolean;
  jump_room: boolean;
  hit_valid: boolean;
  hit: distance_t;
  writer_held: boolean;

  -- ring, oldest word first
  ring: array [word_t] of distance_t;
  ring_count: words_t;

  -- matcher and the one name outstanding
  deciding: distance_t;
  name_valid: boolean;
  name: distance_t;

function modulo(x: -FAR-2..2*FAR+2; m: 1..WIDE): 0..WIDE-1;
begin
  return ((x % m) + m) % m;
end;

-- distance of the crossing register
function current(): distance_t;
begin
  if stepped then
    return 1;
  else
    return 0;
  endif;
end;

function age(): distance_t;
begin
  return deciding - current();
end;

function any_head(): boolean;
begin
  for g: group_t do
    if region_count[g] > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- a 9-bit stamp equal to the low bits of a 10-bit crossing
function same_stamp(stamp: distance_t; crossing: distance_t): boolean;
begin
  return modulo(stamp - crossing, STAMPS) = 0;
end;

-- the matcher's limit, a 10-bit difference read as signed
function decidable(): boolean;
begin
  return modulo(age() - DECIDE_AGE, WIDE) < STAMPS;
end;

-- O - D in the 10-bit count, between 1 and 511
function cleared(): boolean;
var distance: 0..WIDE-1;
begin
  distance := modulo(deciding - oldest, WIDE);
  return distance >= 1 & distance < STAMPS;
end;

function hit_stored(c: distance_t): boolean;
begin
  for g: group_t do
    if column[g] & c = 0 then
      return true;
    endif;
    for i: slot_t do
      if i < region_count[g] then
        if region[g][i] = c then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  if hit_valid & hit = c then
    return true;
  endif;
  for i: word_t do
    if i < ring_count then
      if ring[i] = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function shifted(d: distance_t): distance_t;
begin
  if d >= FAR then
    return FAR;
  endif;
  return d + 1;
end;

procedure pop_ring();
begin
  for i: word_t do
    if i < ring_count - 1 then
      ring[i] := ring[i + 1];
    endif;
  endfor;
  undefine ring[ring_count - 1];
  ring_count := ring_count - 1;
end;

procedure pop_region(g: group_t);
begin
  for i: slot_t do
    if i < region_count[g] - 1 then
      region[g][i] := region[g][i + 1];
    endif;
  endfor;
  undefine region[g][region_count[g] - 1];
  region_count[g] := region_count[g] - 1;
end;

procedure reset_state();
begin
  stepped := false;
  for g: group_t do
    column[g] := false;
    region_count[g] := 0;
  endfor;
  undefine region;
  oldest := 0;
  oldest_room := false;
  jump_room := false;
  hit_valid := false;
  undefine hit;
  writer_held := false;
  undefine ring;
  ring_count := 0;

  -- one before crossing 0
  deciding := 1;
  name_valid := false;
  undefine name;
end;

procedure edge(pins: array [group_t] of boolean; named: boolean; hold: boolean; restart: boolean);
var
  old_count: array [group_t] of depth_t;
  head_at_oldest: boolean;
  head_following: boolean;
  chosen: group_t;
  take_oldest: boolean;
  take_following: boolean;
  ready: boolean;
  taken: boolean;
  next_oldest: distance_t;
  next_oldest_room: boolean;
  next_jump_room: boolean;
  next_hit_valid: boolean;
  next_hit: distance_t;
  at_deciding: boolean;
  close: boolean;
begin
  old_count := region_count;

  -- matcher: one entry or one crossing per edge
  close := false;
  if decidable() then
    at_deciding := false;
    if ring_count > 0 then
      at_deciding := same_stamp(ring[0], deciding);
    endif;
    if at_deciding then
      if ring[0] != deciding then
        error "entry of another crossing taken for the crossing under decision";
      endif;
      pop_ring();
    elsif ring_count > 0 | cleared() then
      close := true;
      if hit_stored(deciding) then
        error "crossing passed with a hit of it still stored";
      endif;
      if name_valid & name = deciding then
        name_valid := false;
        undefine name;
      endif;
      deciding := deciding - 1;
      if ring_count > 0 & decidable() then
        if same_stamp(ring[0], deciding) then
          if ring[0] != deciding then
            error "entry of another crossing taken for the crossing under decision";
          endif;
          pop_ring();
        endif;
      endif;
    endif;
  endif;

  -- writer: a full ring holds the hit for one cycle at most, then drops it
  taken := true;
  if hit_valid then
    if ring_count < RING_WORDS then
      ring[ring_count] := hit;
      ring_count := ring_count + 1;
      writer_held := false;
    elsif hold & !writer_held then
      taken := false;
      writer_held := true;
    else
      writer_held := false;
    endif;
  endif;

  -- arbiter, on the heads before this edge
  ready := !hit_valid | taken;
  head_at_oldest := false;
  head_following := false;
  for g: group_t do
    if region_count[g] > 0 then
      if !head_at_oldest & same_stamp(region[g][0], oldest) then
        head_at_oldest := true;
        chosen := g;
      endif;
    endif;
  endfor;
  if !head_at_oldest then
    for g: group_t do
      if region_count[g] > 0 then
        if !head_following & same_stamp(region[g][0], oldest - 1) then
          head_following := true;
          chosen := g;
        endif;
      endif;
    endfor;
  endif;
  take_oldest := ready & head_at_oldest;
  take_following := ready & !head_at_oldest & head_following & oldest_room;

  next_oldest := oldest;
  if ready & !take_oldest then
    if !any_head() then
      if jump_room then
        next_oldest := current();
      elsif STEP_WHEN_EMPTY & oldest_room then
        next_oldest := oldest - 1;
      endif;
    elsif oldest_room then
      next_oldest := oldest - 1;
    endif;
  endif;

  next_hit_valid := hit_valid;
  undefine next_hit;
  if hit_valid & !ready then
    next_hit := hit;
  endif;
  if ready then
    next_hit_valid := take_oldest | take_following;
    if take_oldest | take_following then
      if take_oldest then
        next_hit := oldest;
      else
        next_hit := oldest - 1;
      endif;
      if region[chosen][0] != next_hit then
        error "hit taken under another crossing";
      endif;
      pop_region(chosen);
    endif;
  endif;

  -- room flags from the distances before this edge
  next_oldest_room := modulo(deciding - oldest, WIDE) <= STEP_ROOM;
  next_jump_room := modulo(deciding - current(), WIDE) <= JUMP_ROOM;
  if close then
    -- the matcher moved at this edge, the flags see the old D
    next_oldest_room := modulo(deciding + 1 - oldest, WIDE) <= STEP_ROOM;
    next_jump_room := modulo(deciding + 1 - current(), WIDE) <= JUMP_ROOM;
  endif;

  oldest := next_oldest;
  oldest_room := next_oldest_room;
  jump_room := next_jump_room;
  hit_valid := next_hit_valid;
  undefine hit;
  if next_hit_valid then
    hit := next_hit;
  endif;

  -- column registers into the fifos, a full fifo drops the hit
  for g: group_t do
    if column[g] & old_count[g] < REGION_DEPTH then
      region[g][region_count[g]] := 0;
      region_count[g] := region_count[g] + 1;
    endif;
  endfor;

  -- a name at the latency, for a crossing that the matcher has not passed
  if named & !name_valid & LATENCY < deciding then
    name_valid := true;
    name := LATENCY;
  endif;

  -- the counter steps on every second edge and the crossing register follows
  if stepped then
    stepped := false;
    if restart then
      -- renumbered with nothing stored: D and O start at the new crossing, and
      -- both room flags are cleared, which blocks the step in the next cycle
      deciding := 0;
      oldest := 0;
      oldest_room := false;
      jump_room := false;
    endif;
  else
    stepped := true;
    deciding := shifted(deciding);
    oldest := shifted(oldest);
    for g: group_t do
      for i: slot_t do
        if i < region_count[g] then
          region[g][i] := shifted(region[g][i]);
        endif;
      endfor;
    endfor;
    if hit_valid then
      hit := shifted(hit);
    endif;
    for i: word_t do
      if i < ring_count then
        ring[i] := shifted(ring[i]);
      endif;
    endfor;
    if name_valid then
      name := shifted(name);
    endif;
  endif;

  for g: group_t do
    column[g] := pins[g];
  endfor;
end;

startstate "reset"
begin
  reset_state();
end;

-- the writer's hold is a choice only where it can happen
ruleset hit0: boolean; hit1: boolean; named: boolean; hold: boolean do
  rule "edge"
    !hold | hit_valid & ring_count = RING_WORDS & !writer_held
  ==>
  var pins: array [group_t] of boolean;
  begin
    pins[0] := hit0;
    pins[1] := hit1;
    edge(pins, named, hold, false);
  end;
end;

-- a renumbering is acted on only while nothing is stored
rule "restart"
  stepped & !name_valid & ring_count = 0 & !hit_valid & !column[0] & !column[1]
    & region_count[0] = 0 & region_count[1] = 0
==>
var pins: array [group_t] of boolean;
begin
  pins[0] := false;
  pins[1] := false;
  edge(pins, false, false, true);
end;

rule "main reset"
begin
  reset_state();
end;

-- progress, as bounds that a stuck D breaks however long the crossing steps
invariant "crossing within the age bound of D"
  age() <= AGE_BOUND;

invariant "crossing within one stamp range of oldest"
  oldest - current() <= STAMPS - 1;

invariant "marker within the age bound of its crossing"
  !name_valid | name - current() <= AGE_BOUND;

-- oldest never passes a hit that is still to be written, and stays within the hold
invariant "oldest never after a waiting hit"
  forall g: group_t do
    (!column[g] | oldest >= 0)
    & forall i: slot_t do
        i >= region_count[g] | oldest >= region[g][i]
      end
  end;

-- A jump at C - D = 510 followed by a step on the room flag registered before
-- the jump puts O, and a hit taken at O, 511 crossings after D. Stamps in the
-- ring still stand for one crossing each up to that distance.
invariant "oldest and every stored hit within one stamp range of D"
  deciding - oldest <= STAMPS - 1
  & (!hit_valid | deciding - hit <= STAMPS - 1)
  & forall i: word_t do
      i >= ring_count | deciding - ring[i] <= STAMPS - 1
    end;

cover "every fifo empty with the jump stopped"
  !any_head() & !hit_valid & age() > JUMP_ROOM;

cover "age bound reached"
  age() = AGE_BOUND;

cover "oldest one crossing past the hold"
  deciding - oldest = HOLD + 1;
