# Runs of append_reorder

Each row is one run that decided something. Slack is at the SS corner on
core_clk with 5% OCV, 10% macro derate and the specification's uncertainty,
from the flow's own report: ideal clocks up to placement, propagated clocks
with placement parasitics after the tree, global-route parasitics at global
route, and the sign-off command's extracted figures for sign-off runs. Hold
is the worst of SS and FF, judged from the tree on. Area is the standard-cell
area from the flow's report.

| Run | Commit | Stage reached | WALKERS | Cells (synth) | WNS (ns) | TNS (ns) | Hold | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| bench-01 | d14cec6 | bench | 16 | | | | | | | | Bench Runs |
| bench-02 | ac3006d | bench | 16 | | | | | | | | Bench Runs |
| bench-03 | df94e4d | bench | 10 | | | | | | | | Bench Runs |
| synth-01 | d14cec6 (working copy) | synthesis | 16 | 102,545 | | | | | | 14,920 (synth) | Synthesis and Placement Runs |
| place-01 | d14cec6 (working copy) | placement | 16 | 102,545 | -0.045 | -11.03 | not run | not run | not run | 37,203 | Synthesis and Placement Runs |
| synth-02 | c83e861 | synthesis | 10 | 96,911 | | | | | | 14,244 (synth) | Synthesis and Placement Runs |
| place-02 | between c83e861 and df94e4d (working copy) | placement | 10 | 96,901 | -0.018 | -0.025 | not run | not run | not run | 36,378 | Synthesis and Placement Runs |
| place-03 | 93248ee (clean clone, as CI) | placement | 10 | 96,901 | -0.018 | -0.025 | not run | not run | not run | 36,378 | Synthesis and Placement Runs |
| scan-01 | working copy before 6f0fe81 | scan stitching (16 chains) | 10 | 96,883 | | | | | | | Scan Stitching and Clock Tree Runs |
| cts-01 | working copy before 6f0fe81 | clock tree, stopped in repair | 10 | 96,883 | -0.528 (before repair) | -859.1 | -0.362 | | | 37,046 | Scan Stitching and Clock Tree Runs |
| cts-02 | 6f0fe81 | clock tree and repair | 10 | 96,883 | +0.0026 | 0 | -0.053 | | | 38,250 | Scan Stitching and Clock Tree Runs |
| route-01 | 6f0fe81 | global route, stopped | 10 | 96,883 | | | | not reached | | | Routing Runs |
| route-02 | 48ecf97 (working copy) | global route and setup repair, stopped in hold repair | 10 | 96,883 | -0.071 before, +0.00003 after | -6.32 before | -0.076 | 0 | | 38,250 | Routing Runs |
| route-03 | 48ecf97 | hold repair, crashed in legalization | 10 | 96,883 | | | +0.005 | 0 | | | Routing Runs |
| probe-cts | 6f0fe81 to 48ecf97 | sign-off checks structure, crossings, equiv, gatesim, rtl, size on the clock-tree database (all PASS) | 10 | 96,883 | | | | | | | Sign-off Runs |
| route-04 | 8c767cf | global route and repair (grt stage); detailed route stopped in its second pass (49,451 markers after the first) | 10 | 96,883 | +0.0146 | 0 | +0.005 | 0 | | 38,703 | Routing Runs |
| cts-03 | 225adbe | clock tree and repair (SRAM clock buffers by the pin), from the placement of route-05 | 10 | 96,883 | +0.0034 | 0 | -0.066 | | | 38,265 | Scan Stitching and Clock Tree Runs |
| route-05 | 10683f2 and 225adbe | power grid with M5 straps at 5.4 um, placement, scan, cts-03, global route and repair (grt stage); detailed route stopped at 30% of its first pass (7,155 markers) | 10 | 96,883 | +0.0008 | 0 | +0.005 | 0 | | 38,688 | Routing Runs |
| route-06 | a06f8fd | route stage on route-05's global route: 14 far clock sinks moved, 34,801 markers after the first detailed-route pass (2 h 02 min, 47.8 GB), 3,972 after the second (5 h 03 min in all) | 10 | 96,883 | -0.0218 (GR parasitics) | -0.738 | -0.0332 (GR parasitics) | 0 | 3,972 router markers | | Routing Runs |
| probe-route | 3b7daae | finish stage on a copy of route-06's database, no ECO: fillers, final netlist, extraction | 10 | 96,883 | -0.0106 (extracted, flow report) | -0.026 | -0.0350 | | 3,972 router markers | 38,688 | Routing Runs |
| eco-01 | 6cab364 (working copy) | ECO on route-06: 25 threshold swaps, 739 hold buffers, stopped in legalization (DPL-0036) | 10 | 96,883 | -0.0106 before repair | -0.026 | -0.0350 | | | | ECO Runs |
| eco-02 | 6cab364 (working copy) | ECO with 60 um displacement: the router's first pass rerouted the whole die (10% in 9 min 55 s), stopped | 10 | 96,883 | | | | | | | ECO Runs |
| eco-03 | 6cab364 (working copy) | ECO of threshold swaps only, crashed in the first swap (signal 11 in the global router's callback) | 10 | 96,883 | | | | | | | ECO Runs |
| eco-04 | 71f3295 | ECO of threshold swaps only on route-06: 29 swaps, setup met at SS in the flow's report, hold not repaired | 10 | 96,883 | +0.0118 (extracted, flow report) | 0 | -0.0350 | | 3,972 router markers | 38,688 | ECO Runs |
| signoff-01 | 377f8a9 | full sign-off run on route-06 with eco-04 and the finish stage: 20 checks pass; routing, DRC, LVS, parasitics, hold, clock slew and port buffers fail | 10 | 96,883 | +0.0129 | 0 | -0.0292 | | 31,245 M2 minimum-area and 199 shorts (routing check); 36,908 V1.M2.EN.2 in 138 of 690 DRC windows | 19,174 (placed, sign-off) | Sign-off Runs |
| probe-grt-hold | 74c182a | hold repair with global-route parasitics on route-06's global route: 849 buffers in 528 s, before legalization | 10 | 96,883 | -0.0218 | | +0.0050 (GR parasitics) | | | | Routing Runs |
| route-pre-01 | 74c182a (working copy) | route stage up to the detailed route with repair after global route, all cells free in legalization | 10 | 96,883 | -0.0929 (GR parasitics) | -0.223 | -0.0322 (GR parasitics) | | | | Routing Runs |
| route-pre-02 | 07bd812 | the same with every placed cell locked during legalization | 10 | 96,883 | +0.0053 (GR parasitics) | 0 | +0.0050 (GR parasitics) | | | | Routing Runs |
| route-pre-03 | ae17e72 (working copy) | route-pre-02 with a slew and capacitance repair (10% margin) first: 20 buffers in 14 nets | 10 | 96,883 | +0.0053 (GR parasitics) | 0 | +0.0050 (GR parasitics) | | | | Routing Runs |
| eco-05 | b6f5e4b | ECO reading the route stage's SPEF on route-06, then the finish stage and GDS: the router's patches kept (211,566 in the final DEF), but 70 nets open (LVS) where the swaps removed their wires | 10 | 96,883 | +0.0129 (extracted, flow report) | 0 | -0.0350 | | 3,972 router markers | 38,688 | ECO Runs |
| eco-06 | b6f5e4b (working copy) | eco-05 without closing the incremental global route: 84 nets of the 29 swapped cells without wires; the ECO stage then stopped making changes | 10 | 96,883 | | | | | | | ECO Runs |
| probe-dr | f557520 (working copy) | route-06's global route and first detailed-route pass with jemalloc, stopped at 30% (11.0 GB against 35.6 GB) | 10 | 96,883 | | | | | 7,624 markers at 30% | | Routing Runs |
| bench-04 | 185da67 | bench, coverage and mutants on the RTL with two reads per reorder entry | 10 | 99,919 | | | | | | | Bench Runs |
| tp-place | 185da67's RTL, outline from its own synthesis | placement of the bench-04 RTL, as a timing probe | 10 | 99,919 | -0.021 | -0.171 | not run | not run | not run | 36,929 | Bench Runs |
| route-07 | c712b8f | rebuild from the floorplan with port buffers; route stage with repair after its global route (1,212 hold buffers) and jemalloc; 35,693 markers after the first detailed-route pass (1 h 18 min), 3,975 after the second, 2,346 after the third (1 h 20 min); stopped in the fourth | 10 | 96,883 | +0.0053 (GR parasitics) | 0 | +0.0046 (GR parasitics) | 0 | 2,346 after pass 3 | 38,883 | Routing Runs |
| route-08 | 7a45086 | route stage of the current RTL on its grt stage (5,523 hold buffers there, 408 more after the route stage's global route); two detailed-route passes: 35,785 markers after the first (1 h 37 min), 4,234 after the second (2 h 17 min) | 10 | 99,919 | +0.0055 (GR parasitics) | 0 | +0.0035 (GR parasitics) | 0 | 4,234 router markers | 39,337 | Routing Runs |
| eco-07 | b0bec06 | ECO stage on route-08: one register narrowed from SDFHx2 to SDFHx1 where the route stage's repair had grown it into its neighbour, then the finish stage and GDS | 10 | 99,919 | +0.0065 (extracted, flow report) | 0 | -0.0242 (extracted, flow report) | | 4,234 router markers | 39,337 | ECO Runs |
| signoff-02 | b0bec06 (make signoff with SIGNOFF_FLAGS=--record) | full sign-off run on route-08 with eco-07 and the finish stage: 21 checks pass; routing, DRC, LVS and hold open, one slew miss at SS, two pending rows stale | 10 | 99,901 | +0.0065 | 0 | -0.0192 | | 26 of 29 routing rule items, 9 DRC rule classes, 97 LVS shorts | 19,823 (sign-off) | Sign-off Runs |
| bench-05 | 1377076 | bench, coverage and mutants with every ordering-model case mapped to a run | 10 | 99,919 | | | | | | | Bench Runs |
| dens-01 | 7a45086 with one site of cell padding (separate checkout) | placement to the route stage's repair before the detailed route, ended at pin access | 10 | 99,919 | +0.0005 (GR parasitics) | 0 | -0.0399 (GR parasitics) | 0 | | 39,501 | Routing Runs |
| step-01 | 40fd77b's parent (route-08 databases) | hold of every endpoint on route-08 after a fresh global route and with the route stage's extracted SPEF, FF and SS | 10 | 99,919 | | | -0.0117 FF (GR), -0.0130 FF and -0.0242 SS (extracted) | | | | Routing Runs |
| cts-04 | 40fd77b | clock tree stage with the scan chains regrouped by clock leaf, from route-08's scan database (5,553 hold buffers against 17,390) | 10 | 99,919 | +0.0017 | 0 | +0.0075 | | | 38,019 | Scan Stitching and Clock Tree Runs |
| grt-09 | 40fd77b | grt stage after cts-04: 2 hold buffers | 10 | 99,919 | +0.0122 | 0 | +0.0071 | 0 | | 38,070 | Scan Stitching and Clock Tree Runs |
| bench-06 | 83727ab | bench, coverage and mutants with the translation-miss phase (miss_throughput_pct 66.27 against 66.86 expected) | 10 | 99,919 | | | | | | | Bench Runs |
| route-09a | 40fd77b | route stage on grt-09 with a 20 ps hold margin everywhere: 17,220 endpoints below the margin, stopped in the hold repair | 10 | 99,919 | -0.1895 at global route, before repair | -0.73 | -0.0087 FF (GR) | | | 38,070 | Routing Runs |
| route-09 | 3c5f868 | route stage on grt-09 with hold margins by class (1,271 hold buffers) and no cap on the router; first detailed-route pass: 38,345 markers (2 h 14 min at 8 threads, 43.2 GB peak); stopped by the end of the session at 70% of the second pass (19,854 markers counted), no routed database | 10 | 99,919 | +0.0013 (GR parasitics) | 0 | +0.0075 (GR parasitics, flow margins) | 0 | 38,345 after the first pass | 38,219 | Routing Runs |
| ci-02 | 8c2c639 (clean clone, CI_THREADS=6, beside route-09's router) | `.ci/run`: every part passed in 3,518 s | 10 | 99,901 | | | | | | | README |
| pad-01 | 05e08f0's parent with one site of padding on the OA211, OA22, OAI22 and AOI22 masters (separate checkout) | placement to the grt stage; global placement unchanged by the padding, grt stage as grt-09 | 10 | 99,919 | +0.0120 | 0 | +0.0061 | 0 | | 38,065 | Routing Runs |
| eco-08 | 6e01486 (route-08 databases, separate build folder) | incremental detailed route after 187 hold buffers: the router took every pin and every wire of the die again; stopped at 11 GB in its first pass | 10 | 99,919 | +0.0065 (extracted, before the repair) | 0 | -0.0242 (extracted, before the repair) | | | 39,337 | ECO Runs |
| eco-09 | bcd9759 (route-08 databases, separate build folder) | ECO stage with threshold swaps on the database: 256 swaps from L to R, every net still wired | 10 | 99,919 | +0.0065 (extracted, flow report) | 0 | -0.0178 SS, -0.0091 FF (extracted, flow report) | | | 39,337 | ECO Runs |
| route-10 | 6e01486 (pad-01's checkout and databases) | route stage with one site of padding on four cell families, router on 12 threads: first pass 37,523 markers in 1 h 28 min (46.0 GB peak); stopped at 70% of the second pass (19,577 counted) | 10 | 99,919 | +0.0056 (GR parasitics) | 0 | +0.0069 FF (GR parasitics, flow margins) | 0 | 37,523 after the first pass | 38,225 | Routing Runs |
| ci-03 | f600ac8 (clean clone, CI_THREADS=3, beside route-10's router) | `.ci/run`: every part passed in 3,222 s | 10 | 99,901 | | | | | | | README |
| dens-02 | 6e01486 with a target density of 0.50 (separate checkout) | placement to the grt stage: densest 20 um squares 51.8 / 56.9% (90th percentile / largest) against 60.4 / 65.8%, 10% more wire, -217 ps SS at the grt stage's global route before its repair | 10 | 99,919 | +0.0234 | 0 | +0.0067 | 0 | | 38,201 | Routing Runs |
| route-10b | 6e01486 with the probe setting `-droute_end_iter 1` (pad-01's checkout, route-10's database after its repair) | detailed route of two passes that saves a database: 37,733 markers after the first pass (1 h 14 min at 12 threads, 44.2 GB peak), 4,501 after the second (2 h 01 min) | 10 | 99,919 | +0.0056 (GR parasitics) | 0 | +0.0069 FF (GR parasitics, flow margins) | 0 | 4,501 router markers | 38,225 | Routing Runs |
| eco-10 | bcd9759 (route-10b's checkout and databases) | ECO stage and finish stage on route-10b: 359 threshold swaps, 24 slew pins still over | 10 | 99,919 | +0.0120 (extracted, flow report) | 0 | -0.0012 FF (extracted, flow report) | | 4,501 router markers | 38,225 | ECO Runs |
| signoff-03 | 2a3784b (separate checkout, eco-10's databases) | `signoff run` on eco-10's final database: 23 checks pass; routing, DRC, LVS, hold (one scan hop at FF) and slew (24 pins at SS) open; check-netlists passed | 10 | 99,901 | +0.0120 | 0 | -0.0012 | | 31 of 34 routing rule items, 9 DRC rule classes, 101 LVS shorts | 18,711 (sign-off) | Sign-off Runs |
| ci-04 | dbd704e (clean clone, CI_THREADS=4, beside signoff-03) | `.ci/run`: every part passed in 3,064 s | 10 | 99,901 | | | | | | | README |
| dens-03 | 6e01486 with a target density of 0.50, pin access ahead of the route stage's global route and the probe setting `-droute_end_iter 1` (dens-02's checkout) | route stage on dens-02's grt database: stopped by DRT-0222 on a leaf buffer without loads, then a probe session without the ten cells that drove nothing; first pass 36,892 markers in 1 h 08 min (43.7 GB peak), second pass 3,580 in 1 h 44 min | 10 | 99,919 | +0.0054 (GR parasitics) | 0 | +0.0007 FF (GR parasitics, flow margins) | 0 | 3,580 router markers | 38,374 | Routing Runs |
| ci-05 | 4aa8cdd (clean clone, CI_THREADS=3, beside dens-03's router) | `.ci/run`: every part passed in 2,825 s | 10 | 99,901 | | | | | | | README |
| resume-01 | 2a3784b (dens-02's checkout, dens-03's routed database) | detailed router started on a routed database: pin access and track assignment again, no marker at 10% of its first pass after 5 min (22.9 GB), as on a fresh route; stopped | 10 | 99,919 | | | | | | | Routing Runs |
| eco-11 | 76f3fdf with the ECO stage's timing update (main build folder, dens-02's and dens-03's databases) | ECO stage, finish stage and GDS on dens-03: 174 threshold swaps, 9 slew pins still over | 10 | 99,919 | +0.0025 (extracted, flow report) | 0 | -0.0001 FF (extracted, flow report) | | 3,580 router markers | 38,373 | ECO Runs |
| ci-06 | 76f3fdf (clean clone, CI_THREADS=4, beside signoff-04 and the ECO, finish and hand-off runs) | `.ci/run`: every part passed in 3,679 s | 10 | 99,901 | | | | | | | README |
| signoff-04 | bd16ef6 (make signoff THREADS=11 SIGNOFF_FLAGS=--record in a clean clone, build folder linked to the cache) | full sign-off run on dens-03 with eco-11 and the finish stage: 23 checks pass, setup and hold met at every corner in both modes; routing, DRC, LVS and slew (9 pins at SS) open, clock-pin slew at TT failed (238 pins over 60 ps); the project's checks passed | 10 | 99,901 | +0.0025 | 0 | +0.0022 | | 29 of 32 routing rule items, 10 DRC rule classes, 99 LVS shorts | 18,859 (sign-off) | Sign-off Runs |
| ci-07 | 10b64a3 (clean clone, CI_THREADS=4, beside the release run) | `.ci/run`: every part passed in 3,037 s | 10 | 99,901 | | | | | | | README |
| leaf-01 | 10b64a3 (main build folder, dens-03's database after the route stage's repair) | global route again with `-resistance_aware`: leaf clock nets' guide length on M5 to M7 from 7% to 53%, no overflow, 1,614,376 um; worst leaf clock pin 330.8 to 52.9 ps, SS setup -22.6 to -8.8 ps and hold -30.0 ps SS, -20.6 ps FF on estimated parasitics before any repair; repair and detailed route not run | 10 | 99,919 | -0.0088 (GR parasitics, no repair) | -0.039 | -0.0300 (GR parasitics, no repair) | 0 | | | Routing Runs |
| release-01 | 10b64a3 (clean clone, build folder linked to the cache) | `signoff run --release` on the release database (dens-03 with eco-11): SIGNOFF FAIL, 24 checks pass (record within 2% of signoff-04); routing, DRC, LVS, clocks and electrical fail, since nothing may be open at a release; 7,232 s | 10 | 99,901 | +0.0025 | 0 | +0.0022 | | 29 of 32 routing rule items, 10 DRC rule classes, 99 LVS shorts | 18,859 (sign-off) | Sign-off Runs |
| bench-07 | 564ee1f (clean clone, -j 3 beside the route stage of ra-01) | bench, coverage and mutants with the heads run's hand-over part: control draw 20 of 20, first draw 28 of 30 (survivors 6 and 14 with their reasons) | 10 | 99,901 | | | | | | | Bench Runs |
| ra-01 | f504999 (main build folder, dens-02's grt database) | route stage with the resistance-aware global route: 606 hold buffers in its repair, first pass 37,113 markers in 1 h 15 min, second pass 3,843 in 2 h 08 min, 4 h 16 min in all, 47.5 GB peak with swap; leaf clock wire on M2 to M4 from 90% to 26% | 10 | 99,919 | +0.0019 (GR parasitics) | 0 | +0.0074 FF (GR parasitics, flow margins) | 0 | 3,843 router markers | | Routing Runs |
| eco-12 | f504999 (main build folder, ra-01's databases) | ECO stage, finish stage and GDS on ra-01: 115 threshold swaps, 10 slew pins still over at SS; 11 clock pins over 60 ps at TT (worst 111.4 ps) on the flow's extraction, against 238 (258.8 ps) on eco-11; hold missed at FF at the data-in port | 10 | 99,919 | +0.0097 (extracted, flow report) | 0 | -0.0031 FF (extracted, flow report) | | 3,843 router markers | 38,335 | ECO Runs |
| signoff-05 | f504999 (make signoff THREADS=11 SIGNOFF_FLAGS=--record in a clean clone, build folder linked to the cache) | full sign-off run on ra-01 with eco-12 and the finish stage: SIGNOFF OPEN, 23 checks pass, setup and hold met at every corner in both modes; routing, DRC, LVS, slew (10 pins at SS) and clock-pin slew (11 pins over 60 ps at TT, worst 111.4 ps) open; the project's checks passed; its report and record were lost with the machine | 10 | 99,901 | +0.0097 | 0 | +0.0024 | | 31 of 34 routing items, 7 DRC rule classes, 96 LVS shorts | 18,821 (sign-off) | Sign-off Runs |
| look-00 | working tree before the lost-commit fix (clone, `make grt THREADS=10`) | first form of the release look-ahead placed: 116,303 cells, start 55.7% in the frozen outline; stopped in the tree stage when the review found the lost commit | 10 | 116,303 | -0.0224 (placement, ideal clocks) | -0.358 | | | | | Synthesis and Placement Runs |
| look-01 | working tree with the lost-commit fix, without the head-bit clear at an accept (clone, `make grt THREADS=10`) | release look-ahead through the grt stage: 6,535 hold buffers in the tree and 1 at grt; no overflow, 1,858,646 um | 10 | 116,387 | +0.0175 (grt) | 0 | +0.0053 FF (grt) | 0 | | 40,843 | Synthesis and Placement Runs |
| bench-09 | working tree with the lost-commit fix (clone, `make signoff-bench THREADS=4`) | bench, coverage and mutants with the short-segment and hand-over parts in the directed run: all pass, survivors 7, 15, 99 and 101 | 10 | 116,387 | | | | | | | Bench Runs |
| bench-10 | the commit of the release look-ahead (clone of the working tree, `make signoff-bench THREADS=4`) | bench, coverage and mutants on the committed RTL and bench: all pass, latency 5 cycles, miss rate 66.51%, survivors 7, 15, 99 and 101 with their readings | 10 | 116,464 | | | | | | | Bench Runs |
| ci-08 | 03b7f37 (clean clone, CI_THREADS=4, empty HOME, beside the 10-thread flow run look-02) | `.ci/run`: every part passed in 1,986 s | 10 | 116,464 | | | | | | | README |
| look-02 | 03b7f37 (clone of the working tree at that commit, `make grt THREADS=10`) | committed RTL through the grt stage: 5,749 hold buffers in the tree and 73 at grt, no overflow, 1,845,860 um; route not started, since it would not end within the session | 10 | 116,464 | +0.0181 (grt) | 0 | +0.0050 FF (grt) | 0 | | | Synthesis and Placement Runs |
| route-11 | 19cf9cc (main build folder, look-02's grt database of 03b7f37) | route stage of the release look-ahead RTL at 12 threads: 25 registers moved to a nearer leaf, global route without overflow (1,823,088 um), 592 slew buffers and 1,309 hold buffers in its repair, first pass 45,959 markers in 42 min, second pass 5,192 in 1 h 08 min, 2 h 54 min in all, 47.1 GB peak | 10 | 116,464 | +0.0052 (GR parasitics) | 0 | -0.0018 FF (GR parasitics, flow margins) | 0 | 5,192 router markers | 41,003 | Routing Runs |
| ci-09 | c01c327 (clean clone, CI_THREADS=3, HOME empty, beside the route stage of route-11) | `.ci/run`: every part passed in 2,641 s | 10 | 116,464 | | | | | | | README |
| eco-13 | c01c327 (main build folder, route-11's databases) | ECO stage, finish stage and GDS on route-11, with the mode file read after the SPEF: 210 threshold swaps, 7 slew pins still over at SS | 10 | 116,464 | +0.0103 (extracted, flow report) | 0 | +0.0026 FF (extracted, flow report) | | 5,192 router markers | 41,002 | ECO Runs |
| signoff-06 | c01c327 (main build folder, route-11 with eco-13; the routing check at 2 threads and every other check at 9 threads side by side, `--record`) | full sign-off run on the release look-ahead layout: SIGNOFF FAIL, 22 checks pass, setup and hold met at every corner in both modes; IR drop fails at 4.26% VDD under the SGL0 macro (dropped via stacks), DRC fails on six new rule classes at router markers; routing, LVS, 7 slew pins at SS and 35 clock pins over 60 ps at TT open; the project's checks passed | 10 | 116,446 | +0.0103 | 0 | +0.0026 | | 32 of 35 routing items, 13 DRC classes (192 markers), 125 LVS shorts | 21,488 (sign-off) | Sign-off Runs |
| bench-11 | 9a9685e (main checkout, `make signoff-bench THREADS=4` beside look-03) | bench, coverage and mutants on the arrival-aware lane RTL: all pass, latency 5 cycles, lane_shared at most 6 and quick_answer at most 7 cycles, miss rate 66.59%, survivors 7, 12 and 99 | 10 | 127,465 | | | | | | | Bench Runs |
| ci-10 | 5e3d0f9 (clean clone, CI_THREADS=3, HOME empty, beside look-03) | `.ci/run`: every part passed in 3,384 s | 10 | 127,465 | | | | | | | README |
| look-03 | 9a9685e (main checkout, `make grt THREADS=10`) | the arrival-aware lane RTL through the grt stage with the power grid of 49d6d1b: start 57.8%, 6,819 hold buffers in the tree, global route without overflow after 50 extra iterations (51 min, 2,001,764 um), 1,091 slew buffers and 31 hold buffers at grt | 10 | 127,465 | -0.0038 (grt, one endpoint) | -0.0038 | +0.0050 FF (grt) | 0 | | 42,595 | Synthesis and Placement Runs |
| route-12 | 40a31b7 (main build folder, look-03's grt database, `make route THREADS=12`) | route stage of the arrival-aware lane RTL, stopped with the session 3 min into the first detailed-route pass, after saving its repaired global route: 55 registers moved to a nearer leaf, global route without overflow (1,990,055 um, 59 min 32 s, clock rule dropped on 28 release-engine clock nets), 763 slew buffers on 418 nets, one hold buffer | 10 | 127,465 | -0.0024 (GR parasitics) | -0.0043 | -0.0165 FF (GR parasitics, flow margins) | 0 | detailed route not ended | 42,833 | Synthesis and Placement Runs |
| ci-11 | 1d078e3 (clean clone, CI_THREADS=3, HOME empty, beside route-13) | `.ci/run`: every part passed in 2,870 s | 10 | 127,465 | | | | | | | README |
| route-13 | 1d078e3 (main build folder, route-12's saved global-route database, `make route THREADS=12`) | detailed route and extraction of the split route stage: first pass 54,277 markers in 49 min 50 s, second pass 6,989 in 1 h 22 min 48 s, 1,653,598 um of wire, no antenna violation, 8,331 s, 47.8 GB peak | 10 | 127,465 | | | | 0 | 6,989 router markers | 42,829 | Routing Runs |
| eco-14 | 1d078e3 (main build folder, route-13's databases, `make eco final gds THREADS=12`) | ECO stage, finish stage and GDS on route-13: extracted SS setup -41.7 ps and FF hold -0.3 ps before 655 threshold swaps, 41 slew pins still over at SS | 10 | 127,465 | +0.0025 (extracted, flow report) | 0 | +0.0020 FF (extracted, flow report) | | 6,989 router markers | 42,829 | ECO Runs |
| signoff-07 | 1d078e3 (main build folder, route-13 with eco-14; the routing check at 2 threads and every other check at 9 threads side by side, `--record`) | full sign-off run on the arrival-aware lane layout: SIGNOFF FAIL, 22 checks pass, setup and hold met at every corner in both modes, IR drop 0.70% and clock-pin slew 53.5 ps at TT now pass; new misses are one port register 64.4 ps from the mean clock arrival at SS, 34 slew pins at FF and two DRC classes of two markers each; routing, LVS, DRC and 7 slew pins at SS open; the project's checks and the hand-off read-back passed | 10 | 127,465 | +0.0025 | 0 | +0.0020 | | 34 of 37 routing items, 15 DRC classes (362 markers), 218 LVS shorts | 23,314 (sign-off) | Sign-off Runs |
| signoff-08 | 1d078e3 and the pending rows of 28c42be (main build folder, route-13 with eco-14; `signoff run --only drc`, `--only electrical` and `--only ir` side by side) | drc and electrical OPEN with every failing item under a pending row, ir passed; clocks not run again | 10 | 127,465 | | | | | 15 DRC classes (362 markers) | | Sign-off Runs |
| ci-12 | 28c42be (clean clone, CI_THREADS=3, HOME empty, beside signoff-08) | `.ci/run`: every part passed in 2,726 s | 10 | 127,465 | | | | | | | README |
| probe-cq | 14cd1e7 (copy of the bench outside the repository with a monitor and two extra tests, RTL unchanged) | completion queue hold: 463 holds over 24 random seeds took 1 to 5 cycles from an entry leaving on cpl to cmd_ready high, the built worst case 6; an earlier draw found the bench's one-write limit in its cmd_ready check | 10 | | | | | | | | Bench Runs |
| ci-13 | 7ac8799 (clean clone, CI_THREADS=3, HOME empty) | `.ci/run`: every part passed in 2,911 s | 10 | 127,465 | | | | | | | README |
| look-04 | 24d00a3 (main checkout, empty build folder on a replaced machine, `make place grt THREADS=14`; the constraints were in the working copy when placement began) | the arrival-aware lane RTL through the grt stage with nets limited to 32 loads: no net over 32 loads after the tree, 6,844 hold buffers in the tree, global route without overflow after 50 extra iterations and a second round (59 min 53 s, 2,038,517 um), 1,316 slew buffers and 9 hold buffers at grt | 10 | 127,465 | -0.0463 (grt, one endpoint) | -0.0463 | +0.0054 FF (grt) | 0 | | 42,718 | Synthesis and Placement Runs |
| ci-14 | 24d00a3 (clean clone, CI_THREADS=3, HOME empty, beside look-04) | `.ci/run`: every part passed in 2,621 s | 10 | 127,465 | | | | | | | README |
| route-14 | 24d00a3 (main build folder, look-04's grt database, `make global_route THREADS=14`, then `make route eco final gds THREADS=12`) | global_route stage with the port-register clock step: 10 clock buffers, worst port register -28.7 ps on placement and -39.2 ps on global-route parasitics at SS, global route without overflow after a second round (1 h 20 min, 2,009,876 um, clock rule dropped on 32 nets), 804 slew buffers, 1,046 hold buffers; detailed route of two passes: 54,196 markers after the first, 6,535 after the second, 1,661,694 um, no antenna violation, 7,242 s | 10 | 127,465 | +0.0048 (GR parasitics) | 0 | +0.0077 FF (GR parasitics, flow margins) | 0 | 6,535 router markers | 42,948 | Routing Runs |
| eco-15 | 24d00a3 (main build folder, route-14's databases, same make command) | ECO stage, finish stage and GDS on route-14: extracted SS setup -42.6 ps and SS hold -1.9 ps before 126 threshold swaps, 5 slew pins still over at SS (eco-14: 41) | 10 | 127,465 | +0.0054 (extracted, flow report) | 0 | +0.0021 FF (extracted, flow report) | | 6,535 router markers | | ECO Runs |
| signoff-09 | 24d00a3 (main build folder, route-14 with eco-15; `signoff run --only` drc, electrical, ir and clocks side by side, then routing and lvs) | parts of a sign-off run on the first layout rebuilt from an empty build folder: no slew pin at FF (signoff-07: 34), 5 at SS, 12 DRC classes with 297 markers (15 with 362), 215 LVS shorts (218), IR drop 0.70%, clocks passing every item (port skew 39.0 ps at SS against 58.8 ps, clock-pin slew 56.6 ps at TT), routing OPEN with 31 of 34 items failing (473 shorts) | 10 | 127,465 | | | | | 12 DRC classes (297 markers), 215 LVS shorts | | Sign-off Runs |

The figures of the sign-off command's own checks (`lock`, `design`,
`bench`, `coverage`, `mutants`) are in Bench Runs.
