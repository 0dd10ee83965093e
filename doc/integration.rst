Saluda-SCE integration notes
============================

Saluda-SCE is a flat hard block (``saluda``) for the DTMB-A demodulator on
IHP SG13G2. You place it between the equalizer to the west and the LDPC
decoder to the east, with the front end to the north and the APB fabric to
the south. Besides the channel estimate, it carries the 136-bit soft-decision
bus from the equalizer to the decoder. Its signals use Metal1 to Metal5 and
its grid ends on TopMetal1, so TopMetal2 over the block is yours.

The ports and registers are specified in the interface specification, and
the design behind them in the plan. Figures that come from a layout name
their run. *Run 7fd1c18* is the whole ``make signoff`` of commit 7fd1c18
(release 1.0), and the read-back figures come from ``make handoff-check``,
which that run ran on its own hand-off views.

Placement
---------

The outline is a rectangle 1.5 wide to 1 tall, fixed at RTL freeze. Place
it unrotated (R0), because each pin side below faces its neighbour in that
orientation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die width x height
     - 2,222.64 x 1,481.76 um (3.293 mm2), fixed at RTL freeze; core
       2,206.08 x 1,466.64 um
   * - Layers used inside
     - Metal1 to Metal5 for signals, Metal1, Metal5 and TopMetal1 for the
       grid
   * - Free for the chip
     - TopMetal2

Keep-outs
~~~~~~~~~

The abstract obstructs each of Metal1 to TopMetal1 over the whole outline,
the pins included, and has neither a pin nor an obstruction on TopMetal2.
Route chip signals around the block, or over it on TopMetal2, and put no
cell and no wire of Metal1 to TopMetal1 inside the outline. Reach each signal
pin on its own layer from outside the edge, and each supply pad from a
TopMetal2 strap through TopVia2.

Fill
~~~~

The block's GDS carries filler cells but no metal, Activ or GatPoly fill, so
the chip's fill step must fill over the block on the merged GDS. The kit's
density rules, run by hand on the GDS of ``make signoff`` of commit 7fd1c18
(``run_drc.py --density_only``, 7 minutes), find only minimum-density misses
and no maximum-density miss. The block's own densities are Metal2 15.1%,
Metal3 22.0%, Metal4 16.4%, Metal5 33.8% and TopMetal1 20.2%, against the
minima of 35% (Metal1 to Metal5) and 25% (TopMetal1), and the 800 x 800 um
coverage rules of Metal2 to Metal4 and the global Activ rule miss as well.

Pins
----

Every signal pin is a rectangle at the die edge, 0.2 um wide and 0.72 um
deep, on the layer given below. The positions are pin centres in the
abstract of run 7fd1c18, which the read-back found equal to the final DEF for
every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 40 24

   * - Side
     - Neighbour
     - Layer
     - Ports (count)
     - Position along the edge
   * - North
     - Front end
     - Metal2
     - ``smp_i``, ``smp_q``, ``smp_valid`` (25); ``clk``, ``rst_n`` (2)
     - x = 441.60 to 464.64 um; ``clk`` at 1,757.76, ``rst_n`` at
       1,837.44 um
   * - West
     - Equalizer
     - Metal3
     - ``tap_data``, ``tap_valid``, ``tap_last``, ``tap_ready`` (67);
       ``sd_in`` (136)
     - y = 876.12 to 1,067.64 um; y = 966.00 to 1,113.84 um
   * - East
     - LDPC decoder
     - Metal3
     - ``sd_out`` (136)
     - y = 967.68 to 1,113.84 um
   * - South
     - APB fabric and test controller
     - Metal2
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail`` (121)
     - x = 1,986.24 to 2,173.44 um

The west and east pins sit along the lane band, a little above the middle of
the block's height, and the south pins near the east end of the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Ports timed on it
   * - ``clk``
     - north
     - 7.348 ns (136.08 MHz, 18 times the symbol rate)
     - Samples, tap link, pass-through, BIST status, scan chains 0 to 14
   * - ``pclk``
     - south
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB, ``irq``, scan chain 15
   * - Scan shift
     - ``clk`` and ``pclk``
     - 40 ns (25 MHz) on both, from the tester
     - Every port

The crossing between ``clk`` and ``pclk`` is inside the block, so you need
no phase relation between them. Each corner's Liberty model gives the
insertion delay from the clock pin to the registers, so that you can balance
``clk`` against the neighbours' registers.

.. list-table:: Clock insertion delay, early to late, run 7fd1c18 (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.124 to 3.279
     - 1.336 to 2.102
     - 0.902 to 1.427
   * - ``pclk``
     - 0.342 to 0.382
     - 0.222 to 0.253
     - 0.156 to 0.177

Port budgets
~~~~~~~~~~~~

Each budget is your share of the cycle, taken as an external delay from the
mean clock arrival at the block's registers. The block's share is the period
less your share and the 0.22 ns setup uncertainty. The budgets assume an
``sg13g2_buf_4`` driving each input and 20 fF on each output. The minimum
delays are 0 both ways, so an input may change at the mean clock arrival
itself, and an output changes no earlier than that.

.. list-table::
   :header-rows: 1
   :widths: 20 13 12 55

   * - Ports
     - Your share
     - Block's share
     - Why
   * - ``smp_*`` in
     - 2.6 ns
     - 4.53 ns
     - The block registers the samples at once in an input stage at the
       north edge. Its share covers the pins and the wire to that stage.
   * - ``tap_*`` in and out
     - 3.3 ns each way
     - 3.83 ns
     - The link is registered on both sides of the west edge, so the cycle is
       split about evenly.
   * - ``sd_in``
     - 4.0 ns
     - 3.13 ns
     - Stage 1 is at the west edge and needs only the wire from the pins, so
       the equalizer gets the larger share.
   * - ``sd_out``
     - 3.7 ns
     - 3.43 ns
     - Stage 2 drives the pins from the east edge. The decoder's share
       covers its wire and the setup of its input register.
   * - ``apb_*`` in and out, ``irq``
     - 8 ns each way
     - 11.78 ns
     - The APB fabric spans the chip, and the slave in the south-east
       corner needs little of the 20 ns.
   * - ``mbist_done``, ``mbist_fail``
     - 3.7 ns
     - 3.43 ns
     - The test controller samples them on ``clk``.
   * - ``scan_in``, ``scan_out``
     - a quarter of the chain's clock period each way
     - 29.78 ns in shift
     - 10 ns of the 40 ns shift cycle leaves the tester room for its skew
       and the chain ends room for a buffer to the south edge. Outside
       shift the quarter is 1.84 ns (``clk``) or 5 ns (``pclk``).
   * - Every port, in scan shift
     - 10 ns each way
     - 29.78 ns
     - The tester drives and samples all ports at 25 MHz.

``rst_n`` and ``presetn`` are timed from their own clock with no external
delay, and their release path is bounded at one ``clk`` period (7.348 ns)
with no hold check at the port, because the release passes a synchronizer.
``test_mode``, ``scan_en`` and ``mbist_en`` are static in each mode and are
not timed.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may assert at any time and are released through two-stage
synchronizers inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles (118 ns), with ``clk`` and ``pclk`` running
   * - ``presetn``
     - 8 ``pclk`` cycles (160 ns), with ``clk`` and ``pclk`` running

At power-up, assert both with both clocks running, hold each for at least
its minimum length and release them in any order. Either reset can also be
applied alone at any later time. What each reset clears, why the lengths are
what they are and what the first access after a reset does are given in the
interface specification (*Clocks, resets and reset lengths*). Note that APB
transfers complete with ``apb_slverr`` and no effect while the core is in
reset, and that the pass-through keeps running through both resets.

With ``test_mode`` high the reset synchronizers are bypassed and the reset
pins act directly, for the tester.

Pass-through
------------

``sd_out`` equals ``sd_in`` two ``clk`` cycles earlier, through both resets
and during memory BIST. The two register stages are part of the decoder's
fixed latency, so you must not add or remove a stage on either side of the
block. Stage 1 is placed at the west edge and stage 2 at the east edge, and
the wire across the block runs between them as a full-cycle path. Neither
stage has a reset, so ``sd_out`` is unknown for two cycles after power-up.
Both are scan flip-flops, so while ``scan_en`` is high they shift with their
chains.

Scan
----

The block has 16 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds flip-flops of one clock, with no inversion
between them. For shift, hold ``test_mode`` and ``scan_en`` high and
``mbist_en`` low, and clock both ``clk`` and ``pclk`` at 25 MHz.
``scan_en`` also opens every clock gate. The SRAMs are not in the chains and
are tested by memory BIST.

.. list-table:: Scan chains of run 7fd1c18
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0, 3, 7, 8, 11
     - ``clk``
     - 595
   * - 1, 2, 4, 5, 6, 10, 12, 13, 14
     - ``clk``
     - 594
   * - 9
     - ``clk``
     - 593
   * - 15
     - ``pclk``
     - 89
   * - All
     -
     - 9,003 (8,914 on ``clk``)

The hand-off file ``saluda_scan_chains.txt`` lists each chain with its ports,
clock and length, and then its registers in shift order, position 1 next to
``scan_in``, by their names in the netlist. It is generated from the final
layout database by tracing each chain through the buffers that the layout put
on it.

Memory BIST
-----------

Memory BIST runs March C- at speed on all 14 SRAMs, four groups in turn,
through the SRAMs' BIST ports. To run it:

1. Hold ``rst_n`` low and set ``mbist_en`` high. ``mbist_en`` must change
   only while ``rst_n`` is low.
2. Release ``rst_n`` with ``clk`` at 7.348 ns.
3. Wait for ``mbist_done``, which rises 6,434 ``clk`` cycles after the
   core's reset synchronizer releases. Then read ``mbist_fail``, which is
   high if a BIST read mismatched. Both stay until the next core reset, and
   ``STATUS`` bits 8 and 9 show them over APB.
4. To leave BIST, assert ``rst_n``, set ``mbist_en`` low, release ``rst_n``
   and program the registers and both sidelobe tables again. The SRAM
   contents are undefined after BIST.

While ``mbist_en`` is high, APB accesses to the sidelobe tables complete with
``apb_slverr`` and the functional core stays idle.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - ``mbist_en``
     - in
     - Run BIST at the next release of ``rst_n``; static
   * - ``mbist_done``
     - out, ``clk``
     - BIST finished
   * - ``mbist_fail``
     - out, ``clk``
     - A BIST read mismatched; valid while ``mbist_done`` is high

Supply
------

The block's supply pins are TopMetal1 landing pads, 30 x 30 um, for your
TopMetal2 straps, three on the north edge and two on the south edge for each
rail. Run a strap of the right rail over each pad and land a via array on
it. No other connection to the block's grid is made.

.. list-table:: Supply pads and their currents, run 7fd1c18
   :header-rows: 1

   * - Pad
     - VDD centre x
     - VDD current
     - VSS centre x
     - VSS current
   * - North, west
     - 353.16 um
     - 25.65 mA
     - 443.16 um
     - 19.20 mA
   * - North, middle
     - 1,133.16 um
     - 32.55 mA
     - 1,043.16 um
     - 34.06 mA
   * - North, east
     - 1,853.16 um
     - 15.75 mA
     - 1,763.16 um
     - 16.39 mA
   * - South, west
     - 113.16 um
     - 25.09 mA
     - 203.16 um
     - 26.57 mA
   * - South, east
     - 2,093.16 um
     - 18.58 mA
     - 2,003.16 um
     - 21.40 mA

The north pads span y = 1,451.76 to 1,481.76 um and the south pads y = 0 to
30 um. The currents are those of the grid report, which solves the extracted
grid with the instance powers of sign-off scaled to 1.25 times the peak
workload (1.25 x 112.92 mW). The power grid notes (*Saluda-SCE power grid*)
give the currents at the peak itself and the drop and current density of
every layer.

Static drops add up through the levels of the hierarchy, so the 2% limit is
shared between the block and the chip. The block's share is its own limit:
24 mV (2% of 1.2 V) at 1.25 times its peak-workload power, from its pads to
any cell, which is 1.6% at the peak itself. The drop from your bumps to the
block's pads must fit in what remains of your supply budget after those
24 mV, and you must budget it with the block's per-pad currents.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database after its timing ECO. Each corner's Liberty and SPEF is written in a
session of its own, with only that corner's cell and SRAM libraries loaded,
and so is each mode's SDC.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File
     - Contents
     - Made by
   * - ``saluda.gds``
     - The routed block, merged with the kit's cell and SRAM layouts; a copy
       of the GDS that sign-off checks
     - ``make gds``, copied by ``make handoff``
   * - ``saluda.lef``
     - Abstract: size, signal pins, the ten supply pads, obstructions on
       Metal1 to TopMetal1
     - ``make handoff``
   * - ``saluda.v``
     - The scan-inserted, routed netlist, without filler cells
     - ``make handoff``
   * - ``saluda_scan_chains.txt``
     - Chain ports, clocks, lengths and register order (generated)
     - ``make handoff``
   * - ``saluda_slow.lib``, ``saluda_typ.lib``, ``saluda_fast.lib``
     - Timing models of the block in ``func`` mode at 1.08 V and 125 C,
       1.2 V and 25 C, and 1.32 V and -40 C (the SRAMs' -55 C view)
     - ``make handoff``
   * - ``saluda_slow.spef``, ``saluda_typ.spef``, ``saluda_fast.spef``
     - Parasitics extracted from the routed block, with capacitance scaled
       by 1.12, 1.0 and 0.88
     - ``make handoff``
   * - ``saluda_func.sdc``, ``saluda_shift.sdc``, ``saluda_mbist.sdc``
     - The constraints of each mode as the routed layout resolves them, with
       the port budgets counted from a register near the mean clock arrival
     - ``make handoff``

The Liberty models are written in ``func`` mode, in which ``test_mode``,
``scan_en`` and ``mbist_en`` are constant, so these three inputs have no
timing arcs. The models leave out the path exceptions given with ``-to`` or
``-through``, which are the bounds of the clock-domain crossings and their
hold exclusions, so they can be tighter than the block but never looser. For
``shift`` and ``mbist`` at the chip level, and for flat timing through the
block, read the netlist with its SPEF and the mode's SDC in place of the
Liberty model.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back and ends with ``HANDOFF PASS`` or
``HANDOFF FAIL``. ``make handoff-check-fails`` shows it failing on a copy of
the abstract with one pin moved, and on one with the size changed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Read with
     - Checked
   * - LEF
     - The layout tool, beside the kit's technology LEF
     - Size and every pin (name, direction, layer, rectangle) equal to the
       final DEF; signal pins at the edges; five 30 um TopMetal1 pads a
       rail, three north and two south; obstructions over the whole outline
       on Metal1 to TopMetal1 and nothing on TopMetal2
   * - Liberty
     - The layout tool, one corner a session
     - Cell ``saluda`` with the LEF's signal pins; clock-to-output of every
       output arc smaller at fast than at typical, and at typical than at
       slow
   * - Netlist, SPEF, SDC
     - The layout tool's timing commands, each corner's SPEF with each mode's
       SDC
     - Every driver annotated; worst setup and hold of each mode and corner
       reported, not judged
   * - Netlist
     - Text
     - Ports equal to the LEF's signal pins
   * - Scan chains
     - Text
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, in the order of the
       scan stitching, every register in the netlist
   * - GDS
     - KLayout
     - One top cell ``saluda`` with the netlist's 14 SRAMs, outline equal
       to the LEF's size, no shape on TopMetal2, a label for every pin, and
       byte for byte the GDS that sign-off reads

.. list-table:: Worst slack of the read-back, hand-off views of run 7fd1c18 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.006
     - +1.630
     - +2.399
     - +0.069
     - +0.072
     - +0.053
   * - ``shift``
     - +22.716
     - +25.323
     - +26.791
     - +0.069
     - +0.072
     - +0.053
   * - ``mbist``
     - +0.006
     - +1.630
     - +2.399
     - +0.069
     - +0.072
     - +0.053

These are the layout tool's figures with the hand-off SPEF. Setup at slow
and fast and hold at slow are within 0.01 ns of those at the end of the
layout's ECO stage, which times both corners in one session. Hold at fast
reads +0.053 ns here against +0.006 ns at the end of the ECO stage. Sign-off
extracts and times the same layout on its own and reads +0.327 ns setup at
slow in ``func`` and +0.085 ns hold at fast in ``shift`` and ``func``
(*Saluda-SCE*, *Targets and results*), so the layout tool reads the hand-off
SPEF and SDC about 0.32 ns more pessimistically at slow than sign-off reads
the layout.

Not read back: the SPEF is not compared with sign-off's extraction, the
Liberty models are not checked against flat timing of a chip, the LEF is not
used by a placer or router, and the SDC is checked only by being read without
error. The GDS is checked by DRC and LVS in sign-off, not in the read-back.
