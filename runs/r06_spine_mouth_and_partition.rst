R06: the spine mouth, the partition's ready paths and its hold buffers
======================================================================

The partition was rebuilt on ``e8b4d75`` and the top taken to global route
against its views. Runs C01 and S01 are the project's own checks on these
databases and on the top's clock tree database.

Spine overflow
--------------

R05 overflowed at the spine's west end. A count of the nets that cross
x = 44 um showed 920 after scan stitching and 1,476 after placement. The
difference was the request tree's input multiplexers and the logic between
node registers, which fed one region but belonged to none, so the placer put
them in the west column and the spine carried both their inputs and their
outputs. Such logic now joins the region that it feeds, and the root node takes
a quarter of the channel of its own.

::

    nets crossing x = 44 um     1,476 -> 894
    global route overflow       15 edges -> 0 before repair, 1 track after it

Keeping the channel's first 11.5 um free of cells instead was tried first and
made it worse (2,365 edges), because the cells were crowded further east.

Partition
---------

At the top's global route the partitions' ``core_yield_valid`` inputs missed
by 60 ps. In the partition that input passed the count's full adder on its way
to the ready register, and the top counts its input budgets from the late
arrival of a clock tree of about 800 ps while the partition captures on the
early one. The ready registers now select between two counts formed before the
accept, and the partition's input budgets grew by 60 ps (core links) and
30 ps (spine). Scan chains keep the cells of one clock gate together.

.. list-table::
   :header-rows: 1

   * - Partition
     - R04
     - R06
   * - cells
     - 24,515
     - 23,249
   * - setup at SS, hold at FF (flow)
     - +40.1, +7.4 ps
     - +40.5, +4.1 ps
   * - hold buffers on scan inputs
     - 701
     - 72
   * - hold buffer area (own check)
     - 8.58%
     - 5.67%
   * - SLVT share (own check)
     - 7.08%
     - 7.15%

The whole sign-off of the R04 partition gave 27 passes and failed only drc
(two V0.M1.AUX.3 markers) and record::

    PASS  ir     drop/VDD 0.357 % (at most 0.7), drop/VSS 0.354 %
    PASS  slack  36 of 36 items passed
    FAIL  drc    rule/V0.M1.AUX.3: 2 markers, stock blocks have none

The R06 partition has not been through the whole sign-off.

Top
---

After global route and repair the top stood at setup -41.8 ps and hold
+1.3 ps (one bus path, then port paths of -19 ps and less). Later changes to
the clock generator's taps and the bus stages moved the worst path between
-41 and -112 ps from run to run, always on paths that count from the late
arrival of the top's tree. The top's registers are balanced to the partitions'
insertion delay of 314 ps and so sit about 800 ps after clk. That tree needs a
designed trunk.

Run R07 took the top on ``e8b4d75`` through detailed routing with the slack
limit for routing at 60 ps. It routed with 0 router violations and wrote its
GDS. After extraction the flow reads setup -65.1 ps (TNS -792 ps) at SS and
hold -21.7 ps. Sign-off has not run on it.
