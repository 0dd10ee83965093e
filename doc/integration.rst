Saluda-SCE integration notes
============================

Saluda-SCE is a flat hard block (``saluda``) for the DTMB-A demodulator on
IHP SG13G2. You place it between the equalizer to the west and the LDPC
decoder to the east, with the front end to the north and the APB fabric to
the south. Besides the channel estimate, it carries the 136-bit soft-decision
bus from the equalizer to the decoder. Its signals use Metal1 to Metal5 and
its grid ends on TopMetal1, so TopMetal2 over the block is yours.

The ports and registers are specified in the interface specification, and
the design behind them in the plan. These notes are for release 3.3, which
keeps the outlines, pins, supply pads, port budgets and grid of the earlier
releases. Its core output registers (tap link and BIST status) now change
only at a rising edge of ``clk``, resets included, and the APB master and the
interrupt's receiver must share ``presetn`` (*Resets*). Both outlines were
laid out anew, so what changes for you is the clock insertion delay
(*Clocks*), the port timing, the scan chain order and the supply currents.
The full outline (``saluda``) is described first, and the compact outline
(``saluda_compact``), for a smaller slot, in *Compact outline* at the end.

Figures that come from a layout name their run. *Run release-3.3a* is the
whole ``make signoff`` of commit a8fc045 (release 3.3), which built both
outlines, gave ``SIGNOFF PASS`` on both and ran every own check, the
read-back of the views included. Earlier releases' figures, where they stand
beside these, name their runs, and ``make release-1.0`` to
``make release-3.2`` rebuild those releases.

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
     - 3.3, release-3.3a
     - 1.486 to 2.851
     - 0.957 to 1.873
     - 0.647 to 1.308
   * -
     - 3.2, release-3.2a
     - 1.892 to 2.930
     - 1.212 to 1.899
     - 0.816 to 1.299
   * - ``pclk``
     - 3.3, release-3.3a
     - 0.612 to 0.785
     - 0.395 to 0.495
     - 0.268 to 0.329
   * -
     - 3.2, release-3.2a
     - 0.679 to 0.777
     - 0.435 to 0.490
     - 0.298 to 0.325

By the clock report on the extracted final layout of release 3.3 (run
release-3.3a), the full outline's ``clk`` registers sit 11 to 13 levels below
the pin, with a mean arrival of 2.623 ns at slow and 1.106 ns at fast, against
2.935 ns and 1.226 ns on release 3.2's 13 to 15 levels. Their spread at slow
is 0.550 ns (release 3.2: 0.345 ns). Balance ``clk`` and ``pclk`` to the
models of the release that you integrate. A chip balanced to release 3.2's
full outline would clock release 3.3's registers about 0.3 ns before its
neighbours' at slow, so every input would lose that much setup and every
output as much hold.

The port budgets below count from the mean arrival at the registers, so the
budgets themselves do not move with the tree. What moves is the clock edge
that they count from.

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

.. list-table:: Scan chains of the full outline, run release-3.3a
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 3, 8 to 14
     - ``clk``
     - 597
   * - 4, 6
     - ``clk``
     - 598
   * - 5, 7
     - ``clk``
     - 596
   * - 15
     - ``pclk``
     - 89
   * - All
     -
     - 9,044 (8,955 on ``clk``)

The layout stitches the chains by place, so their order and lengths change
with every layout, and the compact outline's differ from these. Take the
lengths and the order from the hand-off file of the release and outline that
you integrate. The own scan check shifted every chain of run release-3.3a on
each outline's final netlist and passed.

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

.. list-table:: Supply pads of the full outline and their currents (mA), run release-3.3a
   :header-rows: 1

   * - Pad
     - VDD centre x
     - VDD at the peak
     - VDD at 1.25 x peak
     - VSS centre x
     - VSS at the peak
     - VSS at 1.25 x peak
   * - North, west
     - 353.16 um
     - 16.87
     - 21.09
     - 443.16 um
     - 12.63
     - 15.79
   * - North, middle
     - 1,133.16 um
     - 20.56
     - 25.70
     - 1,043.16 um
     - 21.17
     - 26.47
   * - North, east
     - 1,853.16 um
     - 10.97
     - 13.71
     - 1,763.16 um
     - 11.27
     - 14.08
   * - South, west
     - 113.16 um
     - 17.06
     - 21.33
     - 203.16 um
     - 18.40
     - 23.00
   * - South, east
     - 2,093.16 um
     - 12.85
     - 16.06
     - 2,003.16 um
     - 14.84
     - 18.55

The north pads span y = 1,451.76 to 1,481.76 um and the south pads y = 0 to
30 um. The currents are those of the grid report, which solves the extracted
grid with the instance powers of sign-off at the peak workload (93.98 mW) and
at 1.25 times it. At that load the worst static drop is 11.67 mV on VDD and
10.68 mV on VSS (0.97% and 0.89%, against 2%), and the worst current density
is 67.3% of the allowed (47% of the LEF limit), on a header-store Metal4
supply pin. The power grid notes (*Saluda-SCE power grid*) give the drop and
current density of every layer and the maps.

Static drops add up through the levels of the hierarchy, so the 2% limit is
shared between the block and the chip. The block's share is its own limit:
24 mV (2% of 1.2 V) at 1.25 times its peak-workload power, from its pads to
any cell, which is 1.6% at the peak itself. The drop from your bumps to the
block's pads must fit in what remains of your supply budget after those
24 mV, and you must budget it with the block's per-pad currents.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` (the compact
outline's into ``build/compact/handoff``) from the final layout database.
The ``make release-*`` targets write those of the earlier releases, each in a
folder of its own under ``build/releases``. The SPEF of each corner comes from OpenROAD's
extraction of the final DEF, the extraction that sign-off runs. Each corner's
Liberty model is written in a session of its own, with only that corner's
cell and SRAM libraries loaded, the cell libraries being the layout
platform's copy that sign-off reads. Each mode's SDC counts its port budgets
from the register nearest the mean clock arrival at all three corners. The
Liberty models carry the release's clock insertion, and each SDC counts the
budgets from a register of the release's tree.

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

The read-back of release 3.3's views (run release-3.3a) read every mode and
corner of the full outline within 3 ps of sign-off's setup and hold in
``func`` and ``mbist`` (15 ps of setup in ``shift``, against a bound of 20)
and ended with ``HANDOFF PASS``. On the compact outline the read-back was
within 2.8 ps in ``func`` and ``mbist`` but read ``shift`` setup up to
33.2 ps better than sign-off, over its 20 ps bound, and ended with
``HANDOFF FAIL``: for ``shift`` port paths there, allow 35 ps less setup
than the views give.

.. list-table:: Worst slack of the read-back and of sign-off, full outline, run release-3.3a (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``func``, ``mbist``
     - Slow
     - +0.338
     - +0.338
     - +0.224
     - +0.223
   * - ``func``, ``mbist``
     - Typical
     - +2.301
     - +2.301
     - +0.114
     - +0.114
   * - ``func``, ``mbist``
     - Fast
     - +2.615
     - +2.612
     - +0.058
     - +0.060
   * - ``shift``
     - Slow
     - +23.767
     - +23.752
     - +0.224
     - +0.223
   * - ``shift``
     - Typical
     - +26.182
     - +26.169
     - +0.114
     - +0.114
   * - ``shift``
     - Fast
     - +27.537
     - +27.523
     - +0.058
     - +0.060

Each mode's SDC counts the port budgets from one register, the one nearest
the mean clock arrival at all three corners (5.7 ps before it at slow). Sign-off
takes the register nearest the mean at each corner, so your port paths can
differ from sign-off's by that much. Timers also differ on an output whose
budget counts from a register. Sign-off's timer takes that register's early
clock arrival for a hold check and its late one for a setup check. The layout
tool takes the opposite arrivals, less the clock path that the register shares
with the launching one. With the same views, the layout tool therefore reads
the output paths up to 0.26 ns tighter at slow, 0.16 ns at typical and 0.11 ns
at fast.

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
what this section gives. Its figures come from run *release-3.3a*, which
builds both outlines. Its hand-off views are in ``build/compact/handoff``.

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
(90.78 mW) and at 1.25 times it, for which the grid is checked.

.. list-table:: Supply pads and their currents (mA), run release-3.3a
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
     - 17.08
     - 21.35
     - 323.16
     - 13.84
     - 17.30
   * - North, middle
     - 1,013.16
     - 19.94
     - 24.93
     - 923.16
     - 23.37
     - 29.21
   * - North, east
     - 1,733.16
     - 10.64
     - 13.30
     - 1,643.16
     - 11.96
     - 14.96
   * - South, west
     - 113.16
     - 16.14
     - 20.17
     - 23.16
     - 14.23
     - 17.78
   * - South, east
     - 1,853.16
     - 11.86
     - 14.82
     - 1,943.16
     - 12.25
     - 15.32
   * - All five
     -
     - 75.65
     - 94.57
     -
     - 75.65
     - 94.57

The block's own drop is 10.69 mV (VDD) and 10.57 mV (VSS) at 1.25 x peak,
and its worst current density 72.5% of the allowed (51% of the LEF limit),
on a header-store Metal4 supply pin. Your share of the 24 mV budget is the
rest, as for the full outline.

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
     - 3.3, release-3.3a
     - 1.487 to 2.809
     - 0.913 to 1.827
     - 0.594 to 1.271
   * -
     - 3.2, release-3.2a
     - 1.238 to 2.395
     - 0.835 to 1.635
     - 0.593 to 1.196
   * - ``pclk``
     - 3.3, release-3.3a
     - 0.615 to 0.750
     - 0.399 to 0.475
     - 0.273 to 0.317
   * -
     - 3.2, release-3.2a
     - 0.546 to 0.725
     - 0.351 to 0.459
     - 0.240 to 0.307

By the clock report on the extracted final layout of release 3.3 (run
release-3.3a), the compact outline's ``clk`` registers sit 10 to 13 levels
below the pin, with a mean arrival of 2.659 ns at slow and 1.095 ns at fast
(release 3.2: 2.303 and 1.053 ns), within 0.04 ns of the full outline's
(2.623 and 1.106 ns), and the ``pclk`` registers' 0.819 and 0.340 ns.
Balance each outline to its own models.

Port timing
~~~~~~~~~~~

The port budgets are the same on both outlines. Every register behind a port
sits within 150 um of its pin on both outlines (the farthest 113 um on the
compact outline and 115 um on the full one in release 3.3), so the views'
port timing is the pin, the port buffer and that register, and does not rest
on wires inside the block.

.. list-table:: Worst port of each interface in the slow Liberty model, at
   the tables' first entry (no transition, least load), release 3.3 with
   release 3.2 beside it (ns)
   :header-rows: 1

   * - Ports
     - Arc
     - Compact 3.3 (3.2)
     - Full 3.3 (3.2)
   * - ``smp_*``
     - setup / hold
     - -1.122 / +1.954 (-1.051 / +1.711)
     - -1.349 / +2.083 (-1.588 / +2.248)
   * - ``tap_*`` in
     - setup / hold
     - +0.386 / +1.998 (+1.040 / +1.567)
     - -0.122 / +2.006 (+0.276 / +2.277)
   * - ``tap_*`` out
     - clock to output, late / early
     - +3.334 / +2.989 (+3.219 / +2.646)
     - +3.337 / +3.030 (+3.971 / +3.306)
   * - ``sd_in``
     - setup / hold
     - -1.429 / +2.154 (-0.971 / +1.678)
     - -1.323 / +2.046 (-1.543 / +2.321)
   * - ``sd_out``
     - clock to output, late / early
     - +3.107 / +2.937 (+2.793 / +2.603)
     - +3.337 / +2.853 (+3.571 / +3.267)
   * - ``apb_*`` in
     - setup / hold
     - +0.978 / +0.336 (+0.978 / +0.284)
     - +1.241 / +0.344 (+1.069 / +0.352)
   * - ``apb_*`` out, ``irq``
     - clock to output, late
     - +1.772, +1.711 (+1.551, +1.552)
     - +1.834, +1.635 (+1.781, +1.631)
   * - ``mbist_done``, ``mbist_fail``
     - clock to output, late / early
     - +3.969 / +3.858 (+3.333 / +3.234)
     - +3.982 / +3.817 (+4.027 / +3.864)

Sign-off times the budgets on the
extracted layouts of release 3.3 with +0.315 ns (compact) and +0.338 ns
(full) of setup at slow and +0.058 ns and +0.060 ns of hold at fast over all
paths (run release-3.3a).

``make interface-table`` writes the table for the typical and fast models as
well, and ``runs/port_registers.rst`` keeps release 3.0's and 3.1's values.
The arcs count from the clock pin, so they include the block's clock
insertion (*Clocks*). A value at your own slew and load comes from the
tables.

Fill
~~~~

Fill to the kit's rules on a copy of the compact outline's final layout
(run *fill-3.0*) costs less than on the full outline. Floating, it takes
0.038 ns of setup at slow and 0.007 ns of hold at fast; grounded, 0.117 ns
and 0.017 ns. Against sign-off's +0.355 and +0.060 ns both leave positive
slack (``runs/fill.rst``, *Compact outline*).
