P02: denser top grids and a wider bump array on the release layout
===================================================================

Release 1.0 (run R12) left the top's static drop at 4.82% on VDD and 4.41%
on VSS against its 1.7% share, at (93.8, 136.4) um in the spine channel,
and the shift drop at 1.749%. Run P01 had put the drop in the channel's thin
grid (M5 straps from one M6 pair, single-cut stacks, long rails) and had
found that a much denser grid did not route. Since then the top routes with
10% of M4 and M6 kept back in global route and hold repair uses the delay
cells, so we tried the grids again on the release's netlists and partition
views (commit ``bdc27e4``), each from the grid stage on, in its own build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top grid, bumps
     - Layout
     - Sign-off slack
     - Sign-off drop VDD / VSS
   * - R12: M5 pairs every 10.8 um, M7 every 17.28 um, 1.6-um M8 and M9,
       6 x 5 bumps
     - 0 violations, -10.3 ps in the flow
     - +1.4 ps
     - 4.817% / 4.408%
   * - A: M5 2.7 um, M7 4.32 um, 2.0-um M8 and M9, 6 x 5 bumps
     - stopped after global route at -148.2 ps (limit 120), 2,604.1 um2
     - not run
     - not run
   * - B: M5 5.4 um, M7 8.64 um, 2.0-um M8 and M9, 6 x 5 bumps
     - 0 violations, -3.2 ps in the flow after the ECO, 2,524.4 um2
     - -10.4 ps in func at SS, ``core3_yield_lines[110]``, 67 endpoints
     - 2.722% / 2.223%
   * - C: grid of B, 7 x 5 bumps (count rounded, not floored)
     - the layout of B (bumps only move the sources)
     - as B
     - 2.450% / 2.396%

B's worst points moved: VDD to the east column at (341.4, 116.4) um, at a
hold buffer beside the second bus stage, and VSS to (101.4, 136.6) um in the
spine channel::

    fail drop/VDD: 2.722 % (at most 1.7), 19.1 mV at hold19304 (341.388, 116.37)
    fail drop/VSS: 2.2229 % (at most 1.7), 15.6 mV at load_slew9902 (101.358, 136.62)

The east column lay 46 um from the last bump column, so C centred seven
columns on the die instead of six. VDD fell by 0.27 points at the same
point, and VSS rose by 0.17 points, probably because the alternating pattern moved
a VSS bump away from that part of the channel (not traced). Both points moved
little with the bumps, so most of their drop lies in the grid below M8.

None of the three meets the share, and the only one that routes costs the
sign-off's setup at the core link inputs, which had 1.4 ps to spare, so the
release keeps the grid of R08. With P01 these are three different attempts
at the top's drop, each recorded here: a denser grid everywhere (P01, A), a
moderate one that routes (B), and a wider bump array (C). The next attempt
has to be local: a second M6 pair and denser M5 in the channel and the
columns only, which needs the spine's track budget first.

Not run: slack and drc on C (its layout is B's), and any whole sign-off of
these layouts.
