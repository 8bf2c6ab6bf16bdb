R26: release 1.5, both levels signed off with STATUS[8] mended
==============================================================

Run R26 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``7afebf2``, placed beside the lock folder, with an empty build folder.
It carries STATUS[8] with the command refusal taken in (``1fe274a``), the
east bus band at 40% and the ECO's port register clocks (``8861d4c``), and
the bench tests ``rst_ready`` and ``rst_in_preset``. It took 22
minutes, with ``make ci`` on another clean checkout beside it (17 passed
in 14 minutes). The
partition repeated run R19's layout, and the top repeated R24's third
layout cell for cell::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pyu_top: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: both levels and 10 own checks passed

Run R25, the same command on ``8861d4c`` a commit earlier, gave the same
verdicts and figures, but one of the top's 30 mutants survived::

    6,all,survived,,rtl/pyu_top_cdc_handshake.sv:71: u_cdc.u_settings.dst_load stuck at 1

With that load stuck, the clk side takes the settings' held word in every
cycle, also while presetn is low, so a reset of ``rst_n`` inside one of
``presetn`` let the readies open on the old CTRL = 1. The bench's new test
``rst_in_preset`` fails on that mutant and passes on the RTL (``571e1d3``),
and R26 was run on it.

From the sign-off reports::

    pyu_part setup/func/SS   0.024867 ns, core_yield_lines[81] to u_ingress.g_entry[3].value_q[81]
    pyu_part hold/func/FF    0.009435 ns, u_ingress.g_entry[3].value_q[63] to u_ingress.g_entry[2].value_q[58]/SI
    pyu_part drop/VDD        0.48071 % (at most 0.7);  drop/VSS 0.49214 %
    pyu_top  setup/func/SS   0.026758 ns, u_bus_west.q[290] to u_bus_east.q[290]
    pyu_top  setup/shift/SS  0.071178 ns, u_fill.fill_data[94] to u_part3/fill_data[94]
    pyu_top  hold/func/FF    0.009496 ns, u_cdc.u_status.held[43] to u_axi_ar.head_data[27]/SI
    pyu_top  drop/VDD        1.2966 % (at most 1.7), 9.08 mV at rebuffer6707 (161.325, 135.81)
    pyu_top  drop/VSS        1.3319 % (at most 1.7), 9.32 mV at rebuffer8011 (154.98, 136.62)
    pyu_top  port_skew/func/SS/clk  0.025992 ns (at most 0.04165), mean 0.4356 ns
    pyu_top  mutants         30 of 30 caught, control 20 of 20
    pyu_top  crossings       note: listed with a reason, and not verified: other/rst_n

From the project's own checks, all of which passed::

    PASS hold_buffer_area   4.49% (partition), 4.91% (top, 112.9 um2 in 1510 hold buffers)
    PASS slvt_share         10.30% (partition), 10.27% (top)
    PASS drop_VDD 0.478%, drop_VSS 0.470% (partition, shift); drop_VDD 0.541%, drop_VSS 0.557% (top, shift)
    PASS setup_func   SS WNS +6.6 ps, u_axi_ar.head_data[13] to m_axi_araddr[19]      (flat)
    PASS hold_func    SS WNS +24.1 ps; FF +10.4 ps                                   (flat)
    PASS spread_shift_clk0 to 3   SS 111.9, 105.9, 106.1, 106.3 ps; FF 71.5, 60.4, 60.6, 60.7 ps
    PASS scan shift pyu_part phase 0, phase 3, pyu_top; reset (RTL and netlists); bist 32 of 32 banks

Mean clock arrival at SS by region (flat timing)::

    top u_cdc       420.6    top u_bus_west  422.3    top u_axi_r    423.3    top u_bus_east  441.2
    top u_node3     441.2    top g_node1[0]  455.5    top u_fill     477.8    top g_column[3] 478.3
    u_part0 flops   438.7    u_part6 flops   453.6    u_part0 SRAM   516.4    u_part6 SRAM   531.2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R23 (release 1.4)
     - R26 (release 1.5)
   * - top drop VDD, VSS (sign-off)
     - 1.386%, 1.664%
     - 1.297%, 1.332%
   * - top setup func, shift; hold (sign-off)
     - +26.7, +86.7; +11.4 ps
     - +26.8, +71.2; +9.5 ps
   * - top port skew at SS (sign-off)
     - 28.9 ps
     - 26.0 ps
   * - top cells, cell area
     - 18,754, 2,251.0 um2
     - 19,541, 2,297.6 um2
   * - top hold buffers
     - 4.56%
     - 4.91%
   * - top power with the partitions
     - 113.16 mW
     - 112.38 mW
   * - flat setup, hold at SS
     - +20.2, +27.8 ps
     - +6.6, +24.1 ps
   * - phase 0 spread at SS
     - 105.8 ps
     - 111.9 ps
   * - top regions, partition flops (flat, SS)
     - 405.9 to 448.8, 419.5 to 427.2 ps
     - 420.6 to 479.9, 438.3 to 453.6 ps

The top's drop fell by 0.33 points on VSS. The worst point moved from
(101.1, 135.0) um to (155.0, 136.6) um in the spine channel, and the layout
differs from R23's everywhere after global placement, so what moved the
figure was not separated. Flat setup lost 13.6 ps at the AXI4 address
outputs and the phase 0 spread grew by 6.1 ps, from the west column's
earliest register (415.0 ps) to partition 0's SRAMs (526.9 ps); neither
was traced further. Region arrivals rose by 15 to 30 ps, with column 3's
node and registers and the fill register the latest top regions.

``make handoff HANDOFF_RUN=R26`` on the same build folder wrote 62 views
and their manifest in 77 s, 38 marked as estimates. The manifest names
commit ``7afebf2`` as modified, because the release run renews
``runs/signoff.csv`` in its checkout. For a sharp rising edge the top's
functional model at SS gives 534.2 ps as its longest ``clk`` tree path and
382.8 ps as its shortest. The hand-off sessions read the top's functional
setup at SS as +3.6 ps, 23.2 ps under sign-off's figure.
