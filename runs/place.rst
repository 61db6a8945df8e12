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

4. Release look-ahead (look-00, look-01)
========================================

The release lanes' look-ahead and the early headship pass (Design
Specification, Section 4.6) grew the flat synthesis from 99,901 to 116,387
cells (26,830 to 29,407 flip-flops) and from about 15,080 to 17,115 um2 of
standard cells. In the outline fixed at RTL freeze the start is 55.7%
utilized instead of 52.6%, and the placer raised its target density from
0.50 to the uniform 0.52. ``check-outline`` now holds the outline to 52%
with the cell area of the freeze and prints the present figure:

.. code-block:: text

   check_floorplan: 2_floorplan.odb: core 223.938 x 291.600 um, aspect 1.302, SRAMs 19283.8 um2, utilization 52.01% at RTL freeze (cells 14676.0 um2), 55.73% now (cells 17109.5 um2)

look-00 placed the first form of the change (``make grt THREADS=10`` in a
clone of the working tree, build folder in the cache) and was stopped in
the clock tree stage when a review found the lost commit of Design Review
case L1. look-01 ran the same command on the RTL with that fix, through
the grt stage, in 1 h 11 min. The RTL then changed once more, so that an
accept also clears a tag's head bit (Ordering Model Checks, rule 17), and
look-02 runs the same command on the committed RTL.

.. table:: Stages of look-00, look-01 and look-02

   ================================= ====================== =============================== ===============================
   Figure                            look-00                look-01                         look-02 (committed RTL)
   ================================= ====================== =============================== ===============================
   synthesized cells                 116,303                116,387 (SLVT 8.4%)             116,464 (SLVT 8.4%), start 55.8%
   placement, SS setup (ideal clock) -22.4 ps, TNS -358 ps  -29.1 ps, TNS -6,197 ps         -4.9 ps, TNS -23.6 ps
   tree, hold buffers                not run                6,535                           5,749
   tree, SS setup / hold SS / FF     not run                -12.2 ps / +8.2 ps / +6.2 ps    +0.7 ps / +16.2 ps / +6.6 ps
   grt, hold buffers                 not run                1                               73
   grt, overflow                     not run                none, 1,858,646 um of wire      none, 1,845,860 um of wire
   grt, SS setup / hold SS / FF      not run                +17.5 ps / +12.8 ps / +5.3 ps   +18.1 ps / +7.8 ps / +5.0 ps
   grt, cell area                    not run                40,843 um2 with macros (63%)    not read
   ================================= ====================== =============================== ===============================

look-02 ran from 00:22 to 01:41 (placement 1,278 s). Its grt database is
the input of the route stage for the committed RTL.

The worst placement path of look-01 runs from the test_mode port through
the reset bypass and its fanout to the synchronous reset of
u_zone.zone_busy[22], with ideal clocks. It left after the tree, where the
capture clock's insertion delay counts. Routing, ECO and sign-off have not
been run on the new RTL. A route stage takes about 4 h 16 min (ra-01),
which did not fit the working session after look-02.

5. Arrival-aware release lanes (look-03)
========================================

The per-tag records of the next segment (Design Specification, Section
4.6) grew the flat synthesis from 116,446 to 127,465 cells (29,407 to
30,984 scan flops) and the start in the fixed outline from 55.8% to 57.8%
utilization. The placer raised its target density from 0.50 to the uniform
0.56. The power grid is that of 49d6d1b, whose pdn log holds no PDN-0195
warning.

look-03 is ``make grt THREADS=10`` in the main checkout at 9a9685e, with
the build folder in the cache, from 17:16 to 19:38 (placement 2,231 s, the
grt stage 4,951 s).

.. table:: Stages of look-02 and look-03

   ================================= =============================== ===============================
   Figure                            look-02 (03b7f37)               look-03 (9a9685e)
   ================================= =============================== ===============================
   synthesized cells                 116,464 (SLVT 8.4%)             127,465 (SLVT 8.7%)
   start utilization                 55.8%                           57.8%
   placement, SS setup (ideal clock) -4.9 ps, TNS -23.6 ps           -31.6 ps, TNS -840 ps
   tree, hold buffers                5,749                           6,819
   tree, SS setup / hold SS / FF     +0.7 ps / +16.2 ps / +6.6 ps    +0.4 ps / +0.9 ps / -20.9 ps
   global route                      no overflow                     no overflow after 50 extra
                                                                     iterations, 51 min
   grt, wire length                  1,845,860 um                    2,001,764 um
   grt, slew repair                  not read                        1,091 buffers on 575 nets
   grt, hold buffers                 73                              31
   grt, SS setup / hold SS / FF      +18.1 ps / +7.8 ps / +5.0 ps    -3.8 ps (one endpoint) /
                                                                     +5.5 ps / +5.0 ps
   grt, cell area                    not read                        42,595 um2 with macros (65%)
   ================================= =============================== ===============================

The worst placement path runs from u_zone.entry_dirty[1] through the
write-pointer arithmetic into the WP SRAM's write data (-31.6 ps with
ideal clocks), outside the release lanes. Right after the global route
the worst SS slack was -956 ps before the slew repair and -291.6 ps after
it (dout_data[210]), and the timing repair brought it to -3.8 ps at one
endpoint. The global router needed all of its 50 extra iterations, with
M3 at 68% and M2 at 57% of their derated resources, and its log was not
compared with look-02's, which a later run overwrote. The congestion map
and the worst grt paths were not read.

The route stage (route-12) started on this database at 19:39 with 12
threads. Its own global route again ran extra iterations and dropped the
non-default rule of 28 clock nets to relieve congestion (GRT-0273), all in
the release engine: 23 info clocks and 3 progress clocks of lane tags, one
stream's record clock and one output queue's entry clock. The congestion
therefore lies where the release lanes are placed. That global route
ended without overflow (1,990,055 um, 59 min 32 s), with SS setup
-17.0 ps and hold -7.6 ps SS and -7.4 ps FF before the stage's repair.
After 763 slew buffers on 418 nets and the setup repair, SS setup was
-2.4 ps (TNS -4.3 ps) and hold +10.4 ps SS, but the hold repair inserted a
single buffer and left FF hold at -16.5 ps (TNS -288 ps), worst at
u_zone.u_wp_ram.u_macro/wd_in[51]. The WP SRAM's write data is also the
worst setup path at placement, so its hold cannot be padded from setup
slack there. The detailed route started after that and had not ended when
these records were closed. It did not end within this working session, which closed its
records before it ended.

6. Fanout limit and a rebuild from an empty build folder (look-04)
==================================================================

The machine was replaced before this run, so the build folder started
empty and every stage ran from the committed files. The constraints now
limit every net to 32 loads, because signoff-07 found 22 pins over the
slew limit at FF among the 86 loads of one placement buffer's net
(net24753). The RTL is that of 9a9685e.

look-04 is ``make place THREADS=14`` and then ``make grt THREADS=14`` in
the main checkout at 24d00a3 (the constraints of that commit were in the
working copy when placement started), from 06:33 to 08:39 (synthesis
86 s, placement 1,712 s, scan 4 s, tree 699 s, grt stage 5,209 s).

.. table:: Stages of look-03 and look-04

   ================================= =============================== ===============================
   Figure                            look-03 (9a9685e)               look-04 (24d00a3)
   ================================= =============================== ===============================
   synthesized cells                 127,465 (SLVT 8.7%)             127,465 (SLVT 8.7%)
   placement, SS setup (ideal clock) -31.6 ps, TNS -840 ps           -49.8 ps, TNS -347 ps
   nets over 32 loads after the tree not read                        none
   tree, hold buffers                6,819                           6,844
   tree, SS setup / hold SS / FF     +0.4 ps / +0.9 ps / -20.9 ps    +0.6 ps / +10.6 ps / -1.3 ps
   global route                      no overflow after 50 extra      no overflow after 50 extra
                                     iterations, 51 min              iterations and a second round
                                                                     with one clock rule dropped,
                                                                     59 min 53 s
   grt, wire length                  2,001,764 um                    2,038,517 um
   grt, slew repair                  1,091 buffers on 575 nets       1,316 buffers on 709 nets
   grt, hold buffers                 31                              9
   grt, SS setup / hold SS / FF      -3.8 ps (one endpoint) /        -46.3 ps (one endpoint) /
                                     +5.5 ps / +5.0 ps               +10.6 ps / +5.4 ps
   grt, cell area                    42,595 um2 with macros (65%)    42,718 um2 with macros (65%)
   ================================= =============================== ===============================

The placed database has no net over 32 loads apart from the clock nets
before the tree, and the tree database has none at all (a count over
every net of the database). The global route used M3 at 68.3% and M2 at
56.8% of their derated resources. The grt stage's worst path was not
read, since the global_route stage repairs setup again with its own
global route.
