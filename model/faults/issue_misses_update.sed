# =============================================================================
# issue_misses_update.sed  Issue stage ignores the zone being updated
# =============================================================================
# model:   zone_pipeline
# expect:  update stage read a stale zone record

s/^        if update.request.zone = q.zone then$/        if false then/
