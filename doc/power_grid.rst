Saluda-SCE power grid
=====================

The block's supply grid is fed from ten TopMetal1 landing pads, five for
each rail, and ends on the Metal1 followpins of every row and on the Metal4
supply pins of the 14 SRAMs. TopMetal1 straps carry the current north and
south from the pads, Metal5 straps spread it east and west, and via stacks
take it down to the rails. You connect the chip's TopMetal2 to the pads and
to nothing else inside the outline. The grid is sized for 1.25 times the
power of the peak workload (*Saluda-SCE peak workload*).

Every figure below names its run. The grid itself has been unchanged since
commit 655384d, and the figures come from ``make signoff`` of commit 7fd1c18
(release 1.0) unless a figure names another run. Release 2.0 keeps the grid
and its pads and draws less power than release 1.0, so its figures (run
release-2.0b) are given beside those of release 1.0 and show the margin that
the grid keeps at the lower load.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What was run
   * - *Run release-2.0b*
     - ``make signoff`` of commit 0a6c160 (release 2.0) in a clean clone,
       with the whole sign-off and ``power/grid_report.py`` on that run's
       ``ir`` folder and the final DEF, with the default macro model
       (``terminal``)
   * - *Run 7fd1c18*
     - ``make signoff`` of commit 7fd1c18 (release 1.0) from a clean
       checkout, with the whole sign-off and ``power/grid_report.py`` on that
       run's ``ir`` folder and the final DEF, with the default macro model
       (``terminal``)
   * - *Run 046b140, spread*
     - The layout of commit 046b140, the sign-off run
       ``--only power,ir,slack,clocks,crossings`` on it, and the grid report
       on that run's ``ir`` folder and the layout's final DEF, with
       ``--macro-load spread``
   * - *Run dcf273a*
     - The whole ``make signoff`` of commit dcf273a, with 2 um Metal5 straps
       and the south pads over the bank row, and the grid report of that
       time (*Grid closure: current density at the supply taps*, old method)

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

The peak is the higher of two figures for the pursuit of ``+test=peak``, the
phase of highest sustained power, at the typical corner (1.2 V, 25 C):

* the sign-off power check, over the power window of the sign-off
  configuration, 112.92 mW (run 7fd1c18), and
* ``power/run_power.sh``, over the pursuit of frame 2, 102.33 mW (run
  7fd1c18).

The grid is therefore sized for 1.25 x 112.92 = 141.15 mW, which is
117.62 mA a rail at 1.2 V. The grid report scales the instance powers of the
sign-off run by one factor to that total, so the spread of power over the die
is the sign-off workload's. On the layout of commit dcf273a the sign-off
power check read 109.9 mW, and the grid record of that run sized for
1.25 x 109.81 mW. On the layout of commit 046b140 it read 114.05 mW, and the
spread run below sized for 1.25 x 114.05 = 142.56 mW.

Release 2.0 keeps this grid. Its peak is 92.13 mW by the sign-off power
check and 84.94 mW by ``power/run_power.sh`` (run release-2.0b), so its own
sizing load is 1.25 x 92.13 = 115.16 mW, 95.97 mA a rail. The grid's
141.15 mW is 1.53 times release 2.0's peak, and 26.0 mW (23%) above release
2.0's sizing load. Release 1.1's sign-off figure was 113.15 mW (run
release-1.1c). At release 2.0's peak the sign-off ``ir`` check reads 7.94 mV
on VDD and 8.31 mV on VSS, 41% and 43% of the 19.2 mV limit (see Static IR
drop).

Pads and straps
~~~~~~~~~~~~~~~

* **Pads.** Five pads share a rail's 117.6 mA, 23.5 mA each on average. The
  share follows where the load lies, so each pad and the grid under it are
  sized for 40 mA, 1.7 times the mean. The most heavily loaded pad carries
  34.1 mA (VSS, north middle).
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
* **Via4.** A 64x64 bank draws 4.5 mA at the sizing load (run 7fd1c18) and
  has 276 Via4 arrays on VDD, so Via4 is far from its limit.
* **Followpins.** A 0.44 um rail carries 0.31 mA. It meets a via stack of
  its rail every 60 um, so it carries the current of at most 30 um of row
  on either side of a stack.

Supply pads
-----------

.. list-table:: Supply pads and their currents (mA), run 7fd1c18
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
     - 20.52
     - 25.65
     - 443.16
     - 15.36
     - 19.20
   * - North, middle
     - 1,133.16
     - 26.04
     - 32.55
     - 1,043.16
     - 27.25
     - 34.06
   * - North, east
     - 1,853.16
     - 12.60
     - 15.75
     - 1,763.16
     - 13.11
     - 16.39
   * - South, west
     - 113.16
     - 20.07
     - 25.09
     - 203.16
     - 21.26
     - 26.57
   * - South, east
     - 2,093.16
     - 14.87
     - 18.58
     - 2,003.16
     - 17.12
     - 21.40
   * - All five
     -
     - 94.10
     - 117.62
     -
     - 94.10
     - 117.62

Every pad is 30 x 30 um on TopMetal1 at the die edge, from its centre x
minus 15 um to plus 15 um. The north pads span y = 1,451.76 to 1,481.76 um
and the south pads y = 0 to 30 um. The north pads stand at about ``W/6``,
``W/2`` and ``5W/6`` and the south pads in the west and east corridors, at
about 0.064 ``W`` and 0.936 ``W`` (``W`` = 2,222.64 um), each on the strap of
its rail nearest the site. A VSS pad that would come within 10 um of a VDD
pad moves on to the next VSS strap, so the pads of the two rails stand
90 um apart (60 um between their edges). The south-east pads lie above the
row of south signal pins (Metal2, x = 1,986.24 to 2,173.44 um).

Release 2.0 keeps the pads; its currents (run release-2.0b) are lower in
every pad:

.. list-table:: Supply pads and their currents (mA), run release-2.0b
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
     - 14.38
     - 17.97
     - 443.16
     - 11.24
     - 14.05
   * - North, middle
     - 1,133.16
     - 22.91
     - 28.63
     - 1,043.16
     - 20.68
     - 25.86
   * - North, east
     - 1,853.16
     - 11.95
     - 14.94
     - 1,763.16
     - 13.07
     - 16.34
   * - South, west
     - 113.16
     - 13.64
     - 17.05
     - 203.16
     - 15.06
     - 18.82
   * - South, east
     - 2,093.16
     - 13.90
     - 17.38
     - 2,003.16
     - 16.72
     - 20.90
   * - All five
     -
     - 76.77
     - 95.97
     -
     - 76.77
     - 95.97

With the spread model (run 046b140, spread) the currents shift between pads
by up to 6.2 mA against the terminal model on the same layout, and no pad
carries more than 34.4 mA with either model there. The spread model was not
run on the layout of commit 7fd1c18.

Landing TopMetal2
~~~~~~~~~~~~~~~~~

Land a TopVia2 array on each pad from a TopMetal2 strap of its rail. TopVia2
cuts are 0.9 um at a 1.96 um pitch with 0.5 um of enclosure, so a pad takes
15 x 15 cuts. Use the whole array. Each cut allows 7 mA at 70% of the LEF
limit, so five cuts would carry the largest pad current, but each cut is
2.2 ohms. The full array is 9.8 milliohms, 0.33 mV at 34.1 mA. The TopMetal2
that feeds a pad needs at least 3.0 um of width for 34.1 mA at 11.2 mA/um,
more where a strap feeds several pads.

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

.. list-table:: Worst static drop
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Run and method
     - Load
     - VDD
     - VSS
     - Limit
   * - Run release-2.0b, sign-off ``ir`` check
     - peak, 92.13 mW
     - 7.94 mV (0.66%)
     - 8.31 mV (0.69%)
     - 19.2 mV
   * - Run 7fd1c18, sign-off ``ir`` check
     - peak, 112.92 mW
     - 10.40 mV (0.87%)
     - 9.40 mV (0.78%)
     - 19.2 mV
   * - Run release-2.0b, grid report
     - 1.25 x peak, 115.16 mW
     - 10.45 mV (0.87%)
     - 11.49 mV (0.96%)
     - 24 mV
   * - Run 7fd1c18, grid report
     - 1.25 x peak, 141.15 mW
     - 14.00 mV (1.17%)
     - 12.35 mV (1.03%)
     - 24 mV
   * - Run 046b140, spread, grid report
     - 1.25 x 114.05 mW
     - 18.68 mV (1.56%)
     - 15.98 mV (1.33%)
     - 24 mV
   * - Run dcf273a, sign-off ``ir`` check
     - peak, 109.9 mW
     - 8.01 mV (0.67%)
     - 7.07 mV (0.59%)
     - 19.2 mV
   * - Run dcf273a, grid record
     - 1.25 x 109.81 mW
     - 10.79 mV
     - 8.83 mV
     - 24 mV

In run 7fd1c18 the worst drop lies in the middle of the south tier, the
part of the die farthest from any pad. On VDD it is at (989.5, 381.6) um by
the grid report and at (996.4, 381.4) um by sign-off, in the pursuit hub
below the west sidelobe table. On VSS it is at (840.2, 181.7) um by the grid
report, in the channel of slice 2, and at (668.9, 491.8) um by sign-off,
beside the west sidelobe table. It is higher than in run dcf273a because the
south pads now stand in the corridors, farther from the middle of the south
tier, and because the sign-off power rose from 109.9 to 112.92 mW. At the
peak itself the grid report reads 11.20 mV (VDD) and 9.88 mV (VSS), 5 to 8%
above the sign-off solver on the same instance powers. The spread model
keeps the current of each SRAM on its own ports, and so it gives the upper
bound.

Current density
---------------

.. list-table:: Worst current density, in % of the allowed, at 1.25 x peak
   :header-rows: 1
   :widths: 22 21 21 18 18

   * - Layer
     - Run dcf273a, VDD
     - Run dcf273a, VSS
     - Run 7fd1c18, VDD
     - Run 7fd1c18, VSS
   * - Metal1
     - 163.0% in 22 rail stretches that reach no via, 72.4% elsewhere
     - 70.4%
     - 65.7%
     - 63.4%
   * - Via1
     - not reported
     - not reported
     - 8.7%
     - 7.6%
   * - Metal2
     - not reported
     - not reported
     - 4.0%
     - 4.1%
   * - Via2
     - not reported
     - not reported
     - 7.6%
     - 7.1%
   * - Metal3
     - not reported
     - not reported
     - 1.3%
     - 1.3%
   * - Via3
     - not reported
     - not reported
     - 7.5%
     - 7.1%
   * - Metal4 (grid)
     - not reported
     - not reported
     - 4.6%
     - 4.2%
   * - Metal4 (SRAM supply pins)
     - 50.8% at 1.25 x 99.35 mW
     - 80.5% at 1.25 x 99.35 mW
     - 83.0%
     - 86.8%
   * - Via4
     - not reported
     - not reported
     - 19.1%
     - 11.8%
   * - Metal5
     - 97.5%
     - 93.3%
     - 77.3%
     - 59.1%
   * - TopVia1
     - 119.9%, one cut over
     - 87.4%
     - 30.0%
     - 30.5%
   * - TopMetal1
     - 43.7%
     - 32.8%
     - 39.8%
     - 38.3%

Run 7fd1c18 has no item over the limit on any layer. Run release-2.0b has no item over
the limit either; its worst items are 73.8% of the allowed on a
header-store Metal4 supply pin (VDDARRAY!), 71.8% on Metal1 and 68.7% on
Metal5, all at 1.25 x 92.13 mW. The figures of run
dcf273a come from the earlier grid report, which scaled the sign-off
solver's own branch currents to 1.25 x 109.81 mW instead of solving the
grid. Those currents did not meet Kirchhoff's law on short rail stretches,
which gave the Metal1 items over the limit. The present report solves the
extracted grid directly, and its worst residual is 1.6e-12 A, 1.4e-11 of the
load (run 7fd1c18). The SRAM pin figures of run dcf273a were recorded at
1.25 times the own power figure, and at 1.25 x 109.81 mW they would be 56%
and 89%.

Two changes brought TopVia1 and Metal5 within the limit. Wider Metal5 straps
(3 um instead of 2 um) take three rows of TopVia1 cuts at each crossing
instead of one. The south pads moved from over the bank row
(x = 533.16 and 1,673.16 um for VDD, 623.16 and 1,583.16 um for VSS) into
the corridors, over standard-cell rows and the dense Metal5. Over the bank
row a south pad's current reached the grid only through the SRAM straps and
the banks' own Metal4 supply pins. The south pads carried 58.0 mA (VDD)
and 65.1 mA (VSS) of each rail's 114.4 mA in run dcf273a, and they carry
43.7 mA and 48.0 mA of 117.6 mA in run 7fd1c18.

The highest figures are now those of the header store's Metal4 supply pins
under the north-middle pads (83.0% on VDD at (1,126.8, 1,443.0) um, 86.8% on
VSS at (1,045.0, 1,416.6) um, run 7fd1c18). The header store draws nothing
in the power window. Its pins carry current from the pad towards the logic
around it, because the terminal model joins the ports of each SRAM pin
inside the macro. With the spread model, in which the ports are joined only
through the grid, those pins read 24.3% and 24.6% on the layout of commit
046b140. Metal5 then reads 63.7% and 59.3%, TopVia1 20.9% and 28.1%, and
Metal1 72.9% and 59.7% (run 046b140, spread).

Maps
----

The maps are drawn by ``power/grid_report.py`` in run 7fd1c18 and copied
into ``runs/grid``. North is up. Each pad is outlined and labelled with its
current at 1.25 x peak, and the worst spot is ringed.

.. figure:: ../runs/grid/ir_VDD.png
   :width: 100%
   :alt: VDD static drop map at 1.25 x peak

   VDD static drop at 1.25 x peak, 0 to 24 mV (run 7fd1c18)

.. figure:: ../runs/grid/ir_VSS.png
   :width: 100%
   :alt: VSS static drop map at 1.25 x peak

   VSS static drop at 1.25 x peak, 0 to 24 mV (run 7fd1c18)

.. figure:: ../runs/grid/em_VDD.png
   :width: 100%
   :alt: VDD current density map at 1.25 x peak

   VDD worst current density of any layer, in % of the allowed, at
   1.25 x peak (run 7fd1c18)

.. figure:: ../runs/grid/em_VSS.png
   :width: 100%
   :alt: VSS current density map at 1.25 x peak

   VSS worst current density of any layer, in % of the allowed, at
   1.25 x peak (run 7fd1c18)

To draw them again, run the grid report on the ``ir`` folder of a sign-off
run and the routed DEF of the same layout, as given in *Workload power and
supply grid* (*Grid report*), and copy ``ir_VDD.png``, ``ir_VSS.png``,
``em_VDD.png`` and ``em_VSS.png`` from its output folder.

Not checked
-----------

* The spread model was run only on the layout of commit 046b140, which went
  through the sign-off groups named above but not through DRC, LVS or the
  sign-off ``grid`` check. Run 7fd1c18 went through all of them.
* The own power figure is lower than the sign-off figure on the layouts of
  commits dcf273a and 7fd1c18, so it does not set the sizing load.
* The sign-off checks no density; the kit's density rules were run by hand only (see *Grid structure*).
* Only static drop is analysed. Dynamic drop and the decoupling it needs are
  not.
* The TopMetal2 and TopVia2 figures above follow from the LEF and have not
  been checked on a chip.
