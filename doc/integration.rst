Davao-PYU integration notes
===========================

Davao-PYU is handed to chip integration as one hardened block, ``pyu_top``,
342.720 by 263.808 um in ASAP7, with eight copies of the hardened partition
``pyu_part`` inside it. It runs on ``clk`` at 833 ps at SS (0.63 V, 100 C)
and on the APB clock ``pclk`` at 10 ns. The block faces the eight cores on its
north and south edges, the memory, software, the tester and both clocks on
its west edge, and the neighbour's bus on its west and east edges. These
notes give what integration needs in order to place, connect, time and test
it. Behaviour at the ports is in *Davao-PYU ports and registers* and the plan
behind it in *Davao-PYU specification*. Every figure below names the run that
made it. Runs before R12 are listed in the run table.

These notes describe release 1.5 (tag ``release-1.5``, built from
``7afebf2``). Its views come from run R26, which ran ``make signoff`` with
``SIGNOFF_OPTIONS=--record`` on a clean checkout of ``7afebf2``, and then
``make handoff HANDOFF_RUN=R26`` on the same build folder. Both levels give
SIGNOFF PASS (28 checks at the partition, 30 at the top), and every one of
the project's own checks passes, flat timing across the levels included.
Release 1.5 differs from release 1.4 in STATUS[8] and in the top's layout
(see `Open items`_), and its ports, pins, outline, clock distribution and
modes are the same.

Views
-----

We write the views with ``make handoff`` from the finish stage's database of
each level, which is the database whose DEF (``build/LEVEL/final.def``) the
sign-off command judges. Every view is a build output in ``build/handoff/``,
together with ``manifest.csv``, which gives each file's level, mode, corner,
run, the commit of the scripts that wrote it and its SHA-256 checksum, and
says which figures are estimates. It also gives the checksums of the eight
inputs that the views were written from: each level's finish database, judged
DEF, sign-off report and shift-mode drop log. The hand-off of run R26 wrote
62 views, 38 of them marked as estimates, and the manifest gives every view
run R26 and commit ``7afebf2`` (marked as modified, because the release run
had renewed ``runs/signoff.csv`` in its checkout). The databases can stand in another build
folder::

    make handoff HANDOFF_BUILD=DIR HANDOFF_RUN=R26 \
      HANDOFF_SIGNOFF_pyu_part=SIGNOFF_OUT_PART HANDOFF_SIGNOFF_pyu_top=SIGNOFF_OUT_TOP

The two sign-off folders are those of the whole sign-off runs of each level
(by default ``build/signoff/LEVEL``), from which the functional drop is taken.
A missing database, view, sign-off report or voltage map stops the target, and
so does a sign-off report whose judged DEF is not the one handed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (LEVEL is ``pyu_part`` or ``pyu_top``)
     - Contents
   * - ``LEVEL.gds``
     - The level's final GDS. The top's has the partitions' GDS merged in.
   * - ``LEVEL.lef``
     - Abstract with pins and blockages. The partition's is the one the top
       was laid out against. The top's blocks every layer that it uses over
       the whole die, pins aside.
   * - ``LEVEL.v``, ``LEVEL.physical.v``
     - Final netlist without fill and tap cells, and with them and the
       supply pins. The layouts have no decap cells.
   * - ``LEVEL.spef``
     - Extraction of the final database with the kit's rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints of ``constraints/LEVEL_MODE.sdc`` as read on the
       extracted layout with the clock tree built, so the port delays carry
       their reference pins
   * - ``LEVEL_MODE_CORNER.sdf``
     - Cell and wire delays of that mode and corner
   * - ``LEVEL_MODE_CORNER.lib``
     - Liberty timing model of the level
   * - ``LEVEL_MODE_ir.rst``, ``LEVEL_MODE_ir_NET.png``
     - Static drop of each supply net with its power basis, and a map of the
       drop
   * - ``LEVEL_pins.csv``, ``LEVEL_pins.rpt``
     - Every signal pin by edge and in order, with layer, centre and width,
       and the check of that order against the floorplan settings

Modes are ``func`` and ``shift`` and corners SS, TT and FF. The SDC, SDF and
Liberty model of each pair are written in a session that has only that
corner's libraries loaded, because with several corners loaded the fast model
got the slow corner's clock to output and hid hold misses at the level above.
The model is written from the constraints with their ``set_driving_cell``
lines left out, because the model writer counts the clock port's driver into
every arc (about 25 ps on ASAP7) and the level above would then read hold too
optimistic. The SDC and SDF keep the drivers, as sign-off reads them.

The kit has one set of extraction rules, so a single SPEF serves all three
corners. Sign-off extracts again with its own via resistances, and its
figures are the project's. In run R26 the hand-off sessions read the top's
setup at SS as +3.6 ps in functional mode and +65.8 ps in shift mode, where
sign-off reads +26.8 ps and +71.2 ps, and its hold at FF as +10.4 ps where
sign-off reads +9.5 ps. The partition's functional setup at SS reads +20.0 ps
against sign-off's +24.9 ps. A timing figure read on these views can
therefore differ from the sign-off figures, by up to 23.2 ps in run R26 (the
top's functional setup, where the views are the more pessimistic).

SRAM model
~~~~~~~~~~

Each partition holds four ``fakeram_256x64``, the kit's abstract SRAM. It has
no layout, so its cells are empty in both GDS files, and one typical Liberty
view that serves every corner, derated 10% each way by the partition's SDC.
Every timing view of either level therefore rests on the SRAM's typical-only
model, and every drop figure on the specification's SRAM power estimate
(3.5 mW accessed every cycle, 0.2 mW idle). The manifest marks these views
as estimates. A real SRAM must replace the model, in the partition's LEF and
GDS and in its timing and power, before these views can be signed off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 833 ps
     - Every functional flop but the register block's, the partitions and
       the four phase gates
   * - ``pclk``
     - 10 ns
     - APB3 register block, asynchronous to ``clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 3.333 ns
     - Shift mode only, made from ``clk`` by the phase gates

``clk`` enters at the west edge at the spine and runs east along the spine
channel as a trunk of five buffers. Each phase gate takes the trunk segment
nearest to it: one gate for each partition pair, which drives the two
partitions' ``clk`` pins directly, and one for each region of the top's
registers, with a tree below it. The taps are balanced so that the top's
registers meet the partitions' flops, so the block's registers are clocked
well after the ``clk`` pin. Sign-off of run R26 reads the mean clock arrival
at the top's port registers as 435.6 ps at SS, 320.0 ps at TT and 255.1 ps at
FF, and at the register block on ``pclk`` as 77.6, 55.9 and 44.4 ps. Flat
timing of R26 reads the top's regions at 420.6 to 479.9 ps at SS and the
partitions' flops at 438.3 to 453.6 ps. Inside each partition the tree takes
a further 160.5 ps at SS from its ``clk`` pin to the mean of its flops,
136.3 ps along its shortest branch and 255.4 ps to its SRAMs, whose clocks
pass their access gates (the partition's views of run R19, whose layout run
R26 repeated, for a sharp rising edge at the pin). The partition's slow view gives the SRAMs' figure as its
longest clock tree path, so the top's layout balances against a copy of that
view whose longest path is the flops' mean. Integration must balance the
chip's clock to ``clk`` against this latency, which each Liberty model gives
at its corner. For a sharp rising edge the top's functional model at SS gives
534.2 ps as its longest ``clk`` tree path and 382.8 ps as its shortest
(hand-off of run R26).

Port budgets count from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. The budgets, as the specification gives them, are
420 ps for AXI4, 330 ps for the core links, 375 ps for the bus, 4 ns for APB
and 1.3 ns for the scan pins at shift rate, with 25 ps of setup and 8 ps of
hold uncertainty.

In test mode (``test_mode`` high) the generator at the west edge divides time
into windows of four ``clk`` periods and opens one phase gate in each period.
``shift_clk`` k pulses k ``clk`` periods after ``shift_clk0``, so each phase
clock is a 300 MHz pulse train.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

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

The tester times itself from ``scan_phase``, a register on ``shift_clk0``
that toggles at every ``shift_clk0`` pulse while ``test_mode`` is high, twice
in a capture window, and is 0 otherwise. A chain of phase k shifts at the
``shift_clk`` k pulse, k ``clk`` periods after the toggle. Its ``scan_in`` must
be stable around that pulse and its ``scan_out`` changes after it, each within
1.3 ns. The tester changes ``scan_en`` at most 1.3 ns after a ``shift_clk0``
pulse, and the generator samples it two ``clk`` periods after that pulse to
choose the next window (shift while it is high, then one capture window of
two at-speed ``clk`` pulses). ``test_mode`` is static, and ``scan_en`` must be
held low while ``test_mode`` is low.

Resets
------

Both resets are active low, and each passes a two-flop synchronizer in the
west column. The row of ``rst_n`` in *Davao-PYU ports and registers* gives
when that pin may fall. Every flop resets synchronously.
The reset of ``rst_n`` then passes two more registers, so the top's clk logic
and all eight partitions take it at the same edge. ``rst_n`` is also the AXI4
port's ARESETn. ``rst_n`` must be low for at least four ``clk`` cycles and
``presetn`` for at least four ``pclk`` cycles.

Both resets must be low from power-up, and they can end in either order.
While ``presetn`` is low at the pin the clk side ignores the register block,
so when ``rst_n`` ends first ``cfg_enable`` stays low and no command reaches
the partitions until the register block has left reset and sent its reset
settings. The block has one supply, so there is no supply order.

Every ready and valid at a port is its register gated by the level's reset
pin and, at the top, by a synchronized copy as well, so no port accepts or
presents a transfer from the cycle in which its reset pin falls until the
logic behind it has left reset, and these ports are 0, not unknown, at
power-up while the pin is low. With ``rst_n`` presented low from ``clk``
cycle a to cycle b and ``presetn`` from ``pclk`` cycle a to cycle b:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Low
   * - ``m_axi_arvalid``
     - ``clk`` cycles a to b+5, from the moment ``rst_n`` falls
   * - ``m_axi_rready``
     - ``clk`` cycles a to b+4
   * - ``core<c>_yield_ready``, ``core<c>_ls_ready``,
       ``core<c>_resume_valid``, ``core<c>_ls_rvalid``
     - ``clk`` cycles a to b+5
   * - ``apb_pready``
     - ``pclk`` cycles a to b+3
   * - ``bus_out``
     - Not reset. It keeps passing ``bus_in`` two cycles later.
   * - ``scan_phase``
     - 0

The memory side must drop every read that it has not completed when
ARESETn falls, as AXI4 requires. A beat that it presents while
``m_axi_rready`` is low is not taken, and no input handshake acts inside the
top while its port refuses the transfer. A transfer in
the cycle before a pin falls completes and is lost with the reset state,
and a payload can keep its last value in the cycles in which its valid is
held low by the pin. *Davao-PYU ports and registers*, section *Resets*, gives
every cycle and the first transfer after each reset. The gates were added
after the RTL freeze (findings R3-1 to R3-5 of *Design review of the
architecture plan*) and are in the layouts of runs R12, R15, R18, R19, R23
and R26. The gates on the handshake inputs are in the layouts of runs R23
and R26. The
``rst_n`` pin reaches them without a synchronizer, and the constraints time
it to them within 808 ps, as they do to the port gates.

In runs R12, R15, R18, R19, R23 and R26 the four-state reset simulations passed on the RTL and
the final netlists of both levels. At the top they ran with ``rst_n``
released while ``presetn`` was still low, before the register block had been
reset, and after ``presetn`` had risen. They judge only that each control
output is known, at the top from ``clk`` cycle 5 and ``pclk`` cycle 3 of the
reset on, so the first cycles of reset and the cycle counts of the table
were not checked by these runs.

A reset of ``rst_n`` alone clears every partition, the request tree, the
spine and the clk copies of the settings. The banks keep their contents, and
the bus stages are not reset. The register block keeps its settings, refuses
commands while the clk side is in reset, and sends every setting again when
it leaves reset. A reset of ``presetn`` alone clears the register block, which
then sends enable 0 and tick period 0, so the partitions stop accepting
yields and accesses while parked threads, fills and a running BIST go on.

Neighbour's bus
---------------

``bus_in[575:0]`` enters on the west edge and leaves as ``bus_out[575:0]`` on
the east edge exactly two ``clk`` cycles later while ``test_mode`` is low,
in reset too. The two stages stand in the west column and the east strip,
have no reset and no enable, and are scanned. ``bus_out`` is unknown until
``bus_in`` has been known for two cycles. Both ends have 375 ps outside the
block. On the west edge ``bus_in[575:288]`` lies above ``clk`` and
``rst_n`` and ``bus_in[287:0]`` below, and ``bus_out`` spans 76.7 to 187.1
um on the east edge (the floorplan of runs R12, R15 and R18).

AXI4 and APB
------------

The AXI4 port is a read-only master with every read one 64-byte line. The
write channels are not present.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - Value
     - Note
   * - ``m_axi_araddr``
     - 40 bits
     - {line, 6'b0}, 64-byte aligned
   * - ``m_axi_arid``
     - 10 bits
     - {partition[2:0], thread[4:0], slot[1:0]}
   * - ``m_axi_arlen``
     - 3
     - four beats
   * - ``m_axi_arsize``
     - 4
     - 16 bytes a beat
   * - ``m_axi_arburst``
     - 1
     - INCR
   * - ``m_axi_arlock``, ``m_axi_arprot``, ``m_axi_arqos``
     - 0
     -
   * - ``m_axi_arcache``
     - 4'b0011
     -
   * - ``m_axi_rready``
     - 1
     - whenever the clk domain is out of reset

The memory side must return the beats of one ID in order and may interleave
IDs. A slot has at most three reads in flight, so a partition's thread and
slot can repeat an ID before the first read returns. ``m_axi_rresp`` and
``m_axi_rlast`` pass to the partition that RID names, and a response other
than 0 marks the line in error. The port takes one beat a cycle, sustained
(1,000 beats in 1,000 cycles in the top bench of the sign-off of runs R12,
R15 and R18).

The APB3 slave runs on ``pclk`` with a 12-bit byte address, decoded in full.
Every transfer completes in its first access cycle, except a CMD write that
starts BIST, which completes within 8 ``pclk`` cycles after its setup phase.
Unmapped and unaligned offsets complete with PSLVERR 1. ``apb_pwdata`` bits
31 to 16 are not read, because no writable field lies above bit 15. The
register map is in *Davao-PYU ports and registers*, section *Register block*.

Memory BIST
-----------

Software runs the March C- test of all 32 SRAMs over APB:

#. Read STATUS until bit 8 (clk domain ready) is 1.
#. Write CMD with bit 0 set. The write completes with PSLVERR 0 once the clk
   side has taken the command, or with PSLVERR 1 if the clk domain is in
   reset.
#. Read STATUS until bits 7 to 0 (``bist_done`` of each partition) are all 1.
   With nothing to drain a partition takes 2,563 ``clk`` cycles.
#. Read BIST_FAIL, where bits 4p+3 to 4p hold the four banks of partition p.

The partitions stop accepting yields and accesses from the command until
their ``bist_done`` rises, and the SRAM contents are lost. The BIST has run
only in simulation, against the SRAM's simulation model. In runs R12, R15
and R18 it marched all 32 banks over APB on the final netlists of both levels.

Scan
----

The block has 52 scan chains: six in each partition and four of the top's own
flops. Each chain has its own ``scan_in`` and ``scan_out`` pin, all on the
west edge, interleaved in pairs after ``test_mode``, ``scan_en`` and
``scan_phase``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 16 16

   * - Pins
     - Chain
     - Phase
     - Length (run R18)
   * - ``scan_in[6p + i]``, ``scan_out[6p + i]``
     - chain i of partition p
     - p / 2, rounded down
     - 684 or 685
   * - ``scan_in[48 + j]``, ``scan_out[48 + j]``
     - top chain j
     - 0
     - 592

That is 35,216 scan cells. Every chain shifts, captures and loads in the
gate-level scan simulations of runs R12, R15, R18, R19, R23 and R26, and each phase gate pulses
once in a shift window and twice in the capture window. The reset
synchronizers, the phase counter, ``scan_phase`` and the register block's
flops are in no chain. In run R18, 165 of the top's 2,533 registers were
left out of the chains. The
ASAP7 scan flop has only an inverted output, so a chain inverts along its
length. ATPG patterns were not made.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` (0.7 V at TT and 0.63 V at SS), and
``VSS``. It is fed from 35 bumps of 16-um pads on a 50-um grid of seven
columns by five rows, centred on the die, with VDD and VSS alternating in
both directions (18 VDD, 17 VSS). The bumps land on the top's M9 and M8
straps (2.0 um every 6 um), which reach M7 straps (0.544 um every 17.28 um)
and through them the partitions' M6 straps at most 20 um apart. Under the
top's own cells, M6 (0.416 um) and M5 (0.312 um every 5.4 um) carry the
current down to the rails. ``signoff/pyu_top.sources.toml`` lists the
feed points under the bump pads, 120 for VDD and 130 for VSS.

The specification holds the static drop to 3% a rail at 1.25 times each
mode's peak, which is 2.4% at the peak, split as 0.7% to the partition and
1.7% to the top. The drop of the partition adds to the top's.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 22 26

   * - Level
     - Mode
     - VDD
     - VSS
     - Run
   * - partition
     - func
     - 0.481%
     - 0.492%
     - R26 sign-off
   * - top
     - func
     - 1.297%
     - 1.332%
     - R26 sign-off
   * - partition
     - shift
     - 0.478%
     - 0.470%
     - R26 own check
   * - top
     - shift
     - 0.541%
     - 0.557%
     - R26 own check

The functional figures are the sign-off ir check at the power of its power
check, the testbench's sustained workload: 11.13 mW for one partition
(``test=stream_pair``) and 112.38 mW for the top (``test=workload`` from
1,083 to 3,582 ns). The top's run counts each partition with the 11.13 mW of
its own run, 89.06 mW for the eight. The shift figures are the project's
shift-mode drop check, with every clock gate open and half the scan cells
toggling in each shift period: 7.71 mW for one partition and 70.13 mW for
the top with the partitions at their own shift peak (run R26's own checks).

Both levels' drops pass their shares in both modes. The top's functional
drop on VSS keeps 0.368 points to its share, at (154.98, 136.62) um in the
spine channel, and its VDD drop is worst nearby, at (161.325, 135.81) um. They are drops at the peak,
with ideal supplies at the bump points, so the package and the bumps
themselves are not counted. The hand-off tables also scale them by 1.25.
Dynamic drop and current density were not analysed.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level
     - Signal routing
     - Supply
   * - partition
     - M1 to M6, with an M6 corridor along the spine edge left to the top
     - M5 and M6 straps, pins on M6
   * - top
     - M1 to M7
     - M7, M8 and M9 straps, bumps on M9

The top's LEF blocks M1 to M9 over the whole die, so integration routes
nothing over the block and reaches it only at its pins. Signal pins stand on
the die edge, 0.192 um deep, on M4 on the west and east edges at a 0.192-um
pitch and on M5 on the north and south edges, where each core link pin stands
straight out from its partition's pin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 56

   * - Edge
     - Layer
     - Pins (run R18)
     - Order
   * - west
     - M4
     - 988, from 37.2 to 226.7 um
     - north to south: APB3, ``pclk``, ``presetn``, AR channel,
       ``bus_in[575:288]``, ``clk``, ``rst_n``, ``bus_in[287:0]``, R
       channel, ``test_mode``, ``scan_en``, ``scan_phase``, then ``scan_in``
       and ``scan_out`` bit by bit
   * - east
     - M4
     - 576
     - ``bus_out[0]`` at the north end
   * - north
     - M5
     - 1,316
     - ``core0_*`` to ``core3_*`` west to east, each in the partition's
       core edge order
   * - south
     - M5
     - 1,316
     - ``core4_*`` to ``core7_*`` west to east, in the same order

``make handoff`` writes each pin's place into ``pyu_top_pins.csv`` and checks
the order of every edge against the floorplan settings, where the orders are
kept. The check passed on every edge of both levels in runs R12, R15, R18,
R19, R23 and R26.

Open items
----------

Nothing stands against the views of run R26 in ``signoff/pending``. What
integration should know:

- The SRAM is the kit's abstract model, typical timing only and no layout
  (see `SRAM model`_), so 38 of the 62 views are estimates.
- The thinnest margins are hold at FF (+9.4 ps in the partition, +9.5 ps at
  the top, against 8 ps of hold uncertainty already taken) and flat setup
  at SS (+6.6 ps at the AXI4 address outputs).
- The crossings from the ``rst_n`` pin into the gated handshake inputs are
  listed in the top's sign-off configuration and not verified by sign-off
  (see `Resets`_).
- Dynamic drop and current density were not analysed, and no ATPG patterns
  were made.

Release 1.5 differs from release 1.4 in STATUS[8], which reads 1 only
while the register block would send a CMD write, and in the top's layout.
Its east bus band is sized at 40% cell density, so both bus bands are
37.8 um tall instead of 30.2 um, and its ECO moves the clock of a port
register that lies over 30 ps after the mean ahead of its leaf buffer (two
reset copies of column 3). The top has 19,541 cells (18,754 in release 1.4),
its hold buffers take 4.91% of its cell area (4.56%), and its drop reads
1.297% and 1.332% (1.386% and 1.664%).

Release 1.4 differs from release 1.3 in the top's RTL: every handshake
input (the cores' valids and resume readies, ARREADY, RVALID and psel)
passes the gate of its port, so nothing behind a port acts on a refused
transfer; the BIST command's refusal after a clk reset holds until the
register block has answered it; and the status copies read 0 whenever
STATUS[8] does. The top has 18,754 cells (17,840 in release 1.3), its hold
buffers take 4.56% of its cell area (2.51%), and its ECO repairs the AXI4
inputs with 20 ps of margin for flat timing's later reference.

Release 1.3 differs from release 1.2 in the clock distribution: a trunk of
five BUFx16f along the spine on M6 at twice the spacing, one phase-0 gate
for each spine region (an RTL change after freeze, proved equal), the taps
balanced below the trunk, and an LVT tree in the partition at a slew aim of
60 ps. The top's registers are clocked at 430 ps instead of 630 ps, the
partition's flops 160.5 ps after its pin instead of 223 ps, and the clock
network of the whole design draws 12.22 mW instead of 15.38 mW. The top's
ECO trims every hold cell to its margin, which took its hold buffers from
6.94% to 2.51% of its cell area. The partition has 22,780 cells and the top
17,840.

Release 1.2 differed from release 1.1 in the balance of the clock tree
across the levels (findings R3-24 to R3-26 of *Design review of the
architecture plan*). The top's tree aligns its registers with the
partitions' flops instead of their SRAMs, which put the partitions' flops
about 50 ps ahead of the top's and failed flat timing, and its registers are
clocked 630 ps after ``clk`` instead of 710 ps. The partition's scan outputs
take 400 ps outside in func mode, the top's ECO no longer delays partition
clock pins, repairs the bus outputs with 65 ps of margin, and trims the
smallest hold cells first. Both levels' layouts are new: the partition has
23,378 cells (23,408 in release 1.1) and the top 19,504 (18,146).
