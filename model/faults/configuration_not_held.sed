# =============================================================================
# configuration_not_held.sed  Write pointer write not held for a busy zone
# =============================================================================
# model:   messages
# expect:  write pointer moved under an unreleased append

s/^    !clearing & zone\[z\].count = 0$/    !clearing/
