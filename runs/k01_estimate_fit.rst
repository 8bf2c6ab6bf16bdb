K01: the wire estimates fitted to extraction
===========================================

Run P04 found that the global route's estimates give clock wires more
capacitance than extraction, so that timing repair before routing works on
clocks that arrive later than routed. We measured it on R18's build folder
(read only, scratch outputs elsewhere) with ``make rc-fit``
(``scripts/rc_fit.tcl`` and ``scripts/rc_fit.py``). The layout tool's
estimate is linear in the layer values, so estimates of
``global_route.odb`` with one layer at 1 and the rest at 0 give each net's
global-route length on every layer. Each net's extracted total from
``final.spef`` (couplings counted to ground, as the timer counts them) is
then fitted as a sum over M2 to M7, for the 202 clock and 22,039 signal nets
of the top and the 371 and 23,782 of the partition that both layouts share.

With the platform's values (a fit over aes, cva6, ibex and riscv32i, as its
``setRC.tcl`` says), the top's clock nets read 23.9% over extraction in
capacitance and 12.4% in resistance, its signal nets 11.0% and 10.9%, the
partition's clock nets 14.1% and 11.3%, its signals -0.9% and +1.3%. Clock
nets fitted alone read 0.10 fF/um on M6 where signals read 0.137: the tree's
upper nets have double spacing. The tool cannot keep the kinds apart at
global route: it prices every net by its layers, and a
``set_wire_rc -clock`` of 10 fF/um or taking the rule off the 90 ruled nets
left every arrival as it was. One value a layer fitted to clock nets alone
put the top's signals 17% under extraction. The fit in ``flow/common.tcl``
therefore weighs all clock nets of both levels as much as all signal nets.
Per um, M2 to M7::

    C fF/um    0.187 0.143 0.175 0.145 0.125 0.154   (platform 0.185 0.154 0.189 0.172 0.176 0.147)
    R kohm/um  0.0303 0.0282 0.0218 0.0204 0.0114 0.0133
    set_wire_rc -signal 0.0209 kohm/um 0.159 fF/um, -clock 0.0218 and 0.142 (each kind's own fit)

``make rc-fit RC_FIT_BUILD=...`` redoes this in two minutes with 4 threads, and
gives the same values; the rounded ones in ``flow/common.tcl`` put the top's
registers at 672.1 ps and the partition's at 265.8 ps, as the fit does.
Global route of R18 estimated again, the SDC read after the estimates
(``clock_tree_built`` 1), against ``finish.odb`` with ``final.spef``. The
mean is over the level's register clock pins, the spread that of each pin's
difference; slacks in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level, estimate
     - clock / signal C over extraction
     - mean clock arrival at SS (difference, spread)
     - setup SS
     - hold SS
     - hold FF
   * - ``pyu_top`` extracted
     -
     - 629.2
     - +15.1
     - +20.8
     - +10.3
   * - ``pyu_top`` platform values
     - +23.9% / +11.0%
     - 721.8 (+92.5, +63.0 to +131.4)
     - -44.6
     - +30.5
     - +11.7
   * - ``pyu_top`` fit
     - +9.4% / -4.4%
     - 672.4 (+43.2, +23.4 to +64.8)
     - -28.8
     - +37.2
     - +12.1
   * - ``pyu_top`` extraction rules
     - -1.3% / +2.9%
     - 631.4 (+2.1, -1.1 to +9.6)
     - -20.4
     - +30.9
     - +11.1
   * - ``pyu_part`` extracted
     -
     - 252.0
     - +14.1
     - +27.6
     - +9.4
   * - ``pyu_part`` platform values
     - +14.1% / -0.9%
     - 278.4 (+26.4, +20.0 to +33.3)
     - +6.0
     - +23.9
     - +8.9
   * - ``pyu_part`` fit
     - +4.1% / -10.1%
     - 266.0 (+14.0, +10.2 to +19.6)
     - +9.4
     - +19.5
     - +9.1
   * - ``pyu_part`` extraction rules
     - -5.9% / -4.7%
     - 247.9 (-4.2, -13.0 to -0.8)
     - +12.3
     - +20.6
     - +9.5

The fit halves the clock's error at both levels, at the cost of the
partition's signals, which read 10% under extraction where the platform's
values had them right. The last rows are no fit: the layout tool can
estimate from the platform's ``rcx_patterns.rules`` itself, which prices the
clock's spacing. It put the top's registers within 2 ps of the extraction
with per-net errors a third of the fit's (clock nets 10.6% RMS against
25.7%). It is the better lever, but it is a command of the layout tool's own
and not OpenROAD's, so the flow keeps the fit, and the M8 and M9 values would
have to come before it.

Not checked
-----------

- No stage was run with the new values: the tree builder, the repairs at
  global route and the hold padding will change, and so will the ECO's work.
  The slacks above are of R18's repaired global route against its final
  layout, which the ECO changed, so only the clock arrivals compare like
  with like.
- Placement estimates: the tool prices clock trunks by their layers there
  too, so ``set_wire_rc -clock`` may reach only part of the tree.
- The fit is of one run; P04's figures (R13) were of the same size. The
  extraction rules estimate was tried only in these sessions, not with the
  drop analysis that needs M8 and M9.
- The FF corner was estimated with the same values; its arrivals moved as
  at SS (top 394.0, 367.1 and 341.7 ps against 340.0 extracted).
