# =============================================================================
# buffer_kept_over_reset.sed  Core reset leaves the write-back buffer valid
# =============================================================================
# model:   zone_pipeline
# expect:  invariant "record coherence" failed

/^  -- write-back buffer invalidated$/,/^  endfor;$/d
