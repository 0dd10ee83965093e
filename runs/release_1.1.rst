Release 1.1: whole sign-off of commit 52b0d8f
=============================================

A clean checkout of commit 52b0d8f, with its build folder empty, ran ``make
signoff ECO1_SIGNOFF="signoff run signoff/saluda_eco1.toml --record"``:
release 1.0's synthesis and layout to GDS with its timing ECO, the patched
copy, its synthesis, the ECO stage and its GDS, both sets of hand-off views,
the sign-off command on both configurations side by side, and the own checks
on both layouts. The layout ran at 8 threads. It took about 2 hours 15
minutes; each DRC run took about 83 minutes beside the other. The release
runs (``--release``) were not run.

Release 1.0, ``signoff/saluda.toml``
------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  bench        14 of 14 items passed, 115 s
    PASS  placement    3 of 3 items passed, 129 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  antenna      1 of 1 items passed, 250 s
    PASS  crossings    11 of 11 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 585 s
    PASS  electrical   28 of 28 items passed, 588 s
    PASS  slack        63 of 63 items passed, 633 s
    PASS  corners      15 of 15 items passed, 634 s
    PASS  macros       15 of 15 items passed, 892 s
    PASS  rtl          6 of 6 items passed, 975 s
    PASS  exceptions   3 of 3 items passed, 1168 s
    PASS  gatesim      20 of 20 items passed, 1173 s
    PASS  clocks       24 of 24 items passed, 1184 s
    PASS  constrained  26 of 26 items passed, 1184 s
    PASS  power        4 of 4 items passed, 1205 s
    PASS  sdc          30 of 30 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 1527 s
    PASS  routing      6 of 6 items passed, 1873 s
    PASS  lvs          12 of 12 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 4958 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 76 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.1, ``signoff/saluda_eco1.toml``
-----------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 9 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  placement    3 of 3 items passed, 129 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  antenna      1 of 1 items passed, 260 s
    PASS  crossings    11 of 11 items passed, 401 s
    PASS  coverage     3 of 3 items passed, 419 s
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  parasitics   3 of 3 items passed, 655 s
    PASS  electrical   28 of 28 items passed, 662 s
    PASS  slack        63 of 63 items passed, 698 s
    PASS  corners      15 of 15 items passed, 700 s
    PASS  frozen       7 of 7 items passed, 875 s
    PASS  macros       15 of 15 items passed, 1024 s
    PASS  gatesim      22 of 22 items passed, 1152 s
    PASS  exceptions   3 of 3 items passed, 1156 s
    PASS  constrained  26 of 26 items passed, 1158 s
    PASS  clocks       24 of 24 items passed, 1158 s
    PASS  rtl          6 of 6 items passed, 1163 s
    PASS  sdc          30 of 30 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1655 s
    PASS  routing      6 of 6 items passed, 1953 s
    PASS  lvs          12 of 12 items passed, 2110 s
    PASS  drc          3 of 3 items passed, 5043 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1439 (at most 918)
    PASS  faults       2 of 2 items passed, 86 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL saluda_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

The one failure is the ECO's own target ``nets_rerouted``, listed in
``signoff/pending`` with its cause (``runs/eco1.rst``). The ``[frozen]``
check passed with the 26 new flops and the 121 removed cells as its
exceptions, and equivalence proved the ECO's netlist equal to the patched
copy's synthesis.

Own checks
----------

::

    SCAN PASS
    gate_bist: BENCH PASS
    MBIST PASS
    POWER PASS
    GRID PASS
    LANES CHECK PASS
    XPROP PASS
    HANDOFF PASS
    CELLS PASS: 11 stages, every class known, report in build/layout/cell_report.rpt
    eco1_except: signoff/saluda_eco1.toml lists the 121 removed cells and 3 flop patterns
    SCAN PASS
    gate_bist: BENCH FAIL
    MBIST FAIL
    POWER FAIL
    XPROP PASS
    HANDOFF PASS

In that order: release 1.0's scan shift, BIST on the final netlist, workload
power, grid report, lane counts, four-state reset, read-back and cells, then
release 1.1's frozen exceptions, scan shift, BIST, workload power and
four-state reset, and its read-back. Release 1.1's BIST and workload power
failed because the patched testbench reads its cases by their path from the
project's root and the scripts run it from the folder of its sources
(``case short: a file is missing under build/eco1/src/tests/cases/``).
Commit 30c8c47 runs them from a copy of the sources that holds the cases
under that path; ``make eco1-gate-bist eco1-grid-report`` from it, on the
same build, then gave:

::

    gate_bist: [    47401.9 ns] memory BIST done after 6435 cycles, mbist_fail 0
    MBIST PASS
    peak workload: 102.49 mW in peak_pursuit, 3.51 times the nominal frame
    POWER PASS
    GRID PASS
