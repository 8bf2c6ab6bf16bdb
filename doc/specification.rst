Davao-PYU specification
=======================

Davao-PYU is the prefetch-and-yield thread memory unit of the eight-core
cluster of our SSD controller. Each core runs 32 hardware threads of
flash-translation firmware. A thread yields with up to four 64-byte lines to
fetch into its own scratch slots, and the unit issues the fills over AXI4,
parks the thread and hands it back to its core when all or any of its lines
have landed, or when its timeout expires.

The unit is built in ASAP7 at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, with
staggered-clock scan. It is one hardened partition, ``pyu_part``, placed eight
times under the top level ``pyu_top``. Every port, register and ordering rule
that a testbench checks is in *Davao-PYU ports and registers*. This document is
the plan behind it: the structure, the clocking, the floorplan and the
budgets, with the arithmetic that sizes them.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Module
     - Contents
   * - partition
     - ``pyu_part``
     - One core's thread unit: yield queue, fill tracker, wait queue, ready
       queue, scheduler, four 256x64 scratch banks, March C- BIST engine
   * - top
     - ``pyu_top``
     - AXI4 read master with its request tree, the spine, the APB3 register
       block on ``pclk``, the shift clock generator, the reset synchronizers,
       the two stages of the neighbouring bus, and eight ``pyu_part``

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Parameter
     - Default
     - Meaning
   * - ``THREADS``
     - 32
     - Threads per partition, legal from 12 to 32. Each thread has four
       slots of one line, so a partition holds THREADS x 256 bytes, which at
       32 is exactly four 256x64 banks. At 16 threads or fewer the banks are
       128x64. Thread numbers stay 5 bits wide.
   * - ``CHAINS``
     - 6
     - Scan chains per partition (see `Scan chains`_)
   * - ``TOP_CHAINS``
     - 4
     - Scan chains of the top's own flops

The top instantiates ``pyu_part`` with no parameter override, so the
partition's defaults are the production values. We estimate 40,000 instances
a partition and 20,000 of the top's own, about 5,000 flops a partition and
3,500 at the top (1,152 of them the bus stages). The first synthesis counts
cells and flops, and the figures below that rest on these estimates are
marked as the plan's estimate until then.

Data flow in a partition
------------------------

Data enters a partition on its spine edge and leaves on its core edge. A fill
beat goes from the fill input register through the tracker, which writes the
bank and updates the slot, to the wake logic, the ready queue and the
scheduler, which offers the thread to the core. The core's 64-bit load and
store port reaches the banks from the core edge.

* **Yield queue.** A yield names the thread, a wait mask and a fetch mask over
  the four slots, a 34-bit line address per fetched slot, the wake mode (all
  or any), a priority class (0 to 3, 3 highest) and a 16-bit timeout in
  ticks. It is transferred into a four-entry queue and taken in the next
  cycle, which parks the thread. A parked yield that fetches keeps its entry
  until its fetches are taken, in order, at the head. Fetches go to an
  eight-entry request queue and from there to the top, one request per line.
* **Fill tracker.** Each of the THREADS x 4 slots counts its fills in flight
  (0 to 3) and the beats of the current fill. The fills of one slot share one
  AXI ID, so they return in order, and a slot has landed when its count is
  zero. A slot that is waited for but not fetched issues no request, so a
  thread can wait again for lines that are still in flight. A slot that a
  queued yield fetches is not landed until its count has been raised. Only a
  fourth fill of one slot makes the head's fetches wait, for at most one
  memory round trip, and only fetches wait behind it.
* **Wait queue.** Every parked thread has a timeout counter that counts the
  ticks sent by the register block. The wake condition is evaluated from the
  landed and waited masks.
* **Ready queue.** An age matrix over the threads orders them by the cycle in
  which they became ready, lower thread number first among those that entered
  together, in four priority classes. The oldest thread of the highest
  nonempty class is picked.
* **Scheduler.** The resume register offers one thread to the core and holds
  it until the core accepts it. The next pick is computed in parallel with the
  offered thread excluded, and ``core_resume_ready`` acts in its own cycle, so
  one thread can resume every cycle.
* **Scratch banks.** Bank pair 0 (banks 0 and 1) holds slots 0 and 1, and
  pair 1 (banks 2 and 3) holds slots 2 and 3. A 128-bit fill beat writes one
  row of both banks of its pair. Fill beats are never stalled, so each pair
  has a buffer of one beat, and a load or store takes a pair only in a cycle
  in which that buffer is empty. A beat is then written at most one cycle late
  and none is lost. Each bank's clock is gated with its access inside the
  SRAM wrapper, so an idle bank draws only leakage.

Critical path from last beat to resume
--------------------------------------

The functional critical path is yield to resume. A fill's last beat updates
its slot, re-evaluates the thread's wake condition and meets the scheduler.
Cycle 0 is the cycle in which the last beat is presented at the partition's
``fill_*`` inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - -2
     - R beat transferred at the top's AXI4 R port
   * - -1
     - Beat in the west-edge register
   * - 0
     - Beat in the spine register, so the last beat is presented at
       ``fill_*``, and taken into the partition's fill input register
   * - 1
     - Bank write (cycle 2 if a load or store held the pair). The slot count
       and landed mask are updated and the wake condition is evaluated in the
       cycle of the write.
   * - 2
     - Thread inserted into the ready queue
   * - 3
     - Pick into the resume register
   * - 4
     - ``core_resume_valid`` high at the partition output

The partition's bound is six cycles from the last beat at its input to the
resume at its output, with no other thread ready, and firmware budgets assume
it. It holds for every thread whose yield has been transferred into the
yield queue when the last beat is presented.

The argument rests on parking. Every yield is taken in the cycle after its
transfer, whatever it fetches, because taking needs neither request room nor
a fill. Only the yield's fetches stay in the queue, and only they wait behind
a head that is held by a fourth fill or by request room. Taking loads the
wait mask, mode, class and timeout, starts the timeout, and evaluates the wake
on the landed state after that cycle's writes. From then on the thread is
evaluated every cycle like any parked thread. A slot that a queued fetch
names is not landed, so a yield never wakes on an older fill of a slot that
it fetches. With the last beat presented in cycle 0, a yield transferred in
cycle -1 or earlier is parked by cycle 0, and one transferred in cycle 0 is
taken in cycle 1 on the counts after the beat's write. Both therefore wake in
cycle 1, or 2 when a load held the pair, and are offered in cycle 4, or 5.

The only wait left is the wait to be taken, the one cycle after the
transfer, during a BIST too. A BIST holds only the fetches that the head has
not yet taken, and the march starts with those fetches still queued, so
their slots stay unlanded until the fills requested after the march land.
The bound is not claimed for a yield that has not been transferred.
``core_yield_ready`` is low while four yields are queued, and all of them but
the newest are then parked behind a held head, so the wait for a transfer
lasts no longer than the head's hold: one memory round trip for a fourth
fill, or the time that the request tree takes to accept the queued requests.

The design takes four cycles, or five when a load held the pair, for every
thread that the bound covers. A wake evaluation split over two cycles would
use the sixth. The six-cycle bound is stated at the partition's ports. The
spine adds a fixed two cycles from the R port to ``fill_*``, so from the R
port the design takes 2 + 4 = 6 cycles, or 7 when a load held the pair, and
the bound seen from the R port is 2 + 6 = 8.

A slot is landed only when its last beat is written, so a load accepted after
the resume reads the fill's data. The partition bench measures the bound as
``FIGURE wake_to_resume_max`` with loads to the pair that is being filled,
and resume bursts as ``FIGURE resume_per_kcycle`` (the specification's
targets are at most 6 and at least 1,000).

Top level
---------

* **AXI4 read master.** A tree of two-input round-robin arbiters, each with a
  two-entry buffer, merges the eight partitions' requests (8 to 4 to 2 to 1)
  along the spine. The first level merges the two partitions of a column
  (partitions k and k+4), the second merges neighbouring columns, and the root
  merges the west half with the east half. Every read is one 64-byte line
  (ARLEN 3, ARSIZE 4, INCR) with ARID {partition, thread, slot}.
  ``m_axi_rready`` is high outside reset because every partition takes a beat
  every cycle. An R beat is registered at the west edge, sent along the spine
  through one more register, and presented to all partitions with a valid for
  the one that RID names.
* **Register block.** The APB3 register block runs on ``pclk`` (100 MHz,
  asynchronous to ``clk``). Settings (enable, tick period) reach their clk
  copies by a request and acknowledge handshake through two-flop
  synchronizers, commands (BIST start) cross the same way, and status returns
  the same way. After a reset of either domain every setting is sent again.
  Its flops are not scanned.
* **Shift clock generator.** See `Clocking and test`_.
* **Bus pipeline.** ``bus_in[575:0]`` is registered twice and leaves on
  ``bus_out[575:0]`` exactly two clk cycles later. The stages have no reset
  and no enable. The top bench measures ``FIGURE bus_latency_cycles``.
* **Resets.** ``rst_n`` and ``presetn`` are synchronized in the top. The
  synchronized ``rst_n`` passes two more registers to the top's clk logic
  and, along the spine, to every partition's ``rst_n``, so all of them take
  the reset at the same edge. ``rst_n`` is also the AXI4 port's ARESETn, so
  the memory side discards outstanding reads with it, and ``m_axi_arvalid``
  is low in every cycle in which it is low. A third synchronizer
  brings ``presetn`` to clk, and while that copy is low the clk side takes no
  settings or commands from the register block, whose flops are unknown at
  power-up until its own reset has reached them. The two resets can
  therefore end in either order at power-up.

The memory port carries one 128-bit beat per cycle, sustained, which the top
bench's sustained workload measures as ``FIGURE fill_beats_per_kcycle``
(target at least 1,000).

Reset of one domain alone
-------------------------

Every flop resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. The reset synchronizers and the shift generator's phase
counter are outside the scan chains.

No port accepts or presents a transfer while the logic behind it is in reset.
The readies and valids are registers, which take a synchronous reset only
some cycles after the reset pin falls (five clk cycles at the top, one at a
partition's ``rst_n``) and are unknown at power-up until then. Each one is
therefore gated at its port with the pin of its level (``rst_n`` or
``presetn`` at the top, ``rst_n`` at the partition). At the top the gate
also takes a synchronized copy of the reset, or the partition's own gate,
which holds the port low from the cycles after the pin rises until the
registers hold their reset values. A ready or valid is thus low from the
cycle in which the pin falls until the logic behind it has left reset, and
it is 0, not unknown, while the pin is low at power-up. The cost is one gate
per handshake bit and a path from each pin to its ports, timed against the
port budgets (see `Port budgets`_). The top's handshake inputs from the
cores, the memory and APB pass the same gates before any logic acts on them,
so the partitions, the AR and R registers and the register block never act
on a transfer that the port refuses. A transfer in the cycle before the pin
falls still completes and is lost with the reset state. The exact cycles are
in *Davao-PYU ports and registers*, section *Resets*.

* A reset of ``rst_n`` alone clears every partition (thread state, counts,
  queues, the resume offer, BIST), the request tree, the spine and the clk
  copies of the settings. The banks keep whatever they hold, but no slot has
  a fill in flight afterwards. The memory side drops its outstanding reads,
  so no beat from before the reset can complete a new fill. The register
  block keeps its settings, refuses commands while it sees the clk domain in
  reset, and sends every setting again once the domain is out of reset. The
  bus stages are not reset and keep passing data.
* A reset of ``presetn`` alone clears the register block. After it, the
  register block sends its reset settings (enable 0, tick period 0) to the
  clk side, so the partitions stop accepting yields and loads and stores and
  the timeout counters stop. Everything else in the clk domain goes on:
  parked threads still wake when their lines land, requests and fills
  already accepted complete, and a running BIST finishes.

The exact cycles, the resend and the handling of a command that meets a reset
are given in *Davao-PYU ports and registers*, section *Resets*.

Clocking and test
-----------------

``clk`` enters at the west edge at the spine and runs as one trunk along the
middle of the 12-um spine channel. Phase clock gates sit at the trunk's taps,
one beside each partition pair and one for each region of top flops. In
functional mode the whole tree is balanced across the top and the partitions
to one latency, which the port budgets count from.

Clock distribution
~~~~~~~~~~~~~~~~~~

The regions and the single-cycle paths between them follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Flops (R18)
     - Paths
   * - west column
     - 958
     - AXI4 R and AR ports, ``bus_in``, the first bus stage, the clk side of
       the register block, the clock generator and the reset synchronizers
   * - spine column k (0 to 3)
     - 109 each
     - request node of partitions k and k+4, and their column registers
       (reset, enable, tick, BIST, status)
   * - spine node2, west and east
     - 91 each
     - second request level
   * - spine root
     - 93
     - last request node, into the AR register of the west column
   * - spine fill
     - 146
     - the R beat's second register, which drives every partition's fill
       inputs
   * - east strip
     - 576
     - second bus stage, ``bus_out``
   * - partition pair k
     - 2 x 4,106
     - core links, fill inputs, request outputs, status

The bus runs west to east, from the first stage across the die to the second
(about 300 um, one cycle). Fill data runs west to east, from the R register
through the fill register to every partition. Requests run east to west, from
a partition through the column node, a node2 and the root to the AR register.
Each request node also drives ``req_ready`` back into its partitions, where it
acts in the same cycle, so the column registers and their partitions exchange
paths in both directions. The core links are port paths at the partitions'
flops.

Every port register must lie within the sign-off's port skew window around
the mean, which holds the west column, the east strip and every partition's
flops. The spine's registers exchange paths in both directions with the
partitions, and a column register ahead of its partitions loses setup on
``req_ready`` while one behind them loses hold on the requests. We therefore
balance every region to the one latency L, within about 15 ps (the balance
cells come in steps of 25 to 35 ps), and give no region skew on purpose. All
regions hang on the same trunk, so two regions share the clock path up to
the trunk segment of the western of the two taps. Below that point each side
has its own trunk stages, pads, gate and tree, so the 5% derate counts on
L less the shared part, on both sides: for the bus stages, which share only
the first segment, 2 x 5% x (400 - 45) ps, about 36 ps at SS and 20 ps at
FF. The cycle across the die covers it at setup, and hold repair at FF
covers it on the paths between regions.

**Trunk.** The trunk is a chain of BUFx16f a trunk stage of at most 90 um
apart, from 4 um inside the port to the easternmost gate, along the channel's
middle line between the two rows. Its wires run on M6, the one horizontal
layer of the clock's M5 to M7, at the least width with twice the spacing of
M6, so each segment takes three M6 tracks of the channel beside the
channel's M6 strap pair (see `Spine`_). The router keeps no wider width on
this kit, and writes a wider rule's wires at the least width without its
spacing either (run T03). The pair gates' nets to the partitions' pins take
the same rule. At SS a stage takes about
45 ps, because the wire of 90 um on M6 adds little to the buffer's own delay.
Each gate takes the trunk segment nearest to it. A partition pair's gate
(ICGx4) drives the two partitions' ``clk`` pins directly, without a tree, and
each gate of top flops drives a tree that the tree builder makes below it. The
registers of the clock generator and the reset synchronizers, which sit on
``clk`` itself because the gates' enables come from them, take one buffer of
their own on the first segment, and that buffer is a tap like the gates and
is delayed to L like them. Clocked ahead of L, the generator would miss
setup from the ``scan_en`` pin and hold at the gates' enables (run R10).

**Gates.** One gate for all the spine's registers (run T01) needed a tree 340
ps deep to reach about 900 flops over 300 um, which was as deep as a partition
pin plus its insertion, so the trunk could not lower the latency. Each spine
region therefore has its own phase-0 gate, on the same enable: four column
gates, two node2 gates, the root gate and the fill gate, beside the west and
east gates and the four pair gates. This is a change of the top's RTL after
freeze (see the README's changes after freeze).

**Balance.** The latest tap sets L. It is the pair gate farthest east, whose
partitions' flops are clocked at the trunk's delay to that gate, the gate, and
the partition's insertion:

.. math::

   L \approx 4 \times 45 + 40 + 15 + 165\ \mathrm{ps} \approx 400\ \mathrm{ps}

at SS, against 630 ps in run R18. The west column and the east strip each
hang on one gate over the whole die height, with trees of about 120 ps below
their gates with LVT buffers (run T02), so they come in under L. Every other
tap is delayed at its clock input by HB4xp67 cells (70 to 95 ps each at SS)
while it lacks more than 100 ps, and by BUFx2 after that, until its mean
latency is within 8 ps of L or one more BUFx2 would pass it. A
partition counts as its clock pin's arrival plus the clock tree path of the
view that the layout reads, which is the mean latency of its flops.

**Partition tree.** A partition has 4,110 clock sinks. In clusters of about
20 under a leaf buffer, they need about 205 leaf buffers, and two levels above
them reach the root, so a flop's clock passes about five cells: the root
buffer, two levels, its functional clock gate where it has one, and the leaf
buffer. With LVT clock buffers a stage takes about 30 ps at SS with its load
and a gate about 45 ps, which gives about 165 ps for the flops, against 223
ps with RVT buffers (run R18). The SRAMs' clocks pass their own access gates
after a branch of the flops' tree, so they arrive about 80 ps after the
flops. We keep that, because it gives the SRAMs' address and write data paths
from the flops 80 ps more, while the read data reaches the flops in the next
cycle with the SRAM's own clock-to-output inside the same budget as before.

The tree builder balances a hardened block's clock pin by the clock tree path
of its view, which is the latency of the block's latest registers, the SRAMs.
Balanced by that figure, the partitions' flops were clocked about 50 ps ahead
of the top's registers after routing (runs L01 and L02), which the top's own
sign-off cannot see and flat timing read as hold misses at the AXI4 and bus
inputs. The partition's layout therefore also writes a balance copy of its
slow view, whose clock tree path is the mean latency of its flops, and the
top's layout reads that copy. Its timing arcs are those of the slow view,
which sign-off and the hand-off use.

Shift phases
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Phase
     - Shift clock
     - Flops
   * - 0
     - ``shift_clk0``
     - Every top flop, partitions 0 and 1
   * - 1
     - ``shift_clk1``
     - Partitions 2 and 3
   * - 2
     - ``shift_clk2``
     - Partitions 4 and 5
   * - 3
     - ``shift_clk3``
     - Partitions 6 and 7

The partitions' clock pins are not skewed. With the levels aligned, the
core link inputs need hold delay at the top, because the partitions'
registers are no longer clocked 50 ps ahead of the port reference, and they
take 45% of the top's hold cell area (run L06). An ECO step that set a
partition's clock pin one buffer later where its core inputs missed setup
(run P04) left partitions 2 to 7 about 50 ps behind the rest in run R17 and
was taken out (run L04).

Hold repair before routing works on estimated wires, which put the clocks
later than extraction does, so some paths keep more hold delay than they
need. The top's ECO therefore trims hold cells on paths with under 100 ps of
setup slack, which takes in the AXI4, bus and core link inputs. A cell is
taken out where the hold slack through it, less its own delay, still keeps
the hold margin and 5 ps more, and otherwise gets the next smaller hold cell
while the slack keeps that. The smallest cells are taken first, because the
cells of a chain share one slack and taking a cell out saves more area than
making one smaller. The partition keeps its hold cells, because its hold
margin is the thinner one. In run P06 the trim took the top's ECO from
-41.9 to -20.4 ps before the repair, and in run L06 it took out 1,159 cells
and left the top's hold buffers at 6.94% of its cell area.

Port budgets count from the register nearest the mean clock arrival, and a
port path gets the reconvergence credit of the clock path that it shares with
that register. The bus stages hold half of the top's registers, so the
reference is often one of their flops. In run L02 it was a flop of the east
stage, whose branch the bus outputs share, so the top credited them up to
81 ps that flat timing, whose reference is a partition's flop, does not. The
ECO repairs with the bus outputs' budget raised by 65 ps for that, and
sign-off times them at 375 ps.

The trunk's eastern taps come out later on extracted wires than on the
estimates that balanced them. The ECO therefore moves the clock pin of any
register at a ``clk`` port that lies more than 30 ps after the mean to the
net ahead of its leaf buffer, about one buffer delay (30 to 40 ps at SS)
earlier. That keeps it inside sign-off's port skew window of 41.65 ps (5% of
the period), which it measures the same way, midway between early and late
arrival. In run R24 the step moved column 3's two reset copies from 481.0 to
450.0 ps against a mean of 439.8 ps.

Each phase's clock arrivals lie within 120 ps across its flops, at every
corner, which the project's own script holds. A partition's ``clk`` port gets
the gated clock of its phase at the boundary, and its shift-mode clock on that
port is ``shift_clk`` (3.333 ns).

**test_mode.** The static input ``test_mode`` selects the generator's
behaviour. While it is low, all four phase gates are open, every flop gets
``clk``, and the generator ignores ``scan_en``. While it is high, the shift
and capture sequence below applies. The functional mode's constraints set
``test_mode`` to 0 and the shift mode's to 1 by case analysis.

**Shift and capture.** A two-bit phase counter on ``clk``, outside the scan
chains and reset by the synchronized ``rst_n``, divides time into windows of
four clk cycles (counter 0 to 3). The generator sets the enable of each
phase gate for whole cycles, and a gate whose enable is set in a cycle passes
the clk edge that ends that cycle. In a shift window gate k is enabled in the
cycle with counter k, so each ``shift_clk`` k is a 300 MHz pulse train one
clk period after ``shift_clk`` k-1, and the ``shift_clk3`` pulse is the edge
at which the counter wraps. The generator uses ``scan_en`` as sampled at the
edge that begins the cycle with counter 3, and that sample decides the kind
of the next window. The gates change between shift and capture only at the
wrap.

.. list-table:: Gate enables by counter value
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Window
     - Counter 0
     - Counter 1
     - Counter 2
     - Counter 3
     - Next window
   * - shift
     - gate 0
     - gate 1
     - gate 2
     - gate 3
     - shift if ``scan_en`` is sampled high, else capture
   * - capture
     - closed
     - all open
     - all open
     - closed
     - shift if ``scan_en`` is sampled high, else idle
   * - idle
     - closed
     - closed
     - closed
     - closed
     - shift if ``scan_en`` is sampled high, else idle

Capture therefore gives exactly two clk pulses, launch and capture at speed,
to every flop, with a closed cycle on each side, and the gates stay closed
after it until ``scan_en`` rises. Capture runs on ``clk`` and is timed as
functional. While the clk domain is in reset every gate is open, so that the
synchronous resets reach every flop in test mode too. The gates are still
open at the first edge after the clk domain leaves reset, so every phase
pulses there once and ``scan_phase`` toggles to 1, which it holds until the
next ``shift_clk0`` pulse. The generator is then in an idle window.

The tester changes ``scan_en`` at most 1.3 ns after a ``shift_clk0`` pulse.
The sample that decides the next window is taken two clk periods (1.67 ns)
after that pulse, and earlier samples are overwritten before they are used,
which is the reason that the constraints give the path from the pin two clk
cycles. The project's formal check of the generator compares two generators
whose ``scan_en`` agrees only at that edge and requires the same gate
enables and the same scan enable. The registered scan enable below reads the
pin at that same edge, so the two-cycle path covers it too.

The scan enable that reaches every scan flop, functional clock gate and SRAM
wrapper (the partitions' ``scan_en`` ports included) is a registered copy in
the generator, not the pin. It falls at the wrap that ends the last shift
window and rises at the edge that ends counter 2 of the window before a shift
window, so the next pulse of any gate comes two clk periods after each
change. We need this because the pin falls inside the last shift window,
1.3 ns after the ``shift_clk0`` pulse, while ``shift_clk2`` and
``shift_clk3`` still pulse in that window at 1.67 and 2.5 ns. Taken straight
from the pin, a falling ``scan_en`` would make partitions 4 to 7 capture in
their last shift cycle, and the pin cannot fall later, because the generator
takes its sample at 1.67 ns. While ``test_mode`` is low the copy is held low.

Note that the copy changes at an edge at which gates still pulse: the last
shift pulse of phase 3 at the wrap, and the capture pulse at the end of
counter 2 of a capture window. The flops must take the old value there, so
the copy's paths carry a hold check against that edge, which the buffered
tree from the west column meets with margin, and a setup check of two clk
periods.

**scan_phase.** The output ``scan_phase`` is a register on ``shift_clk0`` in
the top's phase-0 region, outside every chain. It toggles at every
``shift_clk0`` pulse while ``test_mode`` is high and is held at 0 while
``test_mode`` is low or the clk domain is in reset. It toggles twice in a
capture window, so it has its old value after capture. The tester aligns the
scan pins to it, and phase k's pins are timed 1.3 ns against
``shift_clk`` k, which pulses k clk periods after ``shift_clk0``.

**Functional clock gates.** Clock gates of per-thread state, queue entries and
SRAMs have their test enable on the scan enable. While it is high the banks'
chip enables are held low, so shift never writes the arrays.

Scan chains
~~~~~~~~~~~

No chain crosses phases. A chain that ever must is ordered from the later
phase to the earlier one, because from an earlier to a later phase the later
flop would take the bit that the earlier one received in the same window, and
a bit would be lost. Each level's chain count comes from its flop count
``F`` as counted by the first synthesis, with 20% margin for unequal chains:

.. math::

   \mathit{CHAINS} = \left\lceil \frac{1.2\,F}{1000} \right\rceil

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Level
     - Scanned flops ``F``
     - Chains
     - Mean length
   * - partition
     - 5,000
     - 6
     - 833
   * - top (register block, synchronizers, phase counter and ``scan_phase``
       left out)
     - 3,300
     - 4
     - 825

These are the plan's estimate until the first synthesis replaces them. The
partition's chains go straight to top pins, so the top has
N = 8 x CHAINS + TOP_CHAINS = 52 scan inputs and 52 scan outputs at the
defaults. Every chain holds at most 1,000 scan cells, which the chain script
checks on the netlist.

Memory BIST
-----------

A March C- engine in each partition tests its four banks in parallel. Software
starts it in all partitions by a write to the command register, and reads
each partition's done flag and four fail bits from the status registers.

On ``bist_start`` the partition stops accepting yields and loads and stores,
but still issues every request that the head of the yield queue has taken,
and keeps offering threads that wake. A yield transferred in the cycle of
``bist_start`` is parked like any other, and every parked yield's fetches
that the head has not yet taken wait for the end of the march, so their slots
stay unlanded until then. The march begins once every slot's fill count is
zero, the request queue, the load and store queue and the load return
pipeline are empty, and no beat is buffered. This wait is bounded by one
memory round trip plus the queues, because the read channel is never
stalled. The march then
runs these elements over every row, with all-zero and all-one 64-bit words:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Element
     - Order
     - Operations
   * - M0
     - either
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - either
     - read 0

That is 10 operations a row, 2,560 cycles at 256 rows, after which
``bist_done`` rises with one fail bit per bank. The banks' contents are lost.
BIST must pass in simulation on the final netlist, which the signoff
command's gate-level runs of the top bench cover.

Floorplan
---------

The die is a rectangle of about 1.3 wide to 1 tall. Partitions 0 to 3 stand
west to east in the north row with their core edge north, and partitions 4 to
7 stand in the south row, mirrored about the horizontal axis (MX), with their
core edge south. The spine edges of both rows face the 12-um spine channel
between them.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the standard cells' area, taps included and fill excluded,
over the core area less the SRAM outlines. The SRAM halos count as core, so
a wider halo shows as lower utilization. For a target utilization ``U`` the
core area is

.. math::

   A_\mathrm{core} = A_\mathrm{SRAM} + \frac{A_\mathrm{cells}}{U}

With four SRAMs of 16.72 x 42 um (2,809 um2) and 40,000 cells at an average
of 0.11 um2 (4,400 um2), 62% gives 2,809 + 4,400 / 0.62 = 9,906 um2. We give
the core a height of 1.87 times its width, close to the 75 by 140 um of the
reviewed plan (*Design review of the architecture plan*, DR-8), which leaves
the die 1.3 to 1 with a west column of about 30 um (see `Die`_). That is a
core of about 72.8 by 136.1 um. A margin of 1.08 um on every side holds the
pins, and the outline is rounded to the 0.576-um grid
that the M3 to M7 tracks share, the core to the ASAP7 site (0.054 um) and row
(0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Plan's estimate
   * - Outline
     - 74.88 x 138.24 um
   * - Core
     - 72.684 x 136.08 um (1,346 sites by 504 rows), 9,891 um2
   * - Utilization
     - 4,400 / (9,891 - 2,809) = 62.1%

The first synthesis replaces the cell area (counting each flop as its scan
version and adding the taps that the width implies), and the outline is then
sized by the same formula to 62%. The floorplan check accepts 61% to 65% on
the placed design, which leaves room for timing repair and hold buffers.

Inside the partition the banks stand in two stacks against the west and east
edges, centred on the core's height, with a 2-um halo. The first bank of each
pair (banks 0 and 2) takes the low half of a fill beat and stands in the west
stack, flipped about the vertical axis (MY) so that its pins face east. The
second bank of each pair (banks 1 and 3) takes the high half and stands in
the east stack in R0, with its pins facing west. Pair 0 is the lower of each
stack. Each SRAM has all its pins on M4 on one 42-um edge, so every pin edge
faces the 35-um column of logic between the stacks and none faces another
macro. The SRAMs block M1 to M4, so M5 and M6 pass over them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Edge (R0)
     - Layer
     - Pins
   * - north (core edge)
     - M5
     - ``core_*``, about 330 pins
   * - south (spine edge)
     - M5
     - ``clk``, ``rst_n``, ``fill_*``, ``req_*``, ``cfg_*``, ``bist_*``,
       ``stat_drop``, ``scan_*``, about 210 pins, with ``fill_data[63:0]``
       at the west end and ``fill_data[127:64]`` at the east end
   * - west, east
     - none
     - no signal pins
   * - supply
     - M6
     - ``VDD`` and ``VSS`` straps, none in the corridor

The partition keeps M6 free of its own wires and straps in a corridor of
about 17 um along its spine edge (see `Spine`_), and its M5 straps are twice
as dense under the corridor, because that strip is fed only from the M6
straps beside it.

Spine
~~~~~

The spine is the 12-um channel between the rows together with the routing
corridor over the spine edge of each row. It runs east and west, so it uses
the horizontal layers M2, M4 and M6. The pitches in the ASAP7 technology LEF
are 0.036 um (M2), 0.048 um (M4) and 0.064 um (M6).

Just east of the west column the spine carries about 920 wires: the bus
(576), the fill broadcast (about 150), the root of the request tree, the
partitions' scan chains, and status and configuration. The channel gives

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Pitch (um)
     - Tracks in 12 um
     - Note
   * - M2
     - 0.036
     - 333
     -
   * - M4
     - 0.048
     - 250
     -
   * - M6
     - 0.064
     - 187
     -
   * - total
     -
     - 770
     - at 69% usable, 531

We take 69% of the channel's tracks as usable, because the channel's own
cells, their rails and pins on M2, and the straps and vias take the rest. The
remaining 920 - 531 = 389 wires go over the two rows, about 195 each, on M6
alone, because M7 runs north and south. Over a corridor there are neither
cells nor straps on M6, so we take 75% of its tracks:

.. math::

   W_\mathrm{corridor} = \frac{195 \times 0.064\ \mathrm{um}}{0.75} = 16.6\ \mathrm{um}

So each corridor is about 17 um. The first floorplan sizes it from the real
wire count, at 69% of the corridor's tracks as well, which gives 18.0 um and
errs on the side of room. The top's global route must show no overflow
there.

The corridors came out 27.072 um deep in the floorplan, from 1,104 wires.
``make spine-tracks`` counts the routed horizontal segments that cross the
west column's edge and each partition column's centre line, in the channel
and in each corridor. On the routed top of run R18 the spine carries 1,080
wires across partition 0's column:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Region
     - M2 wires of tracks
     - M4 wires of tracks
     - M6 wires of tracks
   * - channel
     - 189 of 319
     - 204 of 239
     - 132 of 179
   * - north corridor
     - none open
     - none open
     - 270 of 423
   * - south corridor
     - none open
     - none open
     - 285 of 423

M4 in the channel is the fullest layer there, at 85% of its tracks, and M6
in the channel, which also holds the top's M6 strap pair, is at 74%. The
corridors use 63 to 72% of their tracks over partitions 0 and 1 and 36 to
40% over partition 3. The bus and fill bits are not assigned to layers or
corridors. The router placed them.

The clock trunk runs along the channel on M6 with twice the spacing of the
layer, beside the channel's M6 strap pair, so it takes three
of the channel's 179 M6 tracks over the whole spine. The spine regions' own
trees add short M6 runs inside their regions.

Die
~~~

The die's height follows from the partitions: two rows, the 12.1-um spine
channel and a 4-um port strip at each edge. Its width is 1.3 times the
height. The four partitions, three channels and the east strip are fixed, and
the west column takes the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Plan's estimate
   * - Die
     - 385.92 x 296.64 um, 1.30 to 1
   * - West column
     - 30.5 um wide, full height
   * - Partitions, west to east
     - x = 30.53, 116.93, 203.33 and 289.73 um, each 74.88 um wide
   * - Channels between partitions
     - 11.52 um (at most 12 um)
   * - East strip
     - 21.3 um wide, full height
   * - South row, spine channel, north row
     - y = 4.03 to 142.27, 142.27 to 154.37 and 154.37 to 292.61 um
   * - Port strips
     - 4.03 um between each row and the die edge

* The west column holds the AXI master's ends (the R register and the AR
  register at the tree's root), the register block, the shift clock generator
  and reset synchronizers, and the first bus stage.
* The second bus stage stands in the east strip, beside ``bus_out``.
* Both bus stages take a band of their column at the spine's height. The
  band is sized for the east stage's cells at 40% of its area, against 50%
  for the other column regions, because the spine's bus wires leave the
  channel inside it and the router needs room there for their vias. In run
  R24 the band's middle at 66% left 1,415 router violations, and at 44% it
  routed clean.
* The spine channel holds the spine registers, the reset pipeline, the phase
  gates at the trunk's taps and the request tree's nodes, with each
  first-level node in its column between partitions k and k+4.
* The port strips hold the top's buffers for the core links, above and below
  the partitions' core edges.
* The channels between partitions hold wires only. The partitions carry a
  halo of half a channel, so no rows are made there.
* Rows are the kit's 0.27-um rows, alternately flipped, running east and
  west. At the top they fill the west column, the spine channel, the east
  strip and the port strips. In a partition they run
  the full width above and below the SRAM stacks and are cut back by the
  SRAM halo beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Die edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, AXI4, APB3, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase``, ``bus_in``
   * - east
     - ``bus_out``
   * - north
     - ``core0_*`` to ``core3_*``, each over its partition
   * - south
     - ``core4_*`` to ``core7_*``, each under its partition

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and bring their supplies out on M6
straps. The top routes signals on M1 to M7, and M8 and M9 carry only power,
fed by bumps on a 50 um pitch over the whole block, VDD and VSS alternating
(about 7 by 6 bumps on the estimated die). M6 and M8 are both horizontal, so
the top reaches the partitions' M6 straps through vertical M7 straps, which
land on them at most 20 um apart. The drop along a partition's M6 strap
between two M7 landings counts in the top's share (see `IR drop`_).

At the top the cells of the spine channel and the columns draw from thin
rails, so M5 straps of 0.312 um every 5.4 um feed them. The channel keeps a
single M6 pair in its middle and leaves the rest of its M6 to the spine's
wires and clock. That pair carries the channel's current sideways from the
M7 straps, up to 8.6 um, and on run R14's layout one 4-um piece of it took
3.8 mV of the 11.4 mV at the worst point, so the top's M6 straps are 0.416
um wide, against the partitions' 0.288 um (run P06). M7 straps added over
the channel alone, halfway between the others, would halve that distance,
but they took the vertical tracks by which the fill bits leave the channel,
and global route then read -132.4 ps against -68.1 ps. M8 and M9 straps are
2.0 um wide every 6 um, so each 16-um bump pad covers about seven strap
crossings, and a bump column or row is added wherever more than half a pitch
is left over (7 by 5 bumps on the frozen die). Runs P01 to P06 led to this
grid.

Budgets
-------

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's limits: AXI4 420 ps, core
links 330 ps, bus 375 ps, APB 4 ns, and scan pins 1.3 ns at shift rate,
as input and output delays from the mean clock arrival at the port
registers. Setup uncertainty is 25 ps and hold uncertainty 8 ps, and hold is
also met at FF.

In shift mode the ports keep the same budgets, each against the phase clock
of the registers behind it, because the cores and the tester keep driving
the links while the chains shift, and the partitions' port registers are
scan flops whose outputs move on every shift pulse. Phase 0 counts from the
mean arrival at the top's own registers. Phases 1 to 3 clock partitions only,
and the partitions' registers are balanced with the top's own, so their
ports count from the same mean arrival, taken on the phase's edges as the
latency of a virtual clock. Counted from the partitions' clock pins alone,
the core inputs of partitions 4 to 7 missed hold by 303 ps in the top's
sign-off of run R08, and counted from the pins plus the view's mean insertion
the references lay 50 to 64 ps ahead of the sign-off's mean (run R11).

The partition's budgets follow from the top's wire and buffer delays, with
cell delays read from the kit's SS Liberty (the plan's estimate until the
top is placed).

* A core link passes the top's port-strip buffer and a few microns of wire.
  A BUFx4 takes 39 to 47 ps into 3 fF at SS, for input slews of 20 to 40 ps,
  so we allow 50 ps.
* The top counts its input budgets from the late clock arrival of its
  registers, about 730 ps after its clock pin, while a partition captures on
  its early arrival, 5% less. Inputs therefore take 30 ps more on the spine
  (run R06, where the top's global route missed core_yield_valid by 60 ps at
  the old budgets).
* The core link inputs end at the yield queue's entry clock gates, which are
  clocked about 166 ps ahead of the partition's mean register arrival. In run
  R10 the partition met 440 ps on core_yield_valid with 33.7 ps to spare while
  the top missed the same path by 16.1 ps, so the top takes about 490 ps
  outside. Core link inputs take 100 ps more than the top pin and its buffer,
  and the partition's repair margin of 10 ps covers the rest.
* A spine port is registered at the top within about 200 um of the partition
  pin. A DFFHQNx1 takes about 90 ps from clock to output into 3 fF at SS, and
  two buffered 100-um segments take about 95 ps each, which is 280 ps, so we
  allow 300 ps in both directions.
* A scan pin passes up to about 330 um of buffered wire from the west edge,
  about 300 ps, on top of the top's 1.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Partition ports
     - Derivation
     - Input and output delay
     - Left inside (833 - delay - 25)
   * - ``core_*`` inputs
     - top pin 330 ps + port-strip buffer and wire 50 ps + clock derate and
       early entry gates 100 ps
     - 480 ps
     - 328 ps
   * - ``core_*`` outputs
     - top pin 330 ps + port-strip buffer and wire 50 ps
     - 380 ps
     - 428 ps
   * - ``fill_*``, ``req_ready``, ``cfg_tick``, ``cfg_enable``,
       ``bist_start``
     - from top registers one cycle away along the spine, + clock derate 30 ps
     - 330 ps
     - 478 ps
   * - ``rst_n``
     - from the column's reset register in the spine beside the partition:
       DFFHQNx1 90 ps + one buffer and up to 30 um of wire 40 ps + clock
       derate 30 ps, + 90 ps because the top clocks its spine registers
       later than the partitions' registers (968 against 846 ps at global
       route in run R08)
     - 250 ps
     - 558 ps
   * - ``req_valid``, ``req_thread``, ``req_slot``, ``req_line``,
       ``bist_done``, ``bist_fail``, ``stat_drop``
     - to top registers one cycle away along the spine
     - 300 ps
     - 508 ps
   * - ``scan_out`` (func mode, no data)
     - the top pin's nominal 100 ps + up to 330 um of buffered wire to the
       west edge, 235 ps at SS in run L01, + clock derate
     - 400 ps
     - 408 ps
   * - ``scan_in``, ``scan_out`` (shift mode)
     - top pin 1.3 ns + up to 330 um of buffered wire from the west edge,
       about 300 ps
     - 1.6 ns
     - 1.7 ns of 3.333 ns
   * - ``scan_en`` (shift mode)
     - from the generator's register, two clk periods before the next pulse
     - 300 ps
     - 1,341 ps (2 x 833 - 300 - 25)

``core_resume_ready`` and ``req_ready`` act in their own cycle on the
register that they hold, so their paths inside the partition have the
figure in the last column (428 and 508 ps). The generator's scan enable
reaches the partition from a top register, like the spine ports, but with
two clk periods to the next pulse (see `Clocking and test`_), and it must
also hold past the edge at which it changes.

``rst_n`` also reaches the partition's readies and valids through one gate in
its own cycle (see `Reset of one domain alone`_). That leaves
833 - 250 - 380 - 25 = 178 ps from the spine edge to a core output across the
partition's height, and 833 - 250 - 300 - 25 = 258 ps to ``req_valid``. With
a spine port's 330 ps, the first would have been 98 ps, which synthesis
missed by 33 ps. With 160 ps, the partition's reset tree took the time
that it was given and set a setup time of 311 ps at its ``rst_n`` pin, which
the top missed by 184 ps at global route. At the top, the
path from a reset pin to a gated port gets one period of the port's clock
less the setup uncertainty and the port's budget: 388 ps from ``rst_n`` to an
AXI4 port, 478 ps to a core port, and 5,975 ps from ``presetn`` to
``apb_pready``. These paths need no hold check, because a rising pin never
reaches a port while the registers behind it are held in reset.

IR drop
~~~~~~~

The static drop limit is 3% per rail at 1.25 times the peak of each mode.
A static drop scales with the current, so at the peak it is 3% / 1.25 =
2.4%. A partition's drop adds to the top's, so we give the partition 0.7% and
the top 1.7%. The top's share includes the M7 to M6 landing segment of
`Layers and power grid`_. For a strap fed at both ends under a uniform load
the drop grows with the square of the span, so at 20 um the segment takes
about (20 / 33)\ :sup:`2` x 0.93% = 0.34% of the top's 1.7% (the plan's
estimate, from the 0.93% found for a 33-um span in *Design review of the
architecture plan*, DR-10).

The functional peak is the testbench's sustained workload, and the signoff
command's ir check judges it with these shares. The shift peak (every clock
gate open, half the scan cells toggling at each phase) is judged by the
project's shift-mode drop script with the same split. SRAMs count 3.5 mW when
accessed every cycle and 0.2 mW idle. The kit's SRAM Liberty charges every
clock edge and has 0.13 mW of leakage, so signoff gets an SRAM power view
with these figures, made by a committed script from the kit's view. These
SRAM figures are estimates.

Other targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Held by
   * - Cells, partition and top
     - 80,000 and 40,000 (twice the estimate)
     - signoff command
   * - SLVT share
     - at most 35% of cells
     - own script
   * - Arrival spread per shift phase
     - 120 ps
     - own script
   * - Hold buffer area
     - under 7% of cell area
     - own script
   * - Scan chain length
     - at most 1,000 scan cells
     - chain script
   * - Partition utilization, channels, pin sides, macro orientation,
       routing layers
     - as in `Floorplan`_
     - floorplan check in CI
   * - Shift-mode static drop
     - 0.7% partition, 1.7% top, at peak
     - shift-mode drop script
   * - Flat timing across the hierarchy
     - setup and hold met
     - own script

The cell ceilings are twice each level's estimate because synthesis settings
alone move the count by half.

Model check of the fill protocol
--------------------------------

The fill tracker's ordering with AXI IDs, its in-flight counts, timeouts and
re-yields were model-checked before the tracker's RTL was written, with a
model of the messages and a cycle model of the pipeline from a fill beat to
the resume. *Model check of the fill protocol* describes both, what they
leave out and their runs. Each counterexample is a stimulus file that the
partition bench replays (``test=cases``). These findings bind the design, and
*Davao-PYU ports and registers* states each of them:

* A yield's fetches can be taken in the cycle in which the last beat of an
  older fill of one of its slots is written. The count takes the increment
  and the decrement together, and the slot stays in flight. The fourth-fill
  wait and the request queue's room are judged on the state at the start of
  the cycle.
* A yield is parked before its fetches are taken. Until then the queue entry
  keeps each fetched slot from landing, and the fill's beats cannot arrive,
  because its request has not been queued. A slot that lands while a
  thread's fetch of it is still queued would give the thread the older line.
* Every parked thread, and the thread whose yield is being taken, is
  evaluated every cycle on the counts after that cycle's writes. A wake
  evaluated only as an event at the write loses the wake-up of a thread that
  waits, without fetching, for a slot that lands in the cycle of its taking.
* The drop test counts a last beat that waits in a pair buffer as done, and
  does not see the count raised by a yield taken in the same cycle.
* The error bit covers every fill since the slot was last fetched, so an
  older fill's error can be reported with the newest fill's good line.
  Firmware reads it as "some fill since the last fetch failed".
* Fetches still in the yield queue are not taken until the march has ended,
  or their beats would be written into banks being marched.
* The memory must forget its reads on ``rst_n``, and the spine's valid
  registers take the reset no later than the partitions. After a reset a
  bank can hold half of a line, and a yield that waits for that slot without
  fetching it lands at once.
* The store hold on the request queue is enough to keep an earlier access
  ahead of a new line. An access to a pair that receives a beat every cycle
  waits without bound, because nothing in the partition limits fills of the
  pair's other slots.
* In the pipeline model the resume bound holds at five cycles and fails at
  four. The worst case is a load that takes the pair in the cycle in which
  the last beat is in the fill input register.
* A beat for a slot that has a fill in flight, outside the AXI4 protocol,
  is written as that fill's next beat, and a stray ``fill_last`` lands the
  slot early.
