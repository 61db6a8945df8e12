# =============================================================================
# even_read_without_margin.sed  Even read issued with READS reads untaken
# =============================================================================
# model:   messages
# expect:  reorder entry overwritten before release

s/^      return append.written - append.taken < READS - 1;$/      return append.written - append.taken < READS;/
