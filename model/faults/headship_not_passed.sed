# =============================================================================
# headship_not_passed.sed  Completion update does not pass headship
# =============================================================================
# model:   zone_pipeline
# expect:  liveness property "drains" violated
# options: --deadlock-detection off

/^              tags\[next_head\].head := true;$/d
