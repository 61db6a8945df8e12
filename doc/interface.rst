.. =============================================================================
.. interface.rst  Ports, packets and registers of append_reorder
.. =============================================================================

=====================================================
append_reorder Interface Specification
=====================================================

1. Overview
===========

The block accepts decoded Zone Append commands, assigns each one its LBA
when it is accepted, walks its SGL in host memory, has every data block
address translated, reads the data, and sends each zone's data out in
assigned-LBA order. Once all data of an append has left, a completion entry
that carries the assigned LBA is returned. Configuration packets share the
command port and read and write the registers of Section 9.

This document gives everything that is seen at the ports and registers. It
is the reference for the testbench and the reference model. The sizing
parameter ``WALKERS`` (10 in this build, accepted range 10 to 24) changes no port.

All multi-bit fields are little-endian bit vectors. Reserved fields of a
packet are ignored on input and driven to zero on output.

2. Ports
========

Every port is synchronous to the clock given in the table below. A
valid/ready pair transfers one word in each cycle in which both are high.
Once valid is high, the word and valid stay unchanged until the transfer,
on every valid/ready output of the block. The block never lowers a ready to
take back a transfer already offered.

.. table:: Ports

   ================ ===== ===== ========= ==============================================
   Port             Dir   Width Clock     Description
   ================ ===== ===== ========= ==============================================
   core_clk         in    1     .         core clock, 850 MHz
   core_rst_n       in    1     async     core reset, active low
   trans_clk        in    1     .         translation clock, 500 MHz, asynchronous
   trans_rst_n      in    1     async     translation reset, active low
   cmd_valid        in    1     core_clk  command word offered
   cmd_ready        out   1     core_clk  command word accepted
   cmd_data         in    128   core_clk  command or configuration packet (Section 3)
   hreq_valid       out   1     core_clk  host read request offered
   hreq_ready       in    1     core_clk  host read request accepted
   hreq_data        out   96    core_clk  host read request (Section 4)
   din_valid        in    1     core_clk  data-in beat, no ready
   din_tag          in    8     core_clk  tag of the read that the beat answers
   din_data         in    256   core_clk  32 bytes of host data
   cpl_valid        out   1     core_clk  completion entry offered
   cpl_ready        in    1     core_clk  completion entry accepted
   cpl_data         out   128   core_clk  completion entry (Section 8)
   dout_valid       out   1     core_clk  data-out beat offered
   dout_ready       in    1     core_clk  data-out beat accepted
   dout_data        out   256   core_clk  32 bytes of append data, zero when poisoned
   dout_zone        out   8     core_clk  zone of the beat
   dout_lba         out   40    core_clk  LBA of the logical block that holds the beat
   dout_beat        out   7     core_clk  beat index in that logical block (0 to 127)
   dout_last        out   1     core_clk  last beat of the append
   dout_poison      out   1     core_clk  beat was not read from the host
   xlat_req_valid   out   1     trans_clk translation request offered
   xlat_req_ready   in    1     trans_clk translation request accepted
   xlat_req_id      out   5     trans_clk walker index
   xlat_req_addr    out   52    trans_clk host page number (host address bits 63:12)
   xlat_rsp_valid   in    1     trans_clk translation response offered
   xlat_rsp_ready   out   1     trans_clk translation response accepted
   xlat_rsp_id      in    5     trans_clk walker index of the request answered
   xlat_rsp_addr    in    52    trans_clk translated page number
   xlat_rsp_fault   in    1     trans_clk the page has no translation
   scan_en          in    1     .         scan shift enable, 0 in functional use
   test_mode        in    1     .         test mode, 0 in functional use
   scan_in          in    16    .         scan chain inputs
   scan_out         out   16    .         scan chain outputs
   ================ ===== ===== ========= ==============================================

A logical block is 4 KiB, or 128 beats of 32 bytes.

3. Command port
===============

3.1 Packet types
----------------

Bits 127:126 of ``cmd_data`` give the packet type. Packets are taken in the
order in which they are accepted, whatever their type.

.. table:: Packet types

   ======= ===================== =================================================
   Type    Packet                Effect
   ======= ===================== =================================================
   0       append                Zone Append command
   1       configuration write   writes one register
   2       configuration read    reads one register, answered by a completion
   3       reserved              answered by a completion of kind 3, no other effect
   ======= ===================== =================================================

3.2 Append packet
-----------------

The append packet carries the command and the first SGL descriptor.

.. table:: Append packet

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   127:126   type       0
   125:110   cid        command identifier, returned in the completion
   109:102   zone       zone index (0 to 255)
   101:97    nlb_m1     number of logical blocks minus one (1 to 32 blocks)
   96:95     sgl_type   first descriptor: 0 data block, 2 segment, 3 last segment,
                        1 is an SGL error
   94:31     sgl_addr   first descriptor's host byte address
   30:7      sgl_len    first descriptor's length in bytes
   6:0       .          reserved
   ========= ========== ===========================================================

3.3 Configuration packets
-------------------------

Configuration writes and reads name a register by a 14-bit address
(Section 9).

.. table:: Configuration packets

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   127:126   type       1 write, 2 read
   125:110   tag        returned in the read's completion
   109:96    address    register address
   95:64     .          reserved
   63:0      data       write data (ignored in a read)
   ========= ========== ===========================================================

3.4 Acceptance
--------------

``cmd_ready`` is low while core_rst_n is asserted and during the zone clear
that follows it (Section 10). It is also low while an earlier packet is
held. A packet is held in these cases:

- a configuration write to a zone register (Section 9.2) of a zone that has
  an append in flight, until the zone has none;
- an append or a configuration write to a zone register whose zone is not
  among the eight zones of the write-back buffer, for at most three cycles
  while buffered records are written back (Design Specification, Section
  4.1);
- an append when all 128 append tags are in use, until one is freed;
- an append when the queue of appends waiting for a walker is full.

A held packet has been accepted. Up to two packets behind it can still be
accepted into the command buffer, and they wait behind it, so packet order
is kept. Completion updates go ahead of packets in the zone pipeline, and
a hold on the write-back buffer can last longer than three cycles only
while such updates arrive.

Walkers take one append from the queue every two cycles, also while some
of them are idle. Up to 15 accepted appends can wait for a walker, two of
them in the command buffer. From an empty queue and while walkers are
free, a burst of up to 21 appends is therefore accepted one in each cycle,
and the appends after it one every two cycles.

Configuration reads, rejected packets and capacity errors also wait while
their part of the completion queue is full, which happens only under
backpressure on ``cpl_*``. The completion queue holds six entries. The
``cpl_*`` output register and one entry behind it take completions of every
kind. Behind them the queue has one entry for an append completion, one for
a capacity error and two for configuration responses (read data and
rejected packets). A configuration read or a rejected packet waits while
both configuration entries are taken, and a capacity error while its entry
is taken or in a cycle in which an append completion is queued. Such a
packet waits after the zone pipeline, so up to six packets behind it are
accepted before ``cmd_ready`` falls. For example, with ``cpl_ready`` low
and no other completion queued, four configuration reads are answered into
the queue, the fifth waits, and six more packets are accepted.

While a packet waits for the completion queue, ``cmd_ready`` is high again
at most six cycles after an entry leaves on ``cpl_*``, if ``cpl_ready``
stays high from that cycle on. The bound assumes that no other hold of this
section applies and that no append completion reaches the zone pipeline in
that time, because completion updates go ahead of packets.

After a write to a zone register, ``cmd_ready`` can be low for up to four
cycles while the record is written. In every other case the block accepts
one packet in each cycle.

4. Host read requests
=====================

A walker fetches SGL segments and reads data through this port. Segment
addresses are used as they are. Data block addresses are the translated
addresses of Section 6.

.. table:: Host read request

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   95:88     tag        0 to 63 data read slot, 128 + w descriptor fetch of walker w
   87:84     beats_m1   number of 32-byte beats minus one (1 to 16 beats)
   83:64     .          zero
   63:0      address    host byte address, a multiple of 32
   ========= ========== ===========================================================

A data read covers at most 16 beats (512 bytes), lies within one data
block and never crosses a 4 KiB boundary of its address. A descriptor
fetch covers at most 8 beats (16 descriptors) and stays within its
segment, with the segment's length rounded up to 32 bytes. It may cross a
4 KiB boundary. No tag is used by two reads that are both unanswered: a tag
is issued again only after every beat of its earlier read has arrived.

5. Data in
==========

The front end answers each accepted read with exactly ``beats_m1 + 1``
beats on ``din_*``, in address order, at most one beat a cycle, with
``din_tag`` equal to the request's tag. Beats of different reads may
interleave in any way. ``din_valid`` has no ready, so the block takes a
beat in every cycle in which it is high. The block issues a read only when
room for all of its beats is reserved.

The beats of a descriptor fetch carry two 16-byte SGL descriptors each, the
one at the lower address in bits 127:0. A descriptor has the NVMe layout
below.

.. table:: SGL descriptor in host memory

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   63:0      address    host byte address
   95:64     length     length in bytes
   123:96    .          reserved
   127:124   type       0 data block, 2 segment, 3 last segment, other values are
                        an SGL error
   ========= ========== ===========================================================

6. Translation port
===================

Before it reads a data block, a walker sends the host page number of each
4 KiB page that the block touches on ``xlat_req_*``, with its own index as
``xlat_req_id``. The data read addresses are built from the translated page
number and the page offset (address bits 11:0). The service may answer
requests in any order and after any time, with one response for each
request. A walker has at most one translation outstanding. A response with
``xlat_rsp_fault`` set ends that append's walk (Section 7.3).
``xlat_rsp_ready`` is high whenever the block has room for a response and
trans_rst_n is released.

7. SGL walk and data out
========================

7.1 Walk
--------

The data of an append is ``(nlb_m1 + 1) x 4096`` bytes. Its SGL starts with
the descriptor in the append packet. A data block descriptor gives the next
part of the data. A segment or last segment descriptor points to a segment,
a list of descriptors in host memory, whose length is its length field.
The walk uses the descriptors in order and ends when the append's data is
covered. A data block that runs past the end of the append's data is used
only up to that end, pages past that end are not translated, and
descriptors after it are not used. The rules below still apply to the
whole of that data block's address and length.

The following rules apply. A walk that breaks one ends with an SGL error
at that descriptor.

- A data block's address and length are multiples of 32 bytes and its
  length is not zero.
- A segment's address is a multiple of 32 bytes, and its length is a
  multiple of 16 bytes and not zero.
- A segment or last segment descriptor stands only as the last descriptor
  of a segment, and a last segment holds only data block descriptors.
- The SGL describes at least the append's data. A last segment (or a data
  block given in the packet) that ends before the data is covered is an SGL
  error. The data that the SGL does describe is read, and the error starts
  at the first byte that it does not describe.
- An append follows at most 8 segment or last segment descriptors. The
  ninth is an SGL error. This bounds every walk, including an SGL whose
  segment points back to itself.

7.2 Data out
------------

Each accepted append that passes the capacity check sends exactly
``(nlb_m1 + 1) x 128`` beats on ``dout_*``. Beat ``k`` of the append's data
(bytes ``32k`` to ``32k + 31``) leaves with ``dout_lba = (LBA + k / 128)
mod 2^40`` and ``dout_beat = k mod 128``, where LBA is the append's
assigned LBA. The last beat has ``dout_last`` set.

Within one zone, beats leave in ascending order of ``dout_lba`` and
``dout_beat``, so appends of one zone leave in acceptance order, whatever
the order of translations and data. Beats of different zones interleave
freely.

7.3 Errors
----------

The first SGL error or translation fault in data order ends the walk.
Reads issued before the error are completed and their beats leave as
usual. Every beat from the first one that was not read onwards leaves with
``dout_poison`` set and ``dout_data`` zero, to the end of the append, so
the zone's stream stays contiguous. With a translation fault, the first
beat not read is the first beat of the faulting page's part of the data
block. The append's completion carries the status of Section 8.

An append that would pass the zone capacity (write pointer plus block count
above ``ZONE_CAP``) is not given an LBA or tag, sends no beat and no read,
and leaves the zone unchanged. Its completion with status 3 is queued at
once.

8. Completion port
==================

Bits 127:126 of ``cpl_data`` give the entry's kind.

.. table:: Append completion (kind 0)

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   127:126   kind       0
   125:110   cid        the append's command identifier
   109:102   zone       the append's zone
   101:62    lba        assigned LBA (zero with status 3)
   61:58     status     Table 8.2
   57:53     nlb_m1     the append's block count minus one
   52:0      .          zero
   ========= ========== ===========================================================

.. table:: Configuration read data (kind 1) and rejected packet (kind 3)

   ========= ========== ===========================================================
   Bits      Field      Meaning
   ========= ========== ===========================================================
   127:126   kind       1 read data, 3 rejected packet
   125:110   tag        the packet's bits 125:110
   109:96    address    the packet's bits 109:96
   95:64     .          zero
   63:0      data       register value (zero in kind 3)
   ========= ========== ===========================================================

The status codes are listed below.

.. table:: Completion status

   ====== ======================================================
   Code   Meaning
   ====== ======================================================
   0      success
   1      SGL error
   2      translation fault
   3      zone capacity exceeded
   ====== ======================================================

An append completion is queued when the append's last beat has been
accepted on ``dout_*``. A capacity error is queued when the append passes
the zone pipeline, and a configuration read or a rejected packet when the
packet does. Append completions leave in the order in which their last
beats left, so the completions of one zone leave in LBA order.
Configuration read data and rejected packets leave in packet order, and
capacity errors in packet order. The order between these three groups is
free, so a capacity error of a zone can leave before the completion of an
earlier append of that zone.

9. Registers
============

9.1 Global registers
--------------------

Global registers have address bits 13:12 equal to 0. A write to a
read-only register has no effect. A read of an unused address, including
every address with bits 13:12 equal to 2 or 3, returns zero.

.. table:: Global registers

   ======= ================== ==== ============ ==============================================
   Addr    Name               Type Reset        Content
   ======= ================== ==== ============ ==============================================
   0x000   BLOCK_ID           RO   see content  [63:32] 0x41524F52, [15:8] version 1, [7:0] WALKERS
   0x001   ZONE_CAP           RW   0x080000     [23:0] zone capacity in logical blocks
   0x002   APPEND_COUNT       RO   0            [31:0] appends accepted (capacity errors too)
   0x003   COMPLETION_COUNT   RO   0            [31:0] append completions queued (capacity errors too)
   0x004   ERROR_COUNT        RO   0            [31:0] append completions with nonzero status
   0x005   STATUS             RO   0            [7:0] append tags in use, [15:8] walkers busy; a tag
                                                is in use from acceptance until its completion
                                                has left on ``cpl_*``
   ======= ================== ==== ============ ==============================================

Counters wrap at 2^32. A write to ZONE_CAP applies to appends accepted after
it.

A read of APPEND_COUNT counts exactly the appends accepted before the
read. A read of COMPLETION_COUNT, ERROR_COUNT or STATUS takes its value
when its answer is queued for the completion port, not when the read is
accepted. COMPLETION_COUNT and ERROR_COUNT can then include completions
queued between the read's acceptance and its answer. The tag count of
STATUS can include appends accepted behind the read, up to the cycle in
which the answer is offered, and can exclude completions that left
between the read's acceptance and that cycle.

9.2 Zone registers
------------------

Zone registers have address bits 13:12 equal to 1, the zone in bits 11:4
and the field in bits 3:0. Other fields read as zero and ignore writes. A
write to ZSLBA or WP is held at the command port until the zone has no
append in flight (Section 3.4), and a read returns the value after every
earlier packet.

.. table:: Zone registers

   ===== ============ ==== ====== ================================================================
   Field Name         Type Reset  Content
   ===== ============ ==== ====== ================================================================
   0     ZSLBA        RW   0      [39:0] zone start LBA
   1     WP           RW   0      [23:0] write-pointer offset in logical blocks; a write also sets
                                  the released offset to the same value
   2     ZONE_STATE   RO   0      [7:0] appends in flight, [63:40] released offset in blocks
   ===== ============ ==== ====== ================================================================

An accepted append gets the LBA ``(ZSLBA + WP) mod 2^40`` of its zone, and
WP grows by its block count. The released offset grows by the block count
when the append's completion is queued.

10. Resets
==========

Each reset is asynchronous at its input and passes a two-stage
synchronizer in its own clock. It takes effect at the third rising edge of
that clock after the input falls, and is released at the third rising edge
after the input rises. core_rst_n and trans_rst_n must each be held low for
at least 32 ns (16 trans_clk cycles, 28 core_clk cycles). Either may be
asserted alone or with the other, at any time.

.. table:: Port state in reset

   ============ ===========================================================
   Reset        Outputs low from the third edge after the reset input falls
   ============ ===========================================================
   core_rst_n   cmd_ready, hreq_valid, cpl_valid, dout_valid
   trans_rst_n  xlat_req_valid, xlat_rsp_ready
   ============ ===========================================================

A core reset discards every packet, append, read and completion in flight
and returns every register to its reset value. After core_rst_n is
released, the block clears the records of all 256 zones, which takes 256
core_clk cycles, with ``cmd_ready`` low. ``cmd_ready`` rises at most 8
cycles after the clear ends. Every zone is then empty with WP,
ZSLBA and the released offset at zero. The front end is reset with
core_rst_n, so no beat arrives for a read issued before the reset. The
translation service is not reset with core_rst_n. A response to a request
issued before a core reset is discarded, and a request made after the
reset with the same ID waits until that response has arrived.

A translation reset alone clears the translation side of the block and
loses every translation in flight. The service is reset with trans_rst_n,
so no response arrives for a request issued before it. Each walker whose
translation was lost requests it again after trans_rst_n is released.
Appends keep going and their data and completions are unchanged.

11. Performance
===============

The performance figures below hold without backpressure on ``dout_*`` and
``cpl_*``.

.. table:: Performance

   ================================ ===========================================================
   Figure                           Value
   ================================ ===========================================================
   Throughput                       one beat in and one beat out in each cycle, with appends
                                    over four or more zones and a host read round trip of at
                                    most 600 ns with 512-byte reads
   Data in to data out              a beat whose earlier beats in its zone have all arrived
                                    when it arrives, with no other zone's data waiting, leaves
                                    at most 8 cycles after it arrives, or in the cycle after
                                    the previous beat of its zone where that is later, counted
                                    from the cycle ``din_valid`` is high to the cycle
                                    ``dout_valid`` is high with that beat
   Back-to-back appends to a zone   one accepted in each cycle for a burst of up to 21 appends
                                    from an empty walker queue (Section 3.4), with a
                                    write-pointer update of one cycle for each
   ================================ ===========================================================

Full rate holds through translation misses in proportion to the walkers in
flight.
