# ==============================================================================
# func.sdc  Functional mode constraints of append_reorder
# ==============================================================================
set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period  1176
set trans_period 2000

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
# The implementation flow sets ::test_pins_free to time shift paths and the
# reset bypass together with the functional ones, so that placement and timing
# repair see them. Sign-off reads this file without it.
set test_pins_free [expr {[info exists ::test_pins_free] && $::test_pins_free}]

if {!$test_pins_free} {
    # Functional mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: synchronizers drive the resets
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Test (North)
# ------------------------------------------------------------------------------
# Chains 0 to 14 shift on core_clk and chain 15 on trans_clk, so each scan
# port is timed against its own chain's clock, here with the command
# interface's budget
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_interface_delay $core_outside 530 $core_scan_ports
set_interface_delay $trans_outside 530 {scan_in[15] scan_out[15]}

# The implementation flow times the enables as data too
if {$test_pins_free} {
    set_interface_delay $core_outside 530 {scan_en test_mode}
    set_interface_delay $trans_outside 530 {scan_en test_mode} -add_delay
}
