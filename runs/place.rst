.. =============================================================================
.. place.rst  Synthesis and placement runs of the trial netlist
.. =============================================================================

=====================================================
Synthesis and Placement Runs
=====================================================

1. Cell count and WALKERS
=========================

The first synthesis of the full RTL on the restricted libraries (synth-01,
WALKERS = 16) gave 102,545 cells, 27,024 of them flip-flops, and 34,204 um2
with the macros (14,920 um2 of standard cells). By flip-flop name, 11,824
flops are the per-tag release state in the four release lanes and 4,597 the
walker contexts. At WALKERS = 10 (synth-02) the count was 96,911 cells. No
setting from 10 to 24 comes near the 50,000-cell estimate, so WALKERS was
set to 10, the nearest, and nothing was cut or added to change the count.

2. Placement
============

The floorplan follows the plan: a core 1.3 times taller than wide sized
for 52% starting utilization from the synthesized area, macro rows on the
north and south edges with mirrored pairs sharing 12 um pin channels, and
the logic band between. Placement is timing driven, with repair_design and
repair_timing at SS and FF.

.. table:: Placement runs

   ======== ======= ============ ============== ============== ============== ===========
   Run      WALKERS SS WNS (ps)  SS TNS (ns)    FF WNS (ps)    Area (um2)     Utilization
   ======== ======= ============ ============== ============== ============== ===========
   place-01 16      -44.8        -11.03         +141.4         37,203         56%
   place-02 10      -18.4        -0.025         +192.7         36,378         56%
   place-03 10      -18.4        -0.025         +192.7         36,378         56%
   ======== ======= ============ ============== ============== ============== ===========

All three runs are within the trial target of -0.059 ns (5% of the
period). place-03 was made from a clean clone of commit 93248ee, as
continuous integration builds it, and repeated place-02 exactly, because
the synthesized netlist was the same. The layout picture is from it.
place-02's worst path, from the placer's report:

.. code-block:: text

   Startpoint: u_zone.entry_dirty[1]$_SDFF_PP0_
   Endpoint: u_zone.u_wp_ram.u_macro
     84.64   84.64 v u_zone.entry_dirty[1]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
   ...
     92.21  983.99 v _120758_/Y (OA211x2_ASAP7_75t_R)
     76.16 1060.15 ^ _120759_/Y (NOR2x1_ASAP7_75t_R)
      7.97 1109.43 ^ u_zone.u_wp_ram.u_macro/wd_in[23] (fakeram_256x64)
   -50.00 1091.00   library setup time
           -18.43   slack (VIOLATED)

The path starts at the dirty bits of the zone pipeline's write-back buffer,
runs through the count of clean entries (the XOR chain), which decides
whether a dirty entry drains, and ends at the write-pointer macro's write
data.
After the clock tree the SRAM clock pins are planned to arrive 30 to 40 ps
early for hold, which takes the same amount from this path, so it is the
first RTL path to shorten before the tree.

3. What was not run
===================

No clock tree, routing, hold repair, parasitic extraction or full sign-off
run has been made. The setup figures rest on ideal clocks, the placer's
wire estimates and typical-only macro views with a 10% derate, so they
are estimates.
