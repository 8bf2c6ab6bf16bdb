T03: the trunk routed, and later than balanced
=============================================

Run T03 laid out both levels with run T02's fixes (no rule on the trees
below the taps nor on the pair gates' nets, partition ECO margin 18 ps), in
an empty build folder. Both levels routed with no violation.

What the stages read::

    partition  route setup +15.2 ps, ECO setup +18.8 ps, hold +10.6 ps, 22,780 cells, no cell added by the ECO
    partition  hold buffers 4.49% of cell area (149.1 um2 in 2,035)
    top        clock tree stage setup +52.4 ps, hold +10.0 ps; taps balanced to 384.1 ps (377.3 to 397.8)
    top        global route setup +18.6 ps, hold +10.0 ps, overflow 1 (M6)
    top        routed, 0 violations; extracted: setup +5.2 ps, hold -6.8 ps
    top        ECO: 1,794 hold buffers in three rounds, setup +10.1 ps, hold +9.9 ps
    top        hold buffers 9.91% of cell area (234.4 um2 in 2,994), 143 pins over their slew limit

We read the taps' latencies on the routed top, once with the placement
estimates that balanced them and once with the extraction that the ECO read
(SS, mean of up to 64 clock pins below each tap)::

    tap                        estimate   extracted
    g_pair[0] (partition pins)  228.1      296.0
    g_pair[3]                   213.1      287.6
    u_gate_west                 381.5      410.5
    g_spine_column[0]           379.5      433.8
    g_spine_column[3]           393.7      489.2
    g_spine_node2[1]            389.4      493.8
    u_gate_east                 376.9      464.3

Along the trunk the error grows from 0 at the port to 80 ps at its east end.
Each trunk stage's wire took 14 to 24 ps extracted against 5 to 9 ps
estimated, because the wire capacitance of a segment was 25.7 fF against
10.6 fF (``clock_trunk_1``, 83 um). The DEF writes every trunk wire as
``TAPER``, and the router's log says why: on this kit it keeps no wider width
than the least, and writes such a rule's wires at the least width without
the rule's spacing either. The trunk therefore ran on minimum tracks beside
the bus wires on M6, and its coupling made it 2.4 times the estimate.

The late east end put the top's registers up to 200 ps after the partitions'
flops at the partitions' inputs, and the ECO filled the core links and the
top's paths into the partitions with hold buffers (1,106 and 736 of them).

The slew misses are at the register block's ``pclk`` registers (429 ps
against 320 at ``u_cdc.u_status.dst_data[51]``). With a list of nets the
tree builder builds nothing else, and the stage gave it only the taps' nets,
so ``pclk`` had no tree.

Fixes for run T04:

- the trunk's rule keeps twice the spacing at the least width, which the
  router keeps, and the pair gates' nets get it too;
- the stage gives the builder every other clock's port net as well.

Not run: sign-off of the top, flat timing and clock power, because the top
failed its hold buffer and slew limits.
