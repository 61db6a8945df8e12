# =============================================================================
# headship_passed_at_offer.sed  Headship passes when the last segment is offered
# =============================================================================
# model:   messages
# expect:  invariant "one releasing append per zone" failed

/^-- The streams of a zone read in grant order\.$/i\
ruleset t: tag_t do\
  rule "headship passed at the offer"\
    beat_ready(t) & !isundefined(engine_successor[t])\
    & (tags[t].taken < tags[t].written -> entry[t][entry_index(tags[t].taken)][entry_half(tags[t].taken)].last)\
    & !tags[engine_successor[t]].head\
  ==>\
  begin\
    tags[engine_successor[t]].head := true;\
  endrule;\
endruleset;\

