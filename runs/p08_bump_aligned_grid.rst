P08: M8 and M9 straps aligned to the bumps, not adopted
=======================================================

Run R19 read 1.728% of drop on VSS at (90.4, 135) um, in the spine channel
beside the VSS bump at (71.4, 131.9) um. With M8 and M9 straps every 6 um
and bumps every 50 um, the straps fall differently under each pad, and that
bump's 16-um pad covered only two VSS straps on each layer, so it fed the
grid at four points where most bumps had six or nine
(``signoff/pyu_top.sources.toml``: 120 VDD and 130 VSS points for 18 and 17
bumps).

P08 set the M8 and M9 pitch to 6.25 um, eight to a bump pitch, at 2.0 um
wide with 1.125 um spacing, and set the offsets in the power grid stage from
the bump grid, so that every bump centre lies midway between a VDD and a VSS
strap. Every pad then covers nine crossings of its own net (162 and 153
points)::

    Bumps: 7 x 5 at 50 um, 18 VDD and 17 VSS, 162 and 153 source points

A first try at 5 um pitch with 1.6 um straps and 0.9 um spacing broke the
M8 and M9 spacing rule along every strap and left 2,107 router violations;
it was stopped there.

P08 was laid out from the floorplan beside run R20, which has the same RTL
and the old grid. The drop was read with ``signoff run --only power,ir`` on
each, from a scratch copy of the top's configuration with ``macro_mw.pyu_part
= 11.132`` under ``[power]`` (the partition's own run), because a top run
without the partition's run counts the partitions as drawing nothing
(24.4 mW in all, against 113.4 mW). Flat timing and the spread check are the
project's own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R20 (6 um grid)
     - P08 (6.25 um, aligned)
   * - source points VDD, VSS
     - 120, 130
     - 162, 153
   * - drop VDD
     - 1.386%, (101.1, 135.3) um
     - 1.463%, (341.2, 150.4) um
   * - drop VSS
     - 1.664%, (101.1, 135.0) um
     - 1.607%, (122.7, 136.6) um
   * - top power with the partitions
     - 113.2 mW
     - 113.4 mW
   * - global route cells, setup
     - 19,053, +13.3 ps
     - 20,510, -72.9 ps
   * - ECO cells, setup, hold (flow)
     - 18,756, +11.8 ps, +10.1 ps
     - 18,990, +5.6 ps, +10.1 ps
   * - flat setup at SS
     - -1.0 ps (ARREADY)
     - -0.3 ps (ARREADY)
   * - phase 0 spread at SS
     - 105.8 ps
     - 146.9 ps, over the 120 ps limit
   * - partitions 0 and 1, mean flop clock at SS
     - 420.2 ps
     - 455.9 ps

The aligned grid took 0.057 points off the worst rail. The layout changed
well beyond the grid, though: placement and the clock tree came out
differently, global route missed by 72.9 ps before the ECO, and after
routing the clocks of partitions 0 and 1 arrived 36 ps later than in R20
while the west column's registers arrived 5 to 10 ps earlier. The tap
balance had estimated both pairs alike in the two runs (394.8 and 395.0 ps
against 396.6), so the difference comes from the extracted clock wires,
which were not traced further. Phase 0 then spread over 146.9 ps, from
``u_drops.sum_q[0]`` at 398.4 ps to partition 1's SRAM clock at 545.3 ps.

R20 passes both rails with the old grid (VSS 1.664% against 1.7%), so P08
was not adopted. The patch is not in the tree, and the grid stays as runs
P01 to P06 left it.
