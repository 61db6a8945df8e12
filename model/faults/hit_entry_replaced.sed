# =============================================================================
# hit_entry_replaced.sed  Update replaces the entry the issue stage hit
# =============================================================================
# model:   zone_pipeline
# expect:  buffer entry replaced under a registered hit

s/ & !(hit & hit_entry = e)//
