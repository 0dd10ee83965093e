First whole sign-off
====================

The first pass of the flow to GDS (synthesis, floorplan, scan, placement,
clock tree, repair at slow and fast, global and detailed routing, the scripted
ECO, fill and the GDS merge) ran on the design of commit 6d8a709 and took a
few minutes on 8 threads. The whole sign-off then ran on that layout in a
separate checkout at commit cc49e6b. The placed checkpoint of that pass had
been made from a 32-lane netlist, synthesized before the lane count changed
to 24, while the RTL of the checkout has 24 lanes. The failures of ``equiv``
and ``rtl`` below come from that mismatch (the final netlist holds lane
groups 6 and 7, which the RTL no longer has), and say nothing about the
flow. The ``lock`` check could not compare, since that checkout had no copy
of the locked folder.

Verdicts
--------

::

    PASS  design, size, bench, placement, structure, grid, antenna, coverage,
          macros, parasitics, corners, gatesim, constrained, exceptions,
          power, sdc, ir, routing, lvs, drc, goals, faults
    FAIL  crossings    85 crossings with no [[crossing]] entry
    FAIL  electrical   113 ports meet logic with no buffer or pad between
    FAIL  slack        recovery/shift/slow_1p08V_125C: -2.2895 ns,
                       rst_n to u_tap_link.tap_data[20]/RESET_B;
                       303 of 959 endpoints miss, by 296.3 ns in all
    FAIL  clocks       slew/func/typ_1p20V_25C: 299.49 ps (at most 150),
                       u_tracking.frm_sl_shift[2]/CLK; 14 of 8818 pins over
    FAIL  mutants      25 of 30 caught (at least 26 needed)
    FAIL  equiv, rtl   netlist of 32 lanes against RTL of 24 (see above)
    FAIL  record       no runs/signoff.csv yet
    SIGNOFF FAIL

DRC took 1,902 s of the run and found nothing; LVS passed on every pin. The
static drop at the peak workload was 0.32% on VDD and 0.27% on VSS, against
the 1.6% limit, with the five pads of each rail as the sources. The peak
workload's power over the whole bench run was 32.1 mW at the typical corner.

Setup and hold were met in func and mbist at slow, typical and fast (func
slow setup +0.087 ns, fast hold +0.061 ns).

Causes and fixes
----------------

* **crossings.** The configuration listed no crossing. The handshake
  toggles, the interrupt, both reset synchronizers, the reset indications
  between domains and the held payloads are now listed (commit 895ddd8), and
  the crossing check passes on the same layout.
* **slack in shift.** ``rst_n`` was bound by the 7.348 ns crossing limit in
  every mode, and placement had built its fan-out as chains of 30 or more
  repair buffers in series. In shift mode the tester drives ``rst_n`` on the
  40 ns clock, so it is constrained there as an ordinary input, the reset is
  given a buffer tree at placement and every mode is repaired.
* **electrical.** Ports fed logic directly. Placement now buffers every port,
  including the inputs held by case analysis.
* **clocks.** Fourteen clock pins behind gated branches had a slew of 300 ps
  at typical. The gated clock nets are buffered by the tree builder.
* **mutants.** Two new cases (``floor`` and ``gain``) caught the three
  survivors that a port can show: 28 of 30 and 18 of 20 (commit cf9d4ba).
