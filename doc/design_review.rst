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
       while a request is outstanding. An APB reset also withdraws a
       sidelobe-table access that the pursuit holds. The same case holds for
       the neighbours on their own resets: the tap link's and the BIST
       status's output registers take ``rst_n`` through a second two-stage
       synchronizer as a synchronous clear, so they change only at a rising
       edge of ``clk``, and the APB master and the interrupt's receiver share
       ``presetn``.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, with
       the reset swept over every cycle of a transfer between clocks, on the
       RTL and on the synthesized and final netlists, and the sign-off
       crossing check of the synchronizers (``runs/signoff_final.rst``);
       ``+test=reset_core_edge``, with ``rst_n`` falling at six points inside
       the ``clk`` period, and ``+test=apb_reset_table``
       (``runs/release_3.3.rst``)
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

Release 3.0: the compact outline
--------------------------------

The compact outline (level ``saluda_compact``) was reviewed against the
requirements and against the rules that the plan's earlier sections set for
the full outline, by someone who had no part in its plan. The review read
the plan's *Compact outline*, the power grid notes, the integration notes,
the flow's settings and the constraints, and then measured the layout that
the flow built from the work tree that became commit 94d99ff, with the
*Compact outline* section not yet committed (*run compact-a*: floorplan and grid,
placement, clock tree, global route, detailed route, and the timing ECO,
which was still running when this was written). Pin positions, registers,
Metal5 straps, pads, route guides and congestion markers were read from that
run's DEF, guide and report files with short scripts, and compared with the
same stages of run release-2.0b. Each row is a finding. The rows marked *no
fault* record what was checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C3-1
     - The integration notes describe only the full outline. A chip team
       that builds the compact slot from them lands its TopMetal2 straps on
       pads that are not there (north-west VDD at 353.16 um instead of
       233.16 um, and every other pad moved), and wires the equalizer to
       ``sd_in`` at y = 966.00 to 1,113.84 um where the compact pins lie at
       847.98 to 981.54 um. The die size, pin table, pad table, pad
       currents and clock insertion delay of the compact outline are given
       nowhere. Note also that ``sd_out[i]`` now lies 7.98 to 30.66 um below
       ``sd_in[i]``, where the full outline kept each bit within 2.52 um.
     - High
     - Give the compact outline its own placement, pin, supply and clock
       tables in the integration notes, with the figures of its own
       release run, and say that the two sides of the bus no longer line
       up.
     - ``make handoff-check`` with ``LEVEL=saluda_compact``, and a review
       of the notes against its abstract
     - Fixed: the integration notes' *Compact outline* gives the die, pins, pads with their currents, clock insertion, port arcs and fill allowance of run release-3.0a, and the bus offset
   * - C3-2
     - Tiers over the plan's budget. The *Tiers* rule budgets each tier at
       55% or less before the clock tree and repair, which add 15 to 20%.
       In run compact-a the placed density is 62.6% (north), 63.0%
       (lane band) and 60.8% (south), so every tier starts over its budget
       and reaches about 72 to 76% after the tree and repair.
     - Medium
     - State a budget for the compact outline with its reason and the
       growth it leaves, or move cells out of the band and the south tier
       until the rule holds.
     - A tier-density check in ``check-floorplan`` on the placed design
       (new), against the density report of detailed placement
     - Fixed: *Compact outline*, *Arrangement*, states the compact budget (63% a tier at placement) and its reason
   * - C3-3
     - The openings carry far more wires than the *Channels* table counts.
       In run compact-a 715 nets have pins both above the northern slice
       row (y > 797.56 um) and below it (y < 733.2 um) after detailed
       placement, and 766 after the clock tree (57 of them clock nets),
       against the 474 of the table. The same count on run release-2.0b
       gives 764 against the plan's 509. The 996 adjusted tracks therefore
       carry 0.72 to 0.77 nets a track, not 0.48.
     - Medium
     - Count the nets from the placed design, by opening, and size the
       corridors from that count.
     - A count of the nets crossing each opening on the placed design
       (new), reported with the congestion of the trial route
     - Fixed: *Channels* gives the counts of the placed and clocked design
   * - C3-4
     - The narrowed corridors and the slice channels overflow. By the
       markers of the global route, the overflow in run compact-a
       against run release-2.0b is 1,639 against 194 tracks in the west
       corridor, 3,228 against 2,172 in the east corridor, 4,008 against
       3,393 in the gap between the slices, 1,490 against 513 in the lane
       band, and 5,357 against 2,089 in the slice channels and the hub.
       The plan says that the channels and the hub keep the full outline's
       loads. The worst marker in the east corridor (10 wires on 5 tracks
       at x = 1,911.6 um, y = 198.0 um) lies at the top of the APB region,
       which now takes 139 um of the corridor's 149.5 um. The detailed
       route still closed with no violations, so the fault is the
       plan's claim and the lost margin.
     - Medium
     - Record the overflow by region in the plan, and keep the APB region
       out of the part of the east corridor that the slice row's wires
       must pass.
     - ``make congestion`` and the global route's congestion report, with
       the overflow split by region (new)
     - Fixed: *Channels* records the overflow by region; the APB region stays by its pins, with the reason
   * - C3-5
     - The trial runs that the plan cites (*full-place-a*, *compact-place-a*
       to *compact-place-f*) are not in the table of runs, so their
       figures cannot be traced. In the build folder of run compact-a
       the trial route's log is older than its placement and reads
       compact-place-a's figures (24,193 tracks of overflow, 2.1% of the
       die, 151% at (1,800.0, 201.6) um) with a worst setup slack of
       -14.138 ns, not those of the 0.63 target.
     - Medium
     - Record each trial run with its settings, its overflow and its
       slack, and rerun the trial route on the current placement.
     - ``make congestion`` with ``LEVEL=saluda_compact``, and the table of
       runs
     - Fixed: the trial runs are rows of ``runs/runs.rst``, and the trial route was run again on the current placement (11,105 tracks)
   * - C3-6
     - The corridor pads turn their current one way. Within 117 um of the
       south edge, every Metal5 strap of VSS under the pads at 23.16 um and
       1,943.16 um ends at the pad's TopMetal1 strap, and 3 of the 4 VDD
       straps under the pads at 113.16 um and 1,853.16 um do, because each
       corridor now holds only two or three TopMetal1 straps of a rail.
       Those straps carry 5 x 4.2 = 21 mA (VSS) and 3 x 4.2 + 8.4 = 21 mA
       (VDD) away from the pad, against the 40 mA that the pad is sized for
       with half turning each way. On run release-2.0b three of the four
       south pads had every strap continuing both ways. Note that the VDD
       south pads meet four straps within 117 um on both outlines, not the
       five that the plan and the power grid notes state.
     - Medium
     - Recompute the Metal5 near each south pad for current that turns one
       way, extend the corridor straps to the macro keep-outs or move the
       pads, and correct the strap count.
     - The grid report on the compact outline's final layout, with the
       current density near each south pad, and the sign-off ``ir`` check
     - Checked on run release-3.0a: the south pads carry 14.3 to 17.7 mA at 1.25 x peak, under the 21 mA that their straps take one way, and the grid report passes (worst 80.0% of the allowed); the strap count is corrected in the power grid notes
   * - C3-7
     - Metal5 over the SRAMs. The plan's *Macros* and *Metal5 risk* keep
       Metal5 over the macros for the grid and route no signal across a
       macro, but the compact plan's table offers the tracks left between
       the SRAM straps to the router. No step of the flow blocks them. The
       global route of run compact-a puts 26 nets on Metal5 over the
       SRAMs (9 over ``u_slt1``, 6 over ``u_slt0``), and run release-2.0b
       put 47 there.
     - Low
     - Choose one rule. Either block Metal5 between the SRAM straps, or
       allow it in the earlier sections and the integration notes, with the
       count of nets.
     - A count of signal wires on Metal5 inside the SRAM outlines in the
       routed DEF (new)
     - Fixed: *Macros*, *Metal5 risk* and *Compact outline* allow Metal5 between the SRAM straps and give the counts
   * - C3-8
     - The south pins end 18.42 um from the die's south-east corner
       (1,966.08 um of 1,984.50 um) and 10 um short of the core edge. The
       full outline kept them 40.8 um from the core edge, as the pin
       clearance of the settings (40 um) asks. The corridor cannot give
       both: the 121 pins at 0.96 um take 115.2 um, and from the keep-out
       of ``u_cb3`` (1,836.98 um) to 40 um short of the core edge only
       99.2 um remain, so the pins would reach the bank row.
     - Low
     - State the clearance that the compact outline keeps and why, or move
       part of the south pins into the west corridor.
     - ``pin-check`` against the list, with a clearance check on the list
       (new)
     - Fixed: *Pins and neighbours* states the 18.4 um and why
   * - C3-9
     - The wires behind the ports are not all the same or shorter. After
       detailed placement the register farthest from its pin lies 2,315 um
       away for ``tap_data[54]`` (2,166 um in run release-2.0b),
       ``sd_out`` registers sit 933 um from their pins at the median
       (622 um), ``mbist_fail`` 1,056 um (590 um) and ``mbist_done``
       1,735 um (1,374 um). On both outlines the placer puts the stage 1
       and tap link registers hundreds of micrometres from the west edge,
       not at it. The budgets are met all the same. The detailed route
       reads +0.254 ns of setup at slow on the extracted wires over all
       endpoints, and the ECO +0.355 ns.
     - Low
     - Correct the plan's claim, or keep the port registers at their edges
       with a region or a placement bound.
     - The sign-off ``timing`` check of port budgets on the compact
       outline
     - Fixed: *Pins and neighbours* gives the distances and the slack
   * - C3-10
     - Arithmetic in the plan. The header-store mouths have 128 Metal5
       tracks free of straps, not 140, so they offer 95 + 109 = 204
       adjusted tracks, not 214. The 60.2% that the placement target is set
       above is the cell and macro area over the whole core (the
       floorplan's effective utilization), not the share of the free rows
       that the cells fill, which is 61.6% after detailed placement.
     - Low
     - Correct the figures.
     - None needed
     - Fixed: both figures corrected
   * - C3-11
     - Outline arithmetic: die 1,984.50 x 1,323.00 um (2,625,494 um2, 79.7%
       of the full outline, aspect exactly 1.5), core 1,968.00 x
       1,307.88 um in 346 rows, 65.3% starting utilization, band 197.88 um,
       corridors 149.5 um. A die of 347 rows exceeds the slot, and the
       largest 1.5 to 1 die that fits also holds only 346 rows.
     - No fault
     - None
     - ``check-floorplan`` and the sign-off ``die_area_um2`` goal
     - Checked
   * - C3-12
     - Track counts across the lane band (477 Metal3 and Metal5 tracks
       between the macro rows, 441 of Metal5 free of straps at the middle)
       and across the openings (311, 208 and 311 on each of Metal2 and
       Metal4).
     - No fault
     - None
     - The DEF of the grid stage
     - Checked
   * - C3-13
     - Pins: all 487 keep their side and their order along it, every pin
       lies on the track grid of its layer, none faces a macro, and the
       sample pins sit 40 um from the header store's end as on the full
       outline (the sample registers 43 to 74 um from their pins).
     - No fault
     - None
     - ``pin-check-placed`` and ``pin-check``
     - Checked on the list and the placed DEF
   * - C3-14
     - Pads: three a rail north and two south, each 60 um from the nearest
       pad of the other rail, over rows or the header store. The Metal5
       and TopVia1 near each north pad equal the full outline's. The
       TopMetal1 figure (40 mA in 6 um, 63% of the allowed) and the TopVia1
       figure (three 18-cut crossings) hold.
     - No fault
     - None
     - ``check-floorplan`` taps; the grid report
     - Checked on the grid stage
   * - C3-15
     - Clock entry and SRAM clock leads: ``clk`` 40 um east of the header
       store's end, 12 levels, register arrivals 2.197 to 2.417 ns at slow
       after the tree (mean 2.300 ns), SRAM pins 0.762 to 0.868 ns ahead,
       and no delay cell needed after the global route or in the ECO. Hold
       at fast was -0.061 ns after the detailed route and +0.061 ns after
       the ECO.
     - No fault
     - None
     - The clock report and the sign-off ``timing`` check on the final
       layout
     - Checked through the ECO

Some of the compact outline was not checked, because run compact-a had
not reached its final layout and no sign-off ran on it. The static IR drop
(1.6% at the peak, 2% at 1.25 times the peak) was not solved, so the plan's
claim that the drop can only fall is unverified, and finding C3-6 could
raise it near the south pads. The current of each pad at 1.25 times the
peak, and the current density that follows, are not known for the compact
outline, because they come from the grid report on a final layout. The port
budgets, SRAM hold and clock insertion were read only from the flow's own
timing through the ECO, not from sign-off on extracted final wires or from
the hand-off Liberty models. The split of the crossing nets between the
three openings that the plan gives (35, 93 and 39, with 307 free to choose)
was not reproduced. DRC and LVS were not run.

Release 3.1: port registers
---------------------------

Release 3.1 places every register behind a signal port next to its pin on
both outlines, by a query in the placement stage before global placement.
It was reviewed against the requirements and the plan by someone who had no
part in it. The review read the plan's *Port registers*, *Ports*, *Clock
tree* and *Compact outline*, the interface specification, the constraints,
the flow's settings, the placement, port query, scan, detailed placement and
clock-tree scripts and the sign-off limits of both levels, as committed up to
b947a38. It then measured a trial build of both outlines with the change,
from placement through the timing ECO to the final layout, and compared it
with the same stages of release 3.0's layouts and sign-off as rebuilt from
commit a8ffc4a. The
port query of the flow was run on the trial's databases, timing and clock
arrivals were read with the flow's own constraints on the placement
estimates, the global routes and the extracted detailed routes, and the trial
global route after placement was run again on release 3.0's compact
placement for comparison. Cell places, densities, hold cells and scan chains
were read from the DEF files with short scripts. Each row is a finding, and
the rows marked *no fault* record what was checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P-1
     - The compact outline's register clock skew at slow rises to 0.42 ns
       after the tree, 0.57 ns after the global route and 0.61 ns on the
       final layout's extracted wires, against 0.21, 0.37 and 0.37 ns on
       release 3.0 and the 0.40 ns target. The latest registers are all 64
       ``hdr_word`` and the 17 ``win_offset`` registers behind
       ``u_tracking.u_gate_update``. The placer pulled ``hdr_word`` west
       after the tap link (median x 270 um, against 1,884 um), so that one
       gated subtree now spans x = 8 to 1,836 um. Other gated groups spread
       as well, by the half-perimeter of their registers (``u_gate_frame``
       2,465 um against 1,070 um, ``u_gate_pick`` 1,693 against 682 um).
       Scan hold cells after the global route rise from 40 to 164.
     - High
     - Report each register gate's span after placement and keep the
       registers of a gate together, with ``hdr_word`` placed by
       ``u_tracking`` (its path to ``tap_data`` has +2.35 ns at the global
       route). Hold the spread at the clock-tree stage under 0.24 ns,
       because it grew by 0.16 to 0.19 ns from the tree to the routed block
       on both releases.
     - The clock report after the tree and after the global route, and the
       sign-off ``clock_skew_ns`` of the compact outline
     - Open, and listed in ``signoff/pending``. The clock-tree retuning on
       the global routes kept no round for ``clk`` on the compact outline
       (0.571 ns, run ports-groute-e), the incremental placement that keeps
       the gate groups together read 1.18 ns (run ports-place-c), and
       register gates hung on other nets of the tree read 0.482 and
       0.493 ns on the global routes at the cost of setup (runs
       skew-gates-a and -c). The final layout reads 0.603 ns at sign-off
       (run release-3.1a)
   * - P-2
     - The BIST controller follows its two status registers to the
       south-east corner. ``u_mbist_ctrl`` moves from the lane band (median
       cell at 1,059, 943 um on release 3.0) into the hub and the southern
       slice channel (1,462, 355 um), the most congested part of the
       compact outline. Its compare path ``expected[2]`` to ``mismatch[2]``
       reads -1.36 ns at slow after the global route and -0.70 ns on the
       extracted detailed route, against +0.72 and +0.98 ns on release 3.0,
       and only the sizing ECO brings it back (+0.72 ns on the final
       layout). On the full outline the controller moves the same way, and
       its compare path is the worst of the final layout at +0.32 ns, against
       the +0.30 ns target in ``func`` and ``mbist``. Release 3.0's worst
       path on that level read +0.36 ns at sign-off.
     - Medium
     - Keep ``u_mbist_ctrl`` where release 3.0 placed it, with a region in
       the lane band's centre for all its cells but ``mbist_done`` and
       ``mbist_fail``, and let only those two go to their pins. The
       state-to-status path then spans about 1,800 um, which *Longer
       paths* already allows (1.3 ns).
     - Setup at slow after the global route and on the final layout, in
       ``func`` and ``mbist`` (sign-off ``timing``)
     - Fixed otherwise: the global route's repair runs a second round on
       the new routes (+0.583 ns at slow on the compact outline, run
       ports-groute-e). The controller keeps the place the placer gives
       it
   * - P-3
     - *Longer paths* assumes that the other registers stay where release
       3.0 placed them. They do not. The tap list (998 flops) moves from
       the north-east to the north-west corner (median x 212 um against
       1,818 um on the compact outline, 296 against 1,884 um on the full
       one), and with it the word multiplexer. ``tap_ready`` now runs from
       its pin to the multiplexer's select, up to 400 um east, and back to
       ``tap_data``, so the register at the pin saves no wire. Its setup is
       +0.25 ns after the global route and +0.35 ns on the final layout,
       the compact level's worst path (release 3.0: +0.57 ns and +0.49 ns at
       sign-off). The trial route after placement overflows 13,353 tracks
       against 11,105, with 1,230 tracks in the west corridor against 651.
     - Medium
     - Give the table from a placed trial, not from release 3.0's places,
       with ``tap_ready``'s path through the select and multiplexer. Keep
       the tap list by the hub with a region, or place the multiplexer
       with the link and accept the list's wires west.
     - Sign-off ``timing`` port budgets of ``tap_*``, and the slack of
       each port in the port-register measure
     - Plan corrected (*Longer paths*). The list stays where the placer
       puts it
   * - P-4
     - Hold on the short port paths is repaired by turning port buffers into
       delay cells, which the hold-cell count (cells named ``hold``) does
       not see, and outputs need it as well. After the global route the
       full outline has 305 port buffers as delay cells (158 inputs and 147
       outputs) and the compact one 163, against 3 and 26 on release 3.0.
       After that stage's repair 28 compact outputs still miss hold at fast,
       the worst ``tap_data[60]`` by 0.092 ns with its register clocked
       0.32 ns before the reference register. The plan budgets only 205
       input registers. The final layouts meet hold at every port, with 743
       named hold cells and 163 delay-cell port buffers on the compact
       outline and 786 and 310 on the full one, against 524 and 26, and
       1,421 and 3, on release 3.0. Both stay under 1,421 counted either
       way.
     - Low
     - Count port buffers that repair turns into delay cells with the hold
       cells and in the 1,421 comparison, and budget the 239 output
       registers of the held ports too, with room for their cells at the
       edges (P-5).
     - The cell report on the final layout and hold at fast in sign-off
       ``timing``
     - Fixed in the records: the README counts the buffers sized to
       delay cells beside the hold cells
   * - P-5
     - The slot of 1.25 times a register's width (21.12 um) leaves 4.32 um,
       which holds one ``sg13g2_dlygate4sd3_1`` and not a port buffer,
       repeaters and hold cells as well. The room is also not kept, because
       the registers are fixed at their own width during global placement,
       which fills the gaps. The band's west strip (x = 8 to 110 um) holds
       cells over 89.1% of its area after detailed placement, 92.4% after
       the tree and 95.8% on the final layout (133 delay cells), against
       70.9% on release 3.0's final layout and the compact budget of 63%
       plus about 6 points. The east strip is at 85.0%. The routes still
       closed with no violation on both outlines.
     - Low
     - Keep the room through global placement (cell padding or a partial
       blockage over each group), or state the measured edge density and
       budget the ECO's cells from it.
     - The density of the edge strips after detailed placement and after
       the tree (new, with the tier density report)
     - Plan states the measured density (*Hold, clocks and scan*); no
       padding added
   * - P-6
     - The reset synchronizers are found by instance name
       (``u_core_reset.*``, ``u_apb_reset.*`` in the settings), not by a
       query as the plan states. If an instance is renamed, the placement
       finds nothing, reports no error and still prints a count, and the
       measure only reports the reset ports.
     - Low
     - Find each synchronizer from its reset port, or stop with an error
       unless exactly two registers are found for each reset.
     - The placement log's count of 456 registers, checked in CI
     - Fixed: the placement stops unless it finds exactly two registers
       for each synchronizer
   * - P-7
     - Figures in the plan. The south group has 85 registers (81 APB and
       interrupt, 2 BIST status, 2 APB reset), not 86. The port skew of
       release 3.0 is quoted as 0.103 ns (compact, ``func``) against
       0.217 ns (full, in ``shift``, and 0.207 ns in ``func``). The
       sign-off limit applies at every corner, is 0.6 ns for ``pclk`` and
       1.2 ns in
       ``shift``, and its port registers include the scan chain ends. At
       slow ``sg13g2_sdfrbpq_1`` takes 0.37 to 0.54 ns of setup and 0.33 to
       0.84 ns from clock to output on these paths, which leaves 5.8 to
       6.4 ns before the derates, not 6.2 ns.
     - Low
     - Correct the figures.
     - None needed
     - Fixed in the plan
   * - P-8
     - West edge tracks. After the tree the global route overflows 373
       tracks in the compact lane band (release 3.0: 1,490) and 69 tracks
       in its western 160 um (210). The trial route after placement
       overflows 16 tracks in the western 100 um of the band (25). The
       detailed route closed with no violation on both outlines.
     - No fault
     - None
     - The global route after the tree and the detailed route
     - Checked on the trial
   * - P-9
     - The query finds 452 registers for the held ports and the placement
       adds the 4 synchronizer registers, 456 in all, with the groups,
       masters and areas of the plan. ``apb_enable``, ``apb_addr[0]`` and
       ``apb_addr[1]`` reach no register. On the final layouts the farthest
       register lies 119.4 um from its pin on the compact outline and
       115.4 um on the full one.
     - No fault
     - None
     - The port-register measure at placement and on the final layout
     - Checked on the trial's final layouts
   * - P-10
     - Clock insertion at the boundary groups. After the global route every
       group lies within -0.11 to +0.13 ns of the mean arrival at slow on
       the compact outline and within -0.14 to +0.05 ns on the full one,
       and the scan chain ends within 0.26 ns, against the 0.5 ns limit. On
       the compact final layout the groups lie within -0.09 to +0.10 ns and
       the chain ends within 0.22 ns. The ``pclk`` registers lie within
       0.04 ns.
     - No fault
     - None
     - Sign-off ``timing`` port skew
     - Checked on the trial's final layouts
   * - P-11
     - Scan. The 15 ``clk`` chains hold 596 to 598 flops and the ``pclk``
       chain 89. The west group falls in chain 0 (x = 8 to 92 um) and the
       east group in chain 14, and every chain ends at the south-east
       pins. The chains take 420 mm of wire against 399 mm on release 3.0.
       ``mbist_fail`` ends chain 14 and ``apb_ready`` starts chain 15, both
       by the scan pins.
     - No fault
     - None
     - The scan shift simulation and sign-off ``timing`` in ``shift``
     - Checked on the trial
   * - P-12
     - The other paths of *Longer paths* after the global route on the
       compact outline: the pass-through +4.5 ns, ``list_done`` to
       ``u_config_regs`` +1.6 ns, ``smp_strobe`` to ``u_tracking``
       +1.2 ns, the core reset's release (recovery) +3.1 ns and the BIST
       state to ``mbist_done`` +2.8 ns at slow.
     - No fault
     - None
     - Sign-off ``timing``
     - Checked to the global route
   * - P-13
     - Group sizes and depths: areas of 1,620, 4,508, 8,636, 5,100, 129
       and 254 um2, a slot of 21.12 um, row lengths of 4,370, 2,870 and
       550 um, 45 and 63 rows over the west pins, 30 and 39 over the east
       ones, and depths of 97 and 69 um (west) and 96 and 74 um (east).
       The budgets left inside the ports are the period less the external
       delay and 0.22 ns.
     - No fault
     - None
     - None needed
     - Checked

Some of the change was not checked. Sign-off and the hand-off views were
not run on the trial, so its final figures come from the flow's constraints
on the final layout's extracted wires, not from the sign-off command. The
``mbist`` and ``shift`` modes were read only from the flow's reports, since
the review timed ``func``. The port-register measure and the interface table
were not run as make targets. The review used the flow's query and
constraints in its own sessions instead. Power, IR drop, DRC, LVS, the bench
and equivalence were not run on the trial. The slice 1 compare paths, which
also fail on the compact trial's detailed route (-0.69 ns against +0.51 ns
on release 3.0), run through the gap between the slices and were not traced
to the change. Changes in the work tree after commit b947a38 (a second
global placement after the move, a second repair round after the global
route) were not reviewed.

Release 3.2: clock structure
----------------------------

Release 3.2 changes the clock-tree stage (commit 683ed7f): register gates
whose registers spread over 1,200 um are split into copies, every gate moves
to the middle of its registers, no clock net runs over 600 um between cells,
``sg13g2_buf_2`` leaves the tree, and an SRAM gate whose lead is too large
costs less than one whose lead is too small. The review read the
requirements, the plan's *Clock tree*, *Clocking*, *Clock gating*, *SRAM
margins* and *Hold, clocks and scan*, and commits 683ed7f, 5d3b7d3 and
51c3cd9. It compared trial *clock-f* of both outlines (the adopted settings
on release 3.1's detail-placed layouts, through the global route) with
release 3.1's own clock-tree and global-route databases (run
*release-3.1a*). Timing, slews and power were read in sessions of the layout
tool with the flow's constraints on the global-route estimates. Hold cells,
clock nets and the register behind each gate were read from the databases,
route overflow from the router's congestion report, and the split rule was
replayed on the placed register positions. Slews and arrivals are at slow
unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C-1
     - The split cuts where the two halves' spreads add up to the least.
       Where the halves overlap along the other side, that cut peels thin
       slices of 4 to 9 registers off the ends and leaves the wide part to
       be cut again. On the full outline ``u_tracking.u_gate_frame`` gets 12
       copies: five serve 31 registers inside 171 x 124 um, five more serve
       22 registers inside 81 x 121 um, and the gate keeps 4 registers still
       spread over 1,277 um. Of the 43 copies on the compact outline 18
       drive fewer than 8 registers, and 44 of the 75 on the full one do.
       Replayed on the same placements (the present rule gives 43 and 77,
       since the replay leaves out gates behind gates), a cut where the
       larger half's spread is least gives 21 copies on the compact outline and 19 on the full
       one, with 1 and 2 parts under 8 registers and no other cluster over
       1,200 um.
     - Medium
     - Cut where the larger half's spread is least, then measure skew,
       depth and setup on both outlines again, since the trials used the
       present rule.
     - The clock-tree stage's gate lines and clock report
     - Tried with C-2 (trial *clock-m*): skew 0.505 and 0.381 ns on the global routes, setup -0.116 ns on the full outline; not taken
   * - C-2
     - A gate behind another gate is split after its parent. The hub gate
       takes ``u_pursuit_ctrl.u_peak.u_gate_best`` among its members where
       the placer left it, in the east, and gives that part a copy (18
       registers at 1,264, 310 um compact, 1,591, 386 um full). The best
       gate then moves to the middle of its western registers (463, 386 um
       compact, 613, 438 um full), and it and its copy stay on the hub
       copy's subtree. The net that carries the clock back west is 883 um
       long on the compact outline and 1,077 um on the full one, the full
       outline's second longest clock net.
     - Medium
     - Split the inner gates first, or hang each inner gate and its copies
       on the part of the outer gate whose registers' middle is nearest,
       once every gate has moved.
     - The clock report's longest nets
     - Tried with C-1 (trial *clock-m*); not taken
   * - C-3
     - Each copy takes the scan-enable leaf net of its gate, which the
       repairs leave alone. On the compact outline 15 leaves carry copies,
       the longest grows from 1,227 to 2,285 um and two grow from 8 to 16
       loads. On the full outline 13 leaves carry copies, one grows from 8 to
       21 loads and from 1,226 to 2,490 um, and the slew at a test-enable
       pin reaches 0.72 ns (compact) and 1.28 ns (full, copy 5 of
       ``u_profile_writeback.g_head[2].u_gate_head``), against 0.25 ns at
       most on release 3.1. This is inside the library limit of 2.51 ns,
       and ``scan_en`` is static in every mode, so no check fails.
     - Low
     - Connect each copy to the nearest leaf of the scan-enable tree. Every
       leaf carries ``scan_en``, so no leaf needs more than its 8 loads.
     - None
     - Open
   * - C-4
     - Copies and their enables. The clock, enable and test enable of all
       43 and 75 copies trace back through buffers to the sources of their
       gate's, and every test enable (124 and 156 gates) comes from
       ``scan_en`` and is still kept from repair, so ``scan_en`` opens every
       copy. None of the 9,043 registers hangs behind a gate of another
       family than at placement, and the smallest copy drives 4 registers.
       The worst enable setup at a copy is +1.06 ns on the compact outline
       and +0.62 ns on the full one (copy 1 of ``u_gate_best``, the worst
       enable path of the block), and enable hold at fast is +0.40 ns or
       more. Enable nets to the copies run up to 1,180 um unbuffered, with
       up to 1.6 ns of slew.
     - No fault
     - None
     - The equivalence job with the copy setting (passed on the compact
       clock-tree netlist of trial *clock-g*, inconclusive without it on
       *clock-f*), the gate watch, sign-off ``timing``
     - Checked on the trial, equivalence on the compact outline only
   * - C-5
     - Hold at fast after the global route, trial against release 3.1,
       compact then full: ``sd_in`` +0.090 / +0.191 and +0.046 / +0.017 ns,
       samples +0.066 / +0.230 and +0.098 / +0.101 ns, ``tap_ready``
       +0.145 / +0.266 and +0.024 / +0.104 ns, APB +0.039 / +0.086 and
       +0.086 / +0.090 ns, scan inputs in ``shift`` +0.012 / +0.153 and
       +0.044 / +0.026 ns, SRAM inputs +0.101 / +0.102 and +0.099 /
       +0.101 ns. The tree and the global route inserted 362 hold cells on
       the compact outline (release 3.1: 537) and 162 on the full one (319).
       Cells on scan inputs rose from 164 to 225 and from 52 to 81, and
       those on SRAM inputs fell from 296 to 106 and from 252 to 61. Port
       buffers sized to delay cells went from 163 to 140 and from 158 to 257,
       96 of them on ``sd_out``. Both outlines stay far below 1,421.
     - No fault
     - None
     - Sign-off ``timing`` at fast and the cell report
     - Checked to the global route
   * - C-6
     - The plan's *Clocking* compares the trial's 362 and 162 hold cells
       at the tree and the global route with release 3.1's 224 and 109 at
       the global route alone. Release 3.1 inserted 537 and 319 at the same
       two stages, so the change saves hold cells rather than adding them.
     - Low
     - Compare the same stages in the plan.
     - None needed
     - Fixed in the plan (*Clocking*)
   * - C-7
     - Clock power. Estimate: the layout tool's power report at the typical
       corner on the global-route databases, with every clock running and
       the default data activity. The clock network rises from 17.53 to
       19.31 mW on the compact outline (clock buffers 16.98 to 18.40 mW,
       gates 0.55 to 0.91 mW) and from 12.83 to 15.91 mW on the full one
       (2,098 to 2,344 cells, gates 0.47 to 0.88 mW). Added whole to
       release 3.1's sign-off figures (91.35 and 89.61 mW, of which the
       clock network drew 10.45 and 10.22 mW), the peak comes to at most
       93.1 and 92.7 mW against 101.8 mW.
     - No fault
     - None
     - Sign-off ``power`` on the release run
     - Estimated on the trial
   * - C-8
     - Route overflow after the global route falls from 17,188 to 16,622
       tracks on the compact outline and from 6,123 to 5,997 on the full
       one, and edges over capacity with a clock net among their wires fall
       from 4,415 to 4,207 (compact). It rises in the lane band (y = 798 to
       998 um compact, 798 to 1,157 um full) from 552 to 624 and from 68 to
       94 tracks, and along the compact east edge (160 um) from 3,935 to
       4,393 and west edge from 1,479 to 1,640. The west end of the compact
       band falls from 105 to 83. The first pass before the incremental
       rounds overflowed 22,104 tracks against 18,448. The router's report
       gives no layer.
     - Low
     - None
     - The detailed route of the release run
     - Open
   * - C-9
     - The SRAM gates still slow trunk nets. On the compact outline the
       gates of ``u_ca0``, ``u_cb0``, ``u_ca2`` and ``u_cb2`` hang on one
       ``sg13g2_buf_16`` net (``clknet_3_1__f_clk``, 913 um, 8 loads)
       together with three register leaf buffers, and those of ``u_hs1``
       and ``u_hs3`` on an ``sg13g2_buf_8`` net of 573 um. At least 13
       clock pins read over 0.30 ns: the header-store gates 0.40 ns, the
       slice gates 0.32 to 0.34 ns, and the leaf buffers
       ``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_2_clk`` 0.35 ns. The final
       layout of run *release-3.2-f* still reads 0.395 ns at an SRAM gate.
       On the full outline the gates of ``u_ca2`` and ``u_cb2`` read
       0.31 ns, before commit ce19911 gave them buffers of their own.
       Sign-off's clock slew check reads only register clock pins, so it
       will not show these.
     - Medium
     - When hanging an SRAM gate, skip a net whose slew would pass 0.25 ns
       with the gate's wire added, and hold every clock pin to 0.30 ns at
       slow in the clock report.
     - The clock report's worst slews
     - Open on the compact outline: 0.395 ns on the final layout of run *release-3.2a*, in the pending list; fixed on the full outline by the SRAM gate buffers (0.276 ns)
   * - C-10
     - SRAM leads. After the tree the SRAM pins lead the register mean by
       0.809 to 1.125 ns (compact) and 0.847 to 0.990 ns (full), and after
       the global route by 0.656 to 0.861 ns and 0.767 to 0.880 ns, 0.25 to
       0.43 ns at fast. ``u_hs1`` and ``u_hs3`` end 0.14 ns short with no
       delay cell to take out, so the route cannot restore their lead, as
       the plan says. Their inputs need no hold cell, hold into every SRAM
       meets the flow's 0.1 ns margin at fast, and the read paths keep
       +0.82 and +1.58 ns of setup.
     - No fault
     - None
     - Sign-off ``timing`` at fast
     - Checked to the global route
   * - C-11
     - In trial *clock-d*'s compact clock-tree stage the ``mbist`` scenes
       counted the ``sd_in`` budgets from a reference with no clock
       latency, so ``sd_in`` hold read -1.84 ns at slow and -0.95 ns at
       fast. The stage's hold repair then put 70 delay cells on 16
       ``sd_in`` bits (7 on ``sd_in[10]``), made room for them at a cost of
       worst setup from +0.452 to +0.019 ns, and left ``sd_in[10]`` at
       +0.02 ns of setup. Trial *clock-f* shows none of this, and the saved
       *clock-d* database, opened again, counts every mode from the same
       register. The cause was not found.
     - Medium
     - Before any repair, stop the stage when a mode's port budgets count
       from a pin with no propagated clock arrival, for example when the
       hold of ``sd_in[0]`` differs between ``func`` and ``mbist``.
     - The timing lines of the release run's clock-tree stage
     - Open
   * - C-12
     - The full outline's tree is deeper. After the global route its
       registers sit 13 to 15 levels down at 2.70 to 3.13 ns (mean 2.88),
       against 8 to 11 levels and 1.87 to 2.37 ns (mean 1.99) on release
       3.1, with 2,323 clock buffers against 2,080. Without the 600 um bound
       (trial *clock-e*) the tree has 9 to 11 levels and 1.95 to 2.08 ns,
       and with the split over 800 um (*clock-h*) 10 to 12. Every gate group
       lies 13 to 15 levels down, so the builder pads all branches to a deep
       one. The 5% derates act on about 0.9 ns more clock path, setup at
       slow falls from +0.558 to +0.438 ns, and the hand-off views carry
       0.9 ns more insertion. The plan gives no insertion for release 3.2.
     - Medium
     - Find the branch that sets the depth (C-2 is one candidate), and give
       each outline's insertion in the plan and the integration notes.
     - The clock report of the release run
     - Insertion stated in the plan (*Clocking*); the depth's branch not traced
   * - C-13
     - The compact outline's register skew is 0.441 ns at slow on the global
       route and 0.456 ns on the final layout of run *release-3.2-f*, over
       its 0.40 ns target. The full outline reads 0.429 ns on the global
       route, inside 0.53 ns.
     - Medium
     - None proven. Keep the pending row, and measure again after C-1 and
       C-2.
     - Sign-off run and the clock report
     - Open: 0.451 ns by sign-off in run *release-3.2a*, in the pending list
   * - C-14
     - Setup at slow on the compact global route falls from +0.583 to
       +0.385 ns, and the final layout of run *release-3.2-f* reads
       +0.307 ns after the timing ECO by the flow's extraction, 7 ps over
       the +0.30 ns target (release 3.1 signed off at +0.311 ns). Any loss
       between the flow's extraction and sign-off misses it. The worst path
       on the global route runs in slice 1 from ``new_q[12]`` to
       ``cmp_mag[21]``, both behind copy 1 of the slice gate, with the
       launch clock at 2.44 ns and the capture clock at 2.08 ns. The full
       outline reads +0.438 ns (release 3.1: +0.558, signed off at +0.636).
     - Medium
     - Raise the global route's setup margin on the compact outline above
       its 0.30 ns, or take the slice 1 compare paths apart, before the
       release run.
     - Sign-off ``timing`` of the release run
     - Met narrowly: +0.309 ns (compact) and +0.321 ns (full) at slow by sign-off in run *release-3.2a*
   * - C-15
     - The plan's *Clock tree* still weighs a lead error of 1 ps as 5 um
       both ways and quotes 2.2 ns of insertion, which *Clocking* and C-12
       contradict.
     - Low
     - Bring *Clock tree* in line with *Clocking*.
     - None needed
     - Fixed in the plan (*Clock tree*)


Some of the change was not checked. The trial stopped at the global route,
so the detailed route, extraction, the timing ECO, sign-off and the hand-off
views were not run, and every figure above rests on global-route estimates
except the three of run *release-3.2-f*, which are taken from
``runs/clock_structure.rst``. No log of a release run was read. Commits
ce19911 and ecb7e65, which give the full outline's SRAM gates buffers of
their own, landed during the review and were not reviewed, so the full
outline's figures in C-9, C-10 and C-12 describe *clock-f*. Power was estimated without the
peak workload's activity. The equivalence job ran only on the compact
clock-tree netlist, and the gate watch, the scan shift simulation and the
bench were not run on any netlist with copies. Output hold was read with the
port budgets counted from a register picked on the global-route database,
which differs from the flow's pick (``sd_out`` read -0.028 ns on the full
outline, where the flow reads +0.002 ns), so output hold was not judged. The
cause of C-11 and the branch that sets the full outline's depth were not
found. The ``pclk`` tree, whose spread at slow grew from 0.074 to 0.164 ns
on the compact outline, was not followed further.
