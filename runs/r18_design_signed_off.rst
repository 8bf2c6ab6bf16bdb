R18: both levels and every own check pass
=========================================

Run R18 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
``21fdc86``, placed beside the lock folder, with an empty build folder. It
carries the level alignment of runs L01 to L06: the top's tree balanced
against the partition's flops, the partition's scan outputs at 400 ps in
func mode, the ECO's repair with a margin on the bus outputs, no partition
clock skew, and the hold cell trim taking the smallest cells first. The
build reproduced R17's partition and L06's top byte for byte (final DEFs).
It took 78 minutes, with ``make ci`` on another checkout beside it::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pyu_top: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: both levels and 10 own checks passed

From the sign-off reports::

    pyu_part setup/func/SS   0.018031 ns, core_yield_timeout[0] to u_ingress.g_entry[3].value_q[140]
    pyu_part hold/func/FF    0.008885 ns, u_readyq.ready_q[8] to u_readyq.first_q[64]/SI
    pyu_part drop/VDD        0.51643 % (at most 0.7);  drop/VSS 0.48557 %
    pyu_top  setup/func/SS   0.018709 ns, m_axi_arready to u_axi_ar.head_data[39]
    pyu_top  setup/shift/SS  0.073276 ns, u_clkgen.enable_q[1] to g_pair[1].u_gate.u_icg/ENA
    pyu_top  hold/func/FF    0.009098 ns, bus_in[272] to u_bus_west.q[272]
    pyu_top  hold/shift/FF   0.0106 ns, u_fill.fill_data[30] to u_fill.fill_data[26]/SI
    pyu_top  drop/VDD        1.4191 % (at most 1.7), 9.93 mV at output2868 (341.172, 150.39)
    pyu_top  drop/VSS        1.4824 % (at most 1.7), 10.4 mV at load_slew9244 (246.645, 136.62)
    pyu_top  port_skew/func/SS/clk  0.014786 ns (at most 0.04165), mean 0.6299 ns; 0 of 1397 port registers over

From the project's own checks::

    PASS hold_buffer_area   4.89% of cell area (164.8 um2 in 2181 hold buffers, of 3369.2 um2), under 7%   (partition)
    PASS hold_buffer_area   6.94% of cell area (163.2 um2 in 2284 hold buffers, of 2352.7 um2), under 7%   (top)
    PASS slvt_share         11.15% (partition), 19.09% (top), at most 35%
    PASS drop_VDD 0.496%, drop_VSS 0.475% (partition, shift), drop_VDD 0.470%, drop_VSS 0.493% (top, shift)
    PASS setup_func   SS WNS +7.0 ps, m_axi_arready to u_axi_ar.head_data[39]          (flat)
    PASS hold_func    SS WNS +18.1 ps; FF +9.4 ps                                      (flat)
    PASS setup_shift  SS WNS +39.2 ps; hold_shift SS +13.7 ps, FF +9.4 ps              (flat)
    PASS spread_shift_clk0 to 3   SS 94.9, 93.5, 95.6, 95.8 ps; FF 52.2, 49.3, 51.2, 51.3 ps
    PASS scan shift pyu_part phase 0, phase 3, pyu_top; reset (RTL and netlists); bist 32 of 32 banks

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R16
     - R18
   * - top setup func, shift (sign-off)
     - +7.8, +10.7 ps
     - +18.7, +73.3 ps
   * - top hold (sign-off)
     - +10.4 ps
     - +9.1 ps
   * - partition setup, hold (sign-off)
     - +15.4, +10.4 ps
     - +18.0, +8.9 ps
   * - top drop VDD, VSS
     - 1.462%, 1.573%
     - 1.419%, 1.482%
   * - top clock latency (mean, SS)
     - 709.5 ps
     - 629.9 ps
   * - top cells, cell area
     - 18,117, 2,269.1 um2
     - 19,504, 2,352.7 um2
   * - top hold buffers, SLVT share
     - 6.06%, 24.03%
     - 6.94%, 19.09%
   * - flat timing setup, hold at SS
     - -33.5, -28.8 ps
     - +7.0, +18.1 ps
   * - phase spreads at SS
     - 118.4 to 119.9 ps
     - 93.5 to 95.8 ps

The design is signed off as a whole for the first time. The margins that
remain thinnest are the top's hold buffers (6.94% against 7%, about 1.4 um2
of hold cells) and hold at FF at both levels (8.9 and 9.1 ps). The pictures
in ``doc/images`` and ``runs/signoff.csv`` come from this run. Not run here:
the hand-off views, which are release 1.2's (run H03).
