Earlier releases rebuilt
========================

``make release-1.1`` rebuilt release 1.1 from its release commit (d4a221b)
in ``build/releases/1.1``, from the working tree that became commit 6a1d83b
(its ``flow/releases.mk`` as committed there), beside the work on release
2.0, with 4 threads (run *release-1.1d*). The target first
confirmed that the ECO's stage, patches and configuration here equal those
of the release commit. It then built release 1.0's layout from that
commit's sources, the ECO on it and its hand-off views, ran
``signoff/saluda_eco1.toml`` of that commit and the own checks on the ECO's
layout. Every part passed.

::

    release-1.1: the ECO's stage, patches and configuration equal those of d4a221b
    release: commit d4a221bb856a366707689752a3aa0bca3c9136af in build/releases/1.1/src
    PASS  drc          3 of 3 items passed, 4026 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 76 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_eco1: 31 passed; not applicable: lock, rebuilt, levels
    eco1_except: signoff/saluda_eco1.toml lists the 0 removed cells and 3 flop patterns
    SCAN PASS
    MBIST PASS
    POWER PASS
    GRID PASS
    XPROP PASS
    HANDOFF PASS

The sign-off figures equal those of run *release-1.1c* (setup +0.25063 ns,
hold +0.085453 ns, 113.15 mW), and so do the own script's (29.16 mW on the
nominal frame, 102.49 mW in the peak window) and the clock report (2.900 to
3.304 ns at slow). The lock check has nothing to compare in that folder, as
``flow/releases.mk`` says. The target's own copy of the log was not written,
because the path given to ``tee`` was relative to the release's folder; the
figures above come from the console output. The path is now absolute.

``make release-1.0`` was not run in this session.

Release 2.0, rebuilt
--------------------

``make release-2.0`` exports release 2.0's commit (018c80e) into
``$(BUILD)/releases/2.0/src`` and runs that tree's ``make signoff`` with the
release bars, that is with ``SIGNOFF="signoff run signoff/saluda.toml
--release"``. The run is therefore also compared with the record that the
commit holds in ``runs/signoff.csv``. The log is written to
``$(BUILD)/releases/2.0/release.log``. You can give the target any build
folder, because the release's own make is always called with
``BUILD=build``.

Run *release-2.0c* was started from the project's root at commit 055b515,
with the release target added to ``flow/releases.mk``::

    make release-2.0 BUILD=/var/cache/r30-release20 THREADS=8

Synthesis, the layout to GDS and the hand-off views took 21 minutes. The
sign-off command then ran for 43 minutes beside the own checks that read the
layout alone, and the checks that compare with its report followed. The
whole run took 84 minutes, and make reported no error. The verdict of the
sign-off command::

    PASS  mutants      2 of 2 items passed, 1704 s
    PASS  ir           2 of 2 items passed, 1912 s
    PASS  routing      6 of 6 items passed, 2129 s
    PASS  lvs          12 of 12 items passed, 2384 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 97 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=92.13 period_ns=7.348 setup_slack_ns=0.35912 hold_slack_ns=0.055791 ...
    SIGNOFF PASS saluda: 30 passed; not applicable: lock, frozen, rebuilt, levels

The own checks of the same run::

    PINS PASS
    SCAN PASS
    MBIST PASS
    POWER PASS
    LANES CHECK PASS
    XPROP PASS
    CELLS PASS: 11 stages, every class known, report in build/layout/cell_report.rpt
    GRID PASS
    grid-report-fails: GRID FAIL on the cut-off pad, as it must
    HANDOFF PASS
    handoff-check failed the LEF with its pin changed, as it must
    handoff-check failed the LEF with its size changed, as it must
    handoff-check failed the sign-off report with setup_slack_func_slow_1p08V_125C_ns moved by 50 ps, as it must

.. list-table:: Run release-2.0c against the release 2.0 record (run release-2.0b)
   :header-rows: 1

   * - Figure
     - Run release-2.0c
     - Run release-2.0b
   * - Setup slack at slow (func and mbist)
     - +0.359122 ns
     - +0.359122 ns
   * - Setup slack at fast (func)
     - +2.325 ns
     - +2.325 ns
   * - Hold slack at slow (func)
     - +0.141 ns
     - +0.141 ns
   * - Hold slack at fast (func and mbist)
     - +0.055791 ns
     - +0.055791 ns
   * - Sign-off power over the peak window (goal at most 101.8 mW)
     - 92.13 mW
     - 92.13 mW
   * - Static IR drop by sign-off
     - 0.69% (8.3 mV)
     - 0.69% (8.3 mV)
   * - Cells placed without fill
     - 54,033
     - 54,033
   * - Synthesis cells
     - 41,976
     - 41,976
   * - Hold cells
     - 1,421
     - 1,421

Every figure of ``runs/signoff.csv`` equals the run's own to the digits
recorded. The own checks also repeat run *release-2.0b*: 13.40 mW on the
nominal frame and 84.94 mW in the peak window, a grid drop of 10.45 mV on VDD
and 11.49 mV on VSS at 1.25 times 92.13 mW, and hand-off views within 4.5 ps
of sign-off's setup.

Two results differ from the release 2.0 record, and neither is a change in
the layout:

* 30 checks passed, against 31 in the release run of release 2.0. The lock
  check is not applicable in the exported tree, because the sign-off command
  compares the locked files only in the project's root. It did not fail
  under ``--release``, so the target keeps the release bars, but the lock was
  not compared in this run.
* The mutant scores are 90% of 30 and 85% of 20, against 96.7% and 95% in the
  plain run of *release-2.0b*. Under ``--release`` only the design's own bench
  counts, and the release run of release 2.0 gave the same 90% and 85% with
  the same six survivors.

Every figure in the sign-off report equals that of the release run of
release 2.0 except the simulator's run time. The DRC, LVS and routing checks
took 1.6 to 2 times as long as in that run, while other runs shared the
machine.

Releases 1.0, 1.1 and 3.0 after release 3.1
--------------------------------------------

``make release-1.0`` (run *release-1.0c*), ``make release-3.0`` (run
*release-3.0c*, both levels side by side) and ``make release-1.1`` (run
*release-1.1c*) started together from commits 86c2062 and 5617f4a, beside the
trial layouts of release 3.1. Four sign-off runs then shared the 48 GB
machine, and the out-of-memory killer stopped two of them:

::

    Out of memory: Killed process 4730 (python3) total-vm:11705216kB, anon-rss:6258316kB
    Out of memory: Killed process 12405 (python3) total-vm:12217600kB, anon-rss:5948116kB

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - *release-3.0c*, ``saluda_compact``
     - ``SIGNOFF PASS saluda_compact: 30 passed; not applicable: lock,
       frozen, rebuilt, levels`` with the release bars (record 16 of 16);
       PINS, SCAN, MBIST, POWER, CELLS, GRID and HANDOFF PASS, and the
       broken-input checks failed as they must
   * - *release-3.0c*, ``saluda``
     - none: the sign-off command was killed after 15 of its checks had
       passed; the own checks of the layout passed (PINS, SCAN, MBIST,
       POWER, LANES CHECK, XPROP), and those that read the sign-off report
       failed for want of it
   * - *release-1.0c*
     - none: the sign-off command was killed after its mutants check; the
       own checks of the layout passed (SCAN, MBIST, POWER)
   * - *release-1.1c*
     - stopped by hand in its sign-off, so that the sign-off runs of
       release 3.1 could run

``make release-1.0`` and ``make release-1.1`` were started again after the
release runs of 3.1 (runs *release-1.0d* and *release-1.1e*), with no other
sign-off beside them. ``make release-3.0`` was not run again.

::

    release-1.1e: SIGNOFF PASS saluda_eco1: 31 passed; not applicable: lock, rebuilt, levels
                  SCAN, MBIST, POWER, GRID, XPROP and HANDOFF PASS; make exit 0
    release-1.0d: FAIL  record       13 of 16 items passed, 0 s
                          fail cell_area_um2: 1.0709e+06, recorded as 1.0959e+06 (within 2.19e+04)
                          fail power_mw: 112.92, recorded as 109.9 (within 2.2)
                          fail wire_length_um: 5.1368e+06, recorded as 4.9659e+06 (within 9.93e+04)
                  SIGNOFF FAIL saluda (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels
                  SCAN, MBIST, POWER, GRID, LANES CHECK, XPROP and HANDOFF PASS; make exit 2

Release 1.0 rebuilt from its commit at the same 8 threads does not reproduce
the layout of its record: setup (+0.327 against +0.315 ns) and hold
(+0.085 against +0.066 ns) stay within their bands, the cell area, power and
wire length do not. Release 1.1, which builds release 1.0's layout from its
own commit's flow and then the ECO, matched its record (16 of 16). The cause
was not traced in release 3.1.

Release 1.0's record
--------------------

Run *release-1.0d* reproduced release 1.0 exactly. Its figures equal those
that release 1.0's own sign-off wrote, to every digit that the record holds.
The record in commit 7fd1c18 is an older one: it holds the figures of the
sign-off run of commit dcf273a, committed in 0448530. Release 1.0's own
record was written by ``make signoff`` on a clean checkout of 7fd1c18 and
committed one commit later, in f9d1633, which changes only the README,
``doc/`` and ``runs/``. Between dcf273a and 7fd1c18 only the layout flow
changed (wider Metal5 straps and the south taps moved, the APB region, hold
repair of misses only with the 0.8 ns SRAM clock lead, and a clock branch
fanout of 7). These took 2,657 hold cells out, so the cell area fell and the
wire length and power rose.

.. list-table:: Release 1.0's figures
   :header-rows: 1

   * - Figure
     - Record in 7fd1c18 (run of dcf273a)
     - Record in f9d1633 (release 1.0)
     - Run *release-1.0d*
   * - Cell area (um2)
     - 1.09586e+06
     - 1.07085e+06
     - 1,070,853
   * - Power (mW)
     - 109.896
     - 112.918
     - 112.918
   * - Wire length (um)
     - 4.96592e+06
     - 5.13677e+06
     - 5,136,765
   * - Setup / hold (ns)
     - +0.3148 / +0.0657
     - +0.3266 / +0.0854
     - +0.3266 / +0.0854
   * - Standard cells placed, without fill
     - 58,395
     - 55,675
     - 55,675

The tool versions that the logs of run *release-1.0d* print equal those
that ``tools/README.rst`` names at 7fd1c18, and both runs used 8 threads.
``make release-1.0`` now exports f9d1633, whose sources and flow equal those
of 7fd1c18, so that the sign-off compares the rebuild with release 1.0's own
record (``flow/releases.mk``).

Releases 1.0 and 3.0 to their verdicts
--------------------------------------

Run *release-3.0d* ran the full level of run *release-3.0c* to its verdict.
In release-3.0c's export of commit a8ffc4a, with its build, the target that
``make signoff`` runs for each level was called for the full level alone::

    make signoff-level LEVEL=saluda BUILD=build THREADS=8 SIGNOFF_ARGS=--release

Every layout stage found its inputs unchanged by content and was not run
again, so the sign-off command and the own checks ran on release-3.0c's
layout. Run *release-1.0e*, ``make release-1.0`` from commit 43aa845, ran
beside it, and no third sign-off shared the machine.

::

    release-3.0d: PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS saluda: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  PINS, SCAN, MBIST, POWER, LANES CHECK, XPROP, CELLS, GRID and HANDOFF PASS;
                  grid-report-fails and handoff-check-fails failed on their broken inputs; make exit 0
    release-1.0e: PASS  record       16 of 16 items passed, 0 s
                  SIGNOFF PASS saluda: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  SCAN, MBIST, POWER, GRID, LANES CHECK, XPROP, HANDOFF and CELLS PASS; make exit 0

With run *release-3.0c*'s compact level (``SIGNOFF PASS saluda_compact: 30
passed``, record 16 of 16), ``make release-3.0`` has a verdict for both
levels: both signed off with the release bars against release 3.0's record.
The full level read setup +0.359 ns and hold +0.056 ns, 92.13 mW, as its
record.

Run *release-1.0e* rebuilt the same layout as *release-1.0d* (cell area
1.0709e+06 um2, 112.92 mW, wire length 5.1368e+06 um, setup +0.3266 ns and
hold +0.0854 ns), and with release 1.0's own record every figure passed.
Releases 1.0, 1.1, 2.0 and 3.0 have each been rebuilt to a SIGNOFF PASS with
the make targets of this repository (runs *release-1.0e*, *release-1.1e*,
*release-2.0c*, and *release-3.0c* with *release-3.0d*).

Release 3.1, rebuilt
--------------------

Run *release-3.1d* is ``make release-3.1``, the target of commit 8a82190. The target
exports commit 39fb135, which adds both levels' records to release 3.1's tree
(ec83d23) together with plan, review and run records that no build step
reads. It builds both levels' layouts and hand-off views side by side with
that commit's make file, then runs that commit's ``signoff-level`` for the
full level and then for the compact one, each with ``--release``. Release
3.1's own ``make signoff`` runs both sign-off commands side by side, and that
had twice ended with one of them stopped by the out-of-memory killer
(runs *release-3.0c* and *release-3.1a*).

::

    release-3.1d: SIGNOFF PASS saluda: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  goals 4 of 4, record 16 of 16; setup +0.636 ns, hold +0.057 ns, 89.61 mW
                  PINS, PORT REGISTERS, SCAN, MBIST, POWER, LANES CHECK, XPROP, CELLS, GRID and HANDOFF PASS
                  SIGNOFF PASS saluda_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  goals 3 of 3, record 16 of 16; setup +0.311 ns, hold +0.059 ns, 91.35 mW
                  PINS, PORT REGISTERS, SCAN, MBIST, POWER, CELLS, GRID and HANDOFF PASS
                  grid-report-fails and handoff-check-fails failed on their broken inputs on both levels

The make ended without an error. The lock check is not applicable in the
export, which holds no locked limits beside it. Every figure of release 3.1's
record passed against the rebuilt layouts.

Release 3.2, rebuilt
--------------------

Run *release-3.2c* is ``make release-3.2``, the target of commit 0cd3185.
In its first 25 minutes the compact level's release run of release 3.3 and
a CI run ran beside it. The target exports commit 7f4f222, which adds both levels' records
to release 3.2's tree (ce19911) together with documents and the pending list
that no build step reads, and runs that commit's own ``make signoff`` with
``--release``: both layouts side by side, then each level's sign-off and own
checks one after the other.

::

    release-3.2c: SIGNOFF PASS saluda: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  goals 4 of 4, record 16 of 16; setup +0.321 ns, hold +0.061 ns, 93.29 mW, skew 0.338 ns
                  PINS, PORT REGISTERS, SCAN, MBIST, POWER, LANES CHECK, XPROP, GRID and HANDOFF PASS
                  SIGNOFF PASS saluda_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
                  goals 3 of 3, record 16 of 16; setup +0.309 ns, hold +0.060 ns, 92.94 mW, skew 0.451 ns
                  PINS, PORT REGISTERS, SCAN, MBIST, POWER, CELLS, GRID and HANDOFF PASS
                  grid-report-fails, handoff-check-fails and gate-watch-fails failed on their broken inputs

The make ended without an error after 72 minutes. The lock check is not
applicable in the export. The figures equal release 3.2's record (run
*release-3.2a*), and the compact outline's hand-off read-back passed there,
where release 3.3's fails on ``shift`` setup.
