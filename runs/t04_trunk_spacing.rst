T04: the trunk on spaced tracks
===============================

Run T04 laid out the top again with run T03's fixes: the trunk and the pair
gates' nets at the least width with twice the spacing, and ``pclk``'s port
net given to the tree builder. The partition was T03's, unchanged. Both
levels routed with no violation. We then ran ``make flat-timing``,
``make check-cells-top`` and ``signoff run --only timing,power`` on the top,
and ``signoff run --only timing,power`` on the partition.

The router kept the rule: 18 um of the ruled wires were left at the least
spacing near pins, against all of them in T03. Each trunk segment's wire now
extracted at 18 to 25 fF against 10.6 to 13.6 fF estimated, so the east end
still came about 60 ps later than balanced (trunk buffer outputs at SS,
estimate against extraction: 41 and 39, 80 and 90, 111 and 137, 143 and 185,
173 and 233 ps). On the extracted wires the routed top needed no hold
repair (setup +17.3 ps, hold +11.5 ps before the ECO), and the ECO's trim
took out 829 hold cells.

From ``make flat-timing`` (SS, mean clock arrival)::

    top u_bus_west  420.7 ps    top u_axi_r     421.6 ps    top u_clkgen   413.7 ps
    top g_node1[0]  447.6 ps    top g_node1[3]  467.6 ps    top u_fill     453.2 ps
    top u_bus_east  429.2 ps    top u_node3     430.3 ps    top g_column[3] 468.3 ps
    u_part0 flops   438.8 ps    u_part3 flops   430.7 ps    u_part0 SRAM   516.4 ps
    PASS setup_func  SS WNS +22.4 ps;  hold_func FF WNS +10.6 ps
    PASS spread_shift_clk0 to 3  SS 114.8, 105.8, 106.9, 106.2 ps;  FF 76.5, 60.4, 61.4, 60.8 ps

From ``make check-cells-top``::

    PASS hold_buffer_area   5.76% of cell area (130.3 um2 in 1587 hold buffers, of 2263.4 um2), under 7%
    INFO hold buffers   513    38.9 um2 logic to register u_bus_west
    INFO hold buffers   475    42.0 um2 port bus to logic
    INFO hold buffers   242    18.8 um2 logic to pyu_part input
    INFO hold buffers   124    11.1 um2 port m_axi to register u_axi_r
    INFO hold buffers   103     7.8 um2 port core to pyu_part input

The bus inputs keep two HB3xp67 cells a bit and 51 ps of hold above the
margin (``bus_in[100]`` at FF on the ECO's extraction). Their setup slack is
now over 100 ps, the bound under which the ECO trims hold cells, so the trim
passed them by. The ECO now takes in every hold cell (``eco_trim_setup``).

The top's sign-off run failed on parasitics: the trunk's buffers had the
same names as their output nets (``clock_trunk_0``), and the trunk nets were
read without parasitics, which showed as a setup miss of 48 ps from
``u_bus_west`` to ``u_bus_east`` and as port skew over the window at SS. The
netlist simulation refused the netlist for the same reason. The buffers now
have names of their own. The flow's own reports and flat timing, which read
the layout tool's SPEF, were not affected. Its clock slew was 36.6 ps at
most, against 60.

The partition's sign-off (``--only timing,power``): setup +24.9 ps, hold
+9.4 ps at FF, clock network power 1.256 mW (R18 1.615 mW), total power
11.132 mW (R18 11.517 mW), mean clock arrival 183.9 ps at SS with its SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R18
     - T03
     - T04
   * - top registers' mean latency at SS
     - 630 ps (sign-off)
     - 400 to 494 ps (extracted taps)
     - 414 to 468 ps (flat)
   * - partition flops' latency after the pin at SS
     - 223 ps
     - 160.5 ps
     - 160.5 ps
   * - phase spreads at SS
     - 93.5 to 95.8 ps
     - not run
     - 105.8 to 114.8 ps
   * - clock slew at the top
     - within 60 ps
     - 429 ps (``pclk``)
     - 36.6 ps
   * - top global route setup, overflow
     - not recorded, 0
     - +18.6 ps, 1
     - +7.2 ps, 1
   * - top routed setup, hold before the ECO
     - not recorded
     - +5.2, -6.8 ps
     - +17.3, +11.5 ps
   * - top ECO setup, hold
     - +15.1, +10.3 ps
     - +10.1, +9.9 ps
     - +22.4, +11.5 ps
   * - top hold buffers
     - 6.94%
     - 9.91%
     - 5.76%
   * - partition hold buffers
     - 4.89%
     - 4.49%
     - 4.49%
   * - partition clock power
     - 1.615 mW
     - 1.256 mW
     - 1.256 mW

Not run: the top's power (the netlist with clashing names stopped it),
hence its clock power.
