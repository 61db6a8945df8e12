# ==============================================================================
# pdn.tcl  Power grid straps and connections
# ==============================================================================

set rail_width   0.018
set rail_pitch   0.54
# M5 straps at 5.4 um: each crossing of a rail with an M5 strap of its net
# carries a V2-V4 stack that blocks M3 and M4 tracks over the row edge
set straps {
    M5  0.12   0.072  5.4
    M6  0.288  0.096  4.32
    M7  0.544  0.128  8.64
    M8  1.6    0.4    17.28
    M9  1.6    0.4    17.28
}
set macro_strap  {M5 0.12 0.072 2.16}
# The core straps stop at the macro grid's halo. At the full row halo a strap
# ends on the last rail with no room for the via's enclosure, so pdngen drops
# that rail's stacks (PDN-0195) and the rail is fed from the row's far end.
set pdn_halo_y   1.8
# The deck wants V6 and V8 cuts further apart than pdngen's default arrays
set cut_pitch    {M6 0.078 M8 0.114}
