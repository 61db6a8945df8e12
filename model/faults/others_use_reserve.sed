# =============================================================================
# others_use_reserve.sed  Appends neither head nor next use the reserve
# =============================================================================
# model:   messages
# expect:  invariant "others within their share" failed

s/^  return requesting(t) & (reserve_user(t) | others_held() < SLOTS - RESERVE);$/  return requesting(t);/
