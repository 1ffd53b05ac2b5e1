-- =============================================================================
-- flow_context.m : flow slots as the DMA engine sees them
-- =============================================================================

const
  SLOTS          : 2;
  ITEMS          : 6;
  MAX_UNITS      : 3;
  GENERATIONS    : 4;
  OWN_FLUSH_WAIT : true;

type
  slot_t    : 0..SLOTS-1;
  gen_t     : 0..GENERATIONS-1;
  units_t   : 0..MAX_UNITS;
  size_t    : 1..2;
  index_t   : 0..ITEMS-1;
  count_t   : 0..ITEMS;
  item_kind : enum { OPEN_PACKET, APPEND_PACKET, SINGLE_PACKET,
                     FLUSH_DESC, SINGLE_DESC };

  -- a packet or descriptor made by a lookup and not yet accepted
  item_t : record
    kind      : item_kind;
    slot      : slot_t;
    gen       : gen_t;
    units     : units_t;
    own_flush : boolean;
  end;

  -- the slice's flow table entry, and the DMA engine's buffer
  context_t : record
    open  : boolean;
    gen   : gen_t;
    units : units_t;
  end;

var
  made    : array [index_t] of item_t;
  count   : count_t;
  table   : array [slot_t] of context_t;
  buffer  : array [slot_t] of context_t;
  singles : count_t;

-- -----------------------------------------------------------------------------
-- Made order
-- -----------------------------------------------------------------------------
function is_packet(kind : item_kind) : boolean;
begin
  return kind = OPEN_PACKET | kind = APPEND_PACKET | kind = SINGLE_PACKET;
end;

procedure push(kind : item_kind; slot : slot_t; gen : gen_t; units : units_t;
               own_flush : boolean);
begin
  assert count < ITEMS "made order overflow";
  made[count].kind := kind;
  made[count].own_flush := own_flush;
  if kind = SINGLE_PACKET | kind = SINGLE_DESC then
    undefine made[count].slot;
    undefine made[count].gen;
    undefine made[count].units;
  else
    made[count].slot := slot;
    made[count].gen := gen;
    made[count].units := units;
  endif;
  count := count + 1;
end;

procedure remove(position : index_t);
begin
  for i : index_t do
    if i >= position & i < count - 1 then
      made[i] := made[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine made[count];
end;

function first_packet() : count_t;
begin
  for i : index_t do
    if i < count then
      if is_packet(made[i].kind) then
        return i;
      endif;
    endif;
  endfor;
  return ITEMS;
end;

function first_desc() : count_t;
begin
  for i : index_t do
    if i < count then
      if !is_packet(made[i].kind) then
        return i;
      endif;
    endif;
  endfor;
  return ITEMS;
end;

-- Rule 2: an open packet waits for every flush of its own slot made before
-- it. The variant lets it pass the flush that its own lookup made just
-- before it.
function open_may_go(position : index_t) : boolean;
begin
  for i : index_t do
    if i < position then
      if made[i].kind = FLUSH_DESC then
        if made[i].slot = made[position].slot then
          if OWN_FLUSH_WAIT | !(made[position].own_flush & i = position - 1) then
            return false;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- Rule 1: a descriptor waits for the packets that it covers
function desc_may_go(position : index_t) : boolean;
begin
  for i : index_t do
    if i < position then
      if made[position].kind = SINGLE_DESC then
        if made[i].kind = SINGLE_PACKET then
          return false;
        endif;
      elsif made[i].kind = OPEN_PACKET | made[i].kind = APPEND_PACKET then
        if made[i].slot = made[position].slot & made[i].gen = made[position].gen then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate
begin
  count := 0;
  singles := 0;
  undefine made;
  for s : slot_t do
    table[s].open := false;
    table[s].gen := 0;
    undefine table[s].units;
    buffer[s].open := false;
    buffer[s].gen := 0;
    undefine buffer[s].units;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Lookups of one slice, by outcome for one slot
-- -----------------------------------------------------------------------------
ruleset s : slot_t; size : size_t do

  rule "open in a free way"
    !table[s].open & count + 1 <= ITEMS
  ==>
  begin
    table[s].open := true;
    table[s].gen := (table[s].gen + 1) % GENERATIONS;
    table[s].units := size;
    push(OPEN_PACKET, s, table[s].gen, size, false);
  end;

  rule "append"
    table[s].open & count + 1 <= ITEMS & table[s].units + size <= MAX_UNITS
  ==>
  begin
    table[s].units := table[s].units + size;
    push(APPEND_PACKET, s, table[s].gen, size, false);
  end;

  -- PSH, or the byte or segment limit reached
  rule "append and close"
    table[s].open & count + 2 <= ITEMS & table[s].units + size <= MAX_UNITS
  ==>
  begin
    table[s].units := table[s].units + size;
    push(APPEND_PACKET, s, table[s].gen, size, false);
    push(FLUSH_DESC, s, table[s].gen, table[s].units, false);
    table[s].open := false;
    undefine table[s].units;
  end;

  -- eviction, or mismatch or bytes with no other way free: the old
  -- context's flush, then the new context opens at once in the same slot
  rule "flush and reopen"
    table[s].open & count + 2 <= ITEMS
  ==>
  begin
    push(FLUSH_DESC, s, table[s].gen, table[s].units, false);
    table[s].gen := (table[s].gen + 1) % GENERATIONS;
    table[s].units := size;
    push(OPEN_PACKET, s, table[s].gen, size, true);
  end;

endruleset;

ruleset s : slot_t do

  -- a segment that is not appendable hits the context
  rule "flush and leave single"
    table[s].open & count + 3 <= ITEMS
  ==>
  begin
    push(FLUSH_DESC, s, table[s].gen, table[s].units, false);
    push(SINGLE_PACKET, s, 0, 0, false);
    push(SINGLE_DESC, s, 0, 0, false);
    table[s].open := false;
    undefine table[s].units;
  end;

  -- timer scanner or flush-all
  rule "flush alone"
    table[s].open & count + 1 <= ITEMS
  ==>
  begin
    push(FLUSH_DESC, s, table[s].gen, table[s].units, false);
    table[s].open := false;
    undefine table[s].units;
  end;

endruleset;

rule "single"
  count + 2 <= ITEMS
==>
begin
  push(SINGLE_PACKET, 0, 0, 0, false);
  push(SINGLE_DESC, 0, 0, 0, false);
end;

-- -----------------------------------------------------------------------------
-- Merge and DMA engine: tx_ and desc_ accept independently
-- -----------------------------------------------------------------------------
rule "tx_ accepts a packet"
  first_packet() < ITEMS & (made[first_packet()].kind != OPEN_PACKET
                            | open_may_go(first_packet()))
==>
var
  position : index_t;
  item     : item_t;
begin
  position := first_packet();
  item := made[position];
  switch item.kind
  case OPEN_PACKET:
    if buffer[item.slot].open then
      error "new context's data reaches a slot before the old context's descriptor";
    endif;
    if item.gen != (buffer[item.slot].gen + 1) % GENERATIONS then
      error "a context of the slot was lost";
    endif;
    buffer[item.slot].open := true;
    buffer[item.slot].gen := item.gen;
    buffer[item.slot].units := item.units;
  case APPEND_PACKET:
    if !buffer[item.slot].open | buffer[item.slot].gen != item.gen then
      error "append reaches a slot that does not hold its context";
    endif;
    buffer[item.slot].units := buffer[item.slot].units + item.units;
  case SINGLE_PACKET:
    singles := singles + 1;
  endswitch;
  remove(position);
end;

rule "desc_ accepts a descriptor"
  first_desc() < ITEMS & desc_may_go(first_desc())
==>
var
  position : index_t;
  item     : item_t;
begin
  position := first_desc();
  item := made[position];
  if item.kind = SINGLE_DESC then
    if singles = 0 then
      error "single descriptor before its packet";
    endif;
    singles := singles - 1;
  else
    if !buffer[item.slot].open then
      error "flush descriptor for a slot that holds no context";
    endif;
    if buffer[item.slot].gen != item.gen then
      error "flush descriptor of another context";
    endif;
    if buffer[item.slot].units != item.units then
      error "flush descriptor reports other bytes than its context's";
    endif;
    buffer[item.slot].open := false;
    undefine buffer[item.slot].units;
  endif;

  -- the open packet after its own flush no longer waits for it
  if position + 1 < count then
    made[position + 1].own_flush := false;
  endif;
  remove(position);
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
function open_waits_for_own_flush() : boolean;
begin
  if first_packet() < ITEMS then
    if made[first_packet()].kind = OPEN_PACKET then
      return made[first_packet()].own_flush;
    endif;
  endif;
  return false;
end;

-- an open packet that may go while a descriptor made before it waits
function open_passes_desc() : boolean;
begin
  if first_packet() < ITEMS then
    if made[first_packet()].kind = OPEN_PACKET then
      return first_desc() < first_packet() & open_may_go(first_packet());
    endif;
  endif;
  return false;
end;

cover "an open packet waits for the flush of its own lookup"
  open_waits_for_own_flush();

cover "an open packet passes a descriptor made before it"
  open_passes_desc();

cover "a flush waits for an append of its context"
  first_desc() < ITEMS & !desc_may_go(first_desc());

cover "three contexts of one slot are in flight"
  exists i : index_t do exists j : index_t do
    i < count & j < count & made[i].kind = OPEN_PACKET & made[j].kind = OPEN_PACKET
    & i != j & made[i].slot = made[j].slot end end;

liveness "everything made is accepted"
  count = 0;
