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
