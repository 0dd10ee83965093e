Saluda-SCE power grid
=====================

The block's supply grid is fed from ten TopMetal1 landing pads, five for
each rail, and ends on the Metal1 followpins of every row and on the Metal4
supply pins of the 14 SRAMs. TopMetal1 straps carry the current north and
south from the pads, Metal5 straps spread it east and west, and via stacks
take it down to the rails. You connect the chip's TopMetal2 to the pads and
to nothing else inside the outline. The grid is sized for 1.25 times the
power of the peak workload (*Saluda-SCE peak workload*).

Every figure below names its run. The grid has been unchanged since commit
655384d. Its present figures come from run *release-3.3a*, ``make signoff``
of commit a8fc045 in a clean clone, which builds both outlines and runs the
whole sign-off and the grid report (``power/grid_report.py``, with the
default macro model ``terminal``) on each level's final DEF and sign-off
``ir`` folder. The grid's design and closure on earlier layouts are recorded
in ``runs/grid_closure.rst``.

Grid structure
--------------

.. list-table:: Grid layers, as built since commit 655384d
   :header-rows: 1
   :widths: 20 12 10 18 40

   * - Layer
     - Direction
     - Width
     - Pitch of each rail
     - Placement
   * - Metal1
     - east-west
     - 0.44 um
     - 7.56 um (every other row edge)
     - Followpins on every row
   * - Metal5, north and south tiers
     - east-west
     - 3 um
     - 22.68 um
     - Centred on a Metal1 rail of its own net, VDD and VSS 11.34 um apart
   * - Metal5, lane band
     - east-west
     - 3 um
     - 90.72 um
     - As in the tiers
   * - Metal5, over each SRAM
     - east-west
     - 3 um
     - 12 um
     - VDD and VSS 6 um apart, across all Metal4 supply pins of the SRAM
   * - TopMetal1
     - north-south
     - 6 um
     - 60 um
     - 37 straps a rail from die edge to die edge, VSS at x = 23.16 um +
       60 um n and VDD at x = 53.16 um + 60 um n
   * - TopMetal1 pads
     -
     - 30 x 30 um
     -
     - Three on the north edge and two on the south edge for each rail, each
       centred on a strap of its rail

Each Metal5 strap lies centred on a Metal1 rail of its own net, because the
via stacks from the rails to TopMetal1 of the other net would short to it
anywhere else. The Metal5 pitches are therefore whole row pairs (7.56 um),
three pairs in the tiers and twelve over the lane band, where the Metal5
tracks carry the soft-decision bus and the lane broadcast. Each SRAM has a
grid of its own. Its pitch puts a strap of each rail over the ``VDDARRAY!``
pins, which cover only the upper 19 um of a bank. ``VDD!`` and ``VDDARRAY!``
are joined to VDD and ``VSS!`` to VSS.

.. list-table:: Via arrays
   :header-rows: 1
   :widths: 40 26 12 22

   * - Joint
     - Array
     - Cuts
     - Allowed current (70% of the LEF)
   * - Metal5 strap to TopMetal1 strap, a 3 x 6 um crossing
     - TopVia1, 3 rows of 6
     - 18
     - 17.6 mA
   * - Metal1 rail to TopMetal1, a stack at each crossing of a rail with a
       strap of its net
     - Via1 to Via4, 1 row of 14, and TopVia1, 1 row of 6
     - 14 and 6
     - 3.9 and 5.9 mA
   * - SRAM Metal5 strap to a Metal4 supply pin, 3 x 2.81 um
     - Via4, 6 rows of 6
     - 36
     - 10.1 mA

Where a pin ends under a strap, the Via4 array is shorter (2 or 5 rows).
Where a VSS strap of TopMetal1 crosses the end of an SRAM strap at the edge
of the macro, the TopVia1 array is narrower (1 to 5 columns).

TopMetal1 covers 20% of the die (12 um in every 60 um), which is under the
layer's 25% minimum density. Metal5 covers 26% of the tiers outside the
SRAMs and 50% over them before signal wires, against its 35% minimum and 60%
maximum. The sign-off DRC does not check density. The kit's density rules,
run by hand on the GDS of run 7fd1c18, read TopMetal1 at 20.2% and Metal5 at
33.8% over the whole die, with only minima missed, so the chip's fill must
cover the block.

Sizing
------

The current limits are 70% of ``DCCURRENTDENSITY`` in the technology LEF,
where the kit's and the layout platform's LEF give the same values.

.. list-table:: Current limits
   :header-rows: 1

   * - Layer
     - LEF limit
     - Allowed (70%)
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um

Sizing load
~~~~~~~~~~~

The grid is sized for 141.15 mW, 1.25 times release 1.0's peak of
112.92 mW by the sign-off power check (run 7fd1c18), which is 117.6 mA a
rail at 1.2 V. The peak is the higher of two figures for the pursuit of
``+test=peak``, the phase of highest sustained power, at the typical corner
(1.2 V, 25 C): the sign-off power check over the power window of the
sign-off configuration, and ``power/run_power.sh`` over the pursuit of
frame 2. The grid report checks each level at 1.25 times its own peak and
scales the instance powers of the sign-off run by one factor to that total,
so the spread of power over the die is the sign-off workload's.

.. list-table:: Peak and sizing load, run release-3.3a
   :header-rows: 1

   * - Level
     - Sign-off power
     - Own power
     - Sizing load (1.25 x peak)
     - A rail at 1.2 V
   * - ``saluda``
     - 93.98 mW
     - 86.54 mW
     - 117.47 mW
     - 97.89 mA
   * - ``saluda_compact``
     - 90.78 mW
     - 83.34 mW
     - 113.48 mW
     - 94.57 mA

The grid's 141.15 mW is 1.50 times the full outline's peak and
1.55 times the compact outline's.

Pads and straps
~~~~~~~~~~~~~~~

* **Pads.** Five pads share a rail's 117.6 mA, 23.5 mA each on average. The
  share follows where the load lies, so each pad and the grid under it are
  sized for 40 mA, 1.7 times the mean. In run release-3.3a the most heavily
  loaded pad carries 29.21 mA (VSS, north middle, compact outline; 26.47 mA on the full outline) at 1.25 times its level's peak.
* **TopMetal1.** A pad sits on one strap at the die edge, so its whole
  current leaves on that 6 um strap towards the core. The strap carries
  6 x 10.5 = 63 mA, and 40 mA puts it at 6.7 mA/um, 63% of the allowed.
* **TopVia1.** TopVia1 cuts are 0.42 um at a 0.84 um pitch and need 0.42 um
  of TopMetal1 around them inside the crossing. A crossing of a 6 um
  TopMetal1 strap and a 3 um Metal5 strap therefore takes
  (6 - 0.84 + 0.42) / 0.84 = 6.6, so 6 columns, and
  (3 - 0.84 + 0.42) / 0.84 = 3.1, so 3 rows, 18 cuts that carry 17.6 mA. A
  2 um strap takes only one row (6 cuts, 5.9 mA). Three crossings carry a
  whole 40 mA pad, and along the strap below a pad a crossing of its rail
  follows every 22.68 um in the tiers and every 12 um over an SRAM.
* **Metal5.** A 3 um strap carries 4.2 mA. At most half of a pad's 40 mA
  turns each way, and 20 mA needs 20 / 1.4 = 14.3 um of Metal5 of the rail,
  five straps. Every pad reaches that many within about 120 um of its edge.
  The corner pads in the north and the VSS corridor pads in the south meet
  five dense straps of their rail within 117 um, the VDD corridor pads four,
  and the north-middle pads, which stand over the header store, meet ten
  SRAM straps within its 118.78 um. The measured pad currents (below) stay
  far under the 40 mA, so four straps carry them.
* **Via4.** A 64x64 bank drew 4.5 mA at release 1.0's sizing load (run
  7fd1c18) and has 276 Via4 arrays on VDD, so Via4 is far from its limit.
* **Followpins.** A 0.44 um rail carries 0.31 mA. It meets a via stack of
  its rail every 60 um, so it carries the current of at most 30 um of row
  on either side of a stack.

Supply pads
-----------

Every pad is 30 x 30 um on TopMetal1 at the die edge, from its centre x
minus 15 um to plus 15 um. On the full outline the north pads span
y = 1,451.76 to 1,481.76 um and the south pads y = 0 to 30 um. The north pads
stand at about ``W/6``, ``W/2`` and ``5W/6`` and the south pads in the west
and east corridors, at about 0.064 ``W`` and 0.936 ``W`` (``W`` =
2,222.64 um), each on the strap of its rail nearest the site. A VSS pad that
would come within 10 um of a VDD pad moves on to the next VSS strap, so the
pads of the two rails stand 90 um apart (60 um between their edges). The
south-east pads lie above the row of south signal pins (Metal2, x = 1,986.24
to 2,173.44 um). The compact outline's pads follow the same rules on its own
width (integration notes, *Compact outline*).

.. list-table:: Supply pads of the full outline and their currents (mA), run release-3.3a
   :header-rows: 1

   * - Pad
     - VDD centre x (um)
     - VDD at the peak
     - VDD at 1.25 x peak
     - VSS centre x (um)
     - VSS at the peak
     - VSS at 1.25 x peak
   * - North, west
     - 353.16
     - 16.87
     - 21.09
     - 443.16
     - 12.63
     - 15.79
   * - North, middle
     - 1,133.16
     - 20.56
     - 25.70
     - 1,043.16
     - 21.17
     - 26.47
   * - North, east
     - 1,853.16
     - 10.97
     - 13.71
     - 1,763.16
     - 11.27
     - 14.08
   * - South, west
     - 113.16
     - 17.06
     - 21.33
     - 203.16
     - 18.40
     - 23.00
   * - South, east
     - 2,093.16
     - 12.85
     - 16.06
     - 2,003.16
     - 14.84
     - 18.55
   * - All five
     -
     - 78.31
     - 97.89
     -
     - 78.31
     - 97.89

.. list-table:: Supply pads of the compact outline and their currents (mA), run release-3.3a
   :header-rows: 1

   * - Pad
     - VDD centre x (um)
     - VDD at the peak
     - VDD at 1.25 x peak
     - VSS centre x (um)
     - VSS at the peak
     - VSS at 1.25 x peak
   * - North, west
     - 233.16
     - 17.08
     - 21.35
     - 323.16
     - 13.84
     - 17.30
   * - North, middle
     - 1,013.16
     - 19.94
     - 24.93
     - 923.16
     - 23.37
     - 29.21
   * - North, east
     - 1,733.16
     - 10.64
     - 13.30
     - 1,643.16
     - 11.96
     - 14.96
   * - South, west
     - 113.16
     - 16.14
     - 20.17
     - 23.16
     - 14.23
     - 17.78
   * - South, east
     - 1,853.16
     - 11.86
     - 14.82
     - 1,943.16
     - 12.25
     - 15.32
   * - All five
     -
     - 75.65
     - 94.57
     -
     - 75.65
     - 94.57

The spread model, run only on the layout of commit 046b140, shifted the
currents between pads by up to 6.2 mA against the terminal model on the same
layout (``runs/grid_closure.rst``).

Landing TopMetal2
~~~~~~~~~~~~~~~~~

Land a TopVia2 array on each pad from a TopMetal2 strap of its rail. TopVia2
cuts are 0.9 um at a 1.96 um pitch with 0.5 um of enclosure, so a pad takes
15 x 15 cuts. Use the whole array. Each cut allows 7 mA at 70% of the LEF
limit, so six cuts would carry a pad's 40 mA, but each cut is 2.2 ohms. The
full array is 9.8 milliohms, 0.39 mV at 40 mA. The TopMetal2 that feeds a pad
needs at least 3.6 um of width for 40 mA at 11.2 mA/um, more where a strap
feeds several pads.

The pads of both rails share the same 30 um band along each edge, so a
TopMetal2 strap that runs along the edge can reach the pads of one rail
only. Bring each rail to its pads from beyond the edge, or from straps over
the block that end on the pads. The block has no other supply connection,
and its abstract obstructs Metal1 to TopMetal1 over the whole outline.

Static IR drop
--------------

Static drops add up from the chip's bumps to the block's cells. The block's
share is its own limit, 24 mV (2% of 1.2 V) on each rail at 1.25 times its
peak power, from its pads to any cell, which is 19.2 mV (1.6%) at the peak.
The sign-off ``ir`` check holds the block to 1.6% at the peak, and the grid
report to 24 mV at the sizing load. The drop from your bumps to the block's
pads comes on top and must fit in what remains of your supply budget after
those 24 mV. Budget it with the pad currents at 1.25 x peak above, and
budget the whole 24 mV rather than the drop measured below, because the
measured drop changes with the layout.

.. list-table:: Worst static drop, run release-3.3a
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Level and method
     - Load
     - VDD
     - VSS
     - Limit
   * - ``saluda``, sign-off ``ir`` check
     - peak, 93.98 mW
     - 8.70 mV (0.72%)
     - 8.16 mV (0.68%)
     - 19.2 mV
   * - ``saluda``, grid report
     - 1.25 x peak, 117.47 mW
     - 11.67 mV (0.97%)
     - 10.68 mV (0.89%)
     - 24 mV
   * - ``saluda_compact``, sign-off ``ir`` check
     - peak, 90.78 mW
     - 7.95 mV (0.66%)
     - 7.74 mV (0.65%)
     - 19.2 mV
   * - ``saluda_compact``, grid report
     - 1.25 x peak, 113.48 mW
     - 10.69 mV (0.89%)
     - 10.57 mV (0.88%)
     - 24 mV

On the full outline the worst drop by the grid report lies in the south
tier, the part of the die farthest from any pad: on VDD at (924.7, 381.6) um
beside the west sidelobe table, and on VSS at (1,077.8, 529.4) um between the
sidelobe tables and the bank row above them. On the compact outline it lies in the south tier too, on VDD at (447.4, 147.6) um and on VSS at (1,026.4, 211.5) um. At the peak itself
the grid report reads 9.33 mV on the full outline's VDD where sign-off reads
8.70 mV on the same instance powers.

Current density
---------------

The limit is 70% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25 times
the peak-workload power. The table gives the worst item of each layer in % of
that allowed value, so 100% is the limit.

.. list-table:: Worst current density, in % of the allowed, at 1.25 x peak, run release-3.3a
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Layer
     - ``saluda``, VDD
     - ``saluda``, VSS
     - ``saluda_compact``, VDD
     - ``saluda_compact``, VSS
   * - Metal1
     - 54.0%
     - 54.2%
     - 66.3%
     - 71.0%
   * - Via1
     - 7.3%
     - 6.6%
     - 7.5%
     - 8.3%
   * - Metal2
     - 3.4%
     - 3.6%
     - 3.6%
     - 3.7%
   * - Via2
     - 6.4%
     - 6.1%
     - 6.1%
     - 6.5%
   * - Metal3
     - 1.1%
     - 1.1%
     - 1.1%
     - 1.1%
   * - Via3
     - 6.4%
     - 6.1%
     - 6.0%
     - 6.3%
   * - Metal4 (grid)
     - 3.9%
     - 3.6%
     - 3.7%
     - 3.6%
   * - Metal4 (SRAM supply pins)
     - 65.7%
     - 67.3%
     - 65.6%
     - 72.5%
   * - Via4
     - 15.1%
     - 9.2%
     - 15.6%
     - 10.0%
   * - Metal5
     - 61.2%
     - 50.4%
     - 57.6%
     - 52.7%
   * - TopVia1
     - 23.7%
     - 23.7%
     - 22.8%
     - 26.1%
   * - TopMetal1
     - 31.4%
     - 30.1%
     - 30.6%
     - 32.9%

No item of any layer is over the limit on either outline. The worst is a
``VSS!`` pin of the header-store SRAM ``u_hs0`` on Metal4 on both: 67.3% of
the allowed on the full outline, at (1,045.0, 1,416.6) um, and 72.5% on the
compact one, at (926.0, 1,257.9) um, which is 47.1% and 50.8% of the LEF
limit.

The highest figures are those of the header store's Metal4 supply pins
under the north-middle pads. The header store draws nothing in the power
window. Its pins carry current from the pad towards the logic around it,
because the terminal model joins the ports of each SRAM pin inside the
macro. With the spread model, in which the ports are joined only through the
grid, those pins read 24.3% and 24.6% on the layout of commit 046b140
(``runs/grid_closure.rst``), so the terminal model gives the upper bound.

Maps
----

The maps are drawn by ``power/grid_report.py`` in run *release-3.3a* and
copied into ``runs/grid`` (full outline) and ``runs/grid_compact``. North is
up. Each pad is outlined and labelled with its current at 1.25 x peak, and
the worst spot is ringed.

.. figure:: ../runs/grid/ir_VDD.png
   :width: 100%
   :alt: VDD static drop map of the full outline at 1.25 x peak

   Full outline, VDD static drop at 1.25 x peak, 0 to 24 mV (run release-3.3a)

.. figure:: ../runs/grid/ir_VSS.png
   :width: 100%
   :alt: VSS static drop map of the full outline at 1.25 x peak

   Full outline, VSS static drop at 1.25 x peak, 0 to 24 mV (run release-3.3a)

.. figure:: ../runs/grid/em_VDD.png
   :width: 100%
   :alt: VDD current density map of the full outline at 1.25 x peak

   Full outline, VDD worst current density of any layer, in % of the
   allowed, at 1.25 x peak (run release-3.3a)

.. figure:: ../runs/grid/em_VSS.png
   :width: 100%
   :alt: VSS current density map of the full outline at 1.25 x peak

   Full outline, VSS worst current density of any layer, in % of the
   allowed, at 1.25 x peak (run release-3.3a)

.. figure:: ../runs/grid_compact/ir_VDD.png
   :width: 100%
   :alt: VDD static drop map of the compact outline at 1.25 x peak

   Compact outline, VDD static drop at 1.25 x peak, 0 to 24 mV (run
   release-3.3a)

.. figure:: ../runs/grid_compact/ir_VSS.png
   :width: 100%
   :alt: VSS static drop map of the compact outline at 1.25 x peak

   Compact outline, VSS static drop at 1.25 x peak, 0 to 24 mV (run
   release-3.3a)

.. figure:: ../runs/grid_compact/em_VDD.png
   :width: 100%
   :alt: VDD current density map of the compact outline at 1.25 x peak

   Compact outline, VDD worst current density of any layer, in % of the
   allowed, at 1.25 x peak (run release-3.3a)

.. figure:: ../runs/grid_compact/em_VSS.png
   :width: 100%
   :alt: VSS current density map of the compact outline at 1.25 x peak

   Compact outline, VSS worst current density of any layer, in % of the
   allowed, at 1.25 x peak (run release-3.3a)

To draw them again, run the grid report on the ``ir`` folder of a sign-off
run and the routed DEF of the same layout (``make grid-report LEVEL=...``
after the sign-off), and copy ``ir_VDD.png``, ``ir_VSS.png``, ``em_VDD.png``
and ``em_VSS.png`` from its output folder.

Not checked
-----------

* The spread model was run only on the layout of commit 046b140, which went
  through some sign-off groups but not through DRC, LVS or the sign-off
  ``grid`` check.
* The sign-off checks no density; the kit's density rules were run by hand
  only, on release 1.0's GDS (see *Grid structure*).
* Only static drop is analysed. Dynamic drop and the decoupling it needs are
  not.
* The TopMetal2 and TopVia2 figures above follow from the LEF and have not
  been checked on a chip.
