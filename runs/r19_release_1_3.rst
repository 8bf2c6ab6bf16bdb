R19: release 1.3, the clock trunk, with the top's drop over its share
=====================================================================

Run R19 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``d84a2af``, placed beside the lock folder, with an empty build folder.
It carries the clock distribution of runs T02 to T05: the trunk along the
spine on spaced M6 tracks, a gate for each spine region, the taps balanced
below the trunk, the partition's LVT tree, and the ECO's trim over every
hold cell. It took 63 minutes, with ``make ci`` on another clean checkout
beside it. The partition repeated run T03's and the top run T05's layout
(same cell counts and slacks at every stage), apart from the trunk buffers'
new names. The partition's final DEF and GDS are byte for byte those of the
scratch build folder of runs T03 to T05, which held earlier stages, and of
the CI run's clean build; the top's final DEF equals the CI run's::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pyu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record
    signoff: failed: pyu_top

From the sign-off reports::

    pyu_part setup/func/SS   0.024867 ns, core_yield_lines[81] to u_ingress.g_entry[3].value_q[81]
    pyu_part hold/func/FF    0.009435 ns, u_ingress.g_entry[3].value_q[63] to u_ingress.g_entry[2].value_q[58]/SI
    pyu_part drop/VDD        0.48071 % (at most 0.7);  drop/VSS 0.49214 %
    pyu_top  setup/func/SS   0.035142 ns, u_bus_west.q[14] to u_bus_east.q[14]
    pyu_top  setup/shift/SS  0.084864 ns, u_clkgen.enable_q[3] to g_pair[3].u_gate.u_icg/ENA
    pyu_top  hold/func/FF    0.007803 ns, m_axi_rdata[105] to u_axi_r.beat_data[105]
    pyu_top  hold/shift/FF   0.010833 ns, m_axi_rdata[105] to u_axi_r.beat_data[105]
    pyu_top  drop/VDD        1.5944 % (at most 1.7), 11.2 mV at load_slew10345 (166.644, 135.27)
    pyu_top  drop/VSS        1.728 % (at most 1.7), 12.1 mV at load_slew10151 (90.396, 135)
    pyu_top  port_skew/func/SS/clk  0.035782 ns (at most 0.04165), mean 0.4303 ns; 0 of 1397 port registers over
    pyu_top  slew/func/TT    36.593 ps (at most 60); 0 of 2533 pins over

From the project's own checks, all of which passed::

    PASS hold_buffer_area   4.49% of cell area (149.1 um2 in 2035 hold buffers, of 3321.5 um2)   (partition)
    PASS hold_buffer_area   2.51% of cell area (54.9 um2 in 752 hold buffers, of 2187.9 um2)     (top)
    PASS slvt_share         10.30% (partition), 12.49% (top)
    PASS drop_VDD 0.478%, drop_VSS 0.470% (partition, shift); drop_VDD 0.565%, drop_VSS 0.591% (top, shift)
    PASS setup_func   SS WNS +22.5 ps, u_bus_west.q[14] to u_bus_east.q[14]          (flat)
    PASS hold_func    SS WNS +13.3 ps; FF +10.6 ps                                   (flat)
    PASS spread_shift_clk0 to 3   SS 114.8, 105.8, 106.9, 106.2 ps; FF 76.5, 60.4, 61.4, 60.8 ps
    PASS scan shift pyu_part phase 0, phase 3, pyu_top; reset (RTL and netlists); bist 32 of 32 banks

Mean clock arrival at SS by region (flat timing)::

    top u_clkgen   413.7    top u_bus_west  420.8    top u_axi_r    421.7    top u_bus_east  429.1
    top u_node3    430.3    top g_node1[0]  447.6    top u_fill     453.1    top g_column[3] 468.3
    u_part0 flops  438.7    u_part3 flops   430.7    u_part0 SRAM   516.4    u_part3 SRAM    508.4

The top's static drop on VSS is 0.028 points over its share, at a point in
the spine channel beside the trunk's second buffer. R18 read 1.482% there
with the builder's tree, at (246.645, 136.62) um. The top's own power fell
(24.1 mW against 25.3 mW), so the rise comes from where the current is
drawn, not from how much. A window of 30 by 20 um around the point draws
about 2 mW in 6,667 cells, mostly bus and fill repeaters and the leaf buffers
of spine columns 0 and 1, which the regional gates now build in the channel;
the five trunk buffers draw 0.11 mW in all. The miss stands in
``signoff/pending``, and no fix was tried in this run.

The clock network power of the whole design is the top's ``clock_power_mw``
and eight times the partition's, as sign-off reports them for the bench's
sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - R18
     - R19
     - target
   * - mean clock arrival of the top's port registers at SS
     - 629.9 ps
     - 430.3 ps
     - at most 500 ps, met
   * - partition flops after the ``clk`` pin at SS (balance view)
     - 223 ps
     - 160.5 ps
     - about 165 ps (specification), met
   * - hold buffer area, top and partition
     - 6.94%, 4.89%
     - 2.51%, 4.49%
     - at most 5.0% and 4.89%, met
   * - clock network power, whole design
     - 2.456 + 8 x 1.615 = 15.38 mW
     - 2.172 + 8 x 1.256 = 12.22 mW (-20.5%)
     - at least 15% lower, met
   * - ``power_mw`` at ``pyu_top``
     - 117.44 mW
     - 113.11 mW
     - below R18, met
   * - sign-off setup at SS, func, partition and top
     - +18.0, +18.7 ps
     - +24.9, +35.1 ps
     - at least +15 ps, met
   * - sign-off hold at FF, partition; top func, shift
     - +8.9; +9.1, +10.6 ps
     - +9.4; +7.8, +10.8 ps
     - at least +5 ps, met
   * - phase spreads at SS
     - 93.5 to 95.8 ps
     - 105.8 to 114.8 ps
     - at most 120 ps, met
   * - port skew at SS
     - 14.8 ps
     - 35.8 ps
     - at most 41.65 ps, met
   * - clock slew
     - within 60 ps
     - 36.6 ps
     - at most 60 ps, met
   * - top static drop VDD, VSS
     - 1.419%, 1.482%
     - 1.594%, 1.728%
     - at most 1.7%, VSS missed
   * - SIGNOFF PASS both levels, own checks, flat timing
     - met
     - partition PASS, top FAIL on drop/VSS; own checks and flat timing pass
     - missed

``make handoff HANDOFF_RUN=R19`` on R19's build folder wrote 62 views and
their manifest in 207 s, 38 marked as estimates, with the pin orders matching
the floorplan settings on every edge. The manifest names commit ``d84a2af``
as modified, because the release run renews ``runs/signoff.csv`` in its
checkout. The top's SS model gives 524 ps as its longest ``clk`` tree path
and 383 ps as its shortest (R18: 706 and 566 ps).

The design as of R19 is not signed off; release 1.2 (run R18) stays the
signed-off release. The pictures in ``doc/images`` and ``runs/signoff.csv``
come from this run. Not run here: the stricter antenna check (not
applicable on this kit) and any fix of the drop.
