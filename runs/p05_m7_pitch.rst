P05: M7 straps at half the pitch, tried and not taken
=====================================================

Run R14 missed the top's VSS share by 0.019% at the north edge of the spine
channel, at (192.564, 136.62) um. Current reaches the channel's cells from
the M7 straps through the M6 pair in the channel's middle and then along M5,
and the M7 straps stand 17.28 um apart, so M6 carries it up to 8.6 um
sideways. The layout tool's analysis on the release placement (which has read
7 to 33% above the sign-off) gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top grid (layout tool's analysis)
     - VDD
     - VSS
   * - run P04's grid, M7 every 17.28 um
     - 1.947%
     - 1.916% at (96.6, 136.1) um
   * - M7 every 8.64 um
     - 1.851%
     - 1.532%

M7 carries few of the top's signals (7.9% of its tracks in P04's global
route), so we laid the top out with M7 every 8.64 um on the partition and
netlists of R14, in a scratch folder, and ran ``signoff run --only
slack,ir``::

    drop/VDD pass 1.2983 % (at most 1.7), 9.09 mV at rebuffer6087 (38.664, 148.77)
    drop/VSS pass 1.2126 % (at most 1.7), 8.49 mV at rebuffer7593 (117.342, 136.62)
    fail setup/func/SS: -0.012343 ns (at least 0), core5_yield_lines[110] to u_part5/core_yield_lines[110]
    fail setup/shift/SS: -0.005563 ns (at least 0), u_clkgen.enable_q[2]$_DFF_P_/QN to g_pair[2].u_gate.u_icg/ENA

The drop passes with room (this run has no bench, which in R13 and R14 read
about 5% lower than the whole run). The timing does not. Global route read
-91.8 ps after repair, against -68.1 ps on R14's grid, and the ECO began at
-52.2 ps with partitions 4 and 5 missing at their core link inputs and
their outputs at once, so the partition clock skew could not help::

    Partition skew: u_part4 inputs -23.3 ps, outputs -32.3 ps, input hold 50.8 ps
    Partition skew: u_part5 inputs -23.4 ps, outputs -17.5 ps, input hold 51.0 ps
    Stage eco: 18619 cells, 2270.8 um2, setup -17.0 ps at SS, hold 10.5 ps at FF

Its hold buffers are 7.27% (2,004), over the 7% limit. The paths were not
traced further, the shift drop and flat timing were not run, and the grid
stays as in R14. With the drop now within 0.02% of the share, this grid and
a top whose timing holds through global route have to come together, which
is the same open point as P03's.
