Fill on the final layout: timing and density
============================================

The block is signed off without metal fill, but the chip's fill step will add
metal inside it. This record fills a copy of the release 1.0 layout with fill
that keeps to the kit's fill rules, extracts and times it beside the unfilled
layout, and runs the kit's density rules on both. The layout is the release 1.0
database rebuilt from commit 7fd1c18 (``build/layout/10_final.odb``, GDS of
88,964,798 bytes as in the release). The figures below come from
``make -f Makefile -f flow/fill.mk -o build/layout/10_final.odb -o
build/gds/saluda.gds fill-timing fill-drc`` at 4 threads and from
``fill-density`` with ``-j3 FILL_THREADS=1``. The ``-o`` options keep make from
rebuilding the layout itself.

Fill
----

Two fills were laid, both with no fill inside the 14 SRAM outlines on Metal1
to Metal4, which the SRAM abstracts obstruct.

* The kit's own script (``filler.py`` of the kit's KLayout set-up) fills only
  inside a seal ring, so ``flow/fill.py --method kit`` runs it on a copy that
  carries a ring on EdgeSeal just outside the die and the kit's nofill layers
  over the SRAMs, and takes both marks off the result. Its Activ and GatPoly
  step was left out. On this block it ran for 18 minutes, up to 10 GB, without
  ending, and was stopped. The metal steps took 6 to 7 minutes.
* ``flow/fill.py`` (``--method rules``) fills the die in 200 um tiles on 4
  processes, in 2 minutes. Metal1 to Metal5 get 3 um squares 1.2 um apart and
  then 1 um squares 0.42 um apart, each 0.42 um from drawn metal (MFil.a1, a2,
  b, c). TopMetal1 and TopMetal2 get 10 um and then 5 um squares, 3.05 um apart
  and 3 um from drawn metal (TM1Fil.a, a1, b, c). This is about the densest
  fill that the rules allow next to the wires, so its timing change bounds
  what a fill to these rules can cost.

The kit's script cannot serve as the chip's fill over this block. Its pattern
(3.5 um squares, then 1 um squares, 1.5 to 2 um apart on a fixed grid) finds
little room between the routes, and the filled block still misses the 800 um
window minimum on Metal2 to Metal4 in 28 windows. The rules fill passes every
window rule.

.. list-table:: Fill shapes
   :header-rows: 1

   * - Layer
     - Kit's script
     - Rules fill
   * - Metal1
     - 6,597 (0.7% of the die)
     - 61,426 (2.8%)
   * - Metal2
     - 54,504 (6.1%)
     - 189,226 (15.1%)
   * - Metal3
     - 22,498 (3.9%)
     - 89,668 (8.6%)
   * - Metal4
     - 61,146 (7.3%)
     - 248,242 (21.0%)
   * - Metal5
     - 29,205 (2.7%)
     - 138,453 (10.8%)
   * - TopMetal1
     - 10,665 (16.2%)
     - 7,798 (23.5%)
   * - TopMetal2
     - 31,188 (47.3%)
     - 18,604 (56.1%)

Each polygon of the free area gets a grid of its own, which at first put 93
pairs of squares closer than 0.42 um where two polygons touch at a corner.
``flow/fill.py`` now drops such squares (153 in all) and checks the spacing
and size of every fill shape on every layer: 0 faults on both fills. The
kit's fill tables (MnFil.c and a2, TM1Fil.c and a1, TM2Fil.c and a1) pass on
both filled GDS files (``make fill-drc``, 150 s each).

Extraction of fill
------------------

The layout tool's extraction counts the database's fill objects (``dbFill``)
as floating metal. In a trial on one 300 um square, the same shapes added
0.529 pF as fill objects and 0.700 pF as VSS wires. As fill objects they left
the number of couplings between signal nets as it was (1,189,696), where the
VSS wires cut it to 1,189,373, so the fill objects act as floating metal. Metal of any special net, a supply or an
unconnected one, counts as grounded. ``flow/fill_timing.tcl`` therefore lays
the fill as fill objects (floating) and, as the pessimistic bound, as VSS
wires (grounded). Total capacitance at slow, with the flow's factor of 1.12:

.. list-table::
   :header-rows: 1

   * - Layout
     - Floating
     - Grounded
   * - No fill
     - 939.2 pF
     - 939.2 pF
   * - Kit's script
     - 947.2 pF (+0.8%)
     - 956.1 pF (+1.8%)
   * - Rules fill
     - 966.6 pF (+2.9%)
     - 997.1 pF (+6.2%)

OpenROAD's extraction, with the same rules file, reads the ``FILLS`` of a DEF
not at all (820.263 pF with and without the rules fill) and counts the same
shapes on VSS (863.630 pF). The sign-off timing, which extracts the layout
afresh, therefore sees no floating fill.

Timing
------

Each session of ``flow/fill_timing.tcl`` reads one corner's Liberty, the final
database and the three modes, lays the fill, extracts, writes the SPEF with the
corner's capacitance factor, and reads the constraints again so that the port
budgets count from the extracted tree. The sessions without fill read
+0.006 ns setup at slow and +0.051 ns hold at fast, against +0.006 ns and
+0.053 ns in the hand-off read-back. The layout tool reads the layout about
0.32 ns more pessimistically at slow than sign-off does. Every endpoint's slack is compared with the session without
fill.

.. list-table:: Change of slack with fill, layout tool (ns)
   :header-rows: 1

   * - Fill
     - Setup WNS, slow
     - Setup, worst of the 100 worst
     - Hold WNS, fast
     - Hold, worst of the 100 worst
   * - Kit's script, floating
     - -0.010
     - -0.036
     - -0.000
     - -0.005
   * - Kit's script, grounded
     - -0.023
     - -0.086
     - -0.000
     - -0.007
   * - Rules fill, floating
     - -0.053
     - -0.110
     - +0.004
     - -0.007
   * - Rules fill, grounded
     - -0.100
     - -0.266
     - -0.010
     - -0.017

The setup figures are those of ``func`` and ``mbist``, which share their worst
path. The worst path stays ``g_slice[3].u_slice.new_i[1]`` to
``u_pursuit_ctrl.g_slice[3].u_slice.cmp_mag[21]`` with every fill, and the
endpoints next in line, the other ``cmp_mag`` bits of slices 1 and 3, lose
about as much (0.040 to 0.055 ns floating, 0.079 to 0.105 ns grounded). The larger losses among the 100 worst endpoints fall on paths
with 0.15 to 0.35 ns of slack, such as
``u_profile_writeback.g_head[2].order_larger[0]`` (-0.088 ns floating). Hold
at fast is set by the output port ``tap_data[54]`` without fill, and the worst
hold slack moves by 0.010 ns at most. In ``shift`` the setup slack of 22.7 ns falls by up to 0.22 ns.
Hold at slow changes by less than 0.003 ns.

``signoff run --only slack -j 4`` on a copy of the DEF with the rules fill on VSS
(a copy of the configuration whose ``def`` names it),
the grounded bound in sign-off's own extraction and timing, reads::

    figures: period_ns=7.348 setup_slack_ns=0.23433 hold_slack_ns=0.077654

The same command on the layout without fill reads::

    figures: period_ns=7.348 setup_slack_ns=0.3266 hold_slack_ns=0.085438

so the grounded bound costs 0.092 ns of setup and 0.008 ns of hold there. Both
runs passed all 63 slack items.

Verdict
-------

A quarter of the release 1.0 margins is 0.082 ns of setup (+0.327 ns, func
at slow) and 0.021 ns of hold (+0.085 ns, fast). With floating fill, as the
layout tool extracts it, the rules fill costs 0.053 ns of setup and hold
gains 0.004 ns, so fill takes less than a quarter of either margin and the
block stays unfilled, with that change as its allowance. Grounded, the same
fill costs 0.100 ns of setup in the layout tool and 0.092 ns in sign-off,
which is more than a quarter. The allowance holds only for floating fill that
keeps to the kit's spacing.

.. list-table:: Density by the kit's deck (``run_drc.py --density_only``, 23 to 24 minutes each at 1 thread)
   :header-rows: 1

   * - Layer
     - Minimum
     - No fill
     - Kit's script
     - Rules fill
   * - Activ
     - 35%
     - 33.30%
     - 33.30%
     - 33.30%
   * - GatPoly
     - 15%
     - 22.06%
     - 22.06%
     - 22.06%
   * - Metal1
     - 35%
     - 28.76%
     - 29.51%
     - 31.51%
   * - Metal2
     - 35%
     - 15.14%
     - 21.25%
     - 30.22%
   * - Metal3
     - 35%
     - 22.01%
     - 25.91%
     - 30.57%
   * - Metal4
     - 35%
     - 16.35%
     - 23.60%
     - 37.31%
   * - Metal5
     - 35%
     - 33.82%
     - 36.49%
     - 44.60%
   * - TopMetal1
     - 25%
     - 20.19%
     - 36.39%
     - 43.67%
   * - TopMetal2
     - 25%
     - 0.00%
     - 47.35%
     - 56.08%
   * - Windows under 25% (Metal2, Metal3, Metal4)
     - none
     - 15, 9, 15 (lowest 11.3%)
     - 15, 4, 9 (lowest 17.5%)
     - none

No maximum is broken by either fill. With the rules fill the block still
misses the global minima of Activ, Metal1, Metal2 and Metal3, which are
rules of the whole chip. Metal1 to Metal3 carry the cell rails and the dense
routing of the lane band, whose gaps seldom reach the 1.84 um that a 1 um
square needs between two wires.

Not checked
-----------

* Activ and GatPoly fill were not laid. The extraction has no layer below
  Metal1, so they cannot change the timing, and the kit's step did not end.
* The floating model of the layout tool's extraction was not compared with a
  field solver. Sign-off's extraction could time only the grounded bound.
* The filled GDS was checked by the kit's fill tables and by the fill script's
  own spacing check only, not by the whole DRC deck, LVS or the antenna deck.
* Crosstalk was not timed. Fill near a wire raises its coupling only through
  the floating metal, and no check here reads it.
* Fill across the block's edge and TopMetal2 routing of the chip over the
  block were not modelled. Both are the chip's. The TopMetal2 fill here covers
  the whole block, which is more than a chip with straps there can add.

Release 2.0
-----------

The same fills and the same timing sessions ran on release 2.0's final
layout (run *release-2.0b*, commit 0a6c160), with ``make -o
build/layout/10_final.odb -o build/gds/saluda.gds fill-timing`` at 4 threads
and ``fill-density`` with ``-j3 FILL_THREADS=1`` on a copy of that build (run
*fill-2.0*). The layout stages of release 2.0 time as sign-off does, but
``flow/fill_timing.tcl`` still extracts in the layout tool, so its sessions
without fill read +0.276 ns of setup at slow, where the flow's final report
reads +0.359 ns; the changes below are what counts.

.. list-table:: Change of slack with fill on release 2.0, layout tool (ns)
   :header-rows: 1

   * - Fill
     - Setup WNS, slow
     - Setup, worst of the 100 worst
     - Hold WNS, fast
     - Hold, worst of the 100 worst
   * - Kit's script, floating
     - -0.014
     - -0.044
     - -0.001
     - -0.004
   * - Kit's script, grounded
     - -0.034
     - -0.064
     - -0.011
     - -0.015
   * - Rules fill, floating
     - -0.063
     - -0.091
     - -0.014
     - -0.017
   * - Rules fill, grounded
     - -0.168
     - -0.196
     - -0.031
     - -0.036

The worst setup path with fill is ``g_slice[3].u_slice.cmp_mag[21]``, and
the worst hold endpoint the scan input of
``u_profile_writeback.g_head[2].input_i[3]``, which reads +0.041 ns at fast
with floating fill and +0.024 ns with grounded fill in these sessions.

Floating fill to the rules costs 0.063 ns of setup at slow and 0.014 ns of
hold at fast on release 2.0, against 0.053 and none on release 1.0. Release
2.0's routing is denser on the slice datapaths, where the worst setup paths
now lie, and its hold margin at fast is smaller. Against sign-off's figures
of release 2.0 the floating fill leaves the setup at slow above zero with
margin and the hold at fast positive, but it takes more than a quarter of the
hold margin. Grounded fill, the bound in which every fill shape is tied to
VSS, would take 0.168 ns of setup and 0.031 ns of hold. The integration notes
give these as the allowance that the chip's fill must respect.

The kit's density rules on release 2.0 (run *fill-2.0*) read as on release
1.0: with the rules fill every window rule passes, and only the global
minima of Activ, Metal1, Metal2 and Metal3 are missed, which are rules of the
whole chip.

::

    == build/fill/density/rules
    Activ      Density % = 32.96%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 30.83%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 30.36%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 30.59%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 37.41%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 43.82%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 43.67%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 56.08%  [Min = 25.00%,  Max = 70.00%]
    AFil.g missed, 1 markers
    M1.j missed, 1 markers
    M2.j missed, 1 markers
    M3.j missed, 1 markers

The kit's script still leaves 15, 4 and 9 windows under the minimum on
Metal2 to Metal4 (``M2Fil.h``, ``M3Fil.h``, ``M4Fil.h``).

Compact outline
---------------

The same fills and timing sessions ran on the compact outline's final layout
of run *compact-a*, whose final DEF equals that of run *release-3.0a* byte
for byte, with ``make LEVEL=saluda_compact -o
build/compact/layout/10_final.odb -o build/compact/gds/saluda.gds
fill-timing fill-density`` at 4 threads (run *fill-3.0*). Without fill these
sessions read +0.270 ns of setup at slow and +0.060 ns of hold at fast,
where sign-off reads +0.355 and +0.060 ns.

.. list-table:: Change of WNS with fill on the compact outline, layout tool (ns)
   :header-rows: 1

   * - Fill
     - Setup, slow
     - Hold, fast
   * - Kit's script, floating
     - -0.011
     - -0.002
   * - Kit's script, grounded
     - -0.027
     - -0.005
   * - Rules fill, floating
     - -0.038
     - -0.007
   * - Rules fill, grounded
     - -0.117
     - -0.017

The worst setup endpoint with fill is ``g_slice[0].u_slice.cmp_mag[19]`` and
the worst hold endpoint ``u_capture.sample[7]``. Fill costs the compact
outline less than the full one (0.063 and 0.014 ns floating on release 2.0),
and floating fill to the rules leaves +0.317 ns of setup and +0.053 ns of
hold against sign-off's figures. The rules fill covers 1.7% (Metal1) to
16.0% (Metal4) of the die on the signal layers, with no spacing or size
fault.

Release 3.1
-----------

The same fills and timing sessions ran on both final layouts of run
*release-3.1a* with ``make fill-timing`` at 4 threads for each level (run
*fill-3.1*). The density deck (``make fill-density``, about 24 minutes a run
on one thread) was not run for release 3.1, so the fill's densities are
release 3.0's. Without fill these sessions read +0.212 ns (compact) and
+0.560 ns (full) of setup at slow, and +0.056 and +0.055 ns of hold at fast,
where sign-off reads +0.311 / +0.636 and +0.059 / +0.057 ns.

.. list-table:: Change of WNS with fill, layout tool (ns)
   :header-rows: 1

   * - Fill
     - Compact setup, slow
     - Compact hold, fast
     - Full setup, slow
     - Full hold, fast
   * - Kit's script, floating
     - -0.009
     - -0.000
     - -0.011
     - +0.001
   * - Kit's script, grounded
     - -0.016
     - -0.007
     - -0.024
     - -0.001
   * - Rules fill, floating
     - -0.027
     - -0.003
     - -0.036
     - -0.007
   * - Rules fill, grounded
     - -0.063
     - -0.014
     - -0.110
     - -0.016

Release 3.0 read -0.038 and -0.117 ns of setup and -0.007 and -0.017 ns of
hold on the compact outline with the rules fill, and release 2.0 -0.063 and
-0.168, -0.014 and -0.031 ns on the full one. Floating fill to the rules
leaves about +0.28 ns (compact) and +0.60 ns (full) of setup and +0.056 and
+0.050 ns of hold against sign-off's figures.
