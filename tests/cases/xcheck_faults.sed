# ==============================================================================
# xcheck_faults.sed  Output registers cut off from reset and logic
# ==============================================================================
# cpl_valid gets an open D input and stays unknown, xlat_rsp_ready is held
# high through reset, and cmd_ready never rises after the zone clear. Each of
# these registers drives its port through one inverter after QN, so the port
# follows D.
/^ SDFH[^ ]* \\cpl_valid\$_SDFF_PP0_ /,/;$/ s/\.D([^)]*)/.D()/
/^ SDFH[^ ]* \\xlat_rsp_ready\$_SDFF_PP0_ /,/;$/ s/\.D([^)]*)/.D(1'b1)/
/^ SDFH[^ ]* \\cmd_ready\$_SDFF_PP0_ /,/;$/ s/\.D([^)]*)/.D(1'b0)/
