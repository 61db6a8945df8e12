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

   ============================ ===================================================
   Plusarg                      Effect
   ============================ ===================================================
   ``+max_errors=N``            stop after N errors instead of ten
   ``+trace_from=C``            print every port of cycles C to C+200 on one line
   ``+trace_to=C``              last traced cycle
   ``+appends=N``               appends of the workload or random run
   ``+tag_appends=N``           appends of the tag reuse part of the directed run
   ``+test=short_segments``     the short-segment cases of the directed run alone
   ``+test=hand_over_accepts``  the hand-over trials of the directed run alone
   ``+delay=N``                 one hand-over trial, with the accepts N cycles late
   ============================ ===================================================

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
``WALKERS`` or than tags in use. The top of its range also counts the
appends accepted behind the read until its data is offered, because the
register takes its value when the answer is queued. All other registers are
checked exactly.

The backpressure run reads ``STATUS`` after the 64th append of its burst.
Before the window was widened, that read failed with 66 tags in use against
the 64 allowed, and a bench copy placing the read at each of the 126
positions of the burst failed at 100 of them, always high by 1 to 3. The
widened check passes at all 126 positions, and fails on an RTL copy whose
``STATUS`` adds 4 to the tag count (70 against 64 to 69).

3. Environment models
=====================

The host front end accepts read requests with a programmable ready and
answers each read after a programmable round trip, at most one beat a cycle.
Beats of different reads are interleaved at random or returned in request
order, and a read at a chosen address can be answered a given number of
cycles late. The reads still waiting out such a delay can be answered
together, one round trip later. Data beats carry a fixed hash of their host
address, so no data is stored. Descriptor fetches return the SGL segments
that the test wrote into the host memory. Memory that was never written
reads as a type 1 descriptor. The front end drops every read when
``core_rst_n`` is asserted.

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
                          response, which a core reset does not cancel and a
                          translation reset does; page touched by the data of
                          some append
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

Two further checks run only in the parts of Section 5 that set them up. Both
assign host reads to appends by the address of their data.

- In each round of the heads run, every append that is not the first of its
  zone is neither head nor next while its zone head waits for its
  translation, and none of its data can leave. Its reads therefore still hold
  their slots when the first head read is issued. Until then the reads of
  such appends must number exactly 8, the 64 slots less the reserve of 56.
  Before the rounds, the heads run grants reads to appends that become next
  in a cycle near the grant, one of them in the cycle after it. Such a read
  still counts against the share of 8 until its slot is freed, so a share
  lost there shows in every round.
- In the directed run, the reads of one append are numbered in issue order,
  and the first beat of each is noted on ``din_tag``. A lane takes a read only
  after its first beat has arrived and every earlier read of the append has
  been taken, so every read from the first one without a beat onwards is
  untaken. An even read may be issued with at most 14 untaken reads and an
  odd read with at most 15.

5. Runs
=======

Each run of the table below is one line of ``tb/runs.txt``.

.. table:: Runs

   ================= =============================================================== ==================
   Run               Stimulus                                                        Figures
   ================= =============================================================== ==================
   workload          8 appends of 16 to 20 blocks over 4 zones, one data block or a  throughput_pct
                     last segment of pages each; round trip 510 cycles, reads in
                     order, no backpressure
   directed          head append alone; 8 back-to-back appends to one zone; an       latency_cycles,
                     append accepted in the cycle of its zone's last beat and in the wp_update_cycles
                     cycle of its zone's completion; three appends to another zone
                     offered as the completion of an append with an SGL error
                     leaves, with a slow append behind the failed one, so the freed
                     tag is taken again at once; 12 zones busy with appends and
                     completions interleaving on one; 132 appends over two fresh
                     zones so every tag is reused; one zone rewound to WP 0 three
                     times; one-beat data blocks and interleaved reads, every beat
                     counted; a 3-block append of 24 reads whose second read
                     returns 400 cycles late, so that read 16 must wait for it
                     (Section 4); for each offset from -2 to 6 cycles, an append
                     accepted that many cycles after the last beat of a fresh
                     zone's only append, which held appends to eight more fresh
                     zones have pushed out of the write-back buffer; then, after
                     both resets, the short-segment cases: one-block appends
                     whose data blocks of one to four beats sit between full
                     512-byte reads, with every read held and then answered back
                     to back (round trip 100 cycles), checking every beat against
                     8 cycles from data in to data out: reads of 16, 1 and 16
                     beats in zone 9, four appends of zone 10 over the four
                     release lanes, and three pairs of appends of zone 11 whose
                     first append ends in a read of one, two or three beats and
                     whose second append's first beat arrives in the next cycle;
                     then 30 hand-over trials, each after both resets: two
                     appends of zone 20 in lane 0, the first ending in a
                     one-beat read, with two more appends of lane 0 accepted 130
                     to 159 cycles after its data is let go and dout held for 100
                     cycles from its last beat, so that the accepts meet the
                     commits of the hand-over; then, after both resets, the
                     lane_shared case: appends T1 and T2 of zone 20, whose data is
                     held until every read of both has been issued and then arrives
                     back to back, three appends to other zones that end their walks
                     at once, and H, the head of zone 30 in T2's release lane, whose
                     data is held until T2's last beat has left, with the three
                     appends gone before T1's data is let go and every beat of T1,
                     T2 and H checked against 8 cycles; then the quick_answer cases:
                     for each delay from 1 to 5 cycles, after both resets, a host
                     that sends a read's first beat that many cycles after its
                     acceptance and its beats back to back, translations in 1 to 3
                     trans cycles, and two appends to idle zones, the second after
                     the first has left (one 4096-byte data block at the start of a
                     page in the packet, then a last segment of eight page-aligned
                     512-byte blocks), every beat checked against 8 cycles and each
                     append required to have a read answered exactly that delay
                     after its acceptance (``+test=lane_shared`` and
                     ``+test=quick_answer`` run these alone)
   errors            type 1 in the packet and types 1, 5 and 15 in a segment;        none
                     misaligned data block and segment addresses; lengths not a
                     multiple of 32 or 16; zero lengths; segment descriptor not
                     last; segment inside a last segment; SGL too short in the
                     packet, in a last segment and in a segment; unused invalid
                     descriptors; a segment pointing to itself; exactly 8 segments;
                     translation faults mid block, at a second block and on the
                     first page; 2 x ``WALKERS`` appends back to back whose data
                     block in the packet is too short and faults on its second
                     page (status 2 expected); 24 one-block appends over two zones
                     whose data block in the packet is 1, 3 or 5 beats short, with
                     data in at half rate, so odd poisoned tails start on a nearly
                     empty output queue; capacity exact fit and overflow; reserved
                     packets
   config            reset values; unused addresses and fields; writes to read-only  none
                     registers; junk in unused bits; reads and writes interleaved
                     with appends; WP and ZSLBA writes to a busy zone while dout is
                     held for 600 cycles; ZONE_CAP changes; 32 appends in pairs over
                     8 zones whose WP is 0x23F00 or 0x1FFFD, with ZONE_STATE read
                     while released offsets pass 2^17; counters when idle
   backpressure      dout held 400 cycles; cpl held 500 cycles with reads pending;   none
                     30 to 70 % ready on dout, cpl, hreq and xlat_req; command gaps;
                     126 one-block appends over 8 zones from idle with dout held
                     3000 cycles, type 1 SGLs except every second append from the
                     97th on, so nearly all 128 tags are in use at once and most
                     appends wait to become head
   heads             five hand-over trials with slots 0 to 24 held by reads that are none
                     answered at the end, each with two appends to a fresh zone; the
                     first ends its walk at an SGL error in its fetched segment
                     after a fetch delay of 3 to 7 cycles, and the first read of the
                     second takes slot 25, so that the first walk ends around that
                     grant; each trial starts at a multiple of 250 core cycles,
                     where both clocks repeat their phase; then three rounds of 16
                     appends over 4 zones whose head appends translate in 300 trans
                     cycles and the rest in 2 to 4; in two
                     rounds every fourth append is a head, in the third the zones
                     alternate; each round must finish within twice the slow latency
                     plus its beats plus 3000 cycles, and the other appends must
                     issue exactly 8 reads before the first head read (Section 4);
                     then, after both resets, a zone 1 head whose translation never
                     returns with poisoned appends behind it, and page-aligned
                     one-block appends to zone 0 one at a time, so every tag from 1
                     to 127 carries data in both generations; both resets end the
                     phase
   core_reset        core reset of 28 cycles in mid traffic, then a read in the      none
                     first ready cycle and an append to a zone that was busy; a
                     reset with dout and cpl held; a translation of 3000 cycles
                     outstanding across the reset, then 2 x ``WALKERS`` one-page
                     appends whose pages take 200 trans cycles, so every walker
                     holds one while the stale response is owed; the walker's next
                     request must come after that response and within 12000 cycles;
                     a reset swept in steps of one trans cycle from 6 ns before the
                     translation request to 6 ns after its response
   trans_reset       translation reset of 16 trans cycles three times with requests  none
                     outstanding, once twice in a row; the same sweep with
                     ``trans_rst_n``; for each k below ``WALKERS``, k walkers
                     waiting on slow pages and a two-page append offered in one
                     of the last 4 cycles of a translation reset, so walker k
                     pushes just before the request FIFO opens (4 offers one
                     core cycle apart); one idle translation reset with
                     ``test_mode`` at 1, then 6 appends that need translations
   resets_together   both resets together twice in random traffic; the same sweep    none
                     with both resets
   random            40 random items over 8 zones: appends of every SGL shape,       miss_throughput_pct
                     type 1 SGLs, faults, register reads and writes, ZONE_CAP        (seed 1)
                     changes, reserved packets, resets, stalls; random host,
                     translation and sink settings (seeds 1 to 3); with seed 1,
                     then the translation miss measurement of Section 6
   ================= =============================================================== ==================

Every run also prints ``FIGURE cycles`` with its length in core cycles.

6. Figures
==========

The figures are defined as follows.

.. table:: Figures

   ===================== ========================================================================
   Figure                Definition
   ===================== ========================================================================
   throughput_pct        share of cycles with a beat on din and a beat accepted on dout, over a
                         window that starts 512 cycles after the first data beat in and ends 512
                         cycles before the last one, or earlier when the last beat of one of the
                         four zones leaves. From that beat on fewer than four zones have appends
                         in flight, and the Interface Specification (section 11, Performance)
                         states the full rate only for appends over four or more zones. The
                         run also prints the share up to 512 cycles before the last data beat
                         in, without judging it.
   latency_cycles        largest number of cycles from a beat on din to the first cycle it is
                         offered on dout, over the beats of one append with nothing else running
   wp_update_cycles      largest gap in cycles between the acceptances of 8 appends to one zone
                         offered back to back
   miss_throughput_pct   share of cycles with a beat accepted on dout over 16,000 cycles that
                         start 4,000 cycles after one append of 24 blocks has been queued for
                         each walker, each to a zone of its own from zone 128 on, at the end of
                         the random run with seed 1. Half of the translation requests, drawn
                         from the seed, get a latency of 2000 trans cycles and the rest 20 to
                         28. The round trip is 510 cycles with reads in order and no
                         backpressure. The window ends early when an append of these zones
                         leaves. The run fails when the figure is more than 5 points below the
                         rate that the Design Specification (section 4.3.1) gives for the share
                         of misses among the requests of the window.
   ===================== ========================================================================

Only miss_throughput_pct is judged by the bench. The other figures are reported.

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

The bench does not check the size of the completion queue or the bound on
``cmd_ready`` after an entry leaves on ``cpl_*`` (Interface Specification,
Section 3.4). Its check that ``cmd_ready`` is high (Section 4) follows one
held zone write at a time. When ZSLBA or WP writes to two or more busy
zones are accepted back to back, the model follows only the last of them,
so the check can report ``cmd_ready`` low as an error while the block still
holds an earlier write, as it must. The runs of Section 5 pass, and a
probe outside the bench that wrote WP of six busy zones in a row failed in
this way.

The translation service never answers an ID that it was not asked for,
because the interface allows no such response, so the block's handling of
IDs from ``WALKERS`` to 31 is not exercised. The share of data slots held by
appends that are neither head nor next in their zone is checked only in the
rounds of the heads run (Section 4).

The round-time bound of the heads run holds for its default draw, and fails
in round 1 with seeds 2, 3 and 6 by 20 to 1,298 cycles, so the bound is not
a rate that holds for every draw. The clock gate of one tag's progress
registers in a release lane loads them half a cycle early when its clock is
inverted, and no port shows it, because no state of the lane reads those
registers in the cycle after a load. A release lane that loads an empty
pick when it has no candidate changes only the interleaving of beats of
different zones, which the Interface Specification leaves free, so no
check holds it.

9. Gate-level simulations
=========================

Two simulations, ``make scan-sim`` and ``make xcheck``, run on a gate
netlist of the block. The final netlist is the default, and ``NETLIST=``
names another.
The standard cells are simulated with models generated from the restricted
Liberty files of the TT corner, which give each cell's function and
flip-flop. ``ICGx1_ASAP7_75t_L`` keeps its project model, and the macros use
their behavioural models. Tap and filler cells, which have only supply pins,
get empty models. A netlist with a cell that has no model fails both
simulations.

9.1 Scan shift
--------------

Each chain is traced in the netlist from its ``scan_out`` port back through
QN and SI pins, and through any buffer or inverter, to its ``scan_in`` port.
A chain fails the trace when it is cut, starts at another port, loops,
passes through other logic, holds a flop of the other clock or ends on a
synchronizer's first stage (an instance named ``*.meta$_DFF_P_``). Chains 0
to 14 must hold only core_clk flops and chain 15 only trans_clk flops, with
the clocks traced from their ports through buffers and clock gates. A flop
that is in no chain also fails, and no simulation is run after a failed
trace.

The bench holds ``scan_en`` and ``test_mode`` high and the resets released,
and drives both clocks from one 10 ns shift clock. Every chain receives a
pseudo-random pattern from a 32-bit LFSR of its own for twice the longest
chain plus 64 cycles. Each ``scan_out`` must return its pattern delayed by
the chain's length, inverted when the chain has an odd number of inverting
stages. Every SDFH stage inverts, because the cell has only QN. The bench is
built with Verilator, which has no unknown value, so it runs twice from
different random initial states. A compared bit that differs between the two
runs counts as unknown and fails the chain.

9.2 Four-state reset
--------------------

``make xcheck`` simulates the netlist with Icarus Verilog from an
uninitialized state, in which every flip-flop and macro word is unknown.
``scan_en`` and ``test_mode`` are low. core_clk runs at 1.176 ns and
trans_clk at 2.0 ns, started 0.3 ns later so that no two edges coincide.
Both resets fall together at 10 ns and rise after 32.928 ns, which is 28
core_clk cycles and more than 16 trans_clk cycles. The block then idles for
400 core_clk cycles with every valid input low and every ready input high.

Outputs are sampled at each falling edge of their clock. Edges are the
rising edges of that clock counted from the last change of its reset input.
The checks are listed below. Every sampled control output must be 0 or 1
from edge 3 of the reset on, and a payload must be known whenever its valid
is high.

.. table:: Four-state reset checks

   ================================== ==========================================
   Output                             Expected value
   ================================== ==========================================
   cmd_ready                          0 from edge 3 of reset to edge 258 after
                                      release, 1 from edge 267 after release
   hreq_valid, cpl_valid, dout_valid  0 from edge 3 of reset to the end
   xlat_req_valid                     0 from edge 3 of reset to the end
   xlat_rsp_ready                     0 from edge 3 of reset to edge 2 after
                                      release, 1 from edge 3 after release
   ================================== ==========================================

``make xcheck-rtl`` runs the same bench on the RTL. Icarus Verilog cannot
read the RTL's assignment patterns, so the RTL is first elaborated by
``read_slang`` and written back as flat Verilog.

9.3 Bad inputs
--------------

``make test-scan-sim`` and ``make test-xcheck`` run the simulations on
damaged copies of the netlist and pass only when each copy fails with the
findings below.

.. table:: Bad inputs of the gate-level simulations

   ===================== ====================================== ===============================
   Case                  Damage                                 Expected finding
   ===================== ====================================== ===============================
   scan_faults.py        SI of the cmd_ready register cut,      cut chain, flops in no chain,
                         cpl_valid register moved to            clock domain crossing, chain
                         trans_clk, last flop of chain 3        end on a synchronizer
                         renamed as a synchronizer first stage
   scan_se_low.sed       SE of the cpl_valid register tied low  wrong bits, bits that depend on
                                                                the initial state
   xcheck_faults.sed     D of the cpl_valid register open,      cpl_valid unknown in reset,
                         xlat_rsp_ready register loading 1,     xlat_rsp_ready high in reset,
                         cmd_ready register loading 0           cmd_ready low after edge 267
   ===================== ====================================== ===============================

9.4 Results
-----------

The simulations were run on the netlist after scan stitching (5_scan.v,
26,180 flip-flops, 488 clock gates, 18 macros), with the results below.

.. table:: Gate-level results on 5_scan.v

   ============ ========================================================= ============================
   Simulation   Result                                                    Run time
   ============ ========================================================= ============================
   scan-sim     PASS, chains 0 to 14 of 1,719 to 1,727 flops and chain    Verilator build 202 s, two
                15 of 380 flops, 3,518 shift cycles                       runs 2 s
   xcheck       PASS, 2,202 samples, all six control outputs unknown      Icarus build 33 to 35 s,
                before reset, cmd_ready high from edge 259 after          simulation 21 to 32 s
                release, xlat_rsp_ready from edge 3
   xcheck-rtl   PASS, the same samples and edges                          Icarus build 19 s,
                                                                          simulation 4 s
   ============ ========================================================= ============================
