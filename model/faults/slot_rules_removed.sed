# =============================================================================
# slot_rules_removed.sed  Non-heads may take the reserve and the last slot
# =============================================================================
# model:   messages
# expect:  deadlock

# share invariant removed so that the deadlock is the failure seen
s/^  return requesting(t) & (reserve_user(t) | others_held() < SLOTS - RESERVE);$/  return requesting(t);/
s/^    return requesting(t) & tags\[t\].head$/    return requesting(t)/
/^invariant "others within their share"/,+1d
