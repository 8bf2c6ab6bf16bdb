R04: partition routed, top placed against the finished partition
================================================================

This is the clean CI build of commit ``b1d85d4`` (``bash .ci/run`` on a fresh
clone, 24 minutes, ``ci: 13 passed, 0 failed``). It carries the yield bypass
of ``e4de960``, the clock tree, routing and finish stages, and the top laid out
against views written from the routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pyu_part`` placed
     - ``pyu_part`` routed
     - ``pyu_top`` placed
   * - Outline
     - 66.240 x 122.112 um
     -
     - 342.720 x 263.808 um (90,412 um2), 1.30 to 1
   * - Utilization
     - 62.3% planned, 64.38% placed
     -
     -
   * - Cells
     -
     - 24,515 (3,493.9 um2)
     - 20,946 of its own (2,208.9 um2)
   * - Setup WNS at SS
     - +47.7 ps
     - +40.1 ps, TNS 0 (FF +222.2 ps)
     - +48.6 ps, ideal clocks
   * - Hold WNS
     - +16.4 ps
     - +20.3 ps at SS, +7.4 ps at FF
     - +7.6 ps, ideal clocks
   * - Global route overflow / router violations
     -
     - 0 / 0
     -

Lines from the reports::

    pyu_part finish: cells 24515  setup_wns_ps_SS 40.1  hold_wns_ps_FF 7.4
    Router violations: 0
    PASS utilization  64.38% of the core less the SRAMs, 62% aimed, 61% to 65% accepted
    PASS channels     2 rows, widest channel between partitions 11.520 um (between rows 11.520 um), 12 um allowed

On the same routed partition (built from the same scripts before they were
committed), ``signoff run --only slack,electrical,routing`` passed with setup
+46.1 ps and hold +6.9 ps on extracted parasitics, and ``--only clocks``
passed. The partition's final netlist is proved equal to the RTL in CI.

Two changes were needed to route the partition. The SRAMs' clock pins are taken
off while the tree is built and hung on it afterwards, with each SRAM's clock
gate upsized from ICGx1 to ICGx4, because ICGx1 gave a 170 ps clock slew at FF
and put the SRAM clock 110 ps behind its flops. The two SRAMs of a stack now
stand 2.16 um apart, because the upper bank's lowest pin lies 60 nm inside its
edge and the router could not keep M4 spacing to the bank below.

Misses and what was not checked:

- Hold buffers are 299.6 um2, 8.6% of the partition's cell area, over the 7%
  target. About 1,900 of 3,672 buffers sit in chains on scan and data paths
  between the gated and ungated clock branches. The figure was read from the
  database; no script of the project's own measures it yet.
- SLVT is 7.1% of the routed partition's cells, read the same way.
- No whole sign-off run, no drc, lvs, ir or power check on the partition yet.
- The top is not routed (run R05).
