R05: first clock tree and global route of the top
=================================================

The top was taken through the clock tree and global route on the flow of
``b1d85d4`` (before it was committed, from the same scripts), against views of
the finished partition of R04. It did not route.

Two attempts were made. The first used partition views written without the
partition's wires, which hid 60 ps of the partition's clock tree; its global
route fitted (setup -21.7 ps, hold +0.6 ps) and detailed routing stopped itself
at 1,960 violations because it no longer converged. The views were then written
from the routed partition with its parasitics read back, and the second
attempt overflowed on 15 gcell edges at the spine's entrance::

    after the clock tree (placement estimates)  setup -46.5 ps  hold +10 ps   18,712 cells
    first global route, before repair           setup -346 ps   TNS -92 ns    hold -5.8 ps
    overflow: horizontal, x = 44 um, y = 126 to 138 um

Causes found by reading the congestion map, the paths and the picture:

- About 1,100 nets enter the 11.5 um channel and the two M6 corridors at
  x = 41 to 107 um, and the request tree's root and column-0 cells stand in the
  channel at that mouth, taking lower-layer tracks. In the first attempt 88% of
  the router's markers lay in the channel between x = 50 and 150 um, on M2 and
  M4.
- The bus stage 1 to stage 2 repeaters chosen at placement (BUFx2, INVx1) drive
  15 to 25 fF on detoured routes, with slews of 130 to 390 ps.
- At FF the partitions' flops are clocked about 100 ps ahead of the top's,
  because the top's tree is mostly wire and does not speed up at FF. Hold repair
  then took 4,000 to 7,000 buffers.
- The router's repair buffered every wire over a partition against crosstalk,
  11,127 buffers, which overflowed the repaired route. A layout hook now turns
  that off; repair then added 674.

Fixes already in the flow: clock nets of the top route on M5 to M7 (hold -61 to
-32 ps, setup -260 to -213 ps at global route), each phase gate's enable
register is clocked from its own gate (the gating checks had been -75 to
-168 ps), and the tree gets a buffer at least every 50 um.

Left for the next run: move the tree root and the column-0 nodes out of the
channel mouth or widen the corridors for the repair buffers, size the bus
repeaters, and balance the FF latency between the partitions and the top.
