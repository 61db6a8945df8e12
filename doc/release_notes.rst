.. =============================================================================
.. release_notes.rst  Release notes of append_reorder 1.0
.. =============================================================================

=====================================================
append_reorder Release Notes, Release 1.0
=====================================================

1. Release
==========

Release 1.0 of ``append_reorder`` is the zoned-append completion reorderer
of the Design Specification at full size (``WALKERS`` = 10, 99,901
synthesized cells, 18 SRAM macros) on ASAP7 with the restricted
libraries. **The release is not signed off.** Its sign-off run,
signoff-04, ended in SIGNOFF FAIL with 23 checks passing, and the items
that it left open are listed in Section 4 and in signoff/pending. The
release bars (``signoff run --release``, release-01) on the same database
failed the same five checks, since nothing may be open at a release, and
passed the other 24, the record check among them.

The released database was not made by one run of the release's flow. Its
databases up to the route stage are those of dens-02 and dens-03 (Routing
Runs, Sections 14, 15 and 17), made in dens-02's checkout with the same
scripts and settings as 76f3fdf, and their stage hashes were computed from
76f3fdf's files rather than written by make. The route stage of dens-03
was made in two sessions. The first saved its database after the repair
and stopped at DRT-0222, and the second removed the ten cells that drove
nothing and ran the detailed router, which was stopped after two passes.
The committed route stage does both in one session, and no ``make route``
of 76f3fdf from the grt stage has been run. The ECO stage's threshold
swaps (eco-11, ECO Runs, Section 10) and the finish stage were then run on
that database in the main build folder. The hand-off views are built from
it by ``make handoff``.

2. Contents
===========

The release holds the RTL and its behavioural macro models, the testbench
and its reference model, the Murphi ordering models, the constraints of
both modes, the flow scripts and settings by stage, the sign-off
configuration, the project's own checks and their bad cases, the
documents and the run records. The hand-off views are built into
build/handoff and not committed. They are listed below.

.. table:: Hand-off views

   ========================================== ==================================================
   View                                       File in build/handoff (``make handoff``)
   ========================================== ==================================================
   GDS (fakeram macros as empty cells)        append_reorder.gds
   routed netlist with tap and filler cells   append_reorder.v
   routed netlist without physical-only cells append_reorder_logical.v
   extracted parasitics (one RC corner)       append_reorder.spef
   timing models at SS, TT and FF             append_reorder_SS.lib, _TT.lib, _FF.lib
   LEF abstract                               append_reorder.lef
   constraints by mode, self-contained        constraints/func.sdc, constraints/shift.sdc
   restricted-library script                  restricted_libs.tcl
   list of the views and their sources        MANIFEST
   ========================================== ==================================================

``make handoff-check`` reads each view back (Integration Datasheet,
Section 9).

3. Figures
==========

The figures below are those of signoff-04 unless another run is named.
The timing figures are extracted, with 5% OCV, the 10% macro derate and
the specification's uncertainties.

.. table:: Release figures

   ================================ ========================================== ===============
   Figure                           Value                                      Run
   ================================ ========================================== ===============
   setup slack, SS / TT / FF        +2.5 / +194.4 / +277.3 ps, both modes      signoff-04
   hold slack, SS / TT / FF         +4.3 / +7.8 / +2.2 ps, both modes          signoff-04
   throughput, workload             99.99% with four zones in flight           bench-05
   data in to data out              6 cycles                                   bench-05
   write-pointer update             1 cycle                                    bench-05
   rate through translation misses  66.27% against 66.86% at 10 walkers        bench-06
   synthesized cells                99,901, 26,830 of them flip-flops          signoff-04
   standard-cell area               18,859 um2                                 signoff-04
   SLVT share, final netlist        3.4% of instances                          signoff-04
   wire length                      1,347,334 um                               signoff-04
   power (TT, workload activity)    124.5 mW, 98.8 mW of it in the SRAMs       signoff-04
   static IR drop, VDD / VSS        1.17 / 0.70%                               signoff-04
   port skew, core_clk at SS        44.4 ps (at most 58.8 ps)                  signoff-04
   ================================ ========================================== ===============

4. Open items
=============

The items below are open in signoff-04. Each has a row in
signoff/pending with its figure and cause.

.. table:: Open items

   ===================== ================================================================
   Check                 Finding
   ===================== ================================================================
   routing               29 of 32 rule items fail, 205 shorts, at the markers of the
                         detailed router's two passes (3,580 in its own count)
   DRC                   ten rule classes beyond a stock block's, 86 markers in all
   LVS                   99 shorts, no open net
   slew, SS              9 pins over 0.32 ns, worst 0.348 ns, on nets lengthened around
                         the router's markers
   clock-pin slew, TT    238 pins over 60 ps, worst 258.8 ps, on leaf nets of the zone
                         pipeline's gated clocks that run on M2 to M4
   rate at 16 walkers    90.91% under translation misses where the specification's
                         formula gives full rate (the build has 10 walkers)
   ===================== ================================================================

5. Known limits
===============

- The fakeram macros have typical-only timing views and no layout. Every
  figure that rests on them is an estimate, and they are empty cells in
  the GDS and black boxes to DRC and LVS.
- The SPEF carries one nominal RC corner, which serves SS, TT and FF.
- A timing model has one clock-to-output arc for early and late paths, so
  it reads more slack at the ports than flat timing (Integration
  Datasheet, Section 9).
- The detailed router is stopped after two passes. Its later passes take
  one to two hours each, and a route started on a routed database starts
  again at its first pass, so a converged route does not fit one working
  session on the build machine.
- The release's ``make signoff`` (signoff-04) ran from a clean checkout
  whose build folder held the release database (Section 1), and it rebuilt
  none of its stages because their stage hashes matched. This shows that
  the hashes match the release's files, not that the release's scripts
  produce the database. A ``make signoff`` from an empty build folder has
  not been run at this commit. Its stages take about 5 h 30 min (estimated
  from the stage times of dens-02 and dens-03) and the sign-off command
  about 2 h more.
- CI takes 47 to 61 minutes on a clean clone, against an aim of 20.
