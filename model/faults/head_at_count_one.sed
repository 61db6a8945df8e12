# =============================================================================
# head_at_count_one.sed  Acceptance makes the append head at count one
# =============================================================================
# model:   messages
# expect:  invariant "one releasing append per zone" failed

/rule "accept append"/,/endrule/s/^      if zone_entry.count = 0 then$/      if zone_entry.count <= 1 then/
