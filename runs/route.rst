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

