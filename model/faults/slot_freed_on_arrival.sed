# =============================================================================
# slot_freed_on_arrival.sed  Slot freed when its data has arrived
# =============================================================================
# model:   messages
# expect:  beat belongs to another append or offset

# ownership invariants removed so that the release check is the one that fires
s/^      slot.arrived   := slot.arrived + 1;$/&\n      if slot.arrived = slot.beats \& slot.owner = SLOT_APPEND then slot.owner := SLOT_FREE; endif;/
/^invariant "slot ownership"/,/^  endforall;/d
/^invariant "entry ownership"/,/^  endforall;/d
/^invariant "held read"/,/^  endforall;/d
