# ==============================================================================
# scan.tcl  Scan chain settings
# ==============================================================================

set core_chains       15
set trans_chain       15
set scan_flop_pattern SDFH*
# First stage of each synchronizer
set sync_first        {*.meta$_DFF_P_}
