Saluda-SCE design plan
======================

Saluda-SCE is one flat block (top module ``saluda``) on IHP SG13G2. It finds
the frame header of the DTMB-A signal, estimates the sparse channel from the
header's pilot block and sends the tap list west to the equalizer. It also
carries the 136-bit soft-decision bus from the equalizer to the LDPC decoder.
The core clock is 136.08 MHz (7.348 ns, 18 times the 7.56 MHz symbol rate).
The block contains 14 single-port SRAMs and about 43,000 standard cells.

This plan is the specification of the design behind the ports. What you see
at the ports and in the registers is given bit for bit in the interface
specification, and this plan does not repeat it. Figures marked *estimate*
come from the plan's own arithmetic or from typical-corner SRAM data. Figures
marked *to be measured* are filled in from the first synthesis and the layout
runs recorded in ``runs/``.

Data flow
---------

A frame passes through four phases in turn: capture of a 1,024-sample window,
correlation, matching pursuit and the tap list. Capture takes 18,432 cycles at
one sample in 18. Correlation, pursuit and the list together take at most
6,000 cycles, which is far less than a frame period. The header store is
double-buffered, so a window can be captured while the previous one is still
being correlated. A window that ends while the previous frame is still being
processed is discarded, so the processing of two frames never overlaps.

1. ``capture`` registers each sample and writes two samples a word into the
   free buffer of the header store.
2. When the window's last sample arrives, ``tracking`` numbers the frame,
   takes the frame's copies of the configuration and starts the correlation.
3. ``lane_array`` reads the pilot block one word (two samples) a cycle and
   broadcasts it to ``LANES`` lanes, which correlate it against the replica
   chips from ``replica_gen``. Each pass computes ``LANES`` lags. The results
   of a pass drain to ``profile_writeback`` while the next pass runs.
4. ``profile_writeback`` computes the magnitude and the frame average of four
   lags a cycle, one per candidate slice, and writes them into bank set A.
5. ``pursuit_ctrl`` and the four ``pursuit_slice`` units run the pursuit
   passes. Each pass reads one bank set, subtracts the previous tap's
   sidelobes, writes the other set and picks the next tap.
6. ``tap_link`` sends the header word and the tap words west, and
   ``tracking`` updates the window position for the next frame.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 45 33

   * - Unit (module)
     - Job
     - Placed in
   * - ``capture``
     - Sample input registers, window start and end, header-store write port,
       overrun on a busy buffer
     - Input stage in a north corner, write port in the header-store channel
   * - ``header_store``
     - Four ``sram_256x48`` (``u_hs0`` to ``u_hs3``), read mux and read
       register
     - North tier
   * - ``replica_gen``
     - Degree-10 LFSR seeded per frame, window of ``LANES + 1`` chips moving
       two chips a cycle
     - Lane band, at the end of the lane chain
   * - ``lane_array``, ``corr_lane``
     - Pass control, pipelined broadcast, ``LANES`` lanes with 22-bit complex
       accumulators and result registers, drain
     - Lane band and the lane rows in the north corners
   * - ``profile_writeback``
     - Magnitude and average, one head per slice
     - Slice channels
   * - ``pursuit_slice`` (4)
     - Two ``sram_64x64`` (``u_ca<s>`` in set A, ``u_cb<s>`` in set B),
       multiply, subtract, magnitude and eligibility of one candidate a cycle
     - Slice channels
   * - ``pursuit_ctrl``, ``peak_compare``, ``tap_list``, ``sidelobe_store``
     - Pass sequencing, four-way and running compare, the tap list with
       repeated lags merged, the two ``sram_256x32`` (``u_slt0``, ``u_slt1``)
       and their APB arbitration
     - Pursuit hub
   * - ``tracking``
     - Symbol counter, frame count, window position, search and track
     - Placed by connectivity
   * - ``tap_link``
     - Header and tap words on the valid/ready link
     - Word mux by the hub, output registers at the west end of the lane band
   * - ``sd_pipe``
     - The two pass-through stages
     - Stage 1 at the west edge, stage 2 at the east edge of the lane band
   * - ``apb_slave``, ``cdc_handshake``, ``config_regs``
     - APB in the ``pclk`` domain, toggle handshake, registers in the core
       domain
     - South-east corridor
   * - ``mbist_ctrl``
     - March C- on each macro through its BIST port
     - South-east corridor
   * - wrappers
     - ``sram_256x48``, ``sram_64x64``, ``sram_256x32``, ``clock_gate``
       (``sg13g2_slgcp_1``), ``sync_2ff``, ``reset_sync``
     - With their users

Size
----

Synthesis of the frozen RTL (commit 20c4786, 24 lanes) gives 42,837 cells,
which are the 14 SRAMs and 42,823 standard cells, 9,003 of them flip-flops.
The first cut of this plan estimated 32,000 cells at 32 lanes. The trial
synthesis of commit f6bf225 found 46,078 cells at 32 lanes and 42,305 at 24
(``runs/trial_synthesis.rst``).

The estimate fell short in the pursuit, which takes about 19,600 cells on
its own. The 16 taps and the 12-cycle loop need four slices, each with two
22 x 8 multipliers, shifters, subtractors, a magnitude unit and the
eligibility test, and then the four-way and running compare and the 16-entry
tap list with its 24-bit gain sums. The lanes at 24, the smallest allowed
count, add about 12,200 cells and the writeback heads about 4,700, so the
datapath alone passes 36,000 and no allowed lane count comes near 32,000.
``LANES`` is therefore 24, and the planned size is about 43,000 standard
cells, the count of the frozen RTL with no function added or removed.

.. list-table:: Standard cells of the frozen RTL by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Pursuit, four ``pursuit_slice``
     - 15,488
     - 2,032
   * - Pursuit, ``tap_list``
     - 2,300
     - 982
   * - Pursuit, ``peak_compare``
     - 1,155
     - 428
   * - Pursuit, pass control and ``sidelobe_store``
     - 661
     - 204
   * - ``lane_array`` (six groups of four lanes, ``replica_gen``)
     - 12,218
     - 2,594
   * - ``profile_writeback``
     - 4,693
     - 1,302
   * - ``tracking``
     - 1,691
     - 362
   * - ``mbist_ctrl``
     - 1,068
     - 51
   * - ``tap_link``
     - 982
     - 71
   * - The rest (``capture``, header-store read path, APB, handshake,
       registers, ``sd_pipe``, synchronizers, ties)
     - 2,567
     - 977
   * - **Total**
     - **42,823**
     - **9,003**

The pursuit rows add up to 19,604 cells and 3,646 flip-flops. The counts
are grouped from the synthesized netlist, which is flat. Flip-flops are
counted by their instance names. Each unnamed gate is counted with the unit
whose flip-flops or SRAM pins it feeds, and a gate that feeds several units
goes to the one it feeds most. Counting each gate with the unit that drives
it instead gives 19,732 cells for the pursuit and 11,937 for the lanes, while
up to about 900 cells move between the smaller units, so their counts are
rough.

Memories
--------

Each SRAM sits behind a wrapper that ties ``A_DLY`` high and the bit masks
to all ones, drives ``A_CLK`` and ``A_BIST_CLK`` from one clock gate, and
captures ``A_DOUT`` in a read register with no logic in between. Read data is
usable two cycles after the request. The macro inside each wrapper is
``u_mem``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 28 20

   * - Instances
     - Macro
     - Size (um)
     - Holds
     - Accesses a cycle
   * - ``u_hs0`` to ``u_hs3``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - Header store. Buffer 0 is ``u_hs0`` and ``u_hs1``, buffer 1 is
       ``u_hs2`` and ``u_hs3``, 512 words each. Window word ``w`` of buffer
       ``b`` is in ``u_hs{2b + w[8]}`` at address ``w[7:0]``.
     - One. Capture writes one buffer (a word every 36 cycles at the
       nominal rate) while correlation reads the other (a word a cycle).
   * - ``u_ca0`` to ``u_ca3``, ``u_cb0`` to ``u_cb3``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - Tap candidates. Lag ``k`` is in slice ``k mod 4`` at address
       ``k / 4``. Bits 21:0 hold the residual I, 43:22 the residual Q and
       63:44 the 20-bit average.
     - One. Writeback writes set A and reads set B. A pursuit pass reads one
       set and writes the other, a word a cycle in each bank.
   * - ``u_slt0``, ``u_slt1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - Sidelobe tables 0 and 1, in the format of the interface specification
     - One. The pursuit reads its frame's table a word a cycle, and APB
       reaches the other table meanwhile.

The macros take 4 x 70,850 + 8 x 50,489 + 2 x 49,488 = 786,290 um2. During a
pursuit pass four banks read, four write and one table reads each cycle.
At typical that costs 4 x 39.1 + 4 x 50.5 + 26.0 = 384 pJ a cycle, or 52 mW
at 136.08 MHz, which makes the pursuit the likely peak phase (estimate).

Memory BIST tests the macros in four groups, one group at a time: the header
store, set A, set B and the two tables. That is at most four macros at once,
and a full run takes about 6,700 cycles.

Pipeline and latency
--------------------

Correlation
~~~~~~~~~~~

In pass ``p`` lane ``j`` computes lag ``p * LANES + j``. The pass reads the
768-sample pilot block two samples a cycle, starting at pilot word
``p * LANES / 2`` and wrapping within the block, so a pass takes 384 cycles.
The chip window restarts identically every pass. ``LANES`` is a multiple of 4
so that the start word is whole and lane ``j`` always writes slice
``j mod 4``. ``LANES`` is 24, the smallest of the allowed values (24, 28, 32
or 40), because every allowed count synthesizes above the first-cut estimate
of 32,000 cells (see Size).

.. list-table:: Profile time
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Profile (cycles)
     - 98,304 / ``LANES``
     - Lanes idle in the last pass
   * - 24
     - 11
     - 4,224
     - 4,096
     - 8
   * - 28
     - 10
     - 3,840
     - 3,511
     - 24
   * - 32
     - 8
     - 3,072
     - 3,072
     - 0
   * - 40
     - 7
     - 2,688
     - 2,458
     - 24

Only 32 divides 256, so the other counts take longer than 98,304 / ``LANES``.
Lanes whose lag would be 256 or more are gated off and write nothing.

The broadcast is pipelined. The header store delivers a word three cycles
after the request, and register copies then carry the samples to each group
of four lanes, which shares one clock gate. Each cycle a lane adds or
subtracts two samples, by the signs of its two chips, in each of its I and Q
accumulators. At the end of a
pass the accumulators load the result registers, and the results drain one
lane group a cycle to the four writeback heads. Each head reads the previous
average from set B (two cycles), forms the magnitude and the new average and
writes the word into set A.

Pursuit loop
~~~~~~~~~~~~

A pass reads the 256 candidates in 64 cycles, four a cycle. The loop from a
pass's last read to the next pass's first read is bounded at 12 cycles,
because the next pass needs the tap that the last read decides. The first
layout showed the multiply, the magnitude and the slice-to-hub compare as the
slowest paths, so the loop now uses all 12 cycles: the multiply has a third
stage that registers the product before the shift and clamp, and the hub
registers each slice's candidate before the four-way compare. The first
sidelobe word of the next pass is read in the decision cycle, straight from
the winning lag, so the third multiply stage costs no loop cycle.

The loop holds, in order: the bank read and the wrapper's read register, the
subtraction of the product (whose stages run while the bank read is in
flight), the magnitude, the candidate register at the hub, the four-way and
running compare, and the decision, which starts the next pass's table reads.
Counted from a pass's last bank read to the next pass's first, it takes 12
cycles, so a pass starts every 63 + 12 = 75 cycles and 16 passes take about
1,200 cycles. ``d = k - kp`` advances by 4 each cycle, so one table word a
cycle feeds all four slices through a one-word history register and a mux
set by ``kp mod 4``. An assertion in ``pursuit_ctrl`` checks the 12-cycle
bound in simulation.

Latency budget
~~~~~~~~~~~~~~

The latency is counted from the window's last sample to the transfer of the
list's last word, with 16 taps and ``tap_ready`` high. The limit is 6,000
cycles. Fill and drain cover the header-store read (3 cycles), the broadcast
registers, the drain of up to ten lane groups and the writeback of the last
one.

.. list-table::
   :header-rows: 1

   * - Step (cycles)
     - 24 lanes
     - 28 lanes
     - 32 lanes
     - 40 lanes
   * - Capture write and correlation start (estimate)
     - 8
     - 8
     - 8
     - 8
   * - Correlation passes
     - 4,224
     - 3,840
     - 3,072
     - 2,688
   * - Fill, drain and writeback of the last pass (estimate)
     - 30
     - 30
     - 30
     - 30
   * - Pursuit, 16 passes of 75
     - 1,200
     - 1,200
     - 1,200
     - 1,200
   * - Header word and 16 tap words, with output registers
     - 20
     - 20
     - 20
     - 20
   * - **Total**
     - **5,482**
     - **5,098**
     - **4,330**
     - **3,946**
   * - Margin to 6,000
     - 518
     - 902
     - 1,670
     - 2,054

The bench measures the worst frame of each run that is not back-pressured
(``+test=nominal`` and ``+test=peak``) and prints it as
``FIGURE estimate_latency_cycles``. At 24 lanes with 16 taps the measured
worst frame takes 5,464 cycles (``+test=peak`` at commit 20c4786), 18 fewer
than the budget above.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and side
     - Period
     - Domain
   * - Core
     - ``clk``, north
     - 7.348 ns (136.08 MHz)
     - Everything else
   * - APB
     - ``pclk``, south
     - 20 ns, asynchronous to ``clk``
     - ``apb_slave``, the APB half of the handshake, the ``irq`` synchronizer
   * - Shift
     - both
     - 40 ns (25 MHz) from the tester
     - Scan chains

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks in
all modes. Timing is closed at slow (1.08 V, 125 C) and fast (1.32 V,
-40 C, with the SRAM fast corner at -55 C) with 5% OCV.

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge beside the header store. From release 2.0
the tree builder makes one tree for ``clk`` and ``pclk`` through the
register gates, with ``sg13g2_buf_16`` at the root, leaf buffers that drive
at most 8 pins (the library's fanout limit) within a span of 100 um, and a
skew bound of 0.1 ns. The builder balances the branches behind each gate
against the rest of the tree, and each gate drives the whole subtree of its
registers, so a shut gate stops that subtree as a whole. Release 1.1 laid a
trunk by hand, hung the gates and taps of ungated registers from tier
branches and evened the subtrees out with delay cells in front of the early
ones. That tree put the registers 13 to 19 levels below ``clk``, at 2.9 to
3.3 ns at slow, with 273 balance cells (``runs/power_recovery.rst``). On
release 2.0's RTL at the clock-tree stage it gives 4.2 ns of insertion and
0.40 ns of spread, and repair adds 1,665 hold cells. The builder's tree
gives 2.2 ns and 0.22 ns, and 270 hold cells, and its clock network draws
39% less power at a uniform activity of 0.1, which leaves the gates'
enables out (runs *cts-a* and *cts-b*, ``runs/clock_tree.rst``).

Each gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, and
``scan_en`` opens all of them, so that shift and capture clock every
register. The gates are listed under *Clock gating*.

The SRAM clock pins are built 0.8 ns earlier than the registers' mean, for
the hold of the SRAM inputs (*SRAM margins*). The SRAM gates are taken off
the clock while the tree is built. Each is then hung on the net of the
``clk`` tree above the register gates, nearest to it, whose arrival puts its
SRAM pins the clock lead ahead, in two passes: the first allows 0.35 ns for the
gate itself, and the second corrects each gate by the clock lead that it got.
Release 3.2 weighs a lead error by its sign and, on the full outline, carries
the clock to each SRAM gate by buffers of its own (*Clocking*). After global routing, and
again on the extracted wires of the routed block, a delay cell in front of
an SRAM gate sets a lead that came out too large back to 0.8 ns. A lead
that came out short is left to the hold repair at the SRAM's inputs,
because moving a gate up the routed tree moves the arrival of every
register below that net. Each wrapper's gated clock drives
both ``A_CLK`` and ``A_BIST_CLK``, so that switching ``A_BIST_EN`` never
creates a clock edge.

Clocking
~~~~~~~~

With every port register at its pin (release 3.1), several register gates
serve registers at both ends of the core, and the builder's tree grew long
nets to reach them. Release 3.1 signed off with 0.603 ns of register skew at
slow on the compact outline and 0.660 ns on the full one. From release 3.2
the clock-tree stage changes three structures before and around the builder:
it splits the widely spread gates, bounds the length of every clock net, and
keeps the SRAM gates from dragging trunk nets across the core.

**Gate copies.** After detailed placement the stage measures each register
gate's registers. Where their box is wider than 1,200 um (half perimeter),
the registers are cut into clusters along the box's wider side, at the cut
that gives the least total spread, until each cluster is within 1,200 um or
would fall under 4 registers. Each cluster after the first gets a copy of the
gate (``sg13g2_slgcp_1``, named after the gate's cell with ``_clone`` and a
number) with the same clock, enable and test enable, and every gate or copy
is placed at the middle (median) of its registers. A copy drives only
registers of its own gate, so no copy serves two units. On release 3.1's
placements 16 gates of the compact outline get 43 copies and 14 gates of the
full outline get 75. The table lists every register gate with the box of its
registers and its copies (``flow/gate_table.py`` on the clock-tree stage
logs of both outlines, trial *clock-g*, whose placements equal release 3.1's).

.. The table below is generated by flow/gate_table.py from the clock-tree stage logs.

.. list-table:: Register gates after placement, trial clock-g
   :header-rows: 1

   * - Gate
     - Registers
     - Compact box (um)
     - Compact copies
     - Full box (um)
     - Full copies
   * - ``u_tracking.u_gate_update``
     - 88
     - 8-1836 x 382-1263
     - 1 (62 at 269, 956; 26 at 1742, 416)
     - 22-1988 x 427-1104
     - 1 (62 at 499, 956; 26 at 1917, 472)
   * - ``u_tracking.u_gate_frame``
     - 146
     - 288-1959 x 181-975
     - 2 (4 at 307, 181; 33 at 456, 945; 109 at 1715, 329)
     - 487-2152 x 166-990
     - 12 (4 at 732, 832; 4 at 654, 873; 7 at 573, 877; 4 at 643, 885; 9 at 673, 926; 7 at 644, 975; 69 at 1853, 382; 20 at 1986, 336; 5 at 2076, 295; 4 at 2094, 329; 5 at 2111, 310; 4 at 2136, 287; 4 at 2149, 253)
   * - ``u_pursuit_ctrl.g_slice[1].u_slice.u_gate``
     - 382
     - 8-1784 x 318-650
     - 2 (181 at 128, 499; 179 at 800, 488; 22 at 1710, 503)
     - 97-1964 x 310-756
     - 13 (8 at 113, 514; 4 at 135, 533; 4 at 154, 529; 6 at 170, 533; 201 at 300, 503; 46 at 940, 620; 4 at 1018, 643; 49 at 1096, 688; 15 at 1213, 688; 6 at 1270, 669; 4 at 1293, 669; 5 at 1320, 662; 8 at 1358, 662; 22 at 1852, 627)
   * - ``u_pursuit_ctrl.g_slice[3].u_slice.u_gate``
     - 366
     - 92-1748 x 23-465
     - 8 (4 at 94, 336; 8 at 125, 325; 6 at 144, 325; 163 at 326, 325; 142 at 953, 136; 5 at 1203, 102; 11 at 1257, 98; 5 at 1299, 106; 22 at 1698, 117)
     - 310-1875 x 98-491
     - 11 (7 at 318, 306; 4 at 335, 321; 4 at 352, 314; 7 at 366, 306; 10 at 384, 325; 269 at 568, 295; 23 at 1257, 147; 4 at 1300, 121; 5 at 1312, 166; 4 at 1334, 159; 7 at 1358, 147; 22 at 1810, 147)
   * - ``u_profile_writeback.g_head[2].u_gate_head``
     - 318
     - 377-1315 x 94-858
     - 8 (5 at 835, 98; 6 at 859, 106; 32 at 832, 132; 220 at 651, 643; 4 at 693, 824; 4 at 694, 828; 6 at 674, 843; 4 at 712, 850; 37 at 1197, 299)
     - 571-1689 x 94-1028
     - 12 (4 at 942, 102; 41 at 906, 132; 12 at 884, 287; 186 at 745, 862; 4 at 917, 900; 4 at 697, 903; 4 at 995, 903; 8 at 964, 911; 6 at 934, 915; 4 at 988, 960; 4 at 962, 1013; 5 at 866, 1021; 36 at 1632, 423)
   * - ``u_tracking.u_gate_sample``
     - 61
     - 507-1860 x 431-971
     - 1 (40 at 606, 949; 21 at 1803, 450)
     - 753-2045 x 446-1100
     - 1 (37 at 796, 919; 24 at 1965, 476)
   * - ``u_pursuit_ctrl.u_gate_pick``
     - 72
     - 213-1757 x 310-457
     - 1 (44 at 297, 423; 28 at 1710, 344)
     - 375-2126 x 329-495
     - 2 (46 at 546, 450; 6 at 1515, 382; 20 at 2078, 344)
   * - ``u_lane_array.g_group[0].u_gate_result``
     - 176
     - 581-1597 x 355-971
     - 2 (63 at 717, 903; 4 at 876, 832; 109 at 1229, 699)
     - 862-1688 x 627-1058
     - 1 (88 at 1000, 971; 88 at 1380, 839)
   * - ``u_pursuit_ctrl.u_hub_gate``
     - 354
     - 460-1368 x 144-480
     - 1 (335 at 673, 314; 19 at 1264, 310)
     - 605-1712 x 257-756
     - 2 (4 at 614, 631; 331 at 955, 370; 19 at 1591, 386)
   * - ``u_profile_writeback.g_head[0].u_gate_head``
     - 318
     - 449-1345 x 355-968
     - 1 (282 at 587, 877; 36 at 1231, 370)
     - 659-1674 x 465-1043
     - 1 (282 at 823, 960; 36 at 1624, 491)
   * - ``u_pursuit_ctrl.g_slice[0].u_slice.u_gate``
     - 390
     - 8-944 x 318-907
     - 7 (11 at 8, 707; 4 at 13, 699; 5 at 25, 703; 5 at 37, 646; 5 at 51, 816; 310 at 269, 684; 46 at 818, 355; 4 at 943, 673)
     - 8-1024 x 314-779
     - 7 (4 at 8, 627; 7 at 9, 609; 5 at 11, 620; 5 at 16, 578; 4 at 24, 658; 4 at 25, 673; 161 at 145, 703; 200 at 655, 665)
   * - ``u_pursuit_ctrl.u_peak.u_gate_best``
     - 75
     - 434-1664 x 299-431
     - 1 (46 at 463, 386; 29 at 1611, 321)
     - 580-1941 x 325-480
     - 1 (44 at 613, 438; 31 at 1875, 352)
   * - ``u_pursuit_ctrl.g_slice[2].u_slice.u_gate``
     - 374
     - 8-972 x 8-359
     - 4 (4 at 8, 261; 336 at 132, 144; 24 at 782, 284; 5 at 891, 98; 5 at 953, 159)
     - 9-1056 x 87-416
     - 10 (4 at 9, 325; 6 at 14, 344; 5 at 23, 314; 4 at 29, 374; 5 at 37, 284; 4 at 42, 287; 4 at 46, 314; 6 at 52, 257; 144 at 178, 253; 188 at 647, 147; 4 at 1019, 113)
   * - ``u_lane_array.u_gate_feed``
     - 87
     - 874-1886 x 835-1168
     - 2 (79 at 1121, 953; 4 at 1801, 1062; 4 at 1882, 1070)
     - 1051-2057 x 979-1168
     - none
   * - ``u_lane_array.g_group[1].u_gate_result``
     - 176
     - 812-1583 x 446-983
     - 1 (166 at 1116, 869; 10 at 1568, 465)
     - 1008-1710 x 816-1096
     - none
   * - ``u_lane_array.g_group[0].u_gate_lane``
     - 229
     - 791-1545 x 438-983
     - 1 (209 at 1010, 881; 20 at 1494, 684)
     - 975-1613 x 824-1115
     - none
   * - ``u_profile_writeback.g_head[3].u_gate_head``
     - 318
     - 1091-1715 x 94-631
     - none
     - 1250-1862 x 170-843
     - 1 (303 at 1644, 333; 15 at 1290, 820)
   * - ``u_pursuit_ctrl.u_gate_sequence``
     - 65
     - 877-1594 x 291-684
     - none
     - 1031-1813 x 355-767
     - none
   * - ``u_profile_writeback.g_head[1].u_gate_head``
     - 318
     - 1071-1760 x 367-707
     - none
     - 1163-1959 x 461-847
     - none
   * - ``u_lane_array.g_group[5].u_gate_lane``
     - 229
     - 1723-1959 x 461-1297
     - none
     - 1855-2171 x 816-1346
     - none
   * - ``u_lane_array.g_group[4].u_gate_result``
     - 176
     - 1654-1896 x 480-1308
     - none
     - 1760-1978 x 820-1342
     - none
   * - ``u_mbist_ctrl.u_gate_bist``
     - 51
     - 1341-1936 x 57-401
     - none
     - 1392-2107 x 19-355
     - none
   * - ``u_lane_array.g_group[3].u_gate_lane``
     - 229
     - 1627-1883 x 495-1289
     - none
     - 1715-1927 x 816-1323
     - none
   * - ``u_lane_array.g_group[4].u_gate_lane``
     - 229
     - 1735-1920 x 465-1308
     - none
     - 1842-2063 x 813-1353
     - none
   * - ``u_lane_array.g_group[3].u_gate_result``
     - 176
     - 1609-1806 x 503-1297
     - none
     - 1561-1843 x 824-1315
     - none
   * - ``u_lane_array.g_group[5].u_gate_result``
     - 176
     - 1837-1959 x 454-1312
     - none
     - 1954-2169 x 813-1349
     - none
   * - ``u_lane_array.g_group[2].u_gate_result``
     - 176
     - 1297-1657 x 620-1164
     - none
     - 1411-1745 x 813-1142
     - none
   * - ``u_pursuit_ctrl.g_slice[2].u_slice.g_banks.u_cb2.u_read_gate``
     - 64
     - 131-955 x 23-94
     - none
     - 306-1017 x 83-113
     - none
   * - ``u_pursuit_ctrl.g_slice[1].u_slice.g_banks.u_cb1.u_read_gate``
     - 64
     - 1071-1802 x 484-643
     - none
     - 1185-1951 x 616-643
     - none
   * - ``u_lane_array.g_group[1].u_gate_lane``
     - 229
     - 1096-1616 x 620-983
     - none
     - 1244-1705 x 835-1142
     - none
   * - ``u_pursuit_ctrl.g_slice[1].u_slice.g_banks.u_ca1.u_read_gate``
     - 64
     - 1023-1759 x 624-718
     - none
     - 1145-1949 x 643-718
     - none
   * - ``u_pursuit_ctrl.g_slice[0].u_slice.g_banks.u_cb0.u_read_gate``
     - 64
     - 138-945 x 620-692
     - none
     - 324-1019 x 620-692
     - none
   * - ``u_lane_array.g_group[2].u_gate_lane``
     - 229
     - 1437-1739 x 631-1191
     - none
     - 1520-1803 x 813-1142
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[8].u_gate``
     - 56
     - 9-417 x 839-1289
     - none
     - 115-621 x 850-1115
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[0].u_gate``
     - 56
     - 12-406 x 813-1183
     - none
     - 27-639 x 885-1104
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[14].u_gate``
     - 56
     - 27-416 x 869-1308
     - none
     - 154-626 x 847-1176
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[2].u_gate``
     - 56
     - 8-341 x 832-1225
     - none
     - 32-626 x 896-1126
     - none
   * - ``u_pursuit_ctrl.g_slice[2].u_slice.g_banks.u_ca2.u_read_gate``
     - 64
     - 184-944 x 121-181
     - none
     - 310-1012 x 121-181
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[1].u_gate``
     - 56
     - 8-363 x 832-1217
     - none
     - 29-615 x 888-1115
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[12].u_gate``
     - 56
     - 23-417 x 892-1300
     - none
     - 152-624 x 843-1160
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[11].u_gate``
     - 56
     - 46-424 x 915-1289
     - none
     - 122-600 x 858-1176
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[6].u_gate``
     - 56
     - 8-408 x 903-1255
     - none
     - 76-583 x 877-1160
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[4].u_gate``
     - 56
     - 8-346 x 854-1244
     - none
     - 59-595 x 896-1149
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[10].u_gate``
     - 56
     - 46-428 x 907-1281
     - none
     - 123-600 x 869-1179
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[3].u_gate``
     - 56
     - 8-375 x 858-1232
     - none
     - 51-587 x 892-1142
     - none
   * - ``u_pursuit_ctrl.g_slice[0].u_slice.g_banks.u_ca0.u_read_gate``
     - 64
     - 186-946 x 703-714
     - none
     - 341-1074 x 703-752
     - none
   * - ``u_capture.u_gate_pair``
     - 82
     - 300-745 x 975-1304
     - none
     - 471-1001 x 1111-1334
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[5].u_gate``
     - 56
     - 9-419 x 907-1247
     - none
     - 80-578 x 888-1153
     - none
   * - ``u_pursuit_ctrl.g_slice[3].u_slice.g_banks.u_ca3.u_read_gate``
     - 64
     - 1071-1779 x 132-181
     - none
     - 1207-1899 x 147-181
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[13].u_gate``
     - 56
     - 20-394 x 926-1308
     - none
     - 137-518 x 854-1164
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[15].u_gate``
     - 56
     - 26-395 x 922-1304
     - none
     - 136-543 x 843-1179
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[7].u_gate``
     - 56
     - 8-378 x 945-1266
     - none
     - 89-530 x 866-1164
     - none
   * - ``u_pursuit_ctrl.u_list.g_entry[9].u_gate``
     - 56
     - 9-385 x 934-1281
     - none
     - 105-547 x 858-1145
     - none
   * - ``u_pursuit_ctrl.g_slice[3].u_slice.g_banks.u_cb3.u_read_gate``
     - 64
     - 1069-1762 x 83-98
     - none
     - 1190-1875 x 87-98
     - none
   * - ``u_config_regs.u_gate_command``
     - 189
     - 1620-1959 x 113-420
     - none
     - 1893-2168 x 125-389
     - none
   * - ``u_header_store.u_hs1.u_read_gate``
     - 48
     - 997-1428 x 1168-1179
     - none
     - 1111-1669 x 1327-1338
     - none
   * - ``u_header_store.u_hs2.u_read_gate``
     - 48
     - 412-963 x 1130-1145
     - none
     - 548-1087 x 1289-1304
     - none
   * - ``u_header_store.u_hs0.u_read_gate``
     - 48
     - 411-973 x 1172-1176
     - none
     - 538-1090 x 1327-1338
     - none
   * - ``u_header_store.u_hs3.u_read_gate``
     - 48
     - 1011-1377 x 1134-1153
     - none
     - 1101-1631 x 1289-1308
     - none
   * - ``u_header_store.u_read_gate``
     - 48
     - 828-1132 x 949-1172
     - none
     - 1029-1277 x 1123-1323
     - none
   * - ``u_cdc_handshake.u_gate_command``
     - 43
     - 1739-1959 x 98-257
     - none
     - 1845-2137 x 94-238
     - none
   * - ``u_pursuit_ctrl.u_sidelobe.u_slt1.u_read_gate``
     - 32
     - 1047-1407 x 336-382
     - none
     - 1155-1517 x 314-378
     - none
   * - ``u_pursuit_ctrl.u_sidelobe.u_slt0.u_read_gate``
     - 32
     - 784-1106 x 333-382
     - none
     - 853-1239 x 363-382
     - none
   * - ``u_tap_link.u_gate_link``
     - 70
     - 11-75 x 786-937
     - none
     - 8-76 x 911-1055
     - none
   * - ``u_cdc_handshake.u_gate_request``
     - 43
     - 1842-1956 x 8-72
     - none
     - 1978-2106 x 8-68
     - none
   * - ``u_cdc_handshake.u_gate_answer``
     - 33
     - 1837-1899 x 45-110
     - none
     - 1956-2062 x 64-136
     - none
   * - ``u_capture.u_gate_sample``
     - 24
     - 290-358 x 1266-1312
     - none
     - 408-471 x 1425-1470
     - none


Equivalence of the final netlist with the synthesized one pairs the
registers behind a copy with those behind its gate (the equivalence job's
setting for copied clock gates, ``tools/``), and sign-off's own check proves
clock gates as enables. The clock gate watch runs on the final netlist and
holds each copy to its gate's rule and to pulse exactly when its gate does
(``tests/gate_watch/README.rst``). The scan chains are stitched before the
tree, so the copies change no chain, and ``scan_en`` opens every copy as it
opens the gate.

**Tree.** The builder takes ``sg13g2_buf_16`` at the root and
``sg13g2_buf_4``, ``_8`` and ``_16`` in the tree, leaves of at most 8 pins
within 100 um, a slew aim of 0.10 ns at the registers, and at most 600 um
between two cells of the tree. ``sg13g2_buf_2`` is no longer offered: on
release 3.1 one drove 706 um ahead of the tracking gate with 0.37 ns of
slew. The longest clock nets on the trial's global routes (half perimeter
of their pins) and the slew at slow at their far ends are:

.. list-table:: Clock nets by driver, trial *clock-f*, global routes, slow corner
   :header-rows: 1

   * - Driver
     - Compact nets
     - Compact longest (um) / slew (ns)
     - Full nets
     - Full longest (um) / slew (ns)
   * - ``sg13g2_buf_16``
     - 166
     - 1,040 / 0.12
     - 199
     - 1,077 / 0.08
   * - ``sg13g2_buf_8``
     - 406
     - 737 / 0.15
     - 474
     - 1,083 / 0.23
   * - ``sg13g2_buf_4``
     - 1,669
     - 300 / 0.11
     - 1,667
     - 651 / 0.18
   * - ``sg13g2_slgcp_1`` (gated clocks)
     - 124
     - 471 / 0.12
     - 156
     - 468 / 0.12

A net's half perimeter can exceed the 600 um bound, because the bound holds
between two cells and a net with several loads spreads in both directions.
No driver in the list reaches 0.30 ns at the end of its longest net. The
slews over 0.30 ns on the trial come from the routes, where a net detours
round the SRAM rows (*Where the skew grows* in ``runs/clock_skew.rst``), most often
at the SRAM gates' clock pins (0.40 ns compact, 0.31 ns full).

**Layers.** Clock nets route on Metal2 to Metal5 (``clock_trunk_layers``),
with the builder's default rule of double spacing on the upper half of the
levels and no wider rule. Metal5 carries the grid's 3 um straps (a 22.68 um
pitch over the north and south tiers, 90.72 um over the centre) and, in the
lane band, the bus and the broadcast (*Metal5 risk*), so the clock trunks
run mostly on Metal3 and Metal4. The global routes of the trials showed no
clock net that had to leave these layers.

**SRAM and BIST gates.** The 14 SRAM gates still hang on the built tree at
0.8 ns ahead of the registers' mean (*Clock tree*). A lead that comes out
1 ps too large now weighs as 1 um of distance to the net, and one 1 ps too
small as 5 um, because the global route's delay cells can take back a lead
but cannot add one. On the trial *clock-d*, at 5 um both ways, the gates
``u_hs0`` and ``u_hs2`` of the header store hung on a trunk net of the
compact outline 1.3 mm long and slowed its other loads to 0.68 ns of slew.
On the full outline a buffer at the tree net's driver then carries the clock
to each SRAM gate, with further buffers at most 300 um apart
(``sg13g2_buf_16``), so that neither the net's other loads nor the gate see
the long wire, and the gate is hung once more for the delay that they add.
On the trial's global routes this took the full outline's register skew from
0.429 to 0.351 ns and its worst clock slew from 0.313 to 0.258 ns. The
compact outline leaves the buffers out (``flow/compact.tcl``), because there
they took the global route's setup from +0.385 to +0.187 ns and the skew from
0.441 to 0.475 ns (trials *clock-f* and *clock-l*, ``runs/clock_structure.rst``).
The BIST gate (``u_mbist_ctrl.u_gate_bist``) is a register gate: its 51
registers span 940 um on the compact outline and 1,051 um on the full one,
so it is not split, and it is placed at their middle rather than where the
placer drew it into the hub.

**Hold.** The port registers stay at their pins, so the input ports' hold at
fast still depends on how far their registers' clocks arrive after the mean
(*Hold, clocks and scan* under *Compact outline*). After the global route
of trial *clock-f* the registers at fast spread over 0.389 ns on the compact
outline (release 3.1's stages: 0.356 ns) and 0.292 ns on the full one
(0.409 ns). The flow met hold at fast on both, with 362 and 162 hold cells
inserted at the tree and the global route, against 537 and 319 at the same
two stages on release 3.1. The sign-off run counts them in full.

**Insertion.** The 600 um bound and the copies deepen the full outline's
tree from 8 to 11 levels to 13 to 15, and its insertion at slow from about
2.0 ns to 2.7 to 3.1 ns on the global routes. The compact outline stays at 9
to 12 levels and about 2.1 to 2.5 ns. The hand-off views carry the final
figures (integration notes, *Clocks*).

Clock gating
~~~~~~~~~~~~

A register group that loads in few cycles sits behind a gate whose enable is
exactly its load condition, or the OR of the conditions of the registers
under it. Release 1.1 had 39 register gates on the lanes, the feed, the
writeback heads, the pursuit slices, the hub, the tap-list entries and the
header-store read path. Its 2,267 registers without a gate loaded in almost
no cycle of the idle span between frames and still drew about 19 mW of clock
power there (``runs/power_recovery.rst``). Release 2.0 adds 28 gates over
1,810 of them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flip-flops
     - Enable
   * - ``u_read_gate`` of each SRAM wrapper (14)
     - ``dout``, the read register
     - 768
     - ``read_last``, a flip-flop set by a functional or BIST read
   * - ``u_capture.u_gate_sample``
     - ``sample``
     - 24
     - ``smp_valid``, the sample strobe at the port
   * - ``u_capture.u_gate_pair``
     - the sample pair and the header-store write
     - 82
     - ``cap_write``
   * - ``u_config_regs.u_gate_command``
     - the settings, the register answer and ``LIST_INFO``
     - 189
     - a command, its answer, a list's end, or reset
   * - ``u_tracking.u_gate_sample``, ``u_gate_frame``, ``u_gate_update``
     - symbol count and capture state; the frame's copies of the
       settings; the header word and window offset
     - 61, 146, 88
     - the sample strobe or a disabled block; a frame's start; the
       update; each or reset
   * - ``u_tap_link.u_gate_link``
     - the link's words and state
     - 70
     - a list's start, a valid word, or reset
   * - ``u_mbist_ctrl.u_gate_bist``
     - every BIST register
     - 51
     - ``mbist_en`` or reset
   * - ``u_pursuit_ctrl.u_gate_sequence``, ``u_gate_pick``
     - pass sequencing; the picked tap and its gain
     - 65, 72
     - busy or start; start or a decision; each or reset
   * - ``u_pursuit_ctrl.u_peak.u_gate_best``
     - the running best, below the hub gate
     - 75
     - a valid four-way result that wins
   * - ``u_cdc_handshake.u_gate_request`` (``pclk``), ``u_gate_command``,
       ``u_gate_answer``
     - the held request; the core's copy of the command; the held answer
     - 43, 43, 33
     - the request; the synchronized request's edge; the answer

The reset term keeps an asynchronous reset that is asserted from power-up
visible in simulation behind a shut gate, and costs nothing in the idle
span. The enables come from registers through little logic, except the
running best's (23 cells through the 22-bit compare) and the frame copies'
(12 cells). Those two and the sidelobe tables' (27 cells, release 1.0) are
the gate-enable paths to watch, because a gate's latch needs its enable
before the clock's rising edge at the gate, and the gate sits early in the
tree. The pass-through bus (272 flip-flops) loads in every cycle and has no
gate. Synthesis gives 41,990 cells and 9,043 flip-flops (28 gates more than
before, 980 cells fewer, because the gated registers lose their hold
multiplexers).

Power
~~~~~

Release 2.0 recovers power with four more changes in the layout flow:

* Fewer hold buffers, from the lower skew and insertion of the new tree.
* Every layout stage times with the cell Liberty that sign-off reads (the
  layout platform's copy) and, once routed, with the extraction that sign-off
  runs, so that the flow no longer repairs, upsizes and buffers against
  about 0.32 ns of pessimism (``runs/handoff_timing.rst``). The flow's slack
  after routing must lie within 20 ps of sign-off's on the worst paths.
* Power recovery by sizing on paths with setup slack, after routing, in the
  timing ECO stage, keeping setup at slow at least 0.35 ns by the flow's
  timing.
* The targets are at most 101.8 mW by sign-off over the peak window, the
  nominal frame's average at least 15% below release 1.1's 29.16 mW by
  ``power/run_power.sh`` (at most 24.8 mW), and setup at slow at least
  +0.30 ns in ``func`` and ``mbist``.

Resets
~~~~~~

``rst_n`` (north) resets the core domain and ``presetn`` (south) the APB
domain. Both assert asynchronously and are released through a ``reset_sync``
in their own clock. With ``test_mode`` high the synchronizers are bypassed
and the tester drives the resets. The synchronized core reset is a large net
and is buffered so that its release reaches all core flip-flops within one
cycle, which the recovery checks in ``func`` confirm. Each reset also clears
the other domain's half of the APB handshake through a synchronizer. The
core's output registers (tap link and BIST status) take ``rst_n`` from a
second pair of registers in ``u_core_reset`` that sample it as data, as a
synchronous clear, so the equalizer and the BIST status receiver, which have
resets of their own, see them change only at a rising edge of ``clk``. The
APB outputs and ``irq`` clear as ``presetn`` asserts, since the APB master
shares that reset. The
minimum reset lengths and the outcome of each reset are in the interface
specification. The pass-through stages and the datapath pipeline registers
have no reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - What is timed
   * - ``func``
     - ``test_mode=0``, ``scan_en=0``, ``mbist_en=0``
     - ``clk`` 7.348 ns, ``pclk`` 20 ns
     - All functional paths, the crossings bounded at one core period
   * - ``shift``
     - ``test_mode=1``, ``scan_en=1``, ``mbist_en=0``
     - both 40 ns
     - Scan paths, with the reset synchronizers bypassed and all clock
       gates open
   * - ``mbist``
     - ``test_mode=0``, ``scan_en=0``, ``mbist_en=1``
     - ``clk`` 7.348 ns, ``pclk`` 20 ns
     - The BIST paths at speed, through the SRAMs' BIST ports

With ``scan_en`` at 1 the case analysis selects the scan input of the
scan flip-flops, so only the chains are timed in ``shift``. ``mbist_en``
changes only while ``rst_n`` is low. Memory contents are undefined after a
BIST run, so you leave BIST with a core reset and a reload of the tables and
seeds.

Timing budgets
--------------

Ports
~~~~~

Each port budget is an external delay from the mean clock arrival at the
registers. The register next to each port is placed at that edge, so what
is left inside is mostly wire. Sign-off drives each input with an
``sg13g2_buf_4`` and loads each output with 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Clock
     - External
     - Left inside
     - Register at the port
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - north
     - ``clk``
     - in 2.6 ns
     - 4.53 ns
     - ``capture`` input stage
   * - ``tap_data``, ``tap_valid``, ``tap_last``, ``tap_ready``
     - west
     - ``clk``
     - 3.3 ns each way
     - 3.83 ns
     - ``tap_link`` output and ready registers
   * - ``sd_in``
     - west
     - ``clk``
     - in 4.0 ns
     - 3.13 ns
     - ``sd_pipe`` stage 1
   * - ``sd_out``
     - east
     - ``clk``
     - out 3.7 ns
     - 3.43 ns
     - ``sd_pipe`` stage 2
   * - APB, ``irq``
     - south
     - ``pclk``
     - 8 ns each way
     - 11.78 ns
     - ``apb_slave``, ``irq`` synchronizer
   * - ``mbist_done``, ``mbist_fail``
     - south
     - ``clk``
     - out 3.7 ns
     - 3.43 ns
     - ``mbist_ctrl``

"Left inside" is the period less the external delay and the 0.22 ns setup
uncertainty. The scan ports take 10 ns of the 40 ns shift cycle each way.
The crossings between ``clk`` and ``pclk`` are bounded at one core period
(7.348 ns) without clock latency, and the asynchronous reset inputs get the
same bound.

The pass-through's two stages sit at opposite edges, so the wire across the
die is a full-cycle path between registers. About 2,100 um of buffered wire
takes about 1.5 ns (estimate) of the 7.13 ns available.

SRAM margins
~~~~~~~~~~~~

The SRAM paths set the clock plan. The figures are from the kit's Liberty
for the macros at the loads and slews of one flip-flop placed at the pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Requirement
     - Margin with balanced clocks
     - With the SRAM clock 0.5 ns early
   * - Read, ``A_DOUT`` to the read register
     - Clock to output 5.15 to 5.40 ns at slow, 5.67 ns with the 5% derate
     - 7.348 - 0.22 - 5.67 = 1.46 ns, about 1.1 ns after the register's
       setup and the wire
     - about 1.6 ns
   * - Setup of address, data and enables
     - -0.2 to -1.3 ns at slow
     - more than 7 ns
     - more than 6.5 ns
   * - Hold of address, data and enables
     - 0.65 to 1.05 ns at slow, about 0.3 ns at fast
     - about -0.64 ns at slow, because clock to Q is only about 0.4 ns
     - about -0.15 ns, repaired with delay cells

Advancing the SRAM clock costs setup margin into the SRAM, which has plenty,
and adds margin to the read path. The rest of the hold is repaired with delay
cells on about 860 address and data pins (control pins need less). An
``sg13g2_dlygate4sd3_1`` adds 0.55 to 0.66 ns at slow and 0.24 to 0.29 ns at
fast. Up to 1,500 delay cells (about 24,500 um2) are budgeted in the channels
next to the macros, and hold is repaired with a 0.1 ns margin at the SRAM
pins. The figures after routing are recorded in ``runs/``, with the SRAM
clock arrivals.

The hold check sees less lead than the tree builds. The 5% derates act on
some 2.5 ns of clock path that an SRAM and its registers do not share, and
every delay scales by about 0.43 at fast. With 0.5 ns built at slow, the
check saw 0.07 to 0.29 ns at fast, and each SRAM input took about two delay
cells. The SRAM clock lead is therefore 0.8 ns at slow, which the setup into the SRAMs
can spare. Only the hold paths that miss are repaired before routing, and
the routed block is repaired to a 0.06 ns margin on extracted wires, so that
no path that already meets hold is padded.

In release 2.0 the tree is shorter (registers at 2.4 to 2.9 ns at slow
instead of 2.9 to 3.3 ns), so the clock path that an SRAM and its registers
do not share, and the derates on it, are smaller, but the check now reads
the clock lead against the launching registers' own arrival, and the builder's
spread (0.54 ns at slow) enters it. The 0.8 ns lead is kept as the aim. On
the routed block of run *release-2.0b* the SRAM pins sit 0.46 to 0.90 ns
ahead of the register mean at slow and 0.03 to 0.41 ns at fast. Hold into
every SRAM is met, with 832 hold cells on SRAM inputs against 544 in
release 1.1, and the read paths into the gated read registers keep +0.72 ns
or more of setup at slow (the hand-off views of that run).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.5 wide to 1 tall, sized for 52% starting
utilization of the core and fixed at RTL freeze. Utilization counts the
standard cells after scan insertion plus the macros, over the core area:

::

    A_std  = A_synth + A_scan
    A_core = (A_std + 786,290 um2) / 0.52
    W_die  = 1.5 H_die,  W = W_die - 2m,  H = H_die - 2m

``A_synth`` is the synthesized cell area of the frozen RTL, ``A_scan`` the
growth of every flip-flop into its scan version (14.5 um2 each), ``m`` the
8 um core margin of the floorplan settings, and ``W`` and ``H`` the core
width and height, rounded to whole rows and sites. Hold cells and the clock
tree come on top of the 52% and are part of the growth budget.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First cut (estimate)
     - At RTL freeze (commit 20c4786)
   * - ``LANES``
     - 32
     - 24
   * - Cells after synthesis, flip-flops
     - 32,000
     - 42,837 (14 SRAMs and 42,823 standard cells), 9,003
   * - ``A_std``
     - 750,000 um2
     - 767,349 + 130,904 = 898,253 um2
   * - ``A_core``
     - 2.954 mm2
     - 3.240 mm2 required, 3.236 mm2 drawn (52.1%)
   * - Core ``W`` x ``H``
     - 2,105 x 1,403 um
     - 2,206.08 x 1,466.64 um (388 rows)
   * - Die ``W_die`` x ``H_die``
     - not set
     - 2,222.64 x 1,481.76 um (3.293 mm2)
   * - Lane band height ``H - 1,104``
     - 299 um
     - 363 um
   * - Corridor width ``(W - 1,669) / 2``
     - 218 um
     - 269 um

The north and south tiers are set by the macros. Any change in the cell area
therefore goes into the lane band, which is where most of the cells are.

Tiers
~~~~~

The core has three tiers, each budgeted from its own cell list at 55%
density or less before the clock tree and repair, which add 15 to 20% on
IHP.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Tier
     - Height (um)
     - Contents
   * - North
     - 2 x 118.78 + 80 = 318
     - The header store as a 2 x 2 block (1,193 um wide) in the middle, with
       an 80 um channel between its rows for the capture write port, the read
       registers and the read mux. The corners beside it (about 456 um each)
       hold the sample input stage, the clock entry and lane rows.
   * - Centre (lane band)
     - ``H - 1,104`` = 363
     - The lanes across the full width, the broadcast trunk along the middle,
       ``sd_pipe`` stage 1 and the tap link's output registers at the west
       end, stage 2 at the east end.
   * - South
     - 2 x 258.72 + 118.78 + 130 + 20 = 786
     - Two slice rows, each with two slices side by side and 100 um between
       them. The sidelobe tables sit between the rows and face down into the
       130 um pursuit hub, which lies between them and the southern slice
       row. APB, CDC,
       configuration, BIST and test logic sit in the south-east corridor.

A slice is 258.72 um tall: the set A bank on top, a 130 um channel, and the
set B bank below. Slices 0 and 1 form the northern row (west, east) and
slices 2 and 3 the southern row. The slice rows are 2 x 784.48 + 100 =
1,669 um wide, so the corridors on each side are ``(W - 1,669) / 2`` wide,
269 um at the frozen outline.

The lane rows continue into the north corners, so the lane logic spreads over
the band and the corners (about 0.92 mm2 at the first cut). The estimated
0.43 mm2 of lane registers, adders, drain, pass-through stages and repeaters
then comes to about 47% before the clock tree. The writeback heads are in the
slice channels, not in the band. After placement of the frozen RTL the tiers
are at 28.4% (north), 54.8% (centre) and 40.8% (south), within the 55%
(``runs/closure.rst``).

Macros
~~~~~~

Each macro has all its signal pins on its bottom edge in R0 and its supply
pins on Metal4, running north-south over its full height. The macros are
not rotated (R0 or MX only), so that the Metal4 supply pins cross the
east-west Metal5 straps, and each pin edge faces a logic channel that is
open at one end or more.

.. list-table::
   :header-rows: 1

   * - Instances
     - Place
     - Orientation
     - Pin edge faces
   * - ``u_hs0``, ``u_hs1``
     - North edge, side by side
     - R0
     - South, into the header-store channel
   * - ``u_hs2``, ``u_hs3``
     - Below the channel
     - MX
     - North, into the header-store channel
   * - ``u_ca0`` to ``u_ca3``
     - Top of slices 0 to 3
     - R0
     - South, into the slice channel
   * - ``u_cb0`` to ``u_cb3``
     - Bottom of slices 0 to 3
     - MX
     - North, into the slice channel
   * - ``u_slt0``, ``u_slt1``
     - Between the slice rows, side by side in the middle
     - R0
     - South, into the pursuit hub

No signal is planned across a macro. The SRAMs block Metal1 to Metal4, and
Metal5 over them is mostly the grid's, whose straps cover half of each SRAM.
The router may use the Metal5 tracks between the straps, and on release 2.0
it put 47 nets there. Lane results reach the slice channels
through the corridors and the 100 um gap between the slices, and the
header-store data leaves its channel through the channel's mouths.

Keep-outs
~~~~~~~~~

* A 10 um placement halo surrounds each macro. That leaves 60 um of rows in
  the header-store channel and 110 um in each slice channel and in the hub.
* Soft placement blockages about 20 um deep cover the mouths of the
  header-store channel, the slice channels and the hub, to keep room for the
  wires that enter there.
* No cells are placed under a macro.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
     - Where
   * - North
     - ``clk``, ``rst_n``, ``smp_i``, ``smp_q``, ``smp_valid``
     - 27
     - Over the north corners
   * - West
     - ``tap_data``, ``tap_valid``, ``tap_last``, ``tap_ready``, ``sd_in``
     - 203
     - Along the lane band
   * - East
     - ``sd_out``
     - 136
     - Along the lane band
   * - South
     - ``pclk``, ``presetn``, APB, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - 121
     - Along the south-east corridor

At three routing tracks apart (1.26 um), the 203 west pins take 256 um of
the lane band's edge. The 121 south pins take 174 um of the corridor's
269 um at three tracks (1.44 um).

Power grid
----------

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Layer
     - Direction
     - Use
   * - Metal1
     - east-west
     - 0.44 um followpins on all rows, joined to TopMetal1 by via stacks at
       each crossing with a strap of their rail
   * - Metal5
     - east-west
     - 3 um straps, each centred on a Metal1 rail of its own net. Dense over
       the north and south tiers, a strap of each rail every 22.68 um (three
       row pairs). Sparse over the lane band, every 90.72 um (twelve row
       pairs). Over each SRAM a grid of its own, a strap of each rail every
       12 um, joined by via arrays to all Metal4 supply pins of the SRAM
       (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS).
   * - TopMetal1
     - north-south
     - 6 um straps, a strap of each rail every 60 um over the whole die with
       VDD and VSS 30 um apart, and the block's supply pins

A Metal5 strap must lie on a rail of its own net, because the rail stacks to
TopMetal1 of the other net would short to it anywhere else. Its pitches are
therefore whole row pairs (7.56 um). The lane band gets few straps, because
its Metal5 tracks carry the bus and the broadcast (see Metal5 risk).

The block's supply pins are TopMetal1 landing pads, 30 x 30 um, each centred
on a strap of its own rail, for the chip's TopMetal2 straps. Each rail has
five: three on the north edge at about ``W/6``, ``W/2`` and ``5W/6``, and two
on the south edge in the west and east corridors, at about ``0.064 W`` and
``0.936 W``. The south pads stand over standard-cell rows and the dense
Metal5. Over the bank row that lines the south edge, a pad's current would
reach the grid only through the SRAM straps and the banks' own Metal4 supply
pins. A pad keeps at least 10 um from every pad of the other rail. The pads
are also the sources of the IR analysis. TopMetal2 is not used by the block.

TopMetal1 then covers 12 / 60 = 20% of the die, under its 25% minimum
density, which sign-off does not check. The dense Metal5 covers
6 / 22.68 = 26% of the tiers and the SRAM grids 6 / 12 = 50% of the macros,
under the layer's 60% maximum.

Limits
~~~~~~

The static IR drop must stay within 2% of the 1.2 V rail (24 mV) at 1.25
times the peak workload's power. Static drop is proportional to current, so
the limit at the peak workload itself is 2% / 1.25 = 1.6% (19.2 mV).

Current density is checked at 1.25 times the peak against 70% of the
``DCCURRENTDENSITY`` in the kit's technology LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut

Sizing
~~~~~~

The peak power is estimated at 80 to 120 mW, of which the SRAMs take about
52 mW in the pursuit. At the top of that range, each rail carries
1.25 x 120 mW / 1.2 V = 125 mA at the sizing load (estimate). In the pursuit
most of it is drawn in the south tier, which has only two pads a rail. If the
south tier draws 60% of the current, each south pad carries 37.5 mA, so each
pad is sized for 40 mA (estimate).

A pad lands on one TopMetal1 strap at the die edge. The current leaves the
pad along that strap and turns sideways onto Metal5 at its crossings to
reach the other straps. At most half the pad current, 20 mA, turns each way.
If all of it turned into the Metal5 nearest the edge, that band would need
20 / 1.4 = 14.3 um of Metal5 of each rail, five 3 um straps. The corridor
pads in the south and the corner pads in the north have five dense straps of
their rail within 117 um of the edge (15 um). The north-middle pads stand
over the header store, 118.78 um tall, whose SRAM grid has ten straps a rail
(30 um). The rest of the grid shares the current, so these figures are an
upper bound.

The other parts follow from the same 40 mA:

* A TopMetal1 strap leaving a pad carries at most 40 mA, which is 6.7 mA/um
  in 6 um against the 10.5 mA/um allowed. The strap carries 63 mA.
* A TopVia1 cut is 0.42 um at a 0.84 um pitch and needs 0.42 um of
  TopMetal1 around it inside the crossing. A crossing of a 6 um TopMetal1
  strap and a 3 um Metal5 strap therefore holds 6 x 3 cuts (17.6 mA), where
  a 2 um strap would hold only one row of 6 (5.9 mA). Three crossings carry a
  whole pad, and along a strap a Metal5 strap of its rail follows every
  22.68 um in the tiers and every 12 um over an SRAM.
* A 64x64 bank draws at most about 7 mA at the sizing load (a write a cycle,
  50.5 pJ at typical), spread over some 270 crossings of its supply pins
  with its SRAM straps, each with 6 x 6 Via4 cuts, so Via4 is far from its
  limit.
* The followpins carry only the current of about 30 um of row to the nearest
  strap of their rail, at most 0.31 mA in 0.44 um.

.. list-table:: Grid figures at 1.25 times the peak
   :header-rows: 1

   * - Item
     - Planned (estimate)
     - Measured
   * - North pads, VDD and VSS, 3 each
     - 40 mA
     - 15.8 to 34.1 mA
   * - South pads, VDD and VSS, 2 each
     - 40 mA
     - 18.6 to 26.6 mA
   * - TopMetal1, worst
     - 6.7 mA/um (63% of the allowed)
     - 4.18 mA/um (39.8%)
   * - TopVia1, worst
     - 40 mA over three crossings (76%)
     - 30.5%
   * - Metal5, worst
     - 20 mA over five straps (95%)
     - 77.3%
   * - Worst static drop
     - 24 mV
     - 14.0 mV (VDD), 12.3 mV (VSS)

The measured figures come from ``make signoff`` of commit 7fd1c18 (release
1.0) at 1.25 x 112.92 mW, by the grid report that it runs on the sign-off
IR folder and the final DEF. The peak came out near the top of the
estimate, but the two south pads of a rail deliver 37% (VDD) and 41% (VSS)
of its current, not 60%, and the north-middle pads carry the most. The power
grid notes (*Saluda-SCE power grid*) give every pad, layer and map, how the
peak was taken, how the IR budget is shared with the chip, and the figures
of the earlier layout of commit dcf273a.

Peak workload
-------------

The grid is sized from a peak workload, not from the nominal run. The peak
workload is a short stimulus, repeated exactly each frame, that holds the
lanes, the pursuit datapath and the pass-through bus at their highest
sustained switching. It is built the way the stress programs for processor
units are built in *Automating the Generation of Programs Maximizing the
Sustained Switching Activity in Microprocessor Units via Evolutionary
Techniques*:

* **Repeatable sequence** (Section III). The state after a frame must equal
  the state before it, so that the frame can be repeated for as long as the
  power window needs. Frames are identical, the window never moves and the
  averaging returns to the same state (``ALPHA`` 0).
* **Individuals and constraints** (Section IV, and Section V.B for the
  constraint set). An individual is a set of stimulus parameters: the sample
  pattern of the pilot block against the chips, the two seeds, the path lags
  and gains, the sidelobe tables and ``SL_SHIFT``. The constraints keep it
  legal: samples in the 12-bit range, nonzero seeds, 16 distinct taps a frame
  with ``FLOOR`` 0, ``STOP`` 0 and ``TAP_LIMIT`` 16. The bus pattern is fixed,
  with every bit of ``sd_in`` toggling every cycle.
* **Fitness** (Section III, equation 1, and the fitness function of
  Section IV). The fitness is the number of toggles per net per cycle in the
  target units (``lane_array``, the pursuit slices and hub, ``sd_pipe``) over
  a whole phase, from a simulation of the RTL.
* **Evolution** (Section IV, Fig. 2, and Section V.A for the population
  settings). Each generation is ranked, crossed and mutated, and the search
  stops after a set number of generations without a better individual.

The case generator takes the best individual's parameters from a small
parameter file and writes the ``peak`` case, which is checked against the
model like the other cases and run by the bench as ``+test=peak``. The power
analysis takes its activity from that run, over the phase with the highest
sustained power (the pursuit, by the estimate above). The other phase is
mapped as well.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
   * - Nominal (``+test=nominal``), frame average
     - 29.0 mW
   * - Nominal (``+test=nominal``), pursuit phase
     - 95.8 mW
   * - Peak (``+test=peak``), pursuit phase
     - 102.3 mW
   * - Peak (``+test=peak``), correlation phase
     - 52.6 mW
   * - Peak as a multiple of nominal
     - 3.52 (peak pursuit over the nominal frame average); 1.07 phase for
       phase

These figures come from ``power/run_power.sh`` on the final netlist of
``make signoff`` of commit 7fd1c18 (release 1.0), with
extracted parasitics at the typical corner and activity from a simulation of
frame 2 of each run. The SRAM power is the
kit's Liberty data. The stimulus as handed over, its replay, the power window
and all phases of both workloads are in ``doc/peak_workload.rst``.

Metal5 risk
-----------

Metal5 is the block's main physical risk. The SRAMs block Metal1 to Metal4
over 786,290 um2, about 24% of the core. The 136-bit bus and the sample and
chip broadcast to all lanes must cross the block east-west, and above
Metal4 the only horizontal signal layer is Metal5, the same layer that the
grid needs wide for electromigration near the pads.

The plan keeps the two apart. The bus and the broadcast run along the lane
band on Metal3 and Metal5, where the grid takes only about 4% of Metal5. The
band, 363 um tall at the frozen outline, has about 860 tracks on each of
Metal3 and Metal5. The bus, two copies of the broadcast trunk and the four
result streams to the writeback heads need about 400 of those 1,720
(estimate). Over the macro bands Metal5 is mostly the grid's, and no
signal is planned across a macro (*Macros*).

The risk becomes real in two ways:

* If the lane band congests, the router has nowhere else to take east-west
  wires, because the macro bands are closed to them. The global-route
  overflow of the trial placement, with the per-tier density, is recorded in
  ``runs/`` and decides whether the lane rows must spread further into the
  north corners.
* If Metal5 straps over the macro rows were narrowed to let signals through,
  the edge rows would fall below the 14.3 um a rail derived above. The straps
  are therefore not traded for tracks. The current-density map of the routed
  block is the check.

Compact outline
---------------

The block also comes in a compact outline (level ``saluda_compact``) for a
slot of at most 80% of the full outline's area. It has the same top module,
function, clocks, modes, port budgets, neighbours (front end north,
equalizer west, LDPC decoder east, APB south), supply taps and limits. It is
built from the same sources, synthesized netlist, constraints and stages,
and differs only in the settings of ``flow/compact.tcl``: outline, pins,
taps and placement density.

Outline
~~~~~~~

The slot is 1.5 wide to 1 tall and at most 2,634,735 um2. The core again
lies 2 rows and 17 sites inside the die.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Full outline
     - Compact outline
   * - Die ``W_die`` x ``H_die``
     - 2,222.64 x 1,481.76 um (3,293,419 um2)
     - 1,984.50 x 1,323.00 um (2,625,494 um2, 79.7%)
   * - Core ``W`` x ``H``
     - 2,206.08 x 1,466.64 um, 388 rows
     - 1,968.00 x 1,307.88 um, 346 rows, 4,100 sites
   * - Core area
     - 3,235,525 um2
     - 2,573,908 um2
   * - Starting utilization, ``(A_std + 786,290) / A_core``
     - 51.9%
     - 65.3% (893,917 um2 of cells after scan)
   * - Lane band ``H - 320 - 790``
     - 357 um
     - 198 um
   * - Corridors ``(W - 1,669) / 2``
     - 269 um
     - 149.5 um

347 rows would give a die of 1,326.78 x 1,990.17 um, 2,640,495 um2, over
the slot, so the core has 346 rows. The die width is exactly 1.5 times the
height, and the core takes the whole sites that fit in it.

Arrangement
~~~~~~~~~~~

The macro tiers are kept. The north tier is the header store's 2 x 2 block
with its channel, and the south tier is the two slice rows with the tables
facing the hub between them, so every SRAM keeps the channel, orientation
and neighbours that the data flow gave it. Only the lane band and the
corridors shrink. The only move that would give the band back a useful
height is to take the sidelobe tables (a 138.78 um row) out of the south
tier, and the only place for them is beside the header store, 600 um or
more from the hub. The table read starts in the decision cycle of the
12-cycle pursuit loop (*Pursuit loop*), so that move would put a die-wide
wire into the loop's tightest cycle. It was not taken.

The cells fit the smaller tiers because the full outline's tiers were far
below the 55% budget. Placed at a target density of 0.63, the compact
outline's tiers come to 62.6% (north), 63.0% (lane band) and 60.8% (south),
against 26.6%, 51.0% and 43.9% on the full outline at the same stage (runs
*compact-place-f* and *full-place-a*, ``runs/runs.rst``). The lane rows
move into the north corners, which the full outline left mostly empty.

The compact outline cannot keep the 55% budget of *Tiers*: the slot fixes
the area, and the cells alone fill 61.6% of the free rows after placement.
Its budget is therefore the placement target, 63% in every tier before the
clock tree and repair, which add about 6 points here (the full outline's
15 to 20% of the cell area). What that leaves is judged by the trial route
after placement and by the global route after the tree, not by the density
itself.

.. list-table:: Trial placements of the compact outline (global route after
   placement, before the clock tree)
   :header-rows: 1

   * - Run
     - Placement
     - Overflow (tracks)
     - Die above 100%
     - Tightest
   * - *full-place-a*
     - full outline, target 0.60
     - 9,857
     - 0.7%
     - 142%, the 100 um gap between the slices
   * - *compact-place-a*
     - target 0.70
     - 24,193
     - 2.1%
     - 151%, the east mouth of the southern slice channel
   * - *compact-place-c*
     - target 0.70, channel mouths kept clear 60 um deep
     - 32,126
     - 3.9%
     - 143%
   * - *compact-place-d*
     - target 0.66, mouths 60 um, routability-driven
     - 16,279
     - 1.2%
     - 138%
   * - *compact-place-e*
     - target 0.66
     - 12,994
     - 1.4%
     - 137%
   * - *compact-place-f*
     - target 0.63
     - 11,105
     - 0.7%
     - 133%, the gap between the slices

At 0.70 the placer packed the corridors and the outer mouths of the slice
channels, where the configuration, tracking and APB logic meets the slice
datapath. Deeper clear mouths made it worse, and routability-driven
placement changed nothing by itself (run *compact-place-b* equals run
*compact-place-a*). A target 3 points over the floorplan's effective
utilization (60.2%, cells and macros over the core) spreads the cells
evenly, and the trial route then overflows as little as the full
outline's.

Channels
~~~~~~~~

Every wire between the lane band and the south tier must pass through one
of three openings in the northern slice row: the west corridor, the 100 um
gap between the slices or the east corridor, since the banks block Metal1
to Metal4 and Metal5 runs only east-west. The header store's channel opens
only at its ends.

.. list-table:: Openings and the wires through them
   :header-rows: 1

   * - Opening
     - Width
     - Routing tracks across it (after the global route's adjustments)
   * - West corridor
     - 149.5 um
     - 311 on Metal2 and 311 on Metal4 (109 + 264)
   * - Gap between the slices
     - 100 um
     - 208 and 208 (73 + 177)
   * - East corridor
     - 149.5 um
     - 311 and 311 (109 + 264)
   * - Each mouth of the header-store channel
     - 80 um
     - 190 on Metal3 and 190 on Metal5, of which 128 are free of straps
       (95 + 109)
   * - Lane band, east-west
     - 198 um
     - 471 on Metal3 and 438 on Metal5 free of straps

After placement 715 nets have pins on both sides of the northern slice row,
and 766 after the clock tree (57 of them clock nets), against 764 on the
full outline's release 2.0 layout after the tree. They share the 996
adjusted tracks of the three openings, about 0.77 nets a track. About 120
nets leave by each mouth of the header-store channel (114 and 121, against
114 and 113 on the full outline), on some 204 adjusted tracks. In the lane
band, the bus, two copies of the broadcast trunk and the four result
streams need about 400 of the 909 east-west tracks (*Metal5 risk*).

The openings are not idle, and the compact outline has less slack in them.
The global route after the clock tree overflows the adjusted capacity by
these tracks by region (the same stage of the first compact layout and of
release 2.0's, read from the route's congestion markers):

.. list-table:: Global-route overflow by region (tracks)
   :header-rows: 1

   * - Region
     - Compact outline
     - Full outline, release 2.0
   * - West corridor
     - 1,639
     - 194
   * - East corridor
     - 3,228
     - 2,172
   * - Gap between the slices
     - 4,008
     - 3,393
   * - Lane band
     - 1,490
     - 513
   * - Slice channels and hub
     - 5,357
     - 2,089

Every overflowing edge still has free tracks, and the detailed route closes
with no violation (run *compact-a*). The worst spot of the east corridor,
10 wires on 5 tracks at (1,911.6, 198.0) um, lies at the top of the APB
region, which takes 139 um of the corridor's 149.5 um beside the southern
slice channel. The region stays there, because the APB pins lie in that
corner by the neighbour's choice and its registers must sit by them.

Pins and neighbours
~~~~~~~~~~~~~~~~~~~

The pins keep their sides and their order along each side.
``flow/pins_compact.py`` derives the compact outline's list
(``flow/pins_compact.txt``) from the full outline's list.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Place on the compact outline
     - Rule
   * - North
     - 27
     - Samples at x = 322.56 to 345.60 um over the north-west corner,
       ``clk`` at 1,638.72 um and ``rst_n`` at 1,718.40 um over the
       north-east corner
     - Moved with the header store's ends, 119.04 um west
   * - West
     - 203
     - y = 811.86 to 981.54 um, on the lane band
     - Closed up to two Metal3 tracks (0.84 um), centred on the band
   * - East
     - 136
     - y = 840.00 to 953.40 um, on the lane band
     - As the west pins
   * - South
     - 121
     - x = 1,850.88 to 1,966.08 um, in the east corridor
     - Closed up to two Metal2 tracks (0.96 um), ending 10 um short of the
       core's east edge

The west pins take 170 um of the 198 um band. On the full outline they took
238 um with gaps of up to five tracks, which the band no longer has room for.
The bus pins therefore no longer line up across the block: ``sd_out[i]``
lies 8 to 31 um below ``sd_in[i]``, where the full outline kept each bit
within 2.5 um. The south pins drop the full outline's 73 um gap and end
18.4 um from the die's south-east corner, 10 um short of the core edge. The
full outline kept 40 um there, but from the keep-out of ``u_cb3``
(1,836.98 um) to 40 um short of the core edge only 99.2 um remain, and the
121 pins need 115.2 um. They stay in the east corridor, by the APB logic,
rather than split across the die.

The port budgets are unchanged, but not every wire behind them is shorter.
The pass-through bus runs 1,968 um from stage 1 at the west end to stage 2
at the east end instead of 2,206 um, and the sample pins sit 40 um from the
header store's end as before. After placement, though, the register
farthest from its pin lies 2,315 um away for ``tap_data[54]`` (2,166 um on
release 2.0), the ``sd_out`` registers 933 um from their pins at the median
(622 um), ``mbist_fail`` 1,056 um (590 um) and ``mbist_done`` 1,735 um
(1,374 um), because the placer draws the port registers towards their
logic on both outlines. The budgets were met all the same (run *compact-a*
read +0.355 ns of setup at slow after its timing ECO). Release 3.1 places
these registers by their pins (*Port registers*).

Supply taps and grid
~~~~~~~~~~~~~~~~~~~~

The grid is the full outline's, with its pitches, widths and via arrays, on
the smaller die: TopMetal1 straps every 60 um a rail (VSS at
x = 23.16 um + 60 um n, VDD at 53.16 um + 60 um n), Metal5 dense over the
tiers and sparse over the band, and the SRAM grids. Each pad is placed on
the strap of its rail nearest its site, and the sites are chosen so that
every pad stands over standard-cell rows or the header store as on the full
outline:

.. list-table::
   :header-rows: 1

   * - Pad
     - VDD centre x
     - VSS centre x
     - Over
   * - North, west
     - 233.16 um
     - 323.16 um
     - the north-west corner (up to 375.7 um with the halo)
   * - North, middle
     - 1,013.16 um
     - 923.16 um
     - the header store, whose grid has ten straps a rail
   * - North, east
     - 1,733.16 um
     - 1,643.16 um
     - the north-east corner (from 1,608.6 um)
   * - South, west
     - 113.16 um
     - 23.16 um
     - the west corridor (8.16 to 147.7 um)
   * - South, east
     - 1,853.16 um
     - 1,943.16 um
     - the east corridor (1,836.6 to 1,976.2 um)

The sizing load is 1.25 times the power goal, 1.25 x 101.8 = 127.25 mW,
106.0 mA a rail, below the full outline's 141.15 mW. The five pads of a rail
share it, and each is still sized for 40 mA as on the full outline:
6.7 mA/um on the TopMetal1 strap that leaves it (63% of the allowed),
three 18-cut TopVia1 crossings, and 14.3 um of Metal5 of its rail to turn
half of it each way. The north-middle pads meet the header store's ten
straps a rail. The corridor pads meet four (VDD) or five (VSS) dense straps
of their rail within 117 um of the edge, but in the narrower corridors most
of those straps end at the pad's own TopMetal1 strap, so the current turns
one way only, about 21 mA on those straps. The grid report of run
release-3.0a puts 14.3 to 17.7 mA on each south pad at 1.25 times the peak,
so the straps carry it (review finding C3-6). The worst static drop there
is 10.65 mV (VDD) and 11.01 mV (VSS) at 1.25 times the peak, against
10.45 and 11.49 mV on the full outline's release 2.0 at its own, slightly
higher peak: the shorter distances did not lower the VDD drop, whose worst
point lies at the west edge of the lane band, far from every pad.

Over the macro field Metal5 carries the SRAM grids, whose straps cover half
of each macro:

.. list-table:: Metal5 over the macros (tracks at 0.42 um; a 3 um strap takes
   9 of them)
   :header-rows: 1

   * - Macro
     - Tracks over it
     - Straps of the SRAM grid, tracks left
     - Straps that current density needs, tracks left
   * - Bank, 64.36 um
     - 153
     - 11, 54
     - 2 a rail (4.1 mA a bank at the sizing load, 4.2 mA a 3 um strap), 117
   * - Header store under the north-middle pads, 118.78 um
     - 283
     - 20, 103
     - 5 a rail (20 mA each way, 14.3 um), 193
   * - Other header-store macros and the tables, 118.78 um
     - 283
     - 20, 103
     - 1 a rail, 265

The SRAM grids are kept at their 12 um pitch. Current density alone would
leave more tracks, but the pitch puts a strap of each rail over the
``VDDARRAY!`` pins in the upper 19 um of a bank, and the straps over the
header store spread the north-middle pads' current. Signals may use the
Metal5 tracks that are left over a macro, and do on both outlines: the
global route puts 26 nets there on the compact outline and 47 on release
2.0, nine of them over ``u_slt1``. Nothing else crosses a macro.

Clock entry and SRAM clock leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at x = 1,638.72 um on the north edge, over the north-east
corner, and ``pclk`` in the south pin row. The farthest register of ``clk``
lies at most 1,631 + 1,315 = 2,946 um away by Manhattan distance, against
3,224 um on the full outline, so the tree is no deeper. The tree, the
register gates and the SRAM gates hung 0.8 ns ahead at slow are built by the
same clock-tree stage and rules as on the full outline (*Clock tree*).

Port registers
--------------

Chip integration times the block from its hand-off views, and re-budgets
the ports as the chip closes. The views' port timing should therefore rest
on the port's own pin, buffer and register, not on wires inside the block
that the integrator can neither see nor move. Every register that a signal
port reaches, or that drives it, through combinational cells alone is placed
next to that port's pin on both outlines. The reset synchronizers go next to
their reset pins. No register is added or removed, and the cycle behaviour at
the ports that the interface specification gives does not change.

Left to the placer, these registers follow their logic. On release 3.0 the
register of ``tap_data[54]`` lies 2,315 um from its pin on the compact
outline (2,166 um on the full outline), the ``sd_out`` registers 933 um at
the median (622 um), ``mbist_done`` 1,735 um (1,374 um) and ``mbist_fail``
1,056 um (590 um), and ``u_tap_link`` sits in the north-east corner while its
67 pins are on the west edge.

Groups
~~~~~~

The registers are found by a query of the netlist, not by name: from each
signal port the query walks through combinational cells to the first
register, integrated clock gate or macro on every branch. The groups below
are what it finds on the scan netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Registers
     - Area (um2)
     - Pins, compact / full outline (um)
   * - Samples
     - ``smp_i``, ``smp_q``, ``smp_valid``
     - 24 input registers, ``smp_strobe`` and the gate
       ``u_capture.u_gate_sample`` of ``u_capture``
     - 1,620
     - north, x = 322.6 to 345.6 / 441.6 to 464.6
   * - Tap link
     - ``tap_data``, ``tap_valid``, ``tap_last``, ``tap_ready``
     - 71 of ``u_tap_link``: 66 output registers, ``next_tap[3:0]`` and
       ``list_done``, all of which ``tap_ready`` reaches
     - 4,508
     - west, y = 811.9 to 937.0 / 876.1 to 1,067.6
   * - Pass-through stage 1
     - ``sd_in``
     - 136 of ``u_sd_pipe.west_stage``
     - 8,636
     - west, y = 848.0 to 981.5 / 966.0 to 1,113.8
   * - Pass-through stage 2
     - ``sd_out``
     - 136 of ``u_sd_pipe.sd_out``
     - 8,636
     - east, y = 840.0 to 953.4 / 967.7 to 1,113.8
   * - APB and interrupt
     - ``apb_*``, ``irq``
     - 81: 35 of ``u_apb_slave``, 44 request registers and the request gate
       of ``u_cdc_handshake``, and ``u_irq_sync.q``
     - 5,100
     - south, x = 1,850.9 to 1,925.8 / 1,986.2 to 2,061.1
   * - BIST status
     - ``mbist_done``, ``mbist_fail``
     - 2 of ``u_mbist_ctrl``
     - 129
     - south, x = 1,926.7 and 1,928.6 / 2,062.1 and 2,064.0
   * - Reset synchronizers
     - ``rst_n``, ``presetn``
     - ``meta`` and ``released`` of ``u_core_reset`` and of ``u_apb_reset``,
       and ``edge_meta`` and ``edge_held`` of ``u_core_reset``
     - 254
     - north at x = 1,718.4 / 1,837.4, south at x = 1,930.6 / 2,065.9

The test controls (``scan_en``, ``test_mode``, ``mbist_en``) and the scan
ports are not placed this way. The test controls reach hundreds of registers
across the die, and the chain ends follow the chain order. ``rst_n`` also
reaches 978 reset pins through the test-mode bypass of ``u_core_reset``, so
only its synchronizer is placed by the pin. The synchronizers' registers
are found by their instance names, and the placement stops unless it finds
four for the core reset and two for the APB reset. ``apb_enable``, ``apb_addr[0]`` and
``apb_addr[1]`` reach no register.

Placement
~~~~~~~~~

The placement stage puts each of these 456 registers on a free place in the
rows before global placement, where its farthest pin is nearest. Registers
that serve several pins (the tap link's, which ``tap_ready`` reaches as well)
go first. Each register takes 1.25 times its width of row, which leaves room
beside it for the port buffer, repeaters and hold cells that come later. The
registers are fixed during global placement, so that the placer builds the
rest of the logic around them, and are then released to legalization. The
registers that land in the APB region join its group, because the region is
a fence to legalization and would push any other cell out of it.

Fixed before global placement, the registers also draw part of their logic
after them. On both outlines the tap list of ``u_pursuit_ctrl`` and the
link's multiplexer move to the north-west corner, ``u_mbist_ctrl`` moves into
the hub and the ``hdr_word`` registers follow the tap link west. A first
placement as release 3.0's, followed by an incremental one after the move,
keeps the units in place, but its port paths came out 1.5 to 2.1 ns worse on
the trial route, so it was not taken (``runs/port_registers.rst``). The
global route answers the moved logic instead. Its repair runs a second round
on the new routes, since legalizing and routing the first round's cells
took the compact outline from +0.36 to -1.23 ns at slow, and the clock tree
is evened out on the routes ahead of the repair.

The scan flops are 63.5 um2 (16.8 um wide), so each register takes 21.1 um
of row. Packed against its edge over the span of its pins, each group needs
the depth below.

.. list-table::
   :header-rows: 1

   * - Group
     - Row length (um)
     - Rows over the pins, compact / full
     - Depth, compact / full (um)
   * - West (stage 1 and tap link, 207 registers)
     - 4,370
     - 45 / 63
     - 97 / 69
   * - East (stage 2, 136 registers)
     - 2,870
     - 30 / 39
     - 96 / 74
   * - South (APB, BIST status, APB reset, 85 registers), across the APB
       region's 139 / 258 um
     - 1,794
     - 13 / 7
     - 49 / 26
   * - North (samples, 26 registers)
     - 550
     - 5 over 110 um
     - 19

Every group fits well inside the 150 um target. The west edge is the
tightest. On the compact outline 203 pins share the 198 um lane band (170 um
of pins on Metal3 at two tracks), and 207 registers stand in the first 97 um
of the band's rows, where the lane array had cells before. The wires that
leave the group eastwards are the 136 bits of the pass-through, the tap
link's 64 data inputs, its selects and enable and the header word from
``u_tracking``, about 280 nets against the band's 909 east-west tracks on
Metal3 and Metal5. On release 3.0 the same nets entered at the same pins and
ran to registers in the middle of the die, so the count across the band does
not rise. Only the cell density at the west end does.

Longer paths
~~~~~~~~~~~~

Moving the registers lengthens the paths between them and their logic. The
table gives the longest register-to-register distance (Manhattan, between
cell centres) of each group before and after, with the other registers where
release 3.0 placed them, and a delay of 0.7 ns a millimetre of buffered wire
at slow (*Ports*). Every path has 7.13 ns less the clock-to-output (0.33 to
0.84 ns for ``sg13g2_sdfrbpq_1`` on these paths) and the setup time (0.37 to
0.54 ns), 5.8 to 6.4 ns before the 5% derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0, compact / full (um)
     - Port registers placed (um)
     - Wire at slow (ns)
   * - ``west_stage`` to ``sd_out`` (whole bus)
     - 355 / 315
     - 2,014 / 2,224
     - 1.4 / 1.6
   * - Tap list entry (``u_pursuit_ctrl.u_list``) or ``hdr_word`` to
       ``tap_data``
     - 2,067 / 2,335
     - 2,402 / 2,463
     - 1.7 / 1.7
   * - ``list_done`` to ``u_config_regs``
     - 1,860 / 2,095
     - 2,678 / 2,969
     - 1.9 / 2.1
   * - ``u_capture.smp_strobe`` to ``u_tracking``
     - 1,909 / 2,228
     - 2,391 / 2,708
     - 1.7 / 1.9
   * - ``u_core_reset.released`` to the farthest reset pin (recovery)
     - 2,302 / 2,449
     - 2,427 / 2,617
     - 1.7 / 1.8
   * - BIST state to ``mbist_done``
     - 1,531 / 1,134
     - 1,838 / 1,487
     - 1.3 / 1.0
   * - ``cmd_wdata`` to ``hold_wdata`` (crossing, bounded at 7.348 ns)
     - 200 / 209
     - 337 / 450
     - 0.2 / 0.3

The table keeps the other registers where release 3.0 placed them, which
the placement does not (*Placement*). With the tap list in the north-west
corner, ``tap_ready``'s path runs from its pin to the multiplexer's select,
up to 400 um east, and back to ``tap_data``.

The tap link's output multiplexer has 16 inputs a bit from the tap list and
its select from ``next_tap``, which is now on the west edge. Its path runs
from ``next_tap`` to the multiplexer near the list and back to ``tap_data``,
so it carries the wire twice, about 3 ns at most on either outline. The list
is stable while the list is sent, so only the select and the last stage
switch in that cycle.

Hold, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

The input budgets count from the mean clock arrival with a minimum external
delay of zero. A register next to its input pin gets its data about 0.1 ns
after the mean arrival at fast (the drive, the port buffer and less than
150 um of wire), where release 3.0's long wires added 0.5 ns or more. Any
such register whose clock arrives after the mean by more than that, less
its hold time, needs a hold cell. At most the 136 ``sd_in``, 25 sample and
44 APB input registers can need one, about 200 cells a level, against 524 on
the compact outline's release 3.0 and the target of fewer than 1,421. The
repair also sizes port buffers up into delay cells, on outputs as well, and
the cell report counts those apart (buffers sized to delay cells). Both
count against the 1,421.

The registers take their share of row only while they are placed. Global
placement fills the gaps beside them, so the west strip of the compact lane
band ends near 90% full after detailed placement, against 70% on release
3.0. Its detailed route closed with no violation in the trials.

The groups lie at the die's edges, and the west group is the farthest from
the clock pin (2,000 um on the compact outline). The tree builder clusters
them like any other registers (8 sinks, 100 um) and balances the insertion.
Sign-off holds the registers on port paths, the scan chain ends among them,
within 0.5 ns of the mean arrival of ``clk`` at every corner (with macros),
0.6 ns for ``pclk`` and 1.2 ns in ``shift``. Release 3.0 read 0.103 ns on the
compact outline and 0.207 ns on the full one in ``func`` at slow.

The chains are stitched by location after global placement, so each group
joins the chains that pass by it and the chain ends stay at the scan pins.
Shift runs at 40 ns, and its hold paths are repaired with the rest.

No register needs to stand as an exception. ``tap_ready`` reaches all 71
registers of the tap link in the same cycle, as the interface specification
gives it, and
all 71 are in the west group.
