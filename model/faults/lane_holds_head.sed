# =============================================================================
# lane_holds_head.sed  Lane stays with a head until its append has left
# =============================================================================
# model:   messages
# expect:  deadlock

s/^    beat_ready(t)$/    beat_ready(t) \& !exists u: tag_t do u != t \& tags[u].busy \& tags[u].head \& tags[u].expected > 0 \& tags[u].expected < tags[u].length endexists/
