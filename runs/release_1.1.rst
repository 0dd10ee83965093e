Release 1.1: whole sign-off of commit 67be116 and the release runs
==================================================================

Run *release-1.1c* of ``runs/runs.rst``. A clone of the repository at commit
67be116, with its build folder empty (a link to an empty folder outside the
checkout) and SciPy installed, ran::

    make signoff SIGNOFF="signoff run signoff/saluda.toml --release" \
        ECO1_SIGNOFF="signoff run signoff/saluda_eco1.toml --record"

It built release 1.0's synthesis and layout to GDS with its timing ECO, its
hand-off views, the patched copy and its synthesis, the ECO stage to GDS and
release 1.1's hand-off views, then ran both sign-off configurations side by
side and the own checks on both layouts. Every part passed and make ended
without an error. A release run can't write the record, so release 1.1 ran
with ``--record`` in ``make signoff``; its record was committed as d4a221b
(only ``runs/signoff.csv`` changed), the clone was brought to d4a221b by
``git pull``, and the release run of release 1.1 ran on the same build::

    signoff run signoff/saluda_eco1.toml --release --out build/signoff/saluda_eco1_release

The layout ran at 8 threads. Release 1.0's layout took about 6 minutes and
the ECO stage about 9; the two sign-off runs side by side took about 33
and 73 minutes, most of release 1.1's in the DRC deck, and the own checks
about 57 minutes after them. The release run of release 1.1 alone took
about 24 minutes.

The runs before it are in ``runs/runs.rst``: in run *release-1.1b*, of
commit f46e335, release 1.0 passed and release 1.1 gave ``SIGNOFF OPEN`` in
its plain run and ``SIGNOFF FAIL`` at its release on one item, the ECO's own
target ``nets_rerouted`` (1,385 against at most 918), with the first form of
the patch (``runs/eco1.rst``, *What failed on the way*). Run *release-1.1c*
is of the merged patch.

Release 1.0, ``signoff/saluda.toml``, release run in ``make signoff``
-------------------------------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        14 of 14 items passed, 97 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  crossings    11 of 11 items passed, 335 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  macros       15 of 15 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  electrical   28 of 28 items passed, 611 s
    PASS  slack        63 of 63 items passed, 621 s
    PASS  corners      15 of 15 items passed, 623 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  power        4 of 4 items passed, 1120 s
    PASS  gatesim      20 of 20 items passed, 1126 s
    PASS  exceptions   3 of 3 items passed, 1150 s
    PASS  clocks       24 of 24 items passed, 1150 s
    PASS  constrained  26 of 26 items passed, 1151 s
    PASS  sdc          30 of 30 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  routing      6 of 6 items passed, 1480 s
    PASS  lvs          12 of 12 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 1899 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 90 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.1, ``signoff/saluda_eco1.toml``, plain run with the record in ``make signoff``
--------------------------------------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  bench        15 of 15 items passed, 152 s
    PASS  placement    3 of 3 items passed, 160 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  antenna      1 of 1 items passed, 371 s
    PASS  crossings    11 of 11 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  parasitics   3 of 3 items passed, 723 s
    PASS  electrical   28 of 28 items passed, 727 s
    PASS  corners      15 of 15 items passed, 736 s
    PASS  slack        63 of 63 items passed, 737 s
    PASS  frozen       7 of 7 items passed, 803 s
    PASS  macros       15 of 15 items passed, 941 s
    PASS  gatesim      22 of 22 items passed, 988 s
    PASS  rtl          6 of 6 items passed, 1043 s
    PASS  exceptions   3 of 3 items passed, 1162 s
    PASS  clocks       24 of 24 items passed, 1166 s
    PASS  constrained  26 of 26 items passed, 1167 s
    PASS  power        4 of 4 items passed, 1177 s
    PASS  sdc          30 of 30 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 1658 s
    PASS  lvs          12 of 12 items passed, 1920 s
    PASS  drc          3 of 3 items passed, 4260 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 79 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda_eco1: 31 passed; not applicable: rebuilt, levels, record

The ``goals`` check read ``cells_added`` 137 (at most 612),
``cells_removed`` 0 (at most 168), ``cells_moved`` 0 (at most 0) and
``nets_rerouted`` 720 (at most 918). The ``[frozen]`` check found no change
of ports, pins, pin order, outline or placement, and of the clock tree none
beyond the 26 new flops that ``except`` allows; equivalence proved the ECO's
netlist equal to the patched copy's synthesis.

Release 1.1, ``signoff/saluda_eco1.toml``, release run
------------------------------------------------------

From commit d4a221b, on the same build::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 175 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  crossings    11 of 11 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   28 of 28 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  slack        63 of 63 items passed, 318 s
    PASS  corners      15 of 15 items passed, 327 s
    PASS  macros       15 of 15 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  gatesim      22 of 22 items passed, 442 s
    PASS  frozen       7 of 7 items passed, 500 s
    PASS  exceptions   3 of 3 items passed, 507 s
    PASS  clocks       24 of 24 items passed, 509 s
    PASS  constrained  26 of 26 items passed, 509 s
    PASS  sdc          30 of 30 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  routing      6 of 6 items passed, 1081 s
    PASS  lvs          12 of 12 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1334 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 84 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_eco1: 32 passed; not applicable: rebuilt, levels

The record check passed: every main figure lies within 2% of the record
that the plain run wrote. Both configurations are signed off.

Own checks
----------

Release 1.0, in ``make signoff``::

    SCAN PASS                                   (16 chains, 9,003 flops)
    gate_bist: [    47401.9 ns] memory BIST done after 6435 cycles, mbist_fail 0
    MBIST PASS
    peak workload: 102.33 mW in peak_pursuit, 3.52 times the nominal frame
    POWER PASS
    GRID PASS
    LANES CHECK PASS
    XPROP PASS
    HANDOFF PASS
    CELLS PASS: 11 stages, every class known, report in build/layout/cell_report.rpt

Release 1.1, in ``make signoff``::

    eco1_except: signoff/saluda_eco1.toml lists the 0 removed cells and 3 flop patterns
    SCAN PASS                                   (16 chains, chain 5 with 620 flops)
    gate_bist: [    47401.9 ns] memory BIST done after 6435 cycles, mbist_fail 0
    MBIST PASS
    peak workload: 102.49 mW in peak_pursuit, 3.51 times the nominal frame
    POWER PASS
    GRID PASS
    XPROP PASS
    HANDOFF PASS

The clock report of each layout printed its table in the same run (release
1.1: register clock at slow 2.900 to 3.304 ns through 13 to 19 levels, 8,940
registers on ``clk``; ``doc/integration.rst``, *Clocks*). Release 1.1's grid
report read a worst static drop of 14.02 mV (1.17%) at 1.25 times the peak,
and a worst current density of 87.0% of the allowed, on a header-store SRAM's
Metal4 supply pin. The hand-off read-back of release 1.1 read, against
sign-off::

      mode   corner    setup sign-off    diff      hold sign-off    diff
      func   slow     +0.250   +0.251  -0.5ps    +0.121   +0.121  +0.2ps
      shift  slow    +22.758  +22.752  +5.9ps    +0.121   +0.121  +0.3ps
      mbist  slow     +0.250   +0.251  -0.5ps    +0.121   +0.121  +0.2ps
      func   typ      +1.731   +1.728  +2.9ps    +0.111   +0.111  -0.5ps
      shift  typ     +25.340  +25.339  +2.0ps    +0.111   +0.111  -0.4ps
      mbist  typ      +1.731   +1.728  +2.9ps    +0.111   +0.111  -0.5ps
      func   fast     +2.466   +2.464  +1.7ps    +0.080   +0.085  -5.3ps
      shift  fast    +26.799  +26.797  +1.5ps    +0.080   +0.085  -5.3ps
      mbist  fast     +2.466   +2.464  +1.7ps    +0.080   +0.085  -5.3ps

and found the hand-off GDS equal to the ECO's GDS, and the LEF's size and
489 pins equal to the ECO's DEF, whose ports, pins and outline the
``[frozen]`` check found unchanged from release 1.0.

After the release run, on the same build, ``make handoff-check-fails`` and
``make grid-report-fails`` showed the read-back failing on release 1.1's
views with a pin moved, with the LEF's size changed and with a sign-off
slack moved by 50 ps, and the grid report failing on release 1.0's layout
with its south-west VDD pad cut off (``GRID FAIL on the cut-off pad, as it
must``). The fill stages (``runs/fill.rst``) were not run on this build;
their figures are of release 1.0's layout as built at commit 7fd1c18.
