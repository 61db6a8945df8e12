# =============================================================================
# no_forwarding_lba.sed  Missing forwarding seen as an LBA overlap
# =============================================================================
# model:   zone_pipeline
# expect:  LBA overlap or gap within the zone

# record checks removed so that the LBA check is the one that fires
s/^        if update.valid & update.request.zone = c.request.zone then$/        if false then/
/assert r = reference\[u.zone\] "update stage read a stale zone record";/d
/^invariant "record coherence"/,/^  endforall;/d
