Saluda-SCE design review
========================

The plan was checked against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault that a concrete case showed. The plan and the interface
specification now carry the fixes, and the last two columns name the run that
covers the case and whether it is covered now.

The testbench runs are part of CI, which runs them on every landing, and the
whole sign-off runs them again on the RTL and on the synthesized and final
netlists. The layout cases are covered by the runs recorded in ``runs/`` and
by the whole sign-off of commit dcf273a (``runs/signoff_final.rst``). Where
a case is covered only in part, the status says what is left.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A path received at 1024(1+j) gives R = 786,432 on I and Q and a
       magnitude of 1,081,344, which overflows the 20-bit average (full
       scale reaches 2,162,688). The strongest lag then wraps below the
       floor.
     - High
     - The average holds bits 21:2 of the magnitude, and the floor,
       detection and stop thresholds are in those units.
     - ``+test=fullscale`` against the model
     - Covered
   * - R2
     - At 40 lanes the seventh pass computes lags 240 to 279. Lags 256 to
       279 wrap to bank addresses 0 to 5 and overwrite lags 0 to 23.
     - High
     - Lanes past lag 255 are gated off and write nothing. ``LANES`` is 24,
       28, 32 or 40, because 36 is no faster than 32, and the profile time
       is stated as ceil(256 / ``LANES``) x 384.
     - Every bench run at the chosen 24 lanes, and the lane-count check
       (``tests/lanes/run_lanes.sh``, ``make lanes``), which builds copies
       at 24 and 40 lanes and compares the short and full-scale cases with
       the model
     - Covered
   * - R3
     - With ``rst_n`` alone after an odd number of transfers, the core half
       of the handshake forgets its toggle. A transfer during the reset
       completes without running, and the held one replays at release. With
       ``presetn`` alone the core sees a phantom access.
     - High
     - Either reset clears both halves of the handshake through
       synchronizers. While the core half is in reset each APB transfer
       completes at once with ``apb_slverr``. The minimum reset lengths
       cover a handshake round trip.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, with
       each reset at its minimum length in every cycle of a transfer between
       clocks, and an access in the first cycle after each reset
     - Covered
   * - R4
     - A core reset after the header and four taps have been taken makes the
       receiver read the next list's header as tap 4, because nothing marks
       the start of a list.
     - Medium
     - Bit 63 of each word gives its type (0 for a header, 1 for a tap).
     - ``+test=reset_core``, which cuts a list and checks the next one
     - Covered
   * - R5
     - Nothing clears set B, so the first frame after a reset, an enable or
       a search step averages against stale or random contents. With
       ``ALPHA`` 3 a 20N path averages to 2.5N in that frame, below a floor
       of 4N, and the search moves on before it can lock.
     - High
     - A restart flag (reset, enable, a ``WIN_POS`` write, a search step or
       a return to search) makes the next frame store ``avg = mag20``.
     - ``+test=nominal`` from a random start state, on the RTL and the
       netlist, and ``+test=search_track``
     - Covered
   * - R6
     - Raising ``mbist_en`` during a pursuit switches ``A_BIST_EN`` next to
       a read, which the SRAM datasheet forbids and neither the Liberty nor
       the model checks. A gated ``A_CLK`` beside a free ``A_BIST_CLK``
       turns the switch into a clock edge. The contents are lost after BIST.
     - High
     - ``mbist_en`` changes only while ``rst_n`` is low. One gated clock
       drives both SRAM clock pins. ``mbist_ctrl`` switches ``A_BIST_EN``
       with both enables low and an idle cycle on each side. Leaving BIST
       takes a core reset and a reload of the tables.
     - ``+test=mbist``, which runs BIST on all macros and then returns to
       functional operation
     - Covered. The ``A_BIST_EN`` rule is held by assertions in
       ``mbist_ctrl`` that fire during ``+test=mbist``.
   * - R7
     - In track mode a fade of several frames leaves pass 0 picking noise.
       The window moves by up to ``STEP`` each frame, the path leaves the
       profile and nothing returns to search.
     - High
     - The window moves only when tap 0 passes ``DETECT``, and
       ``MISS_LIMIT`` misses in a row return the block to search.
     - ``+test=search_track``, with a fade of several frames
     - Covered
   * - R8
     - With ``STEP`` 6 and a difference of 9, rounding to a multiple of 4
       first gives 8, and the limit then gives 6. Each lag reads the average
       of a lag two away, in another slice.
     - Medium
     - The difference is limited first and then rounded toward zero to a
       multiple of 4 (9 gives 6, then 4).
     - ``+test=search_track`` with ``STEP`` 6
     - Covered
   * - R9
     - SRAM hold at slow is 0.65 to 1.05 ns, not 0.3 ns. A data bit from a
       flip-flop beside its pin has -0.64 ns of hold slack, on about 860
       address and data pins.
     - High
     - The SRAM clock branches are built about 0.8 ns early, which costs
       only setup margin into the SRAMs. Delay cells repair the rest, with up
       to 1,500 cells in the cell and area budgets.
     - The release run (``runs/release.rst``) and the hold record
       (``runs/margins.rst``): hold after routing in ``func``, ``shift``
       and ``mbist`` at slow, typical and fast with extracted parasitics,
       the SRAM clock arrivals and the cell report's count of hold cells
     - Covered. Hold is met at every endpoint, the SRAM pins among them, in
       every mode and corner. At 0.5 ns the check saw only 0.07 to 0.29 ns of
       lead at fast and 1,364 hold cells stood on SRAM inputs (commit
       dcf273a). Built at 0.8 ns, the clock lead is 0.25 to 0.37 ns at fast and 632
       hold cells stand on SRAM inputs, within the 1,500 budgeted.
   * - R10
     - The lane registers and adders, drain, writeback heads, pass-through
       stages and repeaters need about 0.43 mm2 in a 0.63 mm2 band, 68 to
       80% full before the clock tree, with the bus and the broadcast routed
       through it.
     - High
     - The writeback heads move into the slice channels, the lane rows
       continue into the north corners, and each tier is budgeted at 55% or
       less before the clock tree.
     - The closure run and the whole sign-off of commit dcf273a
       (``runs/closure.rst``, ``runs/signoff_final.rst``): per-tier density
       after detailed placement, global-route overflow, and the sign-off
       ``routing`` check
     - Covered. After placement the tiers are at 28.4% (north), 54.8%
       (centre) and 40.8% (south), within 55%. Global routing leaves 2,873
       edges over the adjusted capacity, all with free tracks, and detailed
       routing ends with no violation and no signal above Metal5. The band
       is 363 um tall at the frozen outline, against 299 um at the first
       cut. The centre tier has 0.2 points left below 55%.
   * - R11
     - Two banks side by side, a 100 um gap and two 240 um corridors need
       2,149 um in a core about 2,105 um wide.
     - Medium
     - The corridors are (W - 1,669) / 2 wide, 218 um at the first-cut
       width and 269 um at the frozen outline, and the south-east
       corridor's contents are checked against that.
     - The floorplan script (``flow/floorplan.tcl``), which places the
       slice rows with corridors of (W - 1,669) / 2, the CI floorplan check
       (``flow/check_floorplan.tcl``) and the closure run
       (``runs/closure.rst``)
     - Partly covered. Each corridor is 269 um wide, and the floorplan
       check passes on macro orientation, keep-outs, pin sides and
       utilization. No check measures the corridors or what is placed in
       them. The ``pclk`` registers lie at x = 1,693 to 1,998 um, partly
       outside the south-east corridor, which starts at x = 1,946 um.
       Timing is met with them there.
   * - R12
     - The header word carries the tap count, so 17 words leave after the
       last pass, more than the 8 cycles budgeted for them.
     - Low
     - 20 cycles are budgeted for the list. The totals are 5,482 cycles at
       24 lanes and 4,330 at 32, against 6,000.
     - ``FIGURE estimate_latency_cycles`` from ``+test=nominal`` and
       ``+test=peak``
     - Covered
   * - A1
     - A lag can be picked twice. With paths of 1.00 at lag 10 and 0.90 at
       lag 11 and sidelobes of 0.1 at a distance of 1, the subtraction of
       tap 1 leaves about -0.09 at lag 10, and a low stop threshold picks it
       again. The list then holds lag 10 twice.
     - Medium
     - A pick of a lag already in the list adds its gain to that entry,
       limited to 24 bits, and the next pass subtracts only the new gain.
       Each lag appears once, in the order of its first pick.
     - ``+test=fullscale``, which holds the repeated-lag case
     - Covered
   * - A2
     - With ``tap_ready`` held low past the next window's end, the next
       frame's pursuit would rewrite the tap list while its words still wait
       on the link, so two frames overlap and the list mixes them.
     - High
     - A window that ends while the previous frame is in correlation, in
       pursuit or still sending its list is discarded whole. Its buffer is
       freed, ``FRAME_COUNT`` advances, the averages keep their values and
       the next header word carries the overrun bit. The waiting list is sent
       whole.
     - ``+test=overrun``, with a long stall and with random ready
     - Covered
   * - A3
     - ``presetn`` clears the APB half's request toggle at once while the
       core half samples it, so the core sees an edge and runs a phantom
       request. ``rst_n`` does the same to the acknowledge toggle and
       completes a transfer that never ran.
     - High
     - The other domain's reset reaches each half of the handshake as a
       synchronous clear after a two-stage synchronizer. The toggles pass
       three synchronizer stages before their edge is detected, so the clear
       always arrives first. The payload registers have no reset and hold
       while a request is outstanding.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, with
       the reset swept over every cycle of a transfer between clocks, on the
       RTL and on the synthesized and final netlists, and the sign-off
       crossing check of the synchronizers (``runs/signoff_final.rst``)
     - Covered. The crossing check passes in the whole sign-off of commit
       dcf273a (11 of 11 items), with the toggles behind three synchronizer
       stages and each domain's synchronized reset behind a two-stage
       synchronizer in the other domain. The check sees structure only, and
       both RTL and netlist simulation clear all bits of a reset together,
       so neither shows the race itself. The crossing check does not search
       ``shift`` mode.

Release 2.0
-----------

The plan of release 2.0 (the builder's clock tree, 28 new clock gates and
the flow's power levers) was reviewed against the requirements before the
RTL landed, by someone who had no part in the change. The review ran the
bench on the RTL and on the clock-tree netlist of a trial run, and queried
timing on that trial database. Each row is a finding, and the rows marked
*no fault* record what was checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - The clock-tree stage hung each SRAM gate on the nearest clock net by
       lead and distance, and its candidates were every buffer on a clock
       net, those of ``pclk`` and those below register gates included. In
       the trial the gates of slice 3's two banks hung on a ``pclk`` leaf
       and below the held APB request's gate. ``+test=mbist`` on the
       trial's netlist fails (``mbist_fail`` rises 3,434 cycles into the
       BIST) and ``+test=nominal`` ends with ``tap_valid`` unknown, where
       release 1.1's netlist passes both. Equivalence of the routed netlist
       with its synthesis fails at those SRAMs' clock pins.
     - High
     - The candidates are the buffers reached from the ``clk`` port
       through buffers alone, above every register gate
       (``flow/cts.tcl``).
     - The bench on the final netlist in the sign-off power check and in
       the own BIST and power runs; equivalence of the final netlist
     - Fixed; see the release record
   * - R2-2
     - With an SRAM on ``pclk``, its paths become crossings, which the
       constraints bound by the crossing limit with hold switched off, so
       the flow reported every path met and put no hold cell on those
       inputs.
     - Medium
     - The fix of R2-1 removes the case. The stage's lead report reads
       each SRAM pin against the ``clk`` registers' mean, and the
       sign-off crossing check and equivalence see a clock on the wrong
       net.
     - Sign-off ``crossings`` and ``equiv`` on the final layout
     - Fixed with R2-1
   * - R2-3
     - The header store's SRAM leads came out short (0.59 and 0.75 ns
       against 0.8 ns), because the second pass kept a near net over one
       0.2 ns better, and the routed stages only shorten a lead that is too
       long.
     - Medium
     - A lead error of 1 ps now weighs as 5 um of distance, not 2. A
       short lead is left to the hold repair at the SRAM inputs: moving a
       gate up the tree on routed wires moved the arrival of every
       register below that net and broke hold at fast by 0.1 ns in a trial.
     - The SRAM leads printed by the clock-tree stage, and hold at fast
       in sign-off
     - Fixed in part; the leads of the final layout are in the release
       record
   * - R2-4
     - The 0.8 ns lead was not derived again for the new tree. At fast the
       hold check into ``u_hs2`` sees 0.22 ns of the 0.59 ns built at slow,
       because the launching registers' own arrival, not the mean, sets it.
     - Low
     - *SRAM margins* gives the clock lead again from the final layout's hold
       checks into the SRAMs.
     - The hold slack at the SRAM inputs of the final layout
     - See the release record
   * - R2-5
     - The port budgets count from the registers' mean arrival, which moves
       from about 3.2 ns to 2.2 ns at slow. If the chip kept release 1.1's
       balance, ``sd_in`` setup would fall from +0.58 to about -0.42 ns.
       The integration notes gave release 1.1's insertion.
     - Medium
     - The integration notes give release 2.0's insertion at each corner
       and say that the chip balances ``clk`` to the new views. The hand-off
       views carry the new latency.
     - The hand-off read-back of release 2.0
     - See the integration notes
   * - R2-6
     - The plan cited a clock-tree trial that had no record, and its 39%
       of clock power came from a uniform activity of 0.1, which leaves the
       gates' enables out.
     - Low
     - ``runs/runs.rst`` has the trial's rows and ``runs/clock_tree.rst``
       its record; the plan says how the figure was made.
     - The records
     - Fixed
   * - R2-7
     - Gate-enable timing with the gates early in the tree. Every register
       gate's clock arrives 0.55 to 1.2 ns before the register mean; the
       worst enable is the running best's, +0.63 ns at slow.
     - No fault
     - None. The power recovery keeps setup at 0.35 ns or more.
     - Sign-off slack on the final layout
     - Checked at the clock-tree stage
   * - R2-8
     - Each of the 28 enables against the load condition of release 1.1,
       in ``func``, ``mbist`` and ``shift``.
     - No fault
     - None
     - The bench on the RTL (10 two-state and 4 four-state runs pass)
     - Checked
   * - R2-9
     - Scan: all 81 gates take ``SCE`` from the ``scan_en`` tree, and every
       enable source is a scan flip-flop or a port.
     - No fault
     - None
     - The own scan shift check on the final netlist
     - Checked on the trial netlist
   * - R2-10
     - BIST: ``read_last`` takes BIST reads, so the read register loads
       two cycles after each, where ``mbist_ctrl`` compares.
     - No fault
     - None
     - ``+test=mbist`` on the RTL and the own BIST check on the final
       netlist
     - Checked
   * - R2-11
     - Read path into the gated read registers (+0.76 ns or more at slow),
       SRAM hold and hold across gated and free branches at the clock-tree
       stage.
     - No fault
     - None
     - Sign-off slack on the final layout
     - Checked at the clock-tree stage
   * - R2-12
     - Resets through the 8 gates with a reset term, in ``func`` and with
       ``test_mode``; the synchronizers stay on the free clocks.
     - No fault
     - None
     - Sign-off recovery and removal; the own four-state reset check
     - Checked
   * - R2-13
     - The held APB request now loads through a gate on ``pclk`` enabled
       in its own domain, and the core copies it through a gate enabled
       from the three-stage synchronizer. ``read_last`` has no reset and
       X-propagation still passes.
     - No fault
     - None
     - Sign-off ``crossings``; the own four-state reset check
     - Checked
   * - R2-14
     - Ports that now end at a gate's enable (``smp_valid``, ``apb_sel``)
       meet their budgets; ``tap_ready`` stays out of the link's enable.
     - No fault
     - The hand-off Liberty must keep their gating checks as setup arcs.
     - The hand-off read-back of release 2.0
     - Checked at the clock-tree stage
