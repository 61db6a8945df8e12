# =============================================================================
# head_kept_over_accept.sed  Head bit cleared only by the done pulse
# =============================================================================
# model:   zone_pipeline
# expect:  invariant "one releasing append per zone" failed

/^    tags\[t\]\.phase := TAG_FREE;$/a\
    tags[t].head := false;
s/^            undefine tags\[u\.tag\];$/            undefine tags[u.tag].zone; undefine tags[u.tag].length; undefine tags[u.tag].lba; undefine tags[u.tag].arrived; undefine tags[u.tag].released;/
/^              tags\[u\.tag\]\.head := false;$/d
