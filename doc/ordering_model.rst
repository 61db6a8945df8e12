..  ============================================================================
..  ordering_model.rst  Model checking of append ordering
..  ============================================================================

====================================
append_reorder Ordering Model Checks
====================================

1 Models
========

The ordering protocol of ``append_reorder`` is checked with two Murphi models
under rumur. The message model treats the zone pipeline as atomic and follows
each append through acceptance, headship, walk, slot grant, reorder table
insert, data arrival, hand-over to the output streams, data out and
completion, starting just after a core reset. The zone pipeline model runs
the issue, compare and update stages cycle by cycle with the record memory,
the write-back buffer, the successor table, the head set, the release lane
and the headship hand-over of the release engine. Both explore every
reachable state.

The following table gives the size of each model and the results of its
runs on 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``model/messages.m``
     - 2 zones, 3 tags, 2 walkers, 3 slots with a reserve of 2, 1 lane
       shared by the heads of both zones, reads of 1 or 2 beats, appends of
       1 or 3 beats, 2 reads in flight per append in 1 reorder entry of two
       halves, 1 output stream per append, up to 3 slots still owed data at
       the start
     - 3,185,215
     - 151 to 176 s
   * - ``model/zone_pipeline.m``
     - 3 zones, 2 write-back buffer entries, 2 tags, 1 lane, appends of
       1 beat, write pointer kept modulo 2, 1 core reset
     - 4,434,387
     - 55 to 61 s

Tags, zones and slots of the message model are scalarsets, so symmetry
reduction merges states that differ only in their names. Fields of idle
records are undefined, and reading an undefined value stops the checker, so
a reorder entry half, successor entry or slot that is read before it is
written counts as an error.

1.1 Reorder entries
-------------------

Reads 2n and 2n + 1 of an append share one reorder entry, and bit 0 of the
read number selects the half. The table has no write mask. An even read
writes the whole entry, and the odd read writes the even half again from the
copy that the walker kept, beside its own half. A walker may issue an even
read only while fewer than ``READS - 1`` reads of its append are untaken, and
an odd read while fewer than ``READS`` are. The lane hands a read to an
output stream when its first beat has arrived, which lowers the walker's
count at once, and the slot is freed after the last beat has left.

The model uses ``READS = 2`` with one entry per tag. It is the smallest size
at which an even read can meet an untaken odd read of the same entry (read 2
against read 1), and at which an odd read rewrites an even half that is
still untaken (read 1 against read 0). The RTL has 16 reads and 8 entries
per tag, with 15 reads allowed before an even read.

1.2 Slot grants
---------------

An append is next in its zone when no older append of the zone is still
walking, that is, in the fetch or read state of a walker. The model computes
this from the walk state of the older appends, which is what the vector of
elder walkers recorded at the walker start tracks in the RTL. Heads and next
appends are reserve users. Slots are granted by age among walkers that are
ready to issue a data read, under these rules:

- With two or more free slots, the oldest eligible walker wins. A reserve
  user is always eligible. Any other walker is eligible only while the slots
  granted to non-reserve users number fewer than ``SLOTS - RESERVE``.
- With one free slot, only the oldest requesting walker may take it, and only
  while its append is head.

Each slot records whether it was granted to a reserve user, as the head bit
of each slot does in ``read_issue``. The model has 3 slots and a reserve of
2, so other appends hold at most 1 slot against 8 of 64 in the RTL. The
hazard is kept: without the reserve, other appends could take every slot but
the last, and the heads and next appends would be left with the single slot
that the oldest head may take. Two slots are not enough, because the rule of
two free slots then already limits every non-head to one slot, and next and
other appends cannot be told apart.

The reserve guards throughput, and neither the deadlock check nor the
liveness property sees its loss. A variant in which other appends may use the
reserve, run without the share property, found no error in 3,997,022 states
and 199 s. Other appends take a slot only while two are free, so they never
hold the last one, and every other slot belongs to a head or to a next
append, whose older zone-mates need no further slot. Those slots therefore
always free up. The share property
therefore checks the bound that the reserve is sized from, and the variant
fails on it (``others_use_reserve``). A variant with the earlier rule, in
which only heads use the reserve, found no deadlock and no failed invariant
in 3,138,171 states and 73 s. It missed only the coverage property of a next
append holding a slot beside an other append, which that rule forbids, so
its liveness proof did not run.

1.3 Headship and output streams
-------------------------------

A head offers its next read once the read's first beat has arrived, and
after a walk fault it offers the rest of its range as one poison segment.
The segment enters an output stream, which moves the append's expected
offset, and its beats leave on data out later. A segment may queue behind
the open streams of its zone only while all their remaining beats are in
staging, and the streams of a zone read in the order of their grants.

The release engine links each append to the append accepted behind it in
its zone. When the last segment of a head enters a stream, the linked
successor becomes head. The head bit of the append that passed headship
stays set until its done pulse, which the models place at its last beat on
data out. The completion update passes headship a second time through the
zone pipeline. It finds the successor head already, or makes it head when
the successor was accepted too late for the link, or reaches a successor
that has already finished and sets its bit once more. Completion updates of
one zone pass the update stage in the order in which their appends finished.

Three variants show that the checks of this section can fail. They are not
kept among the scripts in ``model/faults``. The following table lists them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Model
     - Result
   * - Headship passes when the last segment is offered, before it enters a
       stream
     - Message model
     - Fails on the property of one releasing append per zone, with traces
       of 7 to 9 steps
   * - A stream reads while an older stream of its zone still has beats to
       send
     - Message model
     - Fails on the order check of data out, with traces of 11
       to 13 steps
   * - The head bit is cleared only by the done pulse and survives the
       tag's next acceptance
     - Zone pipeline model
     - Fails on the property of one releasing append per zone, with traces
       of 20 and 21 steps

In the last variant, the second headship pass reaches an append that has
already finished. Its tag keeps the head bit after it is freed, and the
next append that takes the tag behind another append of its zone releases
ahead of that append. Rule 17 of section 3 closes this case.

2 Properties
============

Each property is checked in both models where the model holds the state it
needs. The following table lists them.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Zone pipeline model
   * - Ownership
     - A slot with a read outstanding has an owner, a slot held for an append
       is named by a live half of its reorder entry or by the append's
       stream, no live half is written with other contents, a tag is
       allocated only when free, and a zone tail belongs to its zone. Slots
       of appends that are neither head nor next number at most
       ``SLOTS - RESERVE``.
     - A zone has at most one buffer entry, a registered hit still names the
       zone of its request, and a zone tail belongs to its zone.
   * - Data
     - Every beat on data out comes from a slot holding the data of that
       append at that offset, the slot of a stream holds the beats still to
       leave, and the entry half of the next read names it.
     - The update stage reads the record an atomic pipeline would read, and
       buffer and record memory together hold the current record of every
       zone.
   * - Order
     - At most one head per zone has segments left to hand over, and it is
       the oldest append of its zone with segments left. Headship passes
       only within the zone and never past an older append with segments
       left. The first pass finds its target not yet head. The second finds
       it head, makes it head if it has handed nothing over, or reaches it
       after it has finished. The streams of a zone hold its appends in
       acceptance order, beats leave in acceptance order, and no write
       pointer write reaches a zone with an unreleased append.
     - The same checks, where an active append is one with segments left,
       and each LBA follows the previous append of the zone without overlap
       or gap.
   * - Progress
     - Deadlock check, and the liveness property that the block can always
       drain to idle.
     - The liveness property that the block can always drain to idle.

In the block, a core reset frees every tag and data slot and clears every
table. The front end is reset with the block, so no beat arrives for a read
issued before the reset (Interface Specification, Section 10). The message
model starts just after a core reset and has no reset rule. It starts with 0
to 3 slots still owed read data, as a front end that kept its reads would
leave them, which is a case that the model covers and the design does not
need. With none owed, which is the design's case, it reaches the idle state
after the zone records are cleared, and from there every state that a run
without a reset reaches. The liveness property therefore applies to every
state. In the zone pipeline model a single core reset is allowed, and the
liveness property is required only in states after it. Its clock rule is
always enabled, which leaves rumur's deadlock check without effect there.

Coverage properties in both models must be reached or the run fails. In the
message model they include every slot held, the read limit binding while a
slot is free, an even and an odd read of one entry both untaken, reuse of an
entry, a next append and an other append each holding a slot, a next append
holding a slot while an other append holds its share, poisoned beats after a
walk fault, slots draining after a core reset, two heads in one zone, a
segment queued behind a stream of its zone, a successor left for the
completion update, and a successor finished before that update. In the zone
pipeline model they include an append in the compare stage while a
completion of the same unbuffered zone is in the update stage, back-to-back
appends to one unbuffered zone, a write pointer write held behind an append
in the pipeline, a hand-over of headship at a last segment, and completion
updates that find their successor head, make it head, or reach it after it
has left.

3 Rules for the specification
=============================

The models needed the following rules, which the specification must state.
Rules 8 and 9 come from counterexamples on the design as first described,
and rule 17 from a counterexample on a release lane that cleared the head
bit only at the done pulse.

1.  A data read of an append that is not head needs two free slots. The last
    free slot goes only to the oldest walker that requests a read, and only
    while its append is head.

2.  An append that is neither head nor next takes a slot only while the
    slots granted to such appends stay within their share. Rules 1 and 2
    each prevent the deadlock of case 1 in section 5 on their own. With both
    removed (``slot_rules_removed``) it is reached.

3.  An even read waits until fewer than ``READS - 1`` reads of its append are
    untaken, so that its whole-entry write never replaces an untaken odd
    read (``even_read_without_margin``). The odd read writes the even half
    again from the walker's copy, unchanged (``odd_read_without_copy``).

4.  A lane hands a read to an output stream once its first beat has arrived,
    and the stream holds the slot until the last beat has left. The lane
    must not wait for a head's next read while another of its heads has a
    segment ready.

5.  A tag returns to the free list only when its completion has left and its
    completion update has passed the update stage.

6.  A core reset frees every data slot. The front end is reset with the
    block, so no beat of an earlier read arrives. The message model also
    covers a front end that keeps its reads, which the design does not
    need. A slot with beats still outstanding then stays owned until they
    have arrived and is then freed, and the arriving beats are dropped.
    Commands are accepted again once the zone records are cleared, while
    such slots may still drain.

7.  The written count of a tag is cleared at allocation, and the release
    engine reads a reorder entry half only below that count. Entries and
    successor entries left from before a core reset are never read.

8.  The issue stage, which registers the hit vector, also compares its zone
    with the zone in the update stage. On a match it registers a hit on the
    buffer entry that the update writes in that cycle.

9.  When the update stage must replace a dirty buffer entry, it writes that
    entry to the record memory in the same cycle, and a request in the issue
    stage that needs a record read waits one cycle. The victim is an invalid
    entry if there is one, else a clean entry, else a dirty one, and never the
    entry that the issue stage hits in that cycle.

10. The compare stage selects the record of the update stage when the zones
    match, else the entry of its registered hit, else the record memory data.
    It reads the buffer before the update of the same cycle is written.

11. The command port holds a write pointer write of a zone while the zone's
    count is not zero or an append of that zone is in the compare or update
    stage. The count is seen through one busy bit per zone that the update
    stage writes.

12. A core reset clears the valid bit of every write-back buffer entry.

13. After a walk fault, the rest of the range leaves as one segment of
    poisoned zero beats behind the last read that was written, at the
    expected offset, and the completion follows it as for a normal append.

14. The release engine keeps the zone's tail that comes with an accepted
    append as the link from that tail to the append. When the last segment
    of a head enters an output stream, the append linked by then becomes
    head. The head bit of the append that passed headship stays set until
    its done pulse.

15. A segment may enter a stream behind the open streams of its zone only
    while all their remaining beats are in staging. A stream reads only
    after every stream of its zone that was open at its grant has read its
    last beat.

16. Completion updates of one zone pass the update stage in the order in
    which their appends finished. Each passes headship again to its
    successor, which may be head already, may not yet be head with nothing
    handed over, or may have finished.

17. The head bit of a tag is cleared when the tag is accepted. A second
    headship pass can reach an append after its done pulse and set its bit
    again. Without the clear at the accept, the tag would keep the bit into
    its next use, and an append accepted with it behind another append of
    its zone would release first (section 1.3).

4 Decisions and limits
======================

The message model was reduced as follows to finish inside the time limit,
each choice keeping the hazard it was made for.

- The copy that an even read leaves in the second half is never read, so it
  is held undefined. A half whose read has been taken is also undefined, and
  the odd read's rewrite leaves such a half undefined. The walker's copy is
  dropped once its even read is taken. A write to a live half with other
  contents stops the checker.
- The beats still owed to a slot at a core reset, which only the model's
  wider case has, arrive as one event, since only the end of the drain is
  seen by the rest of the model.
- Appends are 1 or 3 beats long. Every read pattern of a 2-beat append except
  a single 2-beat read also occurs in a 3-beat append. With appends of 1 to
  3 beats the model has about 8,000,000 states, and its liveness proof was
  still far from done when the run was stopped after 300 s.
- Once the last beat of an append has left, only its completion and its
  update are still to come. Its counters are then set to those of a
  finished 1-beat append, which merges states that differ only in counters
  that nothing reads any more.
- An append has at most one segment in the streams, so its own segments
  never queue behind each other. With one stream per tag the model never
  has more than three open streams, and the limit of four streams in the
  RTL is not modelled.
- A poison stream counts as ending, so a segment may always queue behind it.
- The release engine links the tail to a new append at the acceptance. A
  link that would arrive after the tail's last segment has entered a stream
  is never read and is not kept. An accept pulse that reaches the engine
  late looks to it the same as an acceptance after that segment, so the
  pulse is not a separate event.
- Headship passes in the same step in which the last segment enters its
  stream, one cycle earlier than in the RTL. Each event of that cycle comes
  before or after the step in some run of the model.
- Slots granted to an append are counted by its state at the grant. An append
  never stops being head or next while it holds a slot, so the count also
  bounds the slots of the appends that are others now, which the share
  property checks. Slots that drain after a core reset are not counted.
- Walkers fetch descriptors outside the slot arbitration, so a descriptor
  request never makes the oldest requesting walker a non-head.

The message model does not hold absolute LBAs, write pointer values or the
generation bit. The zone pipeline is atomic there, so LBA assignment is
checked only in the zone pipeline model. The written count and the undefined
state of unused halves take the place of the generation compare, which
guards the RTL timing between the entry write and the count and is not
modelled. The lookup of an even read in the cycle of the odd insert is
atomic in the model. The model has one lane, no translation-side reset, no
zone-full or command errors, at most three appends in flight and one
reorder entry per tag, so the entry index modulo the number of entries is
not exercised. Only an append of three 1-beat reads reaches the read
limit, so a take at the first beat frees room no earlier than the last beat
would, and that timing is not exercised either. The one-cycle delay of the
registered next flag is not modelled. The reserve is a fixed share as in
the RTL, and the model says nothing about the throughput that its size of
56 slots is chosen for. The lookups that a lane makes for a standby append,
the successor of a head, are not modelled, since the lane offers its
segments only once it is head.

The zone pipeline model has no walkers or slots. The data of an append
arrives as one event at any time after its acceptance, and each append is one
beat long. The write pointer is kept modulo 2, so an LBA error of an even
number of blocks is seen only through the record check. A completion leaves
in the same cycle as its update, the record memory is cleared in one step
after a core reset, and a write pointer write sets the pointer to 0. The
beat of an append leaves in the cycle in which it is handed over, which is
also its done cycle. The successor is made head at the end of the next
cycle, from the link that the update stage wrote when it allocated the
successor. The RTL sees that link only after the accept pulse, some cycles
later, and the message model covers a link of any delay.

5 Bench test cases
==================

Each counterexample below is stated as a test for the ``append_reorder``
testbench. Cases 12 and 13 are real counterexamples against the design as
first described. The others come from broken variants that
``make -C model model-faults`` builds under ``build/model/faults`` and
expects to fail. The Bench run column names the run of the testbench
(append_reorder Verification, section 5), the part of it that produces the
situation, and the port check that would see the broken rule. The share
check and the untaken-read check are those of section 4 of that document.
The first table lists the message model cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
     - Bench run
   * - 1 Slots taken by younger appends
     - Zone A receives append 1 of one read, which is slow to fetch its
       descriptor, then append 2 of one read and append 3 of three reads,
       which walk at once.
     - Appends 2 and 3 leave a slot for append 1, and all three complete in
       order. Without both slot rules (``slot_rules_removed``) appends 2 and
       3 hold every slot and the block hangs.
     - heads, rounds 0 to 2, whose heads wait 300 trans cycles for their
       pages. The progress limit and the share check see the hang.
   * - 2 Share of other appends
     - Zone A receives append 1, which is slow to fetch its descriptor, and
       append 2 of three reads, which are ready at once.
     - Append 2 holds at most one slot until append 1 has finished its walk
       (``others_use_reserve``).
     - heads, rounds 0 to 2, reads of the other appends before the first head
       read. Seen by the share check.
   * - 3 Even read after an untaken odd read
     - An append of three 1-beat reads. The first read leaves before the
       second has been taken.
     - The third read waits until the second has been taken
       (``even_read_without_margin``).
     - directed, 3-block append to zone 54 whose second read returns late.
       Seen by the untaken-read check.
   * - 4 Odd read beside an untaken even read
     - An append of two or more reads, whose first read has no data yet when
       the second is issued.
     - The first read is released with its own offset and slot
       (``odd_read_without_copy``).
     - directed, head append alone, and every other append of two or more
       reads. Seen by the progress limit.
   * - 5 Lane held across a read
     - The heads of zones A and B share a lane. Head B starts releasing and
       its next read waits for a slot, while the older head A and a younger
       append fill every slot with arrived data.
     - The lane serves head A and its slots free up, and head B then
       completes. A lane that stays with head B to the end of its append
       (``lane_holds_head``) deadlocks. With deadlock detection off, the
       liveness property fails instead (``lane_holds_head_liveness``).
     - heads, round 1, whose heads all use lane 0. Seen by the round time
       limit.
   * - 6 Reads outstanding at core reset
     - An append issues a read and a core reset follows before its data
       returns. New appends then take slots.
     - In the model, the slot of the old read is not granted until its beats
       have arrived, and those beats are dropped (``reset_without_drain``).
       The block frees the slot at the reset (rule 6 of section 3).
     - None. The front end drops its reads at a core reset (Interface
       Specification, section 10), so no beat of an older read arrives.
   * - 7 Slot freed on data arrival
     - A head's read has all its data in the slot and another walker waits
       for a slot.
     - The slot stays owned until the read's last beat has left, and every
       beat carries the data of its own append and offset
       (``slot_freed_on_arrival``).
     - Every run, whenever a freed slot is granted again. Seen by the hreq
       tag check.
   * - 8 Reorder entry index
     - An append of two reads of 2 and 1 beats.
     - Entries are indexed by read number, not beat offset, and no live half
       is overwritten (``entry_indexed_by_offset``).
     - directed, one-beat data blocks, and appends with data blocks of 32 to
       6144 bytes in most runs. Left to the dout offset and data checks.
   * - 9 Second append to a zone
     - Two appends to one zone, back to back.
     - Only the first is head. The second becomes head when the last segment
       of the first enters a stream, or at the first one's completion update
       (``head_at_count_one``).
     - heads, round 0, four appends in turn to each zone behind a held head.
       Seen by the dout order check.
   * - 10 Write pointer write to a busy zone
     - An append to a zone followed by a write pointer write to the same
       zone.
     - The write waits at the command port until the append's completion
       update has passed (``configuration_not_held``).
     - config, appends interleaved with ZSLBA writes to zones 100 to 105.
       Seen by the command hold check.
   * - 11 Completion leaves before its update
     - An append with a walk fault completes, its completion leaves at once,
       and two more appends arrive, one to the same zone and one to the other
       zone.
     - The tag of the completed append is not reused before its completion
       update has passed. Freeing it earlier lets a new append take the tag
       while the zone record still names it as the tail
       (``tag_freed_before_update``).
     - directed, three appends to zone 15 offered as the zone 14 completion
       leaves. Seen by the dout order check.

The second table lists the zone pipeline cases. Unbuffered means that the
zone is in no write-back buffer entry, which the testbench reaches by updating
eight other zones first.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
     - Bench run
   * - 12 Appends two cycles apart
     - Two appends to one unbuffered zone, the second issued one idle cycle
       after the first.
     - The second LBA is the first LBA plus the first length, and only the
       first append is head. Without rule 8 (``issue_misses_update``) both get
       the same LBA.
     - directed, 132 appends alternating over the fresh zones 40 and 41. Seen
       by the dout LBA check.
   * - 13 Dirty entry replaced
     - Appends to zones X and Y, then a write pointer write to zone Z, with the
       completion of the zone X append entering the issue stage while the
       write updates. The buffer holds X and Y, and Y is dirty.
     - The record of zone Y is written to the record memory and a later append
       to Y gets the next LBA. Without rule 9 (``dirty_entry_dropped``) the
       update of Y is lost.
     - config, 32 appends in pairs over zones 113 to 120, with dirty entries
       written back. Seen by the ZONE_STATE reads.
   * - 14 Back-to-back appends
     - Two appends to one unbuffered zone in consecutive cycles.
     - Contiguous LBAs and one head. Without same-cycle forwarding
       (``no_forwarding`` and ``no_forwarding_lba``) both get the same LBA.
     - directed, 8 back-to-back appends to the fresh zone 11, and heads,
       round 0. Seen by the dout LBA and data checks.
   * - 15 Append behind a completion
     - The only append of a zone completes, and the next append to that zone
       is in the compare stage while the completion is in the update stage.
     - The new append becomes head at once with the next LBA. Forwarding only
       from appends (``no_forwarding_head``) links it behind the finished tag
       and it never becomes head.
     - directed, appends accepted -2 to 6 cycles from the last beat of every
       ninth zone from 60 to 132, each pushed out of the buffer by held
       appends to the eight zones above it. At offsets 1 and 2 the append is
       in the compare stage while the completion update is in the update
       stage. Seen by the progress limit, which stops the RTL with
       ``no_forwarding_head`` applied at offset 1.
   * - 16 Buffer entry hit by the issue stage
     - The buffer holds a clean entry for zone X and a dirty entry for zone Y.
       A completion for zone X enters the issue stage while a write pointer
       write to zone Z updates.
     - The update does not replace the entry of zone X (``hit_entry_replaced``).
     - config, 32 appends in pairs over zones 113 to 120. Seen by the dout
       LBA check.
   * - 17 Core reset with a buffered zone
     - An append to a zone, then a core reset, then an append to the same
       zone.
     - The second append gets LBA 0 and is head (``buffer_kept_over_reset``).
     - core_reset, append to zone 1 after the reset in mid traffic. Seen by
       the ZONE_STATE read.
   * - 18 Write pointer write behind an append
     - An append to a zone, and in the next cycle a write pointer write to
       the same zone while the append is still in the compare stage.
     - The write waits until the append has completed
       (``configuration_behind_append``).
     - config, WP write to zone 110 right behind its appends. Seen by the
       command hold check.
   * - 19 Headship passing at the completion update
     - Two appends to one zone, the second accepted after the last segment
       of the first has entered a stream and before the first one's
       completion update.
     - The second becomes head at the completion update and completes. If
       the completion update does not pass headship
       (``headship_not_passed``), the liveness property fails.
     - directed, appends accepted -2 to 0 cycles from the last beat of every
       ninth zone from 60 to 132, whose last segment ahead has entered a
       stream before they reach the release engine. Seen by the progress
       limit.

6 Running the checks
====================

``make -C model`` builds each model with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. It fails on
an error trace, an unreached coverage property or a time-out.
``make -C model model-faults`` applies each script in ``model/faults`` to a
copy of its model and fails unless the named property fails. In a run on
the models as they are now, 20 of the 21 variants failed as expected.
``head_at_count_one`` fails on the property of one releasing append per
zone, while its script names the property of one head per zone, which the
message model does not have, so its target fails.
