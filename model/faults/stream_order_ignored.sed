# =============================================================================
# stream_order_ignored.sed  A stream reads ahead of older streams of its zone
# =============================================================================
# model:   messages
# expect:  beat released ahead of an older append

/^    & streams\[tags\[t\]\.zone\]\.tag\[0\] = t$/d
