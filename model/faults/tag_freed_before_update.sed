# =============================================================================
# tag_freed_before_update.sed  Tag freed before its completion update
# =============================================================================
# model:   messages
# expect:  zone tail owned by another zone

# the zone count invariant is removed and the count widened so that the reuse
# of the tag is reached
s/^  if !tags\[t\].update_pending then$/  if true then/
/^invariant "zone count"/,+1d
s/^  count_t       : 0..TAGS;$/  count_t       : 0..TAGS+1;/
