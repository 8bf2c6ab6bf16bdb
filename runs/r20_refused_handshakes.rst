R20: the top with its handshake inputs gated and the crossings mended
=====================================================================

Three faults of the top's RTL showed when ``rst_n`` alone fell in
mid-traffic, and the top bench now has a test for each (``rst_refused``,
``rst_command`` and ``rst_status``, chained after ``rst_alone`` and
``rst_ports``):

- The cores' valids and resume readies reached the partitions ungated, so a
  store that the port refused in cycles a to a+3 was written to the bank
  (``dead000000000000`` read back after the reset). ARREADY, RVALID and psel
  had the same fault. Every handshake input now passes its port's gate.
- The command's refusal lasted the reset plus one clk cycle, which pclk could
  miss, so 30 of the 44 points of the reset sweep ran BIST after the reset.
  A reset token that pclk must echo now holds the refusal until pclk has
  answered; all 44 points are refused.
- The status copies were masked one pclk cycle late (STATUS read 0x2FF) and
  the status source's reset dropped a request in flight, so the destination
  could load a word that was changing. The copies are masked with STATUS[8],
  and only the destination's reset drops a request. The bench's checker of
  the held word fired five times before the mend and not after.

Run R20 laid out the top of ``f884d0f`` from its floorplan, with the
partition of run R19 unchanged. Its global route matched no earlier run's,
since the netlist changed (19,053 cells, setup +13.3 ps, overflow 2), and it
routed without violations. The drop was read on it with the partitions' power
(see run P08)::

    drop/VDD 1.3857 % (at most 1.7), 9.7 mV at load_slew10073 (101.088, 135.27)
    drop/VSS 1.6636 % (at most 1.7), 11.6 mV at load_slew10073 (101.088, 135)

Flat timing then failed on one path, which the layout's own timing met by
11.8 ps::

    FAIL setup_func   SS WNS -1.0 ps TNS -1.0 ps, m_axi_arready to u_axi_ar.skid_valid$_DFF_P_

The path passes the new reset gate on ARREADY, the AR register's next-state
logic and a hold cell. Its budget counts from the mean clock arrival at the
port registers, which flat timing takes at 458.99 ps and the layout, from
the partitions' timing views, at 446.22 ps. The ECO of ``43328d4`` repairs the
AXI4 inputs with 20 ps more input delay, as it already did for the bus
outputs, and was run again on the same routed database::

    ECO: setup -8.2 ps at SS with 20.0 ps more on the AXI4 inputs
    Stage eco: 18754 cells, 2251.0 um2, setup 21.6 ps at SS, hold 10.0 ps at FF
    PASS setup_func   SS WNS +20.2 ps TNS 0.0 ps, m_axi_arready to u_axi_ar.skid_valid$_DFF_P_

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R19
     - R20 before the ECO margin
     - R20
   * - top cells, cell area (ECO)
     - 17,840, 2,187.9 um2
     - 18,756, 2,251.1 um2
     - 18,754, 2,251.0 um2
   * - flat setup, hold at SS
     - +22.5, +13.3 ps
     - -1.0, +27.8 ps
     - +20.2, +27.8 ps
   * - phase 0 to 3 spreads at SS
     - 114.8 to 105.8 ps
     - 105.8 to 105.3 ps
     - 105.8 to 105.3 ps
   * - top hold buffers
     - 2.51%
     -
     - 4.56% (1,423)
   * - top SLVT share
     - 12.49%
     -
     - 10.29%
   * - top shift-mode drop VDD, VSS
     - 0.565%, 0.591%
     -
     - 0.558%, 0.655%

The top's hold buffers rose from 752 to 1,423 cells. By the cell check's
classes, 564 stand between the core ports and the partitions' inputs, 650 on
the bus into ``u_bus_west`` and 146 on the R channel; R19's record lists only
its two largest classes, so which class grew was not measured, and why the
core ports now need hold cells was not traced. Sign-off was not run on R20 itself; the release run R21 lays out the
same commit from a clean checkout.
