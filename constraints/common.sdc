# ==============================================================================
# common.sdc  Environment, interfaces and crossings shared by both modes
# ==============================================================================
# The mode file creates the clocks and sets the case analysis first.

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# A placement buffer that drove 86 inputs left its far ones over the slew
# limit at FF once routed, so repair splits every net at 32 inputs
set_max_fanout 32 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival core_clk]
set trans_outside [at_mean_arrival trans_clk]

# Each port of an interface takes an input or an output delay by its direction
proc set_interface_delay {outside budget patterns args} {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay  {*}$outside -max $budget {*}$args $port
            set_input_delay  {*}$outside -min 0       {*}$args $port
        } else {
            set_output_delay {*}$outside -max $budget {*}$args $port
            set_output_delay {*}$outside -min 0       {*}$args $port
        }
    }
}

# ------------------------------------------------------------------------------
# core_clk: West
# ------------------------------------------------------------------------------
set_interface_delay $core_outside 530 {cmd_valid cmd_ready cmd_data[*]}
set_interface_delay $core_outside 530 {hreq_valid hreq_ready hreq_data[*]}
set_interface_delay $core_outside 470 {din_valid din_tag[*] din_data[*]}
set_interface_delay $core_outside 590 {cpl_valid cpl_ready cpl_data[*]}

# ------------------------------------------------------------------------------
# core_clk: East
# ------------------------------------------------------------------------------
set_interface_delay $core_outside 470 {dout_valid dout_ready dout_data[*] dout_zone[*] dout_lba[*] dout_beat[*] dout_last dout_poison}

# ------------------------------------------------------------------------------
# trans_clk: South
# ------------------------------------------------------------------------------
set_interface_delay $trans_outside 1000 {xlat_req_valid xlat_req_ready xlat_req_id[*] xlat_req_addr[*]}
set_interface_delay $trans_outside 1000 {xlat_rsp_valid xlat_rsp_ready xlat_rsp_id[*] xlat_rsp_addr[*] xlat_rsp_fault}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets are asynchronous inputs with no input delay. Each reaches only its
# two-flop synchronizer in functional mode and, through the test bypass, the
# synchronous resets of its domain in test mode. Bound them to one functional
# core_clk period in both modes and drop the hold check, which has no meaning
# for an asynchronous pin.
set async_bound 1176
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {core_rst_n trans_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n trans_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between core_clk and trans_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous and meet only at the two Gray-pointer FIFOs of the
# translation bridge. Bound every path between them to one functional core_clk
# period so that FIFO data and pointers arrive within a cycle of the
# synchronizers, and drop the hold check, which has no meaning between
# unrelated clocks.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks trans_clk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks trans_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks trans_clk]
set_false_path -hold -from [get_clocks trans_clk] -to [get_clocks core_clk]
