P07: the hold cell trim extended to the bus inputs
==================================================

Check C05 found that the bus inputs hold two thirds of the top's hold
buffers and carry about twice the hold delay that they need at FF. The
ECO's trim left them because their paths keep about 57 ps of setup at SS,
above its bound of 30 ps. We raised the bound to 100 ps and laid the top out
again on R15's partition and netlists. The layout is R15's up to the ECO,
cell for cell (global route -56.4 ps, ECO -41.9 ps before the trim)::

    Hold cell trim, pass 1: 1594 cells under 100.0 ps of setup slack, 779 changed
    Hold cell trim, pass 2: 563 cells under 100.0 ps of setup slack, 0 changed
    Hold cell trim: 62 cells taken out, 717 made smaller
    ECO: setup -20.7 ps at SS, hold 10.9 ps at FF after the hold cell trim
    Stage eco: 18117 cells, 2269.1 um2, setup 8.1 ps at SS, hold 10.4 ps at FF

``signoff run --only slack,power,ir`` and ``make check-cells-top`` on it::

    drop/VDD 1.4064 % (at most 1.7), 9.84 mV at rebuffer6127 (38.88, 149.31)
    drop/VSS 1.487 % (at most 1.7), 10.4 mV at load_slew9088 (101.412, 136.62)
    setup/func/SS 0.007834 ns (at least 0), m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_/D
    setup/shift/SS 0.010694 ns (at least 0), u_clkgen.enable_q[3]$_DFF_P_/QN to g_pair[3].u_gate.u_icg/ENA
    hold/func/FF 0.010424 ns (at least 0), g_node1[1].u_node.head_data[26]$_DFFE_PP_/QN to g_node1[1].u_node.skid_data[30]$_DFFE_PP_/SI
    PASS hold_buffer_area   6.06% of cell area (137.5 um2 in 1760 hold buffers, of 2269.1 um2), under 7%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R15
     - P07
   * - hold buffers
     - 1,789, 156.1 um2, 6.82%
     - 1,760, 137.5 um2, 6.06%
   * - ``bus_in`` ports to logic
     - 526, 49.0 um2
     - 526, 35.7 um2
   * - logic to ``u_bus_west``
     - 570, 51.8 um2
     - 570, 51.3 um2
   * - sign-off setup func, shift
     - +7.8 ps, +11.0 ps
     - +7.8 ps, +10.7 ps
   * - sign-off hold
     - +10.4 ps
     - +10.4 ps
   * - cells, cell area
     - 18,146, 2,287.8 um2
     - 18,117, 2,269.1 um2

The trim takes the candidates in order of setup slack, and on a bus bit both
hold cells share one slack. The first, next to the port buffer, was made
smaller, and that used the hold slack, so the second kept its size: the bus
paths still carry more hold delay than C05 found they need, and the class
lost 14 um2 rather than half. Taking the larger cell of a chain first would
reach further. That was not tried. Run R16 is the whole sign-off of this
layout.
