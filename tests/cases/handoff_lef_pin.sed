# ==============================================================================
# handoff_lef_pin.sed  Abstract with one pin misspelt
# ==============================================================================
# The LEF stays well formed, so only the comparison with the netlist's ports
# finds that dout_valid is gone and dout_vaild has come in.
s/^\(  PIN\|  END\) dout_valid$/\1 dout_vaild/
