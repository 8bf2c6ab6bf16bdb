Davao-PYU ports and registers
=============================

A partition, ``pyu_part``, faces one core on its core links and the top on
its spine ports. The top, ``pyu_top``, faces the eight cores, the memory over
AXI4, software over APB3, the neighbour's bus and the tester. These notes give
what is seen at those ports and in the register block, cycle by cycle where
it is fixed. The structure behind it, the clocking and the floorplan are in
*Davao-PYU specification*.

Conventions
-----------

* Every port of ``pyu_part`` is on ``clk``. At the top, the APB3 ports are on
  ``pclk`` and all other functional ports on ``clk``.
* Cycle n is the clock period that begins with edge n. An input *presented*
  in cycle n is sampled at edge n+1. A registered output that changes at edge
  n shows the new value in cycle n.
* A *transfer* on a valid and ready pair happens in a cycle in which both are
  high. Once valid is high it stays high, with every field stable, until the
  transfer. Only a reset drops it.
* Every output of ``pyu_part`` comes from a register. The readies and
  valids (``core_yield_ready``, ``core_ls_ready``, ``core_resume_valid``,
  ``core_ls_rvalid``, ``req_valid``) pass one gate with ``rst_n`` after it.
  Every input goes to a register, except ``core_resume_ready`` and
  ``req_ready``, which act in their own cycle on the register that they hold,
  and ``rst_n``, which also reaches those gates. An input that goes to a
  register is *seen* by the partition in the cycle after it is presented.
* Payload outputs (``core_resume_thread``, ``core_resume_cause``,
  ``core_resume_landed``, ``core_resume_error``, ``core_ls_rdata``,
  ``req_thread``, ``req_slot``, ``req_line``) reset to 0 and are 0 while
  their valid is low, except in the cycles in which the valid is held low by
  a reset that has not yet reached its registers (see `Resets`_).
* Where a latency is called exact, the testbench may check it to the cycle.
  Elsewhere this document gives the order and a bound, and the testbench
  checks those.
* Masks are over slots 0 to 3, with bit s for slot s.

Partition ports
---------------

``CHAINS`` is the partition's scan chain count (default 6). Thread numbers are
5 bits wide at every ``THREADS``, and a core must not use thread numbers at or
above ``THREADS``.

.. list-table:: Clock, reset, configuration and status
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock, 833 ps, or the phase's shift clock in shift mode
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, from the top's reset pipeline. Also
       holds the readies and valids low in its own cycle.
   * - ``cfg_tick``
     - in
     - 1
     -
     - One-cycle pulse, the unit of every timeout
   * - ``cfg_enable``
     - in
     - 1
     -
     - While low, no yield and no load or store is accepted
   * - ``bist_start``
     - in
     - 1
     -
     - One-cycle pulse that starts the memory BIST
   * - ``bist_done``
     - out
     - 1
     - 0
     - High from the end of the march until the cycle after the next
       ``bist_start``, or reset
   * - ``bist_fail``
     - out
     - 4
     - 0
     - Bit b set when bank b failed. Cleared with ``bist_done``, valid
       while ``bist_done`` is high
   * - ``stat_drop``
     - out
     - 1
     - 0
     - One-cycle pulse for each dropped beat

.. list-table:: Yield link (core to partition)
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``core_yield_valid``
     - in
     - 1
     -
     - A yield is presented
   * - ``core_yield_ready``
     - out
     - 1
     - 0
     - The partition takes a yield in this cycle
   * - ``core_yield_thread``
     - in
     - 5
     -
     - Thread that yields
   * - ``core_yield_mask``
     - in
     - 4
     -
     - Wait mask
   * - ``core_yield_fetch``
     - in
     - 4
     -
     - Fetch mask. A fetched slot need not be waited for, and a waited slot
       need not be fetched.
   * - ``core_yield_lines``
     - in
     - 136
     -
     - Line address (address bits 39 to 6) of slot s at bits 34s+33 to 34s.
       Read only for fetched slots.
   * - ``core_yield_all``
     - in
     - 1
     -
     - 1: wake when all waited slots have landed. 0: wake when any has.
   * - ``core_yield_prio``
     - in
     - 2
     -
     - Priority class, 3 highest
   * - ``core_yield_timeout``
     - in
     - 16
     -
     - Timeout in ticks, 0 for none

.. list-table:: Resume link (partition to core)
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``core_resume_valid``
     - out
     - 1
     - 0
     - A thread is offered
   * - ``core_resume_ready``
     - in
     - 1
     -
     - The core takes the offered thread in this cycle. Ignored while
       ``core_resume_valid`` is low.
   * - ``core_resume_thread``
     - out
     - 5
     - 0
     - Offered thread
   * - ``core_resume_cause``
     - out
     - 2
     - 0
     - 0 all landed, 1 any landed, 2 timeout, 3 no wait
   * - ``core_resume_landed``
     - out
     - 4
     - 0
     - Waited slots that had landed in the wake cycle. 0 for cause 3.
   * - ``core_resume_error``
     - out
     - 4
     - 0
     - Error bits of the waited slots in the wake cycle. 0 for cause 3.

.. list-table:: Load and store port
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``core_ls_valid``
     - in
     - 1
     -
     - An access is presented
   * - ``core_ls_ready``
     - out
     - 1
     - 0
     - The partition takes an access in this cycle
   * - ``core_ls_write``
     - in
     - 1
     -
     - 1 store (whole 64-bit word), 0 load
   * - ``core_ls_addr``
     - in
     - 10
     -
     - {thread[4:0], slot[1:0], beat[1:0], half}
   * - ``core_ls_wdata``
     - in
     - 64
     -
     - Store data
   * - ``core_ls_rvalid``
     - out
     - 1
     - 0
     - Load data returned, in order
   * - ``core_ls_rdata``
     - out
     - 64
     - 0
     - Load data

.. list-table:: Fill input and request output (spine side)
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     -
     - A beat for this partition. Never stalled.
   * - ``fill_thread``
     - in
     - 5
     -
     - Thread of the beat
   * - ``fill_slot``
     - in
     - 2
     -
     - Slot of the beat
   * - ``fill_last``
     - in
     - 1
     -
     - Last beat of a fill
   * - ``fill_resp``
     - in
     - 2
     -
     - AXI4 response of the beat. Any value other than 0 is an error.
   * - ``fill_data``
     - in
     - 128
     -
     - Beat data
   * - ``req_valid``
     - out
     - 1
     - 0
     - A line request is presented
   * - ``req_ready``
     - in
     - 1
     -
     - The top takes the request in this cycle
   * - ``req_thread``
     - out
     - 5
     - 0
     - Thread of the request
   * - ``req_slot``
     - out
     - 2
     - 0
     - Slot of the request
   * - ``req_line``
     - out
     - 34
     - 0
     - Line address, address bits 39 to 6

.. list-table:: Test
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, the generator's registered copy at the top
   * - ``scan_in``
     - in
     - CHAINS
     -
     - Chain inputs. Not read by the RTL.
   * - ``scan_out``
     - out
     - CHAINS
     - 0
     - Chain outputs. 0 in the RTL, connected by scan insertion.

Partition behaviour
-------------------

Slots and banks
~~~~~~~~~~~~~~~

Thread t owns slots 0 to 3, one 64-byte line each. Bank pair 0 (banks 0 and
1) holds slots 0 and 1, and pair 1 (banks 2 and 3) holds slots 2 and 3. In
pair ``slot[1]``, the SRAM row of beat b of slot s of thread t is
{t, s[0], b}.

* A fill beat b of slot s writes that row of both banks of pair s[1], with
  ``fill_data[63:0]`` into bank 2 s[1] and ``fill_data[127:64]`` into bank
  2 s[1] + 1. The partition counts b from 0 for each fill of the slot. A
  fill ends with the beat on which ``fill_last`` is high, whatever the count,
  and b wraps after 3. The memory side returns exactly four beats.
* The 64-bit word at ``core_ls_addr`` = {t, s, b, h} is bits 64h+63 to 64h
  of beat b of slot s, in bank 2 s[1] + h.

Yields
~~~~~~

A yield is transferred into a four-entry yield queue and is *taken* from
there, at most one a cycle. Taking a yield parks the thread. A taken yield
that fetches keeps its entry until the head of the queue takes its fetches.

``core_yield_ready`` is high in cycle n exactly when all of these hold:

* the yield queue holds fewer than four yields in cycle n,
* ``cfg_enable`` was presented high in cycle n-1,
* ``bist_start`` was presented low in cycle n-1 and the partition was not
  running a BIST in cycle n-1 (see `Memory BIST`_), and
* ``rst_n`` was presented high in cycle n-1.

In every cycle, the oldest yield in the queue that has not been taken is
taken. Taking needs no request room and no fill, so a yield transferred in
cycle n is taken in cycle n+1, during a BIST too. In the cycle in which a
yield is taken:

* the thread's wait mask, wake mode, class and timeout are loaded,
* every fetched slot counts as not landed from then on, and
* the wake condition is evaluated as in `Wake`_, with the fetched slots
  counted as not landed and the others judged after this cycle's writes. A
  yield with mask 0 wakes in this cycle with cause 3, and a yield whose wait
  already holds wakes in this cycle with cause 0 or 1.

A taken yield with fetch mask 0 leaves the queue in that cycle, unless the
head's entry leaves in it or, during a BIST, it is the head itself. One that
fetches stays there until the head of the queue takes its fetches. The head
takes the fetches of a taken yield, and of the yield being taken in that
cycle, unless either of these applies, judged on the state at the start of
the cycle:

* the request queue has no room for all its fetches (eight requests at most,
  not counting the one presented on ``req_*``), or
* a fetched slot has three fills in flight. This is the fourth-fill wait. It
  lasts until that slot's oldest fill has its last beat written, at most one
  memory round trip.

Fetches are taken only at the head, in the order of the transfers, so
requests keep that order. In the cycle in which the head takes its fetches:

* every fetched slot's count of fills in flight goes up by one, and its
  error bit is cleared,
* one request per fetched slot, in ascending slot order, enters the request
  queue behind the requests of earlier yields, and
* the entry leaves the queue.

At most one entry leaves the queue in a cycle. When the head keeps its
entry, the oldest taken yield with fetch mask 0 behind it leaves instead. The
yields behind the one that leaves move up, and ``core_yield_ready`` keeps the
rule above. A thread whose yield woke at its taking can be offered, resume
and yield again while that yield's fetches are still queued. A slot fetched
by any queued yield counts as not landed for every wait.

A core must never yield a thread that is parked, ready or offered. The
partition does not check this.

Requests
~~~~~~~~

Requests leave in the order in which they entered the request queue. The head
moves onto ``req_*`` at the end of a cycle in which ``req_*`` is empty or
transferring and no access in the load and store queue has the head's thread
and slot. An access counts there until the end of the cycle in which it takes
its pair. So ``req_valid`` for a yield taken in cycle t rises in cycle t+2 at
the earliest, and back-to-back requests leave one a cycle while ``req_ready``
stays high. ``req_line`` is the fetched slot's line address, and the top forms
ARADDR = {``req_line``, 6'b0}.

A yield's requests are issued even after ``cfg_enable`` falls or BIST starts.

Fill beats
~~~~~~~~~~

A beat presented in cycle n is seen in cycle n+1. A beat seen for a slot whose
fills, taken before that cycle, have all had their last beat seen is dropped,
which pulses ``stat_drop`` in cycle n+2, exactly. Any other beat is written to
its pair:

* in cycle n+1 if the pair's one-beat buffer is empty at the start of that
  cycle and no load or store takes the pair in that cycle,
* otherwise into the buffer, from which it is written in cycle n+2.

A buffered beat is written in the next cycle, ahead of any access, and a beat
seen in that cycle takes its place in the buffer. A beat is therefore written
at most one cycle late and never lost.

In the cycle in which a beat is written, its slot's error bit is set if
``fill_resp`` is not 0, and on a last beat the slot's count of fills in flight
goes down by one. A slot with count zero that no yield in the yield queue
fetches has *landed*. A slot whose last fill is written in the cycle in
which the head takes a fetch of it keeps the new fill in flight.
If an error beat is written in the cycle in which a yield clears the slot's
error bit, the bit is set. The bit therefore covers every fill since the slot
was last fetched, older fills included, and firmware reads it as "some fill
since the last fetch failed". The bit is cleared when the head takes the fetch, so
a thread that wakes while its fetch of a slot is still in the yield queue
sees that slot's bit from the fills before it.

Wake
~~~~

A parked thread wakes in the first cycle in which one of these holds, checked
in this order:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Cause
     - Code
     - Condition in the wake cycle
   * - no wait
     - 3
     - Wait mask 0, in the cycle of taking
   * - all landed
     - 0
     - Mode all, and every waited slot has landed
   * - any landed
     - 1
     - Mode any, and some waited slot has landed
   * - timeout
     - 2
     - The timeout counter reached zero in this cycle

Landed is judged after the writes of the wake cycle. The timeout counter is
loaded with ``core_yield_timeout`` when the yield is taken and goes down by
one in each cycle, from the next one on, in which a ``cfg_tick`` is seen. The
thread times out in the cycle in which the counter goes from 1 to 0. With a
timeout of 0 the counter never runs.

If the last beat is written in the cycle in which the counter reaches zero,
the thread wakes as landed (cause 0 or 1). Note that a last beat that was
held for one cycle by a load or store is written one cycle later, so a tick
presented together with it then times the thread out first.

``core_resume_landed`` is the waited slots that have landed in the wake
cycle and ``core_resume_error`` the error bits of the waited slots in that
cycle. A thread that timed out keeps its fills in flight, and a later yield
can wait for them again.

Ready queue and resume
~~~~~~~~~~~~~~~~~~~~~~

A thread that wakes in cycle w enters the ready queue in cycle w+1. It can be
picked from cycle w+2 and offered from cycle w+3.

* The pick in a cycle is the thread of the highest class that has a ready
  thread, and within that class the one that entered the ready queue in the
  earliest cycle, the lower thread number first among threads that entered in
  the same cycle. The offered thread is excluded.
* While ``core_resume_valid`` is low, the resume register loads the pick at
  the end of the cycle, so it is offered in the next cycle.
* While ``core_resume_valid`` is high and ``core_resume_ready`` is low, the
  offer is held, whatever enters the ready queue.
* In a cycle in which both are high, the offered thread leaves the ready
  queue and the resume register loads that cycle's pick. The next thread is
  therefore offered in the next cycle, and ``core_resume_valid`` falls if
  there is none.

From a wake in cycle w, ``core_resume_valid`` rises in cycle w+3, exactly,
when no other thread is ready and nothing is offered. A burst of ready threads
resumes one a cycle while the core holds ``core_resume_ready`` high.

The critical path from the last beat to the resume, with its cycles, is in
*Davao-PYU specification*, section *Critical path from last beat to resume*.
In the terms above, a last beat presented in cycle 0 is written in cycle 1, or
2 when its pair was held, and the thread is offered in cycle 4, or 5. A yield
transferred in cycle 0 into an empty queue, whose wait already holds, is taken
in cycle 1 and offered in cycle 4. A final tick presented in cycle 0 is seen
in cycle 1 and the thread is offered in cycle 4. All three are exact with no
other thread ready.

Loads and stores
~~~~~~~~~~~~~~~~

``core_ls_ready`` is high in cycle n exactly when the load and store queue
holds fewer than two accesses in cycle n and the other three conditions of
``core_yield_ready`` hold.

An access transferred in cycle n enters the queue in cycle n+1. Only the head
of the queue can take its pair, so accesses complete in order. The head takes
its pair in the first cycle in which it is the head and the pair's beat
buffer is empty at the start of the cycle, even if a beat for that pair is
seen in that cycle (the beat then goes into the buffer). A store writes its
bank in that cycle. A load reads its bank in that cycle t, and
``core_ls_rvalid`` is high with its data in cycle t+2, exactly. So a load
returns three cycles after its transfer when its pair is free, and later while
its pair receives beats in consecutive cycles.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

* ``cfg_enable`` gates only the acceptance of yields and of loads and stores.
  While it is low, the queues drain, and fills, requests, wakes and resumes go
  on. A change presented in cycle n shows in both readies in cycle n+1.
* ``cfg_tick`` is seen in the cycle after it is presented, as above.
* ``stat_drop`` pulses once per dropped beat.

Memory BIST
~~~~~~~~~~~

A ``bist_start`` presented in cycle n while no BIST runs starts one. The
partition runs the BIST from cycle n+1 until the cycle before ``bist_done``
rises. ``bist_done`` and ``bist_fail`` are cleared in cycle n+1, and both
readies are low from cycle n+1 until the cycle in which ``bist_done`` rises.
From the cycle after, the readies follow their other conditions again.

The partition first drains. Yields in the yield queue are taken as usual,
but from cycle n+1 the head takes no fetches, so a taken yield's fetches that
are still in the queue wait, and their slots stay unlanded. The head takes
fetches again from the cycle in which ``bist_done`` rises. Requests already
queued are issued, their beats are written and threads wake and are offered
as usual. Loads and stores in the queue take their pairs and loads return.
The drain ends in the first cycle, from n+1 on, in which every slot's count
is zero, the request queue and ``req_*`` are empty, the load and store queue
is empty, no load read is in flight and no beat is buffered, judged on the
state at the start of the cycle. A load counts as in flight in the cycle
after its bank read. The march follows, and ``bist_done`` rises 10 ROWS + 2
cycles after the cycle in which the drain ends. The march's sequence is in
*Davao-PYU specification*, section *Memory BIST*. Every beat seen during
the march is dropped, because no slot has a fill in flight, and threads that
time out are still offered.

``bist_done`` rises after the last read, with ``bist_fail`` bit b set if any
read of bank b did not match. With nothing to drain, it rises in cycle
n + 10 ROWS + 3 (n + 2,563 at 256 rows). A ``bist_start`` presented while the
BIST runs is ignored. The banks' contents after a march are not specified.

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

A partition is in reset in every cycle that follows a cycle in which ``rst_n``
was presented low. It then shows every output at its reset value, and every
parked thread, count, error bit, queue, buffer, offer and BIST state is
cleared. The banks keep their contents, which can be half of a line cut by
the reset, and a yield after the reset that waits for that slot without
fetching it wakes at once. Parked, queued and ready threads are lost, so the
core restarts them. Let ``rst_n`` be presented low from cycle p to cycle q.
Each ready and valid is its register gated by ``rst_n``, so it is low from
cycle p itself, and it is 0 rather than unknown while ``rst_n`` is low at
power-up. The registers hold their reset values from cycle p+1 to cycle q+1,
so the readies and valids stay low until cycle q+1, the first cycle with
``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Port
     - Low
     - First high
   * - ``core_yield_ready``, ``core_ls_ready``
     - p to q+1
     - q+2 at the earliest, once ``cfg_enable`` is high
   * - ``core_resume_valid``, ``core_ls_rvalid``
     - p to q+1
     - when a thread or a load returns after the reset
   * - ``req_valid``
     - p to q+1
     - when a yield taken after the reset fetches

No transfer is accepted from cycle p on. A transfer in cycle p-1 or before
completes at the port but is lost with the reset state. In cycle p the
payload outputs can still hold the values of the cycle before.

Partition timing summary
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Event in cycle 0
     - Answer
     - Cycle
   * - Last beat presented, pair free, no other thread ready
     - ``core_resume_valid``
     - 4, exact
   * - Last beat presented, pair held by an access
     - ``core_resume_valid``
     - 5, exact
   * - Yield transferred into an empty queue, wait already holds
     - ``core_resume_valid``
     - 4, exact
   * - Final ``cfg_tick`` presented
     - ``core_resume_valid``
     - 4, exact
   * - Resume transfer
     - next offer or valid low
     - 1, exact
   * - Load transferred, queue empty, pair free
     - ``core_ls_rvalid``
     - 3, exact
   * - Beat for a slot with nothing in flight
     - ``stat_drop``
     - 2, exact
   * - ``cfg_enable`` changed
     - both readies
     - 1, exact
   * - ``bist_start`` presented
     - both readies low, ``bist_done`` low
     - 1, exact
   * - ``rst_n`` presented low
     - readies and valids low
     - 0, exact
   * - ``rst_n`` presented low
     - every output at reset value
     - 1, exact
   * - Yield taken in cycle 0
     - first ``req_valid``
     - 2 at the earliest
   * - Request transfer
     - next ``req_valid``
     - 1 at the earliest

The partition's bound is six cycles from the last beat to the resume with no
other thread ready (the specification's limit). The partition bench reports
it as ``FIGURE wake_to_resume_max`` and the resume rate as
``FIGURE resume_per_kcycle``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A fill beat and a load or store at one bank pair in one cycle
     - If the pair's buffer is empty, the access takes the pair and the beat
       goes into the buffer, to be written in the next cycle. If the buffer
       holds a beat, that beat is written and the access waits.
   * - Beats into one pair in consecutive cycles while an access waits
     - The access waits in the queue until the first cycle with the buffer
       empty, and a request held by it waits too. Nothing in the partition
       bounds this wait. With both queue entries full, ``core_ls_ready`` is
       low.
   * - A beat and an access at different pairs
     - Independent, both in the same cycle
   * - A store (or load) to a slot, then a yield that fetches it
     - An access transferred no later than the yield reaches the bank before
       any beat of that fetch, because the request waits while the access is
       in the queue. A load returns the data from before the fill, and a
       store is overwritten by the fill.
   * - A load or store to a slot while its fill is in flight
     - The order against the fill's beats is free. Firmware must not store to
       a slot with a fill in flight. A load transferred after the thread's
       resume returns the fill's data.
   * - Two accesses to one word
     - In the order of their transfers
   * - A yield that fetches a slot that has one or two fills in flight
     - The count goes up, the request is issued behind the others, and the
       slot lands when every fill in flight has had its last beat written.
       Its data is then the newest fill's. The error bit is cleared when the
       head takes the fetch and set by any error beat written after, older
       fills included.
   * - A yield that would need a fourth fill in one slot
     - It is taken and parked in the cycle after its transfer. Its fetches
       wait at the head of the yield queue until that slot's oldest fill has
       its last beat written, and are taken in the following cycle. Fetches
       of yields behind it wait too, and ``core_yield_ready`` falls when four
       yields are queued.
   * - A held head and yields behind it
     - Every yield is taken and parked in the cycle after its transfer, and a
       slot that it waits on without fetching wakes it when it lands, as for
       any parked thread. Only its fetches wait behind the head, and its
       fetched slots stay not landed until their fills land.
   * - A yield that waits for slots in flight without fetching them
     - No request. It wakes when they land, or at once if they have landed.
   * - A timeout and a last beat in one cycle
     - The thread wakes as landed (cause 0 or 1), judged in the cycle of the
       write
   * - A wake and a yield's taking in one cycle for different threads
     - Both enter the ready queue in the next cycle, as threads that became
       ready together
   * - Several threads that become ready in one cycle
     - Higher class first. Within a class, lower thread number first. Threads
       that became ready in an earlier cycle go before them in their class.
   * - A higher-class thread becomes ready while a resume is offered
     - The offer is held until the core takes it. The higher-class thread is
       offered next.
   * - A resume transfer and a wake in one cycle
     - The next offer is the pick of that cycle, which holds only threads
       that entered the ready queue before it. The woken thread can be
       offered from three cycles after its wake, as usual.
   * - Requests of one partition
     - Issued and sent on in the order of taking, ascending slot within a
       yield
   * - Requests of several partitions
     - Merged by round robin at every node of the request tree (see
       `Request tree`_)
   * - R beats of different IDs interleaved
     - Allowed. The partition counts beats per slot.
   * - A beat for a slot with no fill in flight
     - Dropped, ``stat_drop`` pulses and DROPS counts it
   * - A beat for a slot that has a fill in flight but is not that fill's
       (outside the AXI4 protocol)
     - It cannot be told from the fill's own beat and is written as its next
       beat. A stray ``fill_last`` ends the fill early.
   * - ``bist_start`` with fills in flight
     - Requests already queued are issued, beats are written and threads
       wake and are offered. Fetches still in the yield queue wait for the
       end of the march. The march starts when everything else has
       drained.
   * - ``bist_start`` during a running BIST
     - Ignored
   * - ``cfg_enable`` falls with yields or accesses queued
     - The queued ones complete
   * - A write of CTRL or TICK while settings are in flight, or during a resend
       after a reset
     - The newest values are sent next. The clk copies end equal to what APB
       reads back, and STATUS[9] stays 1 until they do.
   * - A CMD write while the clk domain is in reset
     - PSLVERR, no effect (see `Commands`_)
   * - A transfer in the cycle before the reset falls at the level's pin
     - Completes, and is lost with the reset state. No transfer is accepted
       from the cycle in which the pin falls until the logic behind the port
       has left reset (see `Resets`_).

Top ports
---------

``N`` = 8 x ``CHAINS`` + ``TOP_CHAINS`` (52 at the defaults).

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.2 GHz clock
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the clk domain, active low. Its fall must be presented on a
       ``clk`` cycle, and its rise is synchronized in the top. Also the AXI4
       port's ARESETn. Holds the clk side's readies and valids low in its
       own cycle.
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - Reset of the pclk domain, active low, synchronized in the top. Holds
       ``apb_pready`` low in its own cycle.

.. list-table:: AXI4 read master
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - 0
     - Registered, gated by ``rst_n``
   * - ``m_axi_arready``
     - in
     - 1
     -
     -
   * - ``m_axi_araddr``
     - out
     - 40
     - 0
     - {line, 6'b0}, registered
   * - ``m_axi_arid``
     - out
     - 10
     - 0
     - {partition[2:0], thread[4:0], slot[1:0]}, registered
   * - ``m_axi_arlen``
     - out
     - 8
     - 3
     - Constant 3 (four beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - 4
     - Constant 4 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - 1
     - Constant 1 (INCR)
   * - ``m_axi_arlock``
     - out
     - 1
     - 0
     - Constant 0
   * - ``m_axi_arcache``
     - out
     - 4
     - 3
     - Constant 4'b0011
   * - ``m_axi_arprot``
     - out
     - 3
     - 0
     - Constant 0
   * - ``m_axi_arqos``
     - out
     - 4
     - 0
     - Constant 0
   * - ``m_axi_rvalid``
     - in
     - 1
     -
     -
   * - ``m_axi_rready``
     - out
     - 1
     - 0
     - Registered, gated by ``rst_n``. 1 whenever the clk domain is out of
       reset.
   * - ``m_axi_rdata``
     - in
     - 128
     -
     - Beat data
   * - ``m_axi_rid``
     - in
     - 10
     -
     - Names the partition, thread and slot
   * - ``m_axi_rresp``
     - in
     - 2
     -
     - Passed to ``fill_resp``
   * - ``m_axi_rlast``
     - in
     - 1
     -
     - Passed to ``fill_last``

.. list-table:: APB3 slave
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     -
     -
   * - ``apb_penable``
     - in
     - 1
     -
     -
   * - ``apb_pwrite``
     - in
     - 1
     -
     -
   * - ``apb_paddr``
     - in
     - 12
     -
     - Byte address, decoded in full
   * - ``apb_pwdata``
     - in
     - 32
     -
     -
   * - ``apb_prdata``
     - out
     - 32
     - 0
     - Read data, valid in the cycle that completes a read
   * - ``apb_pready``
     - out
     - 1
     - 0
     - Registered, gated by ``presetn``. High only in the cycle that
       completes a transfer. Low in reset.
   * - ``apb_pslverr``
     - out
     - 1
     - 0
     - Error in the cycle that completes a transfer, else 0

.. list-table:: Cores, bus and test
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``core<c>_*``, c = 0 to 7
     - as partition
     - as partition
     - as partition
     - Partition c's ``core_*`` port of the same name, through buffers, in
       the same cycle (for example ``core3_resume_ready``,
       ``core7_ls_rdata[63:0]``). The readies and valids are also gated by
       ``rst_n``.
   * - ``bus_in``
     - in
     - 576
     -
     - Neighbour's bus
   * - ``bus_out``
     - out
     - 576
     - none
     - ``bus_in`` two clk cycles later, exactly. Not reset, unknown until
       ``bus_in`` has been known for two cycles.
   * - ``test_mode``
     - in
     - 1
     -
     - Static. 0 functional, 1 scan test.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, sampled by the shift clock generator. Held low while
       ``test_mode`` is low.
   * - ``scan_in``
     - in
     - N
     -
     - Chain inputs (order below)
   * - ``scan_out``
     - out
     - N
     - 0
     - Chain outputs. 0 in the RTL.
   * - ``scan_phase``
     - out
     - 1
     - 0
     - Phase marker on ``shift_clk0``

Top behaviour
-------------

Request tree
~~~~~~~~~~~~

The partitions' requests are merged by a tree of two-input arbiters, each
with a two-entry buffer. The first level merges the two partitions of each
column, {0, 4}, {1, 5}, {2, 6} and {3, 7}. The second level merges columns
0 and 1, and columns 2 and 3, and the root merges the west half with the east
half. Input 0 of every node is the side with the lower partition numbers. A
two-entry register at the west edge drives ``m_axi_arvalid``,
``m_axi_araddr`` and ``m_axi_arid``.

* Each node is round robin. When requests wait at both inputs, the node takes
  them alternately, beginning with the input that it did not take last. When
  it takes both in one cycle, that input's request goes first. After reset
  input 0 goes first.
* ``req_ready`` to a partition and the ready between nodes come from
  registers.
* Requests of one partition reach AR in the order in which the partition
  issued them.
* An input that holds a request wins at least every second time its node
  takes one, so a partition that requests all the time gets at least one of
  every eight ARs.
* From a request transfer at a partition in cycle n, ``m_axi_arvalid`` rises
  in cycle n+4 at the earliest. The exact latency is not fixed.

Every AR is ARLEN 3, ARSIZE 4, INCR, 64-byte aligned, with the constants of
the table above. The memory side must return beats of one ID in order and
may interleave beats of different IDs. A partition has at most three reads
in flight per slot.

R routing and spine latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An R beat transferred in cycle n (``m_axi_rvalid`` and ``m_axi_rready``) is
presented at partition RID[9:7]'s ``fill_*`` inputs in cycle n+2, exactly,
with ``fill_thread`` = RID[6:2], ``fill_slot`` = RID[1:0], ``fill_last`` =
RLAST, ``fill_resp`` = RRESP and ``fill_data`` = RDATA. The other fields go
to all partitions, and only the named one gets ``fill_valid``.

So the resume for a last beat transferred at the R port in cycle n is offered
at ``core<c>_resume_valid`` in cycle n+6, or n+7 when a load held the pair,
with no other thread ready. The top bench shows this and reports the port's
throughput as ``FIGURE fill_beats_per_kcycle`` (at least 1,000).

Bus pipeline
~~~~~~~~~~~~

``bus_out`` in cycle n+2 equals ``bus_in`` of cycle n while ``test_mode`` is
low, in reset too. The top bench reports ``FIGURE bus_latency_cycles``
(exactly 2).

Register block
~~~~~~~~~~~~~~

Registers are 32 bits at byte offsets. Bits not listed read 0 and are not
written.

.. list-table::
   :header-rows: 1
   :widths: 10 13 8 12 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable. Its clk copy drives every partition's ``cfg_enable``.
   * - 0x004
     - TICK
     - RW
     - 0
     - [15:0] tick period in clk cycles, 0 for no ticks
   * - 0x008
     - CMD
     - W
     - 0
     - Writing [0] = 1 starts BIST in all partitions. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [7:0] ``bist_done`` of partition p at bit p. [8] clk domain ready:
       out of reset, holding the settings sent after it, and taking
       commands. [9] settings in flight.
   * - 0x010
     - BIST_FAIL
     - RO
     - 0
     - Partition p's ``bist_fail[3:0]`` at [4p+3:4p]
   * - 0x014
     - DROPS
     - RO
     - 0
     - [15:0] beats dropped by all partitions, saturating at 65,535, cleared by
       ``rst_n``

Other offsets, unaligned ones included, read 0, ignore writes and complete
with PSLVERR 1. A write to a read-only register has no effect and completes
with PSLVERR 0.

Access timing
^^^^^^^^^^^^^

Every transfer completes in its first access cycle (``apb_pready`` high, no
wait state), except a CMD write with [0] = 1 that is sent to the clk side.
PSLVERR is 0 unless this section says otherwise. A CMD write with [0] = 0
completes at once and has no effect.

Settings
^^^^^^^^

CTRL and TICK are stored on the pclk side and read back from there. Both are
sent together, as one set, to their clk copies by a request and acknowledge
handshake through two-flop synchronizers, and the copies change in one clk
cycle. A set is sent when a write of CTRL or TICK has come since the last
set started, or while the ready flag (see `Status`_) is seen cleared, and no
set is in flight. A write during a transfer is sent by the next one, even if
its value is unchanged.
STATUS[9] is 1 from the cycle after such a write until the clk side has
acknowledged a set that carries it, and whenever STATUS[8] reads 0. While the
clk domain is out of reset, the copies take a written value within 10 pclk
cycles after the write completes, and STATUS[9] falls within 16 pclk cycles
after the last such write completes.

* ``cfg_enable`` of every partition is the enable copy, one spine register
  later, in the same cycle for all partitions.
* ``cfg_tick`` pulses in every partition in the same cycle, once every TICK
  clk cycles. A new nonzero TICK takes effect after the next pulse. After a
  change from 0, the first pulse reaches the partitions two cycles after the
  copy changes. With TICK 0 there are no pulses.

Commands
^^^^^^^^

A CMD write with [0] = 1 made while STATUS[8] reads 0 completes in its first
access cycle with PSLVERR 1 and has no effect. Otherwise the command is sent
to the clk side, which presents ``bist_start`` to every partition in one cycle
and acknowledges. The write completes with the acknowledge, within 8 pclk
cycles after its setup phase, with PSLVERR 0. If the clk domain enters reset
before it acts on the command, the write completes with PSLVERR 1 and the
command has no effect. A command still pending when the clk domain leaves
reset is refused in the same way and is never carried out.

Status
^^^^^^

STATUS[7:0], BIST_FAIL and DROPS are pclk copies of clk-side values,
refreshed continuously by the same kind of handshake. A change on the clk
side shows in reads within 12 pclk cycles.

STATUS[8] reads 1 when the register block sees the clk side's ready flag set
and no longer refuses commands after a clk reset. The ready flag is cleared
by the clk reset, set when the clk side takes the first set of settings
after it, and seen through a two-flop synchronizer. The refusal lasts until
the command crossing has answered the reset, which can take a few pclk
cycles longer than the flag. While STATUS[8] reads 0, the other status
copies read 0 and STATUS[9] reads 1.

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop synchronizer. The synchronized
``rst_n`` then passes two more registers to the top's clk logic and, along
the spine, to every partition's ``rst_n``, so both take the reset at the
same edge. Let ``rst_n`` be presented low at the top from clk cycle a to
cycle b, and ``presetn`` from pclk cycle a to cycle b. ``rst_n`` must be low
for at least four clk cycles, and ``presetn`` for at least four pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Logic
     - Cycles
   * - Partitions' ``rst_n`` ports low
     - a+4 to b+4
   * - Top clk logic and partitions at reset values
     - a+5 to b+5
   * - Register block at reset values
     - pclk cycles a+3 to b+3

Every ready and valid at a port is its register gated by the level's reset
pin and, at the top, by a synchronized copy of it as well. The pin holds it
low from the cycle in which the pin falls, and the copy and the registers'
reset values hold it low until the logic behind the port has left reset. No
transfer is accepted in those cycles, and none is presented. The top's
handshake inputs (``core<c>_yield_valid``, ``core<c>_ls_valid``,
``core<c>_resume_ready``, ``m_axi_arready``, ``m_axi_rvalid`` and
``apb_psel``) pass the same gates before any logic acts on them, so nothing
behind a port acts on a transfer that the port refuses.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Port
     - Low
     - First high
   * - ``m_axi_arvalid``
     - a to b+5
     - with the first request after the reset
   * - ``m_axi_rready``
     - a to b+4
     - b+5, exact
   * - ``core<c>_yield_ready``, ``core<c>_ls_ready``
     - a to b+5
     - b+6 at the earliest, once ``cfg_enable`` is back
   * - ``core<c>_resume_valid``, ``core<c>_ls_rvalid``
     - a to b+5
     - when a thread or a load returns after the reset
   * - ``apb_pready``
     - pclk cycles a to b+3
     - with the first transfer after the reset, b+4 at the earliest

``m_axi_arvalid`` is low in every cycle in which ARESETn is low, as AXI4
requires. A read that the AR register held when ``rst_n`` fell is dropped
with the reset, and the memory side must drop every read that it has not
completed, as the testbench's memory model does. Inside the top,
``req_ready`` toward partition c and its ``fill_valid`` are low while that
partition's ``rst_n`` is low and in the first cycle after, so no request
leaves a partition in reset and no beat enters one. A beat that the memory
side presents while ``m_axi_rready`` reads 0 is not taken.

A transfer in the cycle before the pin falls completes at the port and is
lost with the reset state. In the cycles in which a valid is held low by
the pin before the registers are reset, its payload outputs
(``m_axi_araddr``, ``m_axi_arid``, ``core<c>_resume_*``, ``core<c>_ls_rdata``)
can still hold their last values.

Power-up
~~~~~~~~

Both resets must be low from power-up, and they can end in either order.
While a reset pin is low, the readies and valids that it gates are 0, not
unknown, from power-up on. The other outputs that are reset, and the
registers behind them, are unknown until the synchronized reset reaches them, which is clk cycle 5
after power-up for the clk side and pclk cycle 3 for the register block
(with cycle 0 as the first with the pin low and its clock running).
While ``presetn`` is low at the port the clk side ignores the register
block, so when ``rst_n`` ends first, ``cfg_enable`` stays low and no command
reaches the partitions until the register block has left reset and sent its
reset settings.

rst_n alone
~~~~~~~~~~~

Everything on clk is cleared: parked threads, counts, queues, offers, BIST,
the request tree, the spine, the tick counter, the clk copies of the
settings (enable 0, TICK 0) and DROPS. The banks keep their contents, but no
slot has a fill in flight afterwards. The bus stages are not reset. The
register block keeps CTRL and TICK and reads them back as written. Once it
sees the reset, STATUS[8] reads 0 and the other status copies read 0, and
commands are refused as in `Commands`_. After the clk domain leaves reset,
whatever the length of the reset, the register block sends every setting
again, and STATUS[8] reads 1 within 8 pclk cycles after cycle b+5. Until the
settings are back, ``cfg_enable`` is low and no yield or access is accepted.

presetn alone
~~~~~~~~~~~~~

The register block is cleared. CTRL and TICK read 0, and the register block
sends these values to the clk side after the reset, so ``cfg_enable`` falls
and the ticks stop within 16 pclk cycles after ``presetn`` rises at the port.
The clk side stops taking settings and commands within three clk cycles after
``presetn`` falls at the port, and takes them again within three clk cycles
after it rises. The clk copies of the settings keep their values until the
reset values arrive, and a command that the clk side has not yet acknowledged
is lost with the register block's state. Nothing else on clk is reset:
parked threads stay parked (their timeouts stop counting without ticks),
fills, requests and resumes go on, and a running BIST finishes. For up to 12
pclk cycles after the reset, STATUS[7:0], STATUS[8], BIST_FAIL and DROPS may
each read 0, independently of the others (STATUS can read 0x300 while every
``bist_done`` is high), and STATUS[9] may read 1.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A yield or access presented in the first cycle after the partitions leave
reset is held by its valid and accepted once ``cfg_enable`` is back. An APB
transfer whose setup phase comes while the register block is still in reset
(up to two pclk cycles after ``presetn`` rises at the port) completes
normally, with ``apb_pready`` in pclk cycle b+4, the first after the register
block's reset values.

Test ports
----------

``test_mode`` is static. While it is low the phase gates are all open,
``scan_en`` is ignored and must be held low, and ``scan_phase`` is 0. While it
is high the shift and capture sequence of *Davao-PYU specification*, section
*Clocking and test*, applies. The tester changes ``scan_en`` at most 1.3 ns
after a ``shift_clk0`` pulse, and the generator samples it once a window. The
scan enable that reaches the flops falls at the wrap that ends the last shift
window and rises at the end of counter 2 of the window before a shift window,
two clk periods before the next pulse of any gate.

``scan_phase`` toggles at every ``shift_clk0`` pulse while ``test_mode`` is
high, twice in a capture window, and is 0 while ``test_mode`` is low or the
clk domain is in reset. In test mode the gates are still open at the edge
that begins cycle b+6 (see `Resets`_), the first after the clk domain leaves
reset, so every phase pulses there once, and ``scan_phase`` toggles there
and reads 1 until the next ``shift_clk0`` pulse. A chain of phase p shifts at
the ``shift_clk`` p pulse, p clk periods after ``shift_clk0``. Its
``scan_in`` must be stable around that pulse and its ``scan_out`` changes
after it, each within 1.3 ns (the specification's limit).

.. list-table:: Scan pin order
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Chains
     - Phase
   * - ``scan_in[CHAINS p + i]``, ``scan_out[CHAINS p + i]``
     - chain i of partition p
     - p / 2, rounded down
   * - ``scan_in[8 CHAINS + j]``, ``scan_out[8 CHAINS + j]``
     - top chain j
     - 0

The reset synchronizers, the phase counter, ``scan_phase`` and the register
block's flops are in no chain.
