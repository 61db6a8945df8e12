# ==============================================================================
# place.tcl  Placement and repair settings
# ==============================================================================

# 0.60 filled the logic band's densest squares to 66% after the grt stage,
# 0.50 to 57% (dens-02), and the router's second pass then left a fifth
# fewer markers in a fifth less time (dens-03)
set place_density          0.50
set setup_margin_ps        0
set detail_displacement_um {100 100}
# Buffer at every port but the clocks, and at the scan ports of the scan stage
set port_buffer_cell       BUFx4_ASAP7_75t_R
# Cell families whose pins the detailed router reaches on M2 only with
# difficulty (make marker-cells on route-08), padded by one site each side
set pad_families           {OA211 OA22 OAI22 AOI22}
set pad_sites              1
