# =============================================================================
# dirty_entry_dropped.sed  Dirty buffer entry replaced without write-back
# =============================================================================
# model:   zone_pipeline
# expect:  invariant "record coherence" failed

s/^          write_back := buffer\[target\].valid & buffer\[target\].dirty;$/          write_back := false;/
