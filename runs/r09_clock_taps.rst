R09: moving the generator's registers off the tap nets, taken back
==================================================================

The top's whole sign-off of run R08 failed its clocks check on a clock slew
of 98.6 ps at TT on the net that feeds pair 0's gate, where the generator's
registers were moved after the tree was built, and on 217 ps between the two
registers that read ``scan_en``. It also failed shift-mode setup from
``scan_en`` to the shift enable by 280.7 ps, behind nine hold buffers that the
phase counter, clocked 400 ps early from that net, needed into the same pin.

Run R09 (``01e7974``, with ``812d540``, which gated ``m_axi_arvalid`` with the
``rst_n`` pin) kept ``scan_en_q`` and the phase counter on the register tree
and sized up the drivers of the tap nets. The clock tree stage read setup
-2.0 ps and hold -23.2 ps, and global route -204.7 ps before repair. Repair
added about 3,200 cells, most of them in the spine channel, and ended at
-106.7 ps. Detailed routing then stopped with 3,305 violations after 19
rounds, in the spine channel between y = 126 and 138 um::

    [WARNING DRT-9910] 3305 violations are left after 19 rounds
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 in the time that is left

Mending raised the count to 3,322. The three commits were reverted
(``dfbe1c6``, ``4c58a1e``, ``5f0f4dc``), so the top is built as in run R08,
whose layout routed clean. The clocks and shift-mode misses of R08 stay
listed. Global route on this top has read from -15 to -107 ps on small
changes, so a change of the clock taps needs a floorplan with room for its
repair in the spine before it is tried again.
