.. =============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. =============================================================================

=====================================================
append_reorder Design Review
=====================================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in
it, and a second set of cases was found later by reading the plan. Each
finding below was checked against the plan, the plan was fixed, and the
fix is covered by a bench run, a model or a layout run. The table gives
each finding by its title, with its failing case, severity, fix and cover.

.. table:: Review findings

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Finding                           Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   1    Staging write lost on a bank      high     One-beat segments, or two lanes reading one Writes have priority at a bank, bank =       bench ``+test=directed`` (one-beat data
        conflict                                   bank in consecutive cycles, starve a single (slot + beat) mod 4, the scheduler never     blocks and interleaved reads at full rate,
                                                   holding register and a data-in beat, which  reads the bank being written, two read       every beat counted), ``+test=workload``
                                                   has no ready, is lost.                      ports refill the output FIFO.
   2    Followers starve the zone heads   high     Four zones of long appends on 16 walkers:   Slots granted by append age, a reserve of    ``+test=workload`` (throughput_pct),
        of read slots                              followers take the free slots and each head 56 slots less their own for heads and next   ``+test=heads``, Murphi progress property
                                                   keeps one slot (about 2% of full rate).     appends, the last slot for the oldest head.
   3    Release-state read-modify-write   high     Back-to-back appends B and C to one zone    One zone pipeline for every update, with a   ``+test=directed`` (back-to-back appends,
        races                                      both link behind A; an acceptance meeting   same-zone bypass through an eight-entry      acceptance in the cycle of a completion),
                                                   a completion leaves an append with no head. write-back buffer of whole records.          Murphi zone pipeline model
   4    Stale reorder entry passes the    high     Tag 9 reused at the same zone and offset    Generation bit in every entry, and an        ``+test=directed`` (tag reuse after a WP
        offset check after tag reuse               after a zone reset: the lane reads the old  entry is used only after its insert is       write of 0, and across two fresh zones)
                                                   entry and sends stale data.                 written.
   5    Core-only reset leaves stale      high     Release state keeps discarded appends; the  256-cycle clear of both zone macros after    ``+test=core_reset``
        zone records                               first append links behind a dead tag.       core_rst_n, with cmd_ready low.
   6    Translation ID reused across a    high     ID 3 outstanding across a core reset; the   Outstanding bit per ID on the trans_clk      ``+test=core_reset``, ``+test=trans_reset``
        reset of one domain                        old response is taken for a new request.    side, stale marking, held reissue.
   7    Descriptor memory does not fit    medium   8 lines per walker need 136 lines at 17     Lines per walker: largest power of two not   ``make bench-walkers`` (WALKERS = 10, 24)
        more than 16 walkers                       walkers and 192 at 24.                      above 128 / WALKERS.
   8    Macro rows wider than the core    high     Each row held 150.3 um of macro and seven   WP over RS and CPL0 over CPL1 stacked,       floorplan and placement runs,
                                                   channels, 206 to 226 um against 197 um.     macros mirrored in pairs, 189.6 um a row.    ``scripts/check_floorplan.tcl``
   9    Hold at the SRAM inputs (note)    cost     50 ps of hold on 2,222 SRAM inputs needs    SRAM clock pins advanced by a buffer of      ``make hold-buffers``: 135 of the 5,553
                                                   about 6,700 BUFx2 with a balanced tree.     their own, fed two tree levels above the     hold buffers after the tree feed SRAM
                                                                                               register leaves.                             inputs (cts-04)
   ==== ================================= ======== =========================================== ============================================ ===========================================

2. Second review cases
======================

.. table:: Cases from the second review

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Case                              Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   S1   Registered zone hit vector misses high     An append and a completion of one zone that Compare stage also compares with the zone    ``+test=directed`` (more than eight zones),
        the update just ahead                      is not buffered, one stage apart, both use  updated in the same cycle and forwards its   Murphi zone pipeline model
                                                   the macro record.                           record; no eviction of an entry just hit.
   S2   A release lane waiting on one     high     Heads with tags 0, 4, 8 and 12 share lane   A lane serves any head whose next beat has   ``+test=heads``, Murphi message model
        zone's head blocks other heads             0; the lane waits on a head without a slot. arrived and never waits on one.
   S3   Non-head appends hold the slots   high     Heads miss in translation, followers take   Reserve of 56 slots less the heads' and next ``+test=heads``
        after translation misses                   all unreserved slots.                       appends' own.
   S4   A translation request waiting at  high     Request in the trans_clk port register at a Outstanding bit set at the port register,    ``+test=core_reset``
        the port during a core reset               core reset is not marked stale.             marked stale, held valid until accepted.
   S5   A looping SGL never ends its walk medium   A segment that points to itself keeps the   At most 8 segment descriptors an append,     ``+test=errors``
                                                   walker fetching forever.                    the ninth is an SGL error.
   ==== ================================= ======== =========================================== ============================================ ===========================================

3. Findings from implementation
===============================

These came from the ordering models and the bench after the plan was
fixed. The ordering model document gives the model traces.

.. table:: Findings from implementation

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Finding                           Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   I1   Eight segments per append cap     high     Four zones, long appends, 510-cycle round   Each reorder entry covers two host reads,    ``+test=workload`` (93.37% over the bench
        throughput at four zones                   trip: four heads hold 512 beats in flight,  16 reads in flight per append. Next appends  window, 99.99% while four zones have
                                                   so the output falls below one beat a cycle. of a zone draw on a reserve of 56 slots.     appends in flight)
   I2   Issue stage misses the update     high     Two appends to a zone not in the buffer,    The issue stage compares with the update     Murphi zone pipeline model, ``+test=directed``
        two stages ahead                           two cycles apart, get the same LBA.         stage and registers a hit on its entry.
   I3   Dirty buffer entry replaced       high     An update replaces a dirty entry without    In the RTL a request that misses the buffer  Murphi zone pipeline model, ``+test=random``
        without its write                          writing it, and the zone's record is lost.  waits until enough entries are clean, so a
                                                                                               victim is never dirty.
   I4   Slot reserve counted over heads   medium   With two slots, an older append still       Reserve of 56 slots for heads and next       Murphi message model, ``+test=heads``
        alone                                      fetching descriptors finds none left.       appends, at most 8 for the others (64
                                                                                               slots).
   ==== ================================= ======== =========================================== ============================================ ===========================================

4. Review of the two-read entries
=================================

The change that gives each reorder entry two host reads and lets the next
append of a zone draw on the slot reserve (finding I1) was reviewed in the
same way before it was accepted, from the requirements, the changed plan
and the RTL change. The review found no fault in ordering, entry reuse or
progress, and the cases below.

.. table:: Cases from the review of the two-read entries

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Case                              Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   T1   Throughput falls where fewer than high     The workload reads 93.37% up to its last    Throughput is measured while four or more    ``+test=workload`` (both windows printed)
        four zones have data                       data-in: the youngest zone finishes last    zones have appends in flight, the
                                                   and alone, and one zone reaches 44.14%      requirement's condition. Deeper queues per
                                                   (256 beats against a 525-cycle loop).       append were proposed and not made.
   T2   Even-read bound stated one too    low      15 untaken reads before an even read: with  The specification allows at most 14, as the  ``+test=random`` (hangs with the stated
        high                                       reads 1 to 15 untaken, read 16 overwrites   RTL does.                                    bound)
                                                   read 1 and the append never releases.
   T3   Round-trip slot need stated twice low      33 slots in one section, 32 in another.     Stated once: 525 cycles, 33 slots.           document only
   T4   Last slot named for the oldest    low      A younger requesting head takes the last    The specification names the oldest           ``+test=heads``
        walker                                     slot while the oldest waits on a            requesting walker, as the RTL does.
                                                   translation; it drains, so no deadlock.
   ==== ================================= ======== =========================================== ============================================ ===========================================

5. Review of the closure runs
=============================

The first full sign-off run (signoff-02) was reviewed against the flow's
settings and run records before closure. The review found the cases below.

.. table:: Cases from the review of the closure runs

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Case                              Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   R1   Detailed router capped at two     high     route-08 stopped the router after two       The cap was removed, and the router ran to   route-09 and route-10 (stopped in the
        passes                                     passes with 4,234 markers, and signoff-02   convergence in the route stage, but its      second pass), route-10b and dens-03 (two
                                                   failed routing, DRC and LVS on them.        passes after the first take one to two hours passes: 4,501 and 3,580 markers),
                                                                                               each and a route started on a routed         resume-01, signoff-04. Open
                                                                                               database begins again at the first pass
                                                                                               (resume-01). No uncapped route fits a
                                                                                               session, so the stage stops after two passes
                                                                                               as the stated setting route_end_iteration.
                                                                                               Open.
   R2   Markers across a dense logic band high     The first pass left about 35,000 markers in The hold buffers of R3 were cut, four cell   route-09, route-10, dens-02 and dens-03
                                                   every run since route-06, where cells fill  families padded, and a target density of     (Routing Runs, sections 12 to 15), ``make
                                                   50 to 74% of each 20 um square and the      0.50 with pin access ahead of the global     cell-density``, signoff-04. Open
                                                   macro rows 10 to 40%.                       route tried (dens-03). Each kept the first
                                                                                               pass within 2% of 37,000 markers. The lower
                                                                                               density left a fifth fewer markers after the
                                                                                               second pass (3,580 against 4,501) in 14%
                                                                                               less time and is the flow since 76f3fdf.
                                                                                               Open after these three attempts.
   R3   Hold buffers one cell in six      high     route-08 held 23,321 hold buffers, 19,919   Scan chains are regrouped by clock leaf      ``make hold-buffers``, cts-04 (5,553 at
                                                   of them on scan hops between flops on       after the tree, so that a hop shares its     the tree stage against 17,390), grt-09
                                                   different leaf buffers.                     clock path.                                  (2 more against 5,523)
   R4   Hold margin below the step to     high     The route stage repaired to 5 ps on global  Margins by class from the measured step: 8   step-01, route-09, route-10b and signoff-03
        extraction                                 route, and extraction took up to 43 ps      ps in general, 25 ps more at the SRAM clock  (-1.2 ps at one scan hop at FF), dens-03
                                                   (signoff-02: -19.2 ps SS, -11.0 ps FF).     pins, scan inputs 45 ps early.               and signoff-04 (hold +4.3 / +7.8 / +2.2 ps
                                                                                                                                            SS / TT / FF, met in both modes)
   R5   ECO stage repairs nothing         medium   The ECO stage only narrowed overlapping     Threshold swaps through odb, which keep      eco-09 on route-08: hold -24.2 / -13.0 ps
                                                   cells and reported, so a miss left after    every wire: hold paths to slower flavours,   to -17.8 / -9.1 ps SS / FF; eco-10 on
                                                   extraction stayed to sign-off.              setup and slew to faster ones. A detailed    route-10b: setup -28.0 to +12.0 ps, FF hold
                                                                                               route on the routed database routes the      -6.6 to -1.2 ps; eco-11 on dens-03: setup
                                                                                               whole die (eco-08), so buffers stay in the   -6.0 to +2.5 ps, FF hold -0.9 to -0.1 ps
                                                                                               route stage.                                 (flow report), every net wired
   R6   CI far above its 20 minute aim    medium   CI took about 67 minutes on a clean clone.  The bench part runs beside the flow, and the CI on a clean clone: 2,876 s at 8 threads,
                                                                                               placed-database checks five at a time.       2,825 s at 3 threads beside a detailed
                                                                                               Placement's timing work stays in CI.         route (ci-05), 3,679 s at 4 threads beside
                                                                                                                                            a sign-off run (ci-06). Not met:
                                                                                                                                            timing-driven global placement takes 1,507
                                                                                                                                            s
   R7   Size taken from the estimate      low      The specification sized the block from the  Size by unit from a synthesis that keeps     ``scripts/unit_size.tcl``, the
                                                   requirements' 50,000 cells, against 99,901  the units, and the planned size derived      specification's size table
                                                   synthesized at 10 walkers.                  from it.
   ==== ================================= ======== =========================================== ============================================ ===========================================

Each cover above names where the case is exercised. Section 3 of the
Verification Plan lists the runs and their results.

6. Review of the release look-ahead
===================================

The change that gives each release lane a lookup side with a ready queue,
keeps the output streams of a zone in order and passes headship when a
head's last segment enters a stream was reviewed in the same way before it
was accepted, from the requirements, the plan and the RTL change, with
simulations on the bench. The review found no fault in the successor table
across tag reuse, the standby tags, the second headship pass, the zone
order of the streams, poison segments or the core reset, and the cases
below.

.. table:: Cases from the review of the release look-ahead

   ==== ================================= ======== =========================================== ============================================ ===========================================
   No.  Case                              Severity Failing case                                Fix                                          Cover
   ==== ================================= ======== =========================================== ============================================ ===========================================
   L1   A waiting commit replaced by the  high     A head's one-beat last segment is taken in  A lane offers nothing while a commit waits,  ``+test=directed`` (hand-over trials)
        next tag's commit                          the cycle of an accept of its lane, so its  so the next commit is of the same tag and
                                                   commit waits, and the successor's first     carries the newer progress.
                                                   commit replaces it. The segment leaves
                                                   again behind the successor's data.
   L2   Two heads of one lane, one with   medium   A head of another zone whose data is held   Each lane keeps a record of every tag's next ``+test=directed`` (lane_shared case)
        its data held                              shares the lane with the head that has      segment with a first-beat bit, picks heads
                                                   data, and the lane switches between them,   with data first, and queues a picked tag's
                                                   each return costing a lookup: up to 14      record in place of its first lookup (Design
                                                   cycles from data in to data out.            Specification, Section 4.6).
   L3   Bench orders two groups of        low      A capacity error and a configuration read   The model keeps the order that the           ``+test=random +seed=103 +appends=200``,
        completions                                leave in swapped order, which the           Interface Specification requires and no      outside the bench list
                                                   Interface Specification leaves free.        more.
   L4   A read answered within five       medium   The offer of a segment came about nine      The insert fills the tag's record in the     ``+test=directed`` (quick_answer cases)
        cycles                                     cycles after its read was accepted, so a    cycle of its bank write, and goes straight
                                                   first beat that arrived sooner took 9 to 13 into the ready queue when the lookup side
                                                   cycles from data in to data out.            has caught up on its tag.
   ==== ================================= ======== =========================================== ============================================ ===========================================
