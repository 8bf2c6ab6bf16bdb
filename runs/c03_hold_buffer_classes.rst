C03: the top's hold buffers by class
====================================

The top of run R08 holds 4,980 hold buffers, 423.0 um2 or 15.73% of its
cell area, against the specification's 7%. The cell check
(``make check-cells-top``) now traces each hold buffer through buffers to
the pins that it serves and back to its driver, and prints a count for each
class. On R08's final layout::

    INFO hold buffers  2365   205.7 um2 port bus to register u_bus_west
    INFO hold buffers   820    64.8 um2 partition output to port core
    INFO hold buffers   556    48.3 um2 port m_axi to register u_axi_r
    INFO hold buffers   371    34.4 um2 partition output to logic
    INFO hold buffers   347    28.2 um2 logic to register g_node1
    INFO hold buffers   248    18.1 um2 logic to port bus
    INFO hold buffers   160    13.8 um2 logic to register g_column
    INFO hold buffers    37     3.0 um2 logic to logic

Port paths take 4,009 of them (the bus in and out, AXI4 R and the core
outputs), and paths from the partitions' request outputs to the arbiter
another 718. Register to register inside the top takes under 50.

Where the requirement comes from, read on R08's ECO database at SS:

* ``bus_in`` to the west bus stage. The input delay of 0 ps counts from the
  clock at the reference register, which the mean-arrival rule picks on the
  east bus stage. For hold its early arrival is taken, 676 ps, while the
  west stage captures on its late arrival, 767 ps. The 91 ps between them is
  the 5% derates on about 730 ps of latency, early on one branch and late
  on the other, which the reconvergence credit removes only over their
  shared root. Four buffers a bit at FF fill it.
* AXI4 R inputs to the R register. The same, on the west gate's branch.
* Partition outputs to core ports. A partition's output leaves at its clock
  pin (392 ps for partition 6) plus its clock-to-output, whose shortest
  branch inside the view is 199 ps against the longest of 306 ps, while the
  output delay of 0 ps counts from the reference register at 781 ps.
* Partition request outputs to the arbiter's first nodes, for the same
  reason as the core outputs.

Each class comes from about 800 ps of top latency, derated 5% each way on
branches that share little, against one reference point. The
specification's port skew limit keeps the port registers within 30 ps of
the mean, so their clocks cannot be moved early to absorb it. The cure is
the clock structure: a lower latency at the top and a partition tree with
less spread between its shortest and longest branches. That is not done in
this session, and ``hold_buffer_area_top`` stays listed in
``signoff/pending``.
