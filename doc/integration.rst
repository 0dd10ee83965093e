Saluda-SCE integration notes
============================

Saluda-SCE is a flat hard block (``saluda``) for the DTMB-A demodulator on
IHP SG13G2. You place it between the equalizer to the west and the LDPC
decoder to the east, with the front end to the north and the APB fabric to
the south. Besides the channel estimate, it carries the 136-bit soft-decision
bus from the equalizer to the decoder. Its signals use Metal1 to Metal5 and
its grid ends on TopMetal1, so TopMetal2 over the block is yours.

The ports and registers are specified in the interface specification, and
the design behind them in the plan. These notes are for release 2.0, which
keeps release 1.1's function (the register ``LIST_INFO`` included), outline,
pins, supply pads and port budgets, and draws less power. It adds 28 clock
gates to the RTL and was laid out anew, with a clock tree made by the tree
builder that puts the registers 10 to 12 levels below ``clk`` instead of 13
to 19. What changes for you is the clock insertion delay (see Clocks), the
scan chain lengths and the supply currents. Release 3.0 keeps release 2.0's
full outline unchanged (run release-3.0a rebuilt its final layout byte for
byte) and adds a compact outline for a smaller slot, whose differences are
given in *Compact outline* at the end.

Figures that come from a layout name their run. *Run release-2.0b* is the
whole ``make signoff`` of commit 0a6c160 (release 2.0) in a clean clone,
which gave ``SIGNOFF PASS`` (29 checks) and whose own checks include the
read-back of its views. *Run release-1.1c* is
that of commit 67be116 (release 1.1), and *run 7fd1c18* is release 1.0's.
``make release-1.1`` and ``make release-1.0`` rebuild the earlier releases.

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

The block's GDS carries filler cells in its rows but no metal, Activ or
GatPoly fill, and the block is timed and signed off without fill. Your chip's
fill step fills over the block on the merged GDS. The block's timing allows
for that fill if the fill keeps to the kit's fill rules:

* On Metal1 to Metal5, shapes of 1 to 5 um, at least 0.42 um from drawn metal
  and from each other (MFil.a1, a2, b and c).
* On TopMetal1 and TopMetal2, shapes of 5 to 10 um, at least 3 um from drawn
  metal and from each other (TM1Fil and TM2Fil a, a1, b and c).
* No fill inside the outlines of the 14 SRAMs (the ``RM_IHPSG13_*`` cells of
  the GDS) on Metal1 to Metal4, which their abstracts obstruct. The kit's fill
  script does not know them, so cover each outline with the kit's nofill
  layers of Metal1 to Metal4 before you run it.
* The fill is floating. Tie no fill shape to a supply.

Activ and GatPoly fill leave the block's timing unchanged, because its
extraction has no layer below Metal1, so add them as the chip needs.

The allowance and the densities below were measured on release 1.0's layout
(run 7fd1c18). Release 2.0 is a new layout, so take its allowance and
densities from *Fill on the final layout: timing and density*, which gives
the same measurement on release 2.0's layout with the run that made it, and
use the tables below only where that record gives no figure.

.. list-table:: Timing allowance for fill, release 1.0 layout (ns)
   :header-rows: 1

   * - Figure
     - Setup, slow (``func``, ``mbist``)
     - Hold, fast
   * - Sign-off margin without fill
     - +0.327
     - +0.085
   * - Allowance for fill
     - 0.053
     - 0 (hold gains 0.004)
   * - Margin left with fill
     - +0.274
     - +0.085
   * - Bound with the same fill grounded
     - 0.100
     - 0.010

The allowance was measured with fill at the rules' closest spacing to the
block's wires, 1 um squares 0.42 um from them, extracted as floating metal by the layout tool and timed
at each corner in every mode (*Fill on the final layout: timing and density*).
Fill that follows the kit's own script, which is sparser, costs 0.010 ns of
setup. Sign-off's timing does not see floating fill, so the allowance is not
in the sign-off figures and you must budget it yourself at the chip level.
Grounded fill costs more than a quarter of the setup margin, which is why the
fill must stay floating.

The kit's fill script alone does not bring the block to the kit's density
rules. It leaves Metal2 to Metal4 under the minimum of 25% in 28 of the
800 um windows that lie over the block, so over the block your fill must be
denser than the script's pattern. Fill to the rules above passes every window
rule.

.. list-table:: Density of the block by the kit's deck
   :header-rows: 1

   * - Layer
     - Minimum, global
     - Without fill
     - With fill to the rules above
   * - Activ
     - 35%
     - 33.3%
     - 33.3% (no Activ fill)
   * - Metal1
     - 35%
     - 28.8%
     - 31.5%
   * - Metal2
     - 35%
     - 15.1%
     - 30.2%
   * - Metal3
     - 35%
     - 22.0%
     - 30.6%
   * - Metal4
     - 35%
     - 16.4%
     - 37.3%
   * - Metal5
     - 35%
     - 33.8%
     - 44.6%
   * - TopMetal1
     - 25%
     - 20.2%
     - 43.7%
   * - TopMetal2
     - 25%
     - 0%
     - 56.1%

The global minima of Activ and Metal1 to Metal3 are rules of the whole chip.
The block stays under them even when filled, because its rails and lane
routing leave few gaps wide enough for fill, so the rest of the chip must make
up the difference. No maximum density is reached.

Pins
----

Every signal pin is a rectangle at the die edge, 0.2 um wide and 0.72 um
deep, on the layer given below. The positions are pin centres in the
abstract of run 7fd1c18, which the read-back found equal to the final DEF for
every pin. Release 2.0 keeps every pin where release 1.1 had it. In run
release-2.0b the pin check found all 487 signal pins of the final DEF at
their places in the list taken from release 1.1's final DEF (``pins: 487
signal pins in build/layout/10_final.def, 487 listed, 0 differ``). Release
3.1 keeps them there on the full outline, and the compact outline keeps its
own list (*Compact outline*): in run release-3.1a the pin check found 0 of
487 pins moved on each.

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

.. list-table:: Clock insertion delay, early to late, from the hand-off Liberty models at the least clock slew (ns)
   :header-rows: 1

   * - Clock
     - Release and run
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 3.2, release-3.2a
     - 1.892 to 2.930
     - 1.212 to 1.899
     - 0.816 to 1.299
   * -
     - 3.1, release-3.1a
     - 1.111 to 2.492
     - 0.716 to 1.708
     - 0.485 to 1.231
   * -
     - 2.0, release-2.0b
     - 1.582 to 2.834
     - 0.984 to 1.812
     - 0.664 to 1.243
   * -
     - 1.1, release-1.1c
     - 2.128 to 3.242
     - 1.340 to 2.078
     - 0.908 to 1.408
   * - ``pclk``
     - 3.2, release-3.2a
     - 0.679 to 0.777
     - 0.435 to 0.490
     - 0.298 to 0.325
   * -
     - 3.1, release-3.1a
     - 0.781 to 0.859
     - 0.499 to 0.543
     - 0.342 to 0.364
   * -
     - 2.0, release-2.0b
     - 0.772 to 0.937
     - 0.494 to 0.595
     - 0.333 to 0.403
   * -
     - 1.1, release-1.1c
     - 0.347 to 0.377
     - 0.226 to 0.249
     - 0.159 to 0.174

Release 3.2 rebuilt the tree for the port registers at their pins (design
plan, *Clocking*). On the full outline the ``clk`` registers now sit 13 to
15 levels below the pin, and by the clock report on the extracted final
layout their mean arrival is 2.935 ns at slow and 1.226 ns at fast (run
release-3.2a), about 0.85 ns and 0.2 ns later than in release 3.1 (2.081 ns at
slow, run release-3.1a). Their spread at slow fell from 0.664 to 0.345 ns.
Balance ``clk`` to release 3.2's models.

Release 2.0's clock tree is new, and its ``clk`` registers sit 10 to 12
levels below the pin instead of 13 to 19. By the clock report of each run
on the extracted final layout, their mean arrival is 2.624 ns at slow and
1.102 ns at fast in release 2.0 (run release-2.0b), against 3.049 ns and
1.302 ns in release 1.1 (run release-1.1c). The registers are therefore
clocked about 0.4 ns earlier at slow and 0.2 ns earlier at fast than in
release 1.1. ``pclk`` now passes through the same builder's tree, 6 levels
instead of 3, and its registers' mean arrival moved later, from 0.468 ns to
0.992 ns at slow and from 0.198 ns to 0.411 ns at fast.

The port budgets below count from the mean arrival at the registers, so the
budgets themselves are release 1.1's. What moved is the clock edge that they
count from. You must balance ``clk`` and ``pclk`` to release 2.0's Liberty
models, not to release 1.1's. A chip that kept release 1.1's balance would
launch into the block about 0.4 ns late at slow against its ``clk``
registers, so every input would lose that much setup and every output as
much hold.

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

Reset the APB master and the interrupt's receiver with ``presetn``, because
``apb_ready``, ``apb_slverr``, ``apb_rdata`` and ``irq`` clear as ``presetn``
asserts, between ``pclk`` edges. The tap link and the BIST status change only
at a rising edge of ``clk``, resets included, so the equalizer and the BIST
status receiver can run on resets of their own.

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

.. list-table:: Scan chains of run release-2.0b
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 9, 12, 13
     - ``clk``
     - 597
   * - 10
     - ``clk``
     - 599
   * - 11
     - ``clk``
     - 595
   * - 14
     - ``clk``
     - 596
   * - 15
     - ``pclk``
     - 89
   * - All
     -
     - 9,043 (8,954 on ``clk``)

Release 2.0 has 14 flip-flops more than release 1.1 (run release-1.1c,
9,029), the ``read_last`` flop of each SRAM wrapper, which enables the gate
of its read register. The layout stitched the chains anew, so the order of
the registers changed in every chain and the lengths in most. In release 1.1 chain 5 held 620
flip-flops, 26 of them the ``LIST_INFO`` flops behind ``cfg_stop[9]``, and
the other ``clk`` chains 593 to 595. Take the lengths and the order from the
hand-off file of release 2.0. The own scan check shifted every chain of run
release-2.0b on its final netlist and passed.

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
3. Wait for ``mbist_done``, which rises at the 6,435th rising edge of ``clk``
   that sees ``rst_n`` high. Then read ``mbist_fail``, which is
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

.. list-table:: Supply pads and their currents, run release-1.1c (release 1.1)
   :header-rows: 1

   * - Pad
     - VDD centre x
     - VDD current
     - VSS centre x
     - VSS current
   * - North, west
     - 353.16 um
     - 25.71 mA
     - 443.16 um
     - 19.25 mA
   * - North, middle
     - 1,133.16 um
     - 32.62 mA
     - 1,043.16 um
     - 34.15 mA
   * - North, east
     - 1,853.16 um
     - 15.78 mA
     - 1,763.16 um
     - 16.41 mA
   * - South, west
     - 113.16 um
     - 25.14 mA
     - 203.16 um
     - 26.62 mA
   * - South, east
     - 2,093.16 um
     - 18.62 mA
     - 2,003.16 um
     - 21.44 mA

The north pads span y = 1,451.76 to 1,481.76 um and the south pads y = 0 to
30 um. The currents are those of the grid report, which solves the extracted
grid with the instance powers of sign-off scaled to 1.25 times the peak
workload (1.25 x 113.15 mW). Release 1.0's currents (run 7fd1c18) were
within 0.1 mA of these. The power grid notes (*Saluda-SCE power grid*)
give release 1.0's currents at the peak itself and the drop and current
density of every layer.

Release 2.0 keeps the pads and the grid. Its grid report (run
release-2.0b) solves the grid at 1.25 times its own peak (1.25 x 92.13 mW):

.. list-table:: Supply pads and their currents at 1.25 x peak, runs release-2.0b (release 2.0) and release-1.1c (release 1.1)
   :header-rows: 1

   * - Pad
     - VDD centre x
     - VDD, 2.0
     - VDD, 1.1
     - VSS centre x
     - VSS, 2.0
     - VSS, 1.1
   * - North, west
     - 353.16 um
     - 17.97 mA
     - 25.71 mA
     - 443.16 um
     - 14.05 mA
     - 19.25 mA
   * - North, middle
     - 1,133.16 um
     - 28.63 mA
     - 32.62 mA
     - 1,043.16 um
     - 25.86 mA
     - 34.15 mA
   * - North, east
     - 1,853.16 um
     - 14.94 mA
     - 15.78 mA
     - 1,763.16 um
     - 16.34 mA
     - 16.41 mA
   * - South, west
     - 113.16 um
     - 17.05 mA
     - 25.14 mA
     - 203.16 um
     - 18.82 mA
     - 26.62 mA
   * - South, east
     - 2,093.16 um
     - 17.38 mA
     - 18.62 mA
     - 2,003.16 um
     - 20.90 mA
     - 21.44 mA

At that load the worst static drop is 10.45 mV on VDD and 11.49 mV on VSS
(0.87% and 0.96%, against 2%), and the worst current density is 73.8% of
the allowed, on a header-store Metal4 supply pin (run release-2.0b).

Static drops add up through the levels of the hierarchy, so the 2% limit is
shared between the block and the chip. The block's share is its own limit:
24 mV (2% of 1.2 V) at 1.25 times its peak-workload power, from its pads to
any cell, which is 1.6% at the peak itself. The drop from your bumps to the
block's pads must fit in what remains of your supply budget after those
24 mV, and you must budget it with the block's per-pad currents.

Hand-off views
--------------

``make handoff`` writes the views of release 2.0 into ``build/handoff`` from
the final layout database. ``make release-1.1`` and ``make release-1.0``
write those of the earlier releases, each in a folder of its own under
``build/releases``. The SPEF of each corner comes from OpenROAD's
extraction of the final DEF, the extraction that sign-off runs. Each corner's
Liberty model is written in a session of its own, with only that corner's
cell and SRAM libraries loaded, the cell libraries being the layout
platform's copy that sign-off reads. Each mode's SDC counts its port budgets
from the register nearest the mean clock arrival at all three corners. The
LEF of run release-2.0b equals that of run release-1.1c in size and in
every one of its 489 pins (name, direction, layer and rectangles), compared
file to file. The Liberty models carry release 2.0's clock insertion, and
each SDC counts the budgets from a register of release 2.0's tree.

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
     - Parasitics extracted from the final DEF by OpenROAD with the kit's
       rules, with capacitance scaled by 1.12, 1.0 and 0.88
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
``HANDOFF FAIL``. It compares the timing of the views with the
``report.json`` of a sign-off run on the same layout, which ``make signoff``
writes before it runs the read-back. ``make handoff-check-fails`` shows the
read-back failing on a copy of the abstract with one pin moved, on one with
the size changed, and on a copy of the sign-off report with one setup slack
moved by 50 ps.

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
       SDC and the cell views that sign-off reads
     - Parasitics on every driver that has a load; worst setup within 20 ps
       and worst hold within 10 ps of the sign-off run, in every mode and
       corner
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

To time the block flat as sign-off does, read the netlist with the layout
platform's standard-cell Liberty (revision 0.1.3) and the kit's SRAM views,
then each corner's SPEF and each mode's SDC. The kit's own standard-cell
Liberty (revision 0.1.4) gives each input pin a range of capacitance, and
the timer takes its top on late paths and its bottom on early ones. With
that copy the block reads about 0.2 ns less setup at slow and 0.03 ns less
hold at fast. The SPEF files are OpenROAD's extraction of the final DEF
with the kit's rules, the extraction that sign-off runs. The three input
ports that drive nothing (``apb_addr[0]``, ``apb_addr[1]``, ``apb_enable``)
have no net in them.

The read-back of release 2.0's views (run release-2.0b) read every mode and
corner within 4.5 ps of sign-off's setup and 0.6 ps of its hold, and ended
with ``HANDOFF PASS``: setup +0.359 ns at slow and hold +0.056 ns at fast in
``func``, as sign-off reads them. The table below is release 1.0's, from
the run that fixed the hand-off scripts.

.. list-table:: Worst slack of the read-back and of sign-off, release 1.0 layout with the current hand-off scripts (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``func``, ``mbist``
     - Slow
     - +0.327
     - +0.327
     - +0.121
     - +0.121
   * - ``func``, ``mbist``
     - Typical
     - +1.733
     - +1.731
     - +0.113
     - +0.113
   * - ``func``, ``mbist``
     - Fast
     - +2.467
     - +2.465
     - +0.080
     - +0.085
   * - ``shift``
     - Slow
     - +22.808
     - +22.803
     - +0.121
     - +0.121
   * - ``shift``
     - Typical
     - +25.371
     - +25.370
     - +0.113
     - +0.113
   * - ``shift``
     - Fast
     - +26.817
     - +26.816
     - +0.080
     - +0.085

On release 1.1's views, in run release-1.1c, the read-back read every mode
and corner within 5.9 ps of sign-off's setup and 5.3 ps of its hold
(``runs/release_1.1.rst``).

Each mode's SDC counts the port budgets from one register, the one nearest
the mean clock arrival at all three corners (5.7 ps before it at slow). Sign-off
takes the register nearest the mean at each corner, so your port paths can
differ from sign-off's by that much. Timers also differ on an output whose
budget counts from a register. Sign-off's timer takes that register's early
clock arrival for a hold check and its late one for a setup check. The layout
tool takes the opposite arrivals, less the clock path that the register shares
with the launching one. With the same views, the layout tool therefore reads
the output paths up to 0.26 ns tighter at slow, 0.16 ns at typical and 0.11 ns
at fast. The hold at fast in the table above shows this on ``tap_data[54]``.

Not read back: the Liberty models are not checked against flat timing of a
chip, the LEF is not used by a placer or router, and the SDC is checked only
through the timing above. The GDS is checked by DRC and LVS in sign-off, not
in the read-back.

Compact outline
---------------

The block also comes in a compact outline, level ``saluda_compact``, for a
slot of 80% of the full outline's area. It has the same function, ports,
clocks, modes, port budgets, neighbours and supply pads, and is built from
the same netlist by the same stages. Everything above holds for it except
what this section gives. Its figures come from run *release-3.0a*, the whole
``make signoff`` of commit dc7a888 in a clean clone, which builds both
outlines. Its hand-off views are in ``build/compact/handoff``.

Placement and pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Compact outline
   * - Die width x height
     - 1,984.50 x 1,323.00 um (2,625,494 um2); core 1,968.00 x 1,307.88 um
   * - Orientation, layers, keep-outs
     - As the full outline: R0, Metal1 to Metal5 and TopMetal1 inside,
       TopMetal2 free for the chip

The pins keep their sides and their order along each side, but not their
places, which ``flow/pins_compact.txt`` lists.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Place
   * - North
     - ``smp_*`` (25), ``clk``, ``rst_n``
     - Samples at x = 322.56 to 345.60 um, 0.96 um apart; ``clk`` at
       1,638.72 um and ``rst_n`` at 1,718.40 um; Metal2
   * - West
     - ``tap_*``, ``sd_in`` (203)
     - y = 811.86 to 981.54 um, 0.84 um apart, Metal3
   * - East
     - ``sd_out`` (136)
     - y = 840.00 to 953.40 um, 0.84 um apart, Metal3
   * - South
     - APB, ``irq``, test and scan pins (121)
     - x = 1,850.88 to 1,966.08 um, 0.96 um apart, Metal2

The two sides of the pass-through bus no longer face each other bit for
bit: ``sd_out[i]`` lies 8 to 31 um below ``sd_in[i]``, where the full
outline kept each bit within 2.5 um.

Supply pads
~~~~~~~~~~~

Each pad is 30 x 30 um on TopMetal1 at the die edge, centred on the x below.
The north pads span y = 1,293.00 to 1,323.00 um and the south pads y = 0 to
30 um. The currents are those of the grid report at sign-off's peak power
(90.35 mW) and at 1.25 times it, for which the grid is checked.

.. list-table:: Supply pads and their currents (mA), run release-3.0a
   :header-rows: 1

   * - Pad
     - VDD x (um)
     - VDD at the peak
     - VDD at 1.25 x peak
     - VSS x (um)
     - VSS at the peak
     - VSS at 1.25 x peak
   * - North, west
     - 233.16
     - 14.04
     - 17.55
     - 323.16
     - 12.22
     - 15.28
   * - North, middle
     - 1,013.16
     - 22.89
     - 28.61
     - 923.16
     - 22.78
     - 28.48
   * - North, east
     - 1,733.16
     - 12.62
     - 15.78
     - 1,643.16
     - 14.77
     - 18.46
   * - South, west
     - 113.16
     - 12.57
     - 15.72
     - 23.16
     - 11.40
     - 14.25
   * - South, east
     - 1,853.16
     - 13.17
     - 16.46
     - 1,943.16
     - 14.12
     - 17.65
   * - All five
     -
     - 75.29
     - 94.12
     -
     - 75.29
     - 94.12

The block's own drop is 10.65 mV (VDD) and 11.01 mV (VSS) at 1.25 x peak,
so your share of the 24 mV budget is the rest, as for the full outline.

Clocks
~~~~~~

.. list-table:: Clock insertion delay of the compact outline, early to late, from its hand-off Liberty models at the least clock slew (ns)
   :header-rows: 1

   * - Clock
     - Release and run
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 3.2, release-3.2a
     - 1.238 to 2.395
     - 0.835 to 1.635
     - 0.593 to 1.196
   * -
     - 3.1, release-3.1a
     - 1.315 to 2.612
     - 0.870 to 1.695
     - 0.612 to 1.157
   * - ``pclk``
     - 3.2, release-3.2a
     - 0.546 to 0.725
     - 0.351 to 0.459
     - 0.240 to 0.307
   * -
     - 3.1, release-3.1a
     - 0.729 to 0.820
     - 0.467 to 0.522
     - 0.320 to 0.353

By the clock report on the extracted final layout of release 3.2 (run
release-3.2a), the ``clk`` registers' mean arrival is 2.303 ns at slow and
1.053 ns at fast, 0.63 ns and 0.17 ns earlier than on the full outline
(2.935 and 1.226 ns), and the ``pclk`` registers' 0.733 and 0.304 ns. The
compact outline keeps release 3.1's tree depth (9 to 12 levels), so the two
outlines now differ more than before. Balance each outline to its own
models.

Port timing
~~~~~~~~~~~

The port budgets are the same on both outlines. From release 3.1 every
register behind a port sits within 150 um of its pin on both outlines (the
farthest 119 um on the compact outline and 110 um on the full one in
release 3.2), so the
views' port timing is the pin, the port buffer and that register, and no
longer rests on wires inside the block.

.. list-table:: Worst port of each interface in the slow Liberty model, at
   the tables' first entry (no transition, least load), release 3.2 with
   release 3.1 beside it (ns)
   :header-rows: 1

   * - Ports
     - Arc
     - Compact 3.2 (3.1)
     - Full 3.2 (3.1)
   * - ``smp_*``
     - setup / hold
     - -1.051 / +1.711 (-1.056 / +1.724)
     - -1.588 / +2.248 (-1.023 / +1.546)
   * - ``tap_*`` in
     - setup / hold
     - +1.040 / +1.567 (+1.008 / +1.637)
     - +0.276 / +2.277 (+0.900 / +1.510)
   * - ``tap_*`` out
     - clock to output, late / early
     - +3.219 / +2.646 (+3.303 / +2.690)
     - +3.971 / +3.306 (+3.181 / +2.560)
   * - ``sd_in``
     - setup / hold
     - -0.971 / +1.678 (-0.964 / +1.777)
     - -1.543 / +2.321 (-0.850 / +1.583)
   * - ``sd_out``
     - clock to output, late / early
     - +2.793 / +2.603 (+2.837 / +2.691)
     - +3.571 / +3.267 (+2.570 / +2.401)
   * - ``apb_*`` in
     - setup / hold
     - +0.978 / +0.284 (+1.002 / +0.415)
     - +1.069 / +0.352 (+1.024 / +0.438)
   * - ``apb_*`` out, ``irq``
     - clock to output, late
     - +1.551, +1.552 (+1.828, +1.606)
     - +1.781, +1.631 (+1.939, +1.757)
   * - ``mbist_done``, ``mbist_fail``
     - clock to output, late / early
     - +3.333 / +3.234 (+3.455 / +3.244)
     - +4.027 / +3.864 (+3.209 / +3.005)

On the full outline release 3.2's deeper tree clocks the registers about
0.85 ns later at slow (*Clocks*), so every ``clk`` output leaves about 0.8 ns
later and every ``clk`` input may arrive about 0.6 ns later but must be held
0.7 ns longer. The compact outline's ports moved by less than 0.13 ns.
Sign-off times the budgets on the extracted layouts of release 3.2 with
+0.309 ns (compact) and +0.321 ns (full) of setup at slow and +0.060 ns and
+0.061 ns of hold at fast over all paths (run release-3.2a).

Release 3.0's values stand beside these in ``runs/port_registers.rst``, and
``make interface-table`` writes the table for the typical and fast models as
well. The arcs count from the clock
pin, so they include the block's clock insertion (about 2.3 ns at slow on
the compact outline and 2.9 ns on the full one in release 3.2). A value at your own slew and load comes from the tables.

Fill
~~~~

Fill to the kit's rules on a copy of the compact outline's final layout
(run *fill-3.0*) costs less than on the full outline. Floating, it takes
0.038 ns of setup at slow and 0.007 ns of hold at fast; grounded, 0.117 ns
and 0.017 ns. Against sign-off's +0.355 and +0.060 ns both leave positive
slack (``runs/fill.rst``, *Compact outline*).
