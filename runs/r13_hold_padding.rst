R13: hold repair of missed ends only at the top
===============================================

Release 1.0 (run R12) held 4,542 hold buffers at the top, 13.91% of its cell
area against the specification's 7%. Sign-off read many of the padded ends
far past the margin. On the release database at FF, with sign-off's
parasitics::

    core6_ls_rdata[5]   hold +108.6 ps  u_part6 -> 3 x HB2xp67 -> HB1xp67 -> port
    bus_in[17]          hold  +36.6 ps  port -> BUFx4 -> HB3xp67 -> 2 x HB2xp67 -> u_bus_west

The first path met the margin of 10 ps without any of its delay cells. We
ran the route stage of R12 again from its clock tree database, stopped it
before its last hold repair, and read the same end at +39.6 ps. The repair
then took it to +103.4 ps. Its table shows why: the worst end reached
+12.2 ps after 1,150 buffers, and the repair went on to 2,955, because by
default it also pads ends that already meet the margin. The router's repair
takes ``-hold_missed_only`` for the other behaviour (``tools/hooks/hold.tcl``).
On the same database it put in 193 buffers and left the worst end at
+10.3 ps.

The flow now calls one procedure for every hold repair, and a level that
sets ``hold_missed_only`` gets the hook's repair.

First try, both levels
----------------------

With the setting on both levels the partition came out with 22,718 cells
(3,339.9 um2, setup +18.3 ps in the flow) and the top's hold buffers fell to
9.70%. The top's flow slack fell to -91.0 ps, at the request nodes behind
``req_valid``. The partition's own timing of that output moved from 531.8 ps
to 627.0 ps at SS, still 118 ps inside its 300-ps output budget, and the
top's path after it needs more than that budget leaves it (three AO gates,
an enable fanout of about 80 and, in this run, delay cells that extraction
later read 76 ps past the margin at FF). So the partition keeps the repair
that release 1.0 was signed off with, and only the top sets
``hold_missed_only``. The request nodes' share of the spine budget is listed
as a weakness in the README.

Top only
--------

The partition is then the release's, cell for cell (23,408 cells, 3,375.0
um2). Commit ``fc98411``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - R12 (release 1.0)
     - R13
   * - hold buffers (``make check-cells-top``)
     - 4,542, 347.4 um2, 13.91%
     - 1,709, 146.5 um2, 6.52%
   * - cells, cell area
     - 21,063, 2,497.8 um2
     - 18,267, 2,247.3 um2
   * - setup after global route (flow)
     - -82.3 ps
     - -103.7 ps
   * - setup and hold after the ECO (flow)
     - -10.3 ps, +12.0 ps
     - -14.0 ps, +10.0 ps
   * - sign-off setup and hold (``--only slack``)
     - +1.4 ps, +11.1 ps
     - +0.1 ps, +10.1 ps
   * - sign-off drop VDD, VSS (``--only ir``)
     - 4.817%, 4.408%
     - 4.460%, 4.307%

The largest class left is the bus input ports and the west bus stage (about
1,000 buffers), whose hold requirement comes from the derates on about
700 ps of top latency against the reference register on the east branch
(run C03). Setup after global route is 21 ps worse than in R12, at the fill
inputs of the partitions, and the ECO closes most of it. The drop changes
only through the cells that are gone.

Whole sign-off
--------------

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
``77240a2`` (which holds these commits and the taken-back grid of run P03)
rebuilt both levels, with the same cell counts as above::

    SIGNOFF PASS pyu_part: 28 passed
    OPEN  ir  fail drop/VDD: 4.7153 % (at most 1.7), 33 mV at rebuffer6720 (93.366, 136.35)
              fail drop/VSS: 4.5181 % (at most 1.7), 31.6 mV at rebuffer6931 (168.561, 136.62)
    SIGNOFF OPEN pyu_top (not signed off): 29 passed; open: ir
    PASS hold_buffer_area   6.52% of cell area (146.5 um2 in 1709 hold buffers, of 2247.3 um2), under 7%
    PASS drop_VDD   1.686% of 0.7 V (11.80 mV at rebuffer6720, 93.3660 136.3500 um), ... at most 1.7%
    FAIL setup_func             SS WNS -95.8 ps TNS -1757.5 ps, u_axi_ar.head_valid$_DFF_P_ to m_axi_arvalid
    FAIL hold_func              SS WNS -76.2 ps TNS -20426.8 ps, m_axi_arready to u_axi_ar.head_data[39]$_DFFE_PP_
    signoff: failed: flat-timing

Top sign-off setup is +0.1 ps in func and +5.1 ps in shift, hold +10.1 ps.
The whole run reads the drop 0.26 points above the ``--only ir`` run of the
same layout; the cause was not traced. With fewer delay cells the shift drop at the top passes
(1.686% and 1.495%, 1.749% in R12), so ``shift_ir_top`` leaves
``signoff/pending``. Flat timing misses by more at the AXI4 ports and the bus
inputs than in R12, because their paths carry fewer delay cells and flat
timing counts them from a mean over both levels; setup in shift mode improved
from -96.7 ps to -54.7 ps. Phase 0's flat spread is 132.8 ps (127.8 ps in
R12).
