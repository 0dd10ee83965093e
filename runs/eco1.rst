Functional ECO 1: LIST_INFO on the release 1.0 layout
=====================================================

Release 1.1 adds the read-only register ``LIST_INFO`` at 0x03C to the routed,
timing-ECO'd database of release 1.0. The RTL change is ``eco/rtl.patch``:
26 registers in ``config_regs`` that take the tap count, the Detected bit and
tap 0's ``mag20`` of each list, and 0x03C as a register address. The ECO stage
``flow/eco1.tcl`` brings the change into the 1.0 database with every cell of
1.0 held in place. All figures are of ``make signoff`` from a clean checkout
of commit 67be116 (run *release-1.1c* of ``runs/runs.rst``) unless a row names
a trial run.

The patch
---------

``flow/eco_patch.py`` reads the netlist of release 1.0's synthesis and that of
the patched copy, and finds the new registers and every register whose cone
changed. Synthesis of the whole design moved the support of 12 registers in
other modules (``hs_wr_addr``, ``step``, ``partial_sum_q``) without a change
of function, so only registers of the modules that the RTL patch touches are
compared by support; equivalence of the result with the patched netlist then
shows that nothing was missed.

The 27 changed registers are ``reg_answer[4:0]``, ``reg_answer[8]``,
``reg_answer[31:12]`` and ``reg_slverr``, as the RTL says: the other answer
bits read 0 at 0x03C before and after. They differ from release 1.0 only at
0x03C, which was no register address before: there the 1.0 logic answers 0
and ``apb_slverr``, and the patched logic answers ``list_info`` and no error.
So the patch keeps their 1.0 cones and widens them behind
(``flow/eco1_merge.py``, which gives the derivation): each ``reg_answer`` bit
takes its 1.0 data OR (a read of 0x03C AND the ``list_info`` bit), one
``a21o`` a bit, and ``reg_slverr`` takes its 1.0 data AND NOT (address
0x03C), one ``nor2b``; a shared decode of the address and four read strobes
(seven loads each, under the library's fan-out limit of 8) make up the rest.
The ``list_info`` bit is the data input of the new register that holds it,
so the ``a21o`` reads that net. The 26 new registers' cones come from the
patched netlist as they are. Sign-off's equivalence of the ECO netlist with
the patched netlist passes.

.. code-block:: text

   eco_patch: 26 new registers
   eco_patch: 27 changed registers
   eco_patch: 27 changed registers merged with 36 gates
   eco_patch: 64 combinational cells to copy
   eco_patch: 0 gates of the frozen netlist left dead

The first form of the patch copied the changed registers' whole new cones,
the read multiplexer of 27 registers: 272 gates in, 112 gates of 1.0 left
dead (*What failed on the way*).

The stage
---------

1. Open the 1.0 database, remove the fillers and start incremental global
   routing.
2. Add the 26 new registers as scan flops (``sg13g2_sdfrbpq_1``), the 64
   gates of their cones and the 36 gates of the merge, connect the cone
   boundaries to the register outputs and buffered ports of the database and
   the merge to the nets on the changed registers' data pins, and rewire
   those pins to the merge.
3. Remove the gates left dead: none, since the 1.0 cones still feed the
   merge (the step stays for a patch that leaves gates dead).
4. Place each new cell at the centre of its new nets and of the drivers of
   the frozen nets it reads, move each new flop among the registers of the
   clock leaf it joins (the nearest leaf of its peers with fewer than 8 loads),
   and legalize with every unchanged cell locked.
5. Feed the new flops' reset and scan enable through eight new buffers hung
   where those trees have room (their leaves are full at 8), and splice the
   26 flops into chain 5 behind ``cfg_stop[9]``, which then holds 620 flops.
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

   eco1: 26 registers and 100 gates added, 27 data pins rewired
   eco1: 0 dead gates removed
   eco1: first route, wires taken off 209 nets
   timing func_slow  setup wns  -1.324 tns   -20.267  hold wns   0.121 tns     0.000
   timing func_fast  setup wns   2.448 tns     0.000  hold wns   0.041 tns     0.000
   eco1: repair round 1, wires taken off 26 nets
   timing func_slow  setup wns   0.180 tns     0.000  hold wns   0.121 tns     0.000
   timing func_fast  setup wns   2.448 tns     0.000  hold wns   0.073 tns     0.000
   eco1: repair round 2, wires taken off 0 nets
   eco1: eco_restore: 590 nets moved beside the 213 changed ones
   eco1: restore check 1: 1204 violations, 382 restored nets take the router's wires again
   eco1: restore check 2: 240 violations, 106 restored nets take the router's wires again
   eco1: restore check 3: 22 violations, 16 restored nets take the router's wires again
   eco1: restore check 4: 5 violations, 3 restored nets take the router's wires again
   eco1: 83 of 590 moved nets have their 1.0 wires back, 507 keep the router's
   eco1: final, 0 router violations, 0 antenna violations
   eco1: cells 137 added, 0 removed, 0 moved, 213 nets rerouted
   eco1: eco_restore: 583 nets of the start DEF have other wires now, 0 are gone, 137 are new

These are the layout tool's own figures: the stage times with sign-off's
cell views but its own extraction, and its +0.180 ns of setup at slow reads
+0.251 ns at sign-off (*Hand-off timing against sign-off* gives the cause).

Against the targets
-------------------

The targets were set in ``signoff/saluda_eco1.toml`` from the patch's size
before the first sign-off run, when the patch still copied the changed
registers' cones: 306 cells in the patch (26 flops, 272 gates, 8 tree
buffers), and 112 dead gates in the frozen netlist. They stay as set; the
merged patch is smaller (134 cells: 26 flops, 100 gates, 8 tree buffers, and
no dead gate). The results are sign-off's, run *release-1.1c*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
     - Result
   * - ``cells_added``
     - at most 612
     - the patch, and as many repair cells again
     - 137 (the patch and 3 repair cells)
   * - ``cells_removed``
     - at most 168
     - the 112 dead gates and half as many again for their buffers and
       diodes
     - 0
   * - ``cells_moved``
     - 0
     - every frozen cell stays
     - 0
   * - ``nets_rerouted``
     - at most 918
     - three nets a patch cell
     - 720. Sign-off counts every net of the start whose wiring differs
       (583), every removed net (0) and every new net (137). Of the 583, 76
       changed their pins and 507 are neighbours that the router moved for
       the new wires and whose 1.0 wires no longer fit beside them; 83 more
       got their old wires back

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
     - +0.251
     - -0.076
   * - Setup, func, typ
     - +1.731
     - +1.728
     - -0.003
   * - Setup, func, fast
     - +2.465
     - +2.464
     - -0.002
   * - Setup, shift, slow
     - +22.803
     - +22.752
     - -0.051
   * - Setup, shift, typ
     - +25.370
     - +25.339
     - -0.031
   * - Setup, shift, fast
     - +26.816
     - +26.797
     - -0.019
   * - Setup, mbist, slow
     - +0.327
     - +0.251
     - -0.076
   * - Setup, mbist, typ
     - +1.731
     - +1.728
     - -0.003
   * - Setup, mbist, fast
     - +2.465
     - +2.464
     - -0.002
   * - Hold, func, slow
     - +0.121
     - +0.121
     - +0.000
   * - Hold, func, typ
     - +0.113
     - +0.111
     - -0.002
   * - Hold, func, fast
     - +0.085
     - +0.085
     - +0.000
   * - Hold, shift, slow
     - +0.121
     - +0.121
     - +0.000
   * - Hold, shift, typ
     - +0.113
     - +0.111
     - -0.002
   * - Hold, shift, fast
     - +0.085
     - +0.085
     - +0.000
   * - Hold, mbist, slow
     - +0.121
     - +0.121
     - +0.000
   * - Hold, mbist, typ
     - +0.113
     - +0.111
     - -0.002
   * - Hold, mbist, fast
     - +0.085
     - +0.085
     - +0.000
   * - Port-register skew of clk, slow
     - 0.135
     - 0.137
     - +0.002
   * - Register clock skew
     - 0.394
     - 0.397
     - +0.002
   * - Clock slew at typical (ps)
     - 69.06
     - 101.38
     - +32.32
   * - Power in the peak window (mW)
     - 112.92
     - 113.15
     - +0.23
   * - Static IR drop (%)
     - 0.866
     - 0.868
     - +0.002

Release 1.1's worst setup path, +0.251 ns at slow, runs from the address
register ``cmd_addr[3]`` to ``irq_core`` through release 1.0's cells alone.
The merge's address decode (``eco1_m_addr_lo``, an ``and4``) reads the
address registers' own output nets, and it sits among the read-back logic,
so the register ``cmd_addr[3]``, a ``sdfrbpq_1``, now drives 203 fF against
9.4 fF in release 1.0, and its output slew at slow rose from 0.09 to
1.28 ns. ``make path-compare`` times one path in full in the hand-off views
of both releases; with
``PATH_FROM='u_cdc_handshake.cmd_addr\[3\]$$_DFFE_PP_'`` and
``PATH_TO='u_config_regs.irq_core$$_DFF_PP0_/D'`` this path reads +1.445 ns
in release 1.0 and +0.250 ns in release 1.1. Repair sizes only new cells,
so it left the frozen register as it was; a buffer at the register, or a
decode fed from the buffered copy of the address, would take the load off
this path, and neither was tried.

The path next in line, +0.294 ns in pursuit slice 1 (``new_i[17]`` to
``cmp_mag[15]``), is of release 1.0's cells, and every data net on it has
the same DEF entry in both releases. By ``make path-compare``, whose
default path it is, it reads +0.436 ns in release 1.0. The difference sits
on one net: in the slow SPEF of the hand-off views, ``net6168``, driven by
a ``buf_1``, has 22 fF more capacitance in release 1.1 (0.223 against
0.201 pF), all of it to ground and none as coupling to a named net. That
puts 0.11 ns on its driver and 0.01 ns on its wire, and the slower slew
costs the rest down the path. Its own wires being the same, the extra
capacitance comes from the new and moved wires around it. Its launch and
capture clocks arrive 5.4 and 3.6 ps later than in release 1.0, which
costs it under 2 ps.

Release 1.0's worst path, ``g_slice[3]`` ``new_i[1]`` to ``cmp_mag[21]``,
reads +0.325 ns against +0.327 ns. Hold, port skew, IR drop and power moved
by a few picoseconds, microvolts and tenths of a milliwatt. Clock slew at
typical rose from 69 to 101 ps on the leaves that took the new flops.

What failed on the way
----------------------

Each trial ran the stage on the same 1.0 database; rows ``eco1-1`` to
``eco1-9`` of ``runs/runs.rst``. All but the last copied the changed
registers' whole cones (the first form of *The patch*).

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
  that sign-off reads, and aims sizing at 0.3 ns: 317 cells added in all with the first form of the
  patch.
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
* The layout picture of run *release-1.1b* (``make eco1-picture``; the
  picture now in ``runs/eco1_layout.png`` is of run *release-1.1c*) showed
  where the rerouted nets lay: the 695 moved neighbours crowd the 100 um
  channel between the SRAMs ``u_ca0`` and ``u_ca1``, through which the
  block's long north-south wires pass and where the cones that read tap 0's
  strength had settled. Trial ``eco1-8`` (``eco_keep_out_of_channels = 1``)
  moved the 30 new cells that lay in such channels just past their ends
  before legalization. Setup by the layout tool gained 0.04 ns (+0.148 ns
  against +0.108 ns), but the router moved 731 neighbours, not 695, and the
  count rose to 1,419 (983 nets with other wires, 121 removed, 315 new),
  since the new nets still cross the channel. The stage leaves it off.

* The first form of the patch copied the changed registers' whole new cones:
  the read multiplexer of all 27 registers came in from the patched netlist
  (272 gates), and the 1.0 multiplexer went as dead: 121 cells, its 112
  gates with the repair buffers and diodes of 1.0 on them. In run
  *release-1.1b* that gave 317 cells added and 121 removed, and sign-off counted 1,385 nets rerouted (947 nets of the
  start with other wires, 121 removed, 317 new) against the target of 918:
  ``SIGNOFF OPEN`` on ``goals`` in the plain run and ``SIGNOFF FAIL`` in the
  release run, with the miss listed in ``signoff/pending``. Sign-off counts
  690 nets that such a patch must touch (317 new, 121 removed, 252 with new
  pins), which left 228 for the neighbours that make room, and the router
  moved 695. The merge of *The patch* keeps the 1.0 cones, so nothing is
  removed, 213 nets are touched (137 new, 76 with new pins) and the router
  moves 590 neighbours, of which 83 get their 1.0 wires back: 720 nets. The
  pending row went with it.

Not checked here: the fill allowance of *Fill on the final layout: timing and
density* was measured on release 1.0's layout, not on the new read path.
