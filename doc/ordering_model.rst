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
each append through acceptance, headship, walk, slot grant, data arrival,
release, completion and core reset. The zone pipeline model runs the issue,
compare and update stages cycle by cycle with the record memory, the
write-back buffer, the successor table, the head set and the release lane.
Both start from reset and explore every reachable state.

The following table gives the size of each model and the results of three
runs on 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``model/messages.m``
     - 2 zones, 3 tags, 2 walkers, 2 slots, 1 lane shared by the heads of both
       zones, segments of 1 or 2 beats, appends of 1 to 3 beats, 2 segments
       in flight per append, 1 core reset
     - 6,162,637
     - 147 to 165 s
   * - ``model/zone_pipeline.m``
     - 3 zones, 2 write-back buffer entries, 2 tags, 1 lane, appends of
       1 beat, write pointer kept modulo 2, 1 core reset
     - 4,264,863
     - 60 to 76 s

A run with 3 slots in the message model, where the limit of 2 segments in
flight per append binds while a slot is free, found no error in 16,604,026
states and 587 s. It exceeds the time limit and is not part of the make
target.

Tags, zones and slots of the message model are scalarsets, so symmetry
reduction merges states that differ only in their names. Fields of idle
records are undefined, and reading an undefined value stops the checker, so
a reorder entry, successor entry or slot that is read before it is written
counts as an error.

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
     - A slot with a read outstanding has an owner, a reorder entry is not
       written again before its segment has left, a tag is allocated only when
       free, and a zone tail belongs to its zone.
     - A zone has at most one buffer entry, a registered hit still names the
       zone of its request, and a zone tail belongs to its zone.
   * - Data
     - Every released beat comes from a slot holding the data of that append
       at that offset.
     - The update stage reads the record an atomic pipeline would read, and
       buffer and record memory together hold the current record of every
       zone.
   * - Order
     - One head per zone, the head is the oldest unreleased append of its
       zone, headship passes only to the next append of the zone, beats leave
       in acceptance order, and no write pointer write reaches a zone with an
       unreleased append.
     - The same checks, and each LBA follows the previous append of the zone
       without overlap or gap.
   * - Progress
     - Deadlock check, and the liveness property that the block can always
       drain to idle.
     - The liveness property that the block can always drain to idle.

A core reset always leads to idle, so the liveness property is required only
in states after the single allowed reset. Once its draining slots are free,
the block is back in its start state, so every state reachable before the
reset is also reached after it and the check covers the whole state space. The clock rule of the zone pipeline model is always
enabled, which leaves rumur's deadlock check without effect there.

Coverage properties in both models must be reached or the run fails. They
include an append in the compare stage while a completion of the same
unbuffered zone is in the update stage, back-to-back appends to one unbuffered
zone, a write pointer write held behind an append in the pipeline, one append
holding every slot, reuse of a reorder entry index, poisoned beats after a
walk fault, and slots draining after a core reset.

3 Rules for the specification
=============================

The models needed the following rules, which the specification must state.
Rules 1, 7 and 8 come from counterexamples on the design as first described.

1.  A non-head append receives a slot only if the free slots left after the
    grant still number at least one for every head and every older unreleased
    append that still has reads to issue. Counting heads only deadlocks when
    an older non-head is still fetching descriptors (case 1 in section 5).

2.  Slots are granted in acceptance order among walkers that are ready to
    issue a read. A walker that is still fetching a descriptor does not hold
    back younger ones. The slot reserved for the oldest unreleased head is not
    needed for progress once rule 1 is in place, since a message model run
    without it found no error in 6,570,442 states.

3.  A lane may keep a head until the segment it has begun has left, since the
    remaining beats of that segment are already requested. A message model run
    with such a lane found no error in 6,147,293 states. The lane must not
    wait for a head's next segment while another of its heads has a beat
    ready.

4.  A tag returns to the free list only when its completion has left and its
    completion update has passed the update stage.

5.  A core reset does not recall issued reads. A slot with beats still
    outstanding stays owned until they have arrived and is then freed, and
    the arriving beats are dropped. Commands are accepted again once the zone
    records are cleared, while such slots may still drain.

6.  The written count of a tag is cleared at allocation, and the release
    engine reads a reorder entry only below that count. Entries and successor
    entries left from before a core reset are never read.

7.  The issue stage, which registers the hit vector, also compares its zone
    with the zone in the update stage. On a match it registers a hit on the
    buffer entry that the update writes in that cycle.

8.  When the update stage must replace a dirty buffer entry, it writes that
    entry to the record memory in the same cycle, and a request in the issue
    stage that needs a record read waits one cycle. The victim is an invalid
    entry if there is one, else a clean entry, else a dirty one, and never the
    entry that the issue stage hits in that cycle.

9.  The compare stage selects the record of the update stage when the zones
    match, else the entry of its registered hit, else the record memory data.
    It reads the buffer before the update of the same cycle is written.

10. The command port holds a write pointer write of a zone while the zone's
    count is not zero or an append of that zone is in the compare or update
    stage. The count is seen through one busy bit per zone that the update
    stage writes.

11. A core reset clears the valid bit of every write-back buffer entry.

12. After a walk fault, the poisoned zero beats follow the last segment that
    was written, at the expected offset, and the completion follows them as
    for a normal append.

4 Limits
========

The message model does not hold absolute LBAs, write pointer values or the
generation bit. The zone pipeline is atomic there, so LBA assignment is
checked only in the zone pipeline model. The written count and the undefined
state of unwritten entries take the place of the generation compare, which
guards the RTL timing between the entry write and the count and is not
modelled. It has one lane, no translation-side reset, no zone-full or command
errors, and at most three appends in flight. With 2 slots the limit of
segments in flight per append never binds (see the 3-slot run in section 1).
The slot rule for heads uses one slot per head, not a round trip's worth.

The zone pipeline model has no walkers or slots. The data of an append
arrives as one event at any time after its acceptance, and each append is one
beat long. The write pointer is kept modulo 2, so an LBA error of an even
number of blocks is seen only through the record check. A completion leaves
in the same cycle as its update, the record memory is cleared in one step
after a core reset, and a write pointer write sets the pointer to 0.

5 Bench test cases
==================

Each counterexample below is stated as a test for the ``append_reorder``
testbench. Cases 1, 9 and 10 are real counterexamples against the design as
first described. The others come from broken variants that
``make -C model model-faults`` builds under ``build/model/faults`` and
expects to fail. The first table lists the message model cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - 1 Slot grant to a non-head
     - Zone A receives append 1, append 2 and a multi-segment append 3. Append
       1 ends its walk with an SGL error, append 2 is slow to fetch its first
       descriptor, and append 3 has enough segments to fill every slot. Zone B
       then receives an append.
     - Append 3 stops taking slots while one is needed for append 2. All four
       appends complete, zone A in order 1, 2, 3. With the heads-only count
       (``slot_rule_heads_only``) append 3 holds every slot and the block
       hangs.
   * - 2 Lane held across a segment
     - The heads of zones A and B share a lane. Head B starts releasing and
       its next segment waits for a slot, while the older head A fills every
       slot with arrived data.
     - The lane serves head A and its slots free up, and head B then
       completes. A lane that stays with head B to the end of its append
       (``lane_holds_head``) deadlocks. With deadlock detection off, the
       liveness property fails instead (``lane_holds_head_liveness``).
   * - 3 Reads outstanding at core reset
     - An append issues a read and a core reset follows before its data
       returns. New appends then take slots.
     - The slot of the old read is not granted until its beats have arrived,
       and those beats are dropped (``reset_without_drain``).
   * - 4 Slot freed on data arrival
     - A head's segment has all its data in the slot and another walker waits
       for a slot.
     - The slot stays owned until the segment's last beat has left, and every
       beat carries the data of its own append and offset
       (``slot_freed_on_arrival``).
   * - 5 Reorder entry index
     - An append of three segments of 2, 1 and 1 beats.
     - Entries are indexed by segment sequence, not beat offset, and none is
       overwritten before its segment has left (``entry_indexed_by_offset``).
   * - 6 Second append to a zone
     - Two appends to one zone, back to back.
     - Only the first is head. The second becomes head at the first one's
       completion update (``head_at_count_one``).
   * - 7 Write pointer write to a busy zone
     - An append to a zone followed by a write pointer write to the same
       zone.
     - The write waits at the command port until the append's completion
       update has passed (``configuration_not_held``).
   * - 8 Completion leaves before its update
     - An append with a walk fault completes, its completion leaves at once,
       and two more appends arrive, one to the same zone and one to the other
       zone.
     - The tag of the completed append is not reused before its completion
       update has passed. Freeing it earlier lets a new append take the tag
       while the zone record still names it as the tail
       (``tag_freed_before_update``).

The second table lists the zone pipeline cases. Unbuffered means that the
zone is in no write-back buffer entry, which the testbench reaches by updating
eight other zones first.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - 9 Appends two cycles apart
     - Two appends to one unbuffered zone, the second issued one idle cycle
       after the first.
     - The second LBA is the first LBA plus the first length, and only the
       first append is head. Without rule 7 (``issue_misses_update``) both get
       the same LBA.
   * - 10 Dirty entry replaced
     - Appends to zones X and Y, then a write pointer write to zone Z, with the
       completion of the zone X append entering the issue stage while the
       write updates. The buffer holds X and Y, and Y is dirty.
     - The record of zone Y is written to the record memory and a later append
       to Y gets the next LBA. Without rule 8 (``dirty_entry_dropped``) the
       update of Y is lost.
   * - 11 Back-to-back appends
     - Two appends to one unbuffered zone in consecutive cycles.
     - Contiguous LBAs and one head. Without same-cycle forwarding
       (``no_forwarding`` and ``no_forwarding_lba``) both get the same LBA.
   * - 12 Append behind a completion
     - The only append of a zone completes, and the next append to that zone
       is in the compare stage while the completion is in the update stage.
     - The new append becomes head at once with the next LBA. Forwarding only
       from appends (``no_forwarding_head``) links it behind the finished tag
       and it never becomes head.
   * - 13 Buffer entry hit by the issue stage
     - The buffer holds a clean entry for zone X and a dirty entry for zone Y.
       A completion for zone X enters the issue stage while a write pointer
       write to zone Z updates.
     - The update does not replace the entry of zone X (``hit_entry_replaced``).
   * - 14 Core reset with a buffered zone
     - An append to a zone, then a core reset, then an append to the same
       zone.
     - The second append gets LBA 0 and is head (``buffer_kept_over_reset``).
   * - 15 Write pointer write behind an append
     - An append to a zone, and in the next cycle a write pointer write to
       the same zone while the append is still in the compare stage.
     - The write waits until the append has completed
       (``configuration_behind_append``).
   * - 16 Headship passing
     - Two appends to one zone, the first completing.
     - The second becomes head and completes. If the completion update does
       not pass headship (``headship_not_passed``), the liveness property
       fails.

6 Running the checks
====================

``make -C model`` builds each model with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. It fails on
an error trace, an unreached coverage property or a time-out.
``make -C model model-faults`` applies each script in ``model/faults`` to a
copy of its model and fails unless the named property fails. All 18 variants
failed as expected, in 6 min 30 s to 7 min 21 s in total.
