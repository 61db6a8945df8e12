# =============================================================================
# reset_without_drain.sed  Core reset frees slots with reads outstanding
# =============================================================================
# model:   messages
# expect:  invariant "slot ownership" failed

s/^    if outstanding\[s\] > 0 then$/    if false then/
