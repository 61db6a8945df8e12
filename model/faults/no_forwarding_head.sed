# =============================================================================
# no_forwarding_head.sed  No forwarding from a completion update
# =============================================================================
# model:   zone_pipeline
# expect:  zone tail owned by another zone

# record checks removed so that the link behind the finished tag is reached
s/^        if update.valid & update.request.zone = c.request.zone then$/        if update.valid \& update.request.zone = c.request.zone \& update.request.kind != COMPLETION then/
/assert r = reference\[u.zone\] "update stage read a stale zone record";/d
/^invariant "record coherence"/,/^  endforall;/d
