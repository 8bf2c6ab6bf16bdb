R15: whole sign-off with the wider channel M6 and the hold cell trim
=====================================================================

Run R15 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``eaded5b`` with an empty build folder. It rebuilt both levels from
synthesis and gave layout F of run P06 again cell for cell (partition 23,408
cells and 3,375.0 um2, top 18,146 cells and 2,287.8 um2, ECO setup +8.3 ps).
The whole run took 52 minutes.

.. image:: ../doc/images/pyu_top_layout.png
   :alt: Routed top level of run R15

Sign-off
--------

Both levels give SIGNOFF PASS::

    SIGNOFF PASS pyu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 802 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  drc          3 of 3 items passed, 1625 s
    SIGNOFF PASS pyu_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

    pyu_top drop/VDD 1.462 % (at most 1.7), 10.2 mV at load_slew13954 (183.222, 135.27)
    pyu_top drop/VSS 1.5741 % (at most 1.7), 11 mV at load_slew9088 (101.412, 136.62)
    pyu_top setup/func/SS 0.007795 ns (at least 0), m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_/D
    pyu_top setup/shift/SS 0.010951 ns (at least 0), u_clkgen.enable_q[3]$_DFF_P_/QN to g_pair[3].u_gate.u_icg/ENA
    pyu_top hold/func/FF 0.010419 ns (at least 0), g_node1[1].u_node.head_data[26]$_DFFE_PP_/QN to g_node1[1].u_node.skid_data[30]$_DFFE_PP_/SI
    pyu_part setup/func/SS 0.015405 ns (at least 0), core_yield_lines[109] to u_ingress.g_entry[3].value_q[109]$_DFF_P_/D
    pyu_part hold/func/FF 0.010364 ns (at least 0), u_waitq.wake[8]$_SDFF_PP0_/QN to u_waitq.wake[6]$_SDFF_PP0_/SI

The clean checkout stood in a folder with no lock folder beside it, so both
runs judged ``lock`` not applicable. ``signoff lock`` in the main checkout,
on the same limits files, gave LOCK PASS (0 of 2 locked files missing or
changed). The whole run's drop reads 3.8% and 5.8% above the run of layout F
without the partitions' own power (1.408% and 1.488%).

Own checks
----------

::

    PASS hold_buffer_area   4.92% of cell area (165.9 um2 in 2191 hold buffers, of 3375.0 um2), under 7%
    PASS hold_buffer_area   6.82% of cell area (156.1 um2 in 1789 hold buffers, of 2287.8 um2), under 7%
    PASS drop_VDD   0.665% of 0.7 V (4.65 mV at clkbuf_leaf_8_clk, 38.5560 148.2300 um), ... at most 1.7%
    PASS drop_VSS   0.617% of 0.7 V (4.32 mV at clkbuf_3_0_0_clk, 101.5200 134.4600 um), ... at most 1.7%
    FAIL setup_func             SS WNS -34.9 ps TNS -93.5 ps, u_axi_ar.head_valid$_DFF_P_ to m_axi_arvalid
    FAIL hold_func              SS WNS -31.0 ps TNS -966.2 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_
    FAIL hold_shift             SS WNS -28.3 ps TNS -784.4 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_
    PASS spread_shift_clk2      SS 119.9 ps over 8220 clock pins (8 SRAM), ... limit 120.0 ps
    FAIL hold_func              FF WNS -15.5 ps TNS -1149.5 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_
    FAIL hold_shift             FF WNS -16.4 ps TNS -784.1 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_

Flat timing is the only own check that fails. It counts every port from one
mean arrival over both levels, while each level's sign-off counts from its
own port registers. Hold from ``m_axi_arready`` to
``u_axi_ar.head_data[39]`` reads +24.7 ps at SS in the top's sign-off and
-31.0 ps in flat timing. The hold cell trim left the AXI4 inputs 10 to 25 ps
of hold in the top's own view, so flat hold is worse than in R14 (-17.9 ps),
and the
phase spreads, which missed by 0.1 ps in R14, now pass (118.4 to 119.9 ps).
The scan shift simulations through every chain of both levels, the
four-state reset simulations and BIST over APB on the final netlists pass.
Shift-mode drop passes at both levels (partition 0.476% and 0.471%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R14
     - R15
   * - sign-off drop VDD, VSS
     - 1.674%, 1.719%
     - 1.462%, 1.574%
   * - sign-off setup func, shift
     - +3.6 ps, +37.7 ps
     - +7.8 ps, +11.0 ps
   * - sign-off hold
     - +10.5 ps
     - +10.4 ps
   * - hold buffers, SLVT
     - 6.25%, 19.21%
     - 6.82%, 23.99%
   * - shift-mode drop VDD, VSS
     - 0.556%, 0.627%
     - 0.665%, 0.617%
   * - flat setup, hold (func, SS)
     - -19.4 ps, -17.9 ps
     - -34.9 ps, -31.0 ps
   * - phase spreads 0 to 3 (SS)
     - 119.7, 118.9, 120.1, 120.1 ps
     - 118.8, 119.0, 119.9, 118.4 ps
   * - cells, cell area, power
     - 18,210, 2,251.7 um2, 117.0 mW
     - 18,146, 2,287.8 um2, 117.0 mW

The partition's figures are R14's: setup +15.4 ps, hold +10.4 ps, drop
0.496%, hold buffers 4.92%.

Hand-off and release 1.1
------------------------

Commit ``4240492`` adds R15's records, pictures and recorded figures to the
scripts of ``eaded5b``. On a checkout of it, with R15's build folder, ``make
handoff HANDOFF_RUN=R15`` rebuilt nothing and wrote the 62 views and their
manifest in 184 s, every view naming run R15 and commit ``4240492``. That
commit is release 1.1 (tag ``release-1.1``)::

    Manifest: 62 views and 8 inputs, commit 42404926f7ca81162163071814cfccab00e192f8, run R15
    PASS west  988 pins in the settings' order on M4
    PASS north 1316 pins in the settings' order on M5
    PASS south 1316 pins in the settings' order on M5
    PASS east  576 pins in the settings' order on M4

The hand-off sessions read the top's setup at SS as +8.3 ps in func mode and
-1.1 ps in shift mode, where the sign-off reads +7.8 ps and +11.0 ps, and
the partition's as +13.1 ps against +15.4 ps.
