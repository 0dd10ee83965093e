Release 3.3 sign-off
====================

Release 3.3 mends three faults at the block's ports, found against the
interface specification, and lays both outlines out again with release 3.2's
flow, constraints, pins, grid and limits. Run *release-3.3a* is
``make signoff SIGNOFF_ARGS=--record`` of commit a8fc045 in a clone whose
build started empty. Synthesis ran at commit 348c738 and both layouts were
built side by side at commit 6551bbe, and the later commits change only the
testbench, documents
and the sign-off configuration's bench lists, so the make found every stage
up to date by its input hashes and went on to the sign-off command and the
own checks of each level, one level after the other. Run *release-3.3b* is
the release run of each level, ``signoff run signoff/<level>.toml
--release`` from the project's root on that build with the records of
run *release-3.3a*.

The faults
----------

**Tap link cleared between clock edges.** The tap link's output registers
were cleared asynchronously by the core reset, which the reset synchronizer
asserts as soon as ``rst_n`` falls. ``tap_valid``, ``tap_last`` and
``tap_data`` therefore changed between rising edges of ``clk``, and in
silicon the 66 registers would clear over the spread of the reset tree,
where an equalizer running on its own reset can take a torn word. The same
held for ``mbist_done`` and ``mbist_fail``. ``reset_sync`` now also samples
the reset port as data through two registers (``edge_meta``, ``edge_held``),
and the tap link's and BIST status's output registers take that copy as a
synchronous clear. They are low from the third rising edge of ``clk`` at
which ``rst_n`` is low. ``apb_ready``, ``apb_slverr``, ``apb_rdata`` and
``irq`` still clear as ``presetn`` asserts, and the integration notes now
require the APB master and the interrupt's receiver to share ``presetn``.

**A held table access outlived an APB reset.** The synchronized APB reset
cleared only the answer path of the handshake's core half. A sidelobe-table
write held for the running pursuit kept its request and the core half
stayed busy, so the write landed at the pursuit's end and the first access
after the reset waited for it. The core half now frees itself while the
synchronized APB reset is low, and the registers withdraw a table request
that the table has not granted.

**The header's Track bit.** The header word took the mode copied at the start
of processing, while the tracking update used the current mode, which a rise
of ``CTRL.ENABLE`` clears in between. The header now takes the mode at the
update, and the copy is gone.

The testbench runs
------------------

Each run fails on commit 323bc29 (release 3.2's RTL) and passes on commit
348c738 and later. The first failing lines on 323bc29:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - First failing line on commit 323bc29
   * - ``reset_core_edge``
     - ``ERROR [   156989.4 ns] core outputs changed 3.013 ns after a rising
       edge of clk: tap_valid 0, tap_last 0, tap_data 0000000000000000,
       mbist_done 0, mbist_fail 0``
   * - ``apb_reset_table``
     - ``ERROR [   214281.4 ns] FRAME_COUNT read after presetn: no apb_ready
       9 pclk cycles after its setup``
   * - ``track_enable``
     - ``ERROR [   144175.1 ns] frame 1 header 0000031000000001: Track bit
       set, but CTRL.ENABLE rose before its tracking update``

``reset_core_edge`` drops ``rst_n`` at six points between 0.07 and 0.94 of
the ``clk`` period after a rising edge, with a list word held or taken, and
once with the BIST finished. It was also run at 24, 32 and 40 lanes on
builds of the RTL with those lane counts, and passed at each, every clear at
the third edge. ``apb_reset_table`` holds a write in the pursuits of frames
1, 2 and 3 and asserts ``presetn`` 40, 90 and 140 ``pclk`` cycles after its
setup. The first read after the reset took 8 or 9 ``pclk`` cycles on the
mended RTL, against a bound of 9 (a register access of at most 7 and the
synchronizer's 2), so the bound has no spare cycle. On commit 323bc29 the
reads took 333, 283 and 234 cycles and each word read back the dropped data.

The core-reset checks of the tap link and of the BIST status follow the
specification's edge: the outputs hold as in normal operation up to it
(a stalled word must hold, ``tap_valid`` must not rise) and must be low from
it, ``tap_data`` included. On commit 323bc29 the ``mbist`` run fails under
them, and ``reset_core`` and ``reset_both`` still pass, because their cuts
fall with ``tap_ready`` high, where the specification allows gaps between
list words.

The main bench of sign-off holds at most twelve runs. ``reset_core_edge``
is the twelfth. ``apb_reset_table`` and ``track_enable`` run in a bench of
their own in the sign-off configuration, which the coverage and mutant
checks run (every run must pass with no mutant on), but the bench check and
the gate-level runs do not, and nor does the release run's mutant draw.
CI runs the bench, coverage and mutant checks, which between them run all
fourteen, and so does the bench command (``tb/run.sh``).

The simulator drops the design's edge on ``rst_n`` when a wait on ``rst_n``
starts in the same time step as its fall, so the bench's task that drops
``rst_n`` between edges returns at the next rising edge of ``clk``.

Figures before and after
------------------------

Release 3.2's figures are those of run *release-3.2a* (commit ce19911), and
release 3.3's those of run *release-3.3a*. Register skew by sign-off is the
sign-off command's ``clock_skew_ns``; the rest of the clock rows come from
the clock report (``flow/clock_report.tcl``) on the extracted final layout at
slow, and the hold cells from the cell report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 3.2
     - Compact 3.3
     - Full 3.2
     - Full 3.3
   * - Setup at slow, ``func`` and ``mbist`` (ns)
     - +0.309
     - +0.315
     - +0.321
     - +0.338
   * - Hold at fast (ns)
     - +0.060
     - +0.058
     - +0.061
     - +0.060
   * - Register skew, sign-off / clock report (ns)
     - 0.451 / 0.456
     - 0.487 / 0.496
     - 0.338 / 0.345
     - 0.550 / 0.550
   * - ``clk`` register levels, mean arrival at slow (ns)
     - 9 to 12, 2.303
     - 10 to 13, 2.659
     - 13 to 15, 2.935
     - 11 to 13, 2.623
   * - Worst clock slew at any clock pin (ns)
     - 0.395
     - 0.543 (``clkbuf_leaf_33_clk/A``)
     - 0.276
     - 0.527 (``clkbuf_leaf_0__00799__clone1/A``)
   * - Longest routed clock net (um)
     - 3,063
     - 2,985 (``clknet_4_1_0_clk``)
     - 1,919
     - 2,857 (``clknet_0__00799__clone1``)
   * - Gate copies
     - 43
     - 69
     - 75
     - 68
   * - Hold cells, named and sized
     - 673 + 143 = 816
     - 723 + 59 = 782
     - 648 + 256 = 904
     - 526 + 165 = 691
   * - Peak power and its clock network (mW)
     - 92.94, 12.31
     - 90.78, 10.66
     - 93.29, 13.84
     - 93.98, 13.38
   * - Cells without fill
     - 53,883
     - 53,734
     - 53,896
     - 53,254

The flow and its settings are release 3.2's, so the clock figures moved with
the placement alone. Their worst nets share one cause. On the full outline
the trunk of ``u_tracking.u_gate_frame.u_cell_clone1``, a copy with 28
registers in a box from (564, 370) to (1,000, 907) um, drives six leaf
buffers on both sides of the slice 0 bank row (y = 538.8 to 797.6 um across
x = 276.9 to 1,061.4 um). The copy stands at the middle of its registers,
between the two banks, and the router takes the trunk west round the row's
end: its wire reaches x = 18.6 um and is 2,857 um long, 1,829 um of it on
Metal3, for leaves 800 um apart by their box. On the compact outline a leaf
net with the slice 2 read gates and a leaf buffer across the bank row routes
2,231 um, and the trunk net that carries the SRAM gates of slices 1 and 3
routes 2,985 um. The gate split and the tree builder measure distance
straight across the SRAMs. Release 3.2's layouts happened to have fewer such
nets. No change of the clock-tree stage was made for this release.

Full outline, run release-3.3a
------------------------------

The lock check is not applicable in the clone, which holds no locked limits
beside it; its line is left out of the excerpts below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    12 of 12 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   28 of 28 items passed, 170 s
    PASS  corners      15 of 15 items passed, 179 s
    PASS  slack        63 of 63 items passed, 181 s
    PASS  macros       15 of 15 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  clocks       24 of 24 items passed, 293 s
    PASS  exceptions   3 of 3 items passed, 293 s
    PASS  constrained  26 of 26 items passed, 294 s
    PASS  sdc          30 of 30 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 301 s
    PASS  rtl          6 of 6 items passed, 395 s
    PASS  power        4 of 4 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 409 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  routing      6 of 6 items passed, 531 s
    PASS  lvs          12 of 12 items passed, 660 s
    PASS  drc          3 of 3 items passed, 1946 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 87 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Compact outline, run release-3.3a
---------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  placement    3 of 3 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  crossings    12 of 12 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   28 of 28 items passed, 227 s
    PASS  corners      15 of 15 items passed, 233 s
    PASS  slack        63 of 63 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  macros       15 of 15 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  clocks       24 of 24 items passed, 411 s
    PASS  constrained  26 of 26 items passed, 414 s
    PASS  sdc          30 of 30 items passed, 427 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 519 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  lvs          12 of 12 items passed, 858 s
    PASS  drc          3 of 3 items passed, 2147 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 92 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Release runs, run release-3.3b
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

The mutant draw of each release run, by the main bench alone, caught 27 of 30
(90%) and 17 of 20 control mutants (85%) on the full outline, and the same on the compact one.
Both release runs read ``signoff/pending`` as it stood before its rows were
brought to this release's figures (the full outline's hold-cell row, now
met, was still in it); the rows name no check.

Own checks
----------

::

    full:    PINS PASS, PORT REGISTERS PASS (farthest 114.6 um), SCAN PASS, MBIST PASS (6,435 cycles)
             gate watch on the final netlist: 149 gate cells, 81 gates and 68 copies; nominal and mbist pass;
             the tied copy fails it as it must
             POWER PASS, LANES CHECK PASS, XPROP PASS, CELLS PASS, GRID PASS (VDD 11.67 mV, VSS 10.68 mV
             at 1.25 x peak), HANDOFF PASS; grid-report-fails and handoff-check-fails failed as they must
    compact: PINS PASS, PORT REGISTERS PASS (farthest 113.4 um), SCAN PASS, MBIST PASS (6,435 cycles)
             gate watch on the final netlist: 150 gate cells, 81 gates and 69 copies; nominal and mbist pass;
             the tied copy fails it as it must
             POWER PASS, CELLS PASS, GRID PASS (VDD 10.69 mV, VSS 10.57 mV at 1.25 x peak), HANDOFF FAIL;
             grid-report-fails and handoff-check-fails failed as they must

The compact level's hand-off read-back failed on ``shift`` setup alone::

    FAIL timing: setup of shift at slow reads +23.4356 ns with the views and +23.4024 ns at sign-off, +33.2 ps apart (limit 20 ps)
    FAIL timing: setup of shift at typ reads +26.0023 ns with the views and +25.9762 ns at sign-off, +26.1 ps apart (limit 20 ps)
    FAIL timing: setup of shift at fast reads +27.3932 ns with the views and +27.3719 ns at sign-off, +21.3 ps apart (limit 20 ps)

``func`` and ``mbist`` read within 2.8 ps of sign-off's setup and hold, and
the full level's read-back within 15 ps (``shift``) and 3 ps (the others).
The views' SDC counts the port budgets from one register chosen with all
three corners loaded, and sign-off from the register nearest the mean at each
corner. The make ended with an error (exit 2 after 95 minutes) because of
this failure and the floorplan picture below.

The full level's floorplan picture stopped in the make with
``ModuleNotFoundError: No module named 'scipy'``, which the machine lacked,
so the make ended with an error. SciPy was installed with
``python3 -m pip install scipy`` during the full level's sign-off, and
``make floorplan-picture LEVEL=saluda`` then drew the picture on the same
build. The compact level's picture and both grid reports ran after the
install.

What went unchecked
-------------------

* ``apb_reset_table`` and ``track_enable`` are not in sign-off's main bench
  (at most twelve runs), so neither runs on the synthesized or final
  netlist, and the release runs' mutant draw does not use them.
* The clock misses above were found, not mended; neither a split at bank
  rows nor another SRAM gate hang was tried.
