# append_reorder

`append_reorder` is the zoned-append completion reorderer with SGL walk of an
enterprise zoned NVMe SSD controller. It sits on the host write path between
the NVMe front end and the NAND write staging. It accepts Zone Append
commands, assigns each its LBA at acceptance, walks its SGL with one of
`WALKERS` walker contexts, translates every data page, reads the data into a
32 KiB staging buffer and sends each zone's data out in assigned-LBA order,
followed by a completion that carries the LBA. It is one flat level on ASAP7
with the yield-approved (restricted) cell list, at 850 MHz, with 18 SRAM
macros.

![Routed layout](runs/layout_route.png)

The picture shows the signal wires of the final database of the RTL at
9a9685e, from the route stage `route-14` with the ECO stage `eco-15` of the
flow of 24d00a3 (M2
light blue, M3 green, M4 ochre, M5 red, M6 violet, M7 black; power straps
hidden), drawn by scripts/layout_image.py from the finish stage's DEF, as
`make image IMAGE_STAGE=8_final` does. The macro rows lie along the north
and south edges with the logic band between them, M6 runs over the
staging macros, and the resistance-aware global route puts long nets on
M7. runs/layout_release.png shows the release 1.0 database in the same
way.

## Targets and results

Each figure names the run that produced it; runs/README.md has the table of
runs. **The design is not signed off.**

The layout rows of the table below are those of the RTL at 9a9685e, in
which a release lane keeps a record of the next segment of each of its
tags, picks heads whose data has arrived first, and takes an entry
written for a tag that its lookup side has caught up on straight from the
insert (design specification, Section 4.6). It synthesizes to 127,465
cells. Its layout is the route stage `route-13` on the repaired global
route of `route-12`, the ECO stage `eco-14` (655 threshold swaps) and the
finish stage, and its full sign-off run is `signoff-07` (Sign-off Runs,
section 11). signoff-07 ended in SIGNOFF FAIL with 22 checks passing and
setup and hold met at every corner in both modes. IR drop (0.70%) and the
clock-pin slew at TT (53.5 ps) now pass. The ir and clocks checks
failed all the same, because their pending rows no longer matched a
miss, and those rows were then removed. The checks also failed on items that no pending row named when the
run began: one port register 64.4 ps from the mean clock arrival at SS
against 58.8 ps, 34 pins over the slew limit at FF, and two DRC rule
classes with two markers each at the detailed router's markers. These
were listed in signoff/pending, which now holds what is still open with
its latest figure and cause. The ECO stage finds its
paths by query on whatever database it is given, so no ECO script or
patch belongs to an earlier layout alone.

The flow of 24d00a3 mends two of these misses at their cause. The
constraints limit every net to 32 loads, against the placement buffer with
86 loads that put 22 pins over the slew limit at FF. The global_route
stage adds a clock buffer after a clock gate, or ahead of a leaf buffer,
whose port registers the tree clocks more than 30 ps early at SS, and it
moves a port register that is still that far from the mean arrival to a
leaf near the mean (design specification, Section 9). Its layout of the
same RTL, rebuilt from an empty build folder, is `look-04` up to the grt
stage and then `route-14` with `eco-15`. It left 6,535 router markers
after two passes (route-13: 6,989) and met setup and hold on the flow's
extraction (SS +5.4 ps, FF hold +2.1 ps). Parts of a sign-off run on it
(`signoff-09`: drc, electrical, ir, lvs, clocks, routing) found no pin over the
slew limit at FF, 5 at SS, every port register within 39.0 ps of the mean
clock arrival (58.8 ps allowed), 56.6 ps of clock-pin slew at TT, 12 DRC
classes with 297 markers, 473 routing shorts, 215 LVS shorts and 0.70%
IR drop. The other checks, among them timing, were not run on it, so the table's other figures are those of
route-13 with eco-14 (signoff-07), the last layout with a full sign-off
run.

Release 1.0 (Release Notes, Section 1) is the database of `dens-02` and
`dens-03` (target density 0.50, pin access ahead of the global route,
detailed router stopped after two passes), made in a separate checkout
and not by a run of the release's flow, followed by the ECO stage's
threshold swaps (`eco-11`) and the finish stage. Its `make signoff` from a
clean checkout (`signoff-04`, Sign-off Runs, section 7) ended in
SIGNOFF FAIL with 23 checks passing, with 238 clock pins over the clock
slew limit at TT. Since f504999 the route stage's global routes are
resistance-aware, which brought that count to 11 in signoff-05.

The detailed router's first pass leaves 37,000 to 54,000 markers (54,277 in
`route-13`), and every later pass takes one to two hours. A route started
on a routed database starts again from the first pass (`resume-01`, Routing Runs, section
16), so a converged route does not fit one working session, and the
route stage stops after two passes as a stated setting. Three different
attempts at the first pass (6,826 hold buffers instead of 23,321,
padding the four cell families that hold most markers, and a lower
placement density with the router's pin access first) each left 37,000
markers within 2%. The lower density left a fifth fewer markers after the
second pass and met hold, and is the flow since 76f3fdf.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, both modes, extracted (sign-off) | no negative slack | +0.0025 ns at SS in both modes | `signoff-07` |
| Hold at SS and FF with OCV, both modes, extracted (sign-off) | no negative slack | +0.0138 ns SS, +0.0086 ns TT, +0.0020 ns FF, both modes | `signoff-07` |
| Throughput, `+test=workload` | >= 99.5% | 99.99% while the four zones have appends in flight (94.09% up to 512 cycles before the last data-in, where fewer zones remain) | `bench-11` |
| Data in to data out latency | <= 8 cycles | 5 cycles for a head append alone; at most 7 cycles over every beat of the short-segment cases (data blocks of one to four beats between full reads, and the switch to the next append of a zone after a last read of one to three beats), of two heads that share a release lane, one with its data held (at most 6), and of reads answered 1 to 5 cycles after their acceptance (7 cycles at one, 5 from three on) | `bench-11` |
| Write-pointer update, back-to-back appends to one zone | 1 cycle | 1 cycle | `bench-11` |
| Rate through translation misses, in proportion to the walkers in flight | the formula of the design specification (Section 4.3.1), within 5 points, with N the walkers whose appends are head of their zone, which with one append in each zone is the number of zones with appends in flight (at most `WALKERS`); with several appends in a zone at least the formula's less 5 points, since walkers on following appends read ahead | 66.59% against 66.86% at 10 walkers (one append in each of 10 zones, half the translations missing by 4 us); at 16 walkers 92.01% where the formula gives full rate, open; 99.99% at 24 walkers; several appends in a zone not measured | `bench-11`, `make bench-walkers` |
| No removed cell in any netlist | none | none in the synthesized, placed, tree, routed, ECO and final netlists (`check-netlists`) | `signoff-07` |
| SLVT share of instances | <= 35% | 8.7% synthesized, 3.5% placed, 3.4% after the tree, 3.7% routed, 3.8% after the ECO, 3.9% final with fillers (`check-netlists`) | `signoff-07` |
| Outline aspect and starting utilization | 1.3, 52% | 1.302, 52.0% at RTL freeze (core 223.9 x 291.6 um); 57.8% with the current RTL in the same outline | `place-03`, `look-03` |
| Routing layers | signals M1 to M7, M8 and M9 power | no net above M7; route-13: 6,989 router markers after two passes, 34 of 37 items fail in the routing check (484 shorts), 218 shorts in LVS, 15 DRC classes beyond a stock block's (362 markers); route-14: 6,535 router markers, 31 of 34 items fail in the routing check (473 shorts), 215 shorts in LVS, 12 DRC classes (297 markers); open | `route-13`, `signoff-07`, `route-14`, `signoff-09` |
| Clock-pin slew (sign-off command, TT) | at most 60 ps | 53.5 ps worst over 30,984 pins (route-13), 56.6 ps (route-14) | `signoff-07`, `signoff-09` |
| Static IR drop per rail | <= 3% | 0.70% VDD, 0.70% VSS on route-13, 0.70% on the worst rail of route-14, SRAM power at the specification's estimates | `signoff-07`, `signoff-09` |

## Hand-off

`make handoff` writes the views from the final database into
build/handoff, and `make handoff-check` reads each one back. On the
release database the hand-off netlist, SPEF and functional SDC gave the
database's own worst setup and hold (SS +2.54 ps, FF +2.20 ps) with no
difference, and every read-back passed. The timing models read more
slack than flat timing at the ports, up to 42.6 ps at an input and
84.0 ps at an output for hold at SS, because a model has one
clock-to-output arc for early and late paths. The integration notes give
these by corner. The views carry the open items of the database that they
come from. On the final database of route-14 with eco-15, `make handoff`
(596 s) and `make handoff-check` (346 s) passed every read-back, with the
database's SS setup of +5.38 ps and FF hold of +2.13 ps reproduced
exactly. The SS timing model read up to 37.0 ps more slack than flat
timing at an input (setup) and 77.4 ps at an output (hold).

## Release 1.0

Release 1.0 is not signed off. Its figures are those of `signoff-04`, a
`make signoff` from a clean clone of bd16ef6, whose flow files are those
of the release. The release database was not made by one run of those
files. Its databases up to the route stage are those of `dens-02` and
`dens-03`, made in dens-02's checkout with the same scripts and settings
as 76f3fdf, and their stage hashes were computed from 76f3fdf's files
rather than written by make. The route stage of dens-03 was made in two
sessions, where the committed stage makes it in one, and no `make route`
of 76f3fdf from the grt stage has been run (Routing Runs, section 17).
The ECO stage (`eco-11`) and the finish stage then ran on that database
in the main build folder. Because the stage hashes matched, signoff-04
rebuilt no stage and took 7,522 s (2 h 05 min), nearly all of it in the
sign-off command's routing check. That it rebuilt nothing does not show
that the release's scripts produce the database. A `make signoff` from an empty build folder has
not been run at the release. Its stages take about 5 h 30 min (route
stage about 3 h 50 min), estimated from the stage times of dens-02 and
dens-03, and the sign-off command about 2 h more. The release bars
(`signoff run --release`, `release-01` at 10b64a3, 7,232 s) on the same
database gave SIGNOFF FAIL with 24 checks passing, the record check
among them, and routing, DRC, LVS, clocks and electrical failing, since
nothing may be open at a release. The Release
Notes list the contents, figures, open items and
known limits, and every hand-off view is built into build/handoff by
`make handoff`.

## Sign-off

Sign-off is the installed `signoff` command, configured in
signoff/append_reorder.toml, which includes the specification's locked
limits in signoff/append_reorder.limits.toml. Only SIGNOFF PASS is signed
off. `make signoff` rebuilds every stage from a clean checkout to GDS, runs
`signoff run signoff/append_reorder.toml` and then the project's own checks
below, and fails if any part fails.

| Make target | What it checks |
|---|---|
| `check-netlists` | no removed cell and SLVT at most 35% of instances, in the synthesized, placed, clock-tree, routed and final netlists, tie, buffer, hold-repair, tap and filler cells included |
| `check-outline` | core aspect 1.3 within 1% and starting utilization 52% within one point, from the synthesized area and the floorplan |
| `check-floorplan` | macro rows, orientation and keep-outs, pin sides and layers, taps, scan flops (also in CI) |
| `scan-sim` | traces the 16 chains in the final netlist and shifts a pattern through all of them (Verilator, two random start states) |
| `xcheck` | four-state Icarus run of the final netlist from all-X flops through both resets: no control output unknown after reset |
| `test-*` | each check above fails on its bad case in tests/cases |

The level is flat, so flat timing across a hierarchy does not apply. The
SDC sets no clock-path slew limit, so the project has no clock slew script;
the sign-off command's clocks check holds clock-pin slew at the typical
corner.

## RTL freeze

RTL freeze is declared at the commit that adds this section. After freeze
an RTL change needs a reason from a report, a review or a failing test.
The RTL changed three times since. The first change reached the
throughput goal with two host reads in each reorder entry and next
appends on the slot reserve (Bench Runs, section 3; design review,
section 4). The second met the latency limit with short data blocks and
at the switch between appends, where a bench run failed (Bench Runs,
section 7; design review, section 6). The third met it for two heads
that share a release lane and for reads answered at once (Bench Runs,
section 8). The outline fixed at freeze is a core of
223.938 x 291.600 um (aspect 1.302), 52.0% utilized at the start by the
synthesized 14,676 um2 of standard cells and 19,284 um2 of macros
(`check-outline` on the floorplan of `place-03`'s netlist). The floorplan
stage takes that outline as a setting, `check-outline` holds it to the
targets with the cell area of the freeze, and the current RTL starts at
57.8% in it (`check-floorplan` in signoff-07).

## Size

`WALKERS` is 10, the value in the accepted range (10 to 24) that comes
nearest the requirements' estimate of 50,000 placed cells. No function was
cut or added to reach a size. The flat synthesis gives 127,465 cells (30,984
flip-flops), and a synthesis that keeps the units (`scripts/unit_size.tcl`)
gives 134,917, of which the release engine holds 56% (its per-tag release
state, ready queues and successor table) and the zone allocator and the
walker array a sixth each. The specification's size section has the table
by unit.

## Build

The project needs these tools on the PATH: `signoff` (the sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`,
`klayout`, and ORFS's ASAP7 platform and utilities in `$FLOW_HOME`. `rumur`
(Debian package) is needed only for `make model`, and jemalloc (Debian
package libjemalloc2) only for the route stage, whose detailed router runs
with it to keep its memory within the machine.

| Command | What it does |
|---|---|
| `make libs` | derives the restricted Liberty files and dont-use list from the kit |
| `make synth floorplan pdn place scan cts grt global_route route eco final gds` | runs the flow stage by stage, each with its saved database under build/append_reorder (global_route: routes globally again and repairs on its parasitics; route: detailed route and extraction; eco: narrows a cell that the route stage's repair grew into its neighbour, then swaps threshold flavours on hold, setup and slew misses of the routed, extracted database, which keeps every wire) |
| `make bench` | runs the twelve bench runs of tb/runs.txt on the RTL with Verilator |
| `make bench-walkers` | runs the bench at WALKERS = 16 and 24 on a copy of the RTL (at 16, the translation-miss rate of the random run with seed 1 falls short; see signoff/pending) |
| `make model` | runs the Murphi ordering models (outside CI) |
| `make signoff-bench` | `signoff run ... --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the full sign-off run and the project's checks (hours) |
| `make handoff` | the hand-off views in build/handoff: LEF, one Liberty model a corner, SPEF, self-contained SDC per mode, netlist with and without physical cells, GDS, restricted-library script |
| `make handoff-check` | reads each hand-off view back (LEF and netlist in OpenROAD, models and SDC in OpenSTA, the netlist timed with its SPEF and SDC against the database, a model against flat timing at the ports); `test-handoff-check` shows each read-back refusing a damaged view |
| `make hold-buffers HOLD_STAGE=6_cts` | counts the hold buffers of a stage database by path class |
| `make cell-density DENSITY_STAGE=4_place` | the cell area share of the 20 um squares between the macros in a stage database |
| `make image IMAGE_STAGE=8_final` | the layout picture of a stage |
| `make ci` | everything that continuous integration runs |

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the flow through placement and scan stitching with its own
checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, removed cells and SLVT share, floorplan
targets, the chain trace), and `signoff run --early` on the placed database.
The sign-off bench part runs beside the flow up to placement on a quarter
of the threads, and the checks on the placed database then run five at a
time. `.ci/run` gives `make ci` every core (`CI_THREADS` caps it).

CI does not meet its aim of 20 minutes. On a clean clone it took 2,876 s
(48 min) with 8 threads on a loaded machine, 3,518 s (59 min) with 6
threads beside a detailed route (`ci-02`, at 8c2c639), 3,222 s (54 min)
with 3 threads beside a 12-thread detailed route (`ci-03`, at f600ac8),
3,064 s (51 min) with 4 threads beside a sign-off run (`ci-04`, at
dbd704e), 2,825 s (47 min) with 3 threads beside a 12-thread detailed
route (`ci-05`, at 4aa8cdd), 3,679 s (61 min) with 4 threads beside
signoff-04 and the hand-off runs (`ci-06`, at 76f3fdf) and 3,037 s (51 min)
with 4 threads beside the release's sign-off run (`ci-07`, at 10b64a3),
1,986 s (33 min) with 4 threads beside a 10-thread flow run (`ci-08`, at
03b7f37),
against 4,107 s for
the earlier serial order measured part by part at 6 threads. Placement is most
of it (1,851 s, of which timing-driven global placement 1,507 s, which uses
little more than one core), and the placed-database checks take about 600
s. On an idle machine with 15 cores about 43 to 45 minutes is expected
(an estimate from the phase times, not measured).

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere, so results survive a clean checkout.

## Notes

- Macro timing views are typical-only; every figure that rests on them is an
  estimate, with a 10% derate on the macros at every corner.
- The fakeram macros have no layout, so they are empty cells in the GDS and
  black boxes to DRC and LVS.

## Documents

The design specification, the interface specification, the integration
notes, the ordering model, the verification plan and the design review are
in doc/ (reStructuredText). Run records are in runs/.
