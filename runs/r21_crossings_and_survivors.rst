R21: a release run that failed on the reset pin's new crossings
===============================================================

Run R21 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout
of ``265ce03``, placed beside the lock folder, with an empty build folder.
It took 30 minutes, with ``make ci`` on another clean checkout beside it
(17 passed in 18 minutes). The top repeated run R20's layout after the ECO
(18,754 cells, 2,251.0 um2) and the partition run R19's::

    SIGNOFF PASS pyu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pyu_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, faults, record

    fail unlisted/func: 116 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_part7.core_yield_valid (clk)
    fail unlisted/shift: 116 crossings with no [[crossing]] entry: ...

The gates that keep logic behind a port from acting on a refused handshake
take the ``rst_n`` pin, which the constraints treat as asynchronous, into the
partitions' ``core_yield_valid``, ``core_ls_valid`` and ``core_resume_ready``
and into the AR and R registers: 116 endpoints in each mode. The gates need
the pin in the cycle in which it falls, as the port gates do, so no
synchronizer can stand there. ``55ba116`` lists them with scheme ``other``
and the reason, which sign-off prints as not verified; with it the check
passed on R21's netlist (8 of 8 items).

The mutant check passed at the top with 29 of 30 mutants caught (control
19 of 20), above its floor of 85%, but two survived::

    survivor 16 (all): rtl/pyu_top.sv:689: u_reset.rst_n stuck at 1 in 'core5_ls_valid & rst_n'
    survivor 103 (control): rtl/pyu_top.sv:677: u_reset.rst_n stuck at 1 in 'core1_ls_valid & rst_n'

Only core 2 presented a refused store. ``e65b368`` makes every core do so;
the run fails in rounds a+0 to a+3 with the gate on ``core5_ls_valid``
removed. The gates on the yield valids, the resume readies and ARREADY have
no effect that a port can show after the reset, because the reset at a+5
clears whatever they let in, so a mutant of one of them would survive too;
none was drawn.

Everything else passed, the own checks included. From the reports::

    pyu_top  setup/func/SS   0.026672 ns, m_axi_arready to u_axi_ar.skid_valid
    pyu_top  setup/shift/SS  0.08669 ns, u_fill.fill_data[71] to u_part3/fill_data[71]
    pyu_top  hold/func/FF    0.011375 ns, apb_pwdata[9] to u_regs.period[9]
    pyu_top  drop/VDD        1.3864 % (at most 1.7), 9.7 mV at load_slew10073 (101.088, 135.27)
    pyu_top  drop/VSS        1.6644 % (at most 1.7), 11.7 mV at load_slew10073 (101.088, 135)
    pyu_top  port_skew/func/SS/clk  0.028857 ns (at most 0.04165), mean 0.4184 ns
    PASS setup_func   SS WNS +20.2 ps, m_axi_arready to u_axi_ar.skid_valid   (flat)
    PASS spread_shift_clk0 to 3   SS 105.8, 105.6, 106.6, 105.3 ps

Release run R22 was started on ``55ba116`` and stopped during the top's
routing, once the survivors had been seen, so that the release carries the
better test.
