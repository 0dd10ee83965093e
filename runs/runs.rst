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
