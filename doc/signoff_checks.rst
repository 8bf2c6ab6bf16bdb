Project sign-off checks
=======================

These are the checks that the sign-off command does not make. Each prints a line a
figure and fails on a miss or on an input that it cannot read.

Cell checks
-----------

The specification holds SLVT cells to 35% of the cells and hold buffers to
under 7% of the cell area (*Davao-PYU specification*, section Other targets).
We check both with ``scripts/check_cells.tcl``, which runs under the router on
a level's final database, or on a DEF with the kit's LEF::

    make check-cells-part
    make check-cells-top
    make check-cells-cases

Cells are counted as the flow's stage report counts them, so macros, fill
cells and taps are left out. At the top the partitions are macros, and only
the top's own cells are counted there. An SLVT cell is one whose master ends
in ``_SL``. A hold buffer is an instance named ``holdN``, the name that the
resizer's hold repair gives each buffer that it inserts in the clock tree and
route stages. The name stays when a later repair resizes the buffer, so the
buffer counts at its final size.

The script prints a PASS or FAIL line for each target, and it fails when it
cannot read the layout or finds no standard cell in it. The figures below are
from run C01. The partition's database is that of its finish stage, routed at
commit d641d14. The top is not routed yet, so we tried its clock tree
database (``TOP_CHECK_LAYOUT=build/pyu_top/layout/cts.odb``, with ``make -o``
on the same file). That database was laid out before commit b1d85d4 from a
tree that was not committed, and its figures will change with routing.

.. list-table::
   :header-rows: 1

   * - Level and database
     - SLVT share
     - Hold buffer area
   * - Partition, finish stage
     - 7.08% (1,736 of 24,515 cells), PASS
     - 8.58% (299.6 of 3,493.9 um², 3,672 buffers), FAIL
   * - Top, clock tree stage
     - 4.53% (847 of 18,712 cells), PASS
     - 10.07% (225.8 of 2,241.6 um², 2,628 buffers), FAIL

The hold buffer area was a real miss at both levels. It stood in the
sign-off pending list as ``hold_buffer_area`` until run R14, which met it at
both levels.

Each bad input in ``tests/cases`` must fail on its own rule and pass the
other, or ``make check-cells-cases`` fails:

.. list-table::
   :header-rows: 1

   * - Input
     - Contents
     - Result in run C01
   * - ``pyu_part_cells_slvt.def``
     - ten of the partition's cells, four of them SLVT, with a tap and two
       fill cells
     - FAIL slvt_share, 40.00%
   * - ``pyu_part_cells_hold.def``
     - ten of the partition's cells, two of them hold buffers
     - FAIL hold_buffer_area, 33.33%
   * - ``pyu_part_not_a_database.odb``
     - a line of text
     - FAIL database (ORD-0054)

Shift-mode drop
---------------

Sign-off's ir check judges the functional peak. We judge the static drop at
the shift peak with the same split between partition and top (*Davao-PYU
specification*, section IR drop), using ``scripts/shift_ir.tcl`` under the
router::

    make shift-ir-part
    make shift-ir-top
    make shift-ir-cases

The limit is ``ir_drop_pct`` of the level's sign-off limits. It is already
the level's share at the peak, so the drop at the peak is compared with it as
it stands. The analysis is set up as sign-off's ir check sets up the
functional one, except for the resistances of M8 and M9:

* The drop is a share of the typical corner's supply (0.7 V, the Liberty's
  ``nom_voltage``). The worst drop is taken over cells and macros, and fill
  and taps are left out.
* The partition is fed over its block pins, which are its M6 straps. The top
  is fed at the bump points of its sign-off sources, each a square as wide as
  the M9 strap under it. A point that lies on no wire of its net, or a line of
  the sources that is not understood, fails the run.
* Power is that of the typical corner with the finish stage's extraction.
  Any other database is timed with wires estimated from placement, and the
  run then ends with a TRIAL line and fails, so that a trial never counts as
  a pass.
* Resistances are those of the flow's wire estimates. M1 to M7 agree with
  sign-off. M8 and M9 take the extraction rules' 0.336 and 0.356 ohm a square
  where sign-off takes 0.401, so the top's drop reads low. With sign-off's
  figure for both layers the top's trial drop was 1.551% (VDD) and 1.559%
  (VSS) in run C01, about 0.06 points above the figures below.

The shift peak is set with the power commands on the level's shift SDC:

* Each scan cell's output and each ``scan_in`` port toggles 0.5 times a shift
  clock period, and the logic after them takes the activity that the power
  engine propagates.
* Every clock gate is open. At the top the phase gates pass one ``clk`` pulse
  in four, so their enables are high a quarter of the time, which gives their
  outputs the phase clocks of the SDC.
* Other inputs are static, and ``rst_n``, ``presetn``, ``scan_en`` and
  ``test_mode`` are held high.
* Each SRAM draws the specification's idle figure, because its chip enable is
  held low in shift, and also the switching of the nets that it drives.
* At the top each partition draws the total that the partition's run wrote
  (``build/checks_phys/pyu_part/shift_power.tcl``), and its outputs toggle as
  its scan cells do.

Run C01 gave the following, on the same databases as the cell checks.

.. list-table::
   :header-rows: 1

   * - Level and database
     - Shift peak
     - VDD drop
     - VSS drop
     - Limit
     - Result
   * - Partition, finish stage with extraction
     - 8.04 mW
     - 0.433% (3.03 mV)
     - 0.420% (2.94 mV)
     - 0.7%
     - PASS
   * - Top, clock tree stage with estimated wires
     - 71.6 mW
     - 1.494% (10.46 mV)
     - 1.505% (10.53 mV)
     - 1.7%
     - TRIAL

The partition's worst drops are at clock buffers within 5 um of its spine
edge. The top's are at output buffers about 15 um inside its east edge.

The bad inputs run on the partition's database after ``make shift-ir-part``
has passed, and each must fail on both rails and on nothing else:

.. list-table::
   :header-rows: 1

   * - Input
     - Contents
     - VDD and VSS drop in run C01
   * - ``pyu_part_shift_fast_data.tcl``
     - scan data toggling 2.0 times a shift clock period
     - 1.322% and 1.297%, FAIL
   * - ``pyu_part_one_feed.sources.toml``
     - one feed point a rail, on the northmost M6 strap
     - 37.3% and 36.9%, FAIL

The SRAM figures are the specification's estimates. The top has no verdict
until it is routed and extracted.

Flat timing and phase spread
----------------------------

Sign-off times the top with the partition's timing views, so paths that cross
a partition's edge and the clock arrivals inside the partitions are seen only
when the whole design is timed at once. ``scripts/flat_timing.tcl`` reads the
top's final netlist with the partition's final netlist as the module of its
eight instances (``u_part0`` to ``u_part7``), the top's SPEF and the
partition's SPEF once for each instance, and times both modes. It runs under
``$(PNR)``, one corner a session, SS before FF::

    make flat-timing           # final netlists and SPEFs of both levels
    make flat-timing-trial     # the top's clock tree database, before routing
    make flat-timing-cases     # each bad input must fail on its item

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - File
   * - Top netlist and wires
     - ``build/pyu_top/final.v``, ``build/pyu_top/layout/final.spef``
   * - Partition netlist and wires
     - ``build/pyu_part/final.v``, ``build/pyu_part/layout/final.spef``
   * - Cells
     - the kit's RVT, LVT and SLVT Liberty of the session's corner
   * - SRAM
     - ``build/views/fakeram_256x64.lib``
   * - Constraints
     - ``constraints/pyu_top_func.sdc``, ``constraints/pyu_top_shift.sdc``

Each session prints one line an item and exits non-zero on any ``FAIL`` or on
an input that it cannot read (item ``inputs``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Passes when
   * - ``parasitics_MODE``
     - every driver that has loads has all its parasitics
   * - ``setup_MODE``, ``hold_MODE``
     - the worst slack is 0 or more; the line gives TNS and the worst path's
       start and end
   * - ``spread_shift_clkN``
     - the clock arrivals of phase N lie within 120 ps (*Clocking and test*)
   * - ``spread_clk``
     - informative, the functional clock's arrivals over every register

Notes on the method:

* A corner's libraries are loaded alone, because a generated clock's latency
  mixes the corners when several are loaded.
* ``::clock_tree_built`` is set, as in the flow's stages after the clock tree,
  so the port budgets count from the mean clock arrival and every clock is
  propagated. The mean is taken over every register of the flat design, the
  partitions' included, so port slacks differ from those of the top's own
  sign-off, which counts only the top's registers.
* The kit's extraction rules hold one corner, so the one SPEF of each level
  serves SS and FF.
* An arrival is that of the rising clock edge at a register's clock pin,
  midway between its early and late arrival, so the derates drop out. The
  registers include the SRAMs. A phase's spread is taken over every pin that
  its shift clock reaches, top and partitions together.
* Before the top is routed, ``flat-timing-trial`` writes the top's netlist and
  the placement estimates of its wires from ``build/pyu_top/layout/cts.odb``
  (``FLAT_TRIAL_STAGE``) into ``build/checks_flat/trial`` and sets ``TRIAL``.
  Such a run prints ``TRIAL`` first and last and never a whole pass.
* ``EXTRA_SDC`` names a file read after each mode's constraints.

The bad inputs run on the trial inputs, and each item that they break passes
there without them:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Bad input
     - Must fail
     - Result
   * - ``tests/cases/flat_clk_period_600.sdc`` (``clk`` at 600 ps)
     - ``setup_func`` at FF
     - -48.5 ps, against +184.5 ps without it
   * - ``tests/cases/flat_part5_clock_latency.sdc`` (partition 5 clocked at an
       ideal 600 ps)
     - ``spread_shift_clk2`` at SS
     - 239.5 ps, against 92.7 ps without it

Trial results
~~~~~~~~~~~~~

We ran the trial on the top's clock tree database of run R05 with the routed
partition of run R04. A session took 33 to 37 s and 1.4 GB at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - SS
     - FF
   * - ``setup_func``
     - -23.4 ps, TNS -599.5 ps
     - +184.5 ps
   * - ``hold_func``
     - -32.2 ps, TNS -7,738 ps
     - -21.9 ps, TNS -18,690 ps
   * - ``setup_shift``
     - -629.2 ps, TNS -6,754 ps
     - -558.1 ps
   * - ``hold_shift``
     - -140.1 ps, TNS -6,718 ps
     - -71.3 ps, TNS -13,630 ps
   * - ``spread_shift_clk0``
     - 129.8 ps (FAIL)
     - 64.2 ps
   * - ``spread_shift_clk1`` to ``3``
     - 92.5 to 93.1 ps
     - 52.0 to 52.6 ps
   * - ``spread_clk`` (informative)
     - 462.6 ps
     - 229.2 ps
   * - ``parasitics_func``, ``parasitics_shift``
     - 168 drivers (FAIL)
     - 168 drivers (FAIL)

What the misses are:

* Between the registers of one partition the trial gives hold +7.4 ps at FF
  and setup +49.4 ps at SS, the same as the partition timed alone in the same
  way. The func misses are all at the top's ports (``m_axi_*``, ``bus_*`` and
  the partitions' ``core*`` inputs), whose budgets count from the flat mean.
* In shift mode, ``scan_en`` reaches ``u_clkgen.shift_enable`` in one ``clk``
  period, because the constraints' two-cycle path names only
  ``u_clkgen.scan_en_q``. The generator reads that pin only at the edge that
  ends count 2, as it does for ``scan_en_q``, but no proof covers the second
  register yet.
* The gating checks of ``u_gate_east``, ``u_gate_spine`` and ``u_gate_west``
  from ``u_clkgen.enable_q[0]`` miss hold by 96 to 140 ps at SS. Only the partition
  pairs' enable registers are moved onto their gates' clock nets.
* Phase 0 spreads over 129.8 ps at SS, from partition 1 (608 ps) to the east
  bus stage (738 ps).
* The clock tree stage's estimate gives 168 of the top's drivers no wire, so
  the trial times them without one. They are mostly repair buffers in the
  spine channel, tie cells, ``scan_en`` and ``test_mode``.

Not checked: no bad input shows ``hold_MODE`` or ``parasitics_MODE`` failing
from a pass, because both fail on the trial inputs already. The script cannot
tell an estimated SPEF from an extracted one, so only ``flat-timing-trial``
sets ``TRIAL``.

Scan shift and reset simulations
--------------------------------

Sign-off does not trace the scan chains, the benches start from a reset that
the RTL's four-state semantics can make look cleaner than the gates, and
sign-off never simulates the partition's netlist inside the top. We therefore
simulate these on the netlists, with the kit's cell models, their timing
turned off, and the SRAM model of the testbenches::

    make scan-sim-part
    make scan-sim-top
    make reset-x-part
    make reset-x-top
    make bist-sim-top
    make sim-checks-cases

The kit models only its RVT cells. Run-time copies for the LVT and SLVT cells
are made in ``build/checks_sim/cells`` by ``tb/gate/cell_models.sh``, which
renames the cells and the primitives that they share. The kit's clock gate
models serve as they are. The checks read the flow's outputs but never build
them: a missing netlist or chain report fails the check.

Scan shift
~~~~~~~~~~

``tb/gate/scan_chains.py`` writes the chain table of a level. Each chain's
pin, phase and length come from ``chains.rpt``, and at the top the 48
partition chains take their lengths from the partition's report and the
phase of their partition (*Davao-PYU ports and registers*, section Test
ports). Whether a chain inverts is read from the netlist. The script walks
back from each ``scan_out`` pin through buffers, inverters and scan cells, and
into the partitions at the top, to a ``scan_in`` pin, and counts one inversion
for every inverter and every scan cell, since a scan cell has only QN. In run
S01, chains 0 and 3 of each partition invert (683 cells with 44 and 64
inverters), and the other chains, whose counts are even, do not.

The tester (``tb/gate/scan_tester.sv``) works as a tester on the pins would. It
drives ``clk``, ``rst_n``, ``scan_en`` and ``scan_in``, reads ``scan_out`` and
``scan_phase``, and knows nothing of the phase counter. Its timing comes from
``scan_phase`` and its own ``clk`` alone:

* After a reset of 8 cycles with ``test_mode`` high, every phase gate is open
  until the release, so ``shift_clk0`` pulses once at the release edge and
  ``scan_phase`` toggles. The rising ``clk`` edge at or before that toggle is
  the first phase 0 point, and every fourth edge after it starts a window.
  Phase k's pulse is k ``clk`` periods into the window.
* Each ``scan_in`` is unknown from just after its phase's pulse until 1.3 ns
  after it and then takes the next bit, which is the whole change window that
  the input budget allows. ``scan_en`` changes the same way against phase 0.
  A pulse on the wrong edge therefore shifts in an X, or, at the top, the
  generator samples an unknown ``scan_en``.
* Each ``scan_out`` is read just before the pulse that will shift it and must
  not have changed in the 1.3 ns before that pulse. A chain whose output
  changes inside that budget fails on it.
* The toggles of ``scan_phase`` are counted in every window: none in an idle
  window, one in a shift window, and two, one ``clk`` period apart, in the
  capture window. Every toggle must settle 1.3 ns before the next window.

Only phase 0 shows on a pin, so the top bench also reads the outputs of the
four pair gates (``g_pair[k].u_gate.u_icg``) inside the netlist and places
each pulse in the tester's windows. Gate k must pulse once in every shift
window, k ``clk`` periods in, twice in the capture window, one and two
periods in, and never in an idle window. The tester itself never reads
these.

Phase 3's ``scan_in`` takes its bit 1.3 ns after a pulse that lies 2.5 ns into
the window, so it changes after the next window's phase 0 pulse. The tester
therefore starts the events of each window half a window ahead and lets them
run into the next one.

The top bench holds ``test_mode`` high from the start and releases
``presetn`` at the first falling ``pclk`` edge. The partition has no
``scan_phase`` pin, so its bench clocks it as the top does: the top's own
shift clock generator, two phase gates and the phase marker, all from the
RTL. The marker sits on the phase 0 gate and the partition on the gate of
``+part_phase``. The tester times the partition's pins against that phase
from the marker alone, as it times partitions 2p and 2p+1 at the
top. ``make scan-sim-part`` runs phase 0 and phase 3, where the pins change
after the next window has begun.

Each run goes through these steps, with W windows a load and W twice the
longest chain (1,368 windows in runs S01 to S03):

1. Eight idle windows. ``scan_en`` rises in the last of them, and each chain
   gets its first bit.
2. Load W random bits into every chain, and compare every bit that comes out
   after the chain's length with the bit shifted in, inverted where the chain
   inverts. ``scan_en`` falls in the last window, whose drive already gives
   each chain the first bit of the second load.
3. One capture. The bit from the last shift pulse is read before the first
   capture pulse, and ``scan_en`` rises 1.3 ns after the capture window's
   phase 0 point, so that the next window shifts.
4. Load W new bits while the captured cells come out, and one more window to
   read the last bit. The first L bits of a chain of L cells must be known
   (neither X nor Z), and every bit after them must match the new load.

A chain fails on its first timing fault or on the first bit that differs.
Where the bits match at another length, the line gives that length. The
captured values are not predicted: what is checked is that they are known,
that exactly L of them come out before the new load, and, over all chains,
that the capture changed some cell (a count of changed cells is printed for
each chain). No ``scan_phase`` toggle within 16 cycles of the release, or
``scan_phase`` unknown, ends the run with a failure.

Before this tester, the run read and drove every pin at the falling edge
after its phase's pulse. In a netlist without delays any point between two
pulses of a phase gives the same bits, so that tester still passed with the
partition's pins handled 1, 2 and 3 cycles late (a trial with its phase
shifted by a plusarg, not kept). The windows above make a misaligned tester
fail, as the bad inputs of run S03 show.

The SRAM model's words and read data start at 0 in the scan runs, while every
cell starts unknown. With unknown SRAM contents the capture gave partition 7's
``bist_fail[2:1]`` and the column registers behind them an X in a first trial
on the top, because the BIST compare flops take the read data.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/gate/reset_part_tb.sv`` and ``tb/gate/reset_top_tb.sv`` run the RTL and
the netlist of a level from an unknown state, with every input idle and known
and ``test_mode`` low, and read each control output at every falling ``clk``
edge (``pclk`` for the APB outputs). The reset is presented low for 4 cycles
of its clock, the least that *Davao-PYU ports and registers*, section Resets,
allows. At the top both resets are low from the start, and the RTL and the
netlist each run three times, with ``rst_n`` released at three points:

* ``rst_n`` 4 cycles after the register block holds its reset values (pclk
  cycle 3), which is still before ``presetn`` rises
* ``rst_n`` after its own 4 cycles, before ``presetn`` has reached the
  register block (``+clk_first``)
* ``rst_n`` 4 cycles after ``presetn`` has risen (``+preset_first``)

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Level
     - Control outputs, judged
     - Read from
   * - partition
     - ``core_yield_ready``, ``core_resume_valid``, ``core_ls_ready``,
       ``core_ls_rvalid``, ``req_valid``, ``bist_done``, ``bist_fail``,
       ``stat_drop``
     - cycle 1, the first in reset, to 64 cycles after the release
   * - top, clk
     - ``core<c>_yield_ready``, ``core<c>_resume_valid``,
       ``core<c>_ls_ready``, ``core<c>_ls_rvalid`` of the eight cores,
       ``m_axi_arvalid``, ``m_axi_rready``, ``scan_phase``
     - cycle 5 to 256 cycles after the release
   * - top, pclk
     - ``apb_pready``, ``apb_pslverr``
     - pclk cycle 3 to the end of the run

Data outputs are not judged, because their valid is low throughout: the
resume payloads, ``core_ls_rdata``, ``req_thread``, ``req_slot``,
``req_line``, the AR address, ID and constant fields, ``apb_prdata``,
``bus_out`` and ``scan_out``. The run lists those that are unknown in its
last cycle. In run S01 that was ``scan_out`` on both netlists, which comes
from unreset data flops in functional mode, and none in the RTL.

BIST over APB on both netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's gatesim check runs every bench run on the netlist that it writes
from each level's final DEF, from three random starts and from all ones. At
the top it simulates the partitions as their RTL. The memory BIST and the
latency figures are covered as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Requirement
     - Run
     - Result on the R08 layouts
   * - BIST driven over APB on the top's final netlist, all eight
       partitions marched
     - sign-off gatesim of ``pyu_top``, ``final/test=bist``, with the
       partitions as RTL, and ``make bist-sim-top`` with the partition's
       final netlist in all eight places
     - both pass (S03 and the top's second whole sign-off of R08)
   * - BIST on the partition's final netlist
     - sign-off gatesim of ``pyu_part``, ``final/test=bist_traffic``, and
       ``make bist-sim-top``, which drives it over APB from the top
     - both pass; the partition's run prints ``FIGURE bist_cycles 2682``
   * - ``FIGURE bus_latency_cycles`` exactly 2, and the last-beat-to-resume
       figures of the top
     - sign-off gatesim of ``pyu_top``, ``final/test=workload``. The bench
       fails unless ``bus_out`` equals ``bus_in`` of two cycles before, and
       unless every measured resume comes 6 or 7 cycles after its last beat
       at the R port, inside the bound of 8 in *Davao-PYU specification*,
       section Critical path from last beat to resume
     - 2, ``r_to_resume_max`` 7 and ``r_to_resume_quiet`` 6 from all four
       starts
   * - ``FIGURE wake_to_resume_max`` at most 6 at the partition
     - sign-off gatesim of ``pyu_part``, ``final/test=wake_bound``. The
       reference model fails any resume more than 6 cycles after its last
       beat
     - 5 from all four starts

Only the run of the partition's netlist inside the top is missing from
sign-off, so ``make bist-sim-top`` makes that one run and nothing else. It
builds the top bench from the files that ``designs/pyu_top.json`` lists,
with the top's and the partition's final netlists, and runs ``+test=bist``
from an unknown state. ``tb/gate/march_watch.sv`` is bound into every SRAM
model and records, for each row, whether it was written and read back as all
zeros and as all ones. Functional traffic writes random lines, which never do
that. The run passes when the simulator exits 0, the bench prints
``BENCH PASS`` and no ``BENCH FAIL``, and all 32 banks (4 in each of 8
partitions) report ``PASS march``.

Results
~~~~~~~

Run S01 was made on the working tree after commit d641d14 with the
partition's final netlist of 07:57 (``final.v``, sha256 24fca9e28a75...) and,
since the top is not routed, a netlist written from the top's clock tree
database of 07:58 (``cts.odb``, sha256 c504e88e09ba...) by
``make top-cts-netlist``, passed as ``TOP_GATE_NETLIST=build/checks_sim/top/cts.v``.
Times are the whole make target at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Target
     - Result
     - Time
     - Memory
   * - ``scan-sim-part``
     - PASS, 6 chains, 4,102 cells, 17 to 121 cells changed a chain
     - 2.4 s
     - 0.24 GB
   * - ``scan-sim-top``
     - PASS, 52 chains, 35,184 cells (48 of 683 or 684, 4 of 592), 13 to
       300 cells changed a chain
     - 5.3 s
     - 0.55 GB
   * - ``reset-x-part``
     - PASS, 8 of 8 outputs, RTL and netlist
     - 0.6 s
     - 0.20 GB
   * - ``reset-x-top``
     - PASS, 37 of 37 outputs, RTL and netlist
     - 1.9 s
     - 0.56 GB
   * - ``sim-checks-cases``
     - the 4 bad inputs below fail as expected
     - 4.1 s
     - 0.25 GB

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bad input
     - Rule
     - Result in run S01
   * - ``tests/cases/scan_skip_cell.py``: cell 101 of chain 2 takes its scan
       input from cell 100's, in a copy of the partition's netlist
     - chain length
     - ``FAIL chain 2 ...: length 683, expected 684``, the only failure
   * - ``+force_x=core_resume_valid``, partition netlist
     - control output known
     - ``FAIL core_resume_valid: x in cycle 5``
   * - ``+reset_cycles=0``, partition netlist
     - control output known
     - 5 of 8 outputs unknown from cycle 1
   * - ``+force_x=m_axi_rready``, top RTL
     - control output known
     - ``FAIL m_axi_rready: unknown in clk cycles 60 to 311``

What these runs do not show:

* The cells' timing is off, so a hold or setup fault on a shift path, on the
  scan enable or at the phase gates is not seen here. The flat timing above
  is where those show.
* The top ran on its clock tree netlist, not a routed one.
* A shorter reset is not told apart. One reset cycle already leaves every
  control output known at both levels (``+reset_cycles=1`` passes), so the
  four-cycle minimum is not exercised by this check.
* With ``+clk_first`` the top releases ``rst_n`` after 4 cycles without
  waiting for the register block's reset. The netlist then has
  ``core<c>_yield_ready`` and ``core<c>_ls_ready`` of all eight cores unknown
  in clk cycles 11 to 97, because the settings handshake loads the register
  block's unknown request into the clk copy of the enable until ``presetn``
  has reached it. The RTL passes the same run, since its ``if`` on an unknown
  load keeps the old value. The clk side has since been made to ignore the
  register block while ``presetn`` is low (*Davao-PYU specification*,
  section Top level), and ``reset-x-top`` runs this order and
  ``+preset_first`` too. No run record holds their results yet.

Results on the routed layouts
-----------------------------

Run C02 ran every check on the routed partition and top of run R08, and run
S02 the simulations on their final netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - SLVT share
     - 8.20% (PASS)
     - 25.54% (PASS)
   * - Hold buffer area
     - 6.58% (PASS)
     - 15.73%, 4,980 buffers (FAIL)
   * - Shift-mode drop, VDD and VSS
     - 0.454% and 0.445% (PASS)
     - 1.483% and 1.474% (PASS)
   * - Phase spread at SS
     -
     - 89.8, 93.6, 89.8 and 91.3 ps (PASS)
   * - Flat timing at SS
     -
     - setup_func -30.8 ps, hold_func -41.5 ps, setup_shift -290.1 ps,
       hold_shift -18.5 ps (FAIL)
   * - Flat timing at FF
     -
     - hold_func -19.3 ps, hold_shift -13.1 ps (FAIL)
   * - Scan shift simulation
     - 6 chains, 4,102 cells (PASS)
     - 52 chains, 35,184 cells (PASS)
   * - Reset from unknown states
     - RTL and netlist (PASS)
     - RTL and netlist, three reset orders (PASS)

The flat timing misses at SS are on the top's AXI4 ports, whose budgets the
flat check counts from the mean of the flat tree, and on the shift enable's
path into a partition's clock gates. The trial's misses at the east gate's
gating check and the phase 0 spread of 129.8 ps are gone on the routed top.

Scan timing from scan_phase and BIST on both netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run S03 ran the simulations with the tester of `Scan shift`_ and with
``make bist-sim-top`` at commit 571218c, on the final netlists of run R08
(partition ``final.v`` sha256 3af96b37f92a..., top ``final.v`` sha256
22b9c80c45c0...) and their chain reports. Times are the whole make target at
4 threads, with other jobs on the machine.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Target
     - Result
     - Time
     - Memory
   * - ``scan-sim-part``
     - PASS at phase 0 and at phase 3, 6 chains, 4,102 cells, 17 to 121
       cells changed a chain, 2,737 shift windows with one ``scan_phase``
       toggle each
     - 7.5 s
     - 0.26 GB
   * - ``scan-sim-top``
     - PASS, 52 chains, 35,184 cells, 13 to 300 cells changed a chain, each
       pair gate at its own edge in every window
     - 12.1 s
     - 0.51 GB
   * - ``reset-x-part``, ``reset-x-top``
     - PASS, unchanged by this run's commits
     - 1.5 s, 14.4 s
     - 0.19 GB, 0.56 GB
   * - ``bist-sim-top``
     - PASS, BIST done at cycle 4,097 after 89 STATUS reads, 32 of 32 banks
       marched
     - 9.7 s
     - 0.57 GB
   * - ``sim-checks-cases``
     - the 10 bad inputs below fail as expected
     - 46.0 s
     - 0.58 GB

The bad inputs of run S01 failed as before. The new ones:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bad input
     - Rule
     - Result in run S03
   * - ``+align_cycles=1``, partition netlist at phase 3: the tester takes
       the phase 0 point one ``clk`` cycle after the toggle
     - ``scan_out`` holds 1.3 ns before the pulse, ``scan_phase`` toggle
       count
     - ``FAIL scan_phase toggled 1 times in idle window 8``, and every chain
       ``scan_out changed 833 ps before the strobe``, 7 failures
   * - ``+align_cycles=-1``, partition netlist at phase 3, one cycle early
     - ``scan_in`` unknown until 1.3 ns after the pulse, toggles settled
       1.3 ns before the next window
     - ``FAIL scan_phase toggled 2499 ps into capture window 1377``, and
       every chain's first flush bit after its length is X, 7 failures
   * - ``+align_cycles=1``, top netlist, one cycle late
     - ``scan_en`` unknown until 1.3 ns after the phase 0 point
     - the generator samples the unknown ``scan_en``, and the run ends at
       ``FAIL scan_phase is x at 40400 ps, in window 8``
   * - ``tests/cases/scan_gate_swap.py``: phase 2's pair gate takes phase 1's
       enable, in a copy of the top's netlist
     - gate pulses in their windows, ``scan_out`` holds 1.3 ns before the
       pulse
     - ``FAIL phase 2 gate: pulse 833 ps into window 9``, and the 12 chains of
       partitions 4 and 5 fail with ``scan_out changed 833 ps before the
       strobe``
   * - ``+test=workload`` on the top's and the partition's netlists under the
       march watch
     - every bank marched
     - the bench passes, and all 32 banks report ``FAIL march ...: rows
       written as zeros 0``
   * - ``tests/cases/fakeram_256x64_weak_bit.sv`` in place of the SRAM
       model: bit 5 of row 37 of bank 2 in partition 5 stays 0 when an
       all-ones word is written
     - the bench passes, every bank marched
     - ``BENCH FAIL BIST_FAIL: register 010 reads 00400000``, and that bank
       reports ``FAIL march ...: read as zeros 256, as ones 255``

What these runs do not show:

* The cells' timing is off, so the 1.3-ns windows only place the tester's
  events. They show on which ``clk`` edge each phase shifts, not that the
  netlist meets the budgets. The flat timing check is where those show.
* The tester takes its first phase 0 point from the toggle at the reset
  release, which the specification implies (every gate open in reset) but
  does not state. It then checks every window against that grid, so a wrong
  first point fails the run rather than passing it.
* After the last shift window, phase 3's ``scan_out`` is read 1.67 ns after
  its pulse, before the first capture pulse. That is 0.37 ns sooner than
  the 2.03 ns that the output budget gives, so on silicon the last bit of a
  phase 3 chain before a capture is not sure to be readable. A real pattern
  never reads that bit.
* The pulses of the pair gates are counted at the top only, and those of
  the gates of the west column, spine and east strip not at all, except that
  the west column's drives ``scan_phase``. The top's chains in those regions
  show a misplaced shift pulse, but not an extra or missing capture pulse.
* ``bist-sim-top`` starts from an unknown state with one seed, and runs no
  other test of the top bench on the partition's netlist.
