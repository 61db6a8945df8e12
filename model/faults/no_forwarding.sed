# =============================================================================
# no_forwarding.sed  Compare stage without same-cycle forwarding
# =============================================================================
# model:   zone_pipeline
# expect:  update stage read a stale zone record

s/^        if update.valid & update.request.zone = c.request.zone then$/        if false then/
