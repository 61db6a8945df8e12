# =============================================================================
# lane_holds_head_liveness.sed  Lane holding a head, caught by the liveness property
# =============================================================================
# model:   messages
# expect:  liveness property "drains" violated
# options: --deadlock-detection off

s/^    beat_ready(t)$/    beat_ready(t) \& !exists u: tag_t do u != t \& tags[u].busy \& tags[u].head \& tags[u].expected > 0 \& tags[u].expected < tags[u].length endexists/
