P01: the top's grid under the spine
===================================

The top's whole sign-off of run R08 left ir open at 3.66% on VDD and 4.11%
on VSS, against the top's 1.7% at the workload's peak. Its drop map put the
worst points in the spine channel (y = 126 to 138 um) and in the west and
east columns beside it, at 18 to 28 mV, while the edge strips read 1 to
2 mV. Only 3.4 mW of the top's 26.0 mW is drawn in the channel, so the
current is not the cause; the grid that carries it is.

We wrote the channel's grid out as a network from the layout tool (the
clock tree database of R08, with the sign-off's instance powers, layer and
via resistances and bump feed points) and solved it. The worst node of each
layer in the channel between x = 225 and 262 um read::

    M9  1.3 mV    M8  1.4 mV    M7  3.4 mV    M6  9.7 mV
    M5 19.6 mV    M4 20.4 mV    M3 21.7 mV    M2 26.8 mV    M1 26.9 mV

So 6 mV fall along the channel's single M6 pair between M7 taps 34.6 um
apart, 10 mV in the 0.12-um M5 straps and their vias from that pair, and
5 to 7 mV in the single-cut stacks to the M2 rails and along rails that
run 5.4 um to the nearest stack. The columns showed the same pattern, with
6 to 8 mV from M3 to M2. Denser M5 pairs cut the last two terms (more
stacks, shorter rails, less current per strap) and denser M7 the first.

The sign-off of R08 counted the partitions at 0 mW in the top's analysis
(``macro_power_mw`` 0), and its levels check, which reads the partition's
own whole run, failed in the same run. Once the partition's run is found,
each partition's 11.87 mW also crosses the top's M7 to M9, so we sized the
grid with it. With that current the grid of R08 read 3.95% and 4.86%.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Top grid (pitch of pairs)
     - VDD
     - VSS
     - Global route
   * - R08: M5 10.8 um, M7 17.28 um, M8 and M9 1.6 um wide
     - 3.95%
     - 4.86%
     - -15.3 ps, 30,495 tracks over 115%
   * - M5 2.7 um, M7 8.64 um
     - 1.56%
     - 1.73%
     - -103.4 ps, 45,136 tracks over 115%
   * - M5 1.35 um, M7 4.32 um, M8 and M9 2.0 um wide
     - 0.92%
     - 0.98%
     - overflow on 21 edges (GRT-0232), stopped
   * - M5 2.7 um, M7 4.32 um, M8 and M9 2.0 um wide (taken)
     - 1.27%
     - 1.45%
     - -97.7 ps, 17,555 tracks over 115%

The drop figures are the layout tool's analysis at the clock tree stage,
with the partitions at 11.87 mW each, not the sign-off's. Wider M5 straps
at 5.4 um (0.312 um) gave 1.71% without the partitions' current, so the
number of stacks, not the width, is what counts. M5 every 1.35 um took a
fifth of the M5 tracks and global routing overflowed. The grid taken keeps
M5 every 2.7 um, where global route ended with fewer crowded tracks than
R08 but 80 ps worse in setup, along the bus and the partitions' scan inputs
that cross the spine.

Not done: a second M6 pair in the channel, which would halve the M5 term
again but take M6 tracks from the spine's corridors, and a change of the
bumps, whose 50-um pitch the specification fixes.
