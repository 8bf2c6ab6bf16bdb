R10: reset gates, park at once, and both levels routed again
============================================================

Run R10 builds both levels from a clean build folder with the RTL changes
after the freeze: every port's ready and valid gated with its reset (R3-1 to
R3-5), every yield parked at once (RF-1), and the shift ports of phases 1 to
3 counted from their partitions' registers (R3-6). The layout inputs are
those of commit ``b3e7462`` and the sign-off configuration that of
``70047e8``.

Partition
---------

The reset gates add a path from ``rst_n`` on the spine edge, through one
gate, to each core output on the far edge. At a spine port's 330 ps only
98 ps were left for it, which synthesis missed by 33 ps. At 160 ps the
partition closed (+27.6 ps after the ECO), but its reset tree then took the
time it was given and set a setup time of 311 ps at its ``rst_n`` pin,
which the top missed by 184 ps at global route, because the top clocks the
column's reset register at 1,114 ps against the partitions' registers at
about 880 ps. The budget is now 250 ps, derived in the specification.

Global route then read -32.8 ps on the scheduler's pick path, against
+22.5 ps with the 160-ps budget, so detailed routing now starts within
40 ps (the ECO reaches that far). The last build, with the BIST fix of
``b7f70d2``, read -4.2 ps at global route.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top build
     - Global route
     - Detailed route
     - After the ECO
   * - denser grid of P01, earlier partition view
     - -87.5 ps
     - 721 violations at pass 6, stopped
     -
   * - grid of R08, earlier partition view
     - -56.0 ps
     - 0
     - -21.1 ps at ``core_yield_lines``
   * - grid of R08, final partition view
     - -35.8 ps
     - 69,597 violations after 4 rounds, stopped
     -
   * - as above, 15% of M6 kept back in global route
     - -52.6 ps
     - 0
     - +2.3 ps
   * - as above, 10% of M4 and M6 kept back (taken)
     - -10.3 ps
     - 0
     - +1.1 ps

The router's stop read::

    [WARNING DRT-9910] 69597 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: 27311 nets met in far more places than rounds can part.
    Cure: fewer wires over blocks (most over u_part5) ...

Of those, 42,950 were shorts and 42,961 on M6, in the corridors over the
partitions, where global route had left 38,874 tracks over 115% of their
capacity with no overflow. Keeping 10% of M4 and M6 back in global route
spread the spine's wires enough for the router, and the top's area fell to
2,583.3 um2 in 21,626 cells (R08: 2,689.2 um2 in 22,738).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Partition
     - Top
   * - Cells, area
     - 24,429, 3,485.5 um2
     - 21,626, 2,583.3 um2
   * - Flow setup SS / hold FF after the ECO
     - +9.9 / +10.2 ps
     - +1.1 / +10.3 ps
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 10.18%
     - 16.24%
   * - Hold buffer area
     - 7.53% (limit 7%), 3,159 buffers
     - 17.53% (limit 7%), 5,295 buffers
   * - Shift drop VDD / VSS
     - 0.466% / 0.458% (0.7%)
     - 1.665% / 1.556% (1.7%)
   * - Shift phase arrival spread at SS
     - 
     - 97.8 to 108.4 ps (120 ps)

Flat timing missed setup by 32.7 ps (``u_axi_ar.head_valid`` through the new
gate to ``m_axi_arvalid``) and hold by 35.6 ps at SS and 14.2 ps at FF at
the AXI4 ports in functional mode, and shift setup by 303.6 ps from
``u_clkgen.shift_enable``. The scan shift simulations through every chain,
timed from ``scan_phase``, the four-state reset runs in three orders and
BIST over APB on both final netlists passed.

The partition's hold buffers rose from 6.58% to 7.53%. The classes point at
the yield ingress (580 buffers from ``core_yield_*``) and the banks (451 from
``fill_*`` and ``core_ls_*``), the inputs whose registers moved with the park
change and the new reset tree.

Sign-off
--------

``signoff run signoff/pyu_part.toml --record`` on the R10 partition gave
SIGNOFF FAIL with 27 checks passed, lvs, drc (no marker), slack, sdc,
gatesim (24 of 24), coverage and mutants among them::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        3 of 4 items passed
          fail die_area_um2/max: 8197.5 (at most 8170)
    figures: ... setup_slack_ns=0.033672 hold_slack_ns=0.008992 power_mw=12.229

The die is 66.816 x 122.688 um. The floorplan sizes it from the synthesized
cell area at 62% utilization, so the RTL changes after the freeze, which
added about 190 cells, moved the outline by one grid step each way from the
66.240 x 122.112 um of runs R04 to R08, which the locked goal holds. The top,
which the floorplan sizes from the partitions, grew with them to 344.448 x
264.960 um (91,265 um2), inside its goal of 89,508 to 91,316 um2. The floorplan has to take the
frozen outline as a setting instead of deriving it; that needs a new layout
of both levels and was not done in this session.

``signoff run signoff/pyu_top.toml --record`` on the R10 top, with the
constraints of ``70047e8``, passed lvs, routing, placement, crossings,
equivalence, bench (16 of 16), coverage, power and constrained::

    OPEN  slack        28 of 36 items passed
          fail hold/shift/SS: -0.32307 ns ... core2_resume_ready to u_part2/core_resume_ready
    OPEN  ir           drop/VDD 4.9153 %, drop/VSS 4.7293 % (at most 1.7)
    OPEN  clocks       14 of 19 items passed
    FAIL  sdc          20 of 23 items passed
    FAIL  electrical   port_buffers: scan_en meets logic with no buffer
    FAIL  gatesim      22 of 24 items passed (test=fill_sweep from three starts)
    FAIL  rebuilt      signoff/pyu_top.sources.toml differs from the built list

The shift hold miss showed that the phase references of R3-6 were never made
in the sign-off's timer: a ``pin`` of the constraints above was read in place
of the procedure's own, so no arrival matched. With that fixed (``ede090f``),
the timing checks alone (``--only sdc,slack,constrained,exceptions,clocks``)
gave::

    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.016138 ns, core5_yield_valid to u_part5/core_yield_valid
          fail setup/shift/SS: -0.25624 ns, scan_en to u_clkgen.scan_en_q
    FAIL  sdc          scan_in of phases 1 to 3: [-0.031, 1.269] ns against the mean (1.3)
    figures: setup_slack_ns=-0.25624 hold_slack_ns=0.011349

So shift hold now passes, and the virtual references stand 31 to 41 ps ahead
of the sign-off's own mean at the partitions' registers, which counts their
insertion too. ``presetn``'s input delay of 0 ps, which sdc refuses in the
early check too, became 100 ps (``89419ed``). The APB budget in its place had
counted on the path to the clk side's synchronizer and read -3,333 ps in the
layout. The top rebuilt with 100 ps (run R10b) gave a new netlist, routed
with 0 violations and ended at -5.4 ps at SS and +10.0 ps at FF after the
ECO. That is the top that the landed commit builds; the sign-off above
judged the one before it. The bump list was taken from
the new die (``54b7761``) and has not run again. The
drop ran on the old bump list, whose points no longer sit on the straps'
crossings of the grown die, so its figure reads high by an amount not
measured. ``fill_sweep`` fails on the synthesized and final top netlists from
random start states with 1,029 stray beats after the sweep's 1,024 fourth
fills, while the RTL run from a random start passes; its cause was not found. The
cause, found after this run, was the bench's drain (run R11).

Not run on R10: the hand-off (``make handoff``), and a whole sign-off of the
top with the last constraints.
