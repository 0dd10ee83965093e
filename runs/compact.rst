Compact outline
===============

The compact outline (level ``saluda_compact``) is the block in a slot of 80%
of the full outline's area: a die of 1,984.50 x 1,323.00 um (2,625,494 um2)
with the same sources, netlist, constraints and stages, and the settings of
``flow/compact.tcl``. Its plan and the reasons for it are in the design plan
(*Compact outline*), and its review in the design review (*Release 3.0: the
compact outline*).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
   * - *compact-place-a* to *-f*
     - Floorplan, placement and a trial global route at targets of 0.70 to
       0.63, with and without clear channel mouths and routability-driven
       placement (``runs/runs.rst``)
   * - *compact-a*
     - The compact outline to GDS with the timing ECO, the hand-off views,
       the sign-off command and the own checks, from the work tree of
       commit 94d99ff
   * - *compact-b*, *compact-c*
     - Trials of a register balance in the clock stages
       (``runs/clock_skew.rst``)
   * - *release-3.0a*
     - ``make signoff SIGNOFF_ARGS=--record`` of commit dc7a888 in a clean
       clone, both levels side by side. Its compact final DEF equals run
       compact-a's byte for byte, and its full outline's equals release 2.0's
       (run release-2.0b)
   * - *fill-3.0*
     - Fill timing and density on run compact-a's final layout
       (``runs/fill.rst``)

Floorplan
---------

The macro tiers of the full outline were kept and only the lane band
(198 um) and the corridors (149.5 um) shrink. At the full outline's target
density the placer packed the corridors and the outer mouths of the slice
channels, and the trial route overflowed 24,193 tracks (2.1% of the die over
its capacity). A target of 0.63, three points over the effective
utilization, spread the cells evenly (62.6%, 63.0% and 60.8% in the three
tiers) and brought the overflow to 11,105 tracks (0.7%), as on the full
outline (9,857, 0.7%). The global route after the clock tree overflowed
16,495 tracks, with free tracks on every edge, and the detailed route closed
with no violation.

Stage by stage
--------------

.. list-table:: Compact outline, run compact-a (equal to release-3.0a)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Register skew slow / fast (ns)
     - Wires of the skew
   * - Clock tree, after repair
     - +0.441
     - 0.000
     - 0.211 / 0.145
     - placement estimate
   * - Global route, after repair
     - +0.122
     - +0.001
     - 0.368 / 0.279
     - global routes
   * - Detailed route
     - +0.254
     - -0.061
     - 0.372 / 0.239
     - extracted by the layout tool
   * - Timing ECO, final
     - +0.355
     - +0.060
     - 0.373 / 0.240
     - extracted by the layout tool
   * - Sign-off
     - +0.355
     - +0.060
     - 0.368 (``clock_skew_ns``)
     - sign-off's extraction

The ECO delayed the clocks of two registers for setup, each by one
``sg13g2_buf_2``: ``u_profile_writeback.g_head[3].write_data[63]`` and
``u_pursuit_ctrl.g_slice[2].u_slice.product_i[29]``. The skew above counts
them. As on the full outline, most of the skew appears between the
placement's estimates and the routes, where tree nets go round the SRAM rows
(``runs/clock_skew.rst``).

.. list-table:: Hold cells at the final layout, by the cell report
   :header-rows: 1

   * - Outline
     - On SRAM inputs
     - Elsewhere
     - Total
   * - Compact, release-3.0a
     - 415
     - 109
     - 524
   * - Full, release 2.0 (release-2.0b and release-3.0a)
     - 832
     - 589
     - 1,421

The compact outline needs fewer hold cells because its SRAM clock pins come
out 0.79 to 0.88 ns ahead of the registers at slow on the final layout
(0.8 ns built), where the full outline's came out 0.46 to 0.90 ns, so fewer
SRAM inputs fall short of their hold.

Grid
----

The grid report sizes the grid for 1.25 times the higher peak, sign-off's
90.35 mW, which is 94.12 mA a rail. Every pad carries less than on the full
outline's grid sizing of 40 mA, and the south pads, whose Metal5 straps turn
the current one way only (review finding C3-6), carry 14.3 to 17.7 mA.

.. list-table:: Pad currents at 1.25 x peak (mA), release-3.0a
   :header-rows: 1

   * - Pad
     - VDD x (um)
     - VDD
     - VSS x (um)
     - VSS
   * - North, west
     - 233.16
     - 17.55
     - 323.16
     - 15.28
   * - North, middle
     - 1,013.16
     - 28.61
     - 923.16
     - 28.48
   * - North, east
     - 1,733.16
     - 15.78
     - 1,643.16
     - 18.46
   * - South, west
     - 113.16
     - 15.72
     - 23.16
     - 14.25
   * - South, east
     - 1,853.16
     - 16.46
     - 1,943.16
     - 17.65

The worst current densities at 1.25 x peak are 80.0% of the allowed on a
Metal1 followpin at the west edge of the lane band (VDD), 76.1% on a
``VDDARRAY!`` pin of ``u_hs1`` under the north-middle pad, and 66.8% on
Metal5. The worst static drop is 10.65 mV (VDD) and 11.01 mV (VSS) at
1.25 x peak against the 24 mV limit, and the sign-off ``ir`` check reads
0.66% at the peak.

Not checked
-----------

* The register balance of ``runs/clock_skew.rst`` was tried on this outline
  but not adopted; the release keeps the stages of release 2.0.
* The flow's own report of the global-route stage estimates the skew on the
  routes only since commit dc7a888; the figure above was read with that
  report on run compact-a's checkpoint.
