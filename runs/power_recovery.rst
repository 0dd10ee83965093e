Power recovery, release 1.1
===========================

Release 1.1 of ``saluda`` draws 113.15 mW in sign-off's power window (the
pursuit of frame 2 of ``+test=peak``) and 29.16 mW averaged over the nominal
frame by ``power/run_power.sh``. Release 2.0 must come to at most 101.8 mW at
sign-off and at most 24.8 mW (15% less) on the nominal frame. This record
shows where release 1.1's power goes and what each change for release 2.0
should save.

All figures are of run power-1.1, on release 1.1's layout of run release-1.1c
(commit 67be116), scripts at the commit that adds this record. They are at
the typical corner (1.2 V, 25 C) with the own power script's views, unless a
column says sign-off.

How the figures are made
------------------------

The own power script ran with two new options. ``--breakdown`` adds an idle
window to each workload, from the end of the pursuit to the next frame's
correlation start, and writes the power of every instance in every window.
``--threads`` sets the simulator's and layout tool's threads::

    power/run_power.sh --netlist /var/cache/saluda-final2-build/eco1/layout/saluda.v \
        --def /var/cache/saluda-final2-build/eco1/layout/10_final.def --sources /work/main \
        --work /var/cache/saluda-h1/power --keep-dumps --breakdown --threads 4

It ended with ``POWER PASS`` and the figures of run release-1.1c (29.16 mW on
the nominal frame, 102.49 mW in ``peak_pursuit``). The other steps are those
of ``make power-breakdown`` in ``power/breakdown.mk``, which takes the layout
folder (``BREAKDOWN_LAYOUT``), the hand-off folder (``BREAKDOWN_HANDOFF``),
the power work folder (``BREAKDOWN_POWER``) and an output folder
(``BREAKDOWN_OUT``):

* ``power/activity.py`` reads both activity dumps and counts, for every
  flip-flop, the rising edges at its ``CLK`` pin and the changes of its
  ``Q`` in each window.
* ``power/breakdown.tcl`` times the layout with sign-off's views (the hand-off
  SDC and SPEF, the platform's cell Liberty) at slow and at fast and writes
  the setup and hold slack of every cell output.
* ``power/breakdown.py`` sums the instance powers by group, unit and clock
  part. It also reads the instance powers of sign-off's run of release 1.1
  (``power/instances.tsv`` and ``report.json`` in
  ``/var/cache/saluda-final2-build/signoff/saluda_eco1``) as one more window,
  which the make target passes when ``BREAKDOWN_SIGNOFF`` names that folder.

The target was not run as a whole. Its steps were run one by one with the
arguments it passes, into ``/var/cache/saluda-h1/breakdown``, and
``make -n`` shows the same commands.

Flip-flops, SRAMs and clock gates are given their unit by name. An unnamed
gate goes to the unit whose flip-flops or SRAM pins it feeds most, as the
cell counts of the design plan (*Size*) do, and a gate that feeds only ports
goes to the unit that drives it. The clock network is every buffer, delay
cell and gate between ``clk`` or ``pclk`` and the register and SRAM clock
pins. In every window the instance powers add up to the layout tool's total
to 0.01 mW. The energy of a register's clock pin is fitted over all 9,029
flip-flops, as internal power against edges and loads a second. It is
0.022 pJ an edge with the own script's views and 0.041 pJ with sign-off's.

Power by phase
--------------

The nominal frame is 27,864 cycles, of which 23,170 are the idle span with
only capture, tracking and the pass-through bus at work. The idle span
therefore sets the nominal average, and the clock network is more than half
of it.

.. list-table:: Power by group and window (mW)
   :header-rows: 1

   * - Group
     - Idle span
     - Correlation
     - Pursuit
     - Nominal frame
     - Peak window
     - Peak window, sign-off
   * - Registers
     - 8.49
     - 18.59
     - 23.17
     - 10.26
     - 25.63
     - 36.34
   * - Logic
     - 2.13
     - 7.80
     - 13.18
     - 3.17
     - 16.19
     - 16.12
   * - Clock network
     - 14.46
     - 20.60
     - 24.32
     - 15.55
     - 24.35
     - 24.01
   * - SRAMs
     - 0.04
     - 1.81
     - 35.26
     - 0.16
     - 36.31
     - 36.67
   * - Leakage
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - **Total**
     - **25.13**
     - **48.82**
     - **95.95**
     - **29.16**
     - **102.49**
     - **113.15**

The first four columns are of the nominal workload and the peak window is
``peak_pursuit`` (1,204 cycles). Sign-off's 10.66 mW more in the peak window
lie almost wholly in the registers. Flip-flop internal power is 31.26 mW at
sign-off against 20.50 mW by the own script, while the clock network
(24.01 against 24.35 mW) and the SRAMs agree. Every register clock edge therefore
counts 1.8 times as much at sign-off, which the sign-off columns below
include.

.. list-table:: Power by unit and window (mW, dynamic and leakage)
   :header-rows: 1

   * - Unit
     - Idle span
     - Correlation
     - Pursuit
     - Nominal frame
     - Peak window
     - Peak window, sign-off
   * - Clock network
     - 14.46
     - 20.61
     - 24.33
     - 15.55
     - 24.36
     - 24.02
   * - ``u_pursuit_ctrl``, slices (SRAMs 33.97 mW at peak)
     - 1.56
     - 1.70
     - 55.84
     - 2.02
     - 57.84
     - 62.82
   * - ``u_pursuit_ctrl``, peak compare
     - 0.00
     - 0.00
     - 4.21
     - 0.07
     - 4.52
     - 5.48
   * - ``u_pursuit_ctrl``, control and sidelobe tables
     - 0.61
     - 0.61
     - 2.87
     - 0.62
     - 3.40
     - 3.88
   * - ``u_pursuit_ctrl``, tap list
     - 0.27
     - 0.27
     - 0.34
     - 0.27
     - 0.36
     - 0.57
   * - ``u_sd_pipe``
     - 4.43
     - 4.42
     - 4.44
     - 4.43
     - 8.03
     - 8.84
   * - ``u_lane_array``, 24 lanes
     - 0.00
     - 10.80
     - 0.01
     - 1.65
     - 0.01
     - 0.01
   * - ``u_lane_array``, group feeds
     - 0.02
     - 2.83
     - 0.02
     - 0.45
     - 0.02
     - 0.04
   * - ``u_lane_array``, control and replica
     - 0.21
     - 1.08
     - 0.21
     - 0.34
     - 0.21
     - 0.42
   * - ``u_header_store``
     - 0.65
     - 3.35
     - 0.59
     - 0.80
     - 0.59
     - 1.17
   * - ``u_tracking``
     - 1.13
     - 1.12
     - 1.13
     - 1.12
     - 1.17
     - 2.21
   * - ``u_config_regs``
     - 0.59
     - 0.59
     - 0.60
     - 0.59
     - 0.59
     - 1.17
   * - ``u_capture``
     - 0.39
     - 0.38
     - 0.38
     - 0.39
     - 0.38
     - 0.66
   * - APB, handshake and resets
     - 0.36
     - 0.36
     - 0.38
     - 0.36
     - 0.38
     - 0.73
   * - ``u_tap_link``
     - 0.21
     - 0.21
     - 0.21
     - 0.21
     - 0.21
     - 0.42
   * - ``u_mbist_ctrl``
     - 0.15
     - 0.16
     - 0.23
     - 0.15
     - 0.23
     - 0.37
   * - ``u_profile_writeback``
     - 0.09
     - 0.33
     - 0.17
     - 0.13
     - 0.19
     - 0.31

The nominal workload's pursuit is 454 cycles. The tables by unit and group,
window by window, are in ``breakdown.rst`` of the output folder.

Clock network
-------------

The tree has 2,612 cells. The register clock pins sit 13 to 19 levels below
``clk`` and the gates 5 to 11 (``clock_10_final.rpt`` of run release-1.1c).
Every part above the gates, and every tap, sees every edge, so its power is
the same in every window.

.. list-table:: Clock network by part (mW, own script's views)
   :header-rows: 1

   * - Part
     - Cells
     - Levels to the registers
     - Idle span
     - Peak window
     - Register clock pins, idle span
     - Register clock pins, peak window
   * - Root and trunk (``clk_entry``, ``clk_trunk_*``)
     - 3
     -
     - 0.16
     - 0.16
     -
     -
   * - Tier branches and pads (``clk_north``, ``clk_centre``, ``clk_south``)
     - 13
     -
     - 0.63
     - 0.63
     -
     -
   * - Balance cells (``clk_delay*``)
     - 273
     -
     - 1.24
     - 1.24
     -
     -
   * - 11 taps with 2,267 ungated registers
     - 635 (399 leaf)
     - 13 to 17
     - 12.12
     - 12.12
     - 6.80
     - 7.05
   * - 39 register gates with 6,673 registers
     - 1,657 (39 gates, 1,148 leaf)
     - 13 to 19
     - 0.08
     - 9.94
     - 0.00
     - 6.02
   * - 14 SRAM gates
     - 14
     - 8 to 12
     - 0.03
     - 0.06
     -
     -
   * - ``pclk`` tree, 89 registers
     - 17
     - 3
     - 0.18
     - 0.18
     - 0.10
     - 0.10

The register clock pins are counted in the registers group above, not in the
clock network. At sign-off the tap registers' pins take 12.72 mW and the
gated registers' 10.87 mW in the peak window, so ungated registers cost
12.0 + 12.7 = 24.7 mW there. Of the taps' 12.12 mW, 6.18 mW is in the 399
leaf buffers that drive register pins and 5.94 mW in the 236 cells above
them. The gated subtrees' cells above the leaves take 4.58 mW in the peak
window.

The table of every gate and tap (gate cell, buffers, leaf buffers, levels,
registers, edges and pin share) is in ``breakdown.rst``. In the peak window
the four slice gates take 1.52 to 2.16 mW each and the hub gate 2.37 mW with
their buffers. The six lane gates take 0.69 to 0.96 mW each in the
correlation and nothing in the pursuit.

Hold buffers
------------

Release 1.1 has 2,008 hold buffers (``hold*``): 595 from the clock tree
stage, 616 from global route, 796 from release 1.0's ECO stage and 1 from
ECO 1. They are 699 ``buf_1``, 69 ``buf_2`` and ``buf_4``, and 1,240 delay
cells (``dlygate4sd1`` 202, ``sd2`` 389, ``sd3`` 649).

.. list-table:: Hold buffers by the pin their chain ends at (mW)
   :header-rows: 1

   * - End of chain
     - Cells
     - Nominal frame
     - Peak window
     - Spare at both corners
     - Their power, peak window
   * - Scan input (``SCD``), alone or with others
     - 1,199
     - 0.046
     - 0.191
     - 897
     - 0.100
   * - SRAM input
     - 544
     - 0.010
     - 0.560
     - 323
     - 0.293
   * - Data input (``D``)
     - 142
     - 0.011
     - 0.026
     - 130
     - 0.018
   * - Logic
     - 123
     - 0.004
     - 0.083
     - 79
     - 0.056
   * - **Total**
     - **2,008**
     - **0.071**
     - **0.860**
     - **1,429**
     - **0.467**

A buffer is spare where its own early delay plus 0.06 ns fits in the hold
slack at its output, at slow and at fast with sign-off's views. That is
judged for each buffer alone, so the spare count is an upper bound for
removing them together. The idle span's hold power is 0.017 mW.

Registers clocked without loading
---------------------------------

``power/activity.py`` counts this from the gate-level activity dump: the
rising edges at each flip-flop's ``CLK`` against the changes of its ``Q``. An
edge without a change is idle, so the idle share is a lower bound on edges
with the enable low. A word is a register without its bit index, and it is
idle on an edge where none of its bits changes. The full table, by unit and
by register, is ``/var/cache/saluda-h1/activity.txt``.

.. list-table:: Register groups by idle share (nominal idle span, 23,170 cycles, and peak window, 1,204 cycles)
   :header-rows: 1

   * - Group
     - Flops
     - Clock
     - Edges a flop, idle span
     - Idle share, idle span
     - Edges a flop, peak window
     - Idle share, peak window
   * - SRAM read registers, 8 banks (``g_banks.u_c[ab]*.dout``)
     - 512
     - tap
     - 23,170
     - 100%
     - 1,204
     - 57%
   * - SRAM read registers, header store (``u_hs*.dout``)
     - 192
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - SRAM read registers, sidelobe tables (``u_slt*.dout``)
     - 64
     - tap
     - 23,170
     - 100%
     - 1,204
     - 19% and 100%
   * - ``u_tracking`` (frame registers, window, ``hdr_word``)
     - 362
     - tap
     - 23,170
     - 99.6% (``symbol_count`` 94%)
     - 1,204
     - 99.8%
   * - ``u_pursuit_ctrl`` hub registers on taps (``gain_*``, ``tap0_mag20``,
       ``pipe_addr``, ``u_list`` sums, ``hit``, ``load``)
     - 234
     - tap
     - 23,170
     - 100%
     - 1,204
     - 82% (``pipe_addr`` 15%)
   * - ``u_config_regs``
     - 200
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - ``u_capture`` (``sample`` loads once in 18 cycles while samples
       arrive)
     - 108
     - tap
     - 23,170
     - 97% (``smp_strobe`` 89%)
     - 1,204
     - 99%
   * - ``u_cdc_handshake`` on ``clk``
     - 86
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - ``u_tap_link``
     - 71
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - ``u_lane_array`` control on taps (``read_addr``, ``step``, pass
       control)
     - 77
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - ``u_mbist_ctrl``
     - 51
     - tap
     - 23,170
     - 100%
     - 1,204
     - 100%
   * - ``u_sd_pipe`` (``west_stage``, ``sd_out``)
     - 272
     - tap
     - 23,170
     - 0% (50% of the bits)
     - 1,204
     - 0%
   * - Pursuit slice datapath (``product_*``, ``partial_*``, ``scaled_*``,
       ``sl_*``), under the slice gates
     - 984
     - gate
     - 2
     - 100%
     - 1,202
     - 20% to 22%
   * - Pursuit candidates and compare (``cmp_*``, ``new_*``, ``cand_*``,
       ``four_*``, ``best_*``), under the slice and hub gates
     - 956
     - gate
     - 0 to 2
     - 100%
     - 1,203
     - 9% to 15% (``best_*`` 92%)
   * - Lanes (``acc_*``, ``result_*``), feeds (``feed_*``, ``copy_*``) and
       ``u_replica``
     - 2,517
     - gate
     - 0
     -
     - 0
     -

In the nominal correlation the lanes' accumulators load on every edge they
receive and the result registers on the 64 edges a group is opened for, so
the lane and result gates already stop them as the plan intends. The
registers that waste clock are those on the taps: 1,995 of the 2,267 ungated
registers load on at most one edge in nine in the idle span, most of them on
none, and only ``u_sd_pipe`` loads on every edge.

Changes
-------

Each estimate below is a saving in mW against release 1.1 by the own script,
with the sign-off figure of the peak window where it differs. The arithmetic
uses the measured powers above. The changes overlap, so the last table
combines them.

(b) RTL clock gating
~~~~~~~~~~~~~~~~~~~~

Put every register group of the table above that sits on a tap and loads on
few edges behind a ``clock_gate`` wrapper, opened by ``scan_en``, with an
enable that is high only in the cycles that load it: the SRAM read registers
(the cycle after the read, 768 flops), ``u_tracking`` (362), the hub
registers on taps (234), ``u_config_regs`` (write strobe, 200), ``u_capture``
(sample strobe, 108), ``u_cdc_handshake`` (86), ``u_tap_link`` (71), the
lane control (77) and ``u_mbist_ctrl`` (51), 1,957 flops in all.

An idle edge of a register saves its clock pin (0.022 pJ, 0.041 pJ at
sign-off) and its share of its tap's cells, the tap's power over its
registers' edges, about 5.4 uW a register at 136.08 MHz. Summed over the
idle edges of each group, with its own tap:

.. list-table:: Saving of RTL clock gating (mW)
   :header-rows: 1

   * - Registers
     - Flops
     - Idle span
     - Peak window
     - Nominal frame
     - Peak window, sign-off
   * - SRAM read registers
     - 768
     - 7.41
     - 4.97
     - 7.31
     - 6.24
   * - ``u_tracking``
     - 362
     - 2.58
     - 2.63
     - 2.59
     - 3.51
   * - ``u_pursuit_ctrl`` hub registers on taps
     - 234
     - 2.10
     - 1.76
     - 2.09
     - 2.23
   * - ``u_config_regs``
     - 200
     - 1.43
     - 1.45
     - 1.43
     - 1.94
   * - ``u_capture``
     - 108
     - 0.76
     - 0.79
     - 0.77
     - 1.05
   * - ``u_cdc_handshake`` on ``clk``
     - 86
     - 0.76
     - 0.77
     - 0.76
     - 0.98
   * - ``u_tap_link``
     - 71
     - 0.62
     - 0.63
     - 0.62
     - 0.80
   * - ``u_lane_array`` control on taps
     - 77
     - 0.61
     - 0.61
     - 0.59
     - 0.80
   * - ``u_mbist_ctrl``
     - 51
     - 0.41
     - 0.41
     - 0.41
     - 0.53
   * - Rest on taps and ``pclk``
     - 128
     - 0.58
     - 0.59
     - 0.58
     - 0.76
   * - **Total**
     - **2,085**
     - **17.26**
     - **14.61**
     - **17.14**
     - **18.85**

These are bounds for enables that are exact. An enable that is high for a
whole phase saves less, by the share of that phase's edges on which the
group does not load, which the activity table gives. The new gate cells
cost about 0.002 mW each when closed (the 39 register gates take 0.08 mW in
the idle span). Finer enables in the gated pursuit datapath, where 10% to
28% of the edges are idle in the pursuit, would add 3.19 mW in the peak
window (4.11 mW at sign-off) and almost nothing on the nominal frame.

(a) Clock tree of fewer, stronger stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit 13 to 19 levels below ``clk``, where a tree with leaves of
8 registers and branches of 8 would need about 7 (the three trunk cells,
the tier branch, the gate or tap, one builder level and the leaf). Two parts of the present tree would go:

* The 273 balance cells (1.24 mW in every window), which a tree with every
  gate and tap at the same depth below its tier branch does not need.
* About half of the power of the cells between the heads and the leaf
  buffers: 5.94 mW in the taps in every window and 4.58 mW under the gates
  in the peak window (0.53 mW on the nominal frame). The taps have 236 such
  cells for 2,267 registers. Branches of 8 need about 36 for the 283 leaves
  of 8. Half, not all, is taken because the stronger cells and the same wire
  length keep part of that power.

That gives 1.24 + 0.5 x 5.94 = 4.21 mW in the idle span,
1.24 + 0.5 x (5.94 + 4.58) = 6.50 mW in the peak window and
1.24 + 0.5 x (5.94 + 0.53) = 4.48 mW on the nominal frame. The clock cells
read the same at sign-off (24.0 against 24.4 mW), so the sign-off saving is
the same. With the gates at the first level below the tier branches, as the
design plan (*Clock tree*) has them, a closed gate stops its whole subtree,
which the gates at levels 5 to 11 now also do. Placing the gates higher
therefore saves the cells above them only, which are in the balance figure.

After (b), most tap cells belong to gated subtrees and stop when idle. The
part of (a) that is left is the balance cells, half the upper cells of the
``u_sd_pipe`` tap share (272 of 2,267 registers, 0.71 mW) and half the
upper cells under the gates while they are open: 1.6 mW in the idle span,
3.9 mW in the peak window and 1.9 mW on the nominal frame.

(c) Fewer hold buffers
~~~~~~~~~~~~~~~~~~~~~~

All 2,008 hold buffers take 0.86 mW in the peak window and 0.071 mW on the
nominal frame, so their removal is worth little power. The spare ones
(1,429, judged one by one) take 0.47 mW in the peak window and 0.045 mW on
the nominal frame, which is the estimate. Most of it is in the 544 buffers
into SRAM inputs, where the flow adds 0.1 ns of hold margin that sign-off
does not ask for, and in the 1,199 on scan inputs, which a scan order that
keeps each chain segment within one leaf of the clock tree would not need.

(d) Timing every stage with sign-off's views and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages repaired against timing about 0.32 ns worse than sign-off's.
Their logs of release 1.0's build show what that repair placed. The repair
in timing-driven placement added 60,412 um2 (6.9% of the cell area), of
which 6,515 ``rebuffer*`` cells remain, and the setup repair of the clock
tree and global route stages upsized 2,874 cells and inserted 1,124
buffers. With sign-off's views, 226
cells above the smallest size and 233 repair buffers sit on paths with 0.32
to 0.64 ns of setup slack at slow, the band that repair to a 0.32 ns pessimism
leaves behind. They take 0.39 and 0.44 mW in the peak window. Sizing those
cells down saves their internal power less that of the smallest size (the
library's internal energy grows about in proportion to the drive), 0.02 mW.
Removing the buffers saves at most their 0.44 mW. The estimate is therefore
0.05 to 0.46 mW in the peak window and under 0.02 mW on the nominal frame.

(e) Sizing for power after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On paths with more than 0.64 ns of setup slack at slow, 3,406 cells are
above the smallest size (3.62 mW in the peak window) and 7,963 repair buffers
remain (8.13 mW, 0.83 mW of it internal). Sizing the cells down saves their
internal power above that of the smallest size, 0.15 mW in the peak window
and 0.02 mW on the nominal frame. Removing the buffers saves at most their
internal power, 0.83 mW, because their load stays on the net. The estimate
is 0.15 to 1.0 mW in the peak window and under 0.3 mW on the nominal frame.
Neither (d) nor (e) counts the smaller input capacitance of a downsized cell.

Combined
~~~~~~~~

.. list-table:: Estimated saving and release 2.0 power (mW)
   :header-rows: 1

   * - Change
     - Idle span
     - Peak window
     - Nominal frame
     - Peak window, sign-off
   * - (b) RTL clock gating of 1,957 tap registers and the rest
     - 17.26
     - 14.61
     - 17.14
     - 18.85
   * - (a) after (b)
     - 1.6
     - 3.9
     - 1.9
     - 3.9
   * - (c) hold buffers
     - 0.01
     - 0.47
     - 0.05
     - 0.47
   * - (d) and (e), upper figures
     - 0.3
     - 1.5
     - 0.3
     - 1.5
   * - **Release 1.1**
     - **25.13**
     - **102.49**
     - **29.16**
     - **113.15**
   * - **Release 2.0, estimate**
     - **6.0**
     - **82.0**
     - **9.8**
     - **88.4**
   * - **Target**
     -
     -
     - **24.8**
     - **101.8**

(b) alone meets both targets on these figures, with 7.5 mW to spare at
sign-off (113.15 - 18.85 = 94.3 mW against 101.8 mW) and 12.8 mW on the
nominal frame (29.16 - 17.14 = 12.0 mW against 24.8 mW). Half of (b)'s
saving would still meet the nominal target. The peak window needs
11.35 mW at sign-off, which is 60% of (b)'s sign-off figure. The SRAM read
registers, ``u_tracking``, the hub registers and ``u_config_regs`` alone
give 13.9 mW there if their enables are exact, and (a) adds 3.9 mW.

What was not measured
---------------------

* The savings are estimates from release 1.1's instance powers and
  activity. No changed netlist or layout was built or measured.
* The activity comes from the own script's simulation without delays, so
  glitch power is left out, as in sign-off's figure. The idle share counts
  an edge that loads an equal value as idle.
* Sign-off's instance powers are of its own window (658,800 to 667,600 ns),
  and its register edge energy is fitted against the edge counts of the own
  script's pursuit window (658,770 to 667,617 ns), 0.5% longer.
* Why sign-off's flip-flop internal power is 1.5 times the own script's with
  the same cell tables (the platform's and the kit's typical Liberty give
  the same ``CLK`` power of ``sg13g2_sdfrbpq_1``) was not found here. The
  cause is given in *Register clock energy at sign-off* below.
* The unit of an unnamed gate is found from its loads, so up to a few
  hundred cells may sit in a neighbouring unit.
* The area of (d) and (e) is given from the stage logs of release 1.0's
  build, not measured on release 1.1.

Release 2.0 against release 1.1
-------------------------------

The same scripts measured release 2.0's layout (run *power-2.0*, ``make
power-breakdown`` on the layout of run *release-2.0b*, commit 0a6c160) with
the same workloads, windows and views. Sign-off's figures are those of run
*release-2.0b*.

.. list-table:: Power by group and window, release 1.1 / release 2.0 (mW, own script)
   :header-rows: 1

   * - Group
     - Idle span
     - Correlation
     - Pursuit
     - Nominal frame
     - Peak window
   * - Registers
     - 8.49 / 3.56
     - 18.59 / 13.55
     - 23.17 / 18.21
     - 10.26 / 5.32
     - 25.63 / 20.70
   * - Logic
     - 2.13 / 2.00
     - 7.80 / 7.76
     - 13.18 / 14.01
     - 3.17 / 3.07
     - 16.19 / 16.98
   * - Clock network
     - 14.46 / 4.11
     - 20.60 / 8.16
     - 24.32 / 10.91
     - 15.55 / 4.84
     - 24.35 / 10.95
   * - SRAMs
     - 0.04 / 0.04
     - 1.81 / 1.82
     - 35.26 / 35.24
     - 0.16 / 0.16
     - 36.31 / 36.29
   * - **Total**
     - **25.13 / 9.72**
     - **48.82 / 31.30**
     - **95.95 / 78.38**
     - **29.16 / 13.40**
     - **102.49 / 84.94**

Leakage stays at 0.01 to 0.02 mW. The nominal frame's average fell by
54% (target 15%) and the peak window by 17% by the own script; sign-off's
figure of the peak window is in the release record. The clock network now
draws 4.1 mW in the idle span against 14.5 mW, and the registers' own clock
power (counted with the registers) 3.6 mW against 8.5 mW: the gates stop
the registers that did not load, and the tree that fed them.

.. list-table:: Clock network by part, release 1.1 / release 2.0
   :header-rows: 1

   * - Part
     - Cells
     - Idle span (mW)
     - Peak window (mW)
   * - Root, trunk and the branches above the gates
     - 16 / 219
     - 0.79 / 3.73
     - 0.79 / 3.73
   * - Taps of the ungated registers (2,267 / 589 registers)
     - 635 / part of the row above
     - 12.12 / included above
     - 12.12 / included above
   * - Register gates and their subtrees (39 / 66 gates with registers)
     - 1,657 / 2,014
     - 0.08 / 0.17
     - 9.94 / 6.98
   * - Balance and delay cells
     - 273 / 21
     - 1.24 / 0.09
     - 1.24 / 0.09
   * - SRAM gates
     - 14 / 14
     - 0.03 / 0.03
     - 0.06 / 0.06
   * - ``pclk`` tree
     - 17 / 29
     - 0.18 / 0.09
     - 0.18 / 0.09

In release 2.0 the builder's tree has no taps: the 589 registers that no
gate stops (the pass-through bus, the tap list's control, the lane control
and a few small groups) hang from the tree above the gates, whose 219 cells
include their leaf buffers. The gated subtrees' cells draw 0.17 mW in the
idle span, where their gates are shut. 15 of the 81 gates drive no register
of their own at the count's resolution (the SRAM gates and gates below other
gates), so 66 are listed.

.. list-table:: Hold buffers, release 1.1 / release 2.0
   :header-rows: 1

   * - 
     - Cells
     - On SRAM inputs
     - Elsewhere
     - Nominal frame (mW)
     - Peak window (mW)
   * - Release 1.1
     - 2,008
     - 544
     - 1,464
     - 0.071
     - 0.860
   * - Release 2.0
     - 1,421
     - 832
     - 589
     - 0.044
     - 1.123

The hold buffers away from the SRAMs fell from 1,464 to 589, most of them
on scan inputs. Those at the SRAM inputs rose from 544 to 832, because the
routed SRAM leads came out at 0.46 to 0.90 ns at slow (0.03 to 0.41 ns at
fast) where 0.8 ns is aimed at (the routed stages only trim a lead that is
too long), and they toggle with the SRAM addresses and data in the pursuit:
the hold buffers draw 0.26 mW more at peak.

What each change gave
~~~~~~~~~~~~~~~~~~~~~

* (b) RTL gating and (a) the builder's tree, together: the clock network
  fell by 10.4 mW in the idle span and 13.4 mW at peak, and the registers
  by 4.9 mW in both. The estimate was 17.3 and 18.5 mW for (b) with (a).
* (c) Hold buffers: 587 fewer, but 0.26 mW more at peak, as above.
* (d) Sign-off's timing in every stage: the routed stages now read within
  a few ps of sign-off (``runs/runs.rst``, runs *route-2.0c* and
  *release-2.0b*), and the repairs aim at the +0.30 ns that sign-off must
  read, so they repair neither less nor more than the target needs.
* (e) Power recovery by sizing after routing resized no cell on release
  2.0's layout: the paths with slack carry cells that the earlier stages
  had not upsized. On release 1.0's layout it saved 0.20 mW of 169 mW at a
  uniform activity.
* The logic rose by 0.8 mW at peak: the useful skew and the setup repair at
  the higher margin added buffers on the slice datapaths.

Register clock energy at sign-off
---------------------------------

Sign-off's power check and the own script read the same cell tables and,
given the same activity, agree on everything but the flip-flops. The cause
is the way the flip-flops' state-dependent tables are added up. The kit's
``sg13g2_sdfrbpq`` cells give each of the inputs ``CLK``, ``D``, ``SCD`` and
``SCE`` several internal-power tables with a ``when`` condition and one
default table without a condition. The conditions of ``CLK`` are the states
in which ``Q`` keeps its value (``D*!SCE*Q``, ``!D*!SCE*!Q``, four scan states
and reset). An edge that changes ``Q`` is charged to the ``CLK`` to ``Q``
table of the output. In Liberty the default table stands for the states
that no condition covers, and the layout tool of the own script uses it
that way. Sign-off's timer (OpenROAD, in the sign-off power step) weights
each conditional table by the share of time in its state and then adds the
default table in full. A clock edge at a register that holds its value is
therefore counted twice at sign-off, and a ``D`` toggle one and a half
times. Sign-off's flip-flop figure is high by that amount, and the own
script's register figures stand.

The comparison did find one fault of the own script. It read the functional
constraints without the built tree, so the clocks stayed ideal and every pin
of the clock network was looked up at a slew of 0 ns. That lies below the
first index of the tables (0.0186 ns) and is extrapolated. The clock pin
energy came out 1.7% high, the opposite way to sign-off's difference.

Term by term
~~~~~~~~~~~~

Two registers of release 2.0 (run release-2.0b) in the peak window are
compared: ``u_sd_pipe.sd_out[0]``, which hangs from the tree above the
gates, and ``u_pursuit_ctrl.g_slice[0].u_slice.product_i[10]``, behind the
slice gate ``g_slice[0].u_slice.u_gate``. Both are ``sg13g2_sdfrbpq_1``,
with ``SCE`` low and ``RESET_B`` high throughout. Each cell gives the first
register, then the second. Sign-off's terms are taken from its timer's
trace of each pin (``set_debug power 2`` on sign-off's own inputs). The
layout tool's terms were split by setting the activity of ``D``, ``SCD`` and
``Q`` to zero in turn, with sign-off's activity given to every pin.

.. list-table:: Internal power of one flip-flop, peak window of release 2.0
   :header-rows: 1

   * - Term
     - Own script, as released
     - Own script, fixed
     - Sign-off
   * - Liberty
     - the kit's ``sg13g2_stdcell_typ_1p20V_25C.lib`` (revision 0.1.4)
     - the same
     - the layout platform's copy (revision 0.1.3), whose power tables of
       ``sg13g2_sdfrbpq_1`` are the kit's
   * - Corner
     - typical, 1.2 V, 25 C
     - the same
     - the same
   * - Tables at ``CLK``
     - the pin's own ``rise_power`` and ``fall_power`` (one-dimensional in
       the ``CLK`` slew), seven with ``when`` and one default
     - the same
     - the same
   * - Weight of the two held-``Q`` tables
     - 0.25 and 0.25 / 0.19 and 0.32
     - the same
     - the same
   * - Weight of the default table
     - 0.50 / 0.49 (the states not covered)
     - the same
     - 1
   * - Slew at ``CLK``, rise and fall (ns)
     - 0 and 0 (ideal clock)
     - 0.047 and 0.037 / 0.047 and 0.038
     - 0.045 and 0.036 / 0.045 and 0.036
   * - Load index of the ``CLK`` tables
     - none (the tables have no load index)
     - none
     - none
   * - Load of ``Q`` for the ``CLK`` to ``Q`` table (pF)
     - 0.014 to 0.016 / 0.030 to 0.032
     - the same
     - 0.015 / 0.031
   * - ``CLK`` transitions per cycle
     - 2
     - 2 (1,204 and 1,202 rising edges in 1,204 cycles, with their falls)
     - 2 (272.16 M per second)
   * - Default table, mean of rise and fall (fJ)
     - 11.01
     - 10.82
     - 10.83
   * - ``CLK`` energy per cycle (pJ)
     - 0.0220 / 0.0220
     - 0.0216 / 0.0216
     - 0.0325 / 0.0326
   * - ``CLK`` energy per cycle of a register that holds its value (pJ)
     - 0.0217
     - 0.0213
     - 0.0430
   * - ``CLK`` pin power (uW)
     - 2.99 / 2.99
     - 2.94 / 2.94
     - 4.42 / 4.44
   * - ``Q`` internal power (uW)
     - 1.46 / 0.62 (the ``!SCE`` table)
     - about the same
     - 1.95 / 0.83 (the ``!SCE`` table at 2/3, the default at 1/3)
   * - ``D`` internal power (uW)
     - 2.75 / 1.15
     - the same
     - 4.14 / 1.73
   * - ``SCD`` internal power (uW)
     - 2.73 / 1.14 (default table)
     - the same
     - 2.73 / 1.14
   * - Internal power of the register (uW)
     - 9.94 / 5.90
     - 9.88 / 5.84
     - 13.23 / 8.13

The own script's ``CLK`` term of the first register by hand: the three
tables at 0 ns give 11.13 fJ (``D*!SCE*Q``), 10.84 fJ (``!D*!SCE*!Q``) and
11.01 fJ (default) for the mean of rise and fall, so a cycle costs
2 x (0.25 x 11.13 + 0.25 x 10.84 + 0.50 x 11.01) = 21.99 fJ, and at
136.09 MHz that is 2.993 uW. The layout tool reports 2.993 uW (9.936 uW
less 2.754, 2.729 and 1.460 uW for ``D``, ``SCD`` and ``Q``). Sign-off's
trace of the same pin adds the default in full::

    power:  CLK ((D*RESET_B)*!SCE)*Q  0.27  0.25  1.10e-14  7.45e-07 no pg_pin
    power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.27  0.25  1.07e-14  7.25e-07 no pg_pin
    power:  CLK   0.27  1.00  1.08e-14  2.95e-06 no pg_pin

The fixed script's figures of both registers come from its instance powers
of run power-2.0b. Their activity is the own dump's, which differs from
sign-off's by less than 0.3% in these registers' power.

Whole block
~~~~~~~~~~~

The layout tool was given sign-off's activity of run release-2.0b on every
pin and sign-off's parasitics, with the clocks propagated. Sign-off's trace
of every pin gives the excess of its default tables, summed over the
9,043 flip-flops.

.. list-table:: Peak window of release 2.0 with sign-off's activity (mW)
   :header-rows: 1

   * - Group
     - Sign-off
     - Layout tool
     - Difference
     - Default tables added in full at sign-off
   * - Registers
     - 27.83
     - 20.54
     - 7.29
     - 7.28 (``CLK`` 4.92, ``D`` 1.82, ``Q`` 0.54)
   * - Clock network
     - 10.75
     - 10.75
     - 0.00
     -
   * - Logic
     - 16.90
     - 16.86
     - 0.05
     -
   * - SRAMs
     - 36.64
     - 36.64
     - 0.00
     -
   * - **Total**
     - **92.13**
     - **84.79**
     - **7.34**
     - **7.28**

With its own extraction the layout tool reads 85.16 mW, and with the ideal
clocks of the released script 85.40 mW. The fit of ``power/breakdown.py``
over all registers gives nearly the ratio of release 1.1 (1.75 against
1.86)::

    breakdown: peak_idle: 13.26 mW over the cells against 13.26 mW in the group report, register clock edge 0.0214 pJ, load 0.0486 pJ
    breakdown: peak_pursuit: 84.70 mW over the cells against 84.70 mW in the group report, register clock edge 0.0224 pJ, load 0.0473 pJ
    breakdown: signoff_pursuit: 92.13 mW over the cells against 92.13 mW in the group report, register clock edge 0.0393 pJ, load 0.0517 pJ

Fix and figures
~~~~~~~~~~~~~~~

``power/workload_power.tcl`` now sets the constraints' ``clock_tree_built``
flag before it reads them, so the clocks are propagated through the routed
tree and every clock pin is looked up at its own slew. Nothing else in the
scripts changed, and the count of the state tables is kept.

Release 2.0 was read again from the layout of run release-2.0b, with its
sources, as run *power-2.0b*::

    power/run_power.sh --netlist /var/cache/rel20/src/build/layout/saluda.v \
        --def /var/cache/rel20/src/build/layout/10_final.def \
        --sources /var/cache/r30-power/src20 --work /var/cache/r30-power/2.0 \
        --keep-dumps --breakdown --threads 2

It ended with ``POWER PASS``. The steps of ``make power-breakdown`` were then
run one by one into ``/var/cache/r30-power/2.0/breakdown``, with sign-off's
instance powers of run release-2.0b.

Release 1.1's layout was rebuilt from commit d4a221b in
``/var/cache/r30-power/r11/src`` with ``nice -n 10 make layout eco1-gds
THREADS=8``, which took 29 minutes. The ECO stage's log repeats that of run
release-1.1c line for line where *Functional ECO 1* quotes it (137 cells
added, 213 nets rerouted, restore checks with 1,204, 240, 22 and 5
violations, setup +0.180 ns at slow). It was read as run *power-1.1b*,
with the bench and constraints of the ECO's own checks::

    power/run_power.sh --netlist /var/cache/r30-power/r11/src/build/eco1/layout/saluda.v \
        --def /var/cache/r30-power/r11/src/build/eco1/layout/10_final.def \
        --sources /var/cache/r30-power/r11/src/build/eco1/verif/sources \
        --work /var/cache/r30-power/1.1 --breakdown --threads 2

It ended with ``POWER PASS``. The released ``workload_power.tcl`` was run once
more on the same dumps of the rebuilt layout and gave 29.16 mW on the nominal
frame and 102.49 mW in the peak window, the figures of run power-1.1, so the
rebuilt layout stands for the released one and the fix alone moves the
figures below.

.. list-table:: Nominal frame and peak window before and after the fix (mW)
   :header-rows: 1

   * - Release and window
     - Before
     - After
     - Sign-off
   * - 1.1, nominal frame
     - 29.16 (power-1.1)
     - 28.97 (power-1.1b)
     -
   * - 1.1, peak window
     - 102.49 (power-1.1)
     - 102.19 (power-1.1b)
     - 113.15 (release-1.1c)
   * - 2.0, nominal frame
     - 13.40 (release-2.0b)
     - 13.31 (power-2.0b)
     -
   * - 2.0, peak window
     - 84.94 (release-2.0b)
     - 84.70 (power-2.0b)
     - 92.13 (release-2.0b)

The fix lowers the registers and the clock network about equally (peak
window of release 1.1 by 0.15 and 0.16 mW, of release 2.0 by 0.15 and
0.09 mW), and leaves the logic and the SRAMs as they were. The targets of
release 2.0 (24.8 mW on the nominal frame, 101.8 mW at sign-off) are met
as before. The savings estimated above from release 1.1's figures were not
worked out again.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Which count is right for the states in which ``Q`` changes is a question
  of the kit's characterization. The own script follows Liberty's rule for
  the default table. The ``SCD`` default table is counted by both tools
  while ``SCE`` is low, a state for which the kit gives no table of its
  own. It makes up 3.05 mW of sign-off's registers in the peak window of
  release 2.0, and the layout tool counts it in the same way in the two
  registers above.
* Only ``sg13g2_sdfrbpq_1`` was taken apart term by term. The excess of
  ``sg13g2_sdfrbpq_2`` (0.45 mW) comes from sign-off's trace alone.
* Sign-off's figure was not corrected. The grid report still sizes the grid
  for the higher figure, which is sign-off's.
