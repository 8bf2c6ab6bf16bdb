B01: benches, coverage and mutants under sign-off
=================================================

``signoff run signoff/pyu_part.toml --only lock,design,bench,mutants,coverage``
and ``signoff run signoff/pyu_top.toml --only lock,design,bench`` ran on the RTL
of ``83c6d35``. Both benches run in Verilator as sign-off builds them.

Partition::

    PASS  bench        14 of 14 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 392 s
    figures: bench_wake_to_resume_max=5 bench_resume_per_kcycle=1000 bench_stream_beats_per_kcycle=994

Top::

    PASS  bench        13 of 13 items passed, 111 s
    figures: bench_fill_beats_per_kcycle=1000 bench_bus_latency_cycles=2 bench_r_to_resume_max=7 bench_r_to_resume_quiet=6

The partition's last beat reaches the resume output in 4 cycles with the pair
free and 5 when a load holds it, against the bound of 6. Seen from the R port
this is 6 and 7, since the spine adds 2.

Six partition mutants survived the draw (the bars still passed). Each needs a
better test, and none has one yet:

- ``pyu_part_reqq.sv:92``: the slot compare of the store hold stuck at 1, so
  the hold covers every queued access of the thread. The bench checks the
  hold's order and bounds, not the exact cycle a request leaves, so an
  over-long hold is not seen.
- ``pyu_part_tracker.sv:135`` (two mutants): the fourth-fill hold's thread
  compare, for particular threads.
- ``pyu_part_waitq.sv:47``: one landed bit stuck at 1 in the wake taken at the
  yield, for one thread and slot.
- ``pyu_part_tracker.sv:83`` and ``:84``: the buffered last beat's drop rule,
  for particular threads.

The top's mutants were run with a scratch configuration of the same benches
and passed at 28 of 30 and 15 of 20. Survivors were the fourth-fill hold for
particular threads, one ready-queue insert and two tracker signals.
