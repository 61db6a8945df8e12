# =============================================================================
# odd_read_without_copy.sed  Odd read fills the even half with its own read
# =============================================================================
# model:   messages
# expect:  invariant "entry ownership" failed

s/^          e\[0\].offset := append.copy.offset;$/          e[0].offset := read.offset;/
