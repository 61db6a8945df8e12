# =============================================================================
# slot_rule_heads_only.sed  Non-head slot grants counting heads only
# =============================================================================
# model:   messages
# expect:  deadlock

s/^      if tags\[u\].head | older(u, t) then$/      if tags[u].head then/
