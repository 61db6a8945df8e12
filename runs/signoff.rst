.. =============================================================================
.. signoff.rst  Sign-off command runs
.. =============================================================================

=====================================================
Sign-off Runs
=====================================================

1. Checks on the clock-tree database
====================================

While the design was routed, the sign-off command ran its netlist checks on
the clock-tree database of cts-02, through a copy of the configuration whose
files.odb named build/append_reorder/6_cts.odb (probe-cts). These are not
sign-off figures, since the final netlist adds route repair and filler
cells, but they settled the configuration entries that the full run needs.

.. table:: Checks on the clock-tree database

   ========== ======== ========= ==========================================================
   Check      Result   Time      Note
   ========== ======== ========= ==========================================================
   structure  FAIL     48 s      27 constant outputs not listed (first run)
   crossings  FAIL     121 s     840 crossings with no entry (first run)
   structure  PASS     43 s      after the [[allow]] entries: 27 constant outputs listed
   crossings  PASS     104 s     after the [[crossing]] entries; shift mode not searched
   equiv      PASS     153 s     compared with scan_en = 0 and test_mode = 0
   gatesim    PASS     693 s     24 of 24 items, synthesized and clock-tree netlists
   rtl        PASS     1,439 s   6 of 6 items
   size       PASS     31 s      synth_cells = 96,883
   ========== ======== ========= ==========================================================

The constant outputs are the low five address bits and bits 83:64 of the
host read request, tag bit 6 (hreq_data[94]) and xlat_req_id[4], which the
walker index never sets at WALKERS = 10. Each is listed with its reason.

The project's own scripts ran on the same clock-tree netlist (6_cts.v,
125,481 cells): scan-sim shifted all 16 chains (1,719 to 1,727 flops on
core_clk, 380 on trans_clk) and passed from both random starts; xcheck
passed in Icarus, with cmd_ready rising at core_clk edge 259 after reset
and xlat_rsp_ready at trans_clk edge 3 (2,202 samples, 34 s of simulation).
check_cells passed on 6_cts.v (SLVT 3.0%) and on the netlist of route-04's
grt stage (131,579 cells, SLVT 3.0%).

2. Full run
===========

The full run on the routed design has not been made yet: the detailed
route of route-04 was still in its first iteration when this record was
written.
