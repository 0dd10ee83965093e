Runs
====

Each row is one run of the flow. Slack is at the slow corner with 5% OCV and
0.22 ns setup uncertainty unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-l32
     - f6bf225
     - synthesis
     - -1.00 (ideal)
     - -344.6
     - n/a
     - n/a
     - n/a
     - 1,578,401
     - trial_synthesis.rst
   * - synth-l24
     - f6bf225 + LANES 24
     - synthesis
     - -1.10 (ideal)
     - -244.0
     - n/a
     - n/a
     - n/a
     - 1,507,741
     - trial_synthesis.rst
   * - place-1
     - 16f7fde
     - detailed placement
     - -0.311
     - -2.0
     - n/a
     - 7,024 tracks (trial global route)
     - n/a
     - 1,751,500
     - (this table)
   * - route-1
     - 6d8a709 (32-lane netlist)
     - GDS, whole sign-off
     - +0.087 (sign-off, func)
     - 0 (func); shift recovery -296.3
     - +0.061 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,822,553
     - first_signoff.rst
   * - route-2
     - 449d792 (RTL 20c4786)
     - GDS, sign-off timing and layout groups
     - +0.315 (all modes)
     - 0
     - +0.066 (shift removal, fast)
     - 0
     - 0 (router)
     - 1,880,000
     - closure.rst
   * - signoff-1
     - dcf273a (RTL 20c4786)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.315
     - 0
     - +0.066 (shift, fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,882,149
     - signoff_final.rst, grid.rst
   * - grid-1
     - 912e989 with 3 um Metal5
     - GDS, sign-off power, ir, slack
     - +0.347
     - 0
     - +0.072 (fast)
     - 0
     - 0 (router)
     - not recorded
     - grid_closure.rst
   * - grid-2
     - 655384d
     - GDS, sign-off power, ir, slack
     - +0.208
     - 0
     - +0.067 (fast)
     - 0
     - 0 (router)
     - not recorded
     - grid_closure.rst
   * - apb-1
     - 046b140
     - GDS, sign-off power, ir, slack, clocks, crossings
     - +0.503
     - 0
     - +0.084 (fast)
     - 0
     - 0 (router)
     - not recorded
     - margins.rst
   * - hold-1
     - d4d5b28
     - GDS, sign-off power, ir, slack, clocks, electrical, crossings
     - +0.332
     - 0
     - +0.082 (fast)
     - 0
     - 0 (router)
     - 1,858,118
     - margins.rst
   * - balance-1
     - d4d5b28 with the ECO balance
     - GDS, sign-off power, ir, slack, clocks, electrical
     - +0.340
     - 0
     - +0.081 (fast)
     - 0
     - 0 (router)
     - not recorded
     - margins.rst
   * - balance-2
     - fa00f0d
     - GDS, sign-off power, ir, slack, clocks, electrical
     - +0.327
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router)
     - 1,857,143
     - margins.rst, grid_closure.rst
   * - release-1
     - 7fd1c18 (RTL 20c4786)
     - GDS, whole sign-off (SIGNOFF PASS) and release run (SIGNOFF PASS)
     - +0.327
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,857,143
     - release.rst, grid.rst
   * - eco1-1
     - 30b6be1 + ECO stage trial
     - ECO to GDS (layout tool's timing)
     - -0.44 (flow)
     - -7.31 (flow)
     - +0.061 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: tap_ready in the enable of 26 registers
   * - eco1-2
     - read bypass, kit cell views, sizing only
     - ECO to GDS (layout tool's timing)
     - -0.11 (flow)
     - -0.32 (flow)
     - +0.059 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: cones placed by the drivers of frozen nets
   * - eco1-3
     - setup repair with buffers
     - ECO to GDS, sign-off of logic, timing and layout
     - +0.326
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: clock slew 221.8 ps at typical; frozen list empty
   * - eco1-4
     - sign-off cell views, sizing to 0
     - ECO to GDS (layout tool's timing)
     - +0.029 (flow)
     - 0
     - +0.073 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: 317 cells added
   * - eco1-5
     - sizing aimed at 0.3 ns (4 threads)
     - ECO to GDS (layout tool's timing)
     - +0.109 (flow)
     - 0
     - +0.072 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst
   * - eco1-6
     - a7bc1a2 route code, eco_held_route = 1
     - ECO, first route and two repair rounds (stopped in the third)
     - -0.876 (flow)
     - -15.92 (flow)
     - +0.054 (fast, flow)
     - 0
     - 1 (router, round 3)
     - n/a
     - eco1.rst: changed nets routed with every other net held, 1,131 nets by sign-off's count
   * - eco1-7
     - a7bc1a2
     - ECO to GDS (layout tool's timing), frozen and goals of sign-off
     - +0.108 (flow)
     - 0
     - +0.072 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: 71 moved nets given their 1.0 wires back; 1,385 nets rerouted
   * - eco1-8
     - 8476387 with eco_keep_out_of_channels = 1
     - ECO to GDS (layout tool's timing)
     - +0.148 (flow)
     - 0
     - +0.072 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: 30 new cells kept out of the channels between SRAMs; 1,419 nets rerouted by sign-off's count
   * - release-1.1
     - 52b0d8f (clean checkout)
     - GDS of 1.0 and of the ECO, both sign-offs (1.0 PASS, 1.1 FAIL on nets_rerouted)
     - +0.229
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,860,338
     - eco1.rst, release_1.1.rst
   * - release-1.1b
     - f46e335 (clone of c9ffcd9 brought forward), fbb2530 for 1.1's release run
     - GDS of 1.0 and of the ECO, 1.0 release run (PASS), 1.1 plain run (OPEN on nets_rerouted) and release run
     - +0.228
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,860,338
     - eco1.rst, release_1.1.rst
   * - eco1-9
     - acfbe94
     - ECO to GDS with the merged patch (layout tool's timing); the sign-off run on it passed every check up to ``lvs`` and was ended by a restart of the machine before ``drc`` and ``goals``
     - +0.180 (flow)
     - 0
     - +0.073 (fast, flow)
     - 0
     - 0 (router)
     - n/a
     - eco1.rst: 137 cells added, 0 removed; 720 nets rerouted by the ECO stage's count
   * - release-1.1c
     - 67be116 (clean checkout), d4a221b for 1.1's release run
     - GDS of 1.0 and of the ECO, 1.0 release run (PASS), 1.1 plain run with the record (PASS) and release run (PASS), own checks on both (PASS)
     - +0.251
     - 0
     - +0.085 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,859,946
     - eco1.rst, release_1.1.rst
   * - release-1.1d
     - d4a221b (``make release-1.1`` from the working tree of 6a1d83b)
     - release 1.1 rebuilt in ``build/releases/1.1``: GDS, sign-off (PASS), own checks (PASS)
     - +0.251
     - 0
     - +0.085 (fast)
     - 0
     - 0 (DRC deck)
     - n/a
     - releases.rst
   * - cts-1.1a
     - fold RTL, flow of 6a1d83b
     - clock tree, hand-laid and balanced by delay cells (slow, estimated wires)
     - +0.405
     - 0
     - +0.001
     - n/a
     - n/a
     - n/a
     - clock_tree.rst: insertion 3.12 to 3.28 ns, 124 delay cells, 655 hold cells
   * - cts-1.1b
     - fold RTL, trial script
     - clock tree by the builder over the whole of ``clk``, SRAM gates hung in one pass
     - +0.111
     - 0
     - +0.011
     - n/a
     - n/a
     - n/a
     - clock_tree.rst: insertion 2.30 to 2.65 ns, 849 hold cells, 38% less clock power at a uniform activity
   * - cts-a
     - 2.0 RTL (605da97), flow of 6a1d83b
     - clock tree, hand-laid and balanced by delay cells
     - -0.013
     - 0
     - -0.095
     - n/a
     - n/a
     - n/a
     - clock_tree.rst: insertion 4.09 to 4.50 ns, 1,665 hold cells
   * - cts-b
     - 2.0 RTL (605da97), trial script
     - clock tree by the builder, SRAM gates hung in two passes; chosen
     - +0.394
     - 0
     - -0.012
     - n/a
     - n/a
     - n/a
     - clock_tree.rst: insertion 2.09 to 2.31 ns, 270 hold cells; two SRAM gates on ``pclk`` and below a gate (R2-1)
   * - route-2.0a
     - 2.0 RTL, builder tree of cts-b, 1.1's stage timing
     - GDS; sign-off ``slack``, ``clocks``, ``electrical`` and ``power`` on it
     - +0.253 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 7,613 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - n/a
     - sign-off power failed: the peak run fails on the final netlist, since two SRAMs were clocked by ``pclk`` (R2-1); equivalence of the routed netlist failed at their clock pins
   * - route-2.0b
     - 2.0 RTL, SRAM gates on the ``clk`` tree, sign-off's timing in every stage, repair margin 0.15 ns
     - GDS; own power script and sign-off ``power``
     - +0.188 (flow)
     - 0
     - -0.097 (fast, flow)
     - n/a
     - 0 (router)
     - n/a
     - sign-off power 92.42 mW, own script 13.61 mW nominal frame, 85.27 mW peak; global route left -0.59 ns on long nets that sizing could not mend, and hold at fast broke on routed wires between SRAM read-register subtrees
   * - route-2.0c
     - as route-2.0b with repair margins of 0.30 ns, the ECO's useful skew and no SRAM gate moved on routed wires
     - GDS; equivalence of the routed netlist (pass); fill timing and density
     - +0.316 (flow)
     - 0
     - +0.059 (fast, flow)
     - n/a
     - 0 (router)
     - n/a
     - 14 register clocks delayed by the ECO; 358 of 487 pins moved by the placer's own pin placement, found by comparing its LEF with release 1.1's, which led to the list of release 1.0's places
   * - release-2.0a
     - 39960fa (clean checkout)
     - GDS, own checks, sign-off with the record; stopped in ``drc``
     - +0.358 (flow)
     - 0
     - +0.048 (fast, flow)
     - n/a
     - 0 (router)
     - n/a
     - sign-off ``electrical`` failed: one SRAM address pin 1.8 ps over its 0.595 ns slew limit; every other check that ran passed
   * - release-2.0b
     - 0a6c160 (clean checkout); 018c80e for the release run
     - GDS, hand-off views, sign-off with the record (PASS, 29 checks), own checks
     - +0.359
     - 0
     - +0.056 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,026,350 (cells), 56.0%
     - release_2.0.rst: 92.13 mW by sign-off, 13.40 mW nominal frame by the own script
   * - power-2.0
     - 0a6c160
     - ``make power-breakdown`` on the layout of release-2.0b
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_recovery.rst, *Release 2.0 against release 1.1*
   * - fill-2.0
     - 0a6c160
     - fill timing and density on a copy of release-2.0b's layout
     - -0.063 floating, -0.168 grounded (change)
     - n/a
     - -0.014, -0.031 (fast, change)
     - n/a
     - n/a
     - n/a
     - fill.rst, *Release 2.0*
   * - full-place-a
     - 94d99ff
     - placement and trial route, full outline (target 0.60)
     - -2.66 (placed, before repair)
     - -21.4
     - n/a
     - 9,857 (0.7% of the die over 100%)
     - n/a
     - 893,917 (cells after scan)
     - plan.rst, *Compact outline*
   * - compact-place-a
     - 94d99ff with target 0.70
     - placement and trial route, compact outline
     - -2.95 (placed, before repair)
     - -12.0
     - n/a
     - 24,193 (2.1%)
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-place-b
     - as compact-place-a, routability-driven
     - placement and trial route
     - -2.95
     - -12.0
     - n/a
     - 24,193 (2.1%), equal to compact-place-a
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-place-c
     - as compact-place-a, mouths 60 um
     - placement and trial route
     - -0.18 (placed, before repair)
     - -0.5
     - n/a
     - 32,126 (3.9%)
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-place-d
     - target 0.66, mouths 60 um, routability-driven
     - placement and trial route
     - -5.85 (placed, before repair)
     - -107.8
     - n/a
     - 16,279 (1.2%)
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-place-e
     - target 0.66
     - placement and trial route
     - -2.70 (placed, before repair)
     - -39.9
     - n/a
     - 12,994 (1.4%)
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-place-f
     - target 0.63 (94d99ff)
     - placement and trial route
     - +0.08 (placed, before repair); -14.14 on the trial route's wires
     - 0
     - n/a
     - 11,105 (0.7%)
     - n/a
     - 893,917
     - plan.rst, *Compact outline*
   * - compact-a
     - 94d99ff
     - GDS, hand-off views, sign-off, own checks
     - +0.355 (flow, after the ECO)
     - 0
     - +0.060 (fast)
     - 16,495 after the global route's repair; all edges with free tracks
     - 0 (router)
     - 1,007,100 (cells), 65.3% at the start
     - compact.rst: sign-off 30 checks passed, the record not yet written; 90.35 mW, skew 0.368 ns
   * - skew-b
     - 055b515 + taps and balance after global routing
     - detailed route and extraction from release-2.0b's detail placement
     - +0.062
     - 0
     - -0.065 (fast)
     - n/a
     - 0 (router)
     - n/a
     - clock_skew.rst: register skew 0.265 ns at slow, 0.219 ns at fast
   * - skew-e
     - as skew-b + balance in the timing ECO with the setup check
     - timing ECO on the detailed route of skew-b
     - +0.323
     - 0
     - +0.033 (fast)
     - n/a
     - 0 (router)
     - n/a
     - clock_skew.rst: register skew 0.220 ns at slow, 0.195 ns at fast
   * - compact-b
     - dc7a888's stages + taps and both register balances (skew-e's)
     - timing ECO
     - +0.272
     - 0
     - +0.048 (fast)
     - n/a
     - 0 (router)
     - n/a
     - clock_skew.rst: register skew 0.532 ns at slow after the ECO
   * - compact-c
     - as compact-b without the balance after global routing
     - timing ECO
     - +0.316
     - 0
     - +0.039 (fast)
     - n/a
     - 0 (router)
     - n/a
     - clock_skew.rst: 0.402 ns
   * - full-c
     - as compact-c, full outline
     - timing ECO
     - +0.366
     - 0
     - -0.017 (fast)
     - n/a
     - 0 (router)
     - n/a
     - clock_skew.rst: 0.308 ns; hold missed
   * - release-3.0a
     - dc7a888 (clean clone)
     - both levels: GDS, hand-off views, sign-off with the record (PASS, 29 checks each), own checks
     - +0.355 compact / +0.359 full
     - 0
     - +0.060 / +0.056 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,007,112 / 1,026,350 (cells)
     - compact.rst; README: 90.35 / 92.13 mW
   * - release-3.0b
     - 5e7ca1e, on release-3.0a's build
     - release runs of both levels (PASS, 31 checks each)
     - as release-3.0a
     - 0
     - as release-3.0a
     - n/a
     - n/a
     - n/a
     - README, Status
   * - fill-3.0
     - 94d99ff (compact-a's layout, equal to release-3.0a's)
     - fill timing and density, compact outline
     - -0.038 floating, -0.117 grounded (change)
     - n/a
     - -0.007, -0.017 (fast, change)
     - n/a
     - n/a
     - n/a
     - fill.rst, *Compact outline*
   * - ports-place-a
     - 481d825 work tree (registers fixed before global placement, mean of pins)
     - placement and trial route, both levels
     - -0.587 compact / +0.310 full (trial route)
     - n/a
     - n/a
     - 15,110 / 7,724
     - n/a
     - n/a
     - port_registers.rst; 45 registers pushed out of the APB region
   * - ports-place-b
     - 8955140
     - placement and trial route, both levels
     - +0.687 / +0.670 (trial route)
     - n/a
     - n/a
     - 13,353 / 7,896
     - n/a
     - n/a
     - port_registers.rst; farthest port register 109 / 103 um
   * - ports-b
     - 8955140
     - both levels to GDS (one repair round at global route)
     - -1.229 / +0.237 (global route), +0.354 / +0.320 (timing ECO)
     - 0 after the ECO
     - +0.056 / +0.044 (fast, ECO)
     - 18,448 / 9,695 (global route)
     - 0 (router)
     - n/a
     - port_registers.rst; design review P-1 to P-13
   * - ports-place-c
     - 8955140 with an incremental second placement
     - placement, tree and global route, both levels
     - -1.379 / -0.846 (trial route), -0.043 / +0.253 (global route)
     - n/a
     - n/a
     - 14,596 / 8,774 (trial route)
     - n/a
     - n/a
     - port_registers.rst; skew 1.182 / 0.449 ns on the global routes
   * - ports-groute-c
     - 8955140 with a second repair round, on ports-b's tree
     - global route, both levels
     - +0.600 / +0.371
     - 0
     - +0.003 / -0.012 (fast)
     - as ports-b
     - n/a
     - n/a
     - port_registers.rst; compact skew 0.568 ns
   * - ports-groute-d
     - as ports-groute-c, clock retuning after the repair
     - global route, both levels
     - +0.326 / +0.371
     - 0
     - n/a
     - as ports-b
     - n/a
     - n/a
     - port_registers.rst; skew 0.569 / 0.563 ns
   * - ports-groute-e
     - ec83d23's global-route stage, on ports-b's tree
     - global route, both levels
     - +0.583 / +0.558
     - 0
     - +0.002 / -0.012 (fast)
     - as ports-b
     - n/a
     - n/a
     - port_registers.rst; skew 0.571 / 0.498 ns
   * - skew-gates-a
     - ec83d23 with runs/skew_gates_a.patch, on release-3.1a's placements, 4 threads
     - clock tree and global route, both levels
     - +0.204 / +0.484
     - 0
     - +0.003 / +0.001 (fast)
     - 18,231 / 10,144 tracks over the adjusted capacity, none without free tracks
     - n/a
     - 1,802,584 / 1,798,603
     - port_registers.rst; skew 0.482 / 0.646 ns, not taken
   * - skew-gates-c
     - ec83d23 with runs/skew_gates_c.patch, on release-3.1a's placements, 4 threads
     - clock tree and global route, both levels
     - +0.076 / +0.074
     - 0
     - +0.002 / +0.003 (fast)
     - 18,183 / 9,695 tracks over the adjusted capacity, none without free tracks
     - n/a
     - 1,806,051 / 1,800,345
     - port_registers.rst; skew 0.493 / 0.757 ns, not taken
   * - release-3.1a
     - ec83d23 (clean clone)
     - both levels: GDS, hand-off views, sign-off with the record (PASS, 29 checks each; the compact one run again alone after the out-of-memory killer stopped it), own checks
     - +0.311 compact / +0.636 full
     - 0
     - +0.059 / +0.057 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,019,129 / 1,013,039 (cells)
     - port_registers.rst; README: 91.35 / 89.61 mW, skew 0.603 / 0.660 ns
   * - release-3.1b
     - 39fb135, on release-3.1a's build
     - release runs of both levels (PASS, 31 checks each)
     - as release-3.1a
     - 0
     - as release-3.1a
     - n/a
     - n/a
     - n/a
     - README, Status
   * - fill-3.1
     - ec83d23 (release-3.1a's layouts)
     - fill timing, both levels
     - -0.027 / -0.036 floating, -0.063 / -0.110 grounded (change)
     - n/a
     - -0.003 / -0.007, -0.014 / -0.016 (fast, change)
     - n/a
     - n/a
     - n/a
     - fill.rst, *Release 3.1*
   * - release-3.0c
     - a8ffc4a (make release-3.0)
     - both levels; the full level's sign-off killed by the out-of-memory killer
     - compact as release-3.0a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - releases.rst; compact SIGNOFF PASS, 30 checks with the release bars
   * - release-1.0d
     - 7fd1c18 (make release-1.0)
     - GDS, views, sign-off, own checks
     - +0.327
     - 0
     - +0.085 (fast)
     - n/a
     - 0
     - 1,070,900 (cells)
     - releases.rst; SIGNOFF FAIL on the record only
   * - release-1.1e
     - d4a221b (make release-1.1)
     - release 1.0's layout, ECO 1, views, sign-off, own checks
     - as its record
     - 0
     - as its record
     - n/a
     - 0
     - n/a
     - releases.rst; SIGNOFF PASS, 31 checks
   * - release-3.0d
     - a8ffc4a (release-3.0c's export and build)
     - full level: sign-off with the release bars, own checks
     - +0.359
     - 0
     - +0.056 (fast)
     - n/a
     - 0
     - 1,026,400 (cells)
     - releases.rst; SIGNOFF PASS, 30 checks, record 16 of 16
   * - release-1.0e
     - f9d1633 (make release-1.0 from 43aa845)
     - GDS, views, sign-off, own checks
     - +0.327
     - 0
     - +0.085 (fast)
     - n/a
     - 0
     - 1,070,900 (cells)
     - releases.rst; SIGNOFF PASS, 30 checks, record 16 of 16
   * - release-3.1c
     - 3d526bc, on release-3.1a's build
     - release run of the compact level with the skew row in signoff/pending
     - as release-3.1a
     - 0
     - as release-3.1a
     - n/a
     - n/a
     - n/a
     - release_3.1.rst; SIGNOFF PASS, 31 checks
   * - clock-a
     - ec83d23 + split above 400 um, 300 um bound, slew aim 0.20 (from release-3.1a's placements)
     - clock tree, both outlines
     - +0.652 / +0.713
     - 0
     - +0.016 / +0.044
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; 572 / 629 gate copies, 3.3 / 3.7 ns insertion
   * - clock-b
     - as clock-a, split above 1,200 um, slew aim 0.10
     - clock tree
     - +0.712 / +0.654
     - 0
     - +0.072 / +0.006
     - n/a
     - n/a
     - n/a
     - clock_structure.rst
   * - clock-c
     - as clock-b without the split
     - clock tree
     - +0.647 / +0.989
     - 0
     - +0.068 / +0.006
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; 4.2 ns insertion on the compact outline
   * - clock-d
     - as clock-b with a 600 um bound
     - global route
     - -0.608 / +0.542
     - -5.949 / 0
     - +0.002 / +0.002 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.620 / 0.406 ns
   * - clock-e
     - as clock-d without the bound, SRAM gates hung close
     - global route
     - +0.219 / +0.315
     - 0
     - +0.001 / +0.001 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.700 / 0.652 ns
   * - clock-f
     - as clock-d, SRAM gates hung close (release 3.2's settings, 683ed7f)
     - global route
     - +0.385 / +0.438
     - 0
     - +0.003 / +0.002 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.441 / 0.429 ns
   * - clock-g
     - as clock-f, a buffer ahead of each SRAM gate
     - global route
     - +0.353 / +0.312
     - 0
     - +0.000 / +0.001 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.415 / 0.544 ns
   * - clock-h
     - as clock-f, split above 800 um
     - global route
     - -0.007 / +0.492
     - -0.007 / 0
     - +0.002 / +0.001 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.353 / 0.457 ns
   * - clock-i
     - as clock-f, leaf delay cells on the routes
     - global route
     - +0.109 / +0.470
     - 0
     - -0.009 / +0.001 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.438 / 0.375 ns, 507 / 27 delay cells
   * - clock-j
     - as clock-i, SRAM gate clock buffers
     - global route
     - +0.428 / +0.328
     - 0
     - +0.001 / +0.002 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.502 / 0.349 ns
   * - clock-k
     - as clock-j, leaf cells after the retuning
     - global route
     - +0.423 / +0.428
     - 0
     - -0.001 / +0.000 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.475 / 0.351 ns
   * - clock-l
     - as clock-f, SRAM gate clock buffers (release 3.2's full outline, ce19911)
     - global route
     - +0.187 / +0.428
     - 0
     - +0.003 / +0.000 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.475 / 0.351 ns
   * - release-3.2-f
     - 683ed7f, make signoff --record in a clean clone, stopped after the layouts
     - final layout (compact)
     - +0.307 (flow)
     - 0
     - +0.058 (fast, flow)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; compact skew 0.456 ns by the clock report
   * - clock-m
     - ce19911 + cut by the larger part, inner gates first
     - global route
     - +0.357 / -0.116
     - 0 / -0.254
     - +0.002 / -0.002 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; skew 0.505 / 0.381 ns, 21 / 19 copies
   * - release-3.1d
     - 39fb135 (make release-3.1 of 8a82190)
     - both levels: GDS, views, sign-off with the release bars, own checks
     - +0.311 / +0.636
     - 0
     - +0.059 / +0.057 (fast)
     - n/a
     - 0
     - 1,019,100 / 1,013,000 (cells)
     - releases.rst; SIGNOFF PASS, 30 checks each, record 16 of 16
   * - release-3.2a
     - ce19911, make signoff --record in a clean clone
     - both levels: GDS, views, sign-off, own checks
     - +0.309 / +0.321
     - 0
     - +0.060 / +0.061 (fast)
     - n/a
     - 0
     - 1,023,800 / 1,028,900 (cells)
     - release_3.2.rst; SIGNOFF PASS, 29 checks each; register skew 0.451 / 0.338 ns
   * - release-3.2b
     - fa8c262 (full) and 7f4f222 (compact), on release-3.2a's build
     - release runs of both levels
     - as release-3.2a
     - 0
     - as release-3.2a
     - n/a
     - n/a
     - n/a
     - release_3.2.rst; SIGNOFF PASS, 31 checks each, record 16 of 16
   * - hold-n
     - f9951ae + SRAM clock advance 1.0 ns (release-3.2a's full placement)
     - timing ECO, full outline
     - +0.340
     - 0
     - +0.059 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; 582 hold cells, skew 0.427 ns
   * - hold-o
     - f9951ae + SRAM hold margin 0.05 ns
     - timing ECO, full outline
     - +0.298
     - 0
     - +0.058 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; 866 hold cells
   * - hold-p
     - f9951ae + 800 um between tree cells
     - timing ECO, full outline
     - +0.314
     - 0
     - +0.054 (fast)
     - n/a
     - n/a
     - n/a
     - clock_structure.rst; 718 hold cells, skew 0.427 ns, slew 0.375 ns
   * - release-3.3a
     - a8fc045, make signoff --record in a clone (layouts built at 6551bbe, up to date by their hashes)
     - both levels: GDS, views, sign-off, own checks
     - +0.315 / +0.338
     - 0
     - +0.058 / +0.060 (fast)
     - n/a
     - 0
     - 1,016,600 / 1,019,400 (cells)
     - release_3.3.rst; SIGNOFF PASS, 29 checks each; register skew 0.487 / 0.550 ns
   * - release-3.3b
     - dacc3f5 (full) and 8c7dccc (compact), on release-3.3a's build
     - release runs of both levels
     - as release-3.3a
     - 0
     - as release-3.3a
     - n/a
     - n/a
     - n/a
     - release_3.3.rst; SIGNOFF PASS, 31 checks each, record 16 of 16
   * - release-3.2c
     - 7f4f222 (make release-3.2 of 0cd3185)
     - both levels: GDS, views, sign-off with the release bars, own checks
     - +0.309 / +0.321
     - 0
     - +0.060 / +0.061 (fast)
     - n/a
     - 0
     - as release-3.2a
     - releases.rst; SIGNOFF PASS, 30 checks each, record 16 of 16
