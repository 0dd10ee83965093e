Cells, hold repair, clock balance and the APB region
====================================================

Synthesis of the frozen RTL gives 42,823 standard cells, and the routed block
of commit dcf273a held 58,395. ``make cell-report`` (``flow/cell_report.tcl``)
counts the cells of every checkpoint by class and stage. Only one class was
far over the plan: 4,664 hold cells against the 1,500 delay cells that the
plan budgets for the SRAM inputs (review finding R9).

Hold cells
----------

Two causes stood behind the hold cells.

* The layout tool's hold repair also pads paths that already meet hold, at
  each of its three calls (clock tree, global route, ECO). The ECO of dcf273a
  found 4 endpoints under zero (worst -0.014 ns) and inserted 1,531 hold
  buffers, 1,214 of them on scan inputs. A Q-to-scan-input link carries only
  the clock-to-Q delay, so such ends sit just above zero and got padded.
* The SRAM clock lead that the hold check sees was far less than the 0.5 ns
  that the balance built at slow, because the 5% derates act on some 2.5 ns
  of clock path that an SRAM and its registers do not share. At fast the
  check saw -0.04 to 0.11 ns with the hold cells taken out, and each SRAM
  input took about two delay cells.

The fixes: the clock-tree and global-route stages repair only the hold paths
that miss (a hook in ``tools/``), the ECO repairs every path under 0.06 ns on
the extracted wires, and the SRAM clock lead is built at 0.8 ns. Trial runs
from the same placement, on the flow's own extracted timing, led there:

.. list-table:: Trial repairs from the placement of dcf273a (flow timing at the ECO)
   :header-rows: 1

   * - Variant
     - Hold cells (SRAM / elsewhere)
     - Setup WNS
     - Hold WNS fast
   * - As built
     - 4,664 (1,364 / 3,300)
     - -0.034
     - +0.057
   * - Missed paths only
     - 1,664 (1,147 / 517)
     - +0.014
     - +0.001
   * - And an ECO margin of 0.04 ns
     - 1,915 (1,180 / 735)
     - +0.014
     - +0.030
   * - And an SRAM lead of 0.8 ns
     - 1,426 (700 / 726)
     - +0.052
     - +0.013

An SRAM lead of 1.0 ns took the SRAM hold cells to 490 but left SRAM address
setup at -0.64 ns before repair at global route, so 0.8 ns stands. The ECO
margin of 0.06 ns leaves about 0.05 ns after the touched nets are routed
again.

Clock balance
-------------

With the 0.8 ns lead, the register arrivals spread to 0.688 ns at slow
(extracted, commit d4d5b28). Three subtrees, one writeback head, the lane
feed gate and slice 3's gate, came out 0.4 ns late, and the path showed why::

    0.23    8.33 ^ clk_south_0_115838/X (sg13g2_buf_16)
    0.43    8.76 ^ fanout19641/X (sg13g2_buf_1)
    0.31    9.07 ^ u_pursuit_ctrl.g_slice[3].u_slice.u_gate.u_cell/GCLK (sg13g2_slgcp_1)

An antenna diode on two branch nets that drove 8 loads, the library's limit,
made the ECO's repair put an ``sg13g2_buf_1`` into each. The branch trees now
drive at most 7 loads, and the ECO runs one balance round on the extracted
wires before its repair (6 delay cells added in the run below).

APB region
----------

The ``pclk`` registers stood up to 250 um west of the south-east corridor,
drawn towards the core-side payload of the handshake. An inclusive region east
of the south bank row now holds the 89 ``pclk`` registers and the 171 cells
that serve only them; all 89 lie inside it.

Before and after
----------------

Before is the whole run of commit dcf273a. After is the layout of commit
fa00f0d, with sign-off groups power, ir, slack, clocks and electrical. The
release run's figures are in ``release.rst``.

.. list-table:: Cells by class at the final checkpoint
   :header-rows: 1

   * - Class
     - dcf273a
     - fa00f0d
     - Plan
   * - Synthesis logic
     - 30,870
     - 30,830
     -
   * - Scan flops
     - 9,003
     - 9,003
     -
   * - Tie cells
     - 1,552
     - 1,552
     -
   * - Placement repeaters
     - 6,254
     - 5,714
     -
   * - Port buffers, scan-enable, reset and test trees
     - 1,863
     - 1,892
     -
   * - Slew, load and fanout repair
     - 1,048
     - 1,089
     -
   * - Clock tree (trunk, taps, builder, balance cells)
     - 2,574
     - 2,559
     -
   * - Setup repair
     - 417
     - 919
     -
   * - Hold cells, SRAM inputs
     - 1,364
     - 632
     - up to 1,500
   * - Hold cells, elsewhere
     - 3,300
     - 1,375
     - none planned
   * - Standard cells without fill
     - 58,395
     - 55,675
     - 64,000 locked

.. list-table:: Margins (sign-off, extracted, 5% OCV)
   :header-rows: 1

   * - Figure
     - dcf273a
     - fa00f0d
   * - Setup at slow, func and mbist
     - +0.315 ns
     - +0.327 ns
   * - Hold at fast, func
     - +0.089 ns
     - +0.085 ns
   * - Removal on ``presetn`` in shift at fast
     - +0.066 ns
     - +0.152 ns
   * - Register clock skew, slow / fast (own report)
     - 0.413 / 0.279 ns
     - 0.402 / 0.179 ns
   * - Port-register skew of ``clk`` at slow (sign-off)
     - 0.262 ns
     - 0.135 ns
   * - SRAM clock lead at fast
     - 0.07 to 0.29 ns
     - 0.25 to 0.37 ns
   * - ``pclk`` registers inside the corridor
     - part
     - 89 of 89

Func hold at fast is 4 ps thinner than before, on a lane-to-lane path
(``u_lane_array.g_group[1].g_lane[1].u_lane.acc_q[10]`` to
``g_group[2].g_lane[3].u_lane.result_q``), with 2,657 fewer hold cells. The
global register skew stays near 0.4 ns at slow because the three tiers'
gated subtrees differ in depth; the port registers, whose skew the
specification bounds, are at 0.135 ns against 0.5.
