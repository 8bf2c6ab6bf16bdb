R02: first placement of both levels
===================================

Both levels were built from a clean checkout of commit ``fef5cad`` with
``make synth-part layout-part views-part synth-top layout-top`` and the
floorplan checks, at 4 threads. A second build gave the same DEF for the
partition. Timing is at SS with the functional constraints, scan flops and
clock gates in place, 5% derates and 25 ps setup uncertainty, and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pyu_part``
     - ``pyu_top``
   * - Outline
     - 66.240 x 121.536 um
     - 342.144 x 263.232 um, 1.30 to 1
   * - Utilization (cells and taps over the core less the SRAMs)
     - 62.1% planned, 63.85% placed
     -
   * - Placed cells
     - 21,061 (3,086.7 um2)
     - 21,634 of its own (2,299.3 um2)
   * - Setup WNS / TNS
     - +62.1 ps / 0
     - +44.5 ps / 0
   * - Hold WNS
     - +17.3 ps
     - +9.4 ps
   * - Scan chains
     - 6 of 683 to 684
     - 4 of 589 to 590, 163 flops left out

Lines from the placement reports::

    pyu_part  setup_wns_ps 62.1  setup_tns_ps 0.0  hold_wns_ps 17.3
    pyu_top   setup_wns_ps 44.5  setup_tns_ps 0.0  hold_wns_ps 9.4
    Spine of 1104 wires, 532 in the 12.0 um channel, corridor 27.072 um of M6 on each row

Without a timing repair after electrical repair the top placed at -47.5 ps, so
the placement stage runs ``repair_timing -setup`` before detailed placement.
Both placed slacks are within the -42 ps aim for this stage.

Early sign-off first failed at the partition: the SRAM power view had not been
built before the run, and the scan pins had 100 ps in functional mode where a
named port entry may only tighten the catch-all 300 ps. Both were fixed in
``83c6d35``, after which ``signoff run --early`` passed sdc, constrained,
exceptions and placement at both levels.

What this run found and left open:

- The spine carries 1,104 wires, against the plan's 920, so each corridor is
  27.072 um. An OpenROAD estimate at default activity, with the M6 pins as
  sources, gave the partition a 6.7 mV (1.06%) drop at the bottom of the
  corridor, over its 0.7% share. Wider M5 pairs under the corridor had brought
  it down from 3.25%. Sign-off's ir check has not run.
- A scratch global route of the top put 6% of the die over 115% at the
  spine's west end, and gave about -237 ps on the request tree and the bus
  stages. Routing has not started.
- The channel between the rows was 12.096 um, over the 12 um limit, and the
  floorplan check measured only the channels within a row. Run R03 fixes both.
