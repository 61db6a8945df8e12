.. =============================================================================
.. eco.rst  Runs of the ECO stage on the routed database
.. =============================================================================

=====================================================
ECO Runs
=====================================================

1. Hold buffers and a route of the touched nets
===============================================

The ECO stage was first written to repair setup and hold on the extracted
routed database, lock the routed cells, legalize only the new ones and
route the nets on their pins again. eco-01 ran it on route-06's database.
With its extraction the flow's report read SS setup -10.6 ps and hold
-35.0 ps at SS and -29.5 ps at FF. Setup repair swapped 25 cells to a faster
threshold, and hold repair inserted 739 buffers. Legalization then stopped
on one of them:

.. code-block:: text

   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0046] Found 1305 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 739 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 370 sites horizontally, +/- 74 rows vertically.
   [INFO DPL-0035]  hold42261
   [ERROR DPL-0036] Detailed placement failed.

eco-02 allowed the new cells to move 60 um. Legalization passed, 1,402
cells were counted as added or resized, and the router started. Its pin
access covered only 5,303 pins, but its first pass then worked through the
whole die as on a fresh route:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:09:55, memory = 28415.61 (MB).

route-06's own first pass had reached 10% after 4 min 48 s and taken 2 h
02 min in all, leaving 34,801 markers. In this router a detailed route
started on a database read from disk routes every net again, so a route
of the touched nets costs a whole new route of the die and undoes the
repair passes. eco-02 was stopped there.

2. Threshold swaps only
=======================

The flavours of an ASAP7 cell share one layout apart from the implant
layers (the LEF views of BUFx2 in R, L and SL differ only in the RVT, LVT
and SLVT obstruction layers), so a threshold swap keeps every wire. The ECO
stage now makes only such swaps: setup repair with the vt_swap move alone,
and a swap of the driver of each pin over its slew limit to the next faster
flavour. It stops if any instance has been added, removed or changed in
anything but its flavour. Hold is reported and not repaired.

eco-03 crashed in its first swap, because the global router's callback on a
changed cell has nothing to update when no incremental global route is open:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

eco-04 opens an incremental global route around the swaps and ran in 7 min
20 s at 8 threads:

.. code-block:: text

   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   eco: place17934 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL for the slew at u_release.g_lane[1].u_lane.g_tag[14].consumed[0]$_DFF_P_/SE
   eco: 4 drivers swapped for slew, 11 pins still over
   eco: 29 threshold swaps
   === after the ECO
   SS setup: worst slack 11.8 ps, total negative slack 0.0 ps
   SS hold: worst slack -35.0 ps, not repaired by the ECO
   FF hold: worst slack -29.5 ps, not repaired by the ECO

.. table:: Flow report before and after eco-04 (func with the scan pins free, extracted)

   ================ ============ ============
   Figure           Before       After
   ================ ============ ============
   SS setup WNS     -10.6 ps     +11.8 ps
   SS setup TNS     -25.7 ps     0
   SS hold WNS      -35.0 ps     -35.0 ps
   FF hold WNS      -29.5 ps     -29.5 ps
   SLVT instances   3,955 (3.0%) 3,982 (3.0%)
   ================ ============ ============

On probe-route, the sign-off command had found 28 pins over their slew
limit at SS, 24 of them on net17933, a scan-enable net of
release lane 1 with 50 loads driven by place17934 (a BUFx5 of the L
flavour, now SL). Its worst pin read 320.7 ps at TT and 320.2 ps at FF,
so the wire rather than the driver sets the slew, and only a buffer would
mend it.

3. Consequences for the flow
============================

Hold on the routed database cannot be mended by this ECO. The grt stage
repairs hold with placement parasitics (+5.0 ps at FF after route-05's
repair), while extraction reads -29.5 ps at FF and -35.0 ps at SS. The
route stage's own global route, with its parasitics, had already read
-33.2 ps at FF and -21.1 ps at SS. The worst paths are scan shift links
between flops under different clock gates of one release lane and scan
inputs into their first flop. In one such path (u_release lane 0, tag 3 to
tag 7) the capture clock's last gated buffer drives 19.7 fF with 56 ps of
delay against 20 ps on the launch side. Hold therefore has to be repaired
before the detailed route. The route stage now does so with its own
global-route parasitics (Routing Runs, section 6), which needs a new detailed
route. Until then hold stands in signoff/pending.

A rebuild of the flow is needed in any case, since the scan-port
constraints and the scan stage (a buffer at every scan_out port) changed
after route-06. The database that sign-off read in this session is
route-06's, made with the earlier files, followed by the current ECO and
finish stages run by hand on it.

4. Patches removed by the extraction
====================================

signoff-01 (Sign-off Runs, section 3) found 31,245 M2 minimum-area markers,
70 open nets and 36,908 V1 enclosure markers in eco-04's final database.
eco-04 had extracted the design and then saved it, and the extraction had
removed the router's patches from the wires: the final DEF held 16 patch
rectangles against 211,861 in probe-route's, which had no ECO. The route
stage now writes a SPEF after saving its database, and the ECO reads it.

eco-05 ran the new ECO stage on route-06's database, with the SPEF made by
the route stage's closing commands in a separate session (build/dev, since
route-06 had run before they existed). Its swaps and figures equal
eco-04's (29 swaps, SS setup +11.8 ps, hold -35.0 ps SS and -29.5 ps FF),
and its final DEF holds 211,566 patch rectangles.

5. Swaps remove the wires of their nets
=======================================

The LVS check on eco-05's final database (lvs only, 557 s) still found 70
open nets, while the same check on probe-route's database, which had no
ECO, found none (and 98 shorts, as against 97). The nets named in the
report (net16542, _067007_, _067029_, _067043_, _067044_) have wires in
route-06's database and none in eco-05's. eco-06 repeated eco-05 without
closing the incremental global route and counted the nets on the pins of
the swapped cells:

.. code-block:: text

   probe: 84 nets of swapped cells without wires

A threshold swap through the resizer therefore removes the wires of the
nets on the cell's pins, like any other change, and only a detailed route,
which in this router starts again from the whole die, would restore them.
The ECO stage now makes no change: it reads the route stage's SPEF, reports
setup, hold, slew and capacitance, and passes the database on unchanged.
Timing is repaired in the route stage before its detailed route (Routing Runs,
section 6). The threshold swaps of eco-04 and eco-05 are dropped with it,
so route-06's SS setup of -10.6 ps after extraction would remain on that
database.

6. Overlap after the route stage's repair
=========================================

The finish stage stopped on route-08's database at its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_zone.entry_dirty\[3\]$_SDFF_PP0_ (SDFHx2_ASAP7_75t_L) overlaps place12550 (BUFx2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The route stage locks every placed cell before its repair. Its setup repair
upsized the register from SDFHx1 (25 sites) to SDFHx2 (26 sites) in place,
so the register grew one site into the buffer beside it, and the
legalization, which moves no locked cell, left the overlap to the detailed
route. The route stage now frees every cell whose master the repair
changed before it legalizes, and runs check_placement after (Routing Runs,
section 9).

For route-08 itself, the ECO stage (eco-07) finds overlapping neighbours in
each row and swaps the left cell to the widest drive of its family that
fits, with the same signal pins, by a master swap alone, which keeps the
wires. The router's vias on the register's pins were read from the
database before the swap: each lies on a pin shape that SDFHx1 also has
(QN at x 1.309 to 1.337 um inside SDFHx1's bar at 1.314 to 1.332 um, D, SI
and CLK on shapes common to both cells).

.. code-block:: text

   eco: u_zone.entry_dirty\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L, clear of place12550
   eco: 1 cells narrowed, 0 overlaps left
   === routed, extracted
   SS setup: worst slack 6.5 ps, total negative slack 0.0 ps
   SS hold: worst slack -24.2 ps
   FF hold: worst slack -13.0 ps

The finish stage then passed its placement check and wrote the final
database, netlist, SPEF and GDS in 11 min together with the ECO stage, and
the sign-off command's placement check passed on it (signoff-02).

7. Incremental detailed route on a routed database
==================================================

eco-08 probed once more whether a detailed route can mend a routed
database after buffer insertion, on route-08 in a separate build folder at
3 threads. The session read the route stage's SPEF, opened an incremental
global route, repaired hold to 3 ps with at most 2% new buffers, legalized
the new cells with every other cell locked, closed the global route and
started the detailed router:

.. code-block:: text

   eco: 187 cells added
   eco: 376 nets without wires, 90 s
   #stdCellPinCnt         = 460640
   [INFO DRT-0267] cpu time = 01:28:18, elapsed time = 00:29:29, memory = 5148.53 (MB), peak = 5222.52 (MB)
   [INFO DRT-0184] Done with 626791 vertical wires in 8 frboxes and 473708 horizontal wires in 11 frboxes.

The router gave access to every pin of the die and assigned tracks to as
many wires as route-09's fresh route (601,779 and 462,569), so it routes
the whole die again rather than the 376 open nets. The probe was stopped
at 11 GB, early in its first pass, to keep memory for route-10. Buffers and
new sizes therefore stay in the route stage, before its detailed route.

8. Threshold swaps on the database
==================================

A threshold swap made with odb's swapMaster, with no global route open in
the session, keeps every wire: the flavours share one layout apart from the
implant layers. The ECO stage now swaps flavours that way (eco-09, on
route-08 with its SPEF, 3 threads, about 5 min):

* hold: every cell of each path below 2 ps, both registers included, takes
  the next slower flavour where setup has 20 ps of room at its pins;
* setup: the same with the next faster flavour, where hold has the room;
* slew: the driver of each pin over its limit takes the next faster
  flavour.

A swap that takes a path of the other check below 2 ps is undone. A first
version that tried one cell at a time and timed each swap had not finished
its first round after 20 min, and then crashed on paths read before a swap
(``sta::Path::vertex``); the stage now reads every path out before it
swaps.

.. code-block:: text

   eco: 131 min endpoints below 2 ps, 256 swaps kept, 0 undone
   eco: 0 max endpoints below 2 ps, 0 swaps kept, 0 undone
   eco: 1 drivers of slew misses, 1 pins still over
   SS setup: worst slack 6.5 ps, total negative slack 0.0 ps
   SS hold: worst slack -17.8 ps
   FF hold: worst slack -9.1 ps

All 256 swaps went from L to R (172 scan flops, 84 buffers), and the
database still has a wire on every net. The capturing register counts:
without it the worst hold stayed at -24.2 ps, since that path runs from
scan_in[12] through one port buffer that is already of the R flavour, and
an SDFH of the R flavour has a shorter hold time. The slew pin
(place15359/A) kept its miss, because its driver has no faster flavour
that leaves hold the room.

.. table:: Flow report on route-08 before and after eco-09 (extracted, scan pins free)

   ================ ============ ============
   Figure           Before       After
   ================ ============ ============
   SS setup WNS     +6.5 ps      +6.5 ps
   SS hold WNS      -24.2 ps     -17.8 ps
   FF hold WNS      -13.0 ps     -9.1 ps
   R instances      93,871       94,127
   L instances      38,432       38,176
   ================ ============ ============

The remaining hold misses sit on paths whose cells have no slower flavour
left, so they have to be met by the route stage's repair.

9. ECO and finish on route-10b
==============================

eco-10 ran the ECO stage of bcd9759 and then the finish stage on
route-10b's database and SPEF (Routing Runs, section 13), in its separate
build folder at 4 threads. The route stage's repair had left hold at
+12.1 / +6.9 ps SS / FF on global-route parasitics with its own margins.
With the extracted SPEF the flow's report read:

.. code-block:: text

   === routed, extracted
   Design area 38225 um^2 59% utilization.
   SS setup: worst slack -28.0 ps, total negative slack -235.5 ps
   SS hold: worst slack 0.1 ps
   FF hold: worst slack -6.6 ps
   eco: 11 min endpoints below 2 ps, 23 swaps kept, 0 undone
   eco: 40 max endpoints below 2 ps, 332 swaps kept, 0 undone
   eco: 14 drivers of slew misses, 24 pins still over
   eco: 4 drivers swapped for slew
   eco: 359 threshold swaps in all
   === after the ECO
   SS setup: worst slack 12.0 ps, total negative slack 0.0 ps
   SS hold: worst slack 13.2 ps
   FF hold: worst slack -1.2 ps

The swaps were 271 R to L and 61 L to SL for setup, 23 L to R for hold,
and 4 for slew. The finish stage placed 798,317 fillers and wrote the
final database, netlist, DEF and SPEF, whose report equals the ECO's.

.. table:: Flow report on route-10b before and after eco-10 (extracted, scan pins free)

   ================ ============ ============
   Figure           Before       After
   ================ ============ ============
   SS setup WNS     -28.0 ps     +12.0 ps
   SS setup TNS     -235.5 ps    0
   SS hold WNS      +0.1 ps      +13.2 ps
   FF hold WNS      -6.6 ps      -1.2 ps
   Slew pins over   49           24
   ================ ============ ============

The route stage's hold margins by class (Routing Runs, section 11) left a
step to extraction of -6.6 ps at FF, against -13.0 ps on route-08 with a
5 ps margin everywhere. The worst slew pins sit on nets that the detailed
router took far from their global route. The net of _147814_/A (569 ps
against 320 ps) has a bounding box of 122 um and 360 um of wire, 217 um
of it on M3, and the net of _118778_/A (475 ps) has 95 um and 305 um. A
flavour swap cannot mend a threefold detour, so these misses go with the
markers of the congested band. A third miss, _143661_/A2 (350 ps), is a
register output that drives 111 um on M7 with an SDFHx1, which the route
stage's slew repair passed on global-route parasitics.

10. ECO and finish on dens-03 (eco-11)
======================================

The ECO stage of 2a3784b first ran on dens-03's routed database and SPEF
in dens-02's checkout at 8 threads. With the extracted SPEF the flow's
report read:

.. code-block:: text

   === routed, extracted
   SS setup: worst slack -6.0 ps, total negative slack -38.9 ps
   SS hold: worst slack -0.0 ps
   FF hold: worst slack -0.9 ps
   eco: 29 min endpoints below 2 ps, 32 swaps kept, 0 undone
   eco: 12 max endpoints below 2 ps, 141 swaps kept, 0 undone
   eco: 4 drivers of slew misses, 9 pins still over
   eco: 1 drivers swapped for slew
   eco: 174 threshold swaps in all
   === after the ECO
   SS setup: worst slack -1104.0 ps, total negative slack -70512.8 ps
   FF setup: worst slack -833.8 ps, total negative slack -46959.2 ps

The report after the swaps was wrong. A fresh session that read the saved
database and the same SPEF gave +2.5 ps at SS, and so did the finish
stage. Two reruns of the same stage on the same inputs, at 4 and at 8
threads, made the same 174 swaps and reported +2.5 ps after them, and a
full timing update from scratch in the same session changed nothing, so
the wrong figure was not repeated and its cause was not found. The stage
now finds the timing again from scratch before its last report, so that
the report rests on a complete update.

eco-11 is that stage (the commit after 76f3fdf) in the main build folder
on dens-03's routed database, followed by the finish stage and the GDS.

11. ECO and finish on ra-01 (eco-12)
====================================

eco-12 is the ECO stage of f504999 in the main build folder on ra-01's
routed database and SPEF at 8 threads (278 s), followed by the finish
stage (360 s) and the GDS. The flow's report read:

.. code-block:: text

   === routed, extracted
   SS setup: worst slack -10.5 ps, total negative slack -24.4 ps
   SS hold: worst slack -0.8 ps
   FF hold: worst slack -2.5 ps
   eco: 32 min endpoints below 2 ps, 37 swaps kept, 0 undone
   eco: 5 max endpoints below 2 ps, 77 swaps kept, 0 undone
   eco: 5 drivers of slew misses, 10 pins still over
   eco: 1 drivers swapped for slew
   eco: 115 threshold swaps in all
   === after the ECO
   SS setup: worst slack 9.7 ps, total negative slack 0.0 ps
   SS hold: worst slack 16.7 ps
   FF hold: worst slack -3.1 ps

Setup gained 7.2 ps on eco-11 and SS hold 16.7 ps, and the stage's
report read a hold miss at FF at the data-in port. The worst endpoints are
the registers of ``descriptor_data`` behind ``din_data``, from -3.06 ps at
bit 132 to -1.35 ps at bit 155 among the twelve worst. Each path already
runs through four BUFx2 of the R flavour and the R input buffer, the
slowest flavour that the restricted libraries keep, so no threshold swap
can slow it:

.. code-block:: text

                 247.2  247.2   clock network delay (propagated)
   0.7    6.6    0.6  247.9 v din_data[132] (in)
   0.5    4.6   11.8  259.7 v hold25381/Y (BUFx2_ASAP7_75t_R)
   2.2    8.5   17.3  299.5 v input294/Y (BUFx4_ASAP7_75t_R)
   2.3    9.5   15.5  314.9 v hold20981/Y (BUFx2_ASAP7_75t_R)
                 303.5  303.5   clock network delay (propagated)
                        311.5 ^ descriptor_data[132]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -3.1   slack (VIOLATED)

The hand-off read-back of the final database (``make handoff-check``,
which reads the extracted SPEF before the mode file, as sign-off does)
gave the same worst setup but a different hold at the inputs:

.. code-block:: text

   handoff_check: timing: SS setup worst             9.65         9.65       0.000
   handoff_check: timing: FF hold worst              2.42         2.42       0.000
   handoff_check: timing: FF hold inputs            12.34        12.34       0.000

The worst input hold differs by 15.4 ps between the two readings (-3.06
against +12.34 ps). The port budgets count from the mean clock arrival,
whose reference register the mode file picks when it is read. The ECO
stage reads the mode file before the SPEF, so it picks that register on
unannotated wires, which is the likely cause. It was not confirmed by
reading the mode file again in the ECO's session. If it holds, the stage's
input hold figures are pessimistic, and the fix is to read the mode file
again after the parasitics in the ECO and route stages.

12. ECO and finish on route-11 (eco-13)
=======================================

eco-13 is ``make eco final gds THREADS=12`` of c01c327 in the main build
folder on route-11's routed database and SPEF. From c01c327 the ECO and
finish stages read the mode file after the SPEF, as sign-off does, so the
port budgets' reference register is picked on annotated clock arrivals
(section 11). On look-02's grt database, reading the mode file before
and after the parasitics moved the worst input hold from +21.0 to +8.9 ps
at FF and from +50.0 to +19.5 ps at SS, and a session that read the
mode file once after the parasitics gave the second figures exactly. The
ECO stage took 183 s and the finish stage 285 s. The stage's report read:

.. code-block:: text

   === routed, extracted
   SS setup: worst slack -17.9 ps, total negative slack -74.4 ps
   SS hold: worst slack 1.0 ps
   FF hold: worst slack -0.4 ps
   eco: 5 min endpoints below 2 ps, 10 swaps kept, 0 undone
   eco: 18 max endpoints below 2 ps, 200 swaps kept, 0 undone
   eco: 5 drivers of slew misses, 7 pins still over
   eco: 0 drivers swapped for slew
   eco: 210 threshold swaps in all
   === after the ECO
   SS setup: worst slack 10.3 ps, total negative slack 0.0 ps
   SS hold: worst slack 6.5 ps
   FF hold: worst slack 2.6 ps

The finish stage's report, on its own extraction of the filled database,
gave the same four slacks. Seven pins stay over the slew limit at SS,
five of them scan inputs of release-lane registers (worst
``u_release.g_lane[1].u_lane.g_tag[5].expected[3]/SI`` at 336.0 ps
against 320 ps). None of their five drivers was swapped. The stage keeps
a driver that has no faster permitted flavour (there is no SLVT
flip-flop) or whose swap takes hold below its floor, and its log does not
say which reason held for each. The stage adds no buffer on a routed
database.

13. ECO and finish on route-13 (eco-14)
=======================================

eco-14 is ``make eco final gds THREADS=12`` of 1d078e3 in the main build
folder on route-13's routed database and SPEF (Routing Runs, section 21).
The ECO stage took 209 s, the finish stage 242 s and the GDS 24 s. On
the extracted database the route had lost 39 ps of setup against the
global route's estimate, and hold at FF was 0.3 ps short:

.. code-block:: text

   === routed, extracted
   SS setup: worst slack -41.7 ps, total negative slack -1151.5 ps
   SS hold: worst slack 13.8 ps
   FF hold: worst slack -0.3 ps
   eco: 7 min endpoints below 2 ps, 13 swaps kept, 0 undone
   eco: 117 max endpoints below 2 ps, 639 swaps kept, 0 undone
   eco: 6 drivers of slew misses, 41 pins still over
   eco: 3 drivers swapped for slew
   eco: 655 threshold swaps in all (build/append_reorder/7_eco_swaps.txt)
   === after the ECO
   SS setup: worst slack 2.5 ps, total negative slack 0.0 ps
   SS hold: worst slack 13.8 ps
   FF hold: worst slack 2.0 ps

The 639 setup swaps took 543 cells from R to L and 96 from L to SL, and
the 13 hold swaps took flip-flops from L to R, among them
``u_zone.entry_record[708]``, the start of the worst hold path into the
WP SRAM's write data at the route stage. The finish stage's report, on
its own extraction of the filled database, gave the same four slacks.

Forty-one pins stay over the slew limit at SS (route-11 with eco-13:
seven). Twenty-two are inputs of one group of cells (``_1861xx_`` and
``_1862xx_``, 322.4 to 334.6 ps), twelve are scan-enable inputs of the
walkers' queue registers (up to 324.9 ps), and the worst is the scan
input of ``u_release.g_lane[3].u_lane.g_tag[21].lba[37]`` at 358.4 ps
against 320 ps. The other six are a second scan input, two register
outputs and three gate inputs, one of them the buffer of scan_out[3]. The stage adds no buffer on a routed database, so these
wait for a route stage whose repair sees them. Their drivers were not
traced.

14. ECO and finish on route-14 (eco-15)
=======================================

eco-15 is the ECO stage (160 s), the finish stage (229 s) and the GDS of
``make route eco final gds THREADS=12`` on route-14, at 24d00a3's flow
(Routing Runs, section 22). No cell needed narrowing, and 126 threshold
swaps (eco-14: 655) met setup and hold on the flow's extraction:

.. code-block:: text

   === routed, extracted
   SS setup: worst slack -42.6 ps, total negative slack -184.8 ps
   SS hold: worst slack -1.9 ps
   FF hold: worst slack 0.6 ps
   eco: 2 min endpoints below 2 ps, 4 swaps kept, 0 undone
   eco: 14 max endpoints below 2 ps, 122 swaps kept, 0 undone
   eco: 3 drivers of slew misses, 5 pins still over
   === after the ECO
   SS setup: worst slack 5.4 ps, total negative slack 0.0 ps
   SS hold: worst slack 8.7 ps
   FF hold: worst slack 2.1 ps

Five pins stay over the slew limit at SS on the flow's extraction
(eco-14: 41). Three are scan inputs of release-lane LBA registers, the
worst ``u_release.g_lane[2].u_lane.g_tag[7].lba[14]/SI`` at 331.5 ps
against 320 ps, and the other two are within 1 ps of the limit. The group
of 22 inputs on one placement buffer's net and the twelve walker
scan-enable inputs of eco-14 are gone, which is what the fanout limit of
32 was for.
