T02: the clock trunk with a gate for each spine region
=====================================================

Run T02 laid out both levels from commit ``9e76e36`` with the clock stage of
the specification's clock distribution section, uncommitted, in a scratch
build folder: the partition with an LVT tree at a slew aim of 60 ps, the top
with the trunk along the spine, the spine regions' own gates (run T01's
cause), and the taps balanced after the trees below them were built. It went
through global route and failed in detailed routing.

What the clock tree stage read::

    partition  219 clock buffers; flops 160.5 ps after clk (balance view), latest register 255.4 ps
    partition  route setup +15.2 ps, ECO setup +5.7 ps (margin 5), hold +10.6 ps
    top        5 BUFx16f trunk stations 81 um apart at y = 131.9 um, taps balanced to 385 ps
    top        clock tree stage setup +15.6 ps, hold +10.1 ps, 18,400 cells

At global route the top read setup -94.2 ps and 1,315 overflowing edges
(1,090 on M6, 225 on M4), all over the corridors of partition column 0 and
the channel from x = 60 to 100 um. Detailed routing stopped with 4,845
violations. The worst path ran from the column's reset register through
partition 4's ``rst_n`` and ``req_valid`` to ``g_node1[0].skid_data``, and its
launch flop (SDFHx1) drove a 285 ps slew into the detoured wire.

The overflow lies where three sets of wide wires meet: the trunk itself with
its rule of twice the width and spacing, the tree builder's rule on the upper
levels of every tree below a tap, and the rule that the flow also put on the
nets from the pair gates to the partitions' pins. All three sit on M6 beside
the spine's strap pair, which the spine track budget already gives to the
bus and the request tree. The trunk's three tracks are budgeted, the others
were not.

Fixes for run T03:

- the trees below the taps take no rule (``-apply_ndr none``), and the pair
  gates' nets to the partitions take none either; only the trunk keeps its
  rule, on the tracks that the spine track budget gives it;
- the partition ECO aims at 18 ps of setup, because at 5 ps the core inputs
  that carry hold cells kept only 5.7 ps, and a trial at 15 ps on the same
  database reached +15.1 ps with no cell added.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R18
     - T02
   * - partition flops' insertion at SS
     - 223 ps
     - 160.5 ps
   * - partition clock buffers
     - 264
     - 219
   * - top registers' latency at SS (clock tree stage)
     - 630 ps (sign-off)
     - 385 ps
   * - top setup, hold at the clock tree stage
     - not recorded
     - +15.6, +10.1 ps
   * - top global route setup, overflow
     - not recorded, 0
     - -94.2 ps, 1,315
   * - top detailed routing
     - 0 violations
     - stopped at 4,845

Not run: sign-off, flat timing and the clock power of either level, because
the top did not route.
