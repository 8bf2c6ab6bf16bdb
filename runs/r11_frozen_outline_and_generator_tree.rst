R11: frozen outline, hold delay cells and the generator on the register tree
============================================================================

Run R11 builds both levels from an empty build folder after five changes,
each aimed at a miss of run R10's sign-offs:

- the partition keeps its frozen outline of 66.240 x 122.112 um instead of
  being sized again from the netlist (R3-11)
- hold repair may use the kit's hold delay cells HB1xp67 to HB4xp67 (R3-12)
- every register of the shift clock generator stays on the register tree
  (R3-13)
- placement buffers every input port that ``buffer_ports`` passed over,
  ``scan_en`` among them (R3-14)
- the partition's core link inputs take 480 ps outside, not 440 (R3-15)

The layout inputs are those of commit ``1d66ba2``. The shift constraints of
``dc9a1ac`` (R3-16) came after the layout and change only the sign-off's
timing in shift mode.

Layout
------

The partition planned 62.9% in the frozen outline (the netlist alone would
have sized it at 66.816 x 122.688 um again) and routed with 0 violations. The
top went back to the frozen die of 342.720 x 263.808 um (90,412.3 um2).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Partition
     - Top
   * - Cells, area
     - 23,408, 3,375.0 um2 (R10: 24,429, 3,485.5)
     - 21,063, 2,497.8 um2 (R10: 21,626, 2,583.3)
   * - Global route setup SS / hold FF before repair
     - -46.0 / +3.1 ps
     - -235.5 / -26.5 ps
   * - After detailed routing (setup SS / hold FF)
     - +4.2 / +10.2 ps
     - -82.3 / +12.1 ps
   * - After the ECO, flow's timing
     - +10.2 / +10.1 ps
     - -10.3 / +12.0 ps
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 10.62%
     - 16.65%
   * - Hold buffer area (limit 7%)
     - 4.92%, 2,191 cells (R10: 7.53%, 3,159)
     - 13.91%, 4,542 cells (R10: 17.53%, 5,295)

The top went into detailed routing at -82.3 ps, at ``u_axi_ar.head_data``
behind the request tree's root, and not within the 20 ps or so that a planned
spine would allow; the ECO then took it to -10.3 ps. The flow's last
misses are the ``core_yield_lines`` inputs of the partitions::

    u_part1/core_yield_lines[110] (pyu_part)  1092.11 1102.45  -10.35 (VIOLATED)
    u_part0/core_yield_lines[110] (pyu_part)  1092.53 1102.46   -9.93 (VIOLATED)

The path counts from ``u_bus_east.q[224]``, the top's register at the mean,
752 ps after ``clk`` with the late derate, and ends at ``u_part1/clk``, 345 ps
after ``clk`` with the early one. Inside the partition the same input passes
three hold delay cells (57, 39 and 107 ps at SS), which hold repair put there
for the entry registers of the yield queue. The sign-off's extraction reads
these paths a few ps better and passes them (below), so the flow's figure
stands under its own key, ``pyu_top_flow_slack``.

Hold buffers
------------

With the delay cells the partition's hold buffers pass (4.92%, 165.9 um2),
and the top's fall from 17.53% to 13.91%. The top's classes, from
``make check-cells-top``::

    INFO hold buffers  1933   143.9 um2 logic to logic
    INFO hold buffers   785    56.8 um2 pyu_part output to logic
    INFO hold buffers   581    45.5 um2 logic to register u_bus_west
    INFO hold buffers   330    29.0 um2 port bus to logic

The partition outputs, the first bus stage and ``bus_in`` are port paths,
counted from one reference 700 ps down a tree that is derated 5% each way.
The top stays open until its clock structure lowers that latency.

Sign-off
--------

``signoff run signoff/pyu_part.toml`` on the R11 partition failed only
two items that follow from the run itself: the pending row of the outline
goal, which now passes, and the recorded figures of R10::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        4 of 5 items passed
          fail pending/*: nothing fails under the pending row pyu_part:goals: remove the row
    FAIL  record       19 of 23 items passed
          fail cell_area_um2: 3375, recorded as 3485.5 (within 69.7)
    figures: ... die_area_um2=8088.7 cell_area_um2=3375 setup_slack_ns=0.015405 hold_slack_ns=0.010364

The top's timing checks (``--only slack,clocks,electrical,sdc``) with the
shift constraints of R10::

    OPEN  slack        35 of 36 items passed
          fail output_setup/shift/SS: -0.033652 ns (at least 0), g_column[2].u_column.part_rst_n[0]$_DFF_P_/QN to core2_ls_rvalid
    PASS  clocks       (apart from its pending row)
    PASS  electrical   (apart from its pending row)
    OPEN  sdc          21 of 23 items passed
          fail input_delay/shift: scan_in[12] ... [-0.06429, 1.236] ns against the mean clock arrival at SS

The phase 1 reference's latency in the effective constraints was 0.634018 ns,
and 0.634018 + 0.06429 = 0.698308 ns is the sign-off's figure
``clock_arrival_shift_clk0_shift_SS_ns`` (0.6983078). Phases 2 and 3 add up
to the same figure, and R10's did too (0.685278 + 0.03111 = 0.7164, its phase
0 mean). The sign-off measures these ports against phase 0's mean, so the
references now take that latency (R3-16). With it, ``--only slack,sdc``::

    PASS  slack        (apart from its pending row)
    PASS  sdc          (apart from its pending row)
    figures: period_ns=0.833 setup_slack_ns=0.001353 hold_slack_ns=0.011075

The top's shift setup now has 1.4 ps to spare. The bench's drain fix (the
fill_sweep miss of R10) was checked with ``--only gatesim`` on the R11 top.

Own checks
----------

Flat timing on the R11 layouts, with the new shift constraints::

    FAIL setup_func  SS WNS -92.1 ps, g_column[0].u_column.part_rst_n[0]$_DFF_P_ to core0_ls_rvalid
    FAIL hold_func   SS WNS -69.5 ps, m_axi_arready to u_axi_ar.head_data[33]$_DFFE_PP_
    FAIL setup_shift SS WNS -283.9 ps, u_clkgen.shift_enable$_DFFE_PP_ to u_part3/u_banks...u_ram
    FAIL hold_shift  SS WNS -64.7 ps, m_axi_arready to u_axi_ar.head_data[33]$_DFFE_PP_
    FAIL spread_shift_clk0  SS 127.8 ps, 579.3 ps at u_part1/u_readyq.ready_q[5] to 707.2 ps at g_node1[3]...
    FAIL hold_func   FF WNS -25.4 ps, m_axi_rdata[122] to u_axi_r.beat_data[122]$_DFF_P_

Flat timing counts every port from one mean over both levels, while each
level's sign-off counts from its own, so its port misses are not those of
either sign-off. The shift setup from ``u_clkgen.shift_enable`` into the
partitions' SRAM enables is a path that the partition's view leaves out,
because the view is written with ``scan_en`` held at 0. The shift enable
changes two clk cycles before any gate opens, but no exception or proof for
that stands yet. Phase 0's spread grew from 108.4 to 127.8 ps because the
partition's tree now reaches its earliest registers 191 ps after its pin
(R10: 222 ps).

Not run on R11's own build folder: the whole top sign-off and the hand-off,
which the release run below makes from a clean checkout.
