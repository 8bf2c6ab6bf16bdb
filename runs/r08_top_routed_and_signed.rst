R08: both levels routed with an ECO stage, and the first whole sign-off of the top
==================================================================================

The partition was rebuilt on ``5fd9156`` and the top on ``9475f64``. Both
went through the new ECO stage, which repairs the routed database on its
extracted wires, routes and extracts again, and takes back a round that lost.
Run C02 is the project's own checks on these layouts.

ECO stage
---------

On the routed top of run R07 the stage took setup from -65.1 ps to -0.2 ps at
SS and hold from -21.7 ps to +13.7 ps at SS, with 48 cells added and no router
violation. On R08:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - partition setup SS / hold FF
     - top setup SS / hold FF
   * - clock tree
     - +19.8 / +5.1 ps
     - +11.4 / +10.0 ps
   * - global route, after repair
     - +26.4 / +7.0 ps
     - -15.3 / +10.1 ps
   * - detailed route, extracted
     - +26.4 / +7.0 ps
     - -44.6 / +10.2 ps
   * - ECO
     - +37.4 / +8.0 ps
     - +0.1 / +10.2 ps

Both routed with 0 router violations. The partition has 23,798 cells
(3,429.1 um2), the top 22,738 cells (2,689.2 um2).

Partition sign-off
------------------

``signoff run signoff/pyu_part.toml --record`` gave SIGNOFF OPEN::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/V0.M1.AUX.3: 1 at (40.58, 19.30) in pyu_part

The same marker stood at the same point in the R06 partition, under a MAJx2
where R08 has an SDFHx1, so routing from M2 instead of M1 did not remove it
and its cause is not the cell. It stays listed.

Correction, found later: this run did not judge R08's partition. Its own
export of the DEF has R06's checksum and 55,872 components (R08's has
55,729), its drc markers are byte for byte those of the R06 run, and every
figure equals R06's to the last digit, while its report names R08's files
as inputs. The R08 files were most likely copied into the build folder while
the run was reading it. The marker is R06's: there the router's M1 jog of
net1404 crossed the B pin of the MAJx2 at that point, which the move of
routing to M2 removed. A drc run (``--only drc``) on R08's own GDS found no
marker outside the stock rules, so the row was taken out of
``signoff/pending``. The partition figures above, and the partition's rows of
``runs/signoff.csv`` from this run, are R06's.

Top sign-off
------------

``signoff run signoff/pyu_top.toml`` gave SIGNOFF FAIL with 21 checks
passed. The misses and what followed:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report
     - Cause and fix
   * - lvs, drc
     - gds/cells: the four south partitions not at their place in the GDS;
       ACTIVE and other cell rules near y = 1 um
   * - the GDS merge named the partition's LEF by a relative path, which the
       reader counts from the DEF's folder, so the mirrored partitions were
       placed 122 um low over the edge strip; full paths now (``7e7161f``)
   * - structure
     - 31 constant outputs, 16 unread inputs
     - the aligned address bits, the fixed burst fields and ``apb_pwdata``
       above bit 15, now listed with their reasons
   * - crossings
     - 84 crossings with no entry
     - handshakes, held words and reset synchronizers, now listed
   * - clocks
     - clock slew 98.6 ps at TT (limit 60) on the tap net of pair 0's gate;
       the two ``scan_en`` registers 217 ps apart in shift mode (limit 42)
     - ``scan_en_q`` and the phase counter leave the gate's clock net, and the
       tap nets' drivers are sized up (run R09)
   * - slack
     - setup -8.5 ps in func mode at ``u_part3/core_ls_valid``; setup
       -280.7 ps in shift mode from ``scan_en`` to the shift enable; hold
       -303 ps in shift mode at the core inputs of partitions 4 to 7
     - the shift-mode setup came from nine hold buffers of the counter on
       the same pin (run R09); the hold at the partitions' core inputs
       counts from a reference that leaves out the partitions' insertion
       delay, not fixed
   * - ir
     - drop 3.97% on VDD and 4.34% on VSS, against 1.7%
     - the drop gathers in the spine channel and the columns beside it
       (18 to 28 mV), far from the partition rows (2 to 11 mV); not fixed
   * - gatesim
     - every run from random power-up states: an AR that no yield fetched
     - the bench's sampled reset was unknown at a clk edge at time 0; it is
       now known from the start
   * - record
     - no row for the top in runs/signoff.csv
     - recorded with the next whole run

Not run on this layout: the whole run with these fixes, which is run R09.

Second whole run of the top
---------------------------

With these fixes the top was built again on ``3b1d4f0``, which gives the
same layout as ``9475f64`` (global route -15.3 ps, ECO +0.1 ps, 22,738
cells), and ``signoff run signoff/pyu_top.toml --record`` gave::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  slack        30 of 36 items passed
    OPEN  clocks       14 of 19 items passed
    OPEN  ir           drop/VDD 3.6617 %, drop/VSS 4.1061 % (at most 1.7)
    FAIL  levels       pyu_part: no run of its own has judged this GDS
    SIGNOFF FAIL pyu_top: 26 passed; failed: levels; open: ir, slack, clocks

The levels miss is ours. The GDS fix wrote the partition's GDS again, with
the same layout and a new file, after the partition's whole run had judged
the old one. A whole partition run on the new file is the next step. The top's
figures are in ``runs/signoff.csv``.
