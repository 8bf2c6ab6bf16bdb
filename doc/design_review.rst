Design review of the architecture plan
======================================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show, each with its
failing case. Findings DR-1 to DR-11 come from that review. Findings R2-1 to
R2-5 come from the same kind of review of the behaviour that was settled after
it. The plan was then fixed, and *Davao-PYU specification* and *Davao-PYU
ports and registers* are the result. Findings R3-1 to R3-5 and RF-1 come
from a review of the RTL after its freeze, and their fixes are changes after
the freeze, each for the reason that its row gives. Findings R4-1 to R4-5
come from a review of the clock distribution plan (the trunk, the regional
gates, the balance and the partition's tree) by one reviewer who had no part
in it, given the requirements and the plan. It ran beside the first trial
layout of the trunk (run T02) and before the clock stage was committed.

The last column names the bench run, script or check that covers each row.
A cover that does not exist yet is marked "not built yet". The table claims
no result. Results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Every beat of core 0 goes to pair 0 at one a cycle while its running
       thread loads from pair 0 every second cycle. Each load left a beat in
       the four-beat buffer, which overflowed after eight cycles, so a slot
       never landed, and a parked thread resumed in cycle 9.
     - high
     - One-beat buffer per pair. An access takes a pair only when its buffer
       is empty, so a beat is written at most one cycle late. Landed is set
       at the write, and the resume comes in cycle 4, or 5 after a load.
     - Partition bench ``test=stream_pair``, with a row scoreboard,
       ``test=wake_bound`` for ``wake_to_resume_max``, and ``test=cases``
       with ``stream_with_loads.stim``
   * - DR-2
     - After a reset of ``rst_n`` alone, a fill of line A from before the
       reset, with the same ARID as a new fill of line B, completes the new
       fill with A's data and no error.
     - high
     - ``rst_n`` is the AXI4 port's ARESETn, so the memory side drops every
       outstanding read, and so does the bench's memory model. A beat for a
       slot with nothing in flight is dropped and counted.
     - Top bench ``test=rst_alone``, and partition bench ``test=cases`` with
       ``reset_in_flight.stim``
   * - DR-3
     - With toggle-synchronized settings, a reset of one domain alone left
       the clk copies depending on how many writes had come before. Enable
       was kept while the tick period was lost, or the reverse.
     - high
     - Request and acknowledge handshake. Every setting is sent again after
       either reset, settings are held while the clk domain is in reset, and
       a command then completes with PSLVERR and no effect.
     - Top bench ``test=rst_alone`` and ``test=preset_alone``, after odd and
       even numbers of writes, with an access in the first cycle after each
       reset
   * - DR-4
     - BIST started with 20 fills queued. Fill writes between a march write
       and its read fail a good bank, or, with the march first, beats are
       lost and a count never reaches zero.
     - medium
     - The partition stops accepting yields and accesses and marches only
       once everything has drained. The wait is bounded because the read
       channel is never stalled. Revised by R2-5.
     - Top bench ``test=bist`` on RTL and both netlists, and partition bench
       ``test=bist_traffic``
   * - DR-5
     - With the phase gates driven straight from the ``scan_en`` pin, a fall
       at 1,300 ps opened every gate at 1,666 ps, so partitions 4 to 7
       captured instead of taking their last shift bit, and nothing fixed the
       number of capture pulses.
     - medium
     - ``scan_en`` is sampled on clk once a window. The gates change only at
       the phase counter's wrap with a closed cycle on each side, capture
       gives exactly two pulses, and the scan enable at the flops is the
       generator's registered copy.
     - Top bench ``test=scan_static`` checks the phase-0 pulses over shift,
       capture and shift through ``scan_phase``, and the formal check
       ``tests/cases/clkgen_wrap_read.sby`` checks that only the sample at the
       end of counter 2 decides a window. ``make scan-sim-top`` shifts every
       chain of the final netlists, phases 0 to 3, through one capture
       between two loads, with ``scan_en`` and ``scan_in`` unknown in their
       change windows, and counts the pulses of the four pair gates in every
       window, two in the capture window. The gates of the top's own
       regions other than the west column are not counted.
   * - DR-6
     - With ``core_resume_ready`` registered, the partition still offers
       thread A after the core took it, and A resumes twice. Waiting for the
       registered accept halves the rate, so 32 threads take 64 cycles.
     - medium
     - ``core_resume_ready`` acts in its own cycle, which leaves 428 ps inside
       the partition after the 380-ps port budget and uncertainty.
     - Partition bench ``test=burst``, with ``resume_per_kcycle`` and a check
       that no thread resumes twice
   * - DR-7
     - A thread that resumed on its first line of four had to fetch the other
       three again to wait for them, so 12 beats came twice. A yield that
       needed a third fill held ``core_yield_ready`` low for every thread of
       the core for up to a round trip.
     - medium
     - A fetch mask beside the wait mask, so a slot can be waited for without
       a new request. A slot counts up to three fills, and only a fourth
       waits at the head of the yield queue, for at most one round trip.
     - Partition bench ``test=reyield``, ``test=cases`` with
       ``fourth_fill.stim`` and ``wait_again_unfetched.stim``, and
       ``make model``
   * - DR-8
     - Four SRAMs of 2,809 um2 and 4,400 um2 of cells in 75 by 140 um are
       62% over the rows beside the SRAMs but 69% by signoff's figure. With
       two stacks side by side, the outer stack's pins faced the back of the
       inner one.
     - high
     - Utilization is defined as cells with taps, without fill, over the core
       less the SRAMs, and the outline follows from it by formula. The stacks
       stand against the west and east edges with every pin edge facing
       logic.
     - The floorplan check (``scripts/check_floorplan``), which CI runs on
       both levels' placements.
   * - DR-9
     - Just east of the west column the spine carries about 920 wires and the
       12-um channel about 530. Under a 17-um corridor with stock M5 straps
       and no M6, the partition's drop at the corridor edge was 2.7 to
       4.1 mV, over its share.
     - medium
     - Corridors of about 17 um of M6 over each row, sized from the first
       floorplan's wire count. Denser M5 straps under them, and the drop
       limit split 0.7% to the partition and 1.7% to the top.
     - The top's global route with no overflow, and the signoff ir check of
       the partition. Neither has run yet.
   * - DR-10
     - The kit's SRAM Liberty charges every clock edge, so an idle SRAM drew
       3.36 mW instead of 0.2 mW. A partition M6 strap between M7 taps 33 um
       apart dropped 0.93%, which neither share counted.
     - medium
     - Each SRAM's clock is gated with its access, and signoff gets an SRAM
       power view with 3.5 mW and 0.2 mW made by a committed script. M7
       straps land on partition M6 at most 20 um apart, and that segment is
       in the top's share.
     - Signoff power and ir checks at both levels, on the SRAM power view
       that ``scripts/sram_power_view.py`` makes. ``scripts/shift_ir`` is not
       built yet.
   * - DR-11
     - The cell ceilings of 80,000 and 40,000 were read against a size check
       at 1.5 times the estimate. Six fixed chains cannot take the 8,750
       flops of a 70,000-cell partition at 1,000 each.
     - medium
     - Partly accepted. The size check is 1.5 times the locked figure, so the
       ceilings stand at twice the estimate. The chain count comes from the
       first synthesis by formula, and the partition's scan width is a
       parameter.
     - ``scripts/check_chains``, which fails on a chain over 1,000 cells.
       Not built yet.
   * - R2-1
     - Thread 4 stores to slot 1 and then yields, fetching slot 1. The
       request leaves at once, while the store waits in the access queue
       behind beats for the pair, and it lands among the new line's beats,
       so the resumed thread reads a stale word.
     - high
     - A request waits at the head of the request queue while the access
       queue holds an access to the same thread and slot.
     - Partition bench ``test=store_fetch``, and ``test=cases`` with
       ``store_before_fetch.stim``
   * - R2-2
     - Thread B fetched slot 0 earlier without waiting for it, and then yields
       to wait for slot 0 alone, fetching nothing. Its yield is queued behind
       thread A's, which is held at the head of the yield queue by a fourth
       fill or a full request queue. B's last beat lands while B is still
       queued, not parked, so B resumes only after A is taken, up to a memory
       round trip later instead of within six cycles of the beat, and its
       timeout starts late.
     - high
     - Each cycle takes at most one yield, the head if it is not held, and
       otherwise the oldest queued yield that fetches nothing. Such a yield
       needs no request room and no fill, so only BIST holds it. It is taken
       exactly as the head would be, parked with its wait state and timeout
       loaded and its wake evaluated in that cycle. Yields that fetch are
       still taken in order, so requests keep their order. Generalised by
       RF-1.
     - Partition bench ``test=park_blocked``, which also runs waiters that
       fetch behind the held head
   * - R2-3
     - The generator knew only ``scan_en``. In functional mode ``scan_en`` is
       low, as in capture, so after reset the gates gave two pulses and
       closed, and the functional clock stopped.
     - high
     - A static input ``test_mode``. While it is low every gate is open and
       ``scan_en`` is ignored, and while it is high the shift and capture
       sequence applies. Case analysis sets it to 0 in func and 1 in shift.
     - Every top bench run holds ``test_mode`` low and needs the clock
       (``test=workload``), and ``test=scan_static`` returns to functional
       mode after shift and capture
   * - R2-4
     - The phase counter is internal and not scanned, so a tester cannot tell
       in which of the four clk cycles phase 0 pulses, and scan pins timed
       1.3 ns against a phase clock can be whole clk periods off.
     - medium
     - An output ``scan_phase``, a register on ``shift_clk0`` outside every
       chain, that toggles at each of its pulses. The tester aligns the scan
       pins to it.
     - Top bench ``test=scan_static`` checks the ``scan_phase`` edges.
       ``make scan-sim-top`` and ``make scan-sim-part`` run a tester that
       takes its timing from ``scan_phase`` and ``clk`` alone, with the pins
       at 1.3 ns against their phase, and ``make sim-checks-cases`` shows
       testers one cycle off failing.
   * - R2-5
     - A yield's fetched slots are counted when it is taken, so when the fix
       of DR-4 stopped issuing requests at ``bist_start``, fetches taken but
       not yet issued kept their counts above zero and the march never began.
       With every request issued, the last beat could start the march while
       two accepted loads still waited for the pair, and they returned march
       data.
     - high
     - On ``bist_start`` the partition stops accepting yields and accesses
       but issues every fetch that it has accepted. The march begins when
       every count is zero and every queue is empty, and threads that wake
       are still offered.
     - Partition bench ``test=bist_traffic`` and top bench ``test=bist``
   * - R3-1
     - ``rst_n`` falls at the top in cycle a while the AR register holds a
       request. ``m_axi_arvalid`` stays high until the register is reset in
       cycle a+5, although AXI4 requires ARVALID low while ARESETn is low,
       and after a reset of four cycles a memory already out of reset can
       take the stale request in cycle a+4. Its beats can then complete a
       new fill of the same ID, as in DR-2.
     - high
     - ``m_axi_arvalid`` is the register's valid gated by the ``rst_n`` pin
       and by ``reset_west_n``, so it is low from cycle a to b+5 and 0 at
       power-up. The pin's path to the port has a budget of 388 ps.
     - ``make formal`` (``reset_port_gates``, task ``top``, with
       ``ungated_arvalid`` as its bad input), and top bench
       ``test=rst_ports``
   * - R3-2
     - A core presents a yield in the cycle in which the partition's
       ``rst_n`` is first presented low. ``core_yield_ready`` is a register
       and still high, so the yield is transferred and then cleared by the
       reset, and the core never gets its thread back. ``core_ls_ready``
       loses a store the same way, and ``core_resume_valid``,
       ``core_ls_rvalid`` and ``req_valid`` offer a thread, load data or a
       request that the reset then clears.
     - high
     - Each is its register gated by ``rst_n`` at the port, so it is low from
       the cycle in which ``rst_n`` is presented low until the first cycle
       with ``rst_n`` high, and 0 while ``rst_n`` is low at power-up.
     - ``make formal`` (``reset_port_gates``, task ``part``, with
       ``ungated_yield_ready`` as its bad input), and partition bench
       ``test=reset_ports``
   * - R3-3
     - ``rst_n`` falls at the top in cycle a. The partitions see it only in
       cycle a+4, so ``core<c>_yield_ready`` and ``core<c>_ls_ready`` accept
       transfers in cycles a to a+4 that the reset then clears, and at
       power-up they are unknown for the first five cycles. ``m_axi_rready``
       is high in cycles a to a+3 likewise.
     - high
     - Every core ready and valid and ``m_axi_rready`` is gated by the
       ``rst_n`` pin at the top. The partitions' own gates and the ready
       register of the R port cover the cycles until reset values are
       reached.
     - ``make formal`` (``reset_port_gates``, task ``top``) for the cycles in
       which the pin is low, and top bench ``test=rst_ports``, not built
       yet, for the cycles after it rises
   * - R3-4
     - ``presetn`` falls in pclk cycle a while an APB transfer is in its
       access phase. ``apb_pready`` is a register that the synchronized
       reset reaches only in cycle a+3, so the transfer completes and the
       register block then loses the written value. At power-up
       ``apb_pready`` is unknown for the first three pclk cycles.
     - medium
     - ``apb_pready`` is its register gated by the ``presetn`` pin and the
       synchronized ``preset_n``, so it is low from cycle a to b+3 and 0 at
       power-up.
     - ``make formal`` (``reset_port_gates``, task ``top``), and top bench
       ``test=preset_ports``
   * - R3-5
     - A beat for partition c reaches its ``fill_valid`` in cycle a+4, the
       first cycle with that partition's ``rst_n`` low, and is dropped by
       the reset, and ``req_ready`` toward the partition comes from a grant
       register that is reset only in cycle a+5.
     - low
     - ``fill_valid`` and ``req_ready`` of partition c are gated by its
       ``rst_n`` from the spine register beside it.
     - ``make formal`` (``reset_port_gates``, task ``top``), and top bench
       ``test=rst_ports``
   * - RF-1
     - Thread B fetched slot 1 earlier, and then yields to fetch slot 0 and
       to wait, with mode any, for slot 1. Its yield is queued behind thread
       A's, which is held at the head of the yield queue by a fourth fill or
       a full request queue. Because B's yield fetches, it is not taken past
       the head as in R2-2. Slot 1 lands while B is queued, not parked, so B
       resumes only after A is taken, up to a memory round trip after the
       beat instead of within six cycles, and the specification carried an
       exception for this case.
     - high
     - Every yield is taken, and so parked, in the cycle after its transfer,
       whatever it fetches, during a BIST too. This generalises R2-2 from yields
       that fetch nothing to every yield. Only the fetches keep the queue
       entry and wait, in order, for the head. A slot that a queued entry
       fetches is not landed, and its count is raised, and its request
       queued, when the head takes the fetches, so its beats still follow
       every older fill of the slot on the slot's ID. Fetches that the head
       has not taken when a BIST starts wait for the end of the march, as
       the yields did before (DR-4, R2-5).
     - Partition bench ``test=park_blocked``, which measures
       ``wake_to_resume_max`` with the request queue blocked and mixed
       yields. ``make model`` covers the case in run
       ``protocol_two_threads`` and fails on mutant
       ``protocol_no_pending_mark``. The pipeline model does not cover it.
       ``test=bist_traffic`` covers a yield transferred with ``bist_start``
       and a held head's fetch during the march.
   * - R3-6
     - In shift mode phases 1 to 3 clock partitions only, so the port
       reference of their core links found no register of the top's own and
       stood on the ideal edge, about 700 ps ahead of the partitions'
       registers. The core inputs of partitions 4 to 7 missed hold by
       303 ps in the top's sign-off of run R08.
     - high
     - The shift constraints give such a phase a virtual clock whose latency
       is the mean arrival at its partitions' clock pins plus the insertion
       that the partition's view states (min and max clock tree path).
     - Run R10's top sign-off in shift mode (``slack``)
   * - R3-7
     - The top's whole sign-off failed levels because the partition's GDS
       had been written again with the same layout. The writer stamped the
       time into the file, so the same layout gave a new file.
     - medium
     - The GDS is written without time stamps, so the same layout gives the
       same bytes, and ``make signoff`` runs the partition's whole sign-off
       before the top's in one build.
     - Run R10's partition and top sign-offs (``levels``)
   * - R3-8
     - The partition's drc marker V0.M1.AUX.3 at (40.58, 19.30) um, listed
       since run R06, was read again in a run that was recorded as R08's but
       had judged R06's files. In R06 the router's M1 jog crossed a cell's
       pin arm over its V0.
     - low
     - Routing from M2 (run R08) had removed it. A drc run on R08's own GDS
       found no marker, and the row left ``signoff/pending``.
     - Run R10's partition sign-off (``drc``)
   * - R3-9
     - The top's static drop of run R08 read 3.66% and 4.11% against 1.7%,
       with the partitions counted at 0 mW. A solve of the channel's grid
       put the drop in the M5 straps from the channel's single M6 pair and in
       single-cut stacks to rails 5.4 um from the nearest stack.
     - high
     - Not fixed. A denser grid (M5 pairs every 2.7 um, M7 every 4.32 um)
       brought the drop to 1.27% and 1.45% with the partitions' current,
       but left 721 router violations in the spine, so the spine's track
       budget has to come first (run P01).
     - Run P01; the top's sign-off ``ir``
   * - R3-10
     - The top's hold buffers take 15.73% of its cell area (run R08) against
       7%. Port inputs take 3,000 of the 4,980, because the reference at the
       mean arrival is read early for hold while a port register captures
       late, with 5% derates on about 800 ps of latency.
     - medium
     - Not fixed. It needs the designed clock structure, with a lower
       latency at the top and less spread in the partition's tree (run
       C03).
     - ``make check-cells-top``, which counts the hold buffers by class
   * - R3-11
     - The floorplan sized the partition again from each netlist's cell
       area, so the RTL changes after the freeze grew it to 66.816 x
       122.688 um (8,197.5 um2), over the frozen outline's goal of 8,170 at
       most, and the top grew with it.
     - medium
     - The frozen outline of 66.240 x 122.112 um is a setting of the
       floorplan. The derived size is still printed.
     - Run R11's partition sign-off (``goals``)
   * - R3-12
     - The platform's bar on every ``*xp*`` cell also took the hold delay
       cells, so hold was padded with BUFx2 and BUFx4 at about 40 ps a
       cell. The partition's hold buffers took 7.53% of its cell area and
       the top's 17.53% (run C04).
     - medium
     - Hold repair alone may use HB1xp67 to HB4xp67 (about 73 ps at SS for
       HB4xp67, in the area of a BUFx4). The partition falls to 4.92%; the
       top falls to 13.91% and stays open with R3-10.
     - ``make check-cells-part`` and ``make check-cells-top`` on run R11
   * - R3-13
     - The generator's registers that feed the phase gates were moved to
       the gates' own clock nets, about 430 ps ahead of the register tree.
       The two readers of ``scan_en`` then lay 251 ps apart (limit 42),
       ``scan_en`` missed shift setup by 256 ps, the phase count took eight
       hold buffers to the shift enable, and a gate's clock net reached
       106 ps of slew (limit 60), all in run R10.
     - high
     - Every generator register stays on the register tree, which leaves a
       gate enable about 400 ps to the gate's next edge.
     - Run R11's top sign-off (``clocks``, ``slack``)
   * - R3-14
     - ``scan_en`` reached the generator's gates from the pin with no port
       buffer, because ``buffer_ports`` passes over inputs under case
       analysis (run R10, ``electrical``).
     - low
     - Placement buffers every input other than a clock after
       ``buffer_ports``.
     - Run R11's top sign-off (``electrical``)
   * - R3-15
     - The partition met 440 ps on ``core_yield_valid`` with 33.7 ps to
       spare while the top missed the same path by 16.1 ps (run R10). The
       inputs end at the yield queue's entry clock gates, clocked about
       166 ps ahead of the partition's mean register, and the top counts
       from the late arrival of its own registers.
     - medium
     - The core link inputs take 480 ps outside the partition
       (specification, partition budgets).
     - Run R11's top sign-off (``slack``)
   * - R3-16
     - In shift mode the ports of phases 1 to 3 counted from the partitions'
       clock pins plus the view's mean insertion, 50 to 64 ps ahead of the
       mean arrival that the sign-off measures them against, which is phase
       0's (run R11). The scan inputs of those chains read a budget of
       1.236 ns and ``core2_ls_rvalid`` missed shift setup by 33.7 ps.
     - medium
     - Such a phase's virtual reference takes the mean arrival of phase 0's
       registers as its latency, since the partitions' registers are
       balanced with the top's own.
     - Run R11's top sign-off in shift mode (``sdc``, ``slack``)
   * - R3-17
     - Flat timing missed shift setup by 283.9 ps at SS from
       ``u_clkgen.shift_enable`` into the partitions' SRAM enables (run
       R11). The partition's views leave these paths out, because they are
       written with ``scan_en`` held at 0, and the constraints gave a path
       from the shift enable to a phase clock one clk period, although the
       generator changes it only where every gate stays closed for the next
       edge.
     - medium
     - The shift constraints give these paths two clk periods, proved by
       ``make formal`` (``clkgen_wrap_read``, task ``proof``), which fails on
       a generator whose shift enable rises one edge early (task
       ``early_shift``).
     - ``make formal``; flat timing on the release layouts
   * - R3-18
     - The top's hold repair at global route went on padding ends that
       already met its margin: 2,955 delay cells in one call after the worst
       end stood at +12.2 ps (run R12). Sign-off read the core load data
       outputs up to 108.6 ps past the margin at FF, and the top held 13.91%
       hold buffers against 7%.
     - medium
     - The top pads only the ends that miss the margin
       (``hold_missed_only``). The partition keeps its repair, because the
       change moved its ``req_valid`` 95 ps later within its own budget,
       more than the top's request nodes could take.
     - Run R13: ``make check-cells-top`` 6.52%, sign-off slack at the top
   * - R3-19
     - The top's static drop was 4.72% on VDD against its 1.7% share (run
       R13), in the spine channel, where cells draw from thin rails between
       M5 straps 10.8 um apart. A thicker grid with M6 pairs along the
       channel's edges met the share but was followed by a spine clock
       52 ps later, 22.5 ps of setup lost and 10.39% hold buffers (run P03).
     - high
     - M5 of 0.312 um every 5.4 um, 2.0-um M8 and M9 every 6 um, seven bump
       columns, and one M6 pair in the channel as before.
     - Runs P04 and R14: 1.674% and 1.719% in R14's whole sign-off, VSS
       still 0.019% over the share (open)
   * - R3-20
     - The ECO took its port references before extraction, from the
       register nearest the mean on the wire estimates. It read the AXI4
       and scan inputs 18 to 20 ps better than the sign-off, which takes
       its reference on the extracted wires, and left them 9.5 to 10.9 ps
       short (run P04).
     - medium
     - The ECO and finish stages read the SDC again after each extraction.
     - Run P04: flow and sign-off agree within 0.5 ps on the same path
   * - R3-21
     - The core link inputs pass only the top's port buffer before the
       partition's pin, so no repair reaches them, and they missed setup by
       up to 22.5 ps in one layout and 8.8 ps in another while the
       partitions' outputs kept 43 ps or more (runs P03, P04). The
       partition's own input paths carry hold delay cells that extraction
       reads about 50 ps past the margin.
     - medium
     - The ECO sets a partition's clock pin one buffer later where that
       raises the least of its input setup, output setup and input hold
       slack. The partition's padding is listed as a weakness.
     - Runs P04 and R14: sign-off setup +3.6 ps at the top
   * - R3-22
     - The top missed its 1.7% share on VSS by 0.019% in the whole run of
       R14. On that layout the channel's single M6 pair carried the spine
       cells' current up to 8.6 um sideways from the M7 straps, and one
       4-um piece of it took 3.8 mV of the 11.4 mV at the worst point.
     - high
     - The top's M6 straps are 0.416 um wide. M7 straps over the channel
       alone were tried first and left the fill bits without vertical
       tracks (global route -132.4 ps).
     - Run R15: drop 1.574% on VSS and 1.462% on VDD in the whole
       sign-off (run P06, layout F: 1.488% and 1.408% without the
       partitions' own power)
   * - R3-23
     - Hold repair at the clock tree and global-route stages pads on wire
       estimates that read clocks later than extraction. On R14's layout
       the AXI4 read inputs kept 42.5 ps of hold slack at FF behind 197 ps
       of hold delay at SS, with 0.6 ps of setup left.
     - medium
     - The top's ECO trims hold cells on paths under 100 ps of setup slack
       (30 ps in run P06) to the hold margin and 5 ps, removing or
       downsizing them, before its repair. The estimates themselves are not
       calibrated yet.
     - Run P06, layout F: ECO -41.9 ps before the trim, -20.4 ps after
       it, +8.3 ps after the repair; run P07: hold buffers 6.82% to 6.06%
   * - R3-24
     - The tree builder balanced each partition's clock pin by the view's
       clock tree path, which is the SRAMs' latency behind their access
       gates (326 ps at SS), while the partition's flops average 220 ps.
       After routing the partitions' flops were clocked about 50 ps ahead
       of the top's registers, so flat timing, which counts every port from
       one mean over both levels, missed hold by 28.8 ps at the AXI4 inputs
       and setup by 33.5 ps at ``m_axi_arvalid`` (run R16). The global-route
       balance of partition pins used the same figure on the route's clock
       estimates.
     - high
     - The partition's layout writes a balance copy of its slow view with
       the flops' mean latency as clock tree path, which the top's layout
       reads, and the global-route balance is removed. Aligned, the
       partitions' scan outputs missed the top's nominal func budget by up
       to 60 ps, because one chain end was tapped from a functional net of
       fanout 20, so the partition gives them 400 ps outside instead of
       300 (specification, partition budgets).
     - Runs L01 and L02: flat hold met at SS and FF, top registers at a
       mean of 633 ps instead of 710; run R18: flat timing passes, phase
       spreads 93.5 to 95.8 ps
   * - R3-25
     - A port path gets the reconvergence credit of the clock path that it
       shares with the port reference. At the top the reference was a flop
       of the east bus stage, so the bus outputs were credited 81 ps where
       flat timing, with a partition's flop as reference, credits 28 ps:
       ``bus_out[407]`` met by 43.7 ps at the top and missed by 18.1 ps
       flat (run L02).
     - medium
     - The ECO repairs with the bus outputs' budget raised by 65 ps; the
       SDC takes the raise from a variable that sign-off leaves unset.
     - Run L03: flat setup +11.1 ps at ``bus_out[456]``
   * - R3-26
     - The ECO's partition skew (R3-21) delayed the clock pins of
       partitions 2 to 7 by one buffer where their core inputs missed setup,
       which undid the alignment of R3-24: flat timing missed setup by
       33.1 ps at the AXI4 inputs, and the core inputs' hold cells, which
       the skew made necessary, took the top's hold buffers to 10.28% (run
       R17, which sign-off passed at both levels).
     - high
     - The skew step is taken out, and the hold cell trim takes the
       smallest cells first, since cells of a chain share one slack and
       taking a cell out saves more than making one smaller.
     - Runs L04 and L06: flat timing passes, hold buffers 7.00% by setup
       order, 7.16% largest first and 6.94% smallest first
   * - R3-27
     - One phase-0 gate clocked every spine register of the top, about 900
       flops over 300 um. Below a trunk its tree alone was 340 ps deep, as
       deep as a partition's clock pin and insertion together, so the trunk
       could not lower the latency (run T01).
     - medium
     - Each spine region has its own gate on the same enable (four columns,
       two second-level nodes, root, fill), an RTL change after freeze,
       proved equal to the RTL before it.
     - Run T02: equivalence of the new synthesized top with the old RTL,
       the locked benches on the new RTL; runs T02 and T03: taps of the
       spine regions 120 to 250 ps ahead of the latest before balance
   * - R3-28
     - The partition's tree of RVT buffers clocked its flops 223 ps after
       the pin at SS (run R18), and the top, balanced to them, clocked its
       own registers at 630 ps, 76% of the period.
     - medium
     - LVT clock buffers and a slew aim of 60 ps at SS in the partition, and
       the specification derives about 165 ps.
     - Runs T02 and T03: flops at about 160 ps after the pin
   * - R3-29
     - The trunk's rule of twice the width and spacing was not kept: the
       router writes a wider rule's wires at the least width and without the
       rule's spacing on this kit. The trunk ran on minimum tracks beside the
       bus wires, extracted at 2.4 times the estimated wire capacitance, and
       its east end came 80 ps later than balanced (run T03).
     - high
     - The trunk and the pair gates' nets take twice the spacing at the
       least width, which the router keeps.
     - Run T04: 18 um of the rule's wire left at the least spacing near
       pins; top registers at SS 414 to 468 ps against the partitions'
       flops at 430 to 441 ps (flat timing)
   * - R3-30
     - Given a list of nets, the tree builder builds nothing else, so
       ``pclk`` had no tree and its registers saw 429 ps of slew against
       320 (run T03).
     - medium
     - The clock stage lists every other clock's port net as well.
     - Run T04: sign-off's clock slew at most 36.6 ps
   * - R3-31
     - The trunk's buffers and their output nets had the same names, which
       the netlist simulation refuses and which left the trunk without
       parasitics at sign-off (run T04).
     - high
     - The buffers are named apart from their nets.
     - Release run: sign-off's parasitics and gate-level simulation
   * - R4-1
     - The plan put the clock generator's and reset synchronizers'
       registers on one buffer of the first trunk segment, at about 75 ps
       against L = 400 ps. ``scan_en`` would then miss setup into the
       generator's sample register by 48 ps in shift, the registered
       ``scan_en`` copy would need 262 ps of hold delay, and a padded gate's
       enable would miss hold by about 95 ps.
     - high
     - That buffer is a tap like the gates and is delayed to L (the flow did
       so in run T02; the plan's text was wrong).
     - Runs T02 and T03: ``clock_ungated`` balanced to within 15 ps of L;
       sign-off's slack check in shift mode
   * - R4-2
     - The plan took the easternmost pair gate as the latest tap. The west
       column (958 flops) and the east strip (576 flops) each hang on one
       gate over the die's height, whose trees a plan like T01's would put
       at 340 ps, which would make L 430 to 560 ps.
     - medium
     - None needed in the event: with LVT buffers their trees were about
       120 ps below the gate and both came in under the pair gates. The
       plan now states it, and the latest tap is measured, not assumed.
     - Runs T02 and T03: tap balance report of the clock stage
   * - R4-3
     - The 5% derate counts on the whole clock path that two regions do not
       share, on both sides: 2 x 5% x (400 - 45) = 36 ps for the bus stages,
       not 9 ps.
     - low
     - The plan states the derate on both sides; the bus path has a cycle
       across the die, and hold repair at FF covers the paths between
       regions.
     - Sign-off's slack check at both corners
   * - R4-4
     - The trunk was planned on the channel's middle line, where the top's
       M6 strap pair runs, and the track count left out the M6 runs of the
       spine regions' own trees.
     - low
     - The trunk's buffers stand on the middle line and its wires take M6
       tracks beside the straps. The regions' trees take no non-default
       rule, because with it M6 over partition column 0 overflowed (run
       T02).
     - Runs T03 and T04: the top's global route with one overflowing M6
       edge, detailed routing with no violation
   * - R4-5
     - A BUFx2 adds 25 to 35 ps at SS, so a balance step of 8 ps cannot be
       met: a tap 16 ps short is left 16 ps short or put 11 ps over.
     - low
     - The plan states the residual of about 15 ps, which the port skew
       window of 41.7 ps takes.
     - Runs T02 and T03: tap balance report; sign-off's clocks check
