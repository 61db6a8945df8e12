# ==============================================================================
# bad_constraints.sdc  Functional constraints with two deliberate faults
# ==============================================================================
source constraints/func.sdc

# A port that the design does not have
set_input_delay 100 -clock core_clk [get_ports cmd_parity]

# The command interface left without its budget, so the registers that take
# it are unconstrained
unset_input_delay -clock core_clk [get_ports {cmd_valid cmd_data[*]}]
