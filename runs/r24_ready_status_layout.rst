R24: the top laid out with STATUS[8] taking in the command refusal
=================================================================

Run R24 is three layouts of the top in one build folder, on the RTL of commit
``1fe274a``, in which STATUS[8] reads the BIST command's refusal as well as
the clk side's ready flag. The partition was not changed and kept run R23's
layout. Each layout was judged at global route and routing first, then with
``signoff run signoff/pyu_top.toml --only slack,clocks,electrical`` and the
project's flat timing and cell checks.

The top bench's new test ``rst_ready`` resets ``rst_n`` alone for 4 to 200
clk cycles and writes CMD = 1 in the transfer after the first read of
STATUS[8] 1. On the RTL before the change it failed in both simulators at
the lengths 42, 108, 112 and 184, each with the write completed in its
first access cycle with PSLVERR 1 and no march::

    BENCH FAIL rst_n low for 42 clk cycles from 3000 ps after a read began: CMD write right after STATUS read 00000300 completed in 1 access cycles with PSLVERR 1 at cycle 832

On the new RTL it passes, every command taking five access cycles, and
STATUS[8] read 0 at most 43 ns after cycle b+5 against the bound of 80 ns
(34 ns before the change).

First layout: routing failed
----------------------------

The new RTL adds a few gates in the register block, and synthesis gave 7,248
cells against 7,227. Global placement then took a different course across
the die. Global routing left 27 overflows, 23 of them on M6, at the gcells
along the partitions' east edge (x = 323.8 um, y = 106 to 127 um), where
the spine's wires enter the east column. Detailed routing stopped with
violations that fell too slowly to close::

    [WARNING DRT-9910] 1415 violations are left after 20 rounds; this call does not close the route.
    Router violations after mending: 1328

Of the 1,415, 1,315 lay between x = 320 and 340 um and y = 120 and 140 um,
which is the middle of the east bus band (x 327.2 to 341.6 um) at the height
of the spine channel. There the bus wires come out of the channel and drop
to the second bus stage. The band's middle held cells at 66% of its area,
against 54% in run R23's layout, which routed clean. The difference was 121
repair buffers on the stage's scan and output nets and about 30 more stage
flops in the middle rows.

Second layout: east band at 40%
-------------------------------

The east band was sized at 40% cell density instead of the columns' 50%, so
both bus bands grew from 30.2 um to 37.8 um (y = 113.0 to 150.8 um). The die
and every other region stayed as they were. Global routing ended with no
overflow, detailed routing with no violation, and the band's middle held
44% of its area in cells.

Sign-off then passed slack and electrical (setup +26.8 ps, hold +9.5 ps at
FF) and missed the top's port skew by 0.3 ps::

    FAIL  clocks       18 of 19 items passed, 646 s
          fail port_skew/func/SS/clk: 0.041945 ns (at most 0.04165), g_column[3].u_column.part_rst_n[1]$_DFF_P_/CLK at 0.4775, mean 0.4356; 2 of 1397 port registers over

The two reset copies of column 3 gate the core ports of partitions 3 and 7.
Their region's gate is the last tap of the trunk, and its balance cells,
chosen on estimated wires, left it later than the mean once extracted
(the open item on the trunk's estimate).

Third layout: port register clocks in the ECO
---------------------------------------------

The ECO stage now measures the registers at the clk domain's ports on the
extracted wires and moves any that lie more than 30 ps after the mean ahead
of its leaf buffer. A first version took the scan enable as an input and so
counted every scanned register as a port register, measured them while it
moved them, and moved 255. The version that was committed leaves the scan
and test inputs out and measures before it moves::

    Port register clock: g_column[3].u_column.part_rst_n[0]$_DFF_P_ at 481.0 ps against 439.8, moved ahead of clkbuf_leaf_1__02957_
    Port register clock: g_column[3].u_column.part_rst_n[1]$_DFF_P_ at 481.1 ps against 439.8, moved ahead of clkbuf_leaf_1__02957_
    ECO: setup -15.9 ps at SS, hold -5.1 ps at FF after moving 2 port register clocks
    Router violations after the ECO: 0

The registers came to 450.0 ps. ``signoff run --only slack,clocks`` then
passed, and a scratch copy of the sign-off configuration that gives each
partition R23's 11.132 mW passed ``--only power,ir``::

    port_skew/func/SS/clk 0.025992 ns (at most 0.04165), u_bus_west.q[53]$_DFF_P_/CLK at 0.4096, mean 0.4356; 0 of 1397 port registers over
    drop/VDD 1.2966 % (at most 1.7), 9.08 mV at rebuffer6707 (161.325, 135.81)
    drop/VSS 1.3319 % (at most 1.7), 9.32 mV at rebuffer8011 (154.98, 136.62)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - first layout
     - second layout
     - third layout
   * - global-route overflow, router violations
     - 27, 1,415
     - 0, 0
     - 0, 0
   * - east band height, cell density in its middle
     - 30.2 um, 66%
     - 37.8 um, 44%
     - 37.8 um, 44%
   * - top cells after the ECO
     - (not routed)
     - 19,540
     - 19,541
   * - sign-off setup, hold (top)
     -
     - +26.8, +9.5 ps
     - +26.8, +9.5 ps
   * - sign-off port skew at SS
     -
     - 41.9 ps (limit 41.65)
     - 26.0 ps

Flat timing and the cell checks ran on the second layout only: flat setup
+7.2 ps at the AXI4 address outputs, hold +24.6 ps at SS and +10.4 ps at FF,
phase spreads 111.9, 105.9, 106.1 and 106.3 ps at SS, hold buffers 4.91%
of the top's cell area and SLVT 10.27% of its cells. The drop read above
rests on the partitions' figure from run R23 and on a run of the bench
without cell delays, as every drop figure here does. The release run that
followed (runs R25 and R26) judged the third layout in full.
