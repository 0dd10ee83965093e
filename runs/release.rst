Release 1.0: whole sign-off and release run of commit 7fd1c18
============================================================

Release 1.0 comes from commit 7fd1c18, with the RTL frozen at commit 20c4786.
A clean checkout of that commit, with its build folder empty, ran ``make
signoff SIGNOFF="signoff run signoff/saluda.toml --record"``: synthesis, the
layout to GDS with the ECO stage, the hand-off views, the sign-off command on
every check and the own checks. The sign-off command's release run
(``signoff run signoff/saluda.toml --release``) then judged the same build.
``signoff/pending`` was empty. The layout ran at 8 threads. The whole ``make
signoff`` took 45 minutes, of which DRC took 29, and the release run 12.

Sign-off of ``make signoff``
----------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  bench        14 of 14 items passed, 31 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    11 of 11 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   28 of 28 items passed, 136 s
    PASS  corners      15 of 15 items passed, 143 s
    PASS  macros       15 of 15 items passed, 149 s
    PASS  slack        63 of 63 items passed, 158 s
    PASS  gatesim      20 of 20 items passed, 246 s
    PASS  clocks       24 of 24 items passed, 249 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  constrained  26 of 26 items passed, 249 s
    PASS  sdc          30 of 30 items passed, 252 s
    PASS  power        4 of 4 items passed, 294 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 347 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  routing      6 of 6 items passed, 466 s
    PASS  lvs          12 of 12 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1717 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 18 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda: 30 passed; not applicable: frozen, rebuilt, levels, record

Release run
-----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  bench        14 of 14 items passed, 34 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    11 of 11 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   28 of 28 items passed, 134 s
    PASS  corners      15 of 15 items passed, 141 s
    PASS  slack        63 of 63 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  macros       15 of 15 items passed, 152 s
    PASS  constrained  26 of 26 items passed, 279 s
    PASS  clocks       24 of 24 items passed, 281 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  sdc          30 of 30 items passed, 283 s
    PASS  gatesim      20 of 20 items passed, 284 s
    PASS  rtl          6 of 6 items passed, 289 s
    PASS  power        4 of 4 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  ir           2 of 2 items passed, 456 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  lvs          12 of 12 items passed, 652 s
    PASS  drc          3 of 3 items passed, 704 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 21 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda: 31 passed; not applicable: frozen, rebuilt, levels

At a release the extra bench with the SRAM watch does not count, so the
mutant check reads the main bench alone: 28 of 30 and 18 of 20 caught, above
the bars of 85% and 70%, with the four survivors that only the watch sees
(numbers 10, 17, 91 and 102). The release run's DRC left out the kit's extra
rules, as it does above 10,000 cells, and checked no density.

Own checks
----------

::

    SCAN PASS
    MBIST PASS
    POWER PASS
    GRID PASS
    LANES CHECK PASS
    XPROP PASS
    HANDOFF PASS
    CELLS PASS: 11 stages, every class known, report in build/layout/cell_report.rpt

Also run on this build: ``make grid-report-fails`` (the report ended
``GRID FAIL`` with the south-west VDD pad cut off: "grid: VDD tap south west
at x 113.2 um is connected to nothing") and ``make handoff-check-fails``
(``HANDOFF FAIL`` on an abstract with one pin moved and on one with its size
changed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at slow, func and mbist
     - +0.327 ns (``g_slice[3].u_slice.new_i[1]`` to ``cmp_mag[21]``)
   * - Hold, slow / typical / fast
     - +0.121 / +0.113 / +0.085 ns
   * - Removal, worst
     - +0.152 ns (``presetn`` to ``u_apb_reset.meta`` in shift at fast)
   * - Port-register skew of ``clk``, slow
     - 0.135 ns
   * - Register clock skew, slow / fast (own clock report)
     - 0.402 / 0.179 ns
   * - SRAM clock lead, slow / fast (own clock report)
     - 0.73 to 0.84 / 0.25 to 0.37 ns
   * - Power in the window, sign-off / own script (typical)
     - 112.9 / 102.3 mW; 3.52 x the nominal frame (29.05 mW)
   * - Static drop at the peak, VDD / VSS
     - 0.87% / 0.78% (limit 1.6%)
   * - Worst current density at 1.25 x peak
     - 86.8% of the allowed (Metal4 pin of ``u_hs0``, VSS)
   * - Cells
     - 42,823 after synthesis, 55,675 placed without fill, 2,007 hold cells
   * - Utilization
     - 52.1% at floorplan, 57.4% after routing
   * - DRC, LVS
     - 0 markers; LVS clean on 162,940 instances and 489 ports

Hand-off files
--------------

``make handoff`` wrote these files to ``build/handoff``; the logs beside them
are left out.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``saluda.gds``
     - 88,964,798
   * - ``saluda.lef``
     - 229,260
   * - ``saluda.v``
     - 8,509,336
   * - ``saluda_fast.lib``
     - 1,545,010
   * - ``saluda_fast.spef``
     - 111,797,559
   * - ``saluda_func.sdc``
     - 216,841
   * - ``saluda_mbist.sdc``
     - 216,841
   * - ``saluda_scan_chains.txt``
     - 563,290
   * - ``saluda_shift.sdc``
     - 217,459
   * - ``saluda_slow.lib``
     - 1,535,576
   * - ``saluda_slow.spef``
     - 111,797,546
   * - ``saluda_typ.lib``
     - 1,536,964
   * - ``saluda_typ.spef``
     - 111,797,466

Not checked
-----------

The sign-off DRC runs no density rules. The kit's density rules, run by hand
on this GDS (``run_drc.py --density_only``, 430 s), report only minimum
densities, because the block carries no fill::

    Violated rules are : {'M2Fil.h', 'TM2.c', 'M2.j', 'M4.j', 'M5.j', 'AFil.g',
                          'M3Fil.h', 'M4Fil.h', 'TM1.c', 'M1.j', 'M3.j'}
    TopMetal1  Density % = 20.19%  [Min = 25.00%,  Max = 70.00%]
    Metal5     Density % = 33.82%  [Min = 35.00%,  Max = 60.00%]

No maximum-density rule is broken. The fill is left to the chip. The SRAMs
are black boxes to DRC and LVS.
