P04: the channel grid without edge pairs, and the port timing of the ECO
========================================================================

Run P03 met the top's drop share with a thicker grid but lost setup and
held 10.39% hold buffers, and its record guessed that the M6 pairs along the
spine channel's edges took the spine clock's tracks. We traced that first.
The spine gate's tree of P03 had one level more than R13's (nine against
eight below the gate, 170 clock buffers against 163, 102 leaf buffers
against 92), with 51 nets and 2,031.6 um of wire against 43 nets and
1,767.4 um. Its wires were routed 1.71 times their half-perimeter against
1.64 in R13, so the later clock came mostly from the tree builder's
topology on a slightly different placement, not from detours. The sign-off
took its port reference 33 ps later (``u_bus_west.q[96]`` at 778.7 ps
against ``u_clkgen.shift_q`` at 745.5 ps), while the partitions' clock pins
came only 11 ps later, and the core link inputs lost the difference.

The layouts below were made in scratch folders on the release partition
(the new ECO steps left it as it was, 23,408 cells and 3,375.0 um2), with
``signoff run --only`` on the ones named.

Grid
----

The drop exploration of P03 (the layout tool's analysis on the release
placement, which has read 7 to 33% above the sign-off) gave 1.95% on VDD and
1.92% on VSS for P03's grid without the two edge pairs, against 1.89% and
1.16% with them. The VSS worst point moves into the channel at
(96.6, 136.1) um. Layout A (commit ``74080bf``) takes that grid:

::

    drop/VDD pass 1.5537 % (at most 1.7), 10.9 mV at load_slew14185 (183.168, 136.35)
    drop/VSS pass 1.6343 % (at most 1.7), 11.4 mV at load_slew10198 (187.488, 136.62)
    fail setup/func/SS: -0.008786 ns (at least 0), core1_yield_lines[110] to u_part1/core_yield_lines[110]
    PASS  drc          3 of 3 items passed (189 of 945 windows)

Its hold buffers are 6.80% (1,871), the flow read +6.8 ps after the ECO,
and the sign-off's reference was 14 ps later than R13's.

Core link inputs
----------------

A core link input passes the top's port buffer (about 17 ps) and goes
straight to the partition's pin, so the only lever at the top is the
partition's clock. On layout A the flow's own timing read these margins
around the partitions (SS setup, FF hold, ps)::

    ports -> partitions      setup   +6.8   hold  +31.4
    top -> partitions        setup  +39.5   hold +108.0
    partitions -> top        setup +124.2   hold  +17.1
    partitions -> ports      setup  +29.4   hold  +18.6

so the partitions' clock can move later. Layout B (``a678da8``) aimed the
balance after global route one buffer later. Partitions 0 and 1 got a
buffer, the core links passed, but the sign-off then missed by 10.9 ps at
``m_axi_arready`` to ``u_axi_ar.skid_data[34]`` and 9.5 ps at ``scan_in[43]``,
and the hold buffers rose to 7.42%.

The flow had read those paths at +9.6 ps. Timed in a session of our own on
the same database, they read -8.2 ps with the flow's SPEF and -8.7 ps with
the sign-off's, once the SDC was read again after the parasitics. The SDC
takes each port's reference at the register nearest the mean arrival when it
is read, and the ECO read it before extraction. So the extraction agreed,
and the reference did not. Layouts C and D read the SDC again after every
change of parasitics, from the clock tree stage on. Their top then took 544
more cells at the clock tree stage and its first global route overflowed
(M6 demand up 9%, M7 up 24%, near (74.1, 141.4) um), so only the ECO and
finish stages read it again (``ddcd272``). Layout E (with B's balance) then
read -4.6 ps in the flow and -5.0 ps in sign-off at ``core2_yield_lines``,
where the balance on global-route estimates had not moved partitions 2 and
3, and layout F (without it) -11.5 ps at partitions 0 and 1.

Layout G (``5d9c94d``) moves the decision to the ECO, on extracted wires.
A partition whose core link inputs miss gets one buffer at its clock pin when
that raises the least of its input setup, output setup and input hold
slack::

    Partition skew: u_part0 inputs -10.8 ps, outputs 72.0 ps, input hold 51.7 ps
    Partition skew: u_part2 inputs -4.7 ps, outputs 43.4 ps, input hold 46.6 ps
    Partition skew: u_part6 inputs 0.4 ps, outputs 92.7 ps, input hold 43.0 ps
    ECO: setup -8.3 ps at SS, hold 11.3 ps at FF after the partition skew
    Stage eco: 18210 cells, 2251.7 um2, setup 0.6 ps at SS, hold 11.3 ps at FF

All eight partitions got one buffer, and the router's repair took the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Top layout
     - A
     - B
     - E
     - F
     - G
     - R13
   * - sign-off setup (func)
     - -8.8
     - -10.9
     - -5.0
     - not run
     - +3.6
     - +0.1
   * - flow setup after ECO (ps)
     - +6.8
     - +9.6
     - -4.6
     - -11.5
     - +0.6
     - -14.0
   * - hold buffers
     - 6.80%
     - 7.42%
     - 6.82%
     - 6.37%
     - 6.25%
     - 6.52%
   * - sign-off drop VDD, VSS
     - 1.554%, 1.634%
     - not run
     - not run
     - not run
     - 1.555%, 1.635%
     - 4.715%, 4.518%

Layout G's sign-off (``--only slack,ir``) passed slack in both modes
(func setup +3.6 ps at ``m_axi_rdata[99]``, shift +37.7 ps, hold +10.5 ps
at FF) and the drop, so ``pyu_top:ir`` and ``pyu_top_flow_slack`` left the
pending list for run R14, the whole sign-off from a clean checkout. With the
bench's activity R14 read 1.719% on VSS, 0.019% over the share (see its
record), and the row went back.

Found and not changed
---------------------

- On R13's routed top the global route's estimates gave clock nets
  0.216 fF/um of wire against 0.168 fF/um from extraction (140 nets,
  5,359 um), and signal nets 0.232 against 0.208 fF/um (253 sampled nets).
  They put the partitions' clock pins 63 to 82 ps and the top's registers
  71 to 124 ps later than extraction, so the balance and the hold repair
  after global route work on skewed clocks.
- In the partition, ``core_yield_lines[109]`` reaches its yield queue entry
  through an HB4xp67 (107 ps at SS) and an HB2xp67 put in at the clock tree
  stage and an HB1xp67 at global route. Extraction reads its hold at
  +62.1 ps at FF and its setup at +11.7 ps (flow), so about 50 ps of that
  delay is not needed, and it is what leaves the core link inputs short at
  the top. Both are listed in the README as weaknesses.
- The shift-mode drop, flat timing and the phase spreads were not run on
  these layouts. Run R14 runs them.
