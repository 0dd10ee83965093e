Release 3.1 sign-off
====================

Excerpts of the sign-off command's output for run *release-3.1a* (``make
signoff SIGNOFF_ARGS=--record`` of commit ec83d23; the compact level's run
again alone on the same build) and the release runs of run *release-3.1b*.
The full reports are in ``build/signoff/<level>/report.json`` of a build.
The plain runs' lock check, which had no lock to compare, is left out; the
release runs compared it.

Full outline, run release-3.1a
------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 10 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  bench        15 of 15 items passed, 183 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  antenna      1 of 1 items passed, 287 s
    PASS  crossings    11 of 11 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  macros       15 of 15 items passed, 585 s
    PASS  gatesim      22 of 22 items passed, 900 s
    PASS  rtl          6 of 6 items passed, 906 s
    PASS  parasitics   3 of 3 items passed, 909 s
    PASS  electrical   28 of 28 items passed, 910 s
    PASS  slack        63 of 63 items passed, 918 s
    PASS  corners      15 of 15 items passed, 941 s
    PASS  power        4 of 4 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  exceptions   3 of 3 items passed, 1322 s
    PASS  clocks       24 of 24 items passed, 1323 s
    PASS  constrained  26 of 26 items passed, 1324 s
    PASS  sdc          30 of 30 items passed, 1325 s
    PASS  ir           2 of 2 items passed, 1823 s
    PASS  routing      6 of 6 items passed, 2360 s
    PASS  lvs          12 of 12 items passed, 2719 s
    PASS  drc          3 of 3 items passed, 5822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 205 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Compact outline, run release-3.1a (the run again alone)
-------------------------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  bench        15 of 15 items passed, 135 s
    PASS  placement    3 of 3 items passed, 188 s
    PASS  crossings    11 of 11 items passed, 310 s
    PASS  grid         7 of 7 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  antenna      1 of 1 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  macros       15 of 15 items passed, 583 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  electrical   28 of 28 items passed, 612 s
    PASS  corners      15 of 15 items passed, 619 s
    PASS  slack        63 of 63 items passed, 620 s
    PASS  gatesim      22 of 22 items passed, 876 s
    PASS  rtl          6 of 6 items passed, 956 s
    PASS  exceptions   3 of 3 items passed, 1064 s
    PASS  clocks       24 of 24 items passed, 1075 s
    PASS  constrained  26 of 26 items passed, 1080 s
    PASS  sdc          30 of 30 items passed, 1122 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  routing      6 of 6 items passed, 1566 s
    PASS  lvs          12 of 12 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 3799 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 280 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Release runs, run release-3.1b
------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_compact: 31 passed; not applicable: frozen, rebuilt, levels

Release run with the skew row, run release-3.1c
-----------------------------------------------

Once the compact outline's missed skew target stood in ``signoff/pending`` as
a row of the project's own (commit 3d526bc), the compact level's release run
was repeated on the same build, with its own output folder, to show that the
row leaves the release bars as they were:

::

    signoff run signoff/saluda_compact.toml --release --out build/signoff/release_saluda_compact_c
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1393 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_compact: 31 passed; not applicable: frozen, rebuilt, levels
