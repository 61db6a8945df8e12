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

2. Timing checks on probe-route
===============================

The timing groups of the sign-off command (corners, parasitics, slack,
clocks, electrical) ran on probe-route's final database, before any ECO,
through a copy of the configuration that named it (3 cores, 81 min for
the clocks check alone). Three findings changed the project files:

.. code-block:: text

   fail setup/shift/SS: -1.5274 ns (at least 0), scan_in[15] to u_xlat.u_response_fifo.g_entry[3].stored[7]$_DFF_P_/SI; 16 of 54858 endpoints miss, by 18.33 ns in all
   fail output_setup/shift/SS: -1.1142 ns (at least 0), u_xlat.u_response_fifo.g_entry[2].stored[46]$_DFF_P_/QN to scan_out[15]; 16 of 589 endpoints miss, by 16.41 ns in all
   fail slew/func/SS: 28 pins over; worst u_release.g_lane[1].u_lane.g_tag[8].u_progress_gate.u_icg/SE 0.3432 ns (at most 0.32)
   fail port_buffers: 33 ports meet logic with no buffer or pad between: scan_out[12], scan_out[14], scan_out[4], scan_out[5], scan_out[6] and 28 more

The constraints timed every scan port against both clocks, so scan_in[15]
(chain 15, on trans_clk) also had a core_clk budget, and the path fell
under the one-period bound between the clocks. Each scan port is now timed
against its own chain's clock only. The slew misses led to the driver swaps
of the ECO stage (ECO Runs). The scan stage now puts a buffer at every
scan_out port, which the last flop of a chain drove directly. The scan and
tree stages ran with it on a trial copy of route-05's placement: the 16
chains trace, and the tree stage legalized the buffers with the same repair
figures as cts-03 (11,483 hold buffers, SS setup +3.4 ps). The other ports
in the list of 33 were not identified, since the check prints five.

Hold missed in both modes at every corner (-30.9 ps at SS, -28.5 ps at FF,
313 endpoints at FF in func), and clock-pin slew at TT read 66.8 ps against
60 ps on 9 of 26,180 register clock pins. Port-register skew passed.

3. Full run
===========

signoff-01 is the first run of the whole command on the routed design, at
10 cores with --record, in 2 h 26 min. It read route-06's database after
eco-04 and the finish stage (780,133 fillers), both run by hand on that
database with the files of commits ec569fb to 377f8a9, since the scan-port
constraints had changed after route-06 and make would have rebuilt every
stage. Its last line:

.. code-block:: text

   SIGNOFF FAIL append_reorder (not signed off): 20 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that passed are lock, design, bench, coverage, mutants (seven
survivors, each named in the run's notes), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, corners, sdc,
constrained and exceptions. The timing figures are these.

.. table:: Worst slack by mode and corner (signoff-01)

   ====== ====== ============ ============ ==========================
   Mode   Corner Setup (ps)   Hold (ps)    Hold endpoints that miss
   ====== ====== ============ ============ ==========================
   func   SS     +12.9        -29.2        9 of 54,842
   func   TT     +200.1       -26.5        46
   func   FF     +263.9       -29.0        317
   shift  SS     +527.3       -29.2        9
   shift  TT     +640.5       -26.5        46
   shift  FF     +696.6       -29.0        317
   ====== ====== ============ ============ ==========================

The other figures of the run are listed below.

.. table:: Further figures of signoff-01

   ============================== ==============================================
   Figure                         Value
   ============================== ==============================================
   Placed cells, area             123,446 cells, 19,174 um2, 59.2% of the core
   Wire                           1,072,570 um
   Power, workload at TT          122.8 mW (98.8 mW of it the SRAM estimates)
   Static IR drop                 0.76% VDD (5.34 mV), 0.69% VSS
   Port-register skew at SS       50.5 ps on core_clk (bar 58.8 ps)
   Register clock slew at TT      66.8 ps, 9 of 26,180 pins over 60 ps
   Port buffers                   33 ports with none
   Routing check                  70 open nets, 199 shorts, 31,245 M2 minimum-area markers
   DRC deck, 138 of 690 windows   36,908 V1.M2.EN.2, 2,509 M3.S.6, 352 M2.S.6
   LVS                            92 shorts, 70 opens, 33 wires missing from the GDS
   ============================== ==============================================

The layout checks found far more than route-06's 3,972 router markers. The
cause is in the ECO stage, which extracted the design and then saved it,
while extraction had removed the router's patches from the wires. The DEF
of the final database holds 16 patch rectangles, against 211,861 in that
of probe-route, which was finished from route-06's database without the
ECO. Patches of this kind are what mends minimum-area and via-enclosure
markers. The route stage now writes the SPEF for the ECO after it has
saved its database, and the ECO reads it instead of extracting.

The project's own checks ran on the same final netlist, outside make's
signoff target so that no stage was rebuilt (build/dev, not committed):
check-netlists (no removed cell in the synthesized, placed, tree, routed,
ECO and final netlists; SLVT 3.0% in the ECO netlist and 2.3% of the
911,480 cells of the final one), check-outline, check-floorplan, scan-sim
(16 chains, both random starts), xcheck (cmd_ready rises at core_clk edge
259 after reset), and the four tests, each of which failed on its bad
input as it should.

4. Layout checks with the patches kept
======================================

To tell the ECO's damage from route-06's own markers, the drc and lvs
checks ran on probe-route's final database (route-06 finished without any
ECO, 211,861 patch rectangles in its DEF) through the probe configuration,
and lvs on eco-05's. Both are partial runs, not sign-off figures.

.. table:: Layout checks by database

   ============================ ============== ============== ==============
   Item                         signoff-01     probe-route    eco-05
   ============================ ============== ============== ==============
   DRC V1.M2.EN.2               36,908         0              not run
   DRC M3.S.6 and M2.S.6        2,861          0              not run
   DRC other judged rules       126            104            not run
   LVS shorts                   92             98             97
   LVS open nets                70             0              70
   LVS wires missing in GDS     33             0              0
   ============================ ============== ============== ==============

With the patches kept, the DRC deck judges seven rules with 104 markers in
138 windows (M4 spacing and bends, V4 to V6 spacing, one V6 pair in the
grid's via arrays), all beside route-06's router markers. The open nets
follow the ECO's threshold swaps, which removed the wires of the nets on
the swapped cells (ECO Runs, section 5), and the shorts are route-06's own.

5. Full run on the current RTL
==============================

signoff-02 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on route-08
with eco-07 and the finish stage, the first routed database of the RTL with
two host reads in each reorder entry. The command took 2 h 05 min at
``-j 10``, the routing check alone 2 h 05 min.

.. code-block:: text

   SIGNOFF FAIL append_reorder (not signed off): 21 passed; failed: parasitics, clocks, electrical; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/SS: -0.019163 ns (at least 0), scan_in[12] to u_release.g_lane[0].u_lane.g_tag[29].error_offset_q[11]$_DFF_P_/SI; 2 of 56280 endpoints miss
   fail hold/func/FF: -0.010966 ns (at least 0), scan_in[12] to u_release.g_lane[0].u_lane.g_tag[29].error_offset_q[11]$_DFF_P_/SI; 78 of 56280 endpoints miss
   fail slew/func/SS: 1 pins over; worst place15359/A 0.3284 ns (at most 0.32)
   fail shorts: 97 shorts
   fail pending/*: nothing fails under the pending row append_reorder:parasitics:*: remove the row

The table compares the two full runs.

.. table:: Full sign-off runs

   ================= ======================== ==========================================
   Figure            signoff-01 (route-06)    signoff-02 (route-08)
   ================= ======================== ==========================================
   setup, SS         +0.0129 ns               +0.0065 ns
   hold, SS / FF     -0.0292 / -0.0290 ns     -0.0192 / -0.0110 ns
   hold endpoints FF 317                      78
   routing check     70 open nets, 199 shorts 26 of 29 rule items fail, no open net
   LVS               92 shorts, 70 opens      97 shorts
   DRC               36,908 V1.M2.EN.2 and    nine classes beyond a stock block's
                     ten further classes      (45 M4.S.2, 28 M4.AUX.3, 20 V4.S.1-2-3)
   clock-pin slew    9 pins over 60 ps at TT  none over
   port buffers      33 ports without         none without
   IR drop VDD / VSS 0.76 / 0.69%             0.70 / 0.79%
   power             not recorded here        123.5 mW
   ================= ======================== ==========================================

The failed checks parasitics and clocks failed only on their pending rows,
which had nothing left to hold and are removed, as is the port-buffer row.
electrical failed on one input pin at SS and on that stale row. The slew
miss has a pending row of its own. The project's checks passed in the same
run (check-netlists, check-outline, check-floorplan, scan-sim, xcheck and
their bad cases) except test-check-outline, whose expected finding named
the utilization figure of the synthesis before the two-read entries (53.6%
against 54.2% now). The test now expects the finding without the figure
and passed when run alone after the sign-off run.

6. Run on the current flow's database
=====================================

signoff-03 is ``signoff run signoff/append_reorder.toml -j 10`` with its
own output folder on the final database of eco-10 (route-10b, its ECO and
finish stage, ECO Runs, section 9), in a separate checkout of dbd704e's
parent whose build folder links that database. It is not a ``make
signoff`` from a clean checkout, and it ran without ``--record``. The
command took 2 h 03 min, the routing check 2 h 02 min of it.

.. code-block:: text

   SIGNOFF FAIL append_reorder (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF: -0.001242 ns (at least 0), u_release.g_lane[3].u_lane.g_tag[17].lba[14]$_DFF_P_/QN to u_release.g_lane[3].u_lane.g_tag[9].lba[14]$_DFF_P_/SI; 1 of 56280 endpoints miss
   fail slew/func/SS: 24 pins over; worst _147814_/A 0.5611 ns (at most 0.32), _118778_/A 0.4705 ns (at most 0.32)
   fail shorts: 101 shorts
   fail cell_area_um2: 18711, recorded as 19823 (within 396)
   fail wire_length_um: 1.2152e+06, recorded as 1.1137e+06 (within 2.23e+04)

The record check compares the figures with runs/signoff.csv, which holds
signoff-02's, and fails because the run was not recorded. Every other
failing item stands under a pending row. The table compares it with
signoff-02.

.. table:: Sign-off runs on route-08 and route-10b

   ================= ========================================== ==========================================
   Figure            signoff-02 (route-08, eco-07)              signoff-03 (route-10b, eco-10)
   ================= ========================================== ==========================================
   setup, SS         +0.0065 ns                                 +0.0120 ns
   hold, SS / TT/ FF -0.0192 / -0.0128 / -0.0110 ns             +0.0132 / +0.0078 / -0.0012 ns
   hold endpoints    2 at SS, 78 at FF                          1 at FF
   slew, SS          1 pin over                                 24 pins over, worst 0.561 ns
   routing check     26 of 29 rule items fail                   31 of 34 rule items fail
   LVS               97 shorts                                  101 shorts
   DRC               nine classes beyond a stock block's        nine classes beyond a stock block's
                                                                (45 V4.S.1-2-3, 30 M4.S.2, 28 M4.AUX.3)
   clock-pin slew TT none over 60 ps                            57.3 ps worst, none over
   port skew, SS     passes                                     51.9 ps against 58.8 ps (core_clk)
   IR drop VDD / VSS 0.70 / 0.79%                               0.70 / 0.70%
   power (TT)        123.5 mW                                   123.8 mW
   cell area         19,823 um2                                 18,711 um2
   wire length       1,113,700 um                               1,215,200 um
   ================= ========================================== ==========================================

The route stage's hold margins by class leave one scan hop 1.2 ps short
at FF, where both flops already have the slowest flavour that the
restricted libraries keep, so the ECO's swaps cannot reach it. The slew
misses sit on nets that the router took up to three times their bounding
box (ECO Runs, section 9). The routing, DRC and LVS findings are the
4,501 markers that route-10b's two passes left. Of the project's own
checks, check-netlists ran on the same build folder and passed: no removed
cell in the synthesized, placed, tree, routed, ECO and final netlists, and
SLVT at 8.3%, 3.6%, 3.4%, 3.5%, 3.5% and 2.8% of their instances. scan-sim,
xcheck, check-outline and check-floorplan were not run on this database,
since their Verilator and OpenROAD sessions would have shared the machine
with a detailed route.

7. Full run on the flow at density 0.50 (signoff-04)
====================================================

signoff-04 is ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` in a
clean clone of bd16ef6 whose build folder links the cache. Every stage
hash matched, so ``make final gds`` rebuilt nothing, and the databases
are those of dens-02 and dens-03 with eco-11 (Routing Runs, section
17, and ECO Runs, section 10). The run took 7,522 s (2 h 05 min), of
which the routing check took 7,495 s, and the project's checks passed
beside it.

.. code-block:: text

   SIGNOFF FAIL append_reorder (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 258.77 ps (at most 60), u_zone.entry_record[98]$_DFF_P_/CLK; 238 of 26830 pins over
   fail slew/func/SS: 9 pins over; worst u_release.g_lane[3].u_lane.g_tag[13].lba[39]$_DFF_P_/SI 0.3481 ns (at most 0.32)
   fail shorts: 99 shorts
   PASS  slack        36 of 36 items passed, 2540 s
   OPEN  routing      3 of 32 items passed, 7495 s
   make signoff-checks: every check passed

Setup and hold are met at every corner in both modes, so the hold row
left signoff/pending. The routing, DRC, LVS and slew findings stand
under their pending rows. The clocks check fails on an item that no row
covers.

.. table:: Sign-off runs at density 0.60 and 0.50

   ================== ========================================== ==========================================
   Figure             signoff-03 (route-10b, eco-10)             signoff-04 (dens-03, eco-11)
   ================== ========================================== ==========================================
   setup, SS          +0.0120 ns                                 +0.0025 ns
   hold, SS / TT / FF +0.0132 / +0.0078 / -0.0012 ns             +0.0043 / +0.0078 / +0.0022 ns
   slew, SS           24 pins over, worst 0.561 ns               9 pins over, worst 0.348 ns
   clock-pin slew TT  57.3 ps worst, none over 60 ps             258.8 ps worst, 238 pins over 60 ps
   port skew, SS      51.9 ps (at most 58.8 ps)                  44.4 ps (at most 58.8 ps)
   routing check      31 of 34 rule items fail                   29 of 32 rule items fail, 205 shorts
   LVS                101 shorts                                 99 shorts
   DRC                nine classes beyond a stock block's        ten classes beyond a stock block's
   IR drop VDD / VSS  0.70 / 0.70%                               1.17 / 0.70%
   power (TT)         123.8 mW                                   124.5 mW
   cell area          18,711 um2                                 18,859 um2
   wire length        1,215,200 um                               1,347,334 um
   ================== ========================================== ==========================================

The 238 clock pins are registers of the zone pipeline's write-back
buffer (u_zone.entry_record) on the leaf nets of its gated clocks. A
flow session on the final database and SPEF traced the worst pin at SS:

.. code-block:: text

    18   33.776   16.616   27.633  481.290 ^ clkbuf_3_4__f_u_zone.g_entry[7].u_entry_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
                 260.609   86.266  567.555 ^ u_zone.entry_record[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer switches in 17 ps, and the net then takes 86 ps and
leaves 261 ps of slew at the pin. Its 170 um of wire lie on M2 (37 um),
M3 (114 um) and M4 (19 um) in the DEF, and its SPEF holds 6.8 kOhm with
13 segments above 100 Ohm. Over the whole final DEF, the 2,024 clock
nets named as leaves carry 90% of their wire on M2 to M4 and the other
1,599 clock nets 42%, so the route stage's clock range of M5 to M7 does
not hold at the leaves. route-10b's final DEF had the same share (72% of
all clock wire on M2 to M4), but its leaves were shorter at the higher
density and stayed below 60 ps. The route stage's global route already
puts the leaves on the lower layers (Routing Runs, section 18), and a
new route of these nets needs the route stage again, so the item is
listed in signoff/pending.

The IR drop on VDD rose from 0.70% to 1.17%, at a port buffer on the west
edge (wire26439 at 2.754, 244.89 um), within the limit of 3%.

The record check wrote the figures to runs/signoff.csv. Of the project's
own checks, check-netlists passed with SLVT at 8.3%, 3.4%, 3.4%, 3.5%,
3.5% and 3.4% of the synthesized, placed, tree, routed, ECO and final
instances, scan-sim traced and shifted all 16 chains (chain 5 the
longest at 1,769 flops), xcheck found no unknown control output after
reset (cmd_ready rises at core_clk edge 259), check-outline and
check-floorplan passed, and each of their tests failed on its bad case.

8. Release bars (release-01)
============================

release-01 is ``signoff run signoff/append_reorder.toml --release -j 11``
with its own output folder, in a clean clone of 10b64a3 whose build folder
links the cache, on the database of signoff-04. It took 7,232 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2553 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL append_reorder (not signed off): 24 passed; failed: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars a pending row does not excuse a failing item, so
the four open checks of signoff-04 count as failed beside clocks. Their
items and figures equal signoff-04's. The record check compared the run
with the figures that signoff-04 had written to runs/signoff.csv and
found all 20 within 2%.

9. Full run on the resistance-aware route (signoff-05)
======================================================

signoff-05 is ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` in a
clean clone of f504999 whose build folder links the cache, on the
databases of ra-01 and eco-12 (Routing Runs, section 19, and
ECO Runs, section 11). It took 10,864 s (3 h 01 min), most of it in
the routing check, and the project's checks passed beside it.

.. code-block:: text

   SIGNOFF OPEN append_reorder (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical
   make signoff-checks: every check passed
   make signoff: every part passed

Setup and hold are met at every corner in both modes (36 of 36 slack
items). Every failing item stands under a pending row. The machine that
ran it was replaced before the record was committed, so its report
folder and the figures that ``--record`` wrote are lost, and
runs/signoff.csv still holds signoff-04's figures. The figures below were
copied from the run's output while it ran.

.. table:: Sign-off runs before and after the resistance-aware route

   ================== ========================================== ==========================================
   Figure             signoff-04 (dens-03, eco-11)               signoff-05 (ra-01, eco-12)
   ================== ========================================== ==========================================
   setup, SS          +0.0025 ns                                 +0.0097 ns
   hold, SS / TT / FF +0.0043 / +0.0078 / +0.0022 ns             +0.0183 / +0.0113 / +0.0024 ns
   slew, SS           9 pins over, worst 0.348 ns                10 pins over, worst 0.344 ns
   clock-pin slew TT  258.8 ps worst, 238 pins over 60 ps        111.4 ps worst, 11 pins over 60 ps
   routing check      29 of 32 rule items fail, 205 shorts       31 of 34 items fail
   LVS                99 shorts                                  96 shorts
   DRC                ten classes, 86 markers                    seven classes, 124 markers
   IR drop            1.17% VDD, 0.70% VSS                       passed
   power (TT)         124.5 mW                                   124.3 mW
   cell area          18,859 um2                                 18,821 um2
   wire length        1,347,334 um                               1,346,600 um
   ================== ========================================== ==========================================

The worst clock pin is u_release.g_queue[1].data[255]/CLK at 111.38 ps.
Four of the eleven pins are one register of each release output queue,
which hangs on the upper net of its queue's gated clock with no leaf
buffer. Six are write-back buffer registers of u_zone.g_entry[0] at 60.4
to 62.0 ps on one 102 um leaf net. The worst slew pin is
stage_write_data[61]/SI at 0.3443 ns. The seven DRC classes are 43
V6.S.1-2-3, 24 V4.S.1-2-3, 18 M4.S.2, 14 M4.S.1, 11 V5.S.1-2-3, 8
M4.AUX.3 and 6 M6.S.1 markers.

10. Full run on the release look-ahead layout (signoff-06)
==========================================================

signoff-06 ran the command with ``--record`` on the databases of route-11
and eco-13 (Routing Runs, section 20, and ECO Runs, section 12) in the
main build folder, at c01c327's flow and 03b7f37's RTL, in two parts side
by side, each with its own output folder: the routing check alone at two
threads (2,638 s), and every other check at nine threads (5,011 s, most of
it in exceptions, constrained, clocks and sdc). ``make signoff-checks``
ran before it.

.. code-block:: text

   OPEN  routing      3 of 35 items passed, 2638 s
   FAIL  drc          3 of 16 items passed, 3121 s
   FAIL  ir           1 of 2 items passed, 5007 s
           fail drop/VDD: 4.2559 % (at most 3), 29.8 mV at wire32541 (2.754, 244.89)
   SIGNOFF FAIL append_reorder (not signed off): 22 passed; failed: ir, drc; open: lvs, clocks, electrical
   make signoff-checks: every check passed

Setup and hold are met at every corner in both modes (36 of 36 slack
items, setup +10.3 ps at SS, hold +2.6 ps at FF). The bench passed 16 of
16 runs, and the mutants check passed with 93.3% of its draw killed
(survivors 7, 15, 99 and 101). The DRC check fails on six rule classes
that no pending row named (M5.S.1, M5.S.2, M6.AUX.3, M6.S.2, M7.S.1 and
M7.S.2, 16 markers), beside seven listed classes with more markers than
in signoff-05. Every one of the 192 judged markers lies within 0.5 um of
a marker in the detailed router's report after its second pass. The deck
ran on 138 of the die's 690 windows.

.. table:: Sign-off runs before and after the release look-ahead

   ================== ========================================== ==========================================
   Figure             signoff-05 (ra-01, eco-12)                 signoff-06 (route-11, eco-13)
   ================== ========================================== ==========================================
   synthesized cells  99,901                                     116,446
   setup, SS          +0.0097 ns                                 +0.0103 ns
   hold, SS / TT / FF +0.0183 / +0.0113 / +0.0024 ns             +0.0065 / +0.0061 / +0.0026 ns
   slew, SS           10 pins over, worst 0.344 ns               7 pins over, worst 0.336 ns
   clock-pin slew TT  111.4 ps worst, 11 pins over 60 ps         69.3 ps worst, 35 pins over 60 ps
   routing check      31 of 34 items fail                        32 of 35 items fail, 245 shorts
   LVS                96 shorts                                  125 shorts
   DRC                seven classes, 124 markers                 13 classes, 192 markers
   IR drop VDD / VSS  passed                                     4.26% (failed) / 0.70%
   power (TT)         124.3 mW                                   128.4 mW
   cell area          18,821 um2                                 21,488 um2
   wire length        1,346,600 um                               1,521,200 um
   ================== ========================================== ==========================================

The IR drop sits on the top row under the SGL0 macro (row 898, 244.62 to
244.89 um), whose VDD rail falls linearly from 0.699 V at x = 42 um to
0.670 V at the west edge, where the data-in port buffers sit. The pdn
stage's log of this floorplan holds fourteen PDN-0195 warnings, each
removing the seven M2-M5 vias of one VDD crossing at y = 244.885 um (under
SGL0) or 51.035 um (over SGL1). The core's M5 straps stop at the macro
grid's 2 um halo and there end 9 nm above that rail, short of the VIA45
enclosure, so pdngen drops the stack and the rail is fed only from its
east end, 40 um away. signoff-04 measured 1.17% at the same point with
fewer cells in the row. A pdn trial on the same floorplan with the halo
at 1.8 um above and below the macros placed every stack and reported no
PDN-0195, and its core straps still end 1.87 um from the macro grid's M5
straps. The flow takes that halo from 49d6d1b on, and no layout run has
used it yet.

A probe after the run (OpenSTA at TT on the final database and its SPEF)
traced the 35 clock pins over 60 ps to two leaf nets, both driven by a
BUFx12: clknet_3_7__leaf_u_zone.g_entry[7].u_entry_gate.gated_clk with 15
of its 22 sinks over (61.8 to 69.35 ps), and the same leaf of g_entry[1]
with 20 of its 23 sinks over (61.0 to 66.3 ps). The registers of each lie at x = 47 to 88 um and y = 268 to
293 um, on both sides of the WP SRAM (x = 56 to 72 um), so the leaf wire
runs around or over the macro. The tree builder's clusters take no
account of macros, and no fix was tried.
The slew pins at SS are scan inputs and gate inputs on nets that the
detailed router lengthened around its markers. The record check wrote 17
figures to runs/signoff.csv, and the routing part one more (wire length).
Of the project's own checks, check-netlists passed with SLVT at 8.4%,
3.2%, 3.2%, 3.9%, 3.9% and 3.9% of the synthesized, placed, tree, routed,
ECO and final cells, scan-sim traced and shifted all 16 chains, xcheck
found no unknown control output after reset, check-floorplan passed, and
each of their tests failed on its bad case.

11. Full run on the arrival-aware lane layout (signoff-07)
==========================================================

signoff-07 ran the command with ``--record`` on the databases of route-13
and eco-14 (Routing Runs, section 21, and ECO Runs, section 13) in the
main build folder, at 1d078e3's flow and 9a9685e's RTL, in two parts side
by side with their own output folders: the routing check alone at two
threads (2,914 s), and every other check at nine threads (5,859 s).
``make signoff-checks`` ran beside them at three threads.

.. code-block:: text

   OPEN  routing      3 of 37 items passed, 2912 s
   FAIL  drc          3 of 18 items passed, 1479 s
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (138.45, 227.41) ...; stock blocks have none
           fail rule/V3.S.2: 2 of 'Min. corner-to-corner spacing between two V3 instances ...' at (138.55, 4.31) ...
   FAIL  electrical   9 of 13 items passed, 2743 s
           fail slew/func/FF: 34 pins over; worst _186274_/A1 0.3346 ns (at most 0.32)
   FAIL  clocks       15 of 17 items passed, 5438 s
           fail port_skew/func/SS/core_clk: 0.064386 ns (at most 0.0588), u_zone.g_queue[0].stored_entry[23]$_DFF_P_/CLK at 0.3966, mean 0.461
           fail pending/slew/*/TT: nothing fails under the pending row append_reorder:clocks:slew/*/TT: remove the row
   FAIL  ir           2 of 3 items passed, 5838 s
           fail pending/drop/VDD: nothing fails under the pending row append_reorder:ir:drop/VDD: remove the row
   SIGNOFF FAIL append_reorder (not signed off): 22 passed; failed: ir, drc, clocks, electrical; open: lvs
   make signoff-checks: every check passed

Setup and hold are met at every corner in both modes (36 of 36 slack
items). The bench passed 16 of 16 runs, gatesim 24 of 24, and the mutants
check passed with 93.3% of its draw killed (survivors 7, 12 and 99, as
in bench-11). The power grid of 49d6d1b keeps the via stacks at the
SGL macros, and IR drop fell from 4.26% to 0.70% on VDD, now at the
completion SRAM. The clock pins on the two write-back entry leaf nets
that straddle the WP SRAM no longer exceed 60 ps at TT (worst 53.5 ps
over 30,984 pins). Both checks failed only because their pending rows
no longer matched a miss, and the rows were removed after the run.

Four items failed that no pending row named. One port register,
``u_zone.g_queue[0].stored_entry[23]``, receives its clock 64.4 ps before
the mean arrival of the core_clk port registers at SS, against 58.8 ps.
The ECO stage never changes the clock network, and the cause in the tree
was not traced. At FF, 34 pins exceed the slew limit: 22 inputs among
the 86 loads of net24753, driven by one placement buffer that the ECO
stage had already swapped to SLVT for the same miss, and 12 scan-enable
inputs of the walkers' queue registers. The command notes that one set
of RC rules serves both corners, and the same pins are under the limit
at TT (worst 318.2 ps). The DRC check found two new classes, M5.AUX.3
and V3.S.2, with two markers each. A comparison of the 362 judged
markers with the detailed router's report (7_route_drc.rpt, after its
two passes) found every one within 0.5 um of a router marker. Each of
these four items now has a pending row with its figure and cause.

The table below compares the run with signoff-06.

.. table:: Sign-off runs before and after the arrival-aware lanes

   ================== ========================================== ==========================================
   Figure             signoff-06 (route-11, eco-13)              signoff-07 (route-13, eco-14)
   ================== ========================================== ==========================================
   synthesized cells  116,446                                    127,465
   setup, SS          +0.0103 ns                                 +0.0025 ns
   hold, SS / TT / FF +0.0065 / +0.0061 / +0.0026 ns             +0.0138 / +0.0086 / +0.0020 ns
   slew, SS / FF      7 pins over / none                         7 pins over / 34 pins over
   clock-pin slew TT  69.3 ps worst, 35 pins over 60 ps          53.5 ps worst, none over
   port skew, SS      within 58.8 ps                             64.4 ps at one register
   routing check      32 of 35 items fail, 245 shorts            34 of 37 items fail, 484 shorts
   LVS                125 shorts                                 218 shorts
   DRC                13 classes, 192 markers                    15 classes, 362 markers
   IR drop VDD / VSS  4.26% (failed) / 0.70%                     0.70% / 0.70%
   power (TT)         128.4 mW                                   129.8 mW
   cell area          21,488 um2                                 23,314 um2
   wire length        1,521,200 um                               1,653,600 um
   ================== ========================================== ==========================================

The record check wrote 17 figures to runs/signoff.csv, and the routing
part one more (wire length). Of the project's own checks, check-netlists
passed with SLVT at 8.7%, 3.5%, 3.4%, 3.7%, 3.8% and 3.9% of the
synthesized, placed, tree, routed, ECO and final cells, scan-sim traced
and shifted all 16 chains, xcheck found no unknown control output after
reset, check-floorplan passed at 57.83% utilization in the frozen
outline, and each of their tests failed on its bad case. After the run,
``make handoff`` and ``make handoff-check`` passed on the final database,
with SS setup +2.49 ps and FF hold +2.05 ps reproduced exactly.

signoff-08 ran three of those checks again on the same databases with
the updated pending rows, each with ``--only`` and its own output folder,
side by side: drc (1,389 s) and electrical (1,699 s) are OPEN, with every
failing item under a pending row, and ir passed (1,152 s). The clocks
check, which took 5,438 s in signoff-07, was not run again, so its new
port-skew row has not been seen to match.

.. code-block:: text

   OPEN  drc          3 of 18 items passed, 1386 s
   OPEN  electrical   9 of 13 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1150 s

12. Parts of a sign-off run on route-14 with eco-15 (signoff-09)
================================================================

signoff-09 ran checks with ``--only``, each with its own output folder,
on the databases of route-14 and eco-15 (Routing Runs, section 22, and
ECO Runs, section 14), at 24d00a3's flow and 9a9685e's RTL: drc,
electrical, ir and clocks side by side from 13:00 (3, 4, 2 and 5 cores),
and routing and LVS from 13:32 (2 and 3 cores). Every
stage of these databases was made in this session from an empty build
folder. The other checks were not run on this layout, and a check that
had not ended when this record was written has no figure here.

.. code-block:: text

   FAIL  drc          3 of 18 items passed, 1508 s
           fail pending/rule/M7.S.1: nothing fails under the pending row ...
           fail pending/rule/M5.AUX.3: nothing fails under the pending row ...
           fail pending/rule/V3.S.2: nothing fails under the pending row ...
   FAIL  electrical   17 of 20 items passed, 1372 s
           fail pending/slew/*/FF: nothing fails under the pending row ...
           fail slew/func/SS: 5 pins over; worst u_release.g_lane[2].u_lane.g_tag[7].lba[14]$_DFF_P_/SI 0.3315 ns (at most 0.32) ...
   PASS  ir           2 of 2 items passed, 1029 s
   OPEN  lvs          6 of 7 items passed, 226 s
           fail shorts: 215 shorts: VDD to VSS to _000757_ to _000810_, ...
   OPEN  routing      3 of 34 items passed, 2206 s
   FAIL  clocks       16 of 17 items passed, 3323 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...

No pin is over the slew limit at FF (signoff-07: 34), so the fanout limit
of 32 mended that miss, and the fanout items themselves pass. Five pins
are over at SS (signoff-07: 7). The DRC classes beyond a stock block's
fell from 15 with 362 markers to 12 with 297, and M7.S.1, M5.AUX.3 and
V3.S.2 are gone. The routing check fails 31 of 34 items with 473 shorts (signoff-07: 34 of
37, 484), all under pending rows. LVS finds 215 shorts (signoff-07: 218), one group
still holding both VDD and VSS. IR drop is 0.70% (4.9 mV) on the worst
rail, as in signoff-07. The
pending rows of the four gone items were removed and the others carry
signoff-09's figures. The DRC markers were not compared with the
router's.

The clocks check passes every item of its own: the earliest of 1,085
core_clk port registers is 39.0 ps from the mean at SS
(u_zone.entry_record[286], signoff-07: 64.4 ps against 58.8 ps), 29.1 ps
at TT and 25.0 ps at FF, and the worst clock pin at TT is 56.6 ps against
60 ps. The port-register step of the global_route stage therefore mended
the port skew, and its pending row was removed. The flow's own extraction
of the final database, read outside the build, gave the same 39.0 ps.
