Closure in every mode
=====================

This run rebuilt the layout from the frozen RTL (commit 20c4786) with the
flow of commit 449d792, and read it with the sign-off timing and layout
checks (``slack``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``,
``clocks``, ``routing``, ``grid``, ``antenna``, ``placement``, ``macros``).
DRC, LVS, power and IR were left to the whole run that follows.

Causes and fixes
----------------

* **Shift-mode reset recovery, -2.29 ns on 303 endpoints.** The path ran from
  ``rst_n`` through the test-mode bypass and 30 or more repair buffers in
  series to the ``RESET_B`` pins of the tap link and tracking registers,
  against the 7.348 ns crossing bound. In shift the tester drives the resets
  on the 40 ns clocks, so they are now ordinary inputs with the shift budget
  there, and the asynchronous bound applies in func and mbist only.
  Detailed placement removes the placer's buffer chains from the reset nets
  and builds each as a clustered tree (fan-out 8 at most, 951 loads in three
  levels for the core reset, in place of 217 placer cells). Repair now runs
  in six scenes (each mode at slow and fast) instead of func alone.
* **113 ports without a buffer.** Every port is buffered at detailed
  placement, and the inputs held by case analysis (``test_mode``,
  ``scan_en``, ``mbist_en``) get buffers of their own; ``scan_en`` drives a
  tree of 9,056 loads in four levels.
* **Clock slew of 300 ps at typical behind gated branches, and a tree of the
  builder's own shape.** A trunk laid by the flow runs from the north entry
  through a repeater to the middle of the lane band and branches to the three
  tiers. All 53 clock gates hang at the first level below it, every SRAM's
  gate among them, and the ungated registers are gathered into 11 taps. The
  tree builder works only below the gates, the taps and ``pclk``. Delay
  cells ahead of the early subtrees balance them and hold the SRAM clock pins
  about 0.5 ns ahead at slow. On the same netlist the builder's own tree
  gave 0.94 ns of skew at slow and -0.295 ns after the ECO.
* **Optimistic wire estimates.** Placement left 2.3 mm nets and 0.4 pF
  drivers. The flow estimates wires from the extraction rules from the
  floorplan on.
* **Run-to-run movement of about 0.3 ns.** Threads, placement seed and router
  seed are fixed; two runs from the same inputs gave identical DEFs at every
  stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (route-1)
     - This run (route-2)
   * - Setup, func and mbist, slow / typ / fast (ns)
     - +0.087 at slow
     - +0.315 / +1.879 / +2.443
   * - Hold, func and mbist, slow / typ / fast (ns)
     - +0.061 at fast
     - +0.209 / +0.166 / +0.089
   * - Shift recovery / setup / hold / removal (ns)
     - -2.29 / n/a / n/a / n/a
     - +24.4 / +22.3 / +0.089 / +0.066
   * - Electrical
     - 113 ports without a buffer
     - pass
   * - clk insertion, slow (ns), mean and skew
     - 2.03, 0.40
     - 2.79, 0.41
   * - clk insertion, fast (ns), mean and skew
     - n/a, 0.26
     - 1.20, 0.28
   * - SRAM clock lead over the registers, slow / fast (ns)
     - 0.36-0.60 / 0.15-0.23
     - 0.30-0.61 / 0.07-0.29
   * - Global-route edges over the adjusted capacity (all with free tracks)
     - 6,052
     - 2,873
   * - Router DRC markers / antenna violations
     - 0 / 0
     - 0 / 0
   * - Cells and macros, utilization
     - 1.82 mm2, 55%
     - 1.88 mm2, 58%

Tier densities after placement were 28.4% north, 54.8% centre and 40.8%
south, within the plan's 55%.

What is left
------------

* The clock balance works from estimates, so extraction still leaves
  0.41 ns of skew at slow; it costs about 220 delay cells and 0.4 ns of
  insertion delay.
* The SRAM lead shrinks with the corner: at fast it is only 0.07 to 0.29 ns,
  so the plan's 0.5 ns is met at slow only. Hold into the SRAMs is met at
  fast with this lead.
* The thinnest margins are shift removal on ``presetn`` (+0.066 ns at fast)
  and fast hold (+0.089 ns).
* The ``pclk`` registers lie at x = 1,693 to 1,998 um, partly outside the
  south-east corridor.
