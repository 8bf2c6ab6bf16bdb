R23: release 1.4, both levels signed off with the mended top
============================================================

Run R23 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``e65b368``, placed beside the lock folder, with an empty build folder.
It carries the top RTL of run R20 (every handshake input gated with its port,
the BIST command's refusal held until ``pclk`` echoes a reset token, the
status copies masked and never loaded while changing), the ECO's AXI4 input
margin, the crossing entry for the reset pin, and the bench's refused store
on every core. It took 27 minutes, with ``make ci`` on another clean
checkout beside it (17 passed in 17 minutes). The partition repeated run
R19's layout and the top run R20's, cell for cell::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pyu_top: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: both levels and 10 own checks passed

From the sign-off reports::

    pyu_part setup/func/SS   0.024867 ns, core_yield_lines[81] to u_ingress.g_entry[3].value_q[81]
    pyu_part hold/func/FF    0.009435 ns, u_ingress.g_entry[3].value_q[63] to u_ingress.g_entry[2].value_q[58]/SI
    pyu_part drop/VDD        0.48071 % (at most 0.7);  drop/VSS 0.49214 %
    pyu_top  setup/func/SS   0.026672 ns, m_axi_arready to u_axi_ar.skid_valid
    pyu_top  setup/shift/SS  0.08669 ns, u_fill.fill_data[71] to u_part3/fill_data[71]
    pyu_top  hold/func/FF    0.011375 ns, apb_pwdata[9] to u_regs.period[9]
    pyu_top  drop/VDD        1.3864 % (at most 1.7), 9.7 mV at load_slew10073 (101.088, 135.27)
    pyu_top  drop/VSS        1.6644 % (at most 1.7), 11.7 mV at load_slew10073 (101.088, 135)
    pyu_top  port_skew/func/SS/clk  0.028857 ns (at most 0.04165), mean 0.4184 ns
    pyu_top  mutants         30 of 30 caught, control 20 of 20
    pyu_top  crossings       note: listed with a reason, and not verified: other/rst_n

From the project's own checks, all of which passed::

    PASS hold_buffer_area   4.49% (partition), 4.56% (top, 102.6 um2 in 1423 hold buffers)
    PASS slvt_share         10.30% (partition), 10.29% (top)
    PASS drop_VDD 0.478%, drop_VSS 0.470% (partition, shift); drop_VDD 0.558%, drop_VSS 0.655% (top, shift)
    PASS setup_func   SS WNS +20.2 ps, m_axi_arready to u_axi_ar.skid_valid       (flat)
    PASS hold_func    SS WNS +27.8 ps; FF +10.6 ps                                (flat)
    PASS spread_shift_clk0 to 3   SS 105.8, 105.6, 106.6, 105.3 ps; FF 60.3, 60.1, 61.1, 59.8 ps
    PASS scan shift pyu_part phase 0, phase 3, pyu_top; reset (RTL and netlists); bist 32 of 32 banks

Mean clock arrival at SS by region (flat timing)::

    top u_cdc       407.7    top u_bus_west  409.4    top u_axi_r    408.7    top u_bus_east  412.3
    top u_node3     429.9    top g_node1[0]  435.7    top u_fill     430.3    top g_column[3] 448.8
    u_part0 flops   420.3    u_part7 flops   427.2    u_part0 SRAM   497.9    u_part4 SRAM    504.8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R19 (release 1.3)
     - R23 (release 1.4)
   * - top drop VDD, VSS (sign-off)
     - 1.594%, 1.728%
     - 1.386%, 1.664%
   * - top setup func, shift; hold (sign-off)
     - +35.1, +84.9; +7.8 ps
     - +26.7, +86.7; +11.4 ps
   * - top cells, cell area
     - 17,840, 2,187.9 um2
     - 18,754, 2,251.0 um2
   * - top hold buffers
     - 2.51%
     - 4.56%
   * - top clock power, whole design clock power
     - 2.172 mW, 12.22 mW
     - 2.275 mW, 12.32 mW
   * - top power with the partitions
     - 113.11 mW
     - 113.16 mW
   * - flat setup, hold at SS
     - +22.5, +13.3 ps
     - +20.2, +27.8 ps
   * - top regions, partition flops (flat, SS)
     - 413.7 to 468.3, 430.7 to 441.0 ps
     - 405.9 to 448.8, 419.5 to 427.2 ps
   * - top mutants caught
     - 100%
     - 100%

The top's drop passes with 0.036 points to spare on VSS, at the same place
in the spine channel as R19's worst point. R19 read 1.728% on a top of the
same grid. The figures of the two runs are not from the same netlist, and
this run's worst point draws differently; what moved the figure was not
separated from the change of layout. The drop is the thinnest margin of the
release, with hold at FF (+9.4 ps in the partition, +11.4 ps at the top).

``make handoff HANDOFF_RUN=R23`` on the same build folder wrote 62 views and
their manifest in 87 s, 38 marked as estimates. The manifest names commit
``e65b368`` as modified, because the release run renews
``runs/signoff.csv`` in its checkout. For a sharp rising edge the top's
functional model at SS gives 509.5 ps as its longest ``clk`` tree path and
371.8 ps as its shortest.
