L03 to L06 and R17: flat timing closed with the levels aligned
==============================================================

Run L02 left one flat miss, at ``bus_out[407]`` (-18.1 ps at SS). The top's
own view met the path by 43.7 ps. Both count from the register nearest the
mean clock arrival, and the difference is the reconvergence credit::

    top, reference u_bus_east.q[189]        clock reconvergence pessimism  81.1 ps   slack +43.7 ps
    flat, reference u_part4/...timer_q[8]   clock reconvergence pessimism  28.3 ps   slack -18.1 ps

The top's reference is a flop of the east bus stage, on the same branch as
the flop that launches the bus output, so the top credits nearly the whole
late and early spread of that branch. The path itself is slow: the flop
drives 13.7 fF (179 ps to QN) into an INVx1 (128 ps) and the port buffer.
Run L03 lets the ECO repair with the bus outputs' budget raised by 65 ps
(``sdc_bus_output_margin``, set by the ECO alone; sign-off reads 375 ps)::

    ECO: setup -21.3 ps at SS with 65.0 ps more on the bus outputs
    Stage eco: 19275 cells, 2413.7 um2, setup 22.8 ps at SS, hold 10.0 ps at FF
    PASS setup_func   SS WNS +11.1 ps, u_bus_east.q[456] to bus_out[456]
    PASS flat timing at SS;  PASS flat timing at FF

Run R17, ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
``e0a998c`` (L02's scripts, without L03's margin), did not reproduce L02.
Its partition placed differently from L02's, which had been laid out again
in a build folder that held earlier stages: the same netlist, floorplan and
stitched scan chains, and a timing-driven placement that took another path
from its first repair (92.8 against 91.7 um2 added). A top laid out later
from R17's folder reproduced R17's routed top exactly, so the difference lies
in that partition rebuild, not in the top. On R17's top the core link inputs
of partitions 2 to 7 missed setup by 2.5 to 23 ps before the ECO, and its
partition skew step (run P04) gave each of them one more buffer at the
clock pin::

    SIGNOFF PASS pyu_part: 28 passed
    SIGNOFF PASS pyu_top: 30 passed   setup +15.1 ps func, +46.4 ps shift, hold +8.4 ps, drop 1.40% / 1.49%
    FAIL hold_buffer_area   10.28% of cell area (250.6 um2 in 3449 hold buffers, of 2438.1 um2), under 7%
    FAIL setup_func   SS WNS -33.1 ps, m_axi_arready to u_axi_ar.head_data[39]
    (flat, SS) top registers 629.3 ps; partitions 0 and 1 627.1 and 629.9 ps; partitions 2 to 7 679.8 to 689.7 ps

Skewed partitions are the misalignment that L01 removed: the flat mean moved
toward partitions 2 to 7, and the top's AXI4 inputs and the core inputs of
partitions 0 and 1 lost their setup against it. The core inputs' hold cells
(HB1 and HB3, 115 ps at SS on ``core6_yield_timeout[5]``), which the skew
then needed, also kept the trim from them. Run L04 takes the skew step out.
On R17's layout up to the ECO, the trim then takes out 1,121 hold cells,
flat timing passes at both corners (setup +7.0 ps, hold +21.7 ps at SS) and
the hold buffers come to 7.00%, exactly the limit, which fails.

The trim had taken its candidates in order of setup slack. Cells of a chain
share one hold slack, and taking a cell out saves its whole area, where
making one smaller saves one site. Largest first (run L05) made the large
cells smaller, used up the slack and took out 100 fewer cells. Smallest
first (run L06) takes out the most.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top on R17's layout
     - R17
     - L04
     - L05
     - L06
   * - ECO steps
     - skew, trim by setup
     - trim by setup
     - trim largest first
     - trim smallest first
   * - hold cells out, made smaller
     - none taken
     - 1,121, 970
     - 1,021, 1,008
     - 1,159, 948
   * - final setup SS, hold FF (flow)
     - +7.4, +10.1 ps
     - +11.4, +10.6 ps
     - +11.4, +10.6 ps
     - +15.1, +10.3 ps
   * - hold buffers
     - 10.28%
     - 7.00%
     - 7.16%
     - 6.94%
   * - flat timing
     - setup -33.1 ps
     - pass
     - not run
     - pass (setup +7.0, hold +18.1 ps at SS)

By class (``make check-cells-top`` on L06), the core link inputs hold
72.7 um2 of the 163.5 um2 of hold cells, where before the alignment the
partitions' early clock served as their hold margin, and the bus inputs
about 66 um2. Run R18 is the whole sign-off of L06's scripts from a clean
checkout.
