.. =============================================================================
.. verification.rst  Testbench, reference model and test plan of append_reorder
.. =============================================================================

=====================================================
append_reorder Verification
=====================================================

1. Testbench
============

The testbench ``append_reorder_tb`` instantiates the block once as ``dut``
with its default parameters and drives every input from time 0. It holds
``scan_en`` and ``scan_in`` at zero. ``test_mode`` is zero except in one phase
of the trans_reset run, where it is raised while the block is idle so that a
translation reset is taken straight from ``trans_rst_n``. A transaction-level
reference model predicts every output word from the packets that the block
accepts, and the bench compares each transfer with the prediction in the
cycle in which it happens. The bench never looks inside the block.

The bench consists of the files below.

.. table:: Testbench files

   ============================ ==================================================
   File                         Content
   ============================ ==================================================
   tb/append_reorder_model.sv   package: encoders, data function, host memory,
                                SGL builder and the reference model
   tb/host_frontend.sv          host read front end model and read checks
   tb/xlat_service.sv           translation service model and translation checks
   tb/append_reorder_tb.sv      clocks, resets, sinks, command driver, port checks
                                and the tests
   tb/runs.txt                  one plusargs string per run
   ============================ ==================================================

The package is compiled first. The bench builds with
``verilator --binary --timing`` and runs from the repository root. The run is
chosen by ``+test=NAME`` (and ``+seed=N`` for the random run). ``core_clk``
takes its period from ``+period_ns`` (1.176 ns by default) and ``trans_clk``
runs at 2.0 ns. A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every
mismatch prints a line starting with ``ERROR`` that gives the time, the core
cycle, the value seen and the value expected. The run stops after ten errors.

The following plusargs help when a run fails.

.. table:: Debug plusargs

   ======================== ===================================================
   Plusarg                  Effect
   ======================== ===================================================
   ``+max_errors=N``        stop after N errors instead of ten
   ``+trace_from=C``        print every port of cycles C to C+200 on one line
   ``+trace_to=C``          last traced cycle
   ``+appends=N``           appends of the workload or random run
   ``+tag_appends=N``       appends of the tag reuse part of the directed run
   ======================== ===================================================

2. Reference model
==================

The model follows the Interface Specification and keeps the state that the
ports make visible. For each accepted packet it applies the rules below in
acceptance order.

- An append that would pass ``ZONE_CAP`` gets a capacity completion with LBA
  zero and changes nothing else. Any other append gets ``ZSLBA + WP`` as its
  LBA and WP grows by its block count.
- The SGL walk is computed at acceptance from the host memory that the test
  has built. It yields the status, the extents of host data that are read,
  and the first beat that is not read. Every beat from that one on is
  expected poisoned with zero data.
- A data beat is expected to carry the host data of the translated address
  of its byte offset in the append.
- Configuration writes update ``ZONE_CAP``, ``ZSLBA`` and ``WP`` (with the
  released offset). Reads capture the register state after every earlier
  packet.

Beats are checked per zone in LBA order. An append completion is expected
once the last beat of its append has been accepted, and append completions
must leave in the order of their last beats. Capacity completions, read data
and rejected packets must leave in acceptance order. The two orders may
interleave freely.

Counters and ``ZONE_STATE`` depend on which append completions a read sees.
The model accepts a value that matches the state after the first *j* append
completions, for any *j* from the completions whose last beat left at least
16 cycles before the read was accepted up to those whose last beat left before
the read data was first offered. ``STATUS`` is checked against the same
window as a range of tags in use, with no more walkers busy than
``WALKERS`` or than tags in use. All other registers are checked exactly.

3. Environment models
=====================

The host front end accepts read requests with a programmable ready and
answers each read after a programmable round trip, at most one beat a
cycle. Beats of different reads are interleaved at random or returned in
request order. Data beats carry a fixed hash of their host address, so no
data is stored. Descriptor fetches return the SGL segments that the test
wrote into the host memory. Memory that was never written reads as a type 1
descriptor. The front end drops every read when ``core_rst_n`` is asserted.

The translation service runs in ``trans_clk``. It translates a page by an
XOR with a fixed mask, so that every host page has its own data. Each page
has a programmable latency, chosen pages fault, responses leave in random
order among those that are due, and ready can be held low. It drops every
request when ``trans_rst_n`` is asserted and keeps them through a core reset.

The data-out and completion sinks have a programmable ready percentage and
can hold ready low until a given cycle. The command driver offers queued
packets back to back or with random gaps. Outside a valid word it drives
random data on ``cmd_data``, ``din_data``, ``din_tag`` and the translation
response, so the block must qualify them.

The main knobs are listed below.

.. table:: Environment knobs

   ==================== ================================= ======================
   Model                Knob                              Default
   ==================== ================================= ======================
   host front end       round trip, jitter (cycles)       16, 4
   host front end       request ready                     100 %
   host front end       interleave of reads               random
   translation service  latency, jitter (trans cycles)    3, 4
   translation service  request ready                     100 %
   sinks                dout and cpl ready                100 %
   ==================== ================================= ======================

4. Checks
=========

The checks below run in every test.

.. table:: Checks

   ====================== =========================================================
   Port                   Check
   ====================== =========================================================
   dout                   zone, LBA, beat, last, poison and data of every beat; no
                          beat without an expected append
   cpl                    kind, cid or tag, zone, LBA, status, nlb_m1, address,
                          data and zero reserved bits; order as in Section 2
   hreq                   bits 83:64 zero; address a multiple of 32; data tags
                          0 to 63 and fetch tags 128 to 143; no tag issued again
                          before the last beat of its read has arrived
   hreq data read         at most 16 beats inside one 4 KiB page; every beat is
                          one still needed by an append in flight
   hreq descriptor fetch  at most 8 beats inside a segment that the test wrote
   xlat_req               id below ``WALKERS``; one request per id until its
                          response; page touched by the data of some append
   cmd                    no acceptance in reset or in the 256 cycles after
                          release; no packet accepted behind a held zone write
                          before its zone drains; ready high when fewer than 4
                          appends and 4 completions are pending and no zone write
                          waits
   all valid/ready pairs  valid and payload held until accepted
   resets                 from the second edge of an assertion, cmd_ready,
                          hreq_valid, cpl_valid and dout_valid low under
                          ``core_rst_n``, xlat_req_valid and xlat_rsp_ready low
                          under ``trans_rst_n``
   end of run             every append completed; every needed beat read once;
                          no read unanswered; no valid output for 32 cycles;
                          final reads of the counters and ``STATUS``
   progress               a transfer at least every 6000 cycles while work is
                          pending; at most 150000 cycles per run
   ====================== =========================================================

5. Runs
=======

Each run of the table below is one line of ``tb/runs.txt``.

.. table:: Runs

   ================= =============================================================== ==================
   Run               Stimulus                                                        Figures
   ================= =============================================================== ==================
   workload          8 appends of 16 to 20 blocks over 4 zones, one data block or a   throughput_pct
                     last segment of pages each; round trip 510 cycles, reads in
                     order, no backpressure
   directed          head append alone; 8 back-to-back appends to one zone; an        latency_cycles,
                     append accepted in the cycle of its zone's last beat and in the  wp_update_cycles
                     cycle of its zone's completion; 12 zones busy with appends and
                     completions interleaving on one; 132 appends over two fresh
                     zones so every tag is reused; one zone rewound to WP 0 three
                     times; one-beat data blocks and interleaved reads, every beat
                     counted
   errors            type 1 in the packet and types 1, 5 and 15 in a segment;         none
                     misaligned data block and segment addresses; lengths not a
                     multiple of 32 or 16; zero lengths; segment descriptor not last;
                     segment inside a last segment; SGL too short in the packet, in a
                     last segment and in a segment; unused invalid descriptors; a
                     segment pointing to itself; exactly 8 segments; translation
                     faults mid block, at a second block and on the first page;
                     capacity exact fit and overflow; reserved packets
   config            reset values; unused addresses and fields; writes to read-only   none
                     registers; junk in unused bits; reads and writes interleaved
                     with appends; WP and ZSLBA writes to a busy zone while dout is
                     held for 600 cycles; ZONE_CAP changes; 32 appends in pairs over
                     8 zones whose WP is 0x23F00 or 0x1FFFD, with ZONE_STATE read
                     while released offsets pass 2^17; counters when idle
   backpressure      dout held 400 cycles; cpl held 500 cycles with reads pending;     none
                     30 to 70 % ready on dout, cpl, hreq and xlat_req; command gaps;
                     126 one-block appends over 8 zones from idle with dout held
                     3000 cycles, type 1 SGLs except every second append from the
                     97th on, so nearly all 128 tags are in use at once and most
                     appends wait to become head
   heads             three rounds of 16 appends over 4 zones whose head appends       none
                     translate in 300 trans cycles and the rest in 2 to 4; in two
                     rounds every fourth append is a head, in the third the zones
                     alternate; each round must finish within twice the slow latency
                     plus its beats plus 3000 cycles
   core_reset        core reset of 28 cycles in mid traffic, then a read in the first  none
                     ready cycle and an append to a zone that was busy; a reset with
                     dout and cpl held; a translation of 500 trans cycles outstanding
                     across the reset followed by 32 appends; a reset swept in steps
                     of one trans cycle from 6 ns before the translation request to
                     6 ns after its response
   trans_reset       translation reset of 16 trans cycles three times with requests    none
                     outstanding, once twice in a row; the same sweep with
                     ``trans_rst_n``; one idle translation reset with ``test_mode``
                     at 1, then 6 appends that need translations
   resets_together   both resets together twice in random traffic; the same sweep     none
                     with both resets
   random            40 random items over 8 zones: appends of every SGL shape, type 1 none
                     SGLs, faults, register reads and writes, ZONE_CAP changes,
                     reserved packets, resets, stalls; random host, translation and
                     sink settings (seeds 1 to 3)
   ================= =============================================================== ==================

Every run also prints ``FIGURE cycles`` with its length in core cycles.

6. Figures
==========

The figures are defined as follows.

.. table:: Figures

   ================== ========================================================================
   Figure             Definition
   ================== ========================================================================
   throughput_pct     share of cycles with a beat on din and a beat accepted on dout, over the
                      window from 512 cycles after the first data beat in to 512 cycles before
                      the last
   latency_cycles     largest number of cycles from a beat on din to the first cycle it is
                      offered on dout, over the beats of one append with nothing else running
   wp_update_cycles   largest gap in cycles between the acceptances of 8 appends to one zone
                      offered back to back
   ================== ========================================================================

The figures are reported and not judged by the bench.

7. Readings of the specification
================================

Where the Interface Specification leaves a choice open, the bench takes the
readings below.

- An SGL that ends before the data is covered is an error after its last
  data block. That block is read and the beats after it are poisoned. A data
  block in the packet that is too short is read in the same way.
- Data blocks before a descriptor that breaks a rule of Section 7.1 are read.
- Only pages of the part of a data block that is used are translated.
- A descriptor fetch stays inside the segment, rounded up to 32 bytes.
- A ZSLBA or WP write to a busy zone may wait at the port or be accepted and
  hold the packets behind it. Writes to other zone fields are not checked
  for holding.
- Each needed data beat is read exactly once.

8. Not checked
==============

The bench does not check the scan ports, the value of a payload while its
valid is low, the readiness of ``xlat_rsp_ready`` outside reset, the
exact cycle at which a counter or ``ZONE_STATE`` changes within the window
of Section 2, counter wrap at 2^32, or any figure against its goal.
