Port registers by their pins
============================

Release 3.1 places the 456 registers behind the signal ports, and the reset
synchronizers, next to their pins on both outlines (design plan, *Port
registers*). These runs chose how, and judged each choice at placement and
global route before the release run. The trials reused release 3.0's
synthesis and floorplan, which the change does not touch.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Farthest register from its pin, compact / full (um)
     - Overflow, compact / full (tracks)
     - Setup at slow, compact / full (ns)
     - Register skew at slow, compact / full (ns)
   * - *ports-place-a*
     - Registers fixed before global placement, at the free place nearest
       to the mean of their pins
     - 260 / 269 (the APB region pushed out every register that was not in
       its group)
     - 15,110 / 7,724 (trial route after placement)
     - -0.587 / +0.310 (trial route)
     - n/a
   * - *ports-place-b*
     - As *ports-place-a*, at the place whose farthest pin is nearest,
       registers of several pins first, and the registers in the APB region
       added to its group (commit 8955140)
     - 109 / 103
     - 13,353 / 7,896 (trial route)
     - +0.687 / +0.670 (trial route)
     - n/a
   * - *ports-b*
     - *ports-place-b* through the tree, global route, detailed route and
       timing ECO
     - as *ports-place-b*
     - 18,448 / 9,695 (global route after the tree)
     - -1.229 / +0.237 (global route), -0.697 / +0.362 (detailed route),
       +0.354 / +0.320 (timing ECO)
     - 0.61 / n/a (final, design review P-1)
   * - *ports-place-c*
     - A first global placement as release 3.0's, then the registers moved
       and fixed, and an incremental global placement
     - 96 / 93 (before legalization)
     - 14,596 / 8,774 (trial route), 11,088 on the full outline's global
       route
     - -1.379 / -0.846 (trial route), -0.043 / +0.253 (global route, two
       repair rounds)
     - 1.182 / 0.449 (global route)
   * - *ports-groute-c*
     - *ports-b*'s clock tree, global route with a second repair round
     - as *ports-place-b*
     - as *ports-b*
     - +0.600 / +0.371 (global route)
     - 0.568 / n/a
   * - *ports-groute-d*
     - As *ports-groute-c*, and the layout tool's clock-tree retuning after
       the repair, judged by worst slack
     - as *ports-place-b*
     - as *ports-b*
     - +0.326 / +0.371
     - 0.569 / 0.563 (only the ``pclk`` round was kept)
   * - *ports-groute-e*
     - As *ports-groute-c*, with the retuning ahead of the repair, judged
       by skew against 0.30 ns (commit ec83d23)
     - as *ports-place-b*
     - as *ports-b*
     - +0.583 / +0.558
     - 0.571 / 0.498

The skew figures are the clock report's (``flow/clock_report.tcl``) on each
run's global-route checkpoint, and the overflow is the global router's total.

Placement
---------

In run *ports-place-a* the legalizer moved 45 APB and BIST registers out of
the APB region, up to 269 um from their pins, because the region is a fence
to every cell outside its group. The registers that land in the region now
join its group. The tap link's registers, which ``tap_ready`` reaches as well
as their own pins, came out up to 140 um from ``tap_ready``. They are now
placed first and at the place whose farthest pin is nearest, which took the
worst register on both outlines to 109 um after detailed placement.

Fixed before global placement, the registers draw their logic after them.
On both outlines the pursuit controller's tap list and the link's
multiplexer move to the north-west corner, the BIST controller moves into the
hub and the ``hdr_word`` registers of ``u_tracking`` follow the tap link west
(design review P-1 to P-3). The full outline gains from it (7,896 tracks of
overflow on the trial route against 9,857 for release 3.0's placement), the
compact one loses (13,353 against 11,105). Run *ports-place-c* kept release
3.0's arrangement instead, with a second, incremental placement after moving
the registers. Its wires from the port registers back to their units cost
1.5 to 2.1 ns on the trial route, and its compact global route read 1.18 ns
of register skew, so it was not taken.

Global route
------------

In run *ports-b* the global route's repair reached +0.364 ns at slow on the
compact outline, and legalizing its 682 new buffers and routing them again
took that to -1.229 ns:

::

    final |  118 | 1877 | 682 | 0 | 67 | +0.2% | 0.364 | 0.0 | 0 | u_mbist_ctrl.mismatch\[1\]$_DFF_PP0_/D
    timing func_slow  setup wns  -1.229 tns    -8.298  hold wns   0.079 tns     0.000

The detailed route still read -0.697 ns, and only the timing ECO, which sizes
and delays register clocks, took it to +0.354 ns. A second repair round on
the new routes (run *ports-groute-c*) reaches +0.600 ns on the compact
outline and +0.371 ns on the full one.

Clock skew
----------

The compact outline's register skew at slow reads 0.57 ns on the global
routes in every trial that keeps the arrangement of *ports-place-b*, against
0.368 ns for release 3.0 and the target of 0.40 ns. The latest registers
differ from run to run (``hdr_word`` behind ``u_tracking.u_gate_update`` in
*ports-b*, the south writeback heads in *ports-groute-c*), and the earliest
are ``u_tracking``'s, so the spread comes from the tree's routes round the
SRAM rows (``runs/clock_skew.rst``) over clock-gate groups that the port
registers stretch. The layout tool's clock-tree retuning on the global routes
kept no round for ``clk`` on the compact outline, judged either by worst
slack or by skew, and took the full outline from 0.563 to 0.498 ns. It stays
in the flow for that.

Release run
-----------

Run *release-3.1a* (``make signoff SIGNOFF_ARGS=--record`` of commit ec83d23
in a clean clone) placed the registers as in *ports-place-b*, with the two
global-route changes of *ports-groute-e*. The port-register measure on the
final layouts:

::

    saluda_compact                                   saluda
    interface     ports  registers  median um  max um  over   median um  max um  over
    samples       25     26         44.1       62.2    0      42.3       57.8    0
    tap link      67     71         70.9       107.6   0      75.6       103.4   0
    sd_in         136    136        97.2       122.1   0      90.0       115.4   0
    sd_out        136    136        80.9       100.7   0      70.3       92.8    0
    APB           81     80         59.0       74.7    0      58.7       76.2    0
    irq           1      1          77.4       77.4    0      71.6       71.6    0
    mbist status  2      2          75.2       76.0    0      72.4       72.8    0
    PORT REGISTERS PASS                                PORT REGISTERS PASS

The same measure on release 3.0's final layouts put 424 (compact) and 427
(full) registers over 150 um.

Interfaces, release 3.0 beside 3.1
----------------------------------

Worst slack over the modes ``func``, ``mbist`` and ``shift`` from the
measure (setup at slow, hold at fast), and the port timing of the hand-off
Liberty at slow (``make interface-table``; the worst port of each
interface, at the tables' first entry: no transition, least load). Release
3.0's figures are the same scripts run on that release's build (run
*release-3.0a*).

.. list-table:: Compact outline (ns)
   :header-rows: 1

   * - Interface
     - Setup slow, 3.0 / 3.1
     - Hold fast, 3.0 / 3.1
     - Liberty input setup / hold, 3.0
     - Liberty input setup / hold, 3.1
     - Liberty clock to output late, 3.0 / 3.1
   * - Samples
     - +3.003 / +3.271
     - +0.059 / +0.107
     - -0.872 / +1.819
     - -1.056 / +1.724
     - n/a
   * - Tap link
     - +0.487 / +0.489
     - +0.093 / +0.077
     - +0.937 / +0.976
     - +1.008 / +1.637
     - +4.488 / +3.303
   * - ``sd_in``
     - +1.130 / +1.763
     - +0.122 / +0.069
     - -0.400 / +1.502
     - -0.964 / +1.777
     - n/a
   * - ``sd_out``
     - +1.135 / +2.464
     - +0.112 / +0.143
     - n/a
     - n/a
     - +4.160 / +2.837
   * - APB
     - +9.919 / +9.897
     - +0.064 / +0.072
     - +0.825 / +0.609
     - +1.002 / +0.415
     - +1.825 / +1.828
   * - ``irq``
     - +10.694 / +10.755
     - +0.237 / +0.260
     - n/a
     - n/a
     - +1.751 / +1.606
   * - BIST status
     - +0.723 / +1.817
     - +0.540 / +0.229
     - n/a
     - n/a
     - +4.579 / +3.455

.. list-table:: Full outline (ns)
   :header-rows: 1

   * - Interface
     - Setup slow, 3.0 / 3.1
     - Hold fast, 3.0 / 3.1
     - Liberty input setup / hold, 3.0
     - Liberty input setup / hold, 3.1
     - Liberty clock to output late, 3.0 / 3.1
   * - Samples
     - +2.881 / +3.465
     - +0.113 / +0.076
     - -1.035 / +2.119
     - -1.023 / +1.546
     - n/a
   * - Tap link
     - +0.681 / +0.831
     - +0.157 / +0.078
     - +0.429 / +1.472
     - +0.900 / +1.510
     - +4.599 / +3.181
   * - ``sd_in``
     - +1.013 / +1.868
     - +0.114 / +0.057
     - -0.567 / +1.880
     - -0.850 / +1.583
     - n/a
   * - ``sd_out``
     - +1.421 / +2.536
     - +0.137 / +0.072
     - n/a
     - n/a
     - +4.136 / +2.570
   * - APB
     - +9.887 / +9.796
     - +0.077 / +0.093
     - +0.876 / +0.519
     - +1.024 / +0.438
     - +1.856 / +1.939
   * - ``irq``
     - +10.787 / +10.668
     - +0.233 / +0.296
     - n/a
     - n/a
     - +1.667 / +1.757
   * - BIST status
     - +1.208 / +1.869
     - +0.467 / +0.301
     - n/a
     - n/a
     - +4.356 / +3.209

With the registers at the pins, the clock-to-output of the tap link,
``sd_out`` and the BIST status falls by 1.1 to 1.6 ns, and the setup that
the views ask at ``sd_in`` falls by 0.3 to 0.6 ns, because the data no
longer crosses the die between the pin and its register. Hold at fast
on the input ports is smaller for the same reason (``sd_in`` +0.057 ns on the
full outline, the block's worst hold path). The tap link's setup at slow
stays near +0.49 ns on the compact outline: ``tap_ready`` still runs to the
word multiplexer by the tap list and back (design review P-3).

Clock skew
~~~~~~~~~~

.. list-table:: Register clock skew at slow (ns)
   :header-rows: 1

   * - Checkpoint
     - Compact 3.0 / 3.1
     - Full 3.0 / 3.1
   * - Global route (clock report)
     - 0.368 / 0.571
     - 0.470 / 0.498
   * - Final, clock report on sign-off's extraction
     - 0.373 / 0.608
     - 0.542 / 0.664
   * - Sign-off
     - 0.368 / 0.603
     - 0.529 / 0.660

On the full outline the two latest registers, ``u_mbist_ctrl.mismatch[1]``
and ``[3]`` at 2.602 ns, stand 0.16 ns after the next; they hang on the BIST
gate, which the placer drew into the hub after the status registers.
Without them the spread is 0.499 ns. The compact outline misses its 0.40 ns
target (README, Status).

On the final compact layout of run *release-3.1a*, 227 of the 8,954
registers arrive more than 0.40 ns after the earliest (2.137 ns, midway
between early and late arrival at slow, sign-off's extraction). All of them
hang behind five clock gates, and each of the five ends in a long clock net:

.. list-table:: Latest register groups, compact outline, run release-3.1a
   :header-rows: 1

   * - Gate
     - Registers over 2.537 ns
     - Latest (ns)
     - Cause on its clock path
   * - ``u_tracking.u_gate_update``
     - 78 of 88
     - 2.677
     - The gate's registers lie from x = 37 um (``hdr_word`` by the tap
       pins) to x = 1,836 um (``win_offset``), so its subtree starts with
       2,003 um of wire. Ahead of the gate, ``clkbuf_3_3__f_clk`` is an
       ``sg13g2_buf_2`` on 706 um of wire (0.374 ns slew, 0.42 ns step).
   * - ``u_header_store.u_read_gate``, ``u_hs1.u_read_gate``,
       ``u_hs3.u_read_gate``
     - 144 of 144
     - 2.588
     - The three gates share ``clknet_leaf_22_clk`` with two loads 350 um
       south: 2,823 um of wire (0.45 pF), 0.53 ns of slew and 0.35 ns of
       wire delay at the gates.
   * - ``u_profile_writeback.g_head[2].u_gate_head``
     - 5 of 318
     - 2.740
     - ``clkbuf_leaf_10__00824_`` hangs at the end of 1,807 um of wire
       (``clknet_4_1__f__00824_``), 0.425 ns slew at its input.

A fourth attempt hung register gates on other nets of the built tree, as the
flow hangs the SRAM gates, so that a late gate's registers meet the mean.
Both variants ran from release-3.1a's placements (commit ec83d23) at 4
threads, to the global routes, and each is kept as a patch on that commit:

* *skew-gates-a* (``runs/skew_gates_a.patch``) moved, at the clock-tree
  stage, every gate whose registers arrived more than 0.10 ns after the mean,
  in two passes. The tracking gate read 0.235 ns late at the first pass and
  0.108 ns at the second.
* *skew-gates-c* (``runs/skew_gates_c.patch``) moved, at the clock-tree
  stage and again on the global routes, the gates of the latest and the
  earliest register, trying eight nets for each and keeping only a move
  that narrowed the whole spread. It made three moves on the compact
  outline's tree (0.434 to 0.284 ns by placement estimates) and four on its
  global routes (0.550 to 0.411 ns, late arrivals), and none on the full
  outline's tree.

.. list-table:: Global routes, register skew at slow (clock report) and setup after repair (ns)
   :header-rows: 1

   * - Run
     - Compact skew / setup
     - Full skew / setup
   * - *ports-groute-e* (release 3.1's stages)
     - 0.571 / +0.583
     - 0.498 / +0.558
   * - *skew-gates-a*
     - 0.482 / +0.204
     - 0.646 / +0.484
   * - *skew-gates-c*
     - 0.493 / +0.076
     - 0.757 / +0.074

Neither reached 0.40 ns on the global routes, where release 3.1's stages
read 0.04 ns under the final layout, and both cost setup: a gate hung
earlier takes its registers' capture edge with it, and the repair on the
routes then ended at +0.20 and +0.08 ns on the compact outline, against
+0.58 ns with release 3.1's stages and the +0.30 ns that sign-off must read.
The full outline got worse in both. On the full outline the layout tool's
clock-tree retuning kept a round after the moves of *skew-gates-c*, which
spread the registers again. The attempt was therefore not taken, and the
limits in the table above stand: register groups that span the core behind
one gate, and clock nets of up to 2.8 mm on the thin metals.
