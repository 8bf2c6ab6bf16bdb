T05: the ECO's trim over every hold cell
========================================

Run T05 is run T04 with one change in the ECO's settings: the hold cell trim
takes every hold cell whose path keeps under 1,000 ps of setup, in place of
100 ps. Hold cells go in at the clock tree stage and at global route, on
estimated clocks, and in T04 the bus inputs kept 51 ps of hold above the
margin in two HB3xp67 cells a bit, out of the trim's reach. The top was laid
out again from its floorplan, and its global route matched T04's (19,502
cells, setup +7.2 ps, overflow 1).

What the ECO read::

    Hold cell trim, pass 1: 2416 cells under 1000.0 ps of setup slack, 2259 changed
    Hold cell trim: 1665 cells taken out, 598 made smaller
    Stage eco: 17840 cells, 2187.9 um2, setup 22.5 ps at SS, hold 11.5 ps at FF

From ``make check-cells-top``::

    PASS hold_buffer_area   2.51% of cell area (54.9 um2 in 752 hold buffers, of 2187.9 um2), under 7%
    INFO hold buffers   529    40.1 um2 port bus to register u_bus_west
    INFO hold buffers   126     8.6 um2 port m_axi to register u_axi_r

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R18
     - T04
     - T05
   * - top hold buffers
     - 6.94%
     - 5.76% (1,587)
     - 2.51% (752)
   * - top cells, cell area
     - 19,504, 2,352.7 um2
     - 18,675, 2,263.4 um2
     - 17,840, 2,187.9 um2
   * - top ECO setup, hold (flow)
     - +15.1, +10.3 ps
     - +22.4, +11.5 ps
     - +22.5, +11.5 ps

The hold floor of the trim is the ECO's margin of 10 ps and a guard of 5 ps
on the flow's extraction. Sign-off and flat timing were not run on T05; the
release run R19 carries the same settings and the trunk buffers' new names.
