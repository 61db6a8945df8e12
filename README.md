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

![Placed layout](runs/layout_place.png)

The picture shows the placed design of run `place-03` (standard cells in
blue, macro outlines in orange): two macro rows along the north and south
edges, the logic band between them.

## Targets and results

Each figure names the run that produced it; runs/README.md has the table of
runs. Nothing here is signed off: the design has not been routed yet, and
the only sign-off checks run so far are `lock`, `design` and `bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk, placed (trial target, within 5% of the period) | WNS >= -0.059 ns | -0.0184 ns (TNS -0.025 ns, FF +0.193 ns) | `place-03` |
| Setup and hold at SS and FF with OCV, routed | no negative slack | not run (no routing yet) | |
| Throughput, `+test=workload` | >= 99.5% | 88.40% (open, see below) | `bench-03` |
| Data in to data out latency | <= 8 cycles | 6 cycles | `bench-03` |
| Write-pointer update, back-to-back appends to one zone | 1 cycle | 1 cycle | `bench-03` |
| No removed cell in any netlist | none | none in the synthesized netlist (96,883 cells + 18 macros) | `place-03` |
| SLVT share of instances | <= 35% | 8.6% (synthesized netlist) | `place-03` |
| Outline aspect and starting utilization | 1.3, 52% | 1.302, 52.0% (core 223.9 x 291.6 um) | `place-03` |
| Routing layers | signals M1 to M7 | not routed yet | |
| Static IR drop per rail | <= 3% | not run | |

In a clean checkout, as continuous integration runs it, `signoff run
signoff/append_reorder.toml --only lock,design,bench,coverage,mutants`
passes every check (SIGNOFF PARTIAL), and `signoff run --early` on the
placed database passes lock, placement, exceptions, constrained and sdc. The throughput miss stands in signoff/pending with its
cause: each append keeps at most 8 reorder entries ahead of its release lane,
so four zone heads cover 512 beats against a 510-cycle host round trip plus
the issue and release loop. The fix (two host reads per reorder entry) is
described in the Design Review document. The bench runs in about 20 s and
passes at WALKERS = 10, 16 and 24.

## Size

`WALKERS` is 10, the value in the accepted range (10 to 24) that comes
nearest the estimate of 50,000 placed cells. Synthesis gave 96,911 cells at
10 walkers against about 102,500 at 16, so no setting comes near 50,000 and
none of the function was cut to try. Most of the cells are the per-tag
release state (128 tags) and the walker contexts.

## Build

The project needs these tools on the PATH: `signoff` (the sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`,
`klayout`, and ORFS's ASAP7 platform in `$FLOW_HOME`. `rumur` (Debian
package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make libs` | derives the restricted Liberty files and dont-use list from the kit |
| `make synth floorplan pdn place` | runs the flow stage by stage, each with its saved database under build/append_reorder |
| `make bench` | runs the twelve bench runs on the RTL with Verilator |
| `make bench-walkers` | runs the bench at WALKERS = 16 and 24 on a copy of the RTL |
| `make model` | runs the Murphi ordering models (outside CI) |
| `make signoff-bench` | `signoff run ... --only lock,design,bench,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | everything that continuous integration runs |

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench and mutant
checks, the flow through placement with its own checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, removed cells and SLVT share, floorplan and scan targets),
and `signoff run --early` on the placed database.

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere, so results survive a clean checkout.

## Notes

- The level is flat, so flat timing across a hierarchy does not apply.
- Macro timing views are typical-only; every figure that rests on them is an
  estimate, with a 10% derate on the macros at every corner.
- RTL freeze has not been declared.

## Documents

The design specification, the interface specification, the ordering model,
the verification plan and the design review are in doc/ (reStructuredText).
