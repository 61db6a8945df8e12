-- =============================================================================
-- messages.m  Message-level ordering model of append_reorder
-- =============================================================================

const
  ZONES         : 2;
  TAGS          : 3;
  WALKERS       : 2;
  SLOTS         : 3;
  RESERVE       : 2;
  READS         : 2;
  ENTRIES       : READS / 2;
  SEGMENT_BEATS : 2;
  APPEND_BEATS  : 3;

type
  zone_t        : scalarset(ZONES);
  tag_t         : scalarset(TAGS);
  slot_t        : scalarset(SLOTS);
  index_t       : 0..ENTRIES-1;
  half_t        : 0..1;
  beat_offset_t : 0..APPEND_BEATS-1;
  length_t      : 1..APPEND_BEATS;
  offset_t      : 0..APPEND_BEATS;
  segment_t     : 1..SEGMENT_BEATS;
  beat_t        : 0..SEGMENT_BEATS;
  count_t       : 0..TAGS;
  position_t    : 0..TAGS-1;

  zone_record_t : record
    tail  : tag_t;
    count : count_t;
  end;

  -- open output streams of one zone, in grant order
  stream_queue_t : record
    tag   : array [position_t] of tag_t;
    count : count_t;
  end;

  walk_t : enum { WALK_QUEUED, WALK_FETCH, WALK_READY, WALK_DONE, WALK_FAULT };

  -- one read in a half of a reorder entry
  read_record_t : record
    zone   : zone_t;
    offset : beat_offset_t;
    length : segment_t;
    slot   : slot_t;
    last   : boolean;
  end;

  -- last even read, kept by the walker for the odd read's rewrite
  copy_t : record
    offset : beat_offset_t;
    length : segment_t;
    slot   : slot_t;
  end;

  -- tag table, walk state and release state of one append
  -- The expected offset moves when a segment enters an output stream, and
  -- the left count when a beat leaves on data out.
  tag_record_t : record
    busy            : boolean;
    zone            : zone_t;
    length          : length_t;
    walk            : walk_t;
    issued          : offset_t;
    written         : offset_t;
    taken           : offset_t;
    expected        : offset_t;
    left            : offset_t;
    held            : slot_t;
    copy            : copy_t;
    head            : boolean;
    update_pending  : boolean;
    completion_left : boolean;
  end;

  entry_t : array [half_t] of read_record_t;

  owner_t : enum { SLOT_FREE, SLOT_APPEND, SLOT_DRAIN };

  slot_record_t : record
    owner       : owner_t;
    data_tag    : tag_t;
    data_offset : beat_offset_t;
    beats       : segment_t;
    arrived     : beat_t;
    left        : beat_t;
    reserve     : boolean;
  end;

var
  zone             : array [zone_t] of zone_record_t;
  successor        : array [tag_t] of tag_t;
  engine_successor : array [tag_t] of tag_t;
  streams          : array [zone_t] of stream_queue_t;
  tags             : array [tag_t] of tag_record_t;
  entry            : array [tag_t] of array [index_t] of entry_t;
  slots            : array [slot_t] of slot_record_t;
  outstanding      : array [slot_t] of beat_t;
  order            : array [position_t] of tag_t;
  order_count      : count_t;
  completion       : array [position_t] of tag_t;
  completion_count : count_t;
  clearing         : boolean;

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

-- some segment of the append has not entered an output stream
function segments_left(t: tag_t): boolean;
begin
  return tags[t].busy & tags[t].expected < tags[t].length;
end;

function oldest_with_segments(z: zone_t): tag_t;
begin
  for p: position_t do
    if p < order_count then
      if tags[order[p]].zone = z & segments_left(order[p]) then
        return order[p];
      endif;
    endif;
  endfor;
  error "no append of the zone has segments left";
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
  undefine engine_successor[t];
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
-- Reorder entries
-- =============================================================================

-- Reads 2n and 2n + 1 of an append share entry n modulo ENTRIES.
function entry_index(number: offset_t): index_t;
begin
  return (number / 2) % ENTRIES;
end;

function entry_half(number: offset_t): half_t;
begin
  return number % 2;
end;

function read_matches(t: tag_t; number: offset_t): boolean;
begin
  alias
    append: tags[t];
    e: entry[t][entry_index(number)][entry_half(number)]
  do
    return e.zone = append.zone
         & e.offset = append.expected;
  endalias;
end;

-- =============================================================================
-- Slot grant policy
-- =============================================================================

function walking(t: tag_t): boolean;
begin
  return tags[t].busy & (tags[t].walk = WALK_FETCH | tags[t].walk = WALK_READY);
end;

-- no older append of the zone is still walking
function next_in_zone(t: tag_t): boolean;
begin
  return !exists u: tag_t do
    u != t & walking(u) & tags[u].zone = tags[t].zone & older(u, t)
  endexists;
end;

function reserve_user(t: tag_t): boolean;
begin
  return tags[t].head | next_in_zone(t);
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

function others_held(): 0..SLOTS;
var
  held: 0..SLOTS;
begin
  held := 0;
  for s: slot_t do
    if slots[s].owner = SLOT_APPEND & !slots[s].reserve then
      held := held + 1;
    endif;
  endfor;
  return held;
end;

-- An even read rewrites both halves of its entry, so it waits until the odd
-- read that used the entry READS reads before has been taken.
function read_room(t: tag_t): boolean;
begin
  alias append: tags[t] do
    if entry_half(append.written) = 0 then
      return append.written - append.taken < READS - 1;
    else
      return append.written - append.taken < READS;
    endif;
  endalias;
end;

function requesting(t: tag_t): boolean;
begin
  return tags[t].busy & tags[t].walk = WALK_READY & read_room(t);
end;

function main_eligible(t: tag_t): boolean;
begin
  return requesting(t) & (reserve_user(t) | others_held() < SLOTS - RESERVE);
end;

-- Other data reads need two free slots. The last one goes to the oldest
-- requesting walker, and only while its append is head.
function may_grant(t: tag_t): boolean;
var
  free: 0..SLOTS;
begin
  free := free_slots();
  if free >= 2 then
    return main_eligible(t)
         & !exists u: tag_t do u != t & older(u, t) & main_eligible(u) endexists;
  elsif free = 1 then
    return requesting(t) & tags[t].head
         & !exists u: tag_t do u != t & older(u, t) & requesting(u) endexists;
  endif;
  return false;
end;

-- =============================================================================
-- Release readiness
-- =============================================================================

-- A head offers its next read once the read's first beat has arrived. After
-- a walk fault it offers the rest of its range as one poison segment.
function beat_ready(t: tag_t): boolean;
begin
  alias append: tags[t] do
    if !(append.busy & append.head & append.expected < append.length) then
      return false;
    endif;
    if append.taken < append.written then
      if !read_matches(t, append.taken) then
        return false;
      endif;
      return slots[entry[t][entry_index(append.taken)][entry_half(append.taken)].slot].arrived > 0;
    endif;
    return append.walk = WALK_FAULT;
  endalias;
end;

function stream_open(t: tag_t): boolean;
begin
  return tags[t].busy & tags[t].left < tags[t].expected;
end;

-- every remaining beat of the stream is in staging
function stream_ending(t: tag_t): boolean;
begin
  if isundefined(tags[t].held) then
    return true;
  endif;
  return slots[tags[t].held].arrived = slots[tags[t].held].beats;
end;

-- An append has at most one segment in the streams. A segment may queue
-- behind the open streams of its zone only while they are all ending.
function zone_open(t: tag_t): boolean;
begin
  alias queue: streams[tags[t].zone] do
    return !stream_open(t)
         & forall p: position_t do p < queue.count -> stream_ending(queue.tag[p]) endforall;
  endalias;
end;

-- =============================================================================
-- Start state
-- =============================================================================

-- A core reset frees every tag and clears every table, and the only state
-- it leaves behind is the set of slots still owed read data. The checker
-- therefore starts just after a core reset with any number of such slots.
-- With none, the block reaches its idle state one step later, and from there
-- every state that a run without a reset reaches.
ruleset owed: 0..SLOTS do
  startstate "after a core reset"
  var
    draining: 0..SLOTS;
  begin
    for z: zone_t do
      zone[z].count := 0;
      undefine zone[z].tail;
    endfor;

    for t: tag_t do
      undefine tags[t];
      tags[t].busy := false;
      undefine successor[t];
      undefine engine_successor[t];
      undefine entry[t];
    endfor;

    for z: zone_t do
      undefine streams[z];
      streams[z].count := 0;
    endfor;

    -- reads already issued cannot be recalled, so their slots drain
    -- The beats still owed to a draining slot arrive as one event, because
    -- only the end of the drain is seen by the rest of the block.
    draining := 0;
    for s: slot_t do
      undefine slots[s];
      if draining < owed then
        slots[s].owner   := SLOT_DRAIN;
        slots[s].beats   := 1;
        slots[s].arrived := 0;
        outstanding[s]   := 1;
        draining := draining + 1;
      else
        slots[s].owner := SLOT_FREE;
        outstanding[s] := 0;
      endif;
    endfor;

    undefine order;
    order_count := 0;
    undefine completion;
    completion_count := 0;
    clearing := true;
  end;
endruleset;

-- =============================================================================
-- Command port and zone pipeline
-- =============================================================================

-- Appends are 1 or APPEND_BEATS beats long to keep the run inside its time
-- limit. Every read pattern of a 2-beat append except a single 2-beat read
-- also occurs in a 3-beat append.
ruleset z: zone_t; long: boolean do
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
      append.length          := (long ? APPEND_BEATS : 1);
      append.walk            := WALK_QUEUED;
      append.issued          := 0;
      append.written         := 0;
      append.taken           := 0;
      append.expected        := 0;
      append.left            := 0;
      append.update_pending  := false;
      append.completion_left := false;

      if zone_entry.count = 0 then
        append.head := true;
      else
        assert tags[zone_entry.tail].busy & tags[zone_entry.tail].zone = z "zone tail owned by another zone";
        successor[zone_entry.tail] := t;
        append.head := false;

        -- The release engine links the tail to this append at the accept
        -- pulse. A link that comes after the tail's last segment has entered
        -- a stream is never read, so it is not kept, and a pulse that comes
        -- late looks the same as an acceptance after that segment.
        if segments_left(zone_entry.tail) then
          engine_successor[zone_entry.tail] := t;
        endif;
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

-- Updates of one zone pass the zone pipeline in the order their appends
-- finished.
ruleset t: tag_t do
  rule "completion update"
    tags[t].busy & tags[t].update_pending
    & !exists u: tag_t do
        tags[u].busy & tags[u].update_pending & !isundefined(successor[u]) & successor[u] = t
      endexists
  ==>
  var
    next: tag_t;
  begin
    alias
      append: tags[t];
      zone_entry: zone[tags[t].zone]
    do
      assert zone_entry.count > 0 "completion for an empty zone";

      -- second headship pass
      -- A successor that finished before this update gets its head bit set
      -- again. Nothing reads the bit before the tag is freed, and the next
      -- acceptance of the tag writes it.
      if zone_entry.count > 1 then
        next := successor[t];
        assert tags[next].busy & tags[next].zone = append.zone "headship passed out of the zone";
        if !tags[next].head & tags[next].left < tags[next].length then
          assert tags[next].expected = 0 "headship sent to an append that does not expect it";
          assert oldest_with_segments(append.zone) = next "headship skips an older append";
        endif;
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
  rule "read written"
    tags[t].busy & tags[t].walk = WALK_READY & tags[t].issued + n <= tags[t].length & may_grant(t)
  ==>
  var
    s    : slot_t;
    read : read_record_t;
  begin
    s := free_slot();
    alias
      append: tags[t];
      e: entry[t][entry_index(tags[t].written)];
      slot: slots[s]
    do
      assert outstanding[s] = 0 "slot granted with a read outstanding";

      slot.owner       := SLOT_APPEND;
      slot.data_tag    := t;
      slot.data_offset := append.issued;
      slot.beats       := n;
      slot.arrived     := 0;
      slot.left        := 0;
      slot.reserve     := reserve_user(t);
      outstanding[s]   := n;

      read.zone   := append.zone;
      read.offset := append.issued;
      read.length := n;
      read.slot   := s;
      read.last   := append.issued + n = append.length;

      -- whole-entry write
      -- The copy that an even read leaves in the second half is never read,
      -- so it is kept undefined. A half whose read was taken is undefined too,
      -- and the odd read's rewrite leaves it so.
      if entry_half(append.written) = 0 then
        assert isundefined(e[0].zone) & isundefined(e[1].zone) "reorder entry overwritten before release";
        e[0] := read;
        append.copy.offset := read.offset;
        append.copy.length := read.length;
        append.copy.slot   := read.slot;
      else
        if !isundefined(e[0].zone) then
          assert e[0].zone = append.zone
               & e[0].offset = append.copy.offset
               & e[0].length = append.copy.length
               & e[0].slot = append.copy.slot
               & !e[0].last
            "reorder entry overwritten before release";
          e[0].offset := append.copy.offset;
          e[0].length := append.copy.length;
          e[0].slot   := append.copy.slot;
          e[0].last   := false;
        endif;
        assert isundefined(e[1].zone) "reorder entry overwritten before release";
        e[1] := read;
        undefine append.copy;
      endif;

      append.written := append.written + 1;
      append.issued  := append.issued + n;
      if append.issued = append.length then
        append.walk := WALK_DONE;
        undefine append.copy;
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
    undefine tags[t].copy;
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

-- Only the completion and the update of a finished append are still to come,
-- so its counters are set to those of a finished 1-beat append. This merges
-- states that differ only in the counters, which nothing reads any more.
procedure append_left(t: tag_t);
begin
  alias append: tags[t] do
    append.length         := 1;
    append.expected       := 1;
    append.left           := 1;
    undefine append.issued;
    undefine append.written;
    undefine append.taken;
    append.head           := false;
    append.update_pending := true;
    append.walk           := WALK_DONE;
    order_remove(t);
    completion[completion_count] := t;
    completion_count := completion_count + 1;
  endalias;
end;

procedure stream_close(z: zone_t);
begin
  alias queue: streams[z] do
    for p: position_t do
      if p + 1 < queue.count then
        queue.tag[p] := queue.tag[p + 1];
      else
        undefine queue.tag[p];
      endif;
    endfor;
    queue.count := queue.count - 1;
  endalias;
end;

ruleset t: tag_t do
  rule "segment handed over"
    beat_ready(t)
    & zone_open(t)
  ==>
  var
    next: tag_t;
  begin
    alias
      append: tags[t];
      queue: streams[tags[t].zone]
    do
      -- take the next read
      -- The walker copy of an even read is dropped once the read is taken,
      -- because the odd read's rewrite then goes to a half that is not read.
      if append.taken < append.written then
        alias e: entry[t][entry_index(append.taken)][entry_half(append.taken)] do
          assert e.last = (append.expected + e.length = append.length) "last flag disagrees with length";
          append.held := e.slot;
          if entry_half(append.taken) = 0 then
            undefine append.copy;
          endif;
          append.taken    := append.taken + 1;
          append.expected := append.expected + e.length;
          undefine e;
        endalias;
      else
        append.expected := append.length;
      endif;

      queue.tag[queue.count] := t;
      queue.count := queue.count + 1;

      -- headship hand-over
      -- The head bit of this append stays set until its done pulse.
      if append.expected = append.length & !isundefined(engine_successor[t]) then
        next := engine_successor[t];
        assert tags[next].busy & tags[next].zone = append.zone "headship passed out of the zone";
        assert !tags[next].head "headship sent to a head";
        tags[next].head := true;
      endif;
    endalias;
  endrule;
endruleset;

-- The streams of a zone read in grant order.
ruleset t: tag_t do
  rule "beat left"
    stream_open(t)
    & streams[tags[t].zone].tag[0] = t
    & (isundefined(tags[t].held) | slots[tags[t].held].left < slots[tags[t].held].arrived)
  ==>
  begin
    alias append: tags[t] do
      assert oldest_in_zone(append.zone) = t "beat released ahead of an older append";

      if !isundefined(append.held) then
        alias slot: slots[append.held] do
          assert slot.owner = SLOT_APPEND & slot.data_tag = t & slot.data_offset + slot.left = append.left
            "beat belongs to another append or offset";

          slot.left := slot.left + 1;
          if slot.left = slot.beats then
            undefine slot;
            slot.owner := SLOT_FREE;
            undefine append.held;
          endif;
        endalias;
      endif;

      append.left := append.left + 1;
      if append.left = append.expected then
        stream_close(append.zone);
      endif;
      if append.left = append.length then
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

  assert tags[t].busy & tags[t].left = tags[t].length "completion before the data left";
  tags[t].completion_left := true;
  if !tags[t].update_pending then
    tag_free(t);
  endif;
endrule;

-- =============================================================================
-- Core reset
-- =============================================================================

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
         & ((!isundefined(tags[slots[s].data_tag].held) & tags[slots[s].data_tag].held = s)
            | exists i: index_t do
                exists h: half_t do
                  !isundefined(entry[slots[s].data_tag][i][h].slot)
                  & entry[slots[s].data_tag][i][h].slot = s
                endexists
              endexists))
  endforall;

invariant "entry ownership"
  forall t: tag_t do
    tags[t].busy & tags[t].expected < tags[t].length & tags[t].taken < tags[t].written
    -> read_matches(t, tags[t].taken)
       & slots[entry[t][entry_index(tags[t].taken)][entry_half(tags[t].taken)].slot].owner = SLOT_APPEND
       & slots[entry[t][entry_index(tags[t].taken)][entry_half(tags[t].taken)].slot].data_tag = t
  endforall;

invariant "held read"
  forall t: tag_t do
    tags[t].busy & !isundefined(tags[t].held)
    -> slots[tags[t].held].owner = SLOT_APPEND
       & slots[tags[t].held].data_tag = t
       & slots[tags[t].held].data_offset + slots[tags[t].held].left = tags[t].left
       & slots[tags[t].held].data_offset + slots[tags[t].held].beats = tags[t].expected
  endforall;

invariant "in-flight reads"
  forall t: tag_t do
    tags[t].busy & tags[t].expected < tags[t].length
    -> tags[t].written - tags[t].taken <= READS
  endforall;

-- Grants are counted by the state of the append at the grant. An append
-- never stops being next, so the count also bounds the slots of the appends
-- that are neither head nor next now.
function others_now(): 0..SLOTS;
var
  held: 0..SLOTS;
begin
  held := 0;
  for s: slot_t do
    if slots[s].owner = SLOT_APPEND then
      if !reserve_user(slots[s].data_tag) then
        held := held + 1;
      endif;
    endif;
  endfor;
  return held;
end;

invariant "others within their share"
  others_now() <= SLOTS - RESERVE;

-- A head keeps its bit until its done pulse, after its successor may have
-- become head, so only heads with segments left are counted.
invariant "one releasing append per zone"
  forall a: tag_t do
    forall b: tag_t do
      a != b & segments_left(a) & segments_left(b) & tags[a].head & tags[b].head
      -> tags[a].zone != tags[b].zone
    endforall
  endforall;

invariant "releasing append is oldest"
  forall t: tag_t do
    segments_left(t) & tags[t].head -> oldest_with_segments(tags[t].zone) = t
  endforall;

invariant "streams in acceptance order"
  forall z: zone_t do
    forall p: position_t do
      p + 1 < streams[z].count -> older(streams[z].tag[p], streams[z].tag[p + 1])
    endforall
  endforall;

function zone_in_flight(z: zone_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for t: tag_t do
    if tags[t].busy then
      if tags[t].zone = z & (tags[t].update_pending | tags[t].left < tags[t].length) then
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
  quiescent();

-- =============================================================================
-- Coverage
-- =============================================================================

cover "every slot held"
  forall s: slot_t do slots[s].owner = SLOT_APPEND endforall;

cover "read limit binds with a slot free"
  exists t: tag_t do
    tags[t].busy & tags[t].walk = WALK_READY & !read_room(t) & free_slots() > 0
  endexists;

cover "even and odd read of one entry untaken"
  exists t: tag_t do
    exists i: index_t do
      !isundefined(entry[t][i][0].zone) & !isundefined(entry[t][i][1].zone)
    endexists
  endexists;

cover "reorder entry index reused"
  exists t: tag_t do segments_left(t) & tags[t].written = 3 & tags[t].taken >= 1 endexists;

cover "poisoned beats after a walk fault"
  exists t: tag_t do
    stream_open(t) & tags[t].walk = WALK_FAULT & isundefined(tags[t].held) & tags[t].left > 0
  endexists;

cover "slot draining after a core reset"
  exists s: slot_t do slots[s].owner = SLOT_DRAIN endexists;

cover "next append holds a slot"
  exists s: slot_t do
    slots[s].owner = SLOT_APPEND & !tags[slots[s].data_tag].head & next_in_zone(slots[s].data_tag)
  endexists;

cover "other append holds a slot"
  exists s: slot_t do
    slots[s].owner = SLOT_APPEND & !reserve_user(slots[s].data_tag)
  endexists;

cover "next append takes a slot past the share of others"
  exists a: tag_t do
    exists b: tag_t do
      a != b & tags[a].busy & tags[b].busy
      & !tags[a].head & next_in_zone(a) & !reserve_user(b)
      & (exists s: slot_t do slots[s].owner = SLOT_APPEND & slots[s].data_tag = a endexists)
      & (exists s: slot_t do slots[s].owner = SLOT_APPEND & slots[s].data_tag = b endexists)
    endexists
  endexists;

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

cover "two heads in one zone"
  exists a: tag_t do
    exists b: tag_t do
      a != b & tags[a].busy & tags[b].busy & tags[a].head & tags[b].head
      & tags[a].zone = tags[b].zone
    endexists
  endexists;

cover "segment queued behind a stream of its zone"
  exists z: zone_t do streams[z].count > 1 endexists;

cover "successor waits for the completion update"
  exists a: tag_t do
    tags[a].busy & !isundefined(successor[a]) & tags[a].expected = tags[a].length
    & !tags[successor[a]].head
  endexists;

cover "successor done before the completion update"
  exists a: tag_t do
    tags[a].busy & tags[a].update_pending & !isundefined(successor[a])
    & tags[successor[a]].left = tags[successor[a]].length
  endexists;
