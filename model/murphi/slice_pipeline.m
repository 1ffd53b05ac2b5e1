-- =============================================================================
-- slice_pipeline.m : slice lookup-update pipeline, one set, cycle by cycle
-- =============================================================================

const
  FLOWS        : 3;
  SEG_LIMIT    : 3;
  DESC_DEPTH   : 4;
  SCAN_AFTER   : 2;
  RESERVE      : true;
  ONE_WAY_SCAN : true;
  PREVIOUS_WAY : true;

type
  way_t   : 0..1;
  flow_t  : 0..FLOWS-1;
  segs_t  : 1..SEG_LIMIT-1;
  epoch_t : 0..1;
  depth_t : 0..DESC_DEPTH;
  run_t   : 0..SCAN_AFTER;
  descs_t : 0..2;
  kind_t  : enum { SEG, PSH, GAP, NOT_APPENDABLE };
  op_t    : enum { HEADER, SCAN };

  -- one way SRAM word; flow stands for the tag
  entry_t : record
    valid : boolean;
    flow  : flow_t;
    segs  : segs_t;
  end;

  -- the aging SRAM word: victim of a full set and one stamp per way
  aging_t : record
    lru   : way_t;
    stamp : array [way_t] of epoch_t;
  end;

  set_t : record
    way   : array [way_t] of entry_t;
    aging : aging_t;
  end;

  header_t : record
    flow : flow_t;
    kind : kind_t;
  end;

  -- way of the slice's last packet when it opened or appended
  slot_t : record
    valid : boolean;
    way   : way_t;
  end;

  -- C1: an issued lookup or scanner visit
  issue_t : record
    busy : boolean;
    op   : op_t;
    hdr  : header_t;
  end;

  -- C2 and C3: the write-back register and the descriptors of one op.
  -- A moved context also clears its old way, and the bypass carries both.
  -- The extra way, a second scanner flush in one variant, is not forwarded.
  result_t : record
    busy      : boolean;
    way       : way_t;
    entry     : entry_t;
    aging     : aging_t;
    descs     : descs_t;
    moved     : boolean;
    old_way   : way_t;
    extra     : boolean;
    extra_way : way_t;
    header    : boolean;
    used      : boolean;
  end;

var
  parity : 0..1;
  epoch  : epoch_t;
  sram   : set_t;
  truth  : set_t;
  hdr    : header_t;
  waiting: boolean;
  run    : run_t;
  c1     : issue_t;
  c2     : result_t;
  c3     : result_t;
  queued : depth_t;

  -- previous slot register, and the same slot in issue order
  previous       : slot_t;
  truth_previous : slot_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------
procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.flow;
  undefine entry.segs;
end;

procedure clear_issue(var stage : issue_t);
begin
  stage.busy := false;
  undefine stage.op;
  undefine stage.hdr;
end;

procedure clear_result(var stage : result_t);
begin
  stage.busy := false;
  undefine stage.way;
  undefine stage.entry;
  undefine stage.aging;
  undefine stage.descs;
  undefine stage.moved;
  undefine stage.old_way;
  undefine stage.extra;
  undefine stage.extra_way;
  undefine stage.header;
  undefine stage.used;
end;

procedure set_slot(var slot : slot_t; used : boolean; w : way_t);
begin
  slot.valid := used;
  if used then
    slot.way := w;
  else
    undefine slot.way;
  endif;
end;

-- The LRU bit picks among invalid ways too, so it is kept. A stamp means
-- nothing while its way is invalid, and fixing it keeps equal sets equal.
procedure canonical(var set : set_t);
begin
  for w : way_t do
    if !set.way[w].valid then
      set.aging.stamp[w] := 0;
    endif;
  endfor;
end;

procedure use_way(var set : set_t; w : way_t);
begin
  set.aging.lru := 1 - w;
  set.aging.stamp[w] := epoch;
end;

function expired(set : set_t; w : way_t) : boolean;
begin
  if set.way[w].valid then
    return set.aging.stamp[w] != epoch;
  endif;
  return false;
end;

function same_set(a : set_t; b : set_t) : boolean;
begin
  for w : way_t do
    if a.way[w].valid != b.way[w].valid then
      return false;
    endif;
    if a.way[w].valid then
      if a.way[w].flow != b.way[w].flow | a.way[w].segs != b.way[w].segs
         | a.aging.stamp[w] != b.aging.stamp[w] then
        return false;
      endif;
    endif;
  endfor;
  return a.aging.lru = b.aging.lru;
end;

function is_previous(w : way_t) : boolean;
begin
  if PREVIOUS_WAY & previous.valid then
    return previous.way = w;
  endif;
  return false;
end;

-- A context leaves as a descriptor. The flow table as lookups in issue order
-- leave it must still hold it, with the same segments, before this op.
procedure flush(var set : set_t; w : way_t; var descs : descs_t);
begin
  assert truth.way[w].valid "flush of a context that was already flushed";
  assert truth.way[w].flow = set.way[w].flow & truth.way[w].segs = set.way[w].segs
    "flush reports other data than its context's";
  clear_entry(set.way[w]);
  descs := descs + 1;
end;

procedure open_way(var set : set_t; w : way_t; flow : flow_t);
begin
  set.way[w].valid := true;
  set.way[w].flow := flow;
  set.way[w].segs := 1;
  use_way(set, w);
end;

-- -----------------------------------------------------------------------------
-- C1: forwarding merge, then the whole decision on the merged set
-- -----------------------------------------------------------------------------
procedure execute(refresh : boolean);
var
  set      : set_t;
  hit      : boolean;
  target   : way_t;
  descs    : descs_t;
  second   : boolean;
  other    : way_t;
  agree    : boolean;
  free     : array [way_t] of boolean;
  any_free : boolean;
  opens    : boolean;
  held     : boolean;
  used     : boolean;
  moved    : boolean;
  old_way  : way_t;
begin
  -- read data, with the single bypass from the write-back register
  set := sram;
  if c3.busy then
    set.way[c3.way] := c3.entry;
    if c3.moved then
      clear_entry(set.way[c3.old_way]);
    endif;
    set.aging := c3.aging;
  endif;
  agree := same_set(set, truth);
  descs := 0;
  second := false;
  undefine other;
  used := false;
  moved := false;
  undefine old_way;

  if c1.op = HEADER then
    hit := false;
    target := 0;
    for w : way_t do
      if set.way[w].valid then
        if set.way[w].flow = c1.hdr.flow then
          hit := true;
          target := w;
        endif;
      endif;
    endfor;
    if hit then
      assert truth.way[target].valid & truth.way[target].flow = c1.hdr.flow
        "lookup hits a stale way";
    endif;

    -- free ways, taken before this lookup's own flush
    any_free := false;
    for w : way_t do
      free[w] := !set.way[w].valid & !is_previous(w);
      any_free := any_free | free[w];
    endfor;

    switch c1.hdr.kind
    case SEG:
      if hit then
        used := true;
        if set.way[target].segs + 1 = SEG_LIMIT then
          flush(set, target, descs);
        else
          set.way[target].segs := set.way[target].segs + 1;
          set.aging.lru := 1 - target;
          if refresh then
            set.aging.stamp[target] := epoch;
          endif;
        endif;
      endif;
    case PSH:
      if hit then
        used := true;
        flush(set, target, descs);
      else
        descs := 1;
      endif;
    case GAP:
      if hit then
        flush(set, target, descs);
      endif;
    case NOT_APPENDABLE:
      if hit then
        flush(set, target, descs);
      endif;
      descs := descs + 1;
    endswitch;

    -- open: the LRU free way, else the hit way, the invalid way or the victim
    opens := (c1.hdr.kind = SEG & !hit) | c1.hdr.kind = GAP;
    held := false;
    if opens then
      if any_free then
        moved := hit;
        if hit then
          old_way := target;
        endif;
        if free[0] & free[1] then
          target := set.aging.lru;
        elsif free[0] then
          target := 0;
        else
          target := 1;
        endif;
      elsif !hit then
        if !set.way[0].valid then
          target := 0;
        elsif !set.way[1].valid then
          target := 1;
        else
          target := set.aging.lru;
        endif;
      endif;
      held := !any_free & is_previous(target);
    endif;

    cover "a segment that can open is held" held;
    cover "a reopen moves to a free way" moved;

    if held then
      descs := descs + 1;
    elsif opens then
      if set.way[target].valid then
        flush(set, target, descs);
      endif;
      -- Checked against the slot in issue order, so that a register written
      -- too late for the next C1 fails as well.
      if truth_previous.valid then
        assert truth_previous.way != target "an open takes the previous slot";
      endif;
      open_way(set, target, c1.hdr.flow);
      used := true;
    endif;
    set_slot(truth_previous, used, target);

  else
    -- scanner visit: the lowest expired way, or every expired way in the
    -- variant that writes two ways through the one bypass
    target := 0;
    if expired(set, 0) then
      flush(set, 0, descs);
      if !ONE_WAY_SCAN & expired(set, 1) then
        flush(set, 1, descs);
        second := true;
        other := 1;
      endif;
    elsif expired(set, 1) then
      target := 1;
      flush(set, 1, descs);
    endif;
  endif;

  assert agree "merged read differs from the flow table of issue order";
  canonical(set);
  truth := set;

  c2.busy := true;
  c2.way := target;
  c2.entry := set.way[target];
  c2.aging := set.aging;
  c2.descs := descs;
  c2.moved := moved;
  if moved then
    c2.old_way := old_way;
  else
    undefine c2.old_way;
  endif;
  c2.extra := second;
  if second then
    c2.extra_way := other;
  else
    undefine c2.extra_way;
  endif;
  c2.header := c1.op = HEADER;
  c2.used := used;
end;

function refresh_matters() : boolean;
begin
  if parity = 1 & c1.busy then
    if c1.op = HEADER then
      return c1.hdr.kind = SEG;
    endif;
  endif;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate
begin
  parity := 0;
  epoch := 0;
  for w : way_t do
    clear_entry(sram.way[w]);
    sram.aging.stamp[w] := 0;
  endfor;
  sram.aging.lru := 0;
  truth := sram;
  waiting := false;
  undefine hdr;
  run := 0;
  clear_issue(c1);
  clear_result(c2);
  clear_result(c3);
  queued := 0;
  set_slot(previous, false, 0);
  truth_previous := previous;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
-- arrive: a header reaches the pipeline's input; ready: desc_tready;
-- tick: the age epoch advances; refresh: an append renews its way's stamp
-- (idle timer) or leaves it (hold timer)

ruleset arrive : boolean; flow : flow_t; kind : kind_t; ready : boolean;
        tick : boolean; refresh : boolean do
rule "cycle"
  (arrive -> !waiting)
  & (!arrive -> (flow = 0 & kind = SEG))
  & (ready -> queued > 0)
  & (tick -> forall w : way_t do truth.way[w].valid -> truth.aging.stamp[w] = epoch end)
  & (refresh -> refresh_matters())
==>
var
  pushes   : descs_t;
  reserved : 0..2;
begin
  pushes := 0;
  if parity = 1 then
    -- write slot: C1 reads the SRAM before this cycle's write, then C3 writes
    if c1.busy then
      execute(refresh);
    else
      clear_result(c2);
    endif;
    clear_issue(c1);
    if c3.busy then
      sram.way[c3.way] := c3.entry;
      sram.aging := c3.aging;
      if c3.moved then
        clear_entry(sram.way[c3.old_way]);
      endif;
      if c3.extra then
        clear_entry(sram.way[c3.extra_way]);
      endif;
      pushes := c3.descs;
    endif;
    clear_result(c3);
  else
    -- The previous slot is written at the end of C2 and read by the next
    -- lookup's C1 one cycle later, the same timing as the write-back bypass.
    if c2.busy then
      if c2.header then
        set_slot(previous, c2.used, c2.way);
      endif;
      undefine c2.header;
      undefine c2.used;
    endif;

    -- read slot: issue against the free entries, less the reservation of
    -- the op now in C2, whose descriptors are not counted yet
    reserved := 0;
    if RESERVE & c2.busy then
      reserved := 2;
    endif;
    c3 := c2;
    clear_result(c2);
    if DESC_DEPTH - queued - reserved >= 2 then
      c1.busy := true;
      if waiting & run < SCAN_AFTER then
        c1.op := HEADER;
        c1.hdr := hdr;
        waiting := false;
        undefine hdr;
        run := run + 1;
      else
        c1.op := SCAN;
        undefine c1.hdr;
        run := 0;
      endif;
    endif;
  endif;

  -- descriptor queue
  assert queued + pushes <= DESC_DEPTH "descriptor queue overflow";
  queued := queued + pushes;
  if ready then
    queued := queued - 1;
  endif;

  -- inputs for the next cycle
  if arrive then
    waiting := true;
    hdr.flow := flow;
    hdr.kind := kind;
  endif;
  if tick then
    epoch := 1 - epoch;
  endif;
  parity := 1 - parity;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "a flow holds one way at most"
  truth.way[0].valid & truth.way[1].valid -> truth.way[0].flow != truth.way[1].flow;

function bypass_hit() : boolean;
begin
  if parity = 1 & c1.busy & c3.busy then
    if c1.op = HEADER & c3.entry.valid then
      return c1.hdr.flow = c3.entry.flow;
    endif;
  endif;
  return false;
end;

cover "an op in C1 takes the write-back register"
  parity = 1 & c1.busy & c3.busy;

cover "a header in C1 hits the way that C3 writes"
  bypass_hit();

cover "two expired ways in one set"
  truth.way[0].valid & truth.way[1].valid
  & truth.aging.stamp[0] != epoch & truth.aging.stamp[1] != epoch;

cover "the descriptor queue is full"
  queued = DESC_DEPTH;

liveness "a waiting header is issued"
  !waiting;

liveness "the descriptor queue drains"
  queued = 0;
