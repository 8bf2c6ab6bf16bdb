R03: spine channel within the channel limit
===========================================

The floorplan check of R02 passed a top whose channel between the rows was
12.096 um, because it measured only the gaps within a row. The check now
measures the gap between the rows too, and on the R02 layout it reports::

    FAIL channels  2 rows, widest channel between partitions 12.096 um (between rows 12.096 um), 12 um allowed

The spine channel was set to 11.52 um (20 pitches of 0.576 um) and the top
was placed again from a clean build of ``9fb3f1e``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - Die
     - 342.144 x 263.232 um
     - 341.568 x 262.656 um (89,715 um2), 1.30 to 1
   * - Channel between rows
     - 12.096 um
     - 11.520 um
   * - Setup WNS / TNS
     - +44.5 ps / 0
     - +23.2 ps / 0
   * - Hold WNS
     - +9.4 ps
     - +8.2 ps

The check passes on R03::

    PASS channels  2 rows, widest channel between partitions 11.520 um (between rows 11.520 um), 12 um allowed
    PASS chain_length  longest 590, 1000 allowed

The narrower channel holds about 25 fewer spine tracks, so the corridors,
still sized for 1,104 wires, carry a little more. The floorplan log reports
1,113 spine nets against the 1,104 that the corridor was sized for, which the
router will show.
