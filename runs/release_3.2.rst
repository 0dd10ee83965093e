Release 3.2 sign-off
====================

Run *release-3.2a* is ``make signoff SIGNOFF_ARGS=--record`` of commit
ce19911 in a clean clone on an otherwise idle machine. Synthesis ran once,
both levels' layouts and hand-off views were built side by side, and the
sign-off command then ran for the full level and after it for the compact
one, each with its own checks beside it and after it (``Makefile``,
*Whole sign-off*). Run *release-3.2b* is the release run of each level,
``signoff run signoff/<level>.toml --release`` from the project's root on
that build with the records of commits fa8c262 and 7f4f222. The
full reports are in ``build/signoff/<level>/report.json`` of a build.

Clock network before and after
------------------------------

Release 3.1's figures are the clock report of this release
(``flow/clock_report.tcl``) run on release 3.1's final layouts (run
*release-3.1a*, commit ec83d23); release 3.2's are the same report in run
*release-3.2a*. Both read the layout tool's extraction of the final routes at
slow, with arrivals midway between early and late. Register skew by sign-off
is the sign-off command's ``clock_skew_ns``, clock power its
``clock_power_mw`` over the peak workload, and hold cells the cell report's
cells named by hold repair together with the buffers that it sized up to
delay cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 3.1
     - Compact 3.2
     - Full 3.1
     - Full 3.2
   * - Register skew, clock report (ns)
     - 0.608
     - 0.456
     - 0.664
     - 0.345
   * - Register skew, sign-off (ns)
     - 0.603
     - 0.451
     - 0.660
     - 0.338
   * - ``clk`` register levels
     - 9 to 11
     - 9 to 12
     - 8 to 11
     - 13 to 15
   * - Mean register arrival at slow (ns)
     - 2.313
     - 2.303
     - 2.081
     - 2.935
   * - Worst clock slew at any clock pin (ns)
     - 0.547 (``u_header_store.u_hs1.u_read_gate``)
     - 0.395 (``u_ca2.u_gate`` of slice 2)
     - 0.692 (``clkbuf_leaf_8__00796_``)
     - 0.276 (``clkbuf_0__00790_``)
   * - Longest routed clock net (um) and its slew (ns)
     - 2,823, 0.547
     - 3,063, 0.395
     - 2,920, 0.347
     - 1,919, 0.205
   * - Gate copies
     - none
     - 43
     - none
     - 75
   * - Hold cells, named and sized
     - 743 + 174 = 917
     - 673 + 143 = 816
     - 641 + 170 = 811
     - 648 + 256 = 904
   * - Clock power at the peak (mW)
     - 10.45
     - 12.31
     - 10.22
     - 13.84
   * - Peak power (mW)
     - 91.35
     - 92.94
     - 89.61
     - 93.29

The full outline's ten worst clock pins at slow are tree buffers' inputs
(0.204 to 0.276 ns); its worst gate pin reads 0.192 ns and its worst SRAM
clock pin 0.141 ns. The compact outline's are listed under *Open* in the
README.

Full outline, run release-3.2a
------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  placement    3 of 3 items passed, 137 s
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  grid         7 of 7 items passed, 217 s
    PASS  crossings    11 of 11 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  electrical   28 of 28 items passed, 357 s
    PASS  slack        63 of 63 items passed, 377 s
    PASS  corners      15 of 15 items passed, 388 s
    PASS  macros       15 of 15 items passed, 602 s
    PASS  rtl          6 of 6 items passed, 622 s
    PASS  gatesim      22 of 22 items passed, 624 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  clocks       24 of 24 items passed, 644 s
    PASS  constrained  26 of 26 items passed, 647 s
    PASS  sdc          30 of 30 items passed, 654 s
    PASS  power        4 of 4 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 844 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  routing      6 of 6 items passed, 1152 s
    PASS  lvs          12 of 12 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 3448 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 172 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Compact outline, run release-3.2a
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  placement    3 of 3 items passed, 149 s
    PASS  bench        15 of 15 items passed, 174 s
    PASS  antenna      1 of 1 items passed, 252 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  crossings    11 of 11 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  parasitics   3 of 3 items passed, 414 s
    PASS  electrical   28 of 28 items passed, 419 s
    PASS  macros       15 of 15 items passed, 429 s
    PASS  slack        63 of 63 items passed, 433 s
    PASS  corners      15 of 15 items passed, 434 s
    PASS  gatesim      22 of 22 items passed, 603 s
    PASS  rtl          6 of 6 items passed, 626 s
    PASS  power        4 of 4 items passed, 722 s
    PASS  exceptions   3 of 3 items passed, 818 s
    PASS  clocks       24 of 24 items passed, 818 s
    PASS  constrained  26 of 26 items passed, 820 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  sdc          30 of 30 items passed, 821 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  routing      6 of 6 items passed, 1052 s
    PASS  lvs          12 of 12 items passed, 1237 s
    PASS  drc          3 of 3 items passed, 3367 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 146 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Release runs, run release-3.2b
------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_compact: 31 passed; not applicable: frozen, rebuilt, levels

Own checks
----------

::

    full:    PINS PASS, PORT REGISTERS PASS (farthest 110.4 um), SCAN PASS, MBIST PASS (6,435 cycles)
             gate watch on the final netlist: 156 gate cells, 81 gates and 75 copies; nominal and mbist pass;
             the tied copy fails it as it must
             POWER PASS, LANES CHECK PASS, XPROP PASS, CELLS PASS, GRID PASS (VDD 11.70 mV, VSS 10.72 mV
             at 1.25 x peak), HANDOFF PASS; grid-report-fails and handoff-check-fails failed as they must
    compact: PINS PASS, PORT REGISTERS PASS (farthest 118.7 um), SCAN PASS, MBIST PASS (6,435 cycles)
             gate watch on the final netlist: 124 gate cells, 81 gates and 43 copies; nominal and mbist pass;
             the tied copy fails it as it must
             POWER PASS, CELLS PASS, GRID PASS (VDD 11.21 mV, VSS 10.94 mV), HANDOFF PASS; grid-report-fails and handoff-check-fails failed as they must

The make ran for 3 hours 12 minutes and ended without an error. The full level's release run ran beside the compact level's sign-off
in the make, and it read the pending list before the full outline's hold
cell row was added to it; that row names no check.
