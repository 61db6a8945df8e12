# =============================================================================
# entry_indexed_by_offset.sed  Reorder entry indexed by beat offset
# =============================================================================
# model:   messages
# expect:  reorder entry overwritten before release

s/^      e: entry\[t\]\[tags\[t\].written % SEQUENCES\];$/      e: entry[t][tags[t].issued % SEQUENCES];/
