B02: better tests for the partition's surviving mutants
=======================================================

``signoff run signoff/pyu_part.toml --only lock,design,bench,mutants`` ran on
the RTL of ``336f655`` (the yield bypass included) before and after the bench
changes of ``aef2ac6``. The draw was the same in both runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - ``pyu_part_reqq.sv:92``
     - slot compare of the store hold stuck at 1
     - survived
     - caught by ``test=store_fetch``
   * - ``pyu_part_tracker.sv:135``
     - thread constant of the fourth-fill hold, bit 2 inverted
     - survived
     - caught by ``test=reyield``
   * - ``pyu_part_tracker.sv:135``
     - thread compare of the fourth-fill hold stuck at 0
     - survived
     - caught by ``test=reyield``
   * - ``pyu_part_tracker.sv:84``
     - drop rule's thread constant, bit 0 inverted
     - survived
     - caught by ``test=errors``
   * - ``pyu_part_tracker.sv:83``
     - ``pending_last`` stuck at 0 for one thread and slot
     - survived
     - caught by ``test=errors``
   * - all
     -
     - 27 of 30, 18 of 20 in control
     - 30 of 30, 20 of 20 in control

The survivors each held for particular threads or particular cycles. The
reference model now fails in the cycle a request should have moved onto
``req_*`` rather than after 16 late cycles, and three runs sweep every thread
and slot: a yield's request meeting queued accesses of the same thread or the
same slot, a fourth fill in every thread, and a last beat held in the pair
buffer for every slot with a stray beat behind it. The twelve runs take under
2 s in Verilator.

The landed-bit survivor of B01 (``pyu_part_waitq.sv:47``) was not in this draw.
The new ``reyield`` sweep exercises its case for every thread and slot, but
that mutant was not run against it.
