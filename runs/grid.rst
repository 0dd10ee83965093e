Power grid: per-tap currents, current density and IR drop
=========================================================

``power/grid_report.py`` read the static solution of the whole sign-off run
of commit dcf273a (``build/signoff/saluda/ir``) and scaled it to 1.25 times
the peak workload's power. The peak is the sign-off power check's figure for
the pursuit window of ``+test=peak``, 109.81 mW, which is higher than the own
power script's 99.35 mW for the same window, so the sizing load is
137.3 mW, 114.4 mA a rail. The sign-off ``ir`` check itself read 0.67% on VDD
and 0.59% on VSS at the peak, against 1.6%.

.. list-table:: Tap currents at 1.25 x 109.81 mW (mA)
   :header-rows: 1

   * - Tap (x in um)
     - VDD
     - VSS
   * - North, west (353 / 443)
     - 20.20
     - 14.39
   * - North, middle (1,133 / 1,043)
     - 23.69
     - 23.54
   * - North, east (1,853 / 1,763)
     - 12.49
     - 11.36
   * - South, west (533 / 623)
     - 32.39
     - 34.59
   * - South, east (1,673 / 1,583)
     - 25.61
     - 30.51

.. list-table:: Worst density at 1.25 x peak, as a share of 70% of the LEF limit
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 (followpins)
     - 163.0%, 22 over, none of them reaching a via; 72.4% for the rest
     - 70.4%, 0 over
   * - Metal4 (SRAM supply pins)
     - 50.8% at the own peak
     - 80.5% at the own peak
   * - Metal5
     - 97.5%
     - 93.3%
   * - TopVia1
     - 119.9%, 1 cut over, under the south-west pad
     - 87.4%
   * - TopMetal1
     - 43.7%
     - 32.8%

The worst static drop at the sizing load is 10.79 mV on VDD and 8.83 mV on
VSS, against 24 mV. The maps are ``grid/ir_VDD.png``, ``grid/ir_VSS.png``,
``grid/em_VDD.png`` and ``grid/em_VSS.png``.

The report ends ``GRID FAIL``, and the miss stands in ``signoff/pending``:

* One TopVia1 cut under the south-west VDD pad carries 1.18 mA against the
  0.98 mA allowed. The south pads carry 58 to 65 mA of each rail's 114 mA,
  and the via array that joins a pad to its 6 um TopMetal1 strap is too
  small for that. More cuts under each pad (a wider strap where it meets
  the pad, or a second strap into each south pad) are the fix, and they need
  a layout run and a whole sign-off, which did not fit in this run.
* The Metal1 items over the limit are short rail stretches that carry 100 to
  140 uA while their neighbours carry about 1 uA, with no via in reach: the
  solver leaves its residue on short, low-resistance segments. They are
  counted and kept in the failure, not waived; the worst Metal1 item that
  does reach a via is at 72.4%.
* Metal5 is at 97.5%, within the limit but with no margin, at the strap
  beside the same south-west pad.
