-- =============================================================================
-- zone_pipeline.m  Cycle model of the zone pipeline and release lanes
-- =============================================================================

const
  ZONES        : 3;
  ENTRIES      : 2;
  TAGS         : 2;
  APPEND_BEATS : 1;
  LBA_SPAN     : 2;
  RESETS       : 1;

type
  zone_t     : scalarset(ZONES);
  entry_t    : 0..ENTRIES-1;
  tag_t      : 0..TAGS-1;
  lba_t      : 0..LBA_SPAN-1;
  length_t   : 1..APPEND_BEATS;
  beat_t     : 0..APPEND_BEATS;
  count_t    : 0..TAGS;
  position_t : 0..TAGS-1;
  reset_t    : 0..RESETS;

  zone_record_t : record
    wp    : lba_t;
    tail  : tag_t;
    count : count_t;
  end;

  kind_t : enum { APPEND, COMPLETION, CONFIGURATION };

  request_t : record
    kind   : kind_t;
    zone   : zone_t;
    tag    : tag_t;
    length : length_t;
  end;

  buffer_entry_t : record
    valid  : boolean;
    dirty  : boolean;
    zone   : zone_t;
    value  : zone_record_t;
  end;

  -- compare stage input, registered by the issue stage
  compare_stage_t : record
    valid       : boolean;
    request     : request_t;
    hit         : boolean;
    hit_entry   : entry_t;
    memory_data : zone_record_t;
  end;

  update_stage_t : record
    valid   : boolean;
    request : request_t;
    value   : zone_record_t;
  end;

  port_t : record
    valid   : boolean;
    request : request_t;
  end;

  phase_t : enum { TAG_FREE, TAG_PIPELINE, TAG_ACTIVE, TAG_DONE };

  tag_record_t : record
    phase    : phase_t;
    zone     : zone_t;
    length   : length_t;
    lba      : lba_t;
    head     : boolean;
    arrived  : beat_t;
    released : beat_t;
  end;

var
  memory      : array [zone_t] of zone_record_t;
  buffer      : array [entry_t] of buffer_entry_t;
  successor   : array [tag_t] of tag_t;
  zone_active : array [zone_t] of boolean;
  compare     : compare_stage_t;
  update      : update_stage_t;
  port        : port_t;
  fifo        : array [position_t] of tag_t;
  fifo_count  : count_t;
  tags        : array [tag_t] of tag_record_t;
  pass_tag    : tag_t;
  clearing    : boolean;
  resets_done : reset_t;

  -- reference state, updated atomically in update order
  reference   : array [zone_t] of zone_record_t;
  order       : array [position_t] of tag_t;
  order_count : count_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function empty_record(): zone_record_t;
var
  r: zone_record_t;
begin
  r.wp    := 0;
  r.count := 0;
  undefine r.tail;
  return r;
end;

function apply_update(q: request_t; r: zone_record_t): zone_record_t;
var
  next: zone_record_t;
begin
  next := r;
  switch q.kind
    case APPEND:
      next.wp    := (r.wp + q.length) % LBA_SPAN;
      next.tail  := q.tag;
      next.count := r.count + 1;
    case COMPLETION:
      next.count := r.count - 1;
      if next.count = 0 then
        undefine next.tail;
      endif;
    case CONFIGURATION:
      next := empty_record();
  endswitch;
  return next;
end;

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

function youngest_in_zone(z: zone_t): tag_t;
var
  found: tag_t;
begin
  undefine found;
  for p: position_t do
    if p < order_count then
      if tags[order[p]].zone = z then
        found := order[p];
      endif;
    endif;
  endfor;
  return found;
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

function buffer_hit(z: zone_t): boolean;
begin
  return exists e: entry_t do buffer[e].valid & buffer[e].zone = z endexists;
end;

function buffer_index(z: zone_t): entry_t;
begin
  for e: entry_t do
    if buffer[e].valid & buffer[e].zone = z then
      return e;
    endif;
  endfor;
  error "zone not in the write-back buffer";
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do tags[t].phase = TAG_FREE endexists;
end;

function lowest_free_tag(): tag_t;
begin
  for t: tag_t do
    if tags[t].phase = TAG_FREE then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

function zone_in_pipeline(z: zone_t): boolean;
begin
  return (compare.valid & compare.request.kind = APPEND & compare.request.zone = z)
       | (update.valid & update.request.kind = APPEND & update.request.zone = z);
end;

function head_ready(t: tag_t): boolean;
begin
  return tags[t].phase = TAG_ACTIVE & tags[t].head & tags[t].released < tags[t].arrived;
end;

-- the lane sends a beat whenever one of its heads has one
function lane_pick_allowed(pick: tag_t): boolean;
begin
  if head_ready(pick) then
    return true;
  endif;
  return pick = 0 & !exists t: tag_t do head_ready(t) endexists;
end;

-- =============================================================================
-- Start state
-- =============================================================================

procedure clear_block();
begin
  for t: tag_t do
    undefine tags[t];
    tags[t].phase := TAG_FREE;
    undefine successor[t];
  endfor;
  for z: zone_t do
    zone_active[z] := false;
  endfor;
  undefine compare;
  compare.valid := false;
  undefine update;
  update.valid := false;
  undefine port;
  port.valid := false;
  undefine fifo;
  fifo_count := 0;
  undefine pass_tag;
  undefine order;
  order_count := 0;
end;

startstate "idle"
begin
  clear_block();
  for e: entry_t do
    undefine buffer[e];
    buffer[e].valid := false;
  endfor;
  for z: zone_t do
    memory[z]    := empty_record();
    reference[z] := empty_record();
  endfor;
  clearing    := false;
  resets_done := 0;
end;

-- =============================================================================
-- Environment
-- =============================================================================

ruleset z: zone_t; n: length_t do
  rule "append presented"
    !port.valid
  ==>
  begin
    port.valid          := true;
    port.request.kind   := APPEND;
    port.request.zone   := z;
    port.request.length := n;
  endrule;
endruleset;

ruleset z: zone_t do
  rule "configuration presented"
    !port.valid
  ==>
  begin
    port.valid        := true;
    port.request.kind := CONFIGURATION;
    port.request.zone := z;
  endrule;
endruleset;

ruleset t: tag_t do
  rule "data arrived"
    tags[t].phase != TAG_FREE & tags[t].phase != TAG_DONE & tags[t].arrived < tags[t].length
  ==>
  begin
    tags[t].arrived := tags[t].arrived + 1;
  endrule;
endruleset;

rule "core reset"
  resets_done < RESETS & !clearing
==>
begin
  clear_block();

  -- write-back buffer invalidated
  for e: entry_t do
    undefine buffer[e];
    buffer[e].valid := false;
  endfor;

  clearing    := true;
  resets_done := resets_done + 1;
endrule;

-- =============================================================================
-- Clock
-- =============================================================================

-- record memory cleared after a core reset while commands wait
rule "zone records cleared"
  clearing
==>
begin
  for z: zone_t do
    memory[z]    := empty_record();
    reference[z] := empty_record();
  endfor;
  clearing := false;
endrule;

ruleset pick: tag_t do
  rule "cycle"
    !clearing & lane_pick_allowed(pick)
  ==>
  var
    take        : boolean;
    from_fifo   : boolean;
    q           : request_t;
    hit         : boolean;
    hit_entry   : entry_t;
    next_record : zone_record_t;
    target      : entry_t;
    write_back  : boolean;
    port_busy   : boolean;
    previous    : tag_t;
    next_head   : tag_t;
    handed      : tag_t;
    early_head  : tag_t;
    new_compare : compare_stage_t;
    new_update  : update_stage_t;
  begin
    -- headship hand-over registered in the last cycle
    -- The successor is read before this cycle's update stage writes it, as
    -- the release engine reads its link register.
    undefine handed;
    undefine early_head;
    if !isundefined(pass_tag) then
      handed := pass_tag;
      if !isundefined(successor[handed]) then
        early_head := successor[handed];
      endif;
    endif;
    undefine pass_tag;

    -- issue stage candidate, completions first
    take := false;
    from_fifo := false;
    undefine q;
    if fifo_count > 0 then
      take      := true;
      from_fifo := true;
      q.kind    := COMPLETION;
      q.tag     := fifo[0];
      q.zone    := tags[fifo[0]].zone;
    elsif port.valid then
      if port.request.kind = APPEND then
        if free_tag_exists() then
          take  := true;
          q     := port.request;
          q.tag := lowest_free_tag();
        endif;
      elsif !zone_active[port.request.zone] & !zone_in_pipeline(port.request.zone) then
        take := true;
        q    := port.request;
      endif;
    endif;

    hit := false;
    undefine hit_entry;
    if take then
      if buffer_hit(q.zone) then
        hit       := true;
        hit_entry := buffer_index(q.zone);
      endif;
    endif;

    -- update stage
    write_back := false;
    undefine next_record;
    undefine target;
    if update.valid then
      alias
        u: update.request;
        r: update.value
      do
        assert r = reference[u.zone] "update stage read a stale zone record";
        next_record := apply_update(u, r);

        switch u.kind
          case APPEND:
            if zone_has_unreleased(u.zone) then
              previous := youngest_in_zone(u.zone);
              assert r.wp = (tags[previous].lba + tags[previous].length) % LBA_SPAN
                "LBA overlap or gap within the zone";
            endif;
            tags[u.tag].phase := TAG_ACTIVE;
            tags[u.tag].lba   := r.wp;
            order[order_count] := u.tag;
            order_count := order_count + 1;
            if r.count = 0 then
              tags[u.tag].head := true;
            else
              assert tags[r.tail].phase != TAG_FREE & tags[r.tail].zone = u.zone
                "zone tail owned by another zone";
              successor[r.tail] := u.tag;
              tags[u.tag].head := false;
            endif;

          case COMPLETION:
            -- second headship pass
            -- A successor that has already left is head again until its own
            -- update frees its tag.
            if r.count > 1 then
              next_head := successor[u.tag];
              assert (tags[next_head].phase = TAG_ACTIVE | tags[next_head].phase = TAG_DONE)
                   & tags[next_head].zone = u.zone
                "headship sent to an append that does not expect it";
              if tags[next_head].phase = TAG_ACTIVE & !tags[next_head].head then
                assert oldest_in_zone(u.zone) = next_head "headship skips an older append";
              endif;
              tags[next_head].head := true;
            endif;
            undefine tags[u.tag];
            tags[u.tag].phase := TAG_FREE;
            undefine successor[u.tag];

          case CONFIGURATION:
            assert r.count = 0 & !zone_has_unreleased(u.zone)
              "write pointer moved under an unreleased append";
        endswitch;

        reference[u.zone]   := apply_update(u, reference[u.zone]);
        zone_active[u.zone] := next_record.count > 0;

        -- buffer entry for the update, never the one the issue stage has just hit
        if buffer_hit(u.zone) then
          target := buffer_index(u.zone);
        else
          for e: entry_t do
            if isundefined(target) & !buffer[e].valid then
              target := e;
            endif;
          endfor;
          for e: entry_t do
            if isundefined(target) & !buffer[e].dirty & !(hit & hit_entry = e) then
              target := e;
            endif;
          endfor;
          for e: entry_t do
            if isundefined(target) & !(hit & hit_entry = e) then
              target := e;
            endif;
          endfor;
          write_back := buffer[target].valid & buffer[target].dirty;
        endif;
      endalias;
    endif;

    -- compare stage: same-cycle update first, then the registered hit, then memory
    undefine new_update;
    new_update.valid := false;
    if compare.valid then
      alias c: compare do
        new_update.valid   := true;
        new_update.request := c.request;
        if update.valid & update.request.zone = c.request.zone then
          new_update.value := next_record;
        elsif c.hit then
          assert buffer[c.hit_entry].valid & buffer[c.hit_entry].zone = c.request.zone
            "buffer entry replaced under a registered hit";
          new_update.value := buffer[c.hit_entry].value;
        else
          new_update.value := c.memory_data;
        endif;
      endalias;
    endif;

    -- a replaced dirty entry takes the memory port; a request that needs a read waits
    if write_back & take & !hit then
      take := false;
    endif;

    -- issue stage
    undefine new_compare;
    new_compare.valid := false;
    port_busy := write_back;
    if take then
      new_compare.valid   := true;
      new_compare.request := q;
      new_compare.hit     := hit;
      if hit then
        new_compare.hit_entry := hit_entry;
      else
        new_compare.memory_data := memory[q.zone];
        port_busy := true;
      endif;
      if update.valid then
        if update.request.zone = q.zone then
          new_compare.hit       := true;
          new_compare.hit_entry := target;
          undefine new_compare.memory_data;
        endif;
      endif;

      if from_fifo then
        for p: position_t do
          if p + 1 < fifo_count then
            fifo[p] := fifo[p + 1];
          else
            undefine fifo[p];
          endif;
        endfor;
        fifo_count := fifo_count - 1;
      else
        if q.kind = APPEND then
          assert tags[q.tag].phase = TAG_FREE "tag allocated twice";
          tags[q.tag].phase    := TAG_PIPELINE;
          tags[q.tag].zone     := q.zone;
          tags[q.tag].length   := q.length;
          tags[q.tag].arrived  := 0;
          tags[q.tag].released := 0;
        endif;
        undefine port;
        port.valid := false;
      endif;
    endif;

    -- record memory port: eviction, else drain of one dirty entry
    if write_back then
      memory[buffer[target].zone] := buffer[target].value;
    elsif !port_busy then
      for e: entry_t do
        if !port_busy & buffer[e].valid & buffer[e].dirty then
          memory[buffer[e].zone] := buffer[e].value;
          buffer[e].dirty := false;
          port_busy := true;
        endif;
      endfor;
    endif;

    if update.valid then
      buffer[target].valid  := true;
      buffer[target].dirty  := true;
      buffer[target].zone   := update.request.zone;
      buffer[target].value := next_record;
    endif;

    -- release lane
    if head_ready(pick) then
      alias a: tags[pick] do
        assert oldest_in_zone(a.zone) = pick "beat released ahead of an older append";
        a.released := a.released + 1;
        if a.released = a.length then
          a.head  := false;
          a.phase := TAG_DONE;
          order_remove(pick);
          fifo[fifo_count] := pick;
          fifo_count := fifo_count + 1;
          pass_tag := pick;
        endif;
      endalias;
    endif;

    -- headship hand-over
    if !isundefined(early_head) then
      assert tags[early_head].phase = TAG_ACTIVE & tags[early_head].zone = tags[handed].zone
           & !tags[early_head].head
        "headship sent to an append that does not expect it";
      assert oldest_in_zone(tags[early_head].zone) = early_head "headship skips an older append";
      tags[early_head].head := true;
    endif;

    compare := new_compare;
    update  := new_update;
  endrule;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one buffer entry per zone"
  forall a: entry_t do
    forall b: entry_t do
      a != b & buffer[a].valid & buffer[b].valid -> buffer[a].zone != buffer[b].zone
    endforall
  endforall;

invariant "record coherence"
  !clearing ->
  forall z: zone_t do
    (buffer_hit(z) -> buffer[buffer_index(z)].value = reference[z])
    & (!buffer_hit(z) -> memory[z] = reference[z])
  endforall;

-- An append leaves in the cycle its segment is handed over, so the active
-- appends are those with segments left.
invariant "one releasing append per zone"
  forall a: tag_t do
    forall b: tag_t do
      a != b & tags[a].phase = TAG_ACTIVE & tags[b].phase = TAG_ACTIVE
      & tags[a].head & tags[b].head -> tags[a].zone != tags[b].zone
    endforall
  endforall;

invariant "releasing append is oldest"
  forall t: tag_t do
    tags[t].phase = TAG_ACTIVE & tags[t].head -> oldest_in_zone(tags[t].zone) = t
  endforall;

function quiescent(): boolean;
begin
  return !clearing & !port.valid & !compare.valid & !update.valid & fifo_count = 0
       & forall t: tag_t do tags[t].phase = TAG_FREE endforall;
end;

liveness "drains"
  resets_done < RESETS | quiescent();

-- =============================================================================
-- Coverage
-- =============================================================================

cover "append compares while a completion of its unbuffered zone updates"
  compare.valid & update.valid
  & compare.request.kind = APPEND & update.request.kind = COMPLETION
  & compare.request.zone = update.request.zone
  & !compare.hit & !buffer_hit(update.request.zone);

cover "back-to-back appends to an unbuffered zone"
  compare.valid & update.valid
  & compare.request.kind = APPEND & update.request.kind = APPEND
  & compare.request.zone = update.request.zone
  & !compare.hit & !buffer_hit(update.request.zone);

cover "every buffer entry dirty"
  forall e: entry_t do buffer[e].valid & buffer[e].dirty endforall;

cover "configuration held behind an append in the pipeline"
  port.valid & port.request.kind = CONFIGURATION
  & !zone_active[port.request.zone] & zone_in_pipeline(port.request.zone);

cover "completion passes headship"
  update.valid & update.request.kind = COMPLETION & update.value.count > 1;

cover "heads of two zones ready on the lane"
  head_ready(0) & head_ready(1) & tags[0].zone != tags[1].zone;

cover "headship handed over at the last segment"
  !isundefined(pass_tag) & !isundefined(successor[pass_tag]);

cover "completion update finds its successor head"
  update.valid & update.request.kind = COMPLETION & !isundefined(successor[update.request.tag])
  & tags[successor[update.request.tag]].phase = TAG_ACTIVE & tags[successor[update.request.tag]].head;

cover "completion update makes its successor head"
  update.valid & update.request.kind = COMPLETION & !isundefined(successor[update.request.tag])
  & tags[successor[update.request.tag]].phase = TAG_ACTIVE & !tags[successor[update.request.tag]].head;

cover "completion update reaches a successor that has left"
  update.valid & update.request.kind = COMPLETION & !isundefined(successor[update.request.tag])
  & tags[successor[update.request.tag]].phase = TAG_DONE;
