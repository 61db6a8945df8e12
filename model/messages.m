-- =============================================================================
-- messages.m  Message-level ordering model of append_reorder
-- =============================================================================

const
  ZONES         : 2;
  TAGS          : 3;
  WALKERS       : 2;
  SLOTS         : 2;
  SEQUENCES     : 2;
  SEGMENT_BEATS : 2;
  APPEND_BEATS  : 3;
  RESETS        : 1;

type
  zone_t        : scalarset(ZONES);
  tag_t         : scalarset(TAGS);
  slot_t        : scalarset(SLOTS);
  sequence_t    : 0..SEQUENCES-1;
  beat_offset_t : 0..APPEND_BEATS-1;
  length_t      : 1..APPEND_BEATS;
  offset_t      : 0..APPEND_BEATS;
  segment_t     : 1..SEGMENT_BEATS;
  beat_t        : 0..SEGMENT_BEATS;
  count_t       : 0..TAGS;
  position_t    : 0..TAGS-1;
  reset_t       : 0..RESETS;

  zone_record_t : record
    tail  : tag_t;
    count : count_t;
  end;

  walk_t : enum { WALK_QUEUED, WALK_FETCH, WALK_READY, WALK_DONE, WALK_FAULT };

  -- tag table, walk state and release state of one append
  tag_record_t : record
    busy            : boolean;
    zone            : zone_t;
    length          : length_t;
    walk            : walk_t;
    issued          : offset_t;
    written         : offset_t;
    consumed        : offset_t;
    expected        : offset_t;
    head            : boolean;
    update_pending  : boolean;
    completion_left : boolean;
  end;

  entry_t : record
    zone   : zone_t;
    offset : beat_offset_t;
    length : segment_t;
    slot   : slot_t;
    last   : boolean;
  end;

  owner_t : enum { SLOT_FREE, SLOT_APPEND, SLOT_DRAIN };

  slot_record_t : record
    owner       : owner_t;
    data_tag    : tag_t;
    data_offset : beat_offset_t;
    beats       : segment_t;
    arrived     : beat_t;
    left        : beat_t;
  end;

var
  zone             : array [zone_t] of zone_record_t;
  successor        : array [tag_t] of tag_t;
  tags             : array [tag_t] of tag_record_t;
  entry            : array [tag_t] of array [sequence_t] of entry_t;
  slots            : array [slot_t] of slot_record_t;
  outstanding      : array [slot_t] of beat_t;
  order            : array [position_t] of tag_t;
  order_count      : count_t;
  completion       : array [position_t] of tag_t;
  completion_count : count_t;
  clearing         : boolean;
  resets_done      : reset_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function oldest_in_zone(z: zone_t): tag_t;
begin
  for p: position_t do
    if p < order_count then
      if tags[order[p]].zone = z then
        return order[p];
      endif;
    endif;
  endfor;
  error "no unreleased append in zone";
end;

function zone_has_unreleased(z: zone_t): boolean;
begin
  return exists p: position_t do p < order_count & tags[order[p]].zone = z endexists;
end;

function older(a: tag_t; b: tag_t): boolean;
begin
  for p: position_t do
    if p < order_count then
      if order[p] = a then
        return true;
      endif;
      if order[p] = b then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

procedure order_remove(t: tag_t);
var
  shift: boolean;
begin
  shift := false;
  for p: position_t do
    if p < order_count then
      if order[p] = t then
        shift := true;
      endif;
      if shift then
        if p + 1 < order_count then
          order[p] := order[p + 1];
        else
          undefine order[p];
        endif;
      endif;
    endif;
  endfor;
  assert shift "unreleased append missing from acceptance order";
  order_count := order_count - 1;
end;

procedure tag_free(t: tag_t);
begin
  undefine tags[t];
  tags[t].busy := false;
  undefine successor[t];
end;

-- Free tags and free slots hold nothing, so taking the first one found loses
-- no case under symmetry reduction.
function free_tag(): tag_t;
begin
  for t: tag_t do
    if !tags[t].busy then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if slots[s].owner = SLOT_FREE then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

-- =============================================================================
-- Slot grant policy
-- =============================================================================

function reads_left(t: tag_t): boolean;
begin
  return tags[t].busy
       & (tags[t].walk = WALK_QUEUED | tags[t].walk = WALK_FETCH | tags[t].walk = WALK_READY);
end;

function free_slots(): 0..SLOTS;
var
  free: 0..SLOTS;
begin
  free := 0;
  for s: slot_t do
    if slots[s].owner = SLOT_FREE then
      free := free + 1;
    endif;
  endfor;
  return free;
end;

-- appends that reach headship no later than t and still have reads to issue
function needs_ahead(t: tag_t): count_t;
var
  needs: count_t;
begin
  needs := 0;
  for u: tag_t do
    if u != t & reads_left(u) then
      if tags[u].head | older(u, t) then
        needs := needs + 1;
      endif;
    endif;
  endfor;
  return needs;
end;

function requesting(t: tag_t): boolean;
begin
  return tags[t].busy
       & tags[t].walk = WALK_READY
       & tags[t].written - tags[t].consumed < SEQUENCES;
end;

-- One slot stays free for the oldest unreleased append while it is a head
-- with reads left. A non-head leaves one free slot for every head and every
-- older append that still has reads to issue, because those older appends
-- become heads first and the non-head's slots return only after them.
function policy_allows(t: tag_t): boolean;
var
  free   : 0..SLOTS;
  oldest : tag_t;
begin
  free := free_slots();
  if free = 0 then
    return false;
  endif;

  oldest := order[0];
  if oldest != t & tags[oldest].head & reads_left(oldest) & free < 2 then
    return false;
  endif;

  if !tags[t].head & free - 1 < needs_ahead(t) then
    return false;
  endif;

  return true;
end;

function may_grant(t: tag_t): boolean;
begin
  if !(requesting(t) & policy_allows(t)) then
    return false;
  endif;
  return !exists u: tag_t do
    u != t & older(u, t) & requesting(u) & policy_allows(u)
  endexists;
end;

-- =============================================================================
-- Release readiness
-- =============================================================================

function entry_matches(t: tag_t): boolean;
begin
  alias
    append: tags[t];
    e: entry[t][append.consumed % SEQUENCES]
  do
    return e.zone = append.zone
         & e.offset = append.expected;
  endalias;
end;

function beat_ready(t: tag_t): boolean;
begin
  alias append: tags[t] do
    if !(append.busy & append.head & append.expected < append.length) then
      return false;
    endif;
    if append.consumed < append.written then
      if !entry_matches(t) then
        return false;
      endif;
      alias s: slots[entry[t][append.consumed % SEQUENCES].slot] do
        return s.left < s.arrived;
      endalias;
    endif;
    return append.walk = WALK_FAULT;
  endalias;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "idle"
begin
  for z: zone_t do
    zone[z].count := 0;
    undefine zone[z].tail;
  endfor;

  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine successor[t];
    undefine entry[t];
  endfor;

  for s: slot_t do
    undefine slots[s];
    slots[s].owner := SLOT_FREE;
    outstanding[s] := 0;
  endfor;

  undefine order;
  order_count := 0;
  undefine completion;
  completion_count := 0;
  clearing := false;
  resets_done := 0;
end;

-- =============================================================================
-- Command port and zone pipeline
-- =============================================================================

ruleset z: zone_t; n: length_t do
  rule "accept append"
    !clearing & exists u: tag_t do !tags[u].busy endexists
  ==>
  var
    t: tag_t;
  begin
    t := free_tag();
    alias
      zone_entry: zone[z];
      append: tags[t]
    do
      append.busy            := true;
      append.zone            := z;
      append.length          := n;
      append.walk            := WALK_QUEUED;
      append.issued          := 0;
      append.written         := 0;
      append.consumed        := 0;
      append.expected        := 0;
      append.update_pending  := false;
      append.completion_left := false;

      if zone_entry.count = 0 then
        append.head := true;
      else
        assert tags[zone_entry.tail].busy & tags[zone_entry.tail].zone = z "zone tail owned by another zone";
        successor[zone_entry.tail] := t;
        append.head := false;
      endif;
      zone_entry.tail  := t;
      zone_entry.count := zone_entry.count + 1;

      order[order_count] := t;
      order_count := order_count + 1;
    endalias;
  endrule;
endruleset;

ruleset z: zone_t do
  rule "write pointer configuration"
    !clearing & zone[z].count = 0
  ==>
  begin
    assert !zone_has_unreleased(z) "write pointer moved under an unreleased append";
  endrule;
endruleset;

ruleset t: tag_t do
  rule "completion update"
    tags[t].busy & tags[t].update_pending
  ==>
  var
    next: tag_t;
  begin
    alias
      append: tags[t];
      zone_entry: zone[tags[t].zone]
    do
      assert zone_entry.count > 0 "completion for an empty zone";

      -- headship message
      if zone_entry.count > 1 then
        next := successor[t];
        assert tags[next].busy & tags[next].zone = append.zone "headship passed out of the zone";
        assert !tags[next].head "headship sent to a head";
        assert oldest_in_zone(append.zone) = next "headship skips an older append";
        tags[next].head := true;
      endif;

      zone_entry.count := zone_entry.count - 1;
      if zone_entry.count = 0 then
        undefine zone_entry.tail;
      endif;

      append.update_pending := false;
      if append.completion_left then
        tag_free(t);
      endif;
    endalias;
  endrule;
endruleset;

-- =============================================================================
-- Walkers
-- =============================================================================

function walkers_busy(): count_t;
var
  busy: count_t;
begin
  busy := 0;
  for t: tag_t do
    if tags[t].busy & (tags[t].walk = WALK_FETCH | tags[t].walk = WALK_READY) then
      busy := busy + 1;
    endif;
  endfor;
  return busy;
end;

ruleset t: tag_t do
  rule "walker start"
    tags[t].busy & tags[t].walk = WALK_QUEUED & walkers_busy() < WALKERS
    & !exists u: tag_t do
        u != t & tags[u].busy & tags[u].walk = WALK_QUEUED & older(u, t)
      endexists
  ==>
  begin
    tags[t].walk := WALK_FETCH;
  endrule;
endruleset;

ruleset t: tag_t; n: segment_t do
  rule "segment written"
    tags[t].busy & tags[t].walk = WALK_READY & tags[t].issued + n <= tags[t].length & may_grant(t)
  ==>
  var
    s: slot_t;
  begin
    s := free_slot();
    alias
      append: tags[t];
      e: entry[t][tags[t].written % SEQUENCES];
      slot: slots[s]
    do
      assert outstanding[s] = 0 "slot granted with a read outstanding";
      assert isundefined(e.zone) "reorder entry overwritten before release";

      slot.owner       := SLOT_APPEND;
      slot.data_tag    := t;
      slot.data_offset := append.issued;
      slot.beats       := n;
      slot.arrived     := 0;
      slot.left        := 0;
      outstanding[s]   := n;

      e.zone   := append.zone;
      e.offset := append.issued;
      e.length := n;
      e.slot   := s;
      e.last   := append.issued + n = append.length;

      append.written := append.written + 1;
      append.issued  := append.issued + n;
      if append.issued = append.length then
        append.walk := WALK_DONE;
      else
        append.walk := WALK_FETCH;
      endif;
    endalias;
  endrule;
endruleset;

ruleset t: tag_t do
  rule "descriptor fetched"
    tags[t].busy & tags[t].walk = WALK_FETCH
  ==>
  begin
    tags[t].walk := WALK_READY;
  endrule;
endruleset;

-- SGL error or translation fault; the rest of the range leaves as poison
ruleset t: tag_t do
  rule "walk fault"
    tags[t].busy & tags[t].walk = WALK_FETCH
  ==>
  begin
    tags[t].walk := WALK_FAULT;
  endrule;
endruleset;

-- =============================================================================
-- Read data
-- =============================================================================

ruleset s: slot_t do
  rule "data arrived"
    outstanding[s] > 0
  ==>
  begin
    alias slot: slots[s] do
      assert slot.owner != SLOT_FREE & slot.arrived < slot.beats "data for a slot that expects none";
      outstanding[s] := outstanding[s] - 1;
      slot.arrived   := slot.arrived + 1;
      if slot.owner = SLOT_DRAIN & slot.arrived = slot.beats then
        undefine slot;
        slot.owner := SLOT_FREE;
      endif;
    endalias;
  endrule;
endruleset;

-- =============================================================================
-- Release lanes
-- =============================================================================

procedure append_left(t: tag_t);
begin
  alias append: tags[t] do
    append.head           := false;
    append.update_pending := true;
    append.walk           := WALK_DONE;
    order_remove(t);
    completion[completion_count] := t;
    completion_count := completion_count + 1;
  endalias;
end;

ruleset t: tag_t do
  rule "release beat"
    beat_ready(t)
  ==>
  var
    s: slot_t;
  begin
    alias append: tags[t] do
      assert oldest_in_zone(append.zone) = t "beat released ahead of an older append";

      if append.consumed < append.written then
        s := entry[t][append.consumed % SEQUENCES].slot;
        alias
          e: entry[t][append.consumed % SEQUENCES];
          slot: slots[s]
        do
          assert slot.owner = SLOT_APPEND & slot.data_tag = t & slot.data_offset = e.offset
            "beat belongs to another append or offset";

          slot.left := slot.left + 1;
          if slot.left = slot.beats then
            assert e.last = (append.expected + slot.beats = append.length) "last flag disagrees with length";
            append.expected := append.expected + slot.beats;
            append.consumed := append.consumed + 1;
            undefine e;
            undefine slot;
            slot.owner := SLOT_FREE;
          endif;
        endalias;
      else
        append.expected := append.expected + 1;
      endif;

      if append.expected = append.length then
        append_left(t);
      endif;
    endalias;
  endrule;
endruleset;

rule "completion left"
  completion_count > 0
==>
var
  t: tag_t;
begin
  t := completion[0];
  for p: position_t do
    if p + 1 < completion_count then
      completion[p] := completion[p + 1];
    else
      undefine completion[p];
    endif;
  endfor;
  completion_count := completion_count - 1;

  assert tags[t].busy & tags[t].expected = tags[t].length "completion before the data left";
  tags[t].completion_left := true;
  if !tags[t].update_pending then
    tag_free(t);
  endif;
endrule;

-- =============================================================================
-- Core reset
-- =============================================================================

rule "core reset"
  resets_done < RESETS & !clearing
==>
begin
  for t: tag_t do
    if tags[t].busy then
      tag_free(t);
    endif;
    undefine entry[t];
  endfor;

  -- reads already issued cannot be recalled, so their slots drain
  for s: slot_t do
    if outstanding[s] > 0 then
      slots[s].owner := SLOT_DRAIN;
      undefine slots[s].data_tag;
      undefine slots[s].data_offset;
      undefine slots[s].left;
    else
      undefine slots[s];
      slots[s].owner := SLOT_FREE;
    endif;
  endfor;

  undefine order;
  order_count := 0;
  undefine completion;
  completion_count := 0;
  clearing := true;
  resets_done := resets_done + 1;
endrule;

rule "zone records cleared"
  clearing
==>
begin
  for z: zone_t do
    zone[z].count := 0;
    undefine zone[z].tail;
  endfor;
  clearing := false;
endrule;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "slot ownership"
  forall s: slot_t do
    (slots[s].owner = SLOT_FREE -> outstanding[s] = 0)
    & (slots[s].owner = SLOT_APPEND ->
         tags[slots[s].data_tag].busy
         & exists q: sequence_t do
             !isundefined(entry[slots[s].data_tag][q].slot)
             & entry[slots[s].data_tag][q].slot = s
           endexists)
  endforall;

invariant "entry ownership"
  forall t: tag_t do
    tags[t].busy & tags[t].expected < tags[t].length & tags[t].consumed < tags[t].written
    -> entry_matches(t)
       & slots[entry[t][tags[t].consumed % SEQUENCES].slot].owner = SLOT_APPEND
       & slots[entry[t][tags[t].consumed % SEQUENCES].slot].data_tag = t
  endforall;

invariant "in-flight segments"
  forall t: tag_t do
    tags[t].busy & tags[t].expected < tags[t].length
    -> tags[t].written - tags[t].consumed <= SEQUENCES
  endforall;

invariant "one head per zone"
  forall a: tag_t do
    forall b: tag_t do
      a != b & tags[a].busy & tags[b].busy & tags[a].head & tags[b].head
      -> tags[a].zone != tags[b].zone
    endforall
  endforall;

invariant "head is oldest"
  forall t: tag_t do
    tags[t].busy & tags[t].head -> oldest_in_zone(tags[t].zone) = t
  endforall;

function zone_in_flight(z: zone_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for t: tag_t do
    if tags[t].busy then
      if tags[t].zone = z & (tags[t].update_pending | tags[t].expected < tags[t].length) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "zone count"
  !clearing -> forall z: zone_t do zone[z].count = zone_in_flight(z) endforall;

function quiescent(): boolean;
begin
  return !clearing & completion_count = 0
       & (forall t: tag_t do !tags[t].busy endforall)
       & (forall s: slot_t do slots[s].owner = SLOT_FREE endforall);
end;

liveness "drains"
  resets_done < RESETS | quiescent();

-- =============================================================================
-- Coverage
-- =============================================================================

cover "one append holds every slot"
  exists t: tag_t do
    forall s: slot_t do slots[s].owner = SLOT_APPEND & slots[s].data_tag = t endforall
  endexists;

cover "reorder entry index reused"
  exists t: tag_t do tags[t].busy & tags[t].written = 3 & tags[t].consumed >= 1 endexists;

cover "poisoned beats after a walk fault"
  exists t: tag_t do
    tags[t].busy & tags[t].walk = WALK_FAULT & tags[t].consumed = tags[t].written
    & tags[t].expected > 0 & tags[t].expected < tags[t].length
  endexists;

cover "slot draining after a core reset"
  exists s: slot_t do slots[s].owner = SLOT_DRAIN endexists;

cover "non-head holds a slot"
  exists s: slot_t do slots[s].owner = SLOT_APPEND & !tags[slots[s].data_tag].head endexists;

cover "head waits for a walker"
  exists t: tag_t do tags[t].busy & tags[t].head & tags[t].walk = WALK_QUEUED endexists;

cover "completion left before its update"
  exists t: tag_t do tags[t].busy & tags[t].completion_left & tags[t].update_pending endexists;

cover "three appends in one zone"
  exists z: zone_t do zone[z].count = 3 endexists;

cover "heads of two zones ready on the lane"
  exists a: tag_t do
    exists b: tag_t do
      a != b & beat_ready(a) & beat_ready(b) & tags[a].zone != tags[b].zone
    endexists
  endexists;
