.. =============================================================================
.. specification.rst  Design specification of append_reorder
.. =============================================================================

=====================================================
append_reorder Design Specification
=====================================================

1. Design
=========

``append_reorder`` is the zoned-append completion reorderer of an enterprise
zoned NVMe SSD controller. It has one instance, on the host write path
between the NVMe front end and the NAND write staging. It accepts decoded
Zone Append commands, assigns each its LBA when it is accepted, walks the
command's SGL in host memory, has each data page translated, reads the data
into a staging buffer and sends each zone's data out in assigned-LBA order.
A completion entry that carries the assigned LBA follows once all of an
append's data has left.

The block is one flat level with top module ``append_reorder``. It is built
on ASAP7 with the restricted (yield-approved) libraries at 850 MHz, with 18
SRAM macros. Ports, packets and registers are given in the Interface
Specification. This document gives the structure, the ordering rules, the
memories and the physical plan.

1.1 Size
--------

The requirements estimated the block at about 50,000 placed cells. That
figure is an estimate and does not set the size. The sizing parameter is
``WALKERS`` (10 to 24 accepted), and it is 10 in this build because 10 is
the accepted value nearest the estimate. No function was removed and none
was added to reach a size, so the planned size is the sum of the units at
``WALKERS`` = 10.

The sizes by unit below come from a synthesis that keeps every unit as a
level of its own (``yosys -c scripts/unit_size.tcl``, which writes the
table to build/size_units/unit_size.txt). It reads the RTL, the restricted
libraries and the dont-use list of the flat synthesis. Cells and area
count standard cells only, and share is the unit's part of all cells. The
macros of each unit are listed in Section 3.

.. table:: Size by unit at WALKERS = 10

   ===================== ========= ======= ========== ========== =====
   Unit                  Instances Cells   Flip-flops Area (um2) Share
   ===================== ========= ======= ========== ========== =====
   command_ingress               1     689        259      107.4  0.5%
   zone_allocator                1  20,856      4,237    2,808.3 15.5%
   config_registers              1   1,230        312      171.8  0.9%
   walker_array                  1  21,220      4,668    2,932.7 15.7%
   of which sgl_walker          10  14,953      3,010    1,977.0 11.1%
   read_issue                    1   2,079        289      256.7  1.5%
   translation_bridge            1   1,925        692      316.3  1.4%
   data_router                   1   3,424        854      444.4  2.5%
   staging_buffer                1   3,342          4      327.1  2.5%
   reorder_table                 1     811        216      105.1  0.6%
   release_engine                1  75,920     18,781   11,182.7 56.3%
   of which release_lane         4  56,534     15,304    8,667.9 41.9%
   completion_unit               1   3,410        694      443.5  2.5%
   top level glue                .      11          4        1.7  0.0%
   Total                         . 134,917     31,010   19,097.7  100%
   ===================== ========= ======= ========== ========== =====

The release engine holds 56% of the cells. Its four lanes hold the per-tag
release state and the ready queues of Section 4.6, and the engine itself
the successor and standby state of every tag. The zone allocator and the
walker array hold about a sixth each, the walkers about 1,490 cells apiece.
The planned size is therefore 134,917 cells and 19,098 um2 of standard
cells. The flat synthesis of the build maps the same design to 127,465
cells, 30,984 flip-flops and 18,052 um2, which is 5.5% fewer cells and
5.5% less area, because it optimizes across the unit ports and maps the
whole netlist at once. The flow itself builds the flat netlist.

2. Clocks, resets and modes
===========================

The clocks and modes below are used by the constraints and sign-off.

.. table:: Clocks and modes

   =========== ===== =========================================== ==========================================
   Name        Kind  Value                                       Notes
   =========== ===== =========================================== ==========================================
   core_clk    clock 1.176 ns (850 MHz) in func                  setup uncertainty 35 ps, hold 8 ps
   trans_clk   clock 2.0 ns (500 MHz) in func                    asynchronous, translation port only,
                                                                 setup uncertainty 60 ps, hold 8 ps
   func        mode  scan_en = 0, test_mode = 0                  main mode
   shift       mode  scan_en = 1, test_mode = 1, clocks at 10 ns 100 MHz scan shift
   =========== ===== =========================================== ==========================================

Every flip-flop uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset input passes a two-stage synchronizer
(``sync_cell``) in its own clock, so a reset is seen two cycles after its
input falls and is released two cycles after it rises. In test_mode the
reset port bypasses the synchronizer so that scan capture controls reset.

2.1 Reset lengths
-----------------

Both resets must be held for at least 32 ns, which is 16 trans_clk cycles
and 28 core_clk cycles. The length is set by the longest chain that a reset
must clear:

.. table:: Reset length budget

   ====================================================== ===================
   Chain                                                  Cycles of its clock
   ====================================================== ===================
   reset synchronizer in its own domain                   2
   reset carried into the other domain (synchronizer)     2 + 1
   asynchronous FIFO pointers, both sides held empty      2 + 2
   deepest core pipeline (release output FIFO and ports)  8
   ====================================================== ===================

The deepest need is 8 core_clk cycles after the reset is seen, plus 2 to
see it, and 7 cycles of the other clock for the crossing. 16 trans_clk
cycles (32 ns) covers 27 core_clk cycles, which leaves more than twice the
need on both sides.

2.2 Reset of one domain alone
-----------------------------

A core reset alone discards every packet, append, read and completion in
flight. After it is released, the zone pipeline clears all 256 records of
the write-pointer and release-state macros in 256 cycles with ``cmd_ready``
low, so every zone is empty with a write pointer of zero. The front end is
reset with the block. The translation service is not, so the trans_clk side
keeps an outstanding bit for each translation ID. The bit is set when a
request enters the trans_clk port register. A core reset marks every
outstanding ID stale, including a request that waits in the port register,
which stays valid until the service accepts it. A response to a stale ID is
dropped, and a new request on a stale ID is held until its old response has
returned.

A translation reset alone clears the translation side. Both asynchronous
FIFOs are held empty while either side is in reset. The service is reset
with trans_rst_n, so no response returns for a request issued before it.
When the reset ends, a pulse in core_clk makes every walker that waits for
a translation send it again.

3. Units
========

Each unit is one module, instantiated once in ``append_reorder`` unless a
count is given. Data flows from the command port on the west through the
zone pipeline and the walkers to the host read port, and from the data-in
port through the staging buffer and the release lanes to the data-out port
on the east.

.. table:: Units

   ==================== ======================================================= ============================
   Unit                 Function                                                Memories
   ==================== ======================================================= ============================
   command_ingress      command skid buffer, in-order hand-off                  .
   zone_allocator       zone pipeline: write pointer, tail and count per zone,  u_wp_ram, u_rs_ram
                        LBA assignment, append tags, successor table            (2 x 256x64)
   config_registers     global registers and counters, read responses           .
   walker_array         job queue, WALKERS sgl_walker contexts, descriptor      g_desc (2 x 64x256)
                        lines, reorder inserts
   read_issue           host read arbitration by age, 64 data slots, reserve    .
   translation_bridge   asynchronous FIFOs, stale-ID tracking, trans_clk port   .
   data_router          data-in register, descriptor or data steering,          .
                        per-slot arrival counts
   staging_buffer       4 banks striped by slot and beat, two read ports        g_bank (8 x 256x128)
   reorder_table        4 banks of segment entries, insert priority             g_bank (4 x 256x64)
   release_engine       per-tag release state, 4 lanes, output scheduler,       .
                        output FIFO, data-out port
   completion_unit      completion staging, status, completion queue            g_half (2 x 128x64)
   ==================== ======================================================= ============================

``sync_cell``, ``clock_gate``, ``async_fifo`` and one wrapper for each macro
type (``sram_256x128``, ``sram_256x64``, ``sram_64x256``, ``sram_128x64``)
hold every synchronizer, ICG cell, crossing and macro.

4. Pipelines
============

4.1 Zone pipeline
-----------------

An accepted append gets a 7-bit append tag, one of 128, which is also its
completion staging index. Each zone has one record, split over two
single-port macros at the same address. The write-pointer macro holds the
zone start LBA (40 bits) and the write-pointer offset (24 bits, in blocks).
The release-state macro holds the tail tag, the count of appends in flight
and the released offset.

Every update of a zone record goes through one pipeline: appends and
configuration packets from the command port, and completion updates from
the release engine, which have priority. A write-back buffer of eight
recently updated zone records, in flip-flops, serves both the bypass and
the pending writes. Writes drain to both macros in cycles that need no
read. Back-to-back updates to one zone therefore hit the buffer, and the
loop (zone compare, bypass select, 24-bit add, capacity compare, write
back) closes in one cycle. The zone compare is taken from the previous
stage's registered hit vector, so that it is not in series with the adder.
The compare stage also compares its zone with the zone that is updated in
the same cycle and takes that record when they match, and an update never
replaces a buffer entry that the next request has hit. Without these two
rules, an append and a completion of one zone that is not in the buffer,
one stage apart, would both use the record from the macro.

An append to a zone with no append in flight is head at once. Otherwise its
tag is written as the successor of the zone's tail in a 128-entry successor
table in flip-flops, and the tail is passed to the release engine with the
accepted append. A completion update lowers the count, adds the append's
blocks to the released offset, and makes the successor head when the count
was above one. The release engine has usually made it head already, when
the last segment of the append ahead entered an output stream (Section
4.6). An append that would pass the zone capacity gets a completion with
status 3, no tag and no walker.

4.2 Walk
--------

Appends are handed to free walkers in acceptance order. Each walker owns a
fixed set of descriptor lines, the largest power of two not above
128 / WALKERS (8 lines, or 16 descriptors, for 10 to 16 walkers, and 4
lines for 17 to 24). A walker fetches its SGL into its lines, parses data
block, segment and last segment descriptors, translates each 4 KiB page,
and issues data reads of at most 16 beats (512 bytes) that never cross a
page. Each read is one segment. When a read is issued, the walker takes a
data slot (16 beats) and writes the read into the reorder table. Reads are
numbered modulo 16 within their append, and reads 2n and 2n + 1 share one
reorder entry. A walker keeps at most 16 reads of its append that a release
lane has not yet taken. It issues an even read only while at most 14 are
untaken, because an even read writes the whole entry and would otherwise
overwrite the odd read that used the entry 16 reads before. A lane takes a read when
its first beat has arrived and it is next in its append, and the walker may
then reuse the number. A walk follows at most 8 segment descriptors, so an
SGL that loops ends with an SGL error.

4.3 Read slots
--------------

read_issue grants data slots to walkers by append age, oldest first. An
append is next in its zone when no older append of the zone is still
walking, so every read that the zone needs before the append's own has
been issued. Two reserves keep the heads and next appends supplied. A
slot goes to any other walker only while the free slots that remain cover
56 minus the slots held by heads and next appends, so the other appends
hold at most 8 slots in all. The last free slot goes only to the oldest
requesting walker, and only when its append is head.

Four zones at full rate need one host round trip of reads in flight (510
cycles plus about 15 of issue and release, or 33 slots), and more slots
hold data that waits for release. At the hand-over from one append of a
zone to the next, the head's last reads and the next append's first reads
are in flight together, so that the zone's data does not stop for a round
trip. Data of other appends cannot leave until their zone reaches them,
and their reads take host return cycles from those of the heads. The
reserve of 56 was chosen from workload runs with reserves of 34, 44, 48,
56 and 60 slots (eight seeds each), which gave at least 97.38%, 99.03%,
99.35%, 99.83% and 99.85% of full rate while four zones had appends in
flight. The value therefore rests on that workload.

Without the first reserve, followers that hit in translation while the
heads miss would take every slot, and the zones would fall to the oldest
head's single slot. The reserve also covers an older append that is still
fetching its first descriptor. Appends that are neither head nor next can
hold at most 8 slots. A next append's slots return once the older appends
of its zone have left, and those need no further slot because they have
issued every read. Such an append therefore always finds a slot once it
becomes head. The message model represents this rule at three slots with
a reserve of two. With the reserve and the last-slot rule both removed it
deadlocks: the next appends of a zone take every slot while its head is
still fetching its first descriptor. The size of the reserve serves
throughput, which the model does not judge.

4.3.1 Rate under translation misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Interface Specification (Section 11) asks that full rate hold through
translation misses in proportion to the walkers in flight. A walker
translates its data one 4 KiB page at a time, with its own index as the
translation ID, so it has at most one translation outstanding. It asks for
the next page only after the grant of its last read of the current page,
and it issues no read while the translation is outstanding. Reads that it
has already issued stay in flight, and their data keeps arriving and
leaving. A page of a page-aligned data block is 8 reads of 16 beats, or 128
beats.

For each page, a walker therefore needs the longer of two times. The first
is its own loop, which is the translation latency t plus 48 cycles. The
latency t runs from the acceptance of the request on ``xlat_req_*`` to the
acceptance of the response on ``xlat_rsp_*``. Of the 48 cycles, about 20
lie between the grant of the last read of a page and the grant of the first
read of the next (push register, both crossings, read request), and the 7
further reads of the page take 4 cycles each. The second is the read
window. An append has at most 16 reads, or two pages, that no lane has
taken, and a read is taken one host read loop R after its grant, which is
the round trip plus about 15 cycles. A page therefore takes at least R / 2.

When a share m of the translations misses with latency t_miss and the rest
hit with latency t_hit, the mean time per page of one walker, in core_clk
cycles, and the rate as a share of full rate are::

   P    = m x max(t_miss + 48, R / 2) + (1 - m) x max(t_hit + 48, R / 2)
   rate = min(1, 128 x N / P)

Only the data of a head append can leave, so N counts the walkers whose
appends are head of their zone. N equals the number of zones with appends
in flight, up to ``WALKERS``, only while each of these zones holds one
append, because a walker that ends a head's walk takes the next append in
acceptance order, which is often not a head. The rate thus grows in
proportion to these walkers until it reaches full rate.

With several appends in a zone, a walker on a following append reads up
to two pages ahead while it waits for headship, and those pages leave at
full rate once its append is head. The formula does not count them, so
there the rate is at least the formula's less 5 points, with N the mean
number of walkers that hold a head append over the measured window.

The example below uses the settings of the miss measurement of the
testbench, which places one append in each of ``WALKERS`` zones, with half
of the translations missing.

.. table:: Rate under misses, example

   ====================== ====================================== =============
   Quantity               Basis                                  Value
   ====================== ====================================== =============
   t_hit                  21 to 29 trans_clk cycles, mean 25     43 cycles
   t_miss                 2,001 trans_clk cycles (4.0 us)        3,403 cycles
   R / 2                  (510 + 15) / 2                         262.5 cycles
   hit page               max(43 + 48, 262.5)                    262.5 cycles
   miss page              3,403 + 48                             3,451 cycles
   P                      m = 0.5                                1,857 cycles
   rate, N = 4            128 x 4 / 1,857                        27.6%
   rate, N = 10           128 x 10 / 1,857                       68.9%
   rate, N = 16           128 x 16 / 1,857 = 1.10                full rate
   rate, N = 24           128 x 24 / 1,857 = 1.65                full rate
   ====================== ====================================== =============

The formula counts every hit page at R / 2, although a hit that follows a
miss needs only its own loop, so well below full rate the block tends to do
slightly better. Close to full rate the block does worse. Misses of several
walkers coincide at random, and a walker can run at most two pages ahead to
make up for them, so the rate bends below the formula before it reaches
full rate. With ``WALKERS`` = 16 and the settings above, the testbench's
random run with seed 1 measures 92.01% (bench-11, ``make bench-walkers``).

4.4 Reorder entries
-------------------

A reorder entry covers two consecutive reads (two data slots) of one
append. Each half holds one read with the zone, the offset of the read in
its append (in beats), the length, the slot, a last-in-append flag and the
tag's generation bit, which flips at every allocation of the tag. The
table is indexed by append tag and entry number (7 + 3 bits), and bit 0 of
the read number selects the half, so no entry search or free list is
needed. The bank is the tag modulo 4.

The entry format is given below.

.. table:: Reorder entry

   ====== ============ ==================================================
   Bits   Field        Meaning
   ====== ============ ==================================================
   63:32  second       read 2n + 1, in the layout of bits 31:0
   31     gen          generation bit of the tag
   30:23  zone         zone of the append
   22:11  offset       offset of read 2n in its append, in beats
   10:7   beats_m1     length of the read in beats, minus one
   6:1    slot         data slot
   0      last         last read of the append
   ====== ============ ==================================================

The macros have no write mask, so every insert writes the whole entry. The
walker keeps the offset, length and slot of its last even read, and the odd
read writes them again beside its own, unchanged. A lookup of the even read
that meets the odd insert therefore still finds it. Until the odd read is
written, the second half holds a copy of the even read and is not used. A
lane uses a read that it looks up in a bank only when its generation, zone
and offset all match those of the append. A read that a lane takes from
the insert in the cycle of its bank write (Section 4.6) is the append's
own and needs no compare.

4.5 Data path
-------------

A data beat is registered at the port, written to staging in the next cycle
and counted against its slot. Beat k of slot s is stored in bank
(s + k) modulo 4, so long and one-beat reads spread over the four banks.
Writes have priority at a bank and are never held, because data in has no
ready. The output scheduler never reads the bank that the registered
data-in beat writes. It reads up to two beats a cycle on two read ports
into a four-entry output FIFO, so the FIFO refills after a cycle lost to a
bank conflict and the output keeps one beat a cycle.

The latency budget from data in to data out, for a beat whose earlier
beats in its zone have all arrived when it arrives, is given below. A beat
that arrives while earlier beats of its zone still wait to leave goes out
in the cycle after the previous beat of its zone, where that is later.

.. table:: Latency budget

   ================================ ======
   Step                             Cycles
   ================================ ======
   data-in port register            1
   staging write and count          1
   schedule and SRAM read           1
   output FIFO and port register    1
   total (limit 8)                  4
   ================================ ======

4.6 Release
-----------

Release lane b serves the appends whose tag is b modulo 4 and reads reorder
bank b. An append may release only while it is the head of its zone. A lane
serves any of its heads whose next segment has been written and whose first
beat has arrived, and never waits on one head while another is ready.

A lane has a lookup side and an offer side. The lookup side reads the
entries of one append ahead of the release, one lookup a cycle and up to
four entries looked up or waiting, into a ready queue. The offer side
offers the head of the queue to the output scheduler, which moves it into
one of four output streams in the cycle of the grant. The lane sees the
grant one cycle later and offers the next entry in that cycle, so a lane
hands over one segment a cycle, and a segment of one beat costs no output
cycle. The append's progress (offset and entries taken) is written when a
segment is taken. The path from a reorder bank through the compare to the
ready queue is registered at the macro output. The half of the entry is
selected in front of that register by bit 0 of the read number, which is
registered with the lookup.

Each lane keeps a record of the next segment of each of its 32 tags, with
the slot, length and last flag of the entry at the tag's consumed count
and a bit that is set once a beat of that slot is in the data-in port
register. A staging slot holds one read until it leaves, so any beat of
the slot is the segment's own. The insert fills an empty record in the
cycle in which it writes the entry to its bank. While a tag is on the
offer side, its record follows the offer. When a segment is taken and the
next entry is not in the ready queue, the record is left empty if that
entry has not been written, and stale if it has. A stale record counts as
data until a lookup has queued the entry. The record of a picked tag takes
the place of its first lookup and enters the ready queue in the cycle
after the pick, and the lookups start at the entry behind it. An entry
that is written while the lookup side is on its tag and has queued every
earlier entry goes from the insert straight into the ready queue, and the
bank keeps it for later lookups.

A lane picks among its tags by the classes below, and round robin within a
class.

.. table:: Lane pick order

   ===== ===================================================================
   Class Tags
   ===== ===================================================================
   1     heads whose next segment has its first beat, or is stale, and heads
         whose poison segment is due
   2     standby appends whose first segment has its first beat
   3     standby appends with a written segment
   4     heads with a written segment
   ===== ===================================================================

A tag of class 1 takes the lane after each segment taken, from an offer
that has no data or is blocked, and from a standby append. A tag of class
2 takes the lane from an offer that has no data. A lane therefore moves to
a tag in the cycle after its first beat is in the port register. The
latency of such a beat, from the cycle ``din_valid`` is high to the cycle
``dout_valid`` is high, is given below.

.. table:: Latency of a first beat that moves the lane

   ======================================= ======
   Step                                    Cycles
   ======================================= ======
   data-in port register, arrival bit set  1
   pick, staging write                     1
   record into the ready queue             1
   offer and grant into a stream           1
   stream schedule and SRAM read           1
   output FIFO                             1
   data-out port register                  1
   total (limit 8)                         7
   ======================================= ======

A read reaches its bank at most two cycles after its host request is
accepted, so the first segment of an append whose lane is free is offered
within five cycles of the acceptance. A first beat that arrives one cycle
after the acceptance therefore also leaves within seven cycles.

The streams of one zone keep their order. A segment may enter a stream
behind the streams of its zone only while all their remaining beats are
in staging, and a stream reads its first beat in the cycle after the
stream ahead of it reads its last one.

Each accepted append carries the tag of the append ahead of it in its zone,
and the release engine keeps it as that append's successor. When the last
segment of a head enters a stream, the successor becomes head in the next
cycle, and its beats follow in the zone's stream order. The successor of a
head is a standby append. A lane looks up a standby append's entries ahead
of time, and once its lookup side has queued the last segment of an append
it moves on to a standby append of the lane, whose entries queue behind
that segment. A standby append is offered only once it is head.

When an append's last beat has been accepted on the data-out port, the
release engine sends a completion update into the zone pipeline, which
lowers the zone's count and passes headship to the successor again, and a
done pulse to the completion unit.

4.7 Completion
--------------

The completion unit writes each append's identifier, zone, LBA and block
count into completion staging at acceptance. On the done pulse it reads the
entry, adds the status and queues the completion. Configuration read
responses and capacity errors are queued beside it. Completion staging,
read slots and append tags are freed only when their data or entry has left
the block.

4.8 Errors
----------

An SGL error or a translation fault ends the walk. The append keeps its LBA
range, and the release lane sends the rest of the range as zero beats with
``dout_poison`` set once every issued segment has left, so the zone's stream
stays contiguous. The completion carries the error status.

5. Ordering and progress rules
==============================

The rules below must hold in every case. They are checked by the Murphi
models of the Ordering Model document (``make model``) and by the
testbench.

- Within a zone, beats leave in assigned-LBA order, whatever the order in
  which translations and data return.
- The oldest append of a zone whose segments have not all entered the
  output streams is the head of its zone. The last free data slot is kept
  for the oldest head, so it can always issue a read, and the block cannot
  deadlock on staging, walkers or reorder entries.
- A lane never waits on one head while another of its heads is ready, so
  heads that share a lane cannot block each other.
- Every update of a zone record passes through the zone pipeline in one
  order, with a same-zone bypass, so no two updates of one zone overtake
  each other.
- Full rate assumes a host read round trip of at most 600 ns (510 cycles)
  with 512-byte reads. With about 15 cycles of issue and release that
  needs 525 beats, or 33 slots, in flight, and the 64 slots hold that and
  as much again waiting for release. Each
  append keeps at most 16 reads (256 beats) ahead of its lane, against the
  round trip plus the issue and release loop of about 15 cycles. One zone
  alone therefore reaches about half of full rate, and full rate needs
  appends in flight over at least three zones. The requirement's four
  zones leave a margin for the hand-over from one append of a zone to the
  next.
- A configuration write to a zone register is held at the command port
  until the zone has no append in flight.

6. Memories
===========

Every macro sits behind a wrapper module. The kit's fakeram7 views ship
without a usable model, so the project holds the behavioural model of each
macro that it uses.

.. table:: Memories

   ========================= ================ ===== ==========================================
   Function                  Macro            Count Organization
   ========================= ================ ===== ==========================================
   Data staging              fakeram_256x128  8     4 banks of 256 x 256 bits (32 KiB)
   Reorder table             fakeram_256x64   4     1,024 segment entries
   Write pointer, release    fakeram_256x64   2     one entry a zone (256 zones)
   state
   SGL descriptors           fakeram7_64x256  2     128 lines of 2 descriptors
   Completion staging        fakeram7_128x64  2     128 entries of 128 bits
   ========================= ================ ===== ==========================================

Macro timing is typical-only (clock to output 218 ps, setup and hold 50 ps),
so a 10% derate applies to the macros at every corner and every figure that
rests on them is an estimate.

7. Technology restriction
=========================

A build script (``scripts/restricted_libs.tcl``) derives the restricted
Liberty files from the installed kit for the SS, TT and FF corners and the
LVT, RVT and SLVT flavours. It removes every fractional-drive logic cell
(a drive below x1; the one-site filler FILLERxp5 stays), every AND-OR and
OR-AND compound with more than four inputs, and every SLVT flip-flop, latch
and clock gate. Nothing is added or recharacterized. Synthesis, placement,
tree, repair, fill and ECO read only these files and the matching dont-use
list. A separate script reads every netlist and fails on a removed cell or
on SLVT above 35% of instances. Flip-flops, clock gates and clock buffers
are LVT. HB delay cells are fractional and removed, so hold repair uses
BUFx2.

8. Floorplan
============

The outline is a rectangle 1.3 times taller than wide. Its core area is
(synthesized standard-cell area + macro area) / 0.52, from the synthesis at
RTL freeze, which gave a core of 223.938 x 291.600 um. The macro area is
19,284 um2. The outline stays fixed after freeze, so the two-read reorder
entries (Section 4.4) start the placement at 52.6%.

Every fakeram has all its signal pins on M4 along its west edge in R0, so
macros are mirrored in pairs to share a pin channel. Two macro rows, 84 um
tall, run along the north and south core edges, with the logic band
between them. The rows are laid out as follows, west to east (MY is
mirrored, pins east).

.. table:: Macro rows

   ====== ======================================================================================
   Row    West to east
   ====== ======================================================================================
   North  SGL0 MY, channel, WP over RS MY, channel, B0 high, halo, B1 high MY, channel, B2 high,
          halo, B3 high MY, channel, RT0 over RT1
   South  SGL1 MY, channel, CPL0 over CPL1 MY above the translation bridge, channel, B0 to B3 low
          as above, channel, RT2 over RT3
   ====== ======================================================================================

Channels are 12 um and halos 4 um, which gives 133.6 um of macro, 48 um of
channel and 8 um of halo, or 189.6 um, in each row. A channel between two
staging macros carries their 2 x 266 signal pins on M4 against about 770
vertical tracks on M3, M5 and M7. The data-in bus enters the band from the
west edge and drops into the staging channels, and the read data leaves
the band to the east, where the release lanes and the data-out port sit
between the reorder stacks. Command, host read, data-in and completion pins
share the west edge between SGL0 and SGL1. Every macro lies flush with a
core edge or at least 15 um from it.

The power grid uses M1 and M2 rails, M5 to M9 straps and block supply pins
on M9. M8 and M9 carry power only, and signals route on M1 to M7. Macro
supply pins (M4) are joined by M5 straps. The static IR-drop limit is 3% per
rail, with SRAM power at the specification's estimates (4 mW per 256x128,
2.5 mW per 256x64 or 64x256, 1.5 mW per 128x64).

The straps are laid out as follows (width, spacing between the VDD and VSS
strap of a pair, and pitch of the pair, in um).

   ===== ======= ======= ======= ===========================================
   Layer Width   Spacing Pitch   Joins
   ===== ======= ======= ======= ===========================================
   M1/M2 0.018           0.54    cell rails, one via stack to M5 per crossing
   M5    0.12    0.072   5.4     rails, and M4 macro pins at 2.16 over macros
   M6    0.288   0.096   4.32    M5 and M7
   M7    0.544   0.128   8.64    M6 and M8
   M8    1.6     0.4     17.28   M7 and M9
   M9    1.6     0.4     17.28   block supply pins
   ===== ======= ======= ======= ===========================================

Each crossing of a rail with an M5 strap of its own net carries a V2 to V4
via stack, which blocks M3 and M4 tracks at the row edge. The M5 pitch is
therefore kept at 5.4 um. If 0.5 W were spread evenly over the standard-cell
area, a row would draw about 4 uA per um. With the M1 and M2 rails at about
28 ohm per um together, the drop along a rail between two stacks 5.4 um apart
is then under 1 mV. The core straps stop 1.8 um above and below a macro,
inside its 2 um row halo, so that the last rail of the rows beside it
still meets every strap with a full via stack.

9. Clocking
===========

The core_clk tree is built from the die centre with clock wires on M5 and
above. The global router does not hold the leaf nets to that range, so
the leaf nets of the release run mostly on M2 to M4 (run leaf-01), an
open item of the clock slew at TT. The SRAM clock pins are hung on the register tree and planned to
arrive 30 to 40 ps before the register sinks, because their inputs need
50 ps of hold at every corner and the paths into the SRAMs have the setup
slack to pay for the early clock. Every clock gate is an ICG with its test
enable driven by scan_en. trans_clk clocks only the translation side of the
bridge, under the completion macros on the south edge.

The tree builder makes both trees from BUFx4, BUFx8 and BUFx12 (LVT), with
clusters of at most 20 sinks within 40 um, and builds a subtree below each
clock gate. Each SRAM clock pin is taken off core_clk before the tree is
built and gets a BUFx8 of its own afterwards. That buffer stands in the
channel beside the pin and is fed from the tree two levels above the
register tree's leaf buffer nearest the pin. The north-row SRAMs lie up to
120 um from any leaf buffer, so where that leaf is more than 15 um from the
pin, a second BUFx8 beside the leaf drives the long wire. The SRAM clock pins
then see about 37 ps of slew at SS, against the sign-off limit of 60 ps at
TT. The figures of each tree are in the run records.

The port budgets count from the mean clock arrival at the registers, and
every register on a port path must be clocked within 5% of the period
(58.8 ps) of that mean at each corner. The tree builder balances each clock
gate's subtree on its own, so the subtrees that hold only port registers
(command skid, data out, completion output) can come out early. Before the
global route, the port registers' arrival is estimated at SS. Where all the
port registers below a gate, or else on one leaf buffer, are early and the
earliest by more than 30 ps, a BUFx4 is added after the gate or ahead of the
leaf, for up to three rounds. A port register still more than 30 ps from the
mean then moves to the nearest leaf of the same gate whose registers arrive
within 15 ps of it. The same step first moves a register that lies more than
40 um from its leaf buffer to a leaf at the same depth that is at most half
as far.

10. Scan
========

Full scan with 16 chains: chains 0 to 14 on core_clk and chain 15 on
trans_clk, so no chain crosses a clock domain. Chains are stitched by
location after placement, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with scan_out tied low there.

Each chain takes the flops of one stripe of the die, cut by x so that the
chains have equal length (1,719 to 1,727 flops on core_clk and 380 on
trans_clk in run scan-01), and runs south down the western half of its
stripe and north up the eastern half, so both of its ends lie near the scan
ports on the north edge. A synchronizer's two stages follow each other in
their chain.

Once the clock tree is built, each chain is regrouped by clock leaf. It
keeps its flops and its ports, but flops on one leaf buffer follow each
other, so that a QN to SI hop between them has a common clock path and
needs no hold buffer. Only the hops between two groups cross leaves (3,575
of 26,798 in cts-04, against 22,573 before the regrouping, which took most
of the 17,390 hold buffers of the tree stage in route-08).
scan_in[n] feeds chain n and scan_out[n] is driven by its last flop. The
scan flop (SDFH) has only an inverted output, so a pattern leaves a chain
inverted once for every flop in it.
