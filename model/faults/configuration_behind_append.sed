# =============================================================================
# configuration_behind_append.sed  Write pointer write passes an append in the pipeline
# =============================================================================
# model:   zone_pipeline
# expect:  write pointer moved under an unreleased append

s/ & !zone_in_pipeline(port.request.zone) then$/ then/
