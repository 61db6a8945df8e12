# ==============================================================================
# shift.sdc  Scan shift mode constraints of append_reorder
# ==============================================================================
set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period  10000
set trans_period 10000

create_clock -name core_clk  -period $core_period  [get_ports core_clk]
create_clock -name trans_clk -period $trans_period [get_ports trans_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks trans_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk trans_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Test (North)
# ------------------------------------------------------------------------------
# Chains 0 to 14 shift on core_clk and chain 15 on trans_clk, so each scan
# port is timed against its own chain's clock
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_interface_delay $core_outside 2000 $core_scan_ports
set_interface_delay $trans_outside 2000 {scan_in[15] scan_out[15]}
