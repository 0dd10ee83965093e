Grid closure: current density at the supply taps
================================================

The whole run of commit dcf273a passed sign-off, but the own grid report
missed the current-density limit (70% of the LEF's DCCURRENTDENSITY at 1.25
times the peak workload's power) under the south-west VDD pad. This record
covers the three layouts that closed it and the new method of the report.

Method
------

The old report read branch currents from the sign-off solver's current file.
On short Metal1 rail stretches these carried the iterative solver's residue,
up to 163% of the allowed on 22 stretches that reached no via. The report now
builds each rail's network from the routed DEF and solves it directly with a
sparse LU, with each instance's power from the sign-off IR run as its load.
Kirchhoff's law then holds to about 1e-11 of the load at every node, which the
report prints and fails on above 1e-6. The residue items are gone. Run on the
inputs of commit dcf273a, the new method confirmed the miss: TopVia1 at 116.0%
and Metal5 at 137.0% under the south-west VDD pad.

``make grid-report-fails`` cuts the south-west VDD pad off a copy of the DEF.
The report then ends::

    grid: VDD tap south west at x 533.2 um is connected to nothing
    grid: VDD Metal5: 4 items over 1.400 mA/um
    grid: VDD TopVia1: 7 items over 0.980 mA a cut
    GRID FAIL

(inputs of commit dcf273a; the release run repeats it on its own layout, see
``release.rst``).

Cause and fixes
---------------

Two causes stood behind the miss.

* A 2 um Metal5 strap takes only one row of TopVia1 cuts under a TopMetal1
  strap, because each cut needs 0.42 um of TopMetal1 around it. The via
  arrays at the crossings had 6 cuts where a 3 um strap takes 18.
* The south pads stood over the bank row on the south edge. There the pad's
  current reached the grid only through the SRAM straps at the macro pitch
  and through the banks' own Metal4 supply pins, which it overloaded.

The first layout widened every Metal5 strap (core and SRAM grids) from 2 to
3 um. TopVia1 fell from 119.9% to 61.6%, but Metal5 under the pad stayed at
100.0% and the Metal4 pin of bank ``u_cb2`` under the south-west VSS pad rose
to 105.9%. The second layout moved the south taps into the west and east
corridors (0.064 and 0.936 of the die width), over standard-cell rows and the
dense Metal5 band, keeping three north and two south taps per rail. The third
(the APB region, commit 046b140) changed the placement only.

.. list-table:: Runs (sign-off groups power, ir and slack at least)
   :header-rows: 1

   * - Run
     - Change
     - Worst density at 1.25 x peak
     - Static drop at the peak (sign-off)
   * - grid-1 (912e989 with 3 um Metal5)
     - Metal5 2 -> 3 um
     - Metal4 SRAM pin 105.9%, Metal5 100.0% (old method)
     - 0.54% VDD, 0.49% VSS
   * - grid-2 (655384d)
     - south taps into the corridors
     - Metal4 SRAM pin 88.3%, Metal5 81.0% (old method)
     - 0.83% VDD, 0.74% VSS
   * - apb-1 (046b140)
     - APB region
     - Metal4 SRAM pin 87.6%, Metal5 78.1% (new method)
     - 0.87% VDD, 0.79% VSS

Before and after
----------------

Before is the whole run of commit dcf273a, read by the old method and by the
new one. After is the layout of commit fa00f0d (the grid of 655384d with the
later clock and hold changes), sign-off groups power, ir, slack, clocks and
electrical, at 1.25 x 112.92 mW. The release run's own figures are in
``grid.rst``, which ``make signoff`` writes.

.. list-table:: Worst current density at 1.25 x peak, % of the allowed (VDD / VSS)
   :header-rows: 1

   * - Layer
     - dcf273a, old method
     - dcf273a, new method
     - fa00f0d
   * - Metal1 followpins
     - 163.0 (residue) / 70.4
     - 57.6 / 47.2
     - 65.7 / 63.4
   * - Via1 to Via3
     - not reported
     - 7.3 / 5.3
     - 8.7 / 7.6
   * - Metal4, SRAM supply pins
     - 50.8 / 80.5 (at 1.25 x 99.35 mW)
     - 66.6 / 86.1
     - 83.0 / 86.8
   * - Via4
     - not reported
     - 34.8 / 23.2
     - 19.1 / 11.8
   * - Metal5
     - 97.5 / 93.3
     - 137.0 / 84.6
     - 77.3 / 59.1
   * - TopVia1
     - 119.9 / 87.4
     - 116.0 / 85.1
     - 30.0 / 30.5
   * - TopMetal1
     - 43.7 / 32.8
     - 42.1 / 40.4
     - 39.8 / 38.3

.. list-table:: Tap currents at 1.25 x peak (mA, VDD / VSS)
   :header-rows: 1

   * - Tap
     - dcf273a (new method)
     - fa00f0d
   * - North west
     - 19.04 / 14.61
     - 25.65 / 19.20
   * - North middle
     - 21.44 / 23.71
     - 32.55 / 34.06
   * - North east
     - 10.93 / 11.23
     - 15.75 / 16.39
   * - South west
     - 35.86 / 34.57 (over the bank row)
     - 25.09 / 26.57 (west corridor)
   * - South east
     - 27.21 / 30.36 (over the bank row)
     - 18.58 / 21.40 (east corridor)

The drop at the peak rose from 0.67% to 0.87% (VDD), against 1.6%, because the
south taps now stand at the ends of the south edge. Every layer is under 90%
of the allowed. The highest item is now a header-store Metal4 pin under the
north-middle pads, 86.8% on VSS. That figure rests on the sign-off solver's
model of an SRAM, which ties each supply pin's ports together inside the
macro; with the current spread along the pins and the ports apart
(``--macro-load spread``) it falls to about 24%, and the drop rises to
18.7 mV against 24 mV at 1.25 x peak.

Not checked
-----------

The TopMetal1 straps cover 20% of the die against the layer's 25% minimum
density. The sign-off DRC runs no density rules; the kit's own density run on
the release GDS is in ``release.rst``, and the fill is left to the chip.
