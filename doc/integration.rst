Saluda-SCE integration notes
============================

Saluda-SCE is a flat hard block (``saluda``) for the DTMB-A demodulator on
IHP SG13G2. You place it between the equalizer to the west and the LDPC
decoder to the east, with the front end to the north and the APB fabric to
the south. Besides the channel estimate, it carries the 136-bit soft-decision
bus from the equalizer to the decoder. Its signals use Metal1 to Metal5 and
its grid ends on TopMetal1, so TopMetal2 over the block is yours.

The ports and registers are specified in the interface specification, and
the design behind them in the plan.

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

The abstract LEF obstructs Metal1 to TopMetal1 over the whole block, except
the supply pads. Route chip signals around the block, or over it on
TopMetal2.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Neighbour
     - Ports
     - Count
   * - North
     - Front end
     - ``clk``, ``rst_n``, ``smp_i``, ``smp_q``, ``smp_valid``
     - 27
   * - West
     - Equalizer
     - ``tap_data``, ``tap_valid``, ``tap_last``, ``tap_ready``, ``sd_in``
     - 203
   * - East
     - LDPC decoder
     - ``sd_out``
     - 136
   * - South
     - APB fabric and test controller
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail``
     - 121

The west and east pins sit along the lane band, a little above the middle of
the block's height. The south pins sit near the east end of the south edge.

Pass-through
------------

``sd_out`` equals ``sd_in`` two ``clk`` cycles earlier. The two register
stages are part of the decoder's fixed latency, so you must not add or remove
a stage on either side of the block. Stage 1 is placed at the west edge and
stage 2 at the east edge, and the wire across the block runs between them as
a full-cycle path. Neither stage has a reset, so ``sd_out`` is unknown for
two cycles after power-up.

Supply
------

The block's supply pins are TopMetal1 landing pads, 30 x 30 um, for your
TopMetal2 straps. Run a VDD and a VSS strap over each pad site and land a via
array on each pad. No other connection to the block's grid is made.

.. list-table::
   :header-rows: 1

   * - Rail
     - North edge
     - South edge
     - Current per pad at peak
   * - VDD
     - 3 pads, at about 1/6, 1/2 and 5/6 of the width
     - 2 pads, at about 1/4 and 3/4 of the width
     - 12.5 to 32.4 mA at 1.25 times the peak (``runs/grid.rst``)
   * - VSS
     - 3 pads, beside the VDD pads
     - 2 pads, beside the VDD pads
     - 11.4 to 34.6 mA at 1.25 times the peak

Static drops add up through the levels of the hierarchy, so the 2% limit is
shared between the block and the chip. The block's share is its own limit:
24 mV (2% of 1.2 V) at 1.25 times its peak-workload power, from its pads to
any cell, which is 1.6% at the peak itself. The drop from your bumps to the
block's pads must fit in what remains of your supply budget after those
24 mV, and you must budget it with the block's per-pad currents.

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
     - Samples, tap link, pass-through, BIST status
   * - ``pclk``
     - south
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB, ``irq``
   * - Scan shift
     - ``clk`` and ``pclk``
     - 40 ns (25 MHz) from the tester
     - Scan ports

The crossing between ``clk`` and ``pclk`` is inside the block, so you need
no phase relation between them. The hand-off Liberty gives the clock
insertion delay, so that you can balance ``clk`` against the neighbours'
registers.

Port budgets
~~~~~~~~~~~~

Each budget is your share of the cycle, taken as an external delay from the
mean clock arrival at the block's registers. The block's share is the period
less your share and the 0.22 ns setup uncertainty. The sign-off assumes an
``sg13g2_buf_4`` driving each input and 20 fF on each output.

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
     - 10 ns each way
     - 29.78 ns
     - A quarter of the 40 ns shift cycle leaves the tester room for its skew
       and the chain ends room for a buffer to the south edge.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may assert at any time and are released through synchronizers
inside the block. At power-up, assert both with both clocks running, hold
each for at least its minimum length and release them in any order. Either
reset can also be applied alone at any later time. The minimum lengths, what
each reset clears and what the first access after a reset does are given in
the interface specification (*Clocks, resets and reset lengths*). Note that
APB transfers complete with ``apb_slverr`` and no effect while the core is in
reset, and that the pass-through keeps running through both resets.

With ``test_mode`` high the reset synchronizers are bypassed and the reset
pins act directly, for the tester.

Memory BIST
-----------

Memory BIST runs March C- at speed on all 14 SRAMs, four groups in turn,
through the SRAMs' BIST ports. To run it:

1. Hold ``rst_n`` low and set ``mbist_en`` high. ``mbist_en`` must change
   only while ``rst_n`` is low.
2. Release ``rst_n`` with ``clk`` at 7.348 ns.
3. Wait for ``mbist_done``, about 6,700 ``clk`` cycles. ``mbist_fail`` is
   valid with it, and both stay until the next core reset. ``STATUS`` shows
   them over APB.
4. To leave BIST, assert ``rst_n``, set ``mbist_en`` low, release ``rst_n``
   and program the registers and both sidelobe tables again. The SRAM
   contents are undefined after BIST.

While ``mbist_en`` is high, APB accesses to the sidelobe tables complete with
``apb_slverr`` and the functional core stays idle.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Each chain holds flip-flops of one clock. Chains 0 to 14 hold the ``clk``
domain and chain 15 the ``pclk`` domain. For shift, hold ``test_mode`` and
``scan_en`` high and ``mbist_en`` low, and clock both ``clk`` and ``pclk`` at
25 MHz. ``scan_en`` opens all clock gates. The SRAMs are not in the chains
and are tested by memory BIST.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - ``clk``
     - 593 to 596 (8,914 in all)
   * - 15
     - ``pclk``
     - 89
   * - All, total
     -
     - 9,003

Hand-off views
--------------

``make handoff`` builds the views from the routed block.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block, merged with the kit's cell and SRAM layouts
   * - LEF
     - Abstract: outline, signal pins on their sides, the TopMetal1 supply
       pads, obstructions on Metal1 to TopMetal1
   * - Liberty
     - Timing models of the block at the slow and fast corners
   * - Netlist
     - The scan-inserted, routed Verilog netlist
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - The block's constraints for each mode (``func``, ``shift``,
       ``mbist``)

For flat timing of the chip through the block, read the netlist with its
SPEF in place of the Liberty model.
