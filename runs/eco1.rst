Functional ECO 1: LIST_INFO on the release 1.0 layout
=====================================================

Release 1.1 adds the read-only register ``LIST_INFO`` at 0x03C to the routed,
timing-ECO'd database of release 1.0. The RTL change is ``eco/rtl.patch``:
26 registers in ``config_regs`` that take the tap count, the Detected bit and
tap 0's ``mag20`` of each list, and 0x03C as a register address. The ECO stage
``flow/eco1.tcl`` brings the change into the 1.0 database with every cell of
1.0 held in place. All figures are of ``make signoff`` from a clean checkout
of commit f46e335 (run *release-1.1b* of ``runs/runs.rst``) unless a row names
a trial run.

The patch
---------

``flow/eco_patch.py`` reads the netlist of release 1.0's synthesis and that of
the patched copy, and takes the fan-in cones of the new registers and of every
register whose cone changed. Synthesis of the whole design moved the support
of 12 registers in other modules (``hs_wr_addr``, ``step``, ``partial_sum_q``)
without a change of function, so only registers of the modules that the RTL
patch touches are compared by support; equivalence of the result with the
patched netlist then shows that nothing was missed.

.. code-block:: text

   eco_patch: 26 new registers
   eco_patch: 27 changed registers
   eco_patch: 272 combinational cells to copy
   eco_patch: 112 gates of the frozen netlist left dead

The 27 changed registers are ``reg_answer[4:0]``, ``reg_answer[8]``,
``reg_answer[31:12]`` and ``reg_slverr``, as the RTL says: the other answer
bits read 0 at 0x03C before and after.

The stage
---------

1. Open the 1.0 database, remove the fillers and start incremental global
   routing.
2. Add the 26 new registers as scan flops (``sg13g2_sdfrbpq_1``) and the 272
   gates, connect the cone boundaries to the register outputs and buffered
   ports of the database, and rewire the data pins of the 27 changed
   registers.
3. Remove the gates left dead: 121 cells (the 112 gates of the estimate,
   with the repair buffers and diodes of 1.0 on them).
4. Place each new cell at the centre of its new nets and of the drivers of
   the frozen nets it reads, move each new flop among the registers of the
   clock leaf it joins (the nearest leaf of its peers with fewer than 8 loads),
   and legalize with every unchanged cell locked.
5. Feed the new flops' reset and scan enable through eight new buffers hung
   where those trees have room (their leaves are full at 8), and splice the
   26 flops into chain 5 behind ``cfg_target[7]``, which then holds 620 flops.
6. Route the nets whose pins changed, repair antennas (none broke), extract,
   and repair by sizing new cells and adding hold buffers, in rounds that
   route and extract again, with the sign-off cell views.
7. Give the nets that the router moved beside the changed ones their 1.0
   wires back where they still fit: a check of the whole layout names the
   restored nets whose old wires clash with the new ones, and those take the
   router's wires again until the check is clean (``flow/eco_restore.py``
   finds them by comparing the NETS entries with the start DEF).
8. Place the fillers, check the routes and write the GDS.

.. code-block:: text

   eco1: first route, wires taken off 557 nets
   timing func_slow  setup wns  -4.872 tns   -75.637  hold wns   0.118 tns     0.000
   eco1: repair round 1, wires taken off 53 nets
   timing func_slow  setup wns   0.063 tns     0.000  hold wns   0.117 tns     0.000
   eco1: repair round 2, wires taken off 7 nets
   timing func_slow  setup wns   0.109 tns     0.000  hold wns   0.117 tns     0.000
   eco1: eco_restore: 766 nets moved beside the 569 changed ones
   eco1: restore check 1: 2053 violations, 558 restored nets take the router's wires again
   eco1: restore check 2: 290 violations, 127 restored nets take the router's wires again
   eco1: restore check 3: 11 violations, 10 restored nets take the router's wires again
   eco1: 71 of 766 moved nets have their 1.0 wires back, 695 keep the router's
   eco1: final, 0 router violations, 0 antenna violations
   eco1: cells 317 added, 121 removed, 0 moved, 569 nets rerouted
   eco1: eco_restore: 947 nets of the start DEF have other wires now, 121 are gone, 317 are new

These are the layout tool's own figures, whose extraction reads about 0.12 ns
of setup worse than sign-off's (*Hand-off timing against sign-off*).

Against the targets
-------------------

The targets were set in ``signoff/saluda_eco1.toml`` from the patch's size
before the first sign-off run: 306 cells in the patch (26 flops, 272 gates,
8 tree buffers), and 112 dead gates in the frozen netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
     - Result
   * - ``cells_added``
     - at most 612
     - the patch, and as many repair cells again
     - 317
   * - ``cells_removed``
     - at most 168
     - the 112 dead gates and half as many again for their buffers and
       diodes
     - 121
   * - ``cells_moved``
     - 0
     - every frozen cell stays
     - 0
   * - ``nets_rerouted``
     - at most 918
     - three nets a patch cell
     - 1,385: missed. Sign-off counts every net of the start whose wiring
       differs (947), every removed net (121) and every new net (317). Of
       the 947, 252 changed their pins and 695 are neighbours that the
       router moved for the new wires and whose 1.0 wires no longer fit
       beside them; 71 more got their old wires back

Timing by class
---------------

.. list-table:: Worst slack by mode and corner, and clock and power figures, sign-off (ns unless given)
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Change
   * - Setup, func, slow
     - +0.327
     - +0.228
     - -0.099
   * - Setup, func, typ
     - +1.731
     - +1.728
     - -0.003
   * - Setup, func, fast
     - +2.465
     - +2.464
     - -0.001
   * - Setup, shift, slow
     - +22.803
     - +22.742
     - -0.061
   * - Setup, shift, typ
     - +25.370
     - +25.329
     - -0.041
   * - Setup, shift, fast
     - +26.816
     - +26.788
     - -0.028
   * - Setup, mbist, slow
     - +0.327
     - +0.228
     - -0.099
   * - Setup, mbist, typ
     - +1.731
     - +1.728
     - -0.003
   * - Setup, mbist, fast
     - +2.465
     - +2.464
     - -0.001
   * - Hold, func, slow
     - +0.121
     - +0.118
     - -0.003
   * - Hold, func, typ
     - +0.113
     - +0.112
     - -0.001
   * - Hold, func, fast
     - +0.085
     - +0.085
     - +0.000
   * - Hold, shift, slow
     - +0.121
     - +0.118
     - -0.003
   * - Hold, shift, typ
     - +0.113
     - +0.112
     - -0.001
   * - Hold, shift, fast
     - +0.085
     - +0.085
     - +0.000
   * - Hold, mbist, slow
     - +0.121
     - +0.118
     - -0.003
   * - Hold, mbist, typ
     - +0.113
     - +0.112
     - -0.001
   * - Hold, mbist, fast
     - +0.085
     - +0.085
     - +0.000
   * - Port-register skew of clk, slow
     - 0.135
     - 0.137
     - +0.003
   * - Register clock skew
     - 0.394
     - 0.395
     - +0.001
   * - Clock slew at typical (ps)
     - 69.06
     - 98.49
     - +29.429
   * - Power in the peak window (mW)
     - 112.92
     - 113.15
     - +0.232
   * - Static IR drop (%)
     - 0.87
     - 0.87
     - +0.002

Release 1.1's worst setup path, +0.228 ns, runs from ``cmd_addr[0]`` to
``irq_core`` through release 1.0's cells alone: the address nets now also
feed the copied read logic. Release 1.0's worst path (+0.327 ns) is
unchanged. In run 52b0d8f, before the restore step, the worst path was the
new read path at +0.229 ns. Hold, port skew, IR drop and power moved by a
few picoseconds, microvolts and tenths of a milliwatt. Clock slew at typical
rose from 69 to 98 ps on the leaves that took the new flops.

What failed on the way
----------------------

Each trial ran the stage on the same 1.0 database; rows ``eco1-1`` to
``eco1-8`` of ``runs/runs.rst``.

* The first RTL took the figures in the transfer cycle, with ``tap_ready`` in
  the enable of 26 registers. ``tap_ready`` has 3.3 ns of input budget, and
  the path read -4.13 ns after routing and -0.44 ns after sizing. The RTL now
  loads the registers in the cycle after the transfer from the registered
  list-done pulse and returns the list's own figures through a read bypass in
  that cycle, so the register still changes with the transfer at the ports
  and ``tap_ready`` drives no new logic.
* The cone cells were first placed at the centre of every pin of their nets.
  The frozen nets they read (``cmd_addr``, the configuration registers) run
  across the block, and 18 cells legalized 100 um away; the read path stayed
  at -0.25 ns. Placing by the drivers of frozen nets alone brought it to
  -0.11 ns.
* New instances were first named without escaped brackets, so the written DEF
  named their pins in a form that sign-off did not match to the components;
  74 clock and data nets then read as partly unextracted.
* A trial that let repair buffer for setup met the flow's own target and kept
  sign-off's setup at +0.326 ns, but added 218 repair cells, and a new flop
  placed 100 um from its clock leaf broke the clock slew limit at typical
  (221.8 ps against 150 ps). Each flop now moves among its leaf's registers.
  The stage holds to sizing and hold buffers, repairs against the cell views
  that sign-off reads, and aims sizing at 0.3 ns: 317 cells added in all.
* Repair at first nudged six frozen cells by one site while legalizing its
  buffers; the frozen cells are now locked through repair as well.

* Trial ``eco1-6`` routed the changed nets in a scratch session that held
  every other net as special metal (``eco_held_route = 1``; the route code
  of commit a7bc1a2, run from the working tree before the restore step was
  added). Its first try left 524 violations, most of them new cells placed
  under held Metal1 wires; releasing the 126 held nets that they named left
  21, and releasing the 96 held nets within 1 um of those routed clean:
  779 nets. But the global router saw the held metal as full gcells, and
  its guides took the changed nets on detours: 321,678 um of wire against
  162,360 um of half-perimeter, and the 473 nets routed in both layouts grew
  from 159,034 to 243,253 um (one of 136 um of half-perimeter had guides
  958 um wide). Setup at slow read -12.0 ns by the layout tool after the
  route, -2.81 ns after one round of sizing and -0.88 ns after two; repair
  had by then rerouted 1,010 nets (1,131 by sign-off's count with the
  removed ones), and the run stopped in the third round on a violation
  between two changed nets. Guides taken from the stage's own global route
  instead kept to the pins but left 2,703 violations in the first try.
* The default stage lets the router move neighbours and then gives them
  their old wires back where they fit: 71 of 766, which took the count from
  1,439 to 1,385 at the same timing.
* ``runs/eco1_layout.png`` (``make eco1-picture``, run *release-1.1b*) shows
  where the rerouted nets lie: the 695 moved neighbours crowd the 100 um
  channel between the SRAMs ``u_ca0`` and ``u_ca1``, through which the
  block's long north-south wires pass and where the cones that read tap 0's
  strength had settled. Trial ``eco1-8`` (``eco_keep_out_of_channels = 1``)
  moved the 30 new cells that lay in such channels just past their ends
  before legalization. Setup by the layout tool gained 0.04 ns (+0.148 ns
  against +0.108 ns), but the router moved 731 neighbours, not 695, and the
  count rose to 1,419 (983 nets with other wires, 121 removed, 315 new),
  since the new nets still cross the channel. The stage leaves it off.

The miss of ``nets_rerouted`` stands in ``signoff/pending``. The estimate of
three nets a patch cell counted the patch's own nets, and sign-off counts
690 nets that the ECO must touch (317 new, 121 removed, 252 with new pins),
which leaves 228 for the neighbours that make room. The layout around the
register file is full: the 1.0 global route used 51% of Metal2 and 66% of
Metal3 across the block, and every route that held the neighbours in place either
moved more than 228 of them or took the new nets on detours that cost setup
by nanoseconds before repair. Meeting the target would need the target
derived from sign-off's count or the logic placed where the rows are
emptier, and neither was done.

Not checked here: the fill allowance of *Fill on the final layout: timing and
density* was measured on release 1.0's layout, not on the new read path.
