.. =============================================================================
.. route.rst  Routing runs
.. =============================================================================

=====================================================
Routing Runs
=====================================================

1. Pin access and congestion iterations
=======================================

route-01 ran pin_access ahead of global routing, as the stock flow does,
with up to 50 congestion iterations. Pin access took about 25 minutes, and
each extra iteration of the global router about three. The run was stopped
at the sixth extra iteration. Two probes on the clock tree database of
cts-02, without pin_access and with five iterations at four threads, both
ended with no overflow:

.. table:: Global route probes

   ============= ============== ======== ======== ============ ==========
   Clock layers  Wire length    M2 use   M3 use   Overflow     Runtime
   ============= ============== ======== ======== ============ ==========
   M5 to M7      1,315,796 um   36.3%    42.7%    0            4 min 16 s
   M4 to M7      1,305,004 um   35.7%    41.7%    0            2 min 31 s
   ============= ============== ======== ======== ============ ==========

The plan's M5 and above was kept for the clock. The router disabled the
tree's non-default rule on some gated subtree roots (GRT-0273) to remove
the last overflow. The detailed router does its own pin access, so the
flow no longer runs pin_access.

2. Hold repair with global-route parasitics
===========================================

route-02 routed globally in 6 minutes with no overflow. With global-route
parasitics the SS setup slack fell from +2.6 ps at the tree to -70.6 ps
(TNS -6.3 ns), and repair brought it to +0.034 ps in 133 resizes. The
design then had 4,174 hold endpoints (worst -76.4 ps at FF, TNS -40.8 ns).
Hold repair with global-route parasitics reroutes every net that it
touches, one at a time (grt::GlobalRouter::updateDirtyRoutes under
rsz::RepairHold::makeHoldDelay), and had not finished after 35 minutes on
one thread. route-03 repairs hold with placement parasitics, then routes
the touched nets incrementally.

route-03 repaired hold with placement parasitics: 3,714 endpoints (worst
-51.5 ps, TNS -27.3 ns) were mended by 6,052 BUFx2 in a few minutes, to
+5.0 ps, the margin. Legalization inside the router's incremental mode then
stopped the run:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6052 hold buffers.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)
    5# dpl::Opendp::updateDbInstLocations()

The router keeps a record of every net that it has routed, and the hold
buffers' nets, made while the parasitics came from placement, were not in
it. From route-04 on, the grt stage routes globally, repairs and saves the
database, and the route stage starts a fresh session that legalizes the
new cells and routes globally and in detail from scratch.

3. Detailed route
=================

route-04's route stage legalized the 6,052 hold buffers, routed globally
again with no overflow (1,327,454 um, 125,869 nets, 6 min 21 s) and began
the detailed route at 8 threads. The detailed router's own pin access took
about 15 minutes. Its first pass (iteration 0) ended with 49,451 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49451.
   [INFO DRT-0267] cpu time = 16:24:22, elapsed time = 02:06:42, memory = 46040.16 (MB), peak = 47747.46 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

The memory peak filled the 48 GB machine, so the second pass ran partly
from swap: it reached 10% in 14 minutes, which put the whole pass at over two
hours, and the run was stopped there. The marker types were not read, since the router writes its
report only at the end. The route stage now gives the detailed router 6 threads
(route_threads), to keep its memory within the machine. The next run should
also read the marker report of a short run with -droute_end_iter 1 before
the full route, to find what the 49,451 markers are.


4. Power grid and first-pass markers
====================================

The 49,451 markers of route-04's first pass stood mostly on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    571      0    468      0
   Metal Spacing      457      0    998      0   6486      0    483      0    522
   Recheck             19      0   6684      0   4978      0   1552      0    311
   Short                0      1   3703    168   1226     70    415     90    358
   eolKeepOut           0      0  11364      0   2409      0   1984      0    111

The cell area is only about 42% of the free core, so density alone does not
explain them. The power grid had M5 straps at a 2.16 um pitch, and every
crossing of an M2 rail with an M5 strap of its net carried a V2 to V4 via
stack. That is about 110,000 stacks (the router's region query held 210,102
V2 and 187,386 V4 shapes before any signal was routed), each blocking M3 and
M4 tracks at a row edge. route-05 changed two things, both before placement:

- M5 straps at 5.4 um, the platform's pitch, which leaves 2.5 times fewer
  stacks. The rail drop between stacks stays under 1 mV (design specification,
  section 8).
- Global-route capacity kept back at 0.50 on M2 and 0.35 on M3 (0.25 above),
  so that the guides leave more of M2 to pin access.

.. table:: route-04 and route-05 at global route

   ============================== ================ ================
   Figure                         route-04         route-05
   ============================== ================ ================
   Global route overflow          0                0
   Wire length (grt stage)        1,327,454 um     1,311,965 um
   SS setup at GR, before repair  -70.6 ps         -202.2 ps
   SS setup after repair          +0.034 ps        +0.8 ps
   Hold buffers at GR             6,052            5,642
   Hold after repair, SS / FF     +6.7 / +5.0 ps   +11.3 / +5.0 ps
   Design area                    38,703 um2       38,688 um2
   ============================== ================ ================

route-05's global route used 43.2% of M2 and 44.4% of M3, as shares of the
capacity left after the adjustment. The worse setup slack before
repair at global route came with the new tree of cts-03 and was repaired in
the same stage.

The first detailed-route pass of route-05 counted 7,155 markers at 30% of
the die, against 10,611 in route-04 at the same point, with the same memory
use (35.6 GB at 30%). On that course the pass would have ended near 33,000
markers, and the repair passes would have taken many hours more. The run was
stopped there.

5. One detailed-route pass
==========================

From route-06 on, the route stage ends the detailed route early
(route_end_iteration 1), so that the routed database, its ECO, the final
views and a sign-off run can be made in one working day, with the markers
left counted by the sign-off command's routing and drc checks. The repair
passes are left for a later stage. The router counts its passes from 0, so
an end iteration of 1 runs two passes, the first repair pass included.
The ECO stage's route ends after pass 0. The route stage also moves the 14
registers and clock gates that the tree builder had left 45 to 102 um from
their leaf clock buffer to a nearer leaf at the same depth of the same
tree, before it routes:

.. code-block:: text

   route: dout_last$_DFF_P_ moves from clkbuf_leaf_17_u_release.dout_clk (89.3 um) to clkbuf_leaf_0_u_release.dout_clk (28.8 um)
   route: u_xlat.u_pop_gate.u_icg moves from clkbuf_leaf_116_core_clk (101.7 um) to clkbuf_leaf_119_core_clk (27.2 um)
   route: 14 registers moved to a nearer leaf buffer

route-06 ran the route stage on route-05's global-route database. Its
global route had no overflow. With the global-route parasitics, setup at SS
was -21.8 ps and hold -21.1 ps at SS and -33.2 ps at FF (the grt stage had
mended hold with placement parasitics to +11.3 and +5.0 ps). The first pass
left 34,801 markers, 30% fewer than route-04's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34801.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    417      0    489      0
   EOL                  0      0   1374      0    333      0    231      0     18
   Metal Spacing      500      0    655      0   1477      0    427      0    518
   Recheck             13      0   6047      0   4565      0   1401      0    317
   Short                0      2   1920     63    979     30    304     82    394
   eolKeepOut           0      0   9189      0   1164      0   1005      0     97
   [INFO DRT-0267] cpu time = 15:54:28, elapsed time = 02:02:27, memory = 45768.79 (MB), peak = 47813.48 (MB)

.. table:: First detailed-route pass

   =================== ============ ============
   Markers             route-04     route-06
   =================== ============ ============
   M2 eolKeepOut       11,364       9,189
   M3 metal spacing    6,486        1,477
   M2 short            3,703        1,920
   M3 short            1,226        979
   V3 cut spacing      571          417
   V4 cut spacing      468          489
   All                 49,451       34,801
   Wire length         1,092,758 um 1,077,989 um
   Vias                1,502,922    1,402,871
   =================== ============ ============

M3 spacing fell by three quarters with the sparser grid, while the M2
end-of-line markers, which sit at the cell pins, fell by a fifth only. The
V4 cut-spacing markers did not fall with 2.5 times fewer stacks, so the
stacks are not their main cause.

The second pass (router iteration 1) repaired most of them. It took 3 h 01
min, partly from swap (47.3 GB at 90%), and left 3,972 markers, with no
antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3972.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    122      0     56      0     31
   EOL                  0    181      0     52      0     24      0      5      0
   Metal Spacing      164     62      0    480      0     76      0     46      0
   Recheck              7    587      0    459      0     66      0      1      0
   Short                0     70      3    132      0     37      0      1      0
   eolKeepOut           0    960      0    188      0    104      0     18      0
   [INFO DRT-0267] cpu time = 39:25:10, elapsed time = 05:03:18, memory = 45339.84 (MB), peak = 47813.48 (MB)
   route: 0 antenna violations

Binned by 20 um squares from 7_route_drc.rpt, the markers lie in the logic
band between the macro rows (y from 80 to 200 um holds 3,214 of them) and
mostly in its eastern half, where the release lanes, the staging read mux
and the data-out registers sit. The densest squares hold 137 markers (x 120
to 140 um, y 120 to 140 um, and x 160 to 180 um, y 100 to 120 um). The
routed database (1,074,310 um of wire) is the input of the ECO stage, which
had not run when this record was written.

As a probe (probe-route), the finish stage ran on a copy of route-06's
database in place of the ECO's. Its first try stopped at filler placement
(DPL-0050, no filler for LVT) and the finish settings now name fillers of
all three flavours. The second try placed 780,133 fillers and extracted
125,973 nets. The flow's own report with that extraction, before any ECO:

.. code-block:: text

   === final
   Design area 38688 um^2 59% utilization.
   SS setup: worst slack -10.6 ps, total negative slack -25.7 ps
   FF setup: worst slack 263.8 ps, total negative slack 0.0 ps
   SS hold: worst slack -35.0 ps
   FF hold: worst slack -29.5 ps

No sign-off check was run on the probe.


6. Repair before the detailed route
===================================

route-06's hold misses after extraction (-35.0 ps at SS, -29.5 ps at FF in
the flow's report) could not be mended on the routed database (eco.rst). A
blanket margin in the grt stage's hold repair was ruled out by a count on
its database with placement parasitics: at FF, 2,989 endpoints have less
than 10 ps of hold slack, 20,856 less than 20 ps and 32,375 less than
40 ps.

Three probes then ran on copies of route-06's grt database, at 4 threads:

* probe-grt-hold: route-06's saved global-route database, routed again
  (4 min 40 s), repaired for hold with global-route parasitics: 849 buffers
  in 528 s, and hold +6.7 ps at SS and +5.0 ps at FF before legalization.
  The grt stage's note that such a repair does not finish no longer held.
* route-pre-01: the route stage up to its detailed route, with a setup and
  hold repair after its global route and a legalization of all cells. The
  legalization undid the repair:

.. code-block:: text

   === global route
   SS setup: worst slack -21.8 ps, total negative slack -738.2 ps
   SS hold: worst slack -21.1 ps
   FF hold: worst slack -33.2 ps
   [INFO RSZ-0051] Resized 45 instances: 4 up, 0 up match, 0 down, 41 VT
   [INFO RSZ-0032] Inserted 852 hold buffers.
   === repair after global route
   SS setup: worst slack -92.9 ps, total negative slack -223.3 ps
   SS hold: worst slack -19.1 ps
   FF hold: worst slack -32.2 ps

* route-pre-02: the same with every placed cell locked while the repair
  cells are legalized (up to 60 um away), in 19 min 56 s:

.. code-block:: text

   [INFO RSZ-0051] Resized 46 instances: 4 up, 0 up match, 0 down, 42 VT
   [INFO RSZ-0032] Inserted 852 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
   === repair after global route
   SS setup: worst slack 5.3 ps, total negative slack 0.0 ps
   SS hold: worst slack 6.7 ps
   FF hold: worst slack 5.0 ps

.. table:: Route stage before its detailed route (global-route parasitics)

   ============ ========== ============== ==============
   Figure       route-06   route-pre-01   route-pre-02
   ============ ========== ============== ==============
   SS setup     -21.8 ps   -92.9 ps       +5.3 ps
   SS hold      -21.1 ps   -19.1 ps       +6.7 ps
   FF hold      -33.2 ps   -32.2 ps       +5.0 ps
   ============ ========== ============== ==============

The route stage now repairs in this way before it routes. The legalization
at its start, which places the grt stage's hold buffers, still lets every
cell move, and is the likely source of the difference between the grt
stage's +5.0 ps and the -33.2 ps of the route stage's global route. This
is not yet measured. No detailed route has run with the new stage.

route-pre-03 added a repair of slew and capacitance with a 10% margin
ahead of the timing repair, since route-06's extraction had put 28 pins
over their slew limit at SS (24 of them on one scan-enable net of release
lane 1). It found 15 violations with the margin and mended them with 20
buffers in 14 nets and 2 resized cells; the other figures equal
route-pre-02's, in 22 min 30 s.


7. Allocator of the detailed router
===================================

route-04 and route-06 filled the 47 GB machine in their first detailed-route
pass at 8 threads and ran their second pass partly from swap. The memory
grew with the routed share of the die while the threads stayed at 8, and
the process kept it between passes. probe-dr ran the route stage's global
route and the first pass again on route-06's saved global-route database,
at 8 threads, with jemalloc loaded in place of the C library's allocator
(``LD_PRELOAD``), and was stopped at 30% of the pass. Other runs shared the
machine during the probe, so its times are upper bounds.

.. table:: First detailed-route pass of route-06's database

   ==================================== ================ ================
   Figure                               route-06         probe-dr
   ==================================== ================ ================
   Allocator                            C library        jemalloc
   Pin access (elapsed)                 13 min 58 s      8 min 49 s
   Pin access memory                    4,061 MB         2,223 MB
   Pass at 10% / 20% / 30%              4:48 / 10:35 /   3:26 / 7:48 /
                                        16:34            12:48
   Router's memory figure at 30%        35,607 MB        10,993 MB
   Resident peak up to 30%              not read         33.3 GB (VmHWM)
   Markers at 30%                       7,158            7,624
   ==================================== ================ ================

The route stage now runs with jemalloc, at 10 threads, and goes on with
the router's repair passes until no marker is left or the 21st pass ends.
The make rule stops when the library (Debian package libjemalloc2) is
missing. Whether the routed result depends on the allocator was not
checked.


8. Route stage with the repair before the detailed route
========================================================

route-07 is the first run of the current route stage, on a rebuild from the
floorplan with the port buffers of the placement and scan stages, on the
RTL before the two-read reorder entries. The grt stage ended at +5.4 ps of
SS setup and +9.0 ps and +5.0 ps of hold at SS and FF. The route stage
moved 5 registers to a nearer leaf buffer, routed globally with no overflow
(1,327,571 um), and repaired with its own global-route parasitics before
the detailed route:

.. code-block:: text

   === global route
   SS setup: worst slack -18.7 ps, total negative slack -247.7 ps
   SS hold: worst slack -4.8 ps
   FF hold: worst slack -32.1 ps
   [INFO RSZ-0038] Inserted 36 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 1212 hold buffers.
   === repair after global route
   Design area 38883 um^2 60% utilization.
   SS setup: worst slack 5.3 ps, total negative slack 0.0 ps
   SS hold: worst slack 10.4 ps
   FF hold: worst slack 4.6 ps

The detailed router ran with jemalloc at 10 threads while other runs shared
the machine. Its pin access took 8 min 19 s, and its first pass 1 h 18 min
(route-06: 2 h 02 min at 8 threads), with 35,693 markers, about as many as
route-06's 34,801:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    460      0    454      0     64      0     55      0
   Metal Spacing      479      0    662      0   1554      0    438      0    606      0    219      0     69
   Recheck              9      0   6608      0   4782      0   1433      0    370      0     84      0      8
   Short                2      2   2022     99   1035     40    322     81    406     27    202      8     14
   eolKeepOut           0      0   8967      0   1094      0    943      0    141      0     51      0      6
   [INFO DRT-0267] cpu time = 12:39:10, elapsed time = 01:18:08, memory = 6899.52 (MB), peak = 45497.37 (MB)

The router's memory figure is the process size. The machine's used memory
stayed under 40 GB with two other flows running, and swap use stayed under
4 GB. The second pass took 2 h 10 min with the machine shared and left
3,975 markers, as route-06's did (3,972):

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    138      0     69      0     20      0     14      0
   EOL                  0    184     45      0     35      0      6      0      0      0      0
   Metal Spacing      143     59    453      0     64      0     49      0     24      0      4
   Recheck              7    567    478      0     72      0      1      0      0      0      0
   Short                2     59    126      0     36      0      5      0      1      0      0
   eolKeepOut           0    954    191      0    148      0     21      0      0      0      0
   [INFO DRT-0267] cpu time = 21:00:09, elapsed time = 02:10:44, memory = 3363.31 (MB), peak = 45497.37 (MB)

The third pass took 1 h 20 min and left 2,346 markers, most of them still
on M2 and M3 at the cell pins:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     79      0     43      0     20      0      8      0
   EOL                  0     75      0     24      0     13      0      1      0      0      0      0
   Metal Spacing      101     37      0    293      0     33      0     23      0     17      0      1
   Recheck              6    444      0    362      0     47      0      0      0      0      0      0
   Short                2     24      2     97      0     18      0      2      0      0      0      0
   eolKeepOut           0    414      0    100      0     57      0      3      0      0      0      0
   [INFO DRT-0267] cpu time = 12:20:39, elapsed time = 01:19:36, memory = 3192.67 (MB), peak = 45497.37 (MB)

.. table:: route-07 detailed-route passes

   ====== ========== ===============================
   Pass   Markers    Elapsed (machine shared)
   ====== ========== ===============================
   1      35,693     1 h 18 min
   2      3,975      2 h 10 min
   3      2,346      1 h 20 min
   ====== ========== ===============================

Each repair pass removed about two fifths of the markers left and took more
than an hour, so at that pace the stage's 21 passes would take most of a
day. The run was stopped in its fourth pass. The markers that route-06 left stood mostly in the
eastern half of the logic band (section 5), so the next step is to lower
the cell density there before the route, rather than to add passes.

9. Route stage of the two-read RTL
==================================

route-08 is the route stage on the grt stage of the current RTL (the
two-read reorder entries), whose placement started from the frozen outline.
The grt stage ended at +12.1 ps of SS setup and +9.2 ps and +5.0 ps of hold
at SS and FF, after 5,523 hold buffers. The route stage moved 2 registers to
a nearer leaf buffer, routed globally with no overflow (1,371,408 um) and
repaired with its own global-route parasitics:

.. code-block:: text

   === global route
   SS setup: worst slack -7.4 ps, total negative slack -7.4 ps
   SS hold: worst slack 7.3 ps
   FF hold: worst slack -11.7 ps
   [INFO RSZ-0038] Inserted 68 buffers in 42 nets.
   [INFO RSZ-0032] Inserted 408 hold buffers.
   === repair after global route
   Design area 39337 um^2 60% utilization.
   SS setup: worst slack 5.5 ps, total negative slack 0.0 ps
   SS hold: worst slack 10.5 ps
   FF hold: worst slack 3.5 ps

The detailed router ran two passes (route_end_iteration 1) with jemalloc at
10 threads, beside another flow at 4 threads. The first pass took 1 h 37 min
and left 35,785 markers, as many as route-06 and route-07:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    413      0    548      0     94      0     40      0
   EOL                  0   1368      0    362      0    194      0     23      0      8      0      1
   Metal Spacing      514    650      0   1560      0    429      0    593      0    212      0     35
   Recheck             19   6529      0   4654      0   1314      0    286      0     61      0      6
   Short                0   2097     91   1008     35    289     75    417     25    187      6     18
   eolKeepOut           0   9270      0   1208      0    963      0    135      0     42      0      6
   [INFO DRT-0267] cpu time = 14:49:08, elapsed time = 01:37:21, memory = 6506.55 (MB), peak = 45750.58 (MB)

The second pass took 2 h 17 min and left 4,234 markers (route-07: 3,975),
still mostly on M2 and M3 at the cell pins. The stage then wrote its
database and extracted the SPEF for the ECO; it took 4 h 16 min in all.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    131      0     59      0     41      0      9      0
   EOL                  0    159      0     67      0     44      0      1      0      0      0      0
   Metal Spacing      172     50      0    514      0     70      0     49      0     47      0      4
   Recheck             11    647      0    527      0     68      0      0      0      0      0      0
   Short                0     73      2    131      0     44      0      5      0      1      0      0
   eolKeepOut           0    858      0    242      0    195      0     12      0      0      0      0
   [INFO DRT-0267] cpu time = 22:04:44, elapsed time = 02:16:57, memory = 4199.70 (MB), peak = 45750.58 (MB)

.. table:: Detailed-route passes of route-06 to route-08

   ====== ========== ========== ==========
   Pass   route-06   route-07   route-08
   ====== ========== ========== ==========
   1      34,801     35,693     35,785
   2      3,972      3,975      4,234
   3                 2,346
   ====== ========== ========== ==========

The database of route-08 is the one that the sign-off run signoff-02
reads, with its markers. Its finish stage first stopped on one overlap that
the route stage's repair had made by upsizing a locked register (eco.rst,
section 6). The route stage now frees every cell whose master the repair
changed before it legalizes, and checks the placement after. A test of the
changed stage on route-08's grt database, up to the incremental global
route at 4 threads, freed 45 cells (3 upsized, 42 threshold swaps),
legalized 550 and passed check_placement. route-08 itself was routed
before that change.

Where the markers stand
-----------------------

The 3,972 markers that route-06 left were counted in 20 um squares, beside
the standard-cell area of the same squares on the current grt database
(tap and filler cells left out). The markers spread over the whole logic
band (y 80 to 200 um) and not only over its eastern half, as section 8
assumed. The band's cells fill 31 to 74% of a square, most of them between 50 and
70%, against 10 to 40% in the macro rows.

.. code-block:: text

   y (um)   markers per 20 um square, x = 0 to 220 um
   180        22   50   28   53   24   49  106   67   73   71   40    1
   160        14   31   55   24   47   75   97   53   56   56   24    0
   140         1   31   56   29   30   64   36   62   41   50   13   18
   120        12   16   44   49   62   45  137   52   47   50   27    1
   100        43   32   22   44   50   60   65   40  137   73   45    0
    80        47   46   21   20   22   36  123   30   39  108   23    0

   y (um)   cell area in % of the square (grt database)
   180        32   47   55   53   53   63   69   69   70   71   51    5
   160        15   38   64   55   53   63   59   69   65   62   52    3
   140        11   33   65   57   52   63   55   61   55   56   58   12
   120        32   41   55   59   58   61   62   59   59   62   61   17
   100        57   43   53   56   50   55   69   68   71   74   53    7
    80        49   48   47   41   45   31   53   57   38   55   32    1

10. Cell padding
================

dens-01 placed the same synthesis with one free site on each side of every
cell (``cell_padding_sites``), in global placement, in the detailed
placement of the placement, tree and route stages, and in the legalization
of the route stage's repair. It ran in a separate checkout at 4 threads,
up to the route stage's repair before the detailed route, and was ended at
the router's pin access, since a detailed-route pass at 4 threads would not
have ended within the session.

Padding lowered the cell area in the logic band's squares from 47.1% to
43.6% on average (placement databases, 20 um squares, x 0 to 220 um, y 80
to 200 um) and from 59.3% to 53.2% at most, and moved cells into the macro
rows. Every cell also keeps one free site to each side. The table compares the
two runs.

.. table:: Cell padding against the current flow

   ======================================== ================ ================
   Figure                                   route-08         dens-01
   ======================================== ================ ================
   placement, SS setup                      -13.0 ps         -4.0 ps
   grt stage, SS setup                      +12.1 ps         +25.6 ps
   grt stage, hold SS / FF                  +9.2 / +5.0 ps   +16.6 / +5.0 ps
   grt stage, hold buffers                  5,523            4,382
   grt stage, wire length                   1,364,574 um     1,425,736 um
   grt stage, M2 / M3 use                   44.9 / 46.4%     47.8 / 49.3%
   route stage global route, SS setup       -7.4 ps          -140.4 ps
   route stage global route, hold FF        -11.7 ps         -60.0 ps
   after the route stage's repair, setup    +5.5 ps          +0.5 ps
   after the route stage's repair, hold FF  +3.5 ps          -39.9 ps
   area after that repair                   39,337 um2       39,501 um2
   ======================================== ================ ================

The padded run's hold repair in the route stage stopped after 40 buffers
with RSZ-0064 (worst endpoint an input of the write-pointer macro), because
the setup slack of the same paths was used up. The route stage's global
route read 140 ps of setup that the grt stage's placement parasitics had
not shown, where route-08 read 7 ps. A report on the padded grt database,
after the same legalization and global route, names the zone pipeline's
write-pointer loop:

.. code-block:: text

   Startpoint: u_zone.apply_select[1]$_SDFF_PP0_
   Endpoint: u_zone.g_queue[3].stored_entry[48]$_DFF_P_
       18   37.5   35.5   35.1  672.8 v place15800/Y (BUFx5_ASAP7_75t_SL)
        1    0.7   22.0  169.7  842.5 v _123371_/Y (OA21x2_ASAP7_75t_R)
        1   16.3  118.0   44.3  930.9 ^ _123374_/Y (NAND2x1p5_ASAP7_75t_SL)
        2   17.2   76.8   40.4 1087.1 v _123490_/Y (AO31x2_ASAP7_75t_SL)
                              -140.4   slack (VIOLATED)

The select register's buffer drives 18 loads, and 170 ps of the path lie
in the wire from it to one of them, with two more nets of 16 to 17 fF
further on. Padding spread the loop's cells, and the global route's
parasitics show the longer wires that the placement estimate did not. The
next attempt keeps the padding away from the zone pipeline, or repairs with
global-route parasitics before the hold buffers go in. Padding is not yet
part of the flow, and its effect on the router's markers is not measured.
The padded run's databases stay in its build folder.

11. Hold from global route to extraction
========================================

signoff-02 failed hold on route-08 by 19.2 ps at SS and 11.0 ps at FF,
although the route stage's repair had left +10.5 ps and +3.5 ps on
global-route parasitics. step-01 measured that step on route-08 endpoint by
endpoint. One OpenROAD session read the database saved after the route
stage's repair (7_global_route.odb), routed it globally again with the grt
stage's settings, and listed the hold slack of every endpoint at FF and SS
(``report_checks -path_delay min -group_path_count 40000 -format end``).
It then read the route stage's extracted SPEF for both corners and listed
them again. The session took 11 minutes and 4.6 GB.

.. code-block:: text

   grt FF hold -11.655815248479623
   grt SS hold 7.080447367839008
   spef FF hold -12.988693506019274
   spef SS hold -24.15156972959564

The fresh global route reads FF hold 15 ps worse than the route stage's
own incremental one did, on the same netlist. The table below gives the
change of each endpoint's slack from global route to extraction, by the
kind of pin, at SS, where the change is largest. SE pins are timed only in
the flow, where scan_en is free, and every sign-off mode holds scan_en
constant.

.. table:: Hold slack change from global route to extraction at SS, step-01

   ============ ========= ======= ========= ======= ============ ============
   Pin          Endpoints Mean    1% worst  Worst   Below -20 ps Below -25 ps
   ============ ========= ======= ========= ======= ============ ============
   register SI  26,828    -1.2 ps -13.3 ps  -42.7   44           13
   register D   11,921    -3.7 ps -19.6 ps  -33.3   113          29
   SRAM input   1,030     -9.2 ps -33.3 ps  -43.3   197          98
   output port  245       -8.2 ps -19.7 ps  -24.0   1            0
   register SE  536       -34.5   -49.6     -53.9   460          407
   ============ ========= ======= ========= ======= ============ ============

At FF the means are smaller (SI -0.4 ps, D -1.4 ps, SRAM -5.5 ps) and the
worst SI and SRAM steps are -38.1 and -43.8 ps. The four largest SI steps,
-30 to -43 ps at both corners, are all at the first flop of a chain, fed
from its scan input port. Such a path has no clock path in common with its
launch, so the change of the capturing flop's own clock wire at extraction
goes straight into its slack. signoff-02's worst path (scan_in[12] to
error_offset_q[11]) is one of them (+16.7 ps at FF on global route, -13.0
ps extracted).

The route stage's hold margin of 5 ps therefore cannot hold. From this
measurement the route stage now repairs hold to 20 ps on global-route
parasitics, which covers the change at all but about 160 register pins of
38,000 at SS, and repairs the scan inputs against a budget 45 ps earlier
than sign-off's (set in the stage only; the sign-off constraints do not
change). SRAM inputs keep a wider tail, because their clock buffers drive
long wires whose extraction differs most from the estimate. Whatever the
extraction leaves goes to the ECO stage. The slew margin of the same
repair goes from 10% to 20%, since signoff-02's one slew miss (place15359/A)
was 2.6% over the limit after a 10% margin.

12. Route stage after the regrouped chains
==========================================

route-09 runs the route stage on grt-09 (runs/cts.rst, section 5) with the
margins of section 11 and no cap on the detailed router's passes, at 8
threads. Its first try, route-09a, repaired hold to 20 ps everywhere and
found 17,220 endpoints below that margin, nearly all at FF, where step-01
shows that only SRAM inputs and the first flops of the chains fail at
extraction. It was stopped in the hold repair. The stage now keeps 8 ps in
general, gives the SRAM clock pins 25 ps of hold uncertainty more than the
clocks' 8 ps, and takes the scan inputs 45 ps earlier than sign-off. These
margins hold only in the stage's own session.

.. table:: Route stage before the detailed route

   ========================================= ================ ================
   Figure                                    route-08         route-09
   ========================================= ================ ================
   global route, SS setup                    -7.4 ps          -189.5 ps
   global route, hold SS / FF                +7.3 / -11.7 ps  +7.0 / -8.7 ps
   slew repair                               20 buffers       286 buffers in
                                                              162 nets
   endpoints below the hold margin           404              859
   hold buffers inserted                     408              1,271
   after repair, SS setup                    +5.5 ps          +1.3 ps
   after repair, hold SS / FF (flow margins) +10.5 / +3.5 ps  +11.3 / +7.5 ps
   design area after repair                  39,337 um2       38,219 um2
   global route demand, M2 to M7             1,947,486        2,112,372
   ========================================= ================ ================

The global route read -189.5 ps of setup before the repair, on 208 pins
over their slew limit, which the slew repair with its 20% margin buffered.
The regrouped scan hops are longer than hops between neighbours, and the
global route's demand rose by 8.5%, most on M3 (+11%), M5 (+25%) and M7,
while M2 fell by 5%.

The detailed router's first pass of route-09 ended with more markers than
route-08's, not fewer:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38345.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    455      0    669      0    129      0    236      0
   EOL                  0   1313      0    367      0    202      0     71      0     23      0      7
   Metal Spacing      512    701      0   1688      0    441      0    806      0    314      0     79
   Recheck             19   6701      0   4732      0   1431      0    376      0     97      0     19
   Short                0   2249     93   1119     44    316     91    585     38    287     27    179
   eolKeepOut           0   9219      0   1224      0   1044      0    331      0     90      0     21
   [INFO DRT-0267] cpu time = 16:58:07, elapsed time = 02:14:33, memory = 5126.59 (MB), peak = 43186.27 (MB)
   Total wire length = 1212597 um.

.. table:: First detailed-route pass

   ============================== ================ ================
   Figure                         route-08         route-09
   ============================== ================ ================
   hold buffers in the netlist    23,321           6,826
   markers after the first pass   35,785           38,345
   of which on M1 and M2          20,447           20,714
   of which M2 end-of-line        9,270 keep-out,  9,219 keep-out,
                                  1,368 EOL        1,313 EOL
   of which on M5 to M7           2,195            3,715
   wire length                    1,117,421 um     1,212,597 um
   pass time, threads             1 h 37 min, 10   2 h 14 min, 8
   memory peak                    45.7 GB          43.2 GB
   ============================== ================ ================

The M2 markers at the cell pins, most of the count, did not move with
17,000 fewer hold buffers, so the density of hold buffers is not their
cause. The longer scan hops added 95 mm of wire and the markers on the
upper layers. The pass ran beside a CI run on a shared machine, which
slowed it. Two causes remain to be judged. The first is pin access on M2
in the dense rows. The second is the power grid's via stacks: in route-08's
final report 374 of the 514 M3 spacing markers and 101 of the 131 M3 shorts
touch VSS or VDD, along the M5 straps (for example at x = 25.13 to
25.16 um). The router can drop grid vias that break a rule
(``detailed_route -repair_pdn_vias``), which has not been tried. Within a
group, the scan chain order can also follow a shorter path.

The route stage saves its database only when the router ends. route-09's
second pass had covered 70% of the die after 2 h 24 min, with 19,854
markers counted so far, when the working session ended and stopped it, so
route-09 has no routed database:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 19880 violations.
       elapsed time = 01:44:55, memory = 4610.77 (MB).
       Completing 70% with 19854 violations.
       elapsed time = 02:23:34, memory = 37136.14 (MB).

Its second pass is slower than route-08's (2 h 17 min in all at 10
threads), and at 8 threads the route stage would have needed more than
one working session.

To find which cells the markers on the lowest layers sit on,
``make marker-cells`` (scripts/marker_cells.py) places each marker of
route-08's final report on M1, M2 and V2 in its cell row of the final DEF
and counts the cell families under it, against each family's share of the
logic cells:

.. code-block:: text

   marker_cells: 1972 markers on M1, M2 and V2 over cell rows, 128587 logic cells
   Family        Markers   Share   Cells  Ratio
   SDFH              735   37.3%   20.9%   1.79
   OA22              242   12.3%    4.3%   2.84
   OA211             231   11.7%    2.0%   5.97
   AO21              190    9.6%   10.0%   0.96
   OAI22             174    8.8%    2.8%   3.13
   BUF               129    6.5%   27.4%   0.24
   OR3                97    4.9%    2.5%   1.97
   AOI22              15    0.8%    0.2%   3.66

Buffers, most of them hold buffers in route-08, carry a quarter of their
share of the markers, which agrees with route-09's first pass. The markers
gather on a few families whose pins are hard to reach on M2: OA211 six
times its share, AOI22, OAI22 and OA22 about three times, and the scan flop
nearly twice. These are the markers that the router's later passes repair
slowly. A placement padding of one site on these masters alone, as the
kit's notes give for cells that break a rule beside their neighbours,
would leave room at their pins without spreading the zone pipeline, and is
the next change to judge at the first detailed-route pass. The table comes
from the markers left after two passes, so the first pass's mix may
differ.

pad-01 is a probe of that padding, in a separate checkout of this
revision: the four families (24 masters over the three flavours) get one
site each side through ``set_placement_padding -masters`` in every stage's
session, from the power-grid database on. Global placement came out
exactly as without padding (SS -175.1 ps, the same total negative slack),
so the global placer does not read per-master padding, and only the
legalization moved the padded cells apart. Placement read SS -14.2 ps
against -13.0 ps, and the tree stage +1.1 ps of SS setup and +10.6 / +6.1
ps of hold with 4,325 hold buffers inserted (cts-04: +1.7 ps, +10.5 /
+7.5 ps, 4,452). The grt stage read +12.0 ps of SS setup and +9.7 / +6.1
ps of hold with 3 hold buffers on 38,065 um2 (grt-09: +12.2 ps, 2 buffers,
38,070 um2), so the padding costs no timing. Its effect on the markers
needs a detailed-route pass, which did not run.

13. Padding at the first pass (route-10)
========================================

route-10 runs the route stage of 6e01486 (one site of padding on the
OA211, OA22, OAI22 and AOI22 masters, the router on 12 threads) on
pad-01's grt database, in pad-01's checkout. Its repair on global-route
parasitics read as route-09's:

.. code-block:: text

   === global route
   SS setup: worst slack -193.4 ps, total negative slack -656.3 ps
   [INFO RSZ-0038] Inserted 302 buffers in 170 nets.
   [INFO RSZ-0046] Found 942 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1396 hold buffers.
   === repair after global route
   Design area 38225 um^2 59% utilization.
   SS setup: worst slack 5.6 ps, total negative slack 0.0 ps
   SS hold: worst slack 12.1 ps
   FF hold: worst slack 6.9 ps

The router's first pass took 1 h 28 min at 12 threads against route-09's
2 h 14 min at 8, for the same 16.8 to 17.0 CPU hours, and peaked at
46.0 GB, so nothing large can run beside it. It left nearly as many
markers, in the same classes:

.. table:: Markers after the first pass, route-09 against route-10

   ======================== ========== ==========
   Class and layer          route-09   route-10
   ======================== ========== ==========
   eolKeepOut M2            9,219      9,114
   Recheck M2               6,701      6,636
   Recheck M3               4,732      4,805
   Short M2                 2,249      2,268
   Metal spacing M3         1,688      1,656
   EOL M2                   1,313      1,352
   All classes              38,345     37,523
   Wire length              1,212,597  1,215,899 um
   ======================== ========== ==========

The padding therefore does not touch the first pass's markers. The cell
families of make marker-cells came from the markers left after two passes,
which are the ones that the later passes mend slowly, so the padding is
judged again at the end of the second pass.

The second pass had covered 70% of the die after 1 h 24 min with 19,577
markers counted (route-09: 19,854 after 2 h 24 min at 8 threads). Since
the route stage saves nothing until the router ends, and route-07 showed
each later pass taking more than an hour for two fifths of the markers
left, route-10 would not have ended within the session. It was stopped
there, and route-10b runs the same detailed route on route-10's saved
database after its repair (7_global_route.odb) with the probe setting
``-droute_end_iter 1``, so that two passes end with a database. Its global
route was run again on the loaded database, and its first pass left 37,733
markers in 1 h 14 min (44.2 GB peak). The second pass took 2 h 01 min
and left 4,501 markers (route-08: 4,234), in the classes of route-08:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4501.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    129      0    101      0     39      0     10      0
   EOL                  0    176      0     54      0     36      0      8      0      2      0      1
   Metal Spacing      166     61      0    564      0     74      0     71      0     40      0      3
   Recheck              6    717      0    586      0     82      0      1      0      0      0      0
   Short                0     65      2    173      0     38      0      6      0      0      0      1
   eolKeepOut           0    882      0    213      0    155      0     30      0      6      0      3
   [INFO DRT-0267] cpu time = 23:12:21, elapsed time = 02:01:15, memory = 5221.72 (MB), peak = 44390.02 (MB)
   Total wire length = 1215192 um.

So the padding lowers the markers left after two passes no more than
after one. The router reports each end-of-line keep-out three times (the
marker's area and its two edges), so 882 M2 keep-out entries stand for
about 294 places. The routed database and its SPEF are the input of eco-10
(eco.rst, section 9).

14. Lower placement density (dens-02)
=====================================

The first pass leaves about 37,000 markers whatever the hold buffers and
the padding of four families, and the logic band is the densest part of
the die. dens-02 places the same synthesis with a target density of 0.50
instead of 0.60, with the padding of 6e01486, in a separate checkout at 3
threads beside route-10b, through the grt stage. ``make cell-density``
(scripts/cell_density.tcl) gives the cell area share of the 20 um squares
that are at least half free of macros:

.. table:: Target density 0.60 (pad-01) against 0.50 (dens-02)

   ========================================= ================ ================
   Figure                                    pad-01 (0.60)    dens-02 (0.50)
   ========================================= ================ ================
   placement, SS setup                       -14.2 ps         -6.4 ps
   placement, 90th percentile / largest      55.7 / 58.9%     47.8 / 49.2%
   tree stage, SS setup after repair         +1.1 ps          +0.3 ps
   tree stage, hold SS / FF                  +10.6 / +6.1 ps  +10.9 / +7.6 ps
   tree stage, hold buffers                  4,325            5,794
   grt stage global route, SS setup          -82.5 ps         -217.0 ps
   grt stage global route, SS TNS            -5,499 ps        -40,244 ps
   grt stage wire length                     1,463,726 um     1,613,408 um
   grt stage M2 / M3 use                     42.9 / 51.3%     48.4 / 58.2%
   grt stage after repair, SS setup          +12.0 ps         +23.4 ps
   grt stage after repair, hold SS / FF      +9.7 / +6.1 ps   +6.8 / +6.7 ps
   grt database, 90th percentile / largest   60.4 / 65.8%     51.8 / 56.9%
   grt database, squares above 60%           14               0
   area after the grt stage                  38,065 um2       38,201 um2
   ========================================= ================ ================

The lower density takes ten points off the densest squares and none is
above 60% after the grt stage, for 10% more wire and 1,469 more hold
buffers at the tree. The grt stage's global route read 217 ps of setup
that its repair then met, as in dens-01, whose route stage read 140 ps at
the zone pipeline's write-pointer loop. Whether the route stage's own
global route and repair hold timing here, and whether the first
detailed-route pass leaves fewer markers, has not been run, because
route-10b's router held the machine's memory. Its databases stay in the
separate checkout's build folder.
