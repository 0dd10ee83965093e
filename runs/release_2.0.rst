Release 2.0
===========

Release 2.0 is the block's power-recovery base: release 1.1's function,
outline, pins, supply taps and port budgets, with 28 more clock gates in the
RTL, the tree builder's clock tree and a layout flow that times as sign-off
does (``doc/plan.rst``, ``runs/power_recovery.rst``).

Run of record
-------------

Run *release-2.0b* ran ``make signoff SIGNOFF="signoff run
signoff/saluda.toml --record"`` on commit 0a6c160 in a clean clone whose
build folder started empty, at 8 threads. It built the layout to GDS and
the hand-off views in 22 minutes, ran the sign-off command (63 minutes, most
of it in DRC) with the own checks that read the layout beside it, and then
the checks that compare with its report. Commit 018c80e adds the record that
the run wrote, and the release run came from that commit on the same build.
The lock check has nothing to compare in a clone without the locked limits
beside it, and passes in the release run, which ran from the project's root.

::

    PASS  electrical   28 of 28 items passed, 354 s
    PASS  slack        63 of 63 items passed, 416 s
    PASS  power        4 of 4 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 867 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  lvs          12 of 12 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 3755 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 59 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=92.13 period_ns=7.348 setup_slack_ns=0.35912 hold_slack_ns=0.055791 ...
    SIGNOFF PASS saluda: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Own checks of the same run::

    PINS PASS            487 signal pins at release 1.0's places
    SCAN PASS            16 chains, 9,043 flops
    MBIST PASS           memory BIST done after 6435 cycles, mbist_fail 0
    POWER PASS           nominal frame 13.40 mW, peak window 84.94 mW
    LANES CHECK PASS
    XPROP PASS
    CELLS PASS           11 stages, every class known
    GRID PASS            at 1.25 x 92.13 mW: VDD 10.45 mV, VSS 11.49 mV (limit 24 mV); worst current 73.8% of the allowed
    grid-report-fails: GRID FAIL on the cut-off pad, as it must
    HANDOFF PASS         every mode and corner within 4.5 ps of sign-off's setup and 0.6 ps of its hold
    handoff-check failed the LEF with its pin changed, as it must
    handoff-check failed the LEF with its size changed, as it must
    handoff-check failed the sign-off report with setup_slack_func_slow_1p08V_125C_ns moved by 50 ps, as it must

``make signoff`` ended with exit status 0.

Figures
-------

.. list-table:: Release 2.0 (run release-2.0b) against release 1.1 (run release-1.1c)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
   * - Sign-off power over the peak window (goal at most 101.8 mW)
     - 92.13 mW
     - 113.15 mW
   * - Nominal frame, own script (target at most 24.8 mW)
     - 13.40 mW
     - 29.16 mW
   * - Setup at slow, func and mbist (target at least +0.30 ns)
     - +0.359 ns
     - +0.251 ns
   * - Hold at fast
     - +0.056 ns
     - +0.085 ns
   * - Clock network power by sign-off
     - 10.75 mW
     - 24.01 mW
   * - Static IR drop by sign-off
     - 0.69% (8.3 mV)
     - 0.87%
   * - Register clock arrival at slow, levels, skew by sign-off
     - 2.61 ns mean, 10 to 12 levels, 0.529 ns
     - 3.05 ns mean, 13 to 19 levels, 0.40 ns
   * - Port-register skew of ``clk``, clock slew at typical
     - 0.217 ns, 70 ps
     - 0.137 ns, 101 ps
   * - Cells placed without fill, synthesis cells
     - 54,033; 41,976
     - 55,812; 42,956
   * - Hold cells
     - 1,421
     - 2,008

The flow's own final report reads +0.359 ns of setup at slow and +0.056 ns
of hold at fast, as sign-off does. Release 1.1's worst path, from
``u_cdc_handshake.cmd_addr[3]`` to ``u_config_regs.irq_core``, is rebuilt by
synthesis in release 2.0 and reads +4.432 ns at slow in the hand-off views
(``flow/path_compare.tcl`` on the views of this layout), against +0.250 ns.

Release run
-----------

``signoff run signoff/saluda.toml --release --out build/signoff/saluda_release``
ran from the project's root at commit 018c80e, whose build folder was linked
to that of run *release-2.0b*, so that the lock was compared too::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 50 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=92.13 period_ns=7.348 setup_slack_ns=0.35912 hold_slack_ns=0.055791 ...
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels

Not run or open
---------------

* The mutants that survive (two in the new gate enables) and the other open
  items are listed in the README's status.
* ``make release-1.0`` was not run.
