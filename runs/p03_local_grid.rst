P03: a thicker grid where the top has cells
===========================================

The top's static drop in release 1.0 was 4.82% on VDD against its 1.7%
share, at (93.8, 136.4) um in the spine channel, with a VDD bump right above
it. So most of the drop lay below M8. The sign-off's current table of R12,
read over the channel from x = 60 to 130 um, showed where: about 5 mA came
down through four M6/M7 via arrays and six M5/M6 crossings into the one M6
pair in the middle of the 11.5-um channel, and from there along 0.12-um M5
straps, up to 6 um long, and single-cut stacks to the rails.

We rebuilt the top's grid on the routed release database with variants of
the settings and solved the drop with the layout tool's own analysis, with
the instance powers of R12's sign-off and each variant's bump points. That
exploration script is not kept, and its figures read about 12% above the
sign-off's (5.43% against 4.82% for R12's grid), so they only ranked the
variants.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Top grid (layout tool's analysis, release placement)
     - VDD
     - VSS
   * - R12: M5 0.12 um every 10.8 um, one M6 pair in the channel, 1.6-um
       M8 and M9 every 8 um, 6 x 5 bumps
     - 5.43%
     - 4.93%
   * - M5 0.312 um
     - 4.09%
     - 3.48%
   * - M6 pairs along the channel's edges
     - 4.10%
     - 4.44%
   * - both
     - 3.22%
     - 3.29%
   * - both, 7 x 5 bumps
     - 2.87%
     - 3.01%
   * - and 2.0-um M8 and M9 every 6 um
     - 2.62%
     - 2.66%
   * - the same without the channel's edge pairs
     - 3.54%
     - 3.58%
   * - and M5 every 5.4 um (taken into the layout)
     - 1.89%
     - 1.16%

With the edge pairs the worst point left the channel for the east column at
(341.6, 116.4) um, where the last M5 pair stands 4.7 um from the core's edge.
M8 and M9 carry no signals, and a pad of 16 um now covers about seven strap
crossings instead of four. The wide M5 takes 13% of M5's tracks outside the
partitions, against 3% before, and the two edge pairs about 24 of the
channel's 180 M6 tracks.

Layout and sign-off
-------------------

The grid is commit ``92e9ac6``, on the release partition with the hold
repair of run R13, so the two layouts below differ only in their grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R13 (R08's grid)
     - P03 grid
   * - sign-off drop VDD, VSS
     - 4.460%, 4.307%
     - 1.418%, 1.085% (passes)
   * - sign-off setup
     - +0.1 ps
     - -22.5 ps func at ``core1_yield_lines[110]``, -13.2 ps shift at
       ``g_pair[3].u_gate.u_icg/ENA``
   * - hold buffers
     - 1,709, 6.52%
     - 3,134, 10.39%
   * - setup after global route, after the ECO (flow)
     - -103.7 ps, -14.0 ps
     - -117.0 ps, -17.7 ps
   * - partition clock pins after the tree
     - 410 to 419 ps
     - 419 to 424 ps

::

    drop/VDD pass 1.418 % (at most 1.7), 9.93 mV at hold21651 (341.388, 116.37)
    drop/VSS pass 1.0846 % (at most 1.7), 7.59 mV at rebuffer5018 (19.764, 148.5)

The grid meets the share, but the 1,400 extra hold buffers sit on partition
outputs (696) and the bus outputs (258). The stage reports show where the
clock went::

    latest register      clock tree   global route   finished
    R13 grid             736.6 ps     898.6 ps       767.5 ps  (u_fill)
    P03 grid             749.3 ps     972.8 ps       819.5 ps  (spine nodes)

With the new grid the latest registers are the spine nodes in the channel,
52 ps later when finished and 74 ps later in the global route's estimate, on
which hold is repaired. The two M6 pairs and the dense M5 in the channel
probably take the room that the spine's clock wires had, so that these wires
go round (not traced net by net).
Run P04 traced it: the spine gate's tree had one level more, from the tree
builder on a slightly different placement, and its wires were not detoured
much more than in R13.
Partition outputs into the spine nodes then need more padding, and the core
link inputs, counted from a later mean, lose setup. This was read from the
reports and not tried: the next grid has to leave the spine's clock its
tracks in the channel. Since the signed-off slack and the hold buffer
limit matter as much as the drop, the grid was taken back (commit
``33c7bba``) and the release keeps R08's.

With P01 and P02 this is the fourth attempt at the top's drop, and the first
to meet the share in sign-off. The next one has to bring this grid and the
clock tree of R13 together.

Not run on the P03 layout: drc (the 2.0-um M8 and M9 at 1.0-um spacing
meet the technology file's spacing table, but the deck was not run), the
shift drop and any whole sign-off.
