R01: first synthesis and the choice of THREADS
==============================================

The first synthesis of both levels ran on the first complete RTL at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, the functional
constraints and 4 threads (``make synth-part synth-top``). The netlist
figures below are from the build of commit ``a9eecbc``, whose partition RTL is
unchanged since it landed, and the same netlist came out of the clean build of
run R02.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pyu_part``
     - ``pyu_top`` (own logic)
     - Plan
   * - Cells
     - 18,338 and 4 SRAMs
     - 7,054 and 8 partitions
     - 40,000 and 20,000
   * - Flops
     - 4,102
     - 2,523 (1,152 in the bus stages)
     - 5,000 and 3,500
   * - Clock gates
     - 85
     - 7
     -
   * - SLVT share
     - 4.3%
     - 0.7%
     - at most 35%
   * - Standard-cell area
     - 2,620.3 um2
     - 1,111.2 um2
     -
   * - Synthesis estimate at 833 ps
     - met, 8 ps to spare
     - met, 0 ps to spare
     -

The partition at 32 threads is less than half the planned 40,000 cells.
THREADS is already at the top of its accepted range (12 to 32), so 32 is the
value that comes nearest to the plan's size, and it stays. No logic was added
to reach a size. The whole design is about 190,000 placed instances rather
than the requirements' 340,000 (run R02).

Chain counts follow from the flop counts: 4,102 partition flops in 6 chains
give 684 a chain, and 2,360 scannable top flops in 4 chains give 590, both
under the limit of 1,000 with room for growth.

The worst partition paths at this run were the ready queue's pick into the
resume register and the enables of the per-thread clock gates. A first version
of the ready queue took 820 ps on the pick path and missed by 47 ps. Keeping the
class order in the age matrix itself, so that one comparison picks the oldest
thread of the highest class, brought it within the period before the RTL
landed.

Both netlists were proved equal to the RTL (scan enable held low, scan outputs
left out, SRAMs and partitions compared at their pins).
