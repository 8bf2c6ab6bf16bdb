L01 and L02: the top's tree aligned with the partitions' flops
==============================================================

Flat timing of run R16 missed only at the top's ports: hold by 28.8 ps at
SS and 15.2 ps at FF from ``m_axi_arready``, hold at the bus and core link
inputs at FF, and setup by 33.5 ps at ``m_axi_arvalid``. The top's own
sign-off met the same paths. We grouped the clock arrivals of R16's flat
netlist by level (mean of early and late arrival, SS)::

    top registers        2,391   mean 710.1 ps   (690.8 to 729.3)
    partition 0 to 3     4,110   mean 650.9 to 653.1 ps
    partition 4 to 7     4,110   mean 663.1 to 668.8 ps
    all registers       35,271   mean 662.3 ps

The port reference is the register nearest the mean. At the top that is a
top register, and in flat timing a partition's, about 50 ps earlier, which
takes 50 ps of hold from every top input and of setup from every top
output. The cause is the balance. The partition's view gives the latency of
its latest registers as clock tree path, and those are the SRAMs behind
their access gates (max 325.9 ps, min 190.8 ps), while its flops average
220 ps. The tree builder balances a block's pin by the view's maximum, so it
placed the partitions' SRAMs, not their flops, level with the top's
registers. The ECO's partition skew buffer (run P04) took back part of the
difference.

The partition's layout now writes a balance copy of its slow view whose
clock tree path is its flops' mean latency. The top's layout reads it in
place of the slow view. The copy changes no timing arc: R16's top read the
same slack with either (+8.11 ps setup at SS, +10.40 ps hold at FF)::

    Balance view: flops 219.7 ps, latest register 325.9 ps after the clock pin at SS

Run L01 took that alone. The global-route stage still delayed each partition
pin to the top's mean less the partition's latency, now 219.7 ps, on the
route's clock estimates, which read the top's tree about 90 ps slower than
extraction. It added a buffer at partitions 1, 6 and 7, which then ended
30 to 40 ps behind the others. Aligned, the partitions' outputs lost the
50 ps that the old skew had given them, and the scan outputs, which the top
times in func mode against a nominal 100 ps, missed by up to 60 ps. One
chain end inside the partition was tapped from a functional net of fanout 20
(``u_waitq.g_thread[6].prio_q[1]``, 170 ps behind its flop), which the
partition's 300 ps budget had allowed.

Run L02 removed the global-route balance and gave the partition's scan
outputs 400 ps outside in func mode, from the top's nominal 100 ps and the
235 ps of buffered wire that L01 took from the east partitions to the west
edge. The partition was laid out again from its unchanged netlist, and the
top from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, flow figures
     - R16
     - L01
     - L02
   * - top registers, mean (flat, SS)
     - 710.1 ps
     - 656.5 ps
     - 633.0 ps
   * - partitions' flops, mean (flat, SS)
     - 650.9 to 668.8 ps
     - about 670 to 710 ps
     - 618.3 to 636.5 ps
   * - global route, before and after repair
     - -190.7, -56.4 ps
     - -267.6, -102.6 ps
     - -147.3, -8.9 ps
   * - ECO before repair
     - -41.9 ps
     - -77.2 ps
     - +5.4 ps
   * - final setup SS, hold FF
     - +8.1, +10.4 ps
     - -60.0, +10.1 ps
     - +5.9, +10.0 ps
   * - cells, cell area
     - 18,117, 2,269.1 um2
     - 19,058, 2,310.5 um2
     - 19,271, 2,413.3 um2
   * - hold buffers, SLVT share
     - 6.06%, 24.03%
     - not measured
     - 6.74%, 15.16%
   * - partition setup SS, hold FF
     - +15.4, +10.4 ps
     - same layout as R16
     - +6.5, +9.9 ps

Flat timing (``make flat-timing``)::

    L01  FAIL setup_func   SS WNS -42.1 ps, u_part7/u_waitq.g_thread[6].prio_q[1] to scan_out[43]
    L01  FAIL setup_shift  SS WNS -48.1 ps, scan_en to u_clkgen.scan_en_q
    L01  FAIL spread_shift_clk0 SS 170.8 ps (partition 1 behind its extra buffer)
    L01  PASS hold_func    SS WNS +26.8 ps; PASS flat timing at FF
    L02  FAIL setup_func   SS WNS -18.1 ps TNS -32.0 ps, u_bus_east.q[407] to bus_out[407]
    L02  PASS hold_func    SS WNS +28.5 ps, FF +9.9 ps
    L02  PASS setup_shift  SS WNS +68.3 ps, hold_shift +23.3 ps
    L02  PASS spread_shift_clk0 to 3  SS 111.0, 110.3, 112.1, 115.6 ps; PASS flat timing at FF

Every hold miss of R16's flat timing is gone, and the top's registers are
clocked 77 ps earlier, which the pending list carried as the top's clock
latency. The hold buffers rose from 6.06% to 6.74% of the top's cell area,
since the core link inputs no longer get the partitions' early clock as hold
margin. The one miss left is a bus output. Its reference at the top is a
flop of the same east bus stage, so the top credits 81.1 ps of
reconvergence on it, while flat timing takes a partition's flop and credits
28.3 ps: +43.7 ps at the top, -18.1 ps flat, on a path whose flop drives
13.7 fF (179 ps to QN) into an INVx1 (128 ps). Run L03 follows from that.
L02's layouts went to sign-off as run R17.
