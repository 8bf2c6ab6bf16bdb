Runs
====

One row a run that decided something. Slack is at SS with ideal clocks until
the clock tree is built. Overflow and DRC counts stay empty until routing.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 10 10 10 8 8 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - ``a9eecbc``
     - both
     - synthesis
     - +8 / 0 (estimate)
     - 0
     -
     -
     -
     - 2,620.3 / 1,111.2
   * - R02
     - ``fef5cad``
     - ``pyu_part``
     - placement
     - +62.1
     - 0
     - +17.3
     -
     -
     - 3,086.7
   * - R02
     - ``fef5cad``
     - ``pyu_top``
     - placement
     - +44.5
     - 0
     - +9.4
     -
     -
     - 2,299.3
   * - R03
     - ``9fb3f1e``
     - ``pyu_top``
     - placement
     - +23.2
     - 0
     - +8.2
     -
     -
     - 2,295.9
   * - R04
     - ``b1d85d4``
     - ``pyu_part``
     - routed, GDS
     - +40.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 3,493.9
   * - R04
     - ``b1d85d4``
     - ``pyu_top``
     - placement
     - +48.6
     - 0
     - +7.6
     -
     -
     - 2,208.9
   * - R05
     - ``b1d85d4``
     - ``pyu_top``
     - global route (failed)
     - -346 (before repair)
     - -92,000
     - -5.8
     - 15 edges
     -
     - 2,241.6
   * - R06
     - ``e8b4d75``
     - ``pyu_part``
     - routed, GDS
     - +40.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 3,397.0
   * - R06
     - ``e8b4d75``
     - ``pyu_top``
     - global route
     - -41.8
     -
     - +1.3 (FF)
     - 1 track
     -
     - 2,945.5
   * - R07
     - ``e8b4d75``
     - ``pyu_top``
     - routed, GDS
     - -65.1
     - -792
     - -21.7 (SS)
     - 0
     - 0
     - 2,945.5
   * - T01
     - ``837167c``
     - ``pyu_top``
     - global route (clock trunk, taken back)
     - -230.0
     -
     - -194.5 (FF, tree)
     -
     -
     - 2,376.0
   * - R08
     - ``5fd9156``
     - ``pyu_part``
     - routed, ECO, GDS
     - +37.4
     - 0
     - +8.0 (FF)
     - 0
     - 0 (1 deck marker)
     - 3,429.1
   * - R08
     - ``9475f64``
     - ``pyu_top``
     - routed, ECO, GDS
     - +0.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,689.2

   * - R09
     - ``01e7974``
     - ``pyu_top``
     - detailed route (failed, taken back)
     - -106.7 (global route)
     -
     - +2.3 (FF)
     - 0
     - 3,305
     - 2,960.4
   * - P01
     - ``53af40a``
     - ``pyu_top``
     - global route, denser grid (taken back)
     - -97.7 (global route)
     -
     - +4.2 (FF)
     - 0
     -
     - 2,934.0
   * - R10
     - ``b3e7462``
     - ``pyu_part``
     - routed, ECO, GDS
     - +9.9
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 3,485.5
   * - R10
     - ``b3e7462``
     - ``pyu_top``
     - routed, ECO, GDS
     - +1.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 2,583.3

   * - R10b
     - ``89419ed``
     - ``pyu_top``
     - routed, ECO, GDS
     - -5.4
     -
     - +10.0 (FF)
     - 0
     - 0
     - 2,834.0
   * - R11
     - ``1d66ba2``
     - ``pyu_part``
     - routed, ECO, GDS
     - +10.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 3,375.0
   * - R11
     - ``1d66ba2``
     - ``pyu_top``
     - routed, ECO, GDS
     - -10.3 (flow)
     - -289.5
     - +12.0 (FF)
     - 0
     - 0
     - 2,497.8

   * - R13
     - ``fc98411``
     - ``pyu_top``
     - routed, ECO, GDS
     - -14.0 (flow)
     - -714.7
     - +10.0 (FF)
     - 0
     - 0
     - 2,247.3
   * - P03
     - ``92e9ac6``
     - ``pyu_top``
     - routed, ECO, GDS
     - -17.7 (flow)
     - -1,386.7
     - +10.1 (FF)
     - 0
     - 0
     - 2,393.0
   * - P04 A
     - ``74080bf``
     - ``pyu_top``
     - routed, ECO, GDS
     - +6.8 (flow)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,263.9
   * - P04 G
     - ``5d9c94d``
     - ``pyu_top``
     - routed, ECO, GDS
     - +0.6 (flow)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,251.7
   * - R14
     - ``9430999``
     - ``pyu_top``
     - routed, ECO, GDS
     - +0.6 (flow)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,251.7
   * - P05
     - ``0af0384`` with M7 every 8.64 um
     - ``pyu_top``
     - routed, ECO, GDS
     - -17.0 (flow)
     - -526.6
     - +10.5 (FF)
     - 0
     - 0
     - 2,270.8
   * - P06 F
     - ``7949aac``
     - ``pyu_top``
     - routed, ECO, GDS
     - +8.3 (flow)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 2,287.8
   * - R15
     - ``eaded5b``
     - ``pyu_top``
     - routed, ECO, GDS, sign-off
     - +7.8 (sign-off)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 2,287.8
   * - P07
     - ``e44df28``
     - ``pyu_top``
     - routed, ECO, GDS
     - +8.1 (flow)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 2,269.1
   * - R16
     - ``e44df28``
     - ``pyu_top``
     - routed, ECO, GDS, sign-off
     - +7.8 (sign-off)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 2,269.1
   * - L01
     - ``4b468d6`` without the route-stage change
     - ``pyu_top``
     - routed, ECO, GDS
     - -60.0 (flow)
     - -385.6
     - +10.1 (FF)
     - 0
     - 0
     - 2,310.5
   * - L02
     - ``e0a998c``
     - both
     - routed, ECO, GDS
     - +6.5 / +5.9 (flow)
     - 0
     - +9.9 / +10.0 (FF)
     - 0
     - 0
     - 2,413.3 (top)
   * - L03
     - ``a56e67c``
     - ``pyu_top``
     - routed, ECO, GDS
     - +22.8 (flow)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,413.7
   * - R17
     - ``e0a998c``
     - both
     - routed, ECO, GDS, sign-off
     - +18.0 / +15.1 (sign-off)
     - 0
     - +8.9 / +8.4 (FF)
     - 0
     - 0
     - 3,369.2 / 2,438.1
   * - L04
     - ``dc5821d``
     - ``pyu_top``
     - routed, ECO, GDS
     - +11.4 (flow)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 2,352.6
   * - L05
     - ``dc5821d``, trim largest first
     - ``pyu_top``
     - routed, ECO, GDS
     - +11.4 (flow)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 2,356.4
   * - L06
     - ``21fdc86``
     - ``pyu_top``
     - routed, ECO, GDS
     - +15.1 (flow)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 2,352.7
   * - R18
     - ``21fdc86``
     - both
     - routed, ECO, GDS, sign-off
     - +18.0 / +18.7 (sign-off)
     - 0
     - +8.9 / +9.1 (FF)
     - 0
     - 0
     - 3,369.2 / 2,352.7
   * - T02
     - ``9e76e36`` and the trunk, uncommitted
     - both
     - routing failed at the top (4,845 violations)
     - +5.7 / -94.2 (GR)
     -
     - +10.6 / +10.1 (tree)
     - 1,315
     - 4,845
     -
   * - T03
     - ``9e76e36`` and the trunk, uncommitted
     - both
     - routed, ECO, GDS
     - +18.8 / +10.1
     - 0
     - +10.6 / +9.9 (FF)
     - 1
     - 0
     - 3,321.5 / 2,366.5
   * - T04
     - ``9e76e36`` and the trunk, spaced rule, uncommitted
     - ``pyu_top``
     - routed, ECO, GDS
     - +22.4
     - 0
     - +11.5 (FF)
     - 1
     - 0
     - 2,263.4
   * - T05
     - T04 with the ECO's trim over every hold cell
     - ``pyu_top``
     - routed, ECO, GDS
     - +22.5
     - 0
     - +11.5 (FF)
     - 1
     - 0
     - 2,187.9
   * - R19
     - ``d84a2af``
     - both
     - routed, ECO, GDS, sign-off
     - +24.9 / +35.1 (sign-off)
     - 0
     - +9.4 / +7.8 (FF)
     - 0 / 1
     - 0
     - 3,321.5 / 2,187.9
   * - P08
     - ``f884d0f`` with M8 and M9 at 6.25 um (not adopted)
     - ``pyu_top``
     - routed, ECO, GDS
     - +5.6
     - 0
     - +10.1 (FF)
     - 2
     - 0
     - 2,290.9
   * - R20
     - ``f884d0f``, ECO of ``43328d4``
     - ``pyu_top``
     - routed, ECO, GDS
     - +21.6
     - 0
     - +10.0 (FF)
     - 2
     - 0
     - 2,251.0
   * - R24 first
     - ``1fe274a``
     - ``pyu_top``
     - detailed routing, stopped at 1,415 violations
     - +14.8 (global route)
     - 0
     - +10.0 (FF)
     - 27
     - 1,415
     - 2,286.4
   * - R24 second
     - ``1fe274a`` with the east band at 40%
     - ``pyu_top``
     - routed, ECO, GDS
     - +6.8 (flow), +26.8 (sign-off)
     - 0
     - +10.1 / +9.5 (FF)
     - 0
     - 0
     - 2,297.5
   * - R24 third
     - ``8861d4c``
     - ``pyu_top``
     - routed, ECO with port register clocks, GDS
     - +6.8 (flow), +26.8 (sign-off)
     - 0
     - +10.1 / +9.5 (FF)
     - 0
     - 0
     - 2,297.6

Bench and sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 6 12 20 62

   * - Run
     - Commit
     - Command
     - Result
   * - B01
     - ``83c6d35``
     - ``signoff run --only lock,design,bench,mutants,coverage`` on ``pyu_part``, ``--only lock,design,bench`` on ``pyu_top``
     - all passed; see ``b01_benches.rst``
   * - B02
     - ``aef2ac6``
     - ``signoff run --only lock,design,bench,mutants`` on ``pyu_part``
     - 30 of 30 and 20 of 20 mutants caught; see ``b02_mutants.rst``
   * - C01
     - ``22adb60``
     - project's own layout checks, partition of R06 and top clock tree database
     - see ``doc/signoff_checks.rst`` and ``r06_spine_mouth_and_partition.rst``
   * - S01
     - ``22adb60``
     - scan shift and four-state reset simulations
     - all chains pass on the partition's final netlist and the top's clock tree netlist
   * - C02
     - ``5fd9156``, ``9475f64``
     - project's own checks on the R08 layouts
     - partition passes all; at the top hold buffers 15.73% of cell area (limit 7%) and flat timing miss, phase spreads 89.8 to 93.6 ps at SS pass; see ``r08_top_routed_and_signed.rst``
   * - S02
     - ``9475f64``
     - scan shift and four-state reset simulations on the R08 netlists
     - 52 chains of the top and 6 of the partition shift, capture and load; reset passes in all three orders
   * - C03
     - ``5fd9156``, ``9475f64``
     - hold buffers of the R08 top counted by class (``make check-cells-top``)
     - 2,365 of 4,980 on ``bus_in``, 820 on the core outputs, 556 on AXI4 R; see ``c03_hold_buffer_classes.rst``
   * - S03
     - ``571218c``
     - scan shift timed from ``scan_phase``, and BIST over APB on the R08 netlists
     - every chain of both levels shifts and captures, 32 of 32 banks marched; see ``doc/signoff_checks.rst``
   * - H01
     - ``ecbc881``
     - ``make handoff`` on the R08 layouts
     - 62 views and their manifest in 257 s; pin orders match the floorplan settings on every edge
   * - B03
     - ``b3e7462``
     - ``signoff run --only lock,design,bench,mutants,coverage`` on both levels
     - all passed; coverage partition 98.8% and 98.4%, top 99.3% and 98.4%; mutants 100% at both levels, control mutants 100% and 95% (one survivor at the top)
   * - C04
     - ``b3e7462``
     - project's own checks on the R10 layouts
     - hold buffers partition 7.53%, top 17.53% (limit 7%); flat timing misses; shift drop top 1.665% and 1.556% (1.7%); phase spread up to 108.4 ps; scan, reset and BIST simulations pass; see ``r10_reset_gates_and_park.rst``
   * - B04
     - ``977db53``
     - ``signoff run --only lock,design,bench,mutants,coverage`` on ``pyu_top``, with the ``fills`` run filling every yield queue
     - all passed; mutants 30 of 30, control mutants 20 of 20 (survivor 97 of B03, ``u_part7.u_ingress.valid[3]`` stuck at 0, now caught)
   * - R10 sign-off
     - ``70047e8``
     - ``signoff run --record`` on both levels, timing checks again on ``ede090f``
     - partition SIGNOFF FAIL on its outline goal alone (27 passed); top SIGNOFF FAIL, 22 passed, failed gatesim, electrical, sdc, rebuilt, open ir, slack, clocks, levels; see ``r10_reset_gates_and_park.rst``
   * - R11 checks
     - ``1d66ba2``, ``dc9a1ac``, ``4d8edde``
     - whole ``signoff run`` on ``pyu_part``; ``--only slack,clocks,electrical,sdc``, ``--only slack,sdc`` and ``--only gatesim`` on ``pyu_top``; project's own cell and flat timing checks
     - partition: only the stale outline row and the recorded figures failed; top: slack, sdc, clocks and electrical pass with the phase references of R3-16; hold buffers partition 4.92%, top 13.91%; flat timing misses; see ``r11_frozen_outline_and_generator_tree.rst``
   * - R12 (release 1.0)
     - ``e8259ba``, ``e84e9c6``
     - ``make signoff SIGNOFF_OPTIONS=--record`` and ``make handoff HANDOFF_RUN=R12`` from a clean checkout
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF OPEN, 29 passed, ir open (4.82% and 4.41% against 1.7%); own checks fail hold buffers at the top (13.91%), shift drop at the top (1.749%) and flat timing; 62 hand-off views; see ``r12_release_1_0.rst``
   * - P02
     - ``bdc27e4``
     - three top grids on the release's netlists, ``signoff run --only ir,slack`` on the one that routed
     - denser grid stopped at -148.2 ps after global route; M5 5.4 um and M7 8.64 um routed clean, drop 2.722% and 2.223%, sign-off setup -10.4 ps; seven bump columns 2.450% and 2.396%; the release keeps R08's grid; see ``p02_top_grid_and_bumps.rst``
   * - P03
     - ``92e9ac6``
     - a thicker top grid where the top has cells, on the release partition with R13's hold repair; ``signoff run --only slack,ir``
     - drop 1.418% and 1.085%, under the 1.7% share; setup -22.5 ps (func) and -13.2 ps (shift), hold buffers 10.39%; taken back in ``33c7bba``; see ``p03_local_grid.rst``
   * - R13 sign-off
     - ``77240a2``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF OPEN, 29 passed, ir open (4.72% and 4.52% against 1.7%), setup +0.1 ps func and +5.1 ps shift, hold +10.1 ps; own checks pass but flat timing: hold buffers partition 4.92%, top 6.52%, shift drop top 1.686% and 1.495%; see ``r13_hold_padding.rst``
   * - P04
     - ``74080bf`` to ``5d9c94d``
     - seven top layouts on the release partition: the channel grid without edge pairs, the partitions' clock balance, port references read again after extraction, and the partition clock skew in the ECO; ``signoff run --only`` slack, ir, drc and grid on the ones named
     - grid A: drop 1.554% and 1.634%, drc and grid pass, setup -8.8 ps at the core links; G: setup +3.6 ps func and +37.7 ps shift, hold +10.5 ps, drop 1.555% and 1.635%, hold buffers 6.25%; see ``p04_channel_grid_and_port_timing.rst``
   * - R14 sign-off
     - ``9430999``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF FAIL, 29 passed, ir failed on VSS alone (1.719% against 1.7%, VDD 1.674%), setup +3.6 ps func and +37.7 ps shift, hold +10.5 ps; own checks pass but flat timing (setup -19.4 ps, hold -17.9 ps, phases 2 and 3 120.1 ps): hold buffers partition 4.92%, top 6.25%, shift drop top 0.556% and 0.627%; see ``r14_channel_grid_signoff.rst``
   * - P05
     - ``0af0384`` with M7 every 8.64 um
     - top layout and ``signoff run --only slack,ir``
     - drop 1.298% and 1.213%; setup -12.3 ps func and -5.6 ps shift, hold buffers 7.27%; not taken; see ``p05_m7_pitch.rst``
   * - P06
     - ``96c3e5a`` to ``7949aac``
     - R14 rebuilt, then eight top layouts: M7 over the channel, M8 and M9 variants, the top's M6 at 0.416 and 0.544 um, and the ECO's hold cell trim at one or both levels; ``signoff run --only power,ir`` and ``--only power,ir,slack`` on the ones named
     - R14 rebuilt cell for cell, drop 1.555% and 1.635% without the partitions' power; layout F (M6 0.416 um, trim at the top): drop 1.408% and 1.488%, setup +7.8 ps func and +11.0 ps shift, hold +10.4 ps, hold buffers 6.82%; see ``p06_channel_m6_and_hold_trim.rst``
   * - R15 sign-off
     - ``eaded5b``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
     - ``pyu_part`` SIGNOFF PASS (27 passed); ``pyu_top`` SIGNOFF PASS (29 passed), drop 1.462% and 1.574%, setup +7.8 ps func and +11.0 ps shift, hold +10.4 ps; ``lock`` not applicable in the checkout's folder, LOCK PASS from the main checkout; own checks pass but flat timing (setup -34.9 ps, hold -31.0 ps at SS): hold buffers partition 4.92%, top 6.82%, shift drop top 0.665% and 0.617%, phase spreads 118.4 to 119.9 ps; see ``r15_both_levels_pass.rst``
   * - H02 (release 1.1)
     - ``4240492``
     - ``make handoff HANDOFF_RUN=R15`` on R15's build folder
     - 62 views and their manifest in 184 s; pin orders match the floorplan settings on every edge; tag ``release-1.1``; see ``r15_both_levels_pass.rst``
   * - C05
     - ``4240492``
     - hold buffers of R15's top by class (``make check-cells-top``) and one traced path of each port class at FF
     - 1,102 of 1,789 on ``bus_in``, 280 on AXI4; a port input needs about 41 ps at FF from the 5% derates on 375 ps of shared latency, and the bus paths carry about twice that; see ``c05_hold_buffer_requirements.rst``
   * - P07
     - ``e44df28``
     - the top's hold cell trim bound raised from 30 to 100 ps of setup slack; ``signoff run --only slack,power,ir`` and ``make check-cells-top``
     - hold buffers 6.82% to 6.06%, setup +7.8 ps func and +10.7 ps shift, hold +10.4 ps, drop 1.406% and 1.487% without the partitions' power; see ``p07_bus_hold_trim.rst``
   * - R16 sign-off
     - ``e44df28``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder
     - ``pyu_part`` SIGNOFF PASS (28 passed, lock among them); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.462% and 1.573%, setup +7.8 ps func and +10.7 ps shift, hold +10.4 ps; own checks pass but flat timing (setup -33.5 ps, hold -28.8 ps at SS, hold TNS -4,468.7 ps at FF): hold buffers top 6.06%; see ``r16_bus_hold_trim_signoff.rst``
   * - L01, L02
     - ``4b468d6``, ``e0a998c``
     - the top laid out against the balance view, without and with the route-stage balance removed and the partition's scan outputs at 400 ps; ``make flat-timing``, ``make check-cells-top``
     - top registers at 656.5 and 633.0 ps instead of 710.1; flat hold met at SS and FF; L01 top setup -60.0 ps at the scan outputs; L02 top +5.9 ps, hold buffers 6.74%, flat setup -18.1 ps at ``bus_out[407]``; see ``l01_level_alignment.rst``
   * - L03
     - ``a56e67c``
     - the ECO's repair with 65 ps more on the bus outputs, on L02's build; ``make flat-timing``, ``make check-cells-top``
     - flat timing passes at SS and FF (setup +11.1 ps), hold buffers 6.74%; see ``l03_flat_closure.rst``
   * - R17 sign-off
     - ``e0a998c``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.40% and 1.49%, setup +15.1 ps func and +46.4 ps shift, hold +8.4 ps, clock latency 630 ps; own checks fail on hold buffers (10.28%) and flat timing (setup -33.1 ps at the AXI4 inputs), both from the ECO's partition skew; see ``l03_flat_closure.rst``
   * - L04 to L06
     - ``dc5821d``, ``21fdc86``
     - the top's ECO on R17's layout without the partition skew, and the trim by setup slack, largest first and smallest first; ``make check-cells-top``, ``make flat-timing``
     - hold buffers 7.00%, 7.16% and 6.94%; flat timing passes on L04 and L06; see ``l03_flat_closure.rst``
   * - R18 sign-off
     - ``21fdc86``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.419% and 1.482%, setup +18.7 ps func and +73.3 ps shift, hold +9.1 ps; all 10 own checks pass: flat timing setup +7.0 ps and hold +18.1 ps at SS, hold buffers partition 4.89% and top 6.94%, phase spreads 93.5 to 95.8 ps; the design is signed off; see ``r18_design_signed_off.rst``
   * - CI
     - ``c13f686``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R18
     - ``make ci``: 17 passed in 44 minutes
   * - H03 (release 1.2)
     - ``6d911df``
     - ``make handoff HANDOFF_RUN=R18`` on R18's build folder
     - 62 views and their manifest in 173 s, 38 marked as estimates; pin orders match the floorplan settings on every edge; the top's SS model gives 706 ps as its longest ``clk`` tree path and 566 ps as its shortest; tag ``release-1.2``; see ``r18_design_signed_off.rst``
   * - K01
     - ``70ace72``
     - ``make rc-fit`` on R18's build folder
     - the estimates' layer values fitted to R18's extraction, clock and signal nets weighed alike; see ``k01_estimate_fit.rst``
   * - K02
     - ``a3a89b3``
     - a partition laid out in a used build folder and in an empty one
     - every stage's stamp names its constraints and views; see ``k02_repeatable_stages.rst``
   * - R19 sign-off (release 1.3)
     - ``d84a2af``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF FAIL on ``ir`` (29 passed), drop 1.594% VDD and 1.728% VSS against 1.7%, setup +35.1 ps func and +84.9 ps shift, hold +7.8 ps, mean clock arrival 430.3 ps; all 10 own checks pass: hold buffers partition 4.49% and top 2.51%, phase spreads 105.8 to 114.8 ps, flat setup +22.5 ps; see ``r19_release_1_3.rst``
   * - CI
     - ``d84a2af``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R19
     - ``make ci``: 17 passed in 40 minutes
   * - H04 (release 1.3)
     - ``d84a2af``
     - ``make handoff HANDOFF_RUN=R19`` on R19's build folder
     - 62 views and their manifest in 207 s, 38 marked as estimates; pin orders match the floorplan settings on every edge; the top's SS model gives 524 ps as its longest ``clk`` tree path and 383 ps as its shortest; tag ``release-1.3``; see ``r19_release_1_3.rst``
   * - R21 sign-off
     - ``265ce03``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF FAIL on ``crossings`` (29 passed): 116 crossings a mode from ``rst_n`` into the gated handshake inputs had no entry; top mutants 29 of 30 caught (two gates on ``core_ls_valid`` survived); drop 1.386% VDD and 1.664% VSS; all 10 own checks pass; see ``r21_crossings_and_survivors.rst``
   * - CI
     - ``265ce03``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R21
     - ``make ci``: 17 passed in 18 minutes
   * - R23 sign-off (release 1.4)
     - ``e65b368``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.386% VDD and 1.664% VSS, setup +26.7 ps func and +86.7 ps shift, hold +11.4 ps, mutants 30 of 30; all 10 own checks pass: flat setup +20.2 ps and hold +27.8 ps at SS, hold buffers partition 4.49% and top 4.56%, phase spreads 105.3 to 106.6 ps; the design is signed off; see ``r23_release_1_4.rst``
   * - CI
     - ``e65b368``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R23
     - ``make ci``: 17 passed in 17 minutes
   * - H05 (release 1.4)
     - ``e65b368``
     - ``make handoff HANDOFF_RUN=R23`` on R23's build folder
     - 62 views and their manifest in 87 s, 38 marked as estimates; pin orders match the floorplan settings on every edge; the top's SS model gives 509.5 ps as its longest ``clk`` tree path and 371.8 ps as its shortest; tag ``release-1.4``; see ``r23_release_1_4.rst``
   * - R25 sign-off
     - ``8861d4c``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.297% VDD and 1.332% VSS, setup +26.8 ps func and +71.2 ps shift, hold +9.5 ps, port skew 26.0 ps; top mutants 29 of 30 caught (the settings handshake's ``dst_load`` stuck at 1 survived); all 10 own checks pass; see ``r26_release_1_5.rst``
   * - CI
     - ``8861d4c``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R25
     - ``make ci``: 17 passed in 17 minutes
   * - R26 sign-off (release 1.5)
     - ``7afebf2``
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout beside the lock folder, empty build folder
     - ``pyu_part`` SIGNOFF PASS (28 passed); ``pyu_top`` SIGNOFF PASS (30 passed), drop 1.297% VDD and 1.332% VSS, setup +26.8 ps func and +71.2 ps shift, hold +9.5 ps, port skew 26.0 ps, mutants 30 of 30; all 10 own checks pass: flat setup +6.6 ps and hold +24.1 ps at SS, hold buffers partition 4.49% and top 4.91%, phase spreads 105.9 to 111.9 ps; the design is signed off; see ``r26_release_1_5.rst``
   * - CI
     - ``7afebf2``
     - ``.ci/run`` on a clean checkout with an empty build folder and an empty home folder, beside run R26
     - ``make ci``: 17 passed in 14 minutes
   * - H06 (release 1.5)
     - ``7afebf2``
     - ``make handoff HANDOFF_RUN=R26`` on R26's build folder
     - 62 views and their manifest in 77 s, 38 marked as estimates; pin orders match the floorplan settings on every edge; the top's SS model gives 534.2 ps as its longest ``clk`` tree path and 382.8 ps as its shortest; tag ``release-1.5``; see ``r26_release_1_5.rst``
