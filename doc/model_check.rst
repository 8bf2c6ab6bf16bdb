Model check of the fill protocol
================================

The fill tracker counts, for every slot of every thread, the fills in flight
(0 to 3) and the beats of the current fill. A yield is taken from the yield
queue in order, which parks the thread, and its entry stays in the queue until
the head takes its fetches, which raises the count of every fetched slot and
queues one request per fetched slot. The memory returns four beats a
fill, in order within one AXI ID (one ID per slot) and interleaved across IDs.
A slot has landed when its count is zero and no queued entry fetches it, and
a parked thread wakes when all or any of its waited slots have landed, or on
its timeout.

We checked this protocol with two Murphi models before the tracker's RTL was
written. ``model/fill_protocol.m`` is a model of the messages between the
cores, the partition and the memory. ``model/fill_pipeline.m`` is the
partition's path from a fill beat to the resume, cycle by cycle, with the
load and store port that shares the bank pair. Both are checked with rumur.
``make -C model model`` generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it with four threads and a time limit of 300 s. The
runs are not part of CI. The message model was brought up to date after the RTL
freeze, when every yield came to be parked before its fetches (RF-1 in
*Design review of the architecture plan*).

Message model
-------------

The model holds two threads of two slots, up to three fills a slot, a yield
queue of two entries, a request queue of two entries and a memory that holds
two reads (``arready`` is low beyond that). Every field that a state does not
use is undefined, so that idle entries do not multiply the states. Threads
are a scalarset.

Each rule is one message or one step of the partition:

* a core yields a running thread, with a wait mask and a fetch mask over the
  two slots, all or any, and with or without a timeout,
* the oldest yield in the queue that is not parked is parked, outside BIST,
  and leaves the queue at once if it fetches nothing,
* the head's fetches are taken, if the head is parked, when the request
  queue has room for them and no fetched slot has three fills in flight,
* the request queue issues its head to the memory,
* the memory returns the next beat of its oldest read of any ID, and the
  fill's response (OKAY or an error) with its last beat,
* a stray beat arrives for a slot with nothing in flight (once a run),
* a parked thread wakes when its condition holds, or times out while it does
  not,
* the resume register offers a ready thread and the core takes it,
* BIST starts, drains, marches and ends (once a run),
* ``rst_n`` resets the partition, and the memory forgets every read (once a
  run). A start state without the reset is explored as well.

A beat that the partition does not expect is an error: a beat of a fill from
before the reset, a beat whose index differs from the slot's beat counter, a
``fill_last`` on another beat than the fourth, and any beat during the march.
The model checks these properties:

* Ownership and order, by the beat checks above.
* Data. A slot that a thread sees as landed holds the newest fill that the
  thread asked for, never an older line. A ghost count of the fills asked
  for at parking and not yet written in full must be zero, for every slot
  fetched since the last reset or march.
* Errors. An error response of the newest fill is never missed in
  ``core_resume_error``.
* Liveness. From every state without a pending reset, every thread can
  return to running and a BIST can end. rumur checks that such a state can
  be reached (AG EF), not that it is reached under every schedule.

Covers confirm that the runs reach a fourth fill held at the head, a fetch
and a wait again on a slot with fills in flight, interleaved reads, a
timeout, a BIST and a reset with fills in flight, a dropped beat and a stale
error, a yield parked while its fetch waits behind a held head, and a wake
of such a yield on another slot while a fourth fill of the other thread
holds the head. The last needs two threads.

Both threads with every feature do not fit in five minutes. Adding only the
timeouts to the earlier two-thread cut already ran out of time (run
``protocol_two_threads_timeouts``, 26.8 million states explored in 300 s,
not finished). Once yields were parked before their fetches, that cut with
the reset and a yield queue of two entries ran out of time as well (run
``protocol_two_threads`` with the reset, more than 20 million states in
300 s, not finished), so ``make model`` runs the model in three cuts:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Contents
   * - ``protocol_one_thread``
     - One thread of two slots, with every feature above
   * - ``protocol_two_threads``
     - Two threads of two slots, without the reset, error responses,
       timeouts, any mode, BIST and stray beats. This cut keeps what two
       threads share: the yield queue (a fourth fill of one thread holds the
       head while the other thread's yield is parked behind it with a fetch,
       and that yield wakes on a slot that it waits on without fetching), the
       request queue and reads of different threads interleaved at the
       memory. With one waited slot, mode all stands for mode any.
   * - ``protocol_two_threads_reset``
     - The same two threads with the reset and a yield queue of one entry,
       so that no yield waits behind another.

Pipeline model
--------------

Each rule is one clock cycle. The environment chooses, per cycle, which read
presents a beat at ``fill_*`` (oldest of its ID, any ID), whether a core
yields or accesses the banks, and ``core_resume_ready``. The model holds the
fill input register, the beat buffer of pair 0, slot counts and beat
counters, the wait table, wake register and ready bits (as one phase per
thread), the ready queue's age order, the resume register, the yield queue,
the request queue and the load and store queue. Slots 0 and 1 are both in
pair 0, so every beat and every access meets at one pair.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step (last beat presented in cycle 0)
   * - 0
     - Beat presented at ``fill_*``, registered
   * - 1
     - At the pair port the buffered beat goes first, else the queue head if
       the buffer is empty (the incoming beat then goes into the buffer), else
       the incoming beat. Counts take this cycle's increments and decrements
       together. Every parked thread, and a yield being taken, is evaluated
       on the counts after them.
   * - 2
     - Woken thread enters the ready queue (cycle 3 when the beat was
       buffered)
   * - 3
     - Pick into the resume register, offered thread excluded
   * - 4
     - ``core_resume_valid``

The request queue's head waits while the load and store queue holds an
access to its thread and slot. These are the only stalls and bypasses in the
model, as *Davao-PYU ports and registers* states them, besides the
fourth-fill wait and the request queue's room. The model checks:

* No beat is lost, and a buffered beat is written in the next cycle, so a
  beat is written at most one cycle late.
* No beat of a read is dropped, and a stray beat with ``fill_last`` for a
  slot with no fill left to send is always dropped, also when the slot's
  last beat waits in the buffer (run ``pipeline_strays`` only, with one
  stray a run).
* Beat ownership and the fill length, as in the message model.
* The resume bound. From a last beat at the input that completes a parked
  thread's wait, with no other thread woken, ready or offered, the resume
  register holds the thread in time for ``core_resume_valid`` by cycle 6.
* The store hold. An access in the load and store queue when a yield that
  fetches its slot is taken reaches the bank before the first beat of that
  fill.
* No lost wake-up. A parked thread whose wait holds on the registered counts
  is never left parked (an invariant).

Slot counts go up to two in this model, so its fill wait holds at two fills
instead of three. The inputs are bounded per run: three yields, four
fetches and two accesses, each yield one of five kinds (fetch and wait
slot 0, fetch slot 0 and wait for nothing, wait for slot 0 without fetching,
fetch and wait both slots, fetch slot 1 and wait for slot 0), all in mode
all. Accesses go to slot 0 of
either thread.

Results
-------

All figures are from one ``make -C model model`` run on this machine, with
rumur 2025.02.02 and gcc 12.4 and four verifier threads, after yields were
parked before their fetches, while the machine was shared with other jobs.
The run took 14 minutes. State counts of passing runs do not depend on the
load, times do. A failing run stops at its first counterexample, and where
that is found depends on the threads' schedule, so its counts vary from run
to run. The pipeline model did not change, and its passing runs give the
same state counts as before.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 18 12

   * - Run
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``protocol_one_thread``
     - pass
     - 3,642,828
     - 16,176,546
     - 24
   * - ``protocol_two_threads``
     - pass
     - 15,361,727
     - 57,588,377
     - 212
   * - ``protocol_two_threads_reset``
     - pass
     - 4,500,428
     - 18,466,942
     - 52
   * - ``protocol_strict_error``
     - fails, ``error stale``
     - 82,088
     - 231,938
     - 1
   * - ``pipeline``
     - pass
     - 2,768,747
     - 26,512,457
     - 152
   * - ``pipeline_bound5``
     - pass
     - 2,768,747
     - 26,512,457
     - 149
   * - ``pipeline_bound4``
     - fails, ``resume late``
     - 220,800
     - 1,092,310
     - 5
   * - ``pipeline_strays``
     - pass
     - 503,204
     - 4,849,851
     - 27

``pipeline_strays`` adds one stray beat to the pipeline model and runs with
two yields and three fetches, to stay well inside the time limit.

The pipeline passes with the bound set to 5 and fails at 4, so the worst
case in the model is 5 cycles. Its trace is a load that takes pair 0 in the
cycle in which the last beat is in the fill input register. That beat goes
into the buffer and is written in cycle 2, and the thread is offered in
cycle 5. With the pair free, the schedule offers the thread in cycle 4. The
model checks only the upper bound, not that the figures are exact.

Mutants
~~~~~~~

Each mutant breaks one rule of the protocol, and its run must fail on the
named check. ``make model`` fails if one of them passes.

.. list-table::
   :header-rows: 1
   :widths: 28 40 20 12

   * - Run
     - Rule broken
     - Fails on
     - States
   * - ``protocol_count_at_issue``
     - Count raised when the request issues, not when the head takes the
       fetches
     - ``landed data``
     - 636
   * - ``protocol_reads_over_reset``
     - The memory keeps its reads over ``rst_n``
     - ``beat owner``
     - 24,895
   * - ``protocol_accept_in_bist``
     - Yields are parked during BIST
     - ``beat during march``
     - 615
   * - ``protocol_no_fourth_hold``
     - No fourth-fill wait
     - ``fill count overflow``
     - 171,087
   * - ``protocol_no_pending_mark``
     - A fetch still in the yield queue does not keep its slot from landing
     - ``landed data``
     - 56
   * - ``pipeline_access_ignores_buffer``
     - An access takes the pair while a beat is buffered
     - ``beat lost``
     - 5,029
   * - ``pipeline_wake_on_event``
     - Parked threads are evaluated only when one of their slots lands, and
       a yield being taken on the counts before this cycle's writes
     - ``wake lost``
     - 70,429
   * - ``pipeline_no_store_hold``
     - Requests do not wait for accesses to their slot
     - ``access overtaken by new line``
     - 1,213,552
   * - ``pipeline_drop_on_count``
     - The drop is judged on the registered count alone
     - ``stray written``
     - 139,232

Findings
--------

Every finding below is a rule the tracker's RTL must keep. Where *Davao-PYU
ports and registers* already states it, the section is named.

* **One slot, increment and decrement in one cycle.** Only the owning thread
  fetches a slot, so this is a yield taken in the cycle in which the last
  beat of an older fill of the same slot is written. The count must take
  both, and the slot stays not landed (section *Fill beats*). The
  fourth-fill wait and the request queue's room are judged on the state at
  the start of the cycle, so a yield held on a count of three is taken in
  the cycle after the oldest fill's last beat is written (section *Yields*).
* **Lost wake-up.** A yield that waits for a slot without fetching it can be
  taken in the cycle in which that slot's last beat is written. If the wake
  is evaluated only as an event at the write, for threads parked before the
  cycle, and the taking judges the counts before the write, the thread parks
  on a landed slot and nothing wakes it (with timeout 0 it never resumes).
  Every parked thread and the thread being taken must be evaluated on the
  counts after this cycle's writes, every cycle (sections *Yields* and
  *Wake*).
* **Drop rule.** A new fill's beats cannot arrive before its request is
  issued, so the drop test must not see the increment of a yield taken in
  the same cycle. The specification judges the drop when the beat is seen,
  on fills taken before that cycle whose last beat has been seen (section
  *Fill beats*). A last beat waiting in the pair buffer has been seen but not
  written, and it is written in the cycle in which the next beat is judged.
  The drop test is therefore the count after this cycle's decrement and
  before this cycle's increment. On the registered count alone, a stray beat
  that follows a buffered last beat is written into the slot after it has
  landed (mutant ``pipeline_drop_on_count``).
* **Stray beats.** A beat for a slot that has a fill in flight cannot be told
  from the fill's own beat, and it is written as the next beat. A fill ends on
  ``fill_last`` whatever the beat count (section *Slots and banks*), so a
  stray ``fill_last`` lands the slot early. This is outside the AXI4
  protocol and outside the models.
* **Reset.** If any beat of a read accepted before ``rst_n`` reaches
  ``fill_*`` after the partition leaves reset and its slot was fetched again,
  it is written as the new fill's beat (mutant ``protocol_reads_over_reset``,
  the case of DR-2). The memory must forget its reads, and the spine's valid
  registers must be cleared by the same reset, no later than the partition.
  A beat from before the reset that meets a slot with count zero is only
  dropped and counted. Parked, queued and ready threads are lost with the
  reset, so the cores must restart their threads. The banks keep their
  contents (section *Reset of the partition*), which can be half of a line
  cut by the reset, and a yield after the reset that waits for a slot without
  fetching it lands at once on that data.
* **Error bit.** With the error bit cleared when the head takes the fetch
  and set by every error beat written after (section *Where requests
  meet*), an error of the newest fill is never missed, but an older fill's
  error is reported for a slot that holds the newest fill's good data (run
  ``protocol_strict_error``). In the trace, a thread fetches slot 0 without
  waiting and resumes, fetches and waits for slot 0 again while the first
  fill is in flight, and that first fill ends with an error. The
  specification states this, and firmware must read the bit as
  "some fill since the last fetch failed". A bit that equals the newest
  fill's response would need clearing at the first beat of each fill
  instead.
* **BIST.** ``core_yield_ready`` low is not enough. A fetch already in the
  yield queue must not be taken until the march has ended, or its beats are
  written into banks being marched (mutant ``protocol_accept_in_bist``,
  section *Memory BIST*). The march must also wait until the fills of every
  fetch already taken have been written. The drain always ends, because
  nothing that has been taken waits for a fetch that is held.
* **Fourth fill.** The wait always ends (liveness), because the three fills
  in flight need nothing from the held yield. It holds the fetches of every
  yield behind it, of every thread, for up to one memory round trip, but no
  yield's parking.
* **Pending fetch.** A yield is parked before the head takes its fetches.
  Until then its fetched slots must count as not landed although their counts
  have not been raised. Without that mark, a thread that waits for a slot
  whose older fill lands while its own fetch is still queued takes the older
  line (mutant ``protocol_no_pending_mark``, section *Fill beats*). The new
  fill's beats cannot come before its request is queued, so they still
  follow every older fill of the slot on its ID.
* **Store hold.** With the hold, an access in the load and store queue when
  the yield is taken always reaches the bank first. Without it, a load
  transferred with the yield waits while beats of other fills stream into
  its pair, and the new fill's first beat is written before it (mutant
  ``pipeline_no_store_hold``). The hold on the queue
  alone is enough. An access enters the queue in the cycle after its
  transfer, and a yield transferred in the same cycle is taken at the
  earliest in that cycle, so its request can leave only after the access has
  been seen in the queue.
* **Access wait.** While beats for one pair arrive in consecutive cycles, an
  access waits until the first cycle with the buffer empty, and a request held
  by it waits too. Fills of the pair's other slots keep arriving, so nothing
  in the partition bounds that wait. The models are finite and cannot show an
  unbounded wait. This follows from the pair port's rule and is stated in
  *Where requests meet* without a bound.

Decisions in the models
-----------------------

* Both models judge the fourth-fill wait and the request queue's room on the
  state at the start of the cycle, and evaluate wakes on the counts after
  the cycle's writes.
* The memory draws a fill's response once, with its last beat. An error on
  an earlier beat sets the same bit, only earlier, so the model loses no
  outcome of ``core_resume_error`` at a wake, except for a thread that wakes
  between an error beat and the last beat of the same fill.
* The scheduler of the message model offers any ready thread. Classes and
  the age order are in the pipeline model only for two threads of one class.
* The pipeline model's memory can return the first beat in the cycle after
  the request leaves the queue, which is faster than the real round trip and
  makes the store hold harder to meet.
* The pipeline model's yield queue has two entries and the load and store
  queue two, as the design has for the latter. The request queues of both
  models hold two requests, the fetches of one yield, so every yield's
  fetches can be taken once the queue has drained, as with eight requests
  and four slots.
* A thread's data are checked when it wakes, because nothing can write a
  landed slot of a woken thread before the core takes it back. A march in
  between is allowed to destroy them.
* A reset returns every thread to running, as if its core restarted it.
  After a reset or a march a slot's data are not checked until it is fetched
  again.
* Liveness is not required of states from which a reset can still come,
  because a reset releases every thread. A second start state without the
  reset makes those runs count.
* The pipeline model sends a stray beat only while no fill of that slot can
  still send a beat or be taken in that cycle, because a stray beat meeting
  a fill in flight cannot be told from the fill's own.
* Deadlock detection is off for the pipeline model, because every run ends
  idle when its input budget is spent. Its liveness concern, a lost wake-up,
  is an invariant there.

What the models leave out
-------------------------

* Four slots, two bank pairs and 32 threads. Slots of one pair and two
  threads are where beats and accesses meet.
* A third fill in one slot in the pipeline model, whose counts stop at two.
* Priority classes, and timeouts, ``cfg_tick`` and the timeout counter in the
  pipeline model. The rule that a last beat and a final tick in one cycle
  wake the thread as landed is not model-checked, only exercised by a
  stimulus file.
* ``cfg_enable``, load data and the load return pipeline, the request tree
  and the spine's latency.
* Error responses, timeouts, any mode, BIST and stray beats with two
  threads, and the reset with two threads and a yield queue of two entries,
  for the run time.
* In the pipeline model, runs of more than three yields, four fetches or two
  accesses. With three yields, three fetches and three accesses it passed in
  280 s (run ``pipeline_q2``, 5,969,666 states, before the stray beat input
  was added), which is too close to the limit for ``make model``.
* Parking before the fetches in the pipeline model. Its yield queue still
  parks a yield only when the head takes it with its fetches, as the design
  did before every yield was parked at once (*Design review of the
  architecture plan*, RF-1). The message model checks the order of fills,
  the pending fetches and the wake of a yield whose fetches wait behind a
  held head, but it has no cycles. The resume bound for that yield is not
  model-checked and rests on the partition bench (``test=park_blocked``,
  not built yet).
* In the message model, the removal of at most one queue entry a cycle. A
  parked entry that fetches nothing leaves the queue at once there, while the
  design can keep it for a cycle or more when the head leaves in the same
  cycle. Such an entry holds no fetch, so it changes only the queue's room.
* Fairness. Liveness is checked as reachability, so a schedule that starves a
  thread forever is not found.

Stimulus files
--------------

Each counterexample and each main scenario is a stimulus file in
``tests/cases``, listed in ``tests/cases/cases.list``, which the partition
bench replays against its reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Scenario
   * - ``refetch_in_flight.stim``
     - A slot fetched again while its first fill is in flight lands only
       after both, with the second line
   * - ``wait_again_unfetched.stim``
     - Wake on any of two slots, then wait for the other without fetching
   * - ``fourth_fill.stim``
     - Three fills in one slot, the fourth held at the head with another
       thread's yield behind it
   * - ``fetch_not_issued.stim``
     - A fetched slot is not landed while its request waits (mutant
       ``protocol_count_at_issue``)
   * - ``reset_in_flight.stim``
     - Reset with reads accepted by the memory and a thread parked, then a
       fetch of the same slot at once (mutant ``protocol_reads_over_reset``)
   * - ``reset_wait_unfetched.stim``
     - A fill cut by the reset, then a wait without fetch that lands at once
   * - ``stale_error.stim``
     - An older fill's error reported with the newest fill's good line (run
       ``protocol_strict_error``)
   * - ``stray_beat.stim``
     - Beats for slots with nothing in flight are dropped and counted
   * - ``stray_after_held_beat.stim``
     - A stray ``fill_last`` right after a last beat held in the buffer by a
       load (mutant ``pipeline_drop_on_count``)
   * - ``stray_at_accept.stim``
     - A stray ``fill_last`` 0 to 4 cycles after a fetch is presented,
       dropped before the taking and ending the new fill after it
   * - ``land_at_accept.stim``
     - A wait without fetch taken near the cycle of the last beat's write, at
       eight offsets (mutant ``pipeline_wake_on_event``)
   * - ``store_before_fetch.stim``
     - A store, and a load behind another thread's fill, before a yield that
       fetches their slot (mutant ``pipeline_no_store_hold``)
   * - ``stream_with_loads.stim``
     - Beats into pair 0 with loads to pair 0 between them, so beats are
       buffered (mutant ``pipeline_access_ignores_buffer``, run
       ``pipeline_bound4``)
   * - ``timeout_at_landing.stim``
     - A final tick near the cycle of the last beat's write
   * - ``interleaved_slots.stim``
     - Beats of two slots interleaved, in order within each

The stimulus format has no command for ``bist_start`` or ``cfg_enable``, so
the BIST case of mutant ``protocol_accept_in_bist`` has no stimulus file. The
offsets in ``land_at_accept.stim``, ``stray_at_accept.stim``,
``stray_after_held_beat.stim`` and ``timeout_at_landing.stim`` are chosen to
cover the bench's latency from a command to the port, which the files cannot
fix.
