# =============================================================================
# entry_indexed_by_offset.sed  Reorder entry indexed by beat offset
# =============================================================================
# model:   messages
# expect:  reorder entry overwritten before release

s/^      e: entry\[t\]\[entry_index(tags\[t\].written)\];$/      e: entry[t][entry_index(tags[t].issued)];/
s/^      if entry_half(append.written) = 0 then$/      if entry_half(append.issued) = 0 then/
