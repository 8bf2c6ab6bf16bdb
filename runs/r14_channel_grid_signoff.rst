R14: whole sign-off with the channel grid and the partition clock skew
=======================================================================

Run R14 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``9430999``, which holds the grid, the port references and the partition
clock skew of run P04. It rebuilt both levels from synthesis. The partition
came out with R13's cell count, area and slacks, and the top with those of
layout G of P04 (18,210 cells, 2,251.7 um2, setup +3.6 ps).

.. image:: ../doc/images/pyu_top_layout.png
   :alt: Routed top level of run R14

Sign-off
--------

::

    SIGNOFF PASS pyu_part: 28 passed
    FAIL  ir           1 of 2 items passed, 748 s
            fail drop/VSS: 1.719 % (at most 1.7), 12 mV at load_slew14270 (192.564, 136.62)
    SIGNOFF FAIL pyu_top (not signed off): 29 passed; failed: ir

    pyu_top drop/VDD pass 1.6737 % (at most 1.7), 11.7 mV at load_slew14185 (183.168, 136.35)
    pyu_top setup/func/SS pass 0.003555 ns, m_axi_rdata[99] to u_axi_r.beat_data[99]
    pyu_top setup/shift/SS pass 0.037703 ns, u_clkgen.enable_q[1] to g_pair[1].u_gate.u_icg/ENA
    pyu_top hold/func/FF pass 0.010499 ns, apb_pwdata[4] to u_regs.period[4]

The top misses its 1.7% share on VSS by 0.019%. The ``--only slack,ir`` run
of P04 had read 1.635% on the same layout, so ``pyu_top:ir`` had left the
pending list, and the whole run therefore reads FAIL rather than OPEN. The
whole run's power comes from the bench's workload activity, which in R13
read 5.7% above the run without the bench (4.715% against 4.46%) and here
5.1%. The row is back in ``signoff/pending`` with this figure.

Own checks
----------

::

    PASS hold_buffer_area   4.92% of cell area (165.9 um2 in 2191 hold buffers, of 3375.0 um2), under 7%
    PASS hold_buffer_area   6.25% of cell area (140.8 um2 in 1693 hold buffers, of 2251.7 um2), under 7%
    PASS drop_VDD   0.556% of 0.7 V (3.89 mV at load_slew14183, 182.8440 136.3500 um) ... at most 1.7%
    PASS drop_VSS   0.627% of 0.7 V (4.39 mV at load_slew14119, 100.7370 134.4600 um) ... at most 1.7%
    FAIL setup_func             SS WNS -19.4 ps TNS -45.0 ps, u_part2/u_waitq.g_thread[6].prio_q[1]$_DFFE_PP_ to scan_out[13]
    FAIL hold_func              SS WNS -17.9 ps TNS -119.3 ps, m_axi_arready to u_axi_ar.skid_data[0]$_DFFE_PP_
    PASS setup_shift            SS WNS +28.3 ps TNS 0.0 ps, u_reset.reset_west_n$_DFF_P_ to m_axi_arvalid
    PASS spread_shift_clk0      SS 119.7 ps over 10595 clock pins (8 SRAM), ... limit 120.0 ps
    FAIL spread_shift_clk2      SS 120.1 ps over 8220 clock pins (8 SRAM), ... limit 120.0 ps
    FAIL spread_shift_clk3      SS 120.1 ps over 8220 clock pins (8 SRAM), ... limit 120.0 ps
    FAIL hold_func              FF WNS -12.2 ps TNS -1082.6 ps, m_axi_rdata[107] to u_axi_r.beat_data[107]$_DFF_P_

The scan shift simulations through every chain of both levels, the
four-state reset simulations and BIST over APB on the final netlists pass.
Flat timing still fails, much closer than in R13: the partitions' registers
now lie later (partition 1's earliest at 639.0 ps against 583.0 ps), nearer
the top's, so the one mean over both levels moves less from each level's
own. The same move took phases 2 and 3 0.1 ps over the 120-ps spread.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R13
     - R14
   * - sign-off drop VDD, VSS
     - 4.715%, 4.518%
     - 1.674%, 1.719%
   * - sign-off setup func, shift
     - +0.1 ps, +5.1 ps
     - +3.6 ps, +37.7 ps
   * - sign-off hold
     - +10.1 ps
     - +10.5 ps
   * - hold buffers
     - 6.52%
     - 6.25%
   * - shift-mode drop VDD, VSS
     - 1.686%, 1.495%
     - 0.556%, 0.627%
   * - flat setup, hold (func, SS)
     - -95.8 ps, -76.2 ps
     - -19.4 ps, -17.9 ps
   * - phase spreads 0 to 3
     - 132.8 to 118.2 ps
     - 119.7, 118.9, 120.1, 120.1 ps
   * - cells, cell area, power
     - 18,267, 2,247.3 um2, 116.5 mW
     - 18,210, 2,251.7 um2, 117.0 mW

The partition's figures are R13's: setup +15.4 ps, hold +10.4 ps, drop
0.496%, hold buffers 4.92%. The hand-off views were not built from this run.
A clean checkout of ``0af0384`` passed ``make ci`` (17 steps) in 27 minutes.
