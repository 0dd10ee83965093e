Register clock skew after the clock tree
========================================

On release 2.0 (run *release-2.0b*) the register skew of ``clk`` at slow
grew from 0.273 ns at the clock-tree stage to 0.529 ns on the final layout.
Runs *skew-a* to *skew-e* traced the growth on the release's checkpoints and
tried a fix from its detail-placed layout. Every figure below is the clock
report's (``flow/clock_report.tcl``): the arrival midway between early and
late, over the 8,954 ``clk`` registers, and the SRAM clock lead against their
mean. The routed stages read the extraction that sign-off runs.

Where the skew grows
--------------------

.. list-table:: Release 2.0, run release-2.0b, clock report by checkpoint
   :header-rows: 1

   * - Checkpoint
     - Wires
     - Slow min / max / skew (ns)
     - Fast min / max / skew (ns)
     - SRAM lead slow / fast (ns)
   * - 7_cts
     - placement estimate
     - 2.323 / 2.596 / 0.273
     - 1.036 / 1.184 / 0.148
     - 0.746-1.437 / 0.345-0.607
   * - 8_groute
     - placement estimate
     - 2.367 / 2.643 / 0.277
     - 1.046 / 1.190 / 0.144
     - 0.754-1.105 / 0.275-0.431
   * - 8_groute
     - global routes
     - 2.304 / 2.774 / 0.470
     - 1.019 / 1.363 / 0.345
     - 0.306-1.009 / -0.115-0.509
   * - 9_droute
     - extracted
     - 2.398 / 2.908 / 0.510
     - 0.945 / 1.266 / 0.321
     - 0.395-1.031 / -0.015-0.459
   * - 9_eco, 10_final
     - extracted
     - 2.399 / 2.928 / 0.529
     - 0.946 / 1.273 / 0.327
     - 0.459-0.898 / 0.027-0.407

The row on the global routes comes from a session that read the stage's
guides, because the clock report estimates an unrouted stage from the
placement. The release record's 0.542 ns was read with the layout tool's own
extraction, which ``make clock-report`` leaves in place: the same report on
``10_final`` with that extraction gives 2.402 to 2.944 ns, 0.542 ns. The
timing ECO delayed no register clock in this run (setup was +0.366 ns after
sizing, above its 0.35 ns margin), so no register is left out.

The causes, on the latest registers at slow:

* Wire routes. On the same detail-routed layout the placement estimate gives
  0.277 ns and the extraction 0.510 ns. The estimates draw each tree net
  straight across the SRAM rows, and the routes go round them:
  ``clknet_3_1__f_clk`` is 2,214 um routed over a 724 um span, and its
  estimate has 147 fF and 930 ohm against 312 fF and 1,877 ohm extracted.
  The latest register (``u_profile_writeback.g_head[2].write_data[43]``)
  comes out 292 ps later than estimated: 132 ps in that wire and 70 ps in the
  next buffer, 100 ps on ``clknet_0__00824_`` and its load, 43 ps on
  ``clknet_3_5__f__00824_``, less 72 ps at ``clkbuf_1_0_0_clk``, whose load is
  shielded by the wire's resistance. The south tier comes out 105 to 140 ps
  later on average, the north-west 5 ps earlier. The global routes already
  show 0.470 ns. Per micron the estimates are close: over the 339 clock nets
  longer than 200 um, extracted C is 1.11 times the estimate (the 1.12 that
  the slow corner scales by) and R 1.05 times, or 1.00 times against the
  global routes.
* SRAM gates hung after balancing. Taking the 14 gates off the 7_cts tree
  and estimating again moves every register 317 to 460 ps earlier (403 ps on
  average) and cuts the late-arrival skew from 0.286 to 0.152 ns. Four of the
  gates hang on ``clknet_1_0_0_clk``, above every register, and three on
  ``clknet_2_2_0_clk`` (2,743 registers), which come out 5,524 and 4,378 um
  routed.
* Gating makes no difference: free and gated registers moved by 83 and 82 ps
  on average from estimate to extraction.
* Repair sized and added no clock cell in any stage. Detailed placement moved
  11 clock cells by at most 1.4 um and 116 registers by at most 6.7 um, which
  together with the 20 SRAM delay cells of global routing add 4 ps of skew.
* The ECO added 19 ps. A signal net routed again beside the output of
  ``u_profile_writeback.g_head[2].u_gate_head`` added 3.5 fF of coupling
  (5.9 to 8.3 fF), which costs 12 ps in the gate and 7 ps in its buffer.

The fix
-------

* Each SRAM gate hangs through a tap buffer (``sg13g2_buf_8``) beside the
  driver of its net, so that the balanced tree gains one pin and no wire. The
  first pass allows 0.55 ns for the tap and the gate.
* After global routing the stage measures the registers on the routes and
  puts ``sg13g2_buf_2`` cells in front of the highest branches whose
  registers all arrive at least one cell's delay before the latest register,
  in up to four rounds, before the SRAM leads are set again.
* The timing ECO runs one more round on the extracted wires, and leaves out
  every branch with a register that launches with less setup slack than the
  ECO's margin plus the cell's delay.

.. list-table:: Runs from release 2.0's detail placement, 4 threads
   :header-rows: 1

   * - Run
     - Change
     - Checkpoint
     - Slow skew (ns)
     - Fast skew (ns)
     - SRAM lead slow / fast (ns)
     - Setup slow / hold fast (ns)
   * - release-2.0b
     - none
     - 9_droute / 9_eco
     - 0.510 / 0.529
     - 0.321 / 0.327
     - 0.459-0.898 / 0.027-0.407 (9_eco)
     - +0.359 / +0.044 (9_eco)
   * - skew-a
     - taps, balance target taken afresh each round
     - 9_droute
     - 0.283
     - 0.253
     - 0.734-0.901 / 0.298-0.408
     - +0.210 / -0.050
   * - skew-b
     - taps, fixed target
     - 7_cts / 9_droute
     - 0.183 / 0.265
     - 0.118 / 0.219
     - 0.635-0.894 / 0.263-0.411 (9_droute)
     - +0.062 / -0.065 (9_droute)
   * - skew-c
     - skew-b, ECO round without the setup check
     - 9_eco
     - 0.189 (0.213 with the 8 registers the ECO delayed)
     - 0.181
     - 0.725-0.880 / 0.296-0.406
     - +0.240 / +0.051
   * - skew-d
     - skew-b, ECO as released
     - 9_eco
     - 0.264
     - 0.218
     - 0.635-0.896 / 0.264-0.411
     - +0.272 / +0.057
   * - skew-e
     - skew-b, ECO round with the setup check
     - 9_eco
     - 0.220
     - 0.195
     - 0.723-0.902 / 0.300-0.405
     - +0.323 / +0.033

In skew-e the ECO delayed no register clock. The tree holds 14 taps and 490
balance cells (268 after global routing, 222 in the ECO). Global routing
added 323 hold cells (release-2.0b 1,017) and the ECO 213 (366). In skew-a
the target rose from 2.576 to 2.680 ns after one round, because a delay cell
in front of a large load came out up to 0.21 ns slow, and the early branches
followed it. In skew-c the ECO round delayed the launch of the slice adders
(``u_pursuit_ctrl.g_slice[3].u_slice.new_q``), which left +0.240 ns of setup.

Not run or open
---------------

* Fill, the final stage, sign-off and the hand-off were not run on any of
  these layouts, so neither sign-off's setup and hold, the hold cells on
  SRAM inputs at sign-off, nor clock power are known. Hold at fast came out
  at +0.033 ns in skew-e, below release 2.0's +0.044 ns at the same stage.
* The 490 balance cells toggle in every cycle where they stand above a gate.
  Their power was not measured.
* Fast skew is balanced only through the slow corner: the wire delay that
  the balance makes up for shrinks less at fast than the buffers' delay.
* The clock report estimated 8_groute from the placement and read 0.358 ns
  for skew-b, where the global routes give 0.239 ns. It now times a stage
  with global routes on them (commit dc7a888).

On the compact outline
----------------------

The same fix was tried on the compact outline at 8 threads, and a lighter
form of it (taps and the ECO round, without the rounds after global routing)
on both outlines. Every figure is the clock report's at slow unless marked,
and the routed stages read the extraction that sign-off runs.

.. list-table:: Register skew by stage (ns, slow), setup at slow and hold at fast after the ECO
   :header-rows: 1

   * - Run
     - Outline and change
     - 7_cts (placement)
     - 8_groute (global routes)
     - 9_droute
     - 9_eco
     - Setup / hold (ns)
   * - compact-a
     - compact, the released stages
     - 0.211
     - 0.368
     - 0.372
     - 0.373
     - +0.355 / +0.060
   * - compact-b
     - compact, taps and both balances (skew-e's stages)
     - 0.176
     - 0.303 (placement)
     - 0.594
     - 0.532
     - +0.272 / +0.048
   * - compact-c
     - compact, taps and the ECO round only
     - 0.176
     - 0.398
     - 0.431
     - 0.402
     - +0.316 / +0.039
   * - full-c
     - full, taps and the ECO round only
     - 0.183
     - 0.399
     - 0.405
     - 0.308
     - +0.366 / -0.017
   * - release-2.0b
     - full, the released stages
     - 0.273
     - 0.470
     - 0.510
     - 0.529
     - +0.359 / +0.044

The rows of compact-a, compact-b, compact-c and full-c were read by ``make
clock-report``, whose routed checkpoints take the layout tool's own
extraction, and those of release-2.0b with sign-off's. On release 2.0's final
layout the two read 0.542 and 0.529 ns.

On the compact outline the balance after global routing overshot. One
``sg13g2_buf_2`` put in front of ``clkbuf_9_5__f_clk`` at the end of a
500 um trunk net into the south tier took 0.515 ns on the extracted wires,
where the global routes had given it about 0.14 ns, and put 496 registers
of slices 2 and 3, the tables' read registers and writeback head 3 up to
3.19 ns late (late arrival, derates included), 0.26 ns behind the rest. The
ECO round then aimed at that branch and could raise only the branches with
setup to spare. The taps alone did not lower the compact outline's skew at
the routed stage (0.431 ns in compact-c against 0.372 ns in compact-a), and
on the full outline the ECO round of full-c left a hold miss of 17 ps at
fast after the touched nets were routed again.

The release therefore keeps the stages of release 2.0. The compact outline
meets its skew target with them (0.368 ns by sign-off in run compact-a), and
the full outline stays release 2.0's layout. The causes above stand, and so
does the fix that took the full outline to 0.220 ns (skew-e), but the
balance after global routing needs a delay model of the inserted cell on
its input's routed slew before it can serve both outlines.
