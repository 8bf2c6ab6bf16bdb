P06: a wider channel M6 pair and the ECO's hold cell trim
==========================================================

Run R14 missed the top's VSS share by 0.019%. We first rebuilt R14's
layouts on a new machine from commit ``96c3e5a``, which gave them again cell
for cell (partition 23,408 cells and setup +10.0 ps, top 18,210 cells, global
route -68.1 ps, ECO +0.6 ps), and ran ``signoff run --only power,ir`` on the
top. Such a run has no power for the partitions, whose own run gives it, and
read 1.555% on VDD and 1.635% on VSS, as the run of P04 did.

Where the drop comes from
-------------------------

The sign-off's current table gives each segment of the VSS grid. Around the
worst point, (187.5, 136.6) um at the north edge of the spine channel, the
largest drops by layer were:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Segment
     - Current
     - Drop
   * - M6 pair in the channel, 4.0 um
     - 0.71 mA
     - 3.8 mV
   * - M7 strap, M8 to the M6 pair, 1.5 um
     - 1.23 mA
     - 1.4 mV
   * - M5 strap, 0.7 um
     - 0.84 mA
     - 0.9 mV
   * - M2 and M1 rails
     - 0.03 to 0.05 mA
     - 0.5 and 0.4 mV
   * - M8 and M9 straps
     - 0.3 to 0.5 mA
     - 0.4 and 0.3 mV

The total at that point was 11.4 mV. The channel's cells draw from one M6
pair in its middle, fed by M7 straps 17.28 um apart, so the pair carries their
current up to 8.6 um sideways, and it is the largest part. The bumps and the
upper mesh are a small part, and the map of the top's cells showed the drop
highest over the spine's root, node and fill regions (x = 84 to 108 um and
180 to 204 um), not where the bumps are farthest.

Layouts
-------

All layouts use the partition of R14 unless the table says otherwise. The
ECO figures are the flow's, on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layout
     - Global route
     - ECO start
     - ECO end
     - Result
   * - A: M7 pairs over the channel halfway between the others
     - -132.4 ps
     -
     -
     - stopped; fill and reset paths to the partitions lost their vertical
       tracks
   * - B: M8 and M9 at 2.5 um, or 2.0 um at 0.5-um spacing
     -
     -
     -
     - the LEF allows at most 2.0 um, and 1 um of spacing at that width
   * - C: M6 0.416 um, trim at both levels in one pass
     - -68.3 ps
     - -47.5 ps
     - -9.3 ps
     - core link inputs of partitions 2, 5 and 6; drop 1.522% and 1.480%
   * - D: R14's grid, trim at both levels
     - -184.6 ps
     -
     -
     - stopped at the route stage's 120-ps limit
   * - E: M8 and M9 at 0.49 um every 1.06 um, trim at the top
     - -98.8 ps
     - -98.0 ps
     - -21.6 ps
     - not taken
   * - F: M6 0.416 um, trim at the top
     - -56.4 ps
     - -41.9 ps
     - +8.3 ps
     - taken; see below
   * - G: M6 0.544 um, trim at the top
     - -106.1 ps
     - -92.9 ps
     - -10.0 ps
     - not taken
   * - H: as C, the trim in three passes
     - -73.5 ps
     - -50.4 ps
     - -1.7 ps
     - not taken

Each grid changes the placement of the top, and with it the clock tree and
the global route, by more than the grid itself would. Layout C's tree, for
example, put the top's latest register at 813 ps against 756 ps in R14. We
did not chase this further. Layouts C, D and H show that the partition's own
trim, which raised its setup from +10.0 to +16.3 ps and lowered its hold
from 10.1 to 7.7 ps, changed the views enough to move the top the same way,
so the trim stays at the top.

Hold cell trim
--------------

On R14's layout the AXI4 read inputs kept 42.5 ps of hold slack at FF behind
an HB4xp67, a BUFx4 and a BUFx2 (197 ps at SS), with 0.6 ps of setup left.
The trim in the ECO (R3-23) takes out such a cell where the hold slack less
its own delay keeps the margin and 5 ps, and otherwise tries the next smaller
hold cell. On layout F::

    ECO: setup -41.9 ps at SS, hold 11.0 ps at FF after the partition skew
    Hold cell trim: 33 cells taken out, 60 made smaller
    ECO: setup -20.4 ps at SS, hold 11.0 ps at FF after the hold cell trim
    Stage eco: 18146 cells, 2287.8 um2, setup 8.3 ps at SS, hold 10.4 ps at FF

A first version made one pass. In the partition a removed cell put its loads
on the port buffer's net and slowed the other entries' paths behind it, so
cells that were not candidates at the start became ones, and the trim now
makes up to three passes.

Layout F
--------

``signoff run --only power,ir,slack`` on layout F::

    drop/VDD 1.4077 % (at most 1.7), 9.85 mV at rebuffer6127 (38.88, 149.31)
    drop/VSS 1.488 % (at most 1.7), 10.4 mV at load_slew9088 (101.412, 136.62)
    setup/func/SS 0.007795 ns (at least 0), m_axi_arready to u_axi_ar.skid_data[18]$_DFFE_PP_/D
    setup/shift/SS 0.010951 ns (at least 0), u_clkgen.enable_q[3]$_DFF_P_/QN to g_pair[3].u_gate.u_icg/ENA
    hold/func/FF 0.010419 ns (at least 0), g_node1[1].u_node.head_data[26]$_DFFE_PP_/QN to g_node1[1].u_node.skid_data[30]$_DFFE_PP_/SI

Own checks on it: hold buffers 6.82% (1,789, 156.1 um2), SLVT 23.99%. Flat
timing fails by more than in R14 at the AXI4 ports (setup -34.9 ps at
``m_axi_arvalid``, hold -31.0 ps at SS and -15.5 ps at FF from
``m_axi_arready``), because the trim leaves these inputs 10 to 25 ps of hold
in the top's own view, which flat timing reads lower. Its four phase spreads
pass (118.4 to 119.9 ps at SS). The drop has not been judged here with the
partitions' own power. The whole run of R15 does that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R14 layout, rebuilt
     - Layout F
   * - drop VDD, VSS (no partition power)
     - 1.555%, 1.635%
     - 1.408%, 1.488%
   * - setup func, shift (sign-off)
     - +3.6 ps, +37.7 ps (R14)
     - +7.8 ps, +11.0 ps
   * - hold (sign-off)
     - +10.5 ps (R14)
     - +10.4 ps
   * - hold buffers
     - 6.25%
     - 6.82%
   * - cells, cell area
     - 18,210, 2,251.7 um2
     - 18,146, 2,287.8 um2
