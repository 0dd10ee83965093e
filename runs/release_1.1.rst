Release 1.1: whole sign-off of commit f46e335 and the release runs
==================================================================

Run *release-1.1b* of ``runs/runs.rst``. A clone of the repository at commit
c9ffcd9, with its build folder empty, built release 1.0's synthesis and
layout to GDS with its timing ECO, its hand-off views, the patched copy and
its synthesis (``make layout handoff-1.0 eco1-src eco1-synth``). The clone was
then brought to commit f46e335 by ``git pull``, which changed only the ECO
stage's scripts, ``signoff/pending`` and the records, and ran::

    make signoff SIGNOFF="signoff run signoff/saluda.toml --release" \
        ECO1_SIGNOFF="signoff run signoff/saluda_eco1.toml --release --record"

Make redid the ECO stage and everything after it, and none of release 1.0's
stages. Commit 8476387 later added a trial setting to the ECO stage, off by
default; ``make eco1`` from it on another build gave a final DEF byte-equal
to this run's. The layout ran at 8 threads; release 1.0's layout took about 6
minutes, the ECO stage 9, release 1.0's sign-off 11 and release 1.1's plain
sign-off 36, most of it the DRC deck.

Three parts of that run did not give a verdict at first, and were run again
on the same build:

* Release 1.1's sign-off stopped at once with ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``:
  a release run can't write the record. Release 1.1 then ran without
  ``--release`` and with ``--record`` (below), its record was committed as
  fbb2530, the clone was brought to fbb2530, and the release run of 1.1 ran
  alone.
* Both grid reports stopped on ``ModuleNotFoundError: No module named
  'scipy'``: the machine had been started afresh without SciPy, which the
  README lists. After ``python3 -m pip install scipy``, ``make grid-report
  eco1-grid-report`` gave ``GRID PASS`` on both layouts.
* Release 1.1's hand-off read-back failed with ``no sign-off figures to
  compare with``, because its sign-off had stopped; ``make handoff-check``
  after the plain run gave ``HANDOFF PASS``.

Release 1.0, ``signoff/saluda.toml``, release run
-------------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        14 of 14 items passed, 22 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  crossings    11 of 11 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   28 of 28 items passed, 127 s
    PASS  corners      15 of 15 items passed, 131 s
    PASS  slack        63 of 63 items passed, 132 s
    PASS  macros       15 of 15 items passed, 164 s
    PASS  constrained  26 of 26 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  clocks       24 of 24 items passed, 261 s
    PASS  rtl          6 of 6 items passed, 262 s
    PASS  gatesim      20 of 20 items passed, 263 s
    PASS  sdc          30 of 30 items passed, 264 s
    PASS  power        4 of 4 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 375 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  lvs          12 of 12 items passed, 598 s
    PASS  drc          3 of 3 items passed, 651 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 33 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.1, ``signoff/saluda_eco1.toml``, plain run with the record
--------------------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    11 of 11 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   28 of 28 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  corners      15 of 15 items passed, 164 s
    PASS  slack        63 of 63 items passed, 168 s
    PASS  macros       15 of 15 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  constrained  26 of 26 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 285 s
    PASS  clocks       24 of 24 items passed, 285 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  frozen       7 of 7 items passed, 289 s
    PASS  sdc          30 of 30 items passed, 289 s
    PASS  gatesim      22 of 22 items passed, 322 s
    PASS  power        4 of 4 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  lvs          12 of 12 items passed, 770 s
    PASS  drc          3 of 3 items passed, 2176 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1385 (at most 918) [open: the pending row]
    PASS  faults       2 of 2 items passed, 52 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN saluda_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

The one item that failed is the ECO's own target ``nets_rerouted``, open in
``signoff/pending`` with its cause (``runs/eco1.rst``). The ``[frozen]`` check
passed with the 26 new flops and the 121 removed cells as its exceptions,
and equivalence proved the ECO's netlist equal to the patched copy's
synthesis.

Release 1.1, ``signoff/saluda_eco1.toml``, release run
------------------------------------------------------

From commit fbb2530 (the clone brought forward; only ``runs/signoff.csv``
changed), ``signoff run signoff/saluda_eco1.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        15 of 15 items passed, 30 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   28 of 28 items passed, 153 s
    PASS  crossings    11 of 11 items passed, 158 s
    PASS  corners      15 of 15 items passed, 162 s
    PASS  slack        63 of 63 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  macros       15 of 15 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  gatesim      22 of 22 items passed, 300 s
    PASS  exceptions   3 of 3 items passed, 308 s
    PASS  constrained  26 of 26 items passed, 308 s
    PASS  clocks       24 of 24 items passed, 308 s
    PASS  sdc          30 of 30 items passed, 312 s
    PASS  frozen       7 of 7 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  ir           2 of 2 items passed, 634 s
    PASS  routing      6 of 6 items passed, 771 s
    PASS  lvs          12 of 12 items passed, 917 s
    PASS  drc          3 of 3 items passed, 990 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1385 (at most 918) [open: the pending row]
    PASS  faults       2 of 2 items passed, 50 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL saluda_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

At a release an open item fails, so the same miss of ``nets_rerouted``
gives ``SIGNOFF FAIL``. The record check passed: every main figure lies
within 2% of the record that the plain run wrote.

Own checks
----------

Release 1.0, in ``make signoff``::

    SCAN PASS
    gate_bist: [    47401.9 ns] memory BIST done after 6435 cycles, mbist_fail 0
    MBIST PASS
    peak workload: 102.33 mW in peak_pursuit, 3.52 times the nominal frame
    POWER PASS
    LANES CHECK PASS
    XPROP PASS
    HANDOFF PASS
    CELLS PASS: 11 stages, every class known, report in build/layout/cell_report.rpt
    GRID PASS                                   (make grid-report, after SciPy)

Release 1.1, in ``make signoff``::

    eco1_except: signoff/saluda_eco1.toml lists the 121 removed cells and 3 flop patterns
    SCAN PASS                                   (16 chains, chain 5 with 620 flops)
    gate_bist: [    47401.9 ns] memory BIST done after 6435 cycles, mbist_fail 0
    MBIST PASS
    peak workload: 102.49 mW in peak_pursuit, 3.51 times the nominal frame
    POWER PASS
    XPROP PASS
    GRID PASS                                   (make eco1-grid-report, after SciPy)
    HANDOFF PASS                                (make handoff-check, after the plain run)

The clock report of each layout printed its table in the same run (release
1.1: register clock at slow 2.900 to 3.303 ns through 13 to 19 levels, 8,940
registers on ``clk``; ``doc/integration.rst``, *Clocks*). The hand-off
read-back of release 1.1 read, against sign-off::

      mode   corner    setup sign-off    diff      hold sign-off    diff
      func   slow     +0.225   +0.228  -3.2ps    +0.118   +0.118  +0.2ps
      shift  slow    +22.748  +22.742  +5.8ps    +0.118   +0.118  +0.3ps
      mbist  slow     +0.225   +0.228  -3.2ps    +0.118   +0.118  +0.2ps
      func   typ      +1.731   +1.728  +2.7ps    +0.112   +0.112  -0.3ps
      shift  typ     +25.330  +25.329  +1.8ps    +0.112   +0.112  -0.3ps
      mbist  typ      +1.731   +1.728  +2.7ps    +0.112   +0.112  -0.3ps
      func   fast     +2.466   +2.464  +1.5ps    +0.080   +0.085  -5.2ps
      shift  fast    +26.790  +26.788  +1.4ps    +0.080   +0.085  -5.2ps
      mbist  fast     +2.466   +2.464  +1.5ps    +0.080   +0.085  -5.2ps

and found the hand-off GDS equal to the ECO's GDS, and the LEF's size and
489 pins equal to the ECO's DEF, whose ports, pins and outline the
``[frozen]`` check found unchanged from release 1.0.
