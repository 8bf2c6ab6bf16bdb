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

These notes describe release 1.0 (tag ``release-1.0``, commit ``e84e9c6``).
Its views come from run R12, which ran ``make signoff`` with
``SIGNOFF_OPTIONS=--record`` and then ``make handoff HANDOFF_RUN=R12`` on a
clean checkout of ``e8259ba``. The release commit adds only the figures that
R12 recorded. The partition is signed off (SIGNOFF PASS, 28 checks passed).
The top is not. Its sign-off is open on the static drop (SIGNOFF OPEN, 29
checks passed), and three of the project's own checks fail at the top: hold
buffer area, shift-mode drop and flat timing. These misses are listed under
`Open items`_.

Views
-----

We write the views with ``make handoff`` from the finish stage's database of
each level, which is the database whose DEF (``build/LEVEL/final.def``) the
sign-off command judges. Every view is a build output in ``build/handoff/``,
together with ``manifest.csv``, which gives each file's level, mode, corner,
run, the commit of the scripts that wrote it and its SHA-256 checksum, and
says which figures are estimates. It also gives the checksums of the eight
inputs that the views were written from: each level's finish database, judged
DEF, sign-off report and shift-mode drop log. The hand-off of run R12 wrote 62
views, 38 of them marked as estimates, and the manifest gives every view run
R12 and commit ``e84e9c6``. The databases can stand in another build
folder::

    make handoff HANDOFF_BUILD=DIR HANDOFF_RUN=R12 \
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
figures are the project's. In run R12 the hand-off sessions read the top's
setup at SS as -10.8 ps in functional mode and -32.9 ps in shift mode, where
sign-off reads +1.4 ps and +6.4 ps. The partition's functional setup at SS
reads +13.1 ps against sign-off's +15.4 ps. A timing figure read on these
views can therefore differ from the sign-off figures by about 40 ps, and the
top's views show setup misses at SS that sign-off does not.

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

The block's tree is balanced across the top's flops and the partitions, so
its registers are clocked well after the ``clk`` pin. Sign-off of run R12
reads the mean clock arrival at the top's registers as 698.3 ps at SS,
493.9 ps at TT and 377.9 ps at FF, and at the register block on ``pclk`` as
118.6, 83.0 and 63.2 ps. Inside each partition the tree takes a further
326 ps at SS from its ``clk`` pin, and 191 ps along its shortest branch (the
partition's slow view of run R12, for a sharp rising edge at the pin). The
top's tree is balanced to the partitions' pins plus that insertion.
Integration must balance the chip's clock to ``clk`` against this latency,
which each Liberty model gives at its corner. For a sharp rising edge the
top's functional model at SS gives 707 ps as its longest ``clk`` tree path
and 535 ps as its shortest (hand-off of run R12).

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

Both resets are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in the west column. Every flop resets synchronously.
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
ARESETn falls and hold RVALID low in reset, as AXI4 requires. A transfer in
the cycle before a pin falls completes and is lost with the reset state,
and a payload can keep its last value in the cycles in which its valid is
held low by the pin. *Davao-PYU ports and registers*, section *Resets*, gives
every cycle and the first transfer after each reset. The gates were added
after the RTL freeze (findings R3-1 to R3-5 of *Design review of the
architecture plan*) and are in the layouts of run R12.

In run R12 the four-state reset simulations passed on the RTL and the final
netlists of both levels. At the top they ran with ``rst_n`` released while
``presetn`` was still low, before the register block had been reset, and
after ``presetn`` had risen. They judge only that each control output is
known, at the top from ``clk`` cycle 5 and ``pclk`` cycle 3 of the reset on,
so the first cycles of reset and the cycle counts of the table were not
checked by these runs.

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
the east edge exactly two ``clk`` cycles later, in every mode and in reset.
The two stages stand in the west column and the east strip, have no reset and
no enable, and are scanned. ``bus_out`` is unknown until ``bus_in`` has been
known for two cycles. Both ends have 375 ps outside the block. On the west
edge ``bus_in[575:288]`` lies above ``clk`` and ``rst_n`` and
``bus_in[287:0]`` below, and ``bus_out`` spans 76.7 to 187.1 um on the east
edge (run R12's floorplan).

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
(1,000 beats in 1,000 cycles in the top bench of run R12's sign-off).

The APB3 slave runs on ``pclk`` with a 12-bit byte address, decoded in full.
Every transfer completes in its first access cycle, except a CMD write that
starts BIST, which completes within 8 ``pclk`` cycles. Unmapped and unaligned
offsets complete with PSLVERR 1. ``apb_pwdata`` bits 31 to 16 are not read,
because no writable field lies above bit 15. The register map is in
*Davao-PYU ports and registers*, section *Register block*.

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
only in simulation, against the SRAM's simulation model. In run R12 it
marched all 32 banks over APB on the final netlists of both levels.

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
     - Length (run R12)
   * - ``scan_in[6p + i]``, ``scan_out[6p + i]``
     - chain i of partition p
     - p / 2, rounded down
     - 684 or 685
   * - ``scan_in[48 + j]``, ``scan_out[48 + j]``
     - top chain j
     - 0
     - 592

That is 35,216 scan cells. Every chain shifts, captures and loads in the
gate-level scan simulations of run R12, and each phase gate pulses once in a
shift window and twice in the capture window. The reset synchronizers, the
phase counter, ``scan_phase`` and the register block's flops are in no chain.
In run R12, 165 of the top's 2,533 registers were left out of the chains. The
ASAP7 scan flop has only an inverted output, so a chain inverts along its
length. ATPG patterns were not made.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` (0.7 V at TT and 0.63 V at SS), and
``VSS``. It is fed from 30 bumps of 16-um pads on a 50-um grid of six columns
by five rows, centred on the die, with VDD and VSS alternating in both
directions (15 each). The bumps land on the top's M9 and M8 straps (1.6 um
every 8 um), which reach M7 straps (0.544 um every 17.28 um) and through them
the partitions' M6 straps at most 20 um apart. ``signoff/pyu_top.sources.toml``
lists the 60 feed points of each net under the bump pads.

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
     - 0.496%
     - 0.484%
     - R12 sign-off
   * - top
     - func
     - 4.817%
     - 4.408%
     - R12 sign-off
   * - partition
     - shift
     - 0.476%
     - 0.471%
     - R12 own check
   * - top
     - shift
     - 1.749%
     - 1.548%
     - R12 own check

The functional figures are the sign-off ir check at the power of its power
check, the testbench's sustained workload: 11.57 mW for one partition
(``test=stream_pair``) and 116.97 mW for the top (``test=workload`` from
1,083 to 3,582 ns). The top's run counts each partition with the 11.57 mW of
its own run, 92.57 mW for the eight. The shift figures are the project's
shift-mode drop check, with every clock gate open and half the scan cells
toggling in each shift period: 7.97 mW for one partition and 72.55 mW for
the top with the partitions at their own shift peak (run R12's own checks,
which its hand-off repeated with the same figures).

The partition's drops pass its 0.7% share in both modes. The top's
functional drops and its shift drop on VDD exceed its 1.7% share, as listed
under `Open items`_. Both are drops at the peak, with ideal supplies at the
bump points, so the package and the bumps themselves are not counted. The
hand-off tables also scale them by 1.25. The top's drop gathers in the spine
channel and the columns beside it in both modes, worst near (94, 136) um, as
its maps show. Dynamic drop and current density were not analysed.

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
     - Pins (run R12)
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
kept. The check passed on every edge of both levels in run R12.

Open items
----------

These stand against the views of run R12, each with its figure from that run
and its cause as ``signoff/pending`` gives it. Run R12 passes the items that
stood against the R10 views on the partition's outline, the top's slack,
clocks, constraints and levels, and the top's gate-level bench.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure
   * - Top static drop
     - 4.817% on VDD and 4.408% on VSS in func mode with the partitions'
       current, against 1.7%, gathered in the spine channel (sign-off ``ir``,
       open). The grid is that of run R08, because the denser grid of run
       P01, which met the share in the layout tool's analysis with the
       partitions' current, did not route in the spine.
   * - Top shift drop
     - 1.749% on VDD against 1.7%, at the same place in the spine channel as
       the functional drop, where the channel's grid is thinnest. VSS passes
       at 1.548% (``shift_ir_top`` in release 1.0's ``signoff/pending``).
   * - Hold buffers
     - 13.91% of the top's cell area (347.4 um2 in 4,542 hold buffers of
       2,497.8 um2) against 7%, with the kit's hold delay cells in use. Of
       these, 785 serve partition outputs, 581 the first bus stage and 330
       the ``bus_in`` ports, which are counted from about 700 ps of top
       latency derated 5% each way against one reference. The partition
       passes at 4.92%.
   * - Flat timing
     - At SS in func mode, setup -92.1 ps from
       ``g_column[0].u_column.part_rst_n[0]`` through partition 0's reset
       gate to ``core0_ls_rvalid``, and hold -69.5 ps (-25.4 ps at FF) at
       the AXI4 inputs. In shift mode, setup -283.9 ps at SS from
       ``u_clkgen.shift_enable`` to partition 3's SRAM enables, and hold
       -64.7 ps at SS (-25.1 ps at FF) at the AXI4 inputs. Phase 0's
       arrivals spread 127.8 ps at SS (limit 120). Flat timing counts every
       port from one mean over both levels, where each level's sign-off
       counts from its own. The partition's views leave the shift enable's
       paths out, because they are written with ``scan_en`` held at 0.
       After release 1.0, main gives these paths two ``clk`` periods, proved
       by ``make formal`` (finding R3-17 of *Design review of the
       architecture plan*). Release 1.0 does not carry that constraint.
   * - Top clock latency
     - Mean arrival 698.3 ps after ``clk`` at SS at the top's registers,
       balanced to the partitions' pins plus their 326 ps insertion. The
       trunk of run T01 did not lower it, because the spine gate's own tree
       is 340 ps deep.
   * - Flow's own slack
     - The flow's own timing of the finished top reads -10.3 ps at SS (TNS
       -289.5 ps) at the partitions' ``core_yield_lines`` inputs, from the
       top's reference 752 ps after ``clk`` with the late derate to the
       partitions' clock pins at 345 ps with the early one. The sign-off's
       slack check passes on the same layout.
   * - SRAM
     - The kit's abstract model, typical timing only and no layout

Main after release 1.0 was last signed off in run R15 (commit ``eaded5b``),
with no hand-off made from it. Both levels give SIGNOFF PASS there. The
partition has the release's cell count, area and slacks. The top has a
thicker grid (wide M5 every 5.4 um, 0.416-um M6, 2.0-um M8 and M9 every
6 um, seven bump columns), and the ECO takes its port references on the
extracted wires, sets each partition's clock pin one buffer later where the
core link inputs missed, and trims hold cells on paths with little setup
slack (findings R3-19 to R3-23 of *Design review of the architecture
plan*). Its functional drop is 1.462% on VDD and 1.574% on VSS against 1.7%,
its shift-mode drop 0.665% and 0.617%, its sign-off slack +7.8 ps in func
mode and +11.0 ps in shift, and its hold buffers 6.82% of its cell area.
Flat timing still misses (setup -34.9 ps at SS at ``m_axi_arvalid``, hold
-31.0 ps at SS and -15.5 ps at FF at the AXI4 inputs). The partitions' clock
pins of the hand-off views of release 1.0 carry no such buffer.

Not measured: dynamic drop, electromigration, timing with a real SRAM, ATPG
coverage, and the block inside a chip's clock tree.
