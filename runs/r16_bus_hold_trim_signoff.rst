R16: whole sign-off with the hold cell trim over the bus inputs
================================================================

Run R16 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``e44df28`` with an empty build folder, in a folder beside the lock
folder, so that ``lock`` was judged at both levels. It rebuilt both levels
from synthesis and gave layout P07 again cell for cell (top 18,117 cells,
2,269.1 um2). The partition is R15's. The whole run took 51 minutes.

.. image:: ../doc/images/pyu_top_layout.png
   :alt: Routed top level of run R16

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pyu_top: 30 passed; not applicable: frozen, antenna, faults, record

    pyu_top drop/VDD 1.462 % (at most 1.7), 10.2 mV at load_slew13954 (183.222, 135.27)
    pyu_top drop/VSS 1.5733 % (at most 1.7), 11 mV at load_slew9088 (101.412, 136.62)
    pyu_top setup/func/SS 0.007834 ns (at least 0), m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_/D
    pyu_top setup/shift/SS 0.010694 ns (at least 0), u_clkgen.enable_q[3]$_DFF_P_/QN to g_pair[3].u_gate.u_icg/ENA
    pyu_top hold/func/FF 0.010424 ns (at least 0), g_node1[1].u_node.head_data[26]$_DFFE_PP_/QN to g_node1[1].u_node.skid_data[30]$_DFFE_PP_/SI

Own checks
----------

::

    PASS hold_buffer_area   6.06% of cell area (137.5 um2 in 1760 hold buffers, of 2269.1 um2), under 7%
    PASS drop_VDD   0.665% of 0.7 V (4.65 mV at clkbuf_leaf_8_clk, 38.5560 148.2300 um), ... at most 1.7%
    PASS drop_VSS   0.617% of 0.7 V (4.32 mV at clkbuf_3_0_0_clk, 101.5200 134.4600 um), ... at most 1.7%
    FAIL setup_func             SS WNS -33.5 ps TNS -83.8 ps, u_axi_ar.head_valid$_DFF_P_ to m_axi_arvalid
    FAIL hold_func              SS WNS -28.8 ps TNS -854.7 ps, m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_
    FAIL hold_shift             SS WNS -28.6 ps TNS -837.6 ps, m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_
    FAIL hold_func              FF WNS -15.2 ps TNS -4468.7 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_
    FAIL hold_shift             FF WNS -16.5 ps TNS -5012.2 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_

Flat timing again is the only own check that fails. Its worst figures are
within 3 ps of R15's, but its hold TNS at FF grew from -1,149.5 to
-4,468.7 ps, because the trimmed bus inputs now miss in flat timing too: the
trim counts hold in the top's own view, which reads them 25 to 40 ps better
than flat timing. The phase spreads, the SLVT share (24.03%), the scan
shift simulations through every chain, the reset simulations and BIST over
APB pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R15
     - R16
   * - sign-off drop VDD, VSS
     - 1.462%, 1.574%
     - 1.462%, 1.573%
   * - sign-off setup func, shift
     - +7.8 ps, +11.0 ps
     - +7.8 ps, +10.7 ps
   * - sign-off hold
     - +10.4 ps
     - +10.4 ps
   * - hold buffers
     - 6.82%
     - 6.06%
   * - flat setup, hold (func, SS)
     - -34.9 ps, -31.0 ps
     - -33.5 ps, -28.8 ps
   * - flat hold TNS (func, FF)
     - -1,149.5 ps
     - -4,468.7 ps
   * - cells, cell area, power
     - 18,146, 2,287.8 um2, 117.0 mW
     - 18,117, 2,269.1 um2, 116.9 mW

No hand-off was made from this run. Release 1.1 keeps R15's views.
