T01: a clock trunk along the spine, tried and taken back
========================================================

The top's clock tree from the builder reaches its registers about 800 ps
after ``clk``, because they are balanced to the partitions' pins plus the
314 ps insertion delay that the partition's slow view gives. We tried the
trunk that the specification's clocking section describes, on the placed top
of commit ``4d58346``, in a scratch folder, through the clock tree stage and
global route. The script is commit ``837167c`` and its revert ``12436c3``.

- A chain of BUFx16f along the middle of the spine (y = 131.9 um), with one
  buffer where each partition pair's gate stands (x = 38, 132, 186, 258 um).
- The gates of the top's own registers (west, spine, east) on one branch from
  the first buffer, so that the delay that balances them is common to their
  paths.
- The builder working only below the gates (``-clk_nets``), and then buffers
  at the gates' inputs until every gate's mean latency met the latest one.

What the clock tree stage read::

    trunk stage delay            57 to 80 ps a buffer (50 to 94 um of wire)
    pair gates, pin + insertion  689 to 722 ps
    spine gate alone             840 ps (its own tree 340 ps deep, 8 levels)
    east gate                    828 ps

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - builder's tree (R07)
     - trunk, gates delayed alone
     - trunk, shared branch
   * - setup at SS
     - +0.8 ps
     - -123.8 ps
     - -261.2 ps
   * - hold at FF
     - -30.2 ps
     - -194.5 ps
     - -381.8 ps
   * - global route setup at SS after repair
     - -41.8 ps
     - -230.0 ps
     - not run

The spine gate clocks every spine register of the top, about 2,000 flops over
300 um, from one point. Its tree alone is as deep as the partitions' pins plus
their insertion, so the trunk cannot lower the balanced latency, and the delay
added at the other gates lies on paths that share nothing but the first
buffer. The trunk needs one gate for each spine region, as the clocking
section lists them, which is a change of the top's RTL. Until then the flow
keeps the builder's tree.
