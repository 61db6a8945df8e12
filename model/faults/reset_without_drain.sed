# =============================================================================
# reset_without_drain.sed  Core reset frees slots with reads outstanding
# =============================================================================
# model:   messages
# expect:  invariant "slot ownership" failed

s/^        slots\[s\].owner   := SLOT_DRAIN;$/        slots[s].owner   := SLOT_FREE;/
