# ==============================================================================
# handoff_sdc_reference.sed  Port budgets against registers of another netlist
# ==============================================================================
# Every reference pin gets an instance path that this netlist does not have, as
# when constraints written on one layout are read with the netlist of another.
s/-reference_pin \[get_pins {/-reference_pin [get_pins {u_previous./g
