R12: release 1.0
================

Release 1.0 is commit ``e84e9c6`` (tag ``release-1.0``). Run R12 is its
sign-off and hand-off from a clean checkout of ``e8259ba`` into an empty
build folder::

    make signoff SIGNOFF_OPTIONS=--record
    make handoff HANDOFF_RUN=R12

``e84e9c6`` adds only the figures that the first command recorded in
``runs/signoff.csv``; ``make handoff`` ran again on it so that the manifest
names a commit without local changes. The layouts are those of run R11,
rebuilt from the same inputs: the partition's figures below equal R11's to
the last digit.

.. image:: ../doc/images/pyu_top_layout.png
   :alt: Routed top level of release 1.0

.. image:: ../doc/images/pyu_part_layout.png
   :alt: Routed partition of release 1.0

Sign-off
--------

The partition is signed off. The top passes every check but its static
drop::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.8174 % (at most 1.7), 33.7 mV at load_slew9372 (93.771, 136.35)
          fail drop/VSS: 4.408 % (at most 1.7), 30.9 mV at rebuffer6339 (94.311, 136.62)
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN pyu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

``record`` reads not applicable because the run wrote its figures. The
main ones:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pyu_part``
     - ``pyu_top``
   * - Setup slack at SS, func / shift
     - +15.4 / +1,569.8 ps
     - +1.4 / +6.4 ps
   * - Hold slack at FF
     - +10.4 ps
     - +11.1 ps
   * - Mean clock arrival at SS
     - 250.8 ps
     - 698.3 ps
   * - Die
     - 8,088.7 um2
     - 90,412.3 um2
   * - Cell area, placed cells
     - 3,375.0 um2, 23,408
     - 2,497.8 um2, 21,063
   * - Power at the workload's peak
     - 11.57 mW
     - 116.97 mW with the partitions
   * - Static drop (share)
     - 0.496% (0.7%)
     - 4.817% (1.7%)
   * - Coverage of lines, branches
     - 98.8%, 98.4%
     - 99.3%, 98.4%
   * - Bench figures
     - ``wake_to_resume_max`` 5, ``resume_per_kcycle`` 1000
     - ``bus_latency_cycles`` 2, ``fill_beats_per_kcycle`` 1000, ``r_to_resume_max`` 7

Own checks
----------

``make signoff`` ended with ``signoff: failed: check-cells-top shift-ir-top
flat-timing``. The scan shift simulations through every chain timed from
``scan_phase`` (6 chains of the partition at phases 0 and 3, all 52 of the
top with 35,216 scan cells), the four-state reset runs on RTL and final
netlists, and BIST over APB on both final netlists with all 32 banks marched
passed::

    PASS hold_buffer_area   4.92% of cell area (165.9 um2 in 2191 hold buffers, of 3375.0 um2), under 7%
    FAIL hold_buffer_area   13.91% of cell area (347.4 um2 in 4542 hold buffers, of 2497.8 um2), under 7%
    PASS drop_VDD   0.476% of 0.7 V (3.33 mV at rebuffer1221, 24.1380 2.9700 um), fed at its block pins, at most 0.7%
    FAIL drop_VDD   1.749% of 0.7 V (12.24 mV at load_slew13225, 93.4200 136.3500 um), fed at the sources of signoff/pyu_top.sources.toml (60), at most 1.7%
    PASS drop_VSS   1.548% of 0.7 V (10.83 mV at rebuffer6504, 93.5280 136.0800 um), ...
    FAIL setup_func             SS WNS -92.1 ps, g_column[0].u_column.part_rst_n[0]$_DFF_P_ to core0_ls_rvalid
    FAIL hold_func              SS WNS -69.5 ps, m_axi_arready to u_axi_ar.head_data[33]$_DFFE_PP_
    FAIL setup_shift            SS WNS -283.9 ps, u_clkgen.shift_enable$_DFFE_PP_ to u_part3/u_banks...u_ram
    FAIL spread_shift_clk0      SS 127.8 ps over 10595 clock pins (8 SRAM), limit 120.0 ps
    FAIL hold_func              FF WNS -25.4 ps, m_axi_rdata[122] to u_axi_r.beat_data[122]$_DFF_P_

The partition's SLVT share is 10.62% and the top's 16.65%. The shift drop
at the top misses its share by 0.05 points at the same point of the spine
channel as the functional drop; both gather where the channel's grid is
thinnest (run P01).

Hand-off
--------

``make handoff HANDOFF_RUN=R12`` wrote 62 views and the manifest in 146 s::

    Manifest: 62 views and 8 inputs, commit e84e9c68fd145fdd3be7bf2e115670f1ac1c04ce, run R12

The manifest marks the views that rest on the kit's typical-only, abstract
SRAM model as estimates. ``doc/integration.rst`` describes the views.

Open after the release
----------------------

Every item below stands in ``signoff/pending`` with its figure and cause.

- The top's static drop, functional (4.82% and 4.41% against 1.7%) and
  shift (1.749% on VDD against 1.7%). Three grids were tried: the grid of
  R08 (this release), the denser grid of run P01, which met the share in
  analysis but did not route in the spine, and the grids and bump array of run P02, the best of which
  read 2.45% and 2.40%.
- The top's hold buffers (13.91% against 7%), which need a lower top clock
  latency than the 698 ps that the partitions' insertion and the spine's
  reach set today.
- Flat timing across both levels, which counts every port from one mean
  over both levels.

After the release, main also gives the paths from the shift enable to the
phase clocks two clk periods, proved by ``make formal`` (R3-17). Flat
timing's shift setup on the R12 layouts then reads -96.7 ps at a reset-gated
core output, in place of -283.9 ps. That change is not in release 1.0.
