Whole sign-off
==============

``make signoff`` ran from a clean checkout of commit dcf273a, with the RTL
frozen at 20c4786. It rebuilt synthesis, the floorplan, scan, placement, the
clock tree, routing, the ECO stage, fill, the GDS and the hand-off views, and
then ran the sign-off command on every check with ``--record``, which wrote
``runs/signoff.csv``. The sign-off command gave SIGNOFF PASS. The own checks
that followed passed but for the grid report (``runs/grid.rst``).

The run before it, from commit 449d792, stopped at the netlist: the reset
trees' inverter had the same name as its output net, which the netlist
reader refused, so gatesim, power, ir, equiv, rtl, structure and crossings
could not run. Commit dcf273a renamed the two objects and nothing else.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  bench        14 of 14 items passed, 27 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    11 of 11 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   28 of 28 items passed, 122 s
    PASS  corners      15 of 15 items passed, 127 s
    PASS  slack        63 of 63 items passed, 128 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  clocks       24 of 24 items passed, 230 s
    PASS  constrained  26 of 26 items passed, 230 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  sdc          30 of 30 items passed, 232 s
    PASS  gatesim      20 of 20 items passed, 240 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  ir           2 of 2 items passed, 384 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  lvs          12 of 12 items passed, 550 s
    PASS  drc          3 of 3 items passed, 1740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saluda: 30 passed; not applicable: frozen, rebuilt, levels, record

Main figures
------------

::

    setup_slack_ns=0.31485 hold_slack_ns=0.065737 power_mw=109.9
    die_area_um2=3.2934e+06 core_area_um2=3.2355e+06 cell_area_um2=1.0959e+06
    wire_length_um=4.9659e+06 synth_cells=42823 bench_estimate_latency_cycles=5464
    ir: VDD 0.67%, VSS 0.59% at the peak workload's pursuit window
    drc: 0 markers (1,740 s); lvs: 12 of 12 items

Own checks
----------

Every own check ran in this run after the sign-off command. The make
target's grid report sized the grid at 1.25 times the own power script's
peak (99.35 mW) and read TopVia1 at 108.5%; ``runs/grid.rst`` repeats it at
1.25 times the sign-off power check's 109.81 mW, which gives 119.9%.

::

    SCAN PASS        16 chains, 593 to 596 flops on clk, 89 on pclk
    MBIST PASS       BIST done after 6,435 cycles on the final netlist, mbist_fail 0
    LANES CHECK PASS short and fullscale at 24 and 40 lanes
    XPROP PASS       no control output unknown 200 cycles after reset
    POWER            peak pursuit 99.35 mW, nominal frame 27.40 mW, ratio 3.63
    GRID FAIL        TopVia1 at 108.5% of the allowed under the south-west VDD pad
                     (119.9% at the sign-off power)
