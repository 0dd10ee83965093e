Clock structure for the port registers
======================================

Release 3.1 put every port register at its pin and signed off with 0.603 ns
of register clock skew at slow on the compact outline and 0.660 ns on the
full one (run *release-3.1a*). The register groups behind single gates
spanned the core, and the tree reached them with clock nets of up to 2.8 mm
and 0.53 ns of slew (``runs/port_registers.rst``, *Clock skew*). Release 3.2
changes the clock-tree stage in three ways (plan, *Clocking*): gates whose
registers spread wide are split into copies, clock nets are bounded in
length, and the SRAM gates hang close to their gates rather than exactly on
their lead.

Trials
------

Every trial ran the clock-tree and global-route stages from release
3.1's detail-placed layouts of both outlines (commit ec83d23, run
*release-3.1a*) at 3 or 4 threads, with the stages of the commit named in
``runs/runs.rst``. Skew and slew are the clock report's at slow on the
global routes (arrival midway between early and late, over the 8,954 ``clk``
registers). Setup and hold are the flow's after the global route's repair.

.. list-table:: Global routes, compact / full outline
   :header-rows: 1

   * - Trial
     - Change against release 3.1's stages
     - Register skew (ns)
     - Worst clock slew (ns)
     - Setup slow (ns)
   * - *ports-groute-e*
     - Release 3.1's stages
     - 0.571 / 0.498
     - 0.392 / 0.529
     - +0.583 / +0.558
   * - *clock-a*
     - Split above 400 um, 300 um between tree cells, slew aim 0.20 ns at the registers
     - 0.435 / 0.527 at the tree
     - not routed
     - not routed
   * - *clock-d*
     - Split above 1,200 um, 600 um between tree cells, no ``buf_2``
     - 0.620 / 0.406
     - 0.680 / 0.258
     - -0.608 / +0.542
   * - *clock-e*
     - As *clock-d* without the length bound, SRAM gates hung close
     - 0.700 / 0.652
     - 0.582 / 0.517
     - +0.219 / +0.315
   * - *clock-f*
     - As *clock-d*, SRAM gates hung close
     - 0.441 / 0.429
     - 0.397 / 0.313
     - +0.385 / +0.438
   * - *clock-g*
     - As *clock-f*, a buffer of its own ahead of each SRAM gate
     - 0.415 / 0.544
     - 0.553 / 0.436
     - +0.353 / +0.312
   * - *clock-h*
     - As *clock-f*, split above 800 um
     - 0.353 / 0.457
     - 0.370 / 0.419
     - -0.007 / +0.492
   * - *clock-i*
     - As *clock-f*, delay cells ahead of the early register leaves on the routes
     - 0.438 / 0.375
     - 0.456 / 0.313
     - +0.109 / +0.470
   * - *clock-j*
     - As *clock-i*, buffers at most 300 um apart carrying each SRAM gate's clock
     - 0.502 / 0.349
     - 0.458 / 0.260
     - +0.428 / +0.328
   * - *clock-k*
     - As *clock-j*, the leaf delay cells after the layout tool's retuning
     - 0.475 / 0.351
     - 0.451 / 0.258
     - +0.423 / +0.428
   * - *clock-l*
     - As *clock-f*, buffers carrying each SRAM gate's clock (release 3.2's full outline)
     - 0.475 / 0.351
     - 0.382 / 0.258
     - +0.187 / +0.428
   * - *clock-m*
     - As release 3.2 (ce19911), cut where the larger part's spread is least, gates behind gates split first
     - 0.505 / 0.381
     - 0.339 / 0.392
     - +0.357 / -0.116

*clock-a* split every gate whose registers spread over 400 um. Dense groups
then fell into up to 39 copies, 572 on the compact outline and 629 on the
full one, and the tree came out a third deeper (3.3 and 3.7 ns of insertion
at the tree, against 2.2 and 2.1 ns). Above 1,200 um, 16 gates get 43 copies
on the compact outline and 14 gates get 75 on the full one. *clock-b* and
*clock-c* (the split above 1,200 um with a 300 um bound, and the 300 um bound
alone) reached only the tree; the bound alone gave 4.2 ns of insertion on the compact outline.

In *clock-d* the SRAM gates still hung at 5 um of distance for each
picosecond of lead error. Two header-store gates (``u_hs0``, ``u_hs2``) hung
on a trunk net of 1.3 mm, whose other loads then saw 0.68 ns of slew, and
the compact outline's skew grew to 0.620 ns. Weighing a lead that is too
large at 1 um a picosecond (*clock-f*) kept them near, and skew fell to
0.441 ns. The same trial without the length bound (*clock-e*) read 0.700 and
0.652 ns, so the bound is what narrows the full outline's spread.

*clock-g* gave each SRAM gate a buffer of its own at its tree net. It
narrowed the spread at the tree (0.156 and 0.203 ns by the stage's own
estimate) but not on the routes, and the buffer's long output wire left
0.37 ns of slew at the header-store gates. *clock-h* split above 800 um and
read the narrowest compact spread, 0.353 ns, but the global route's repair
ended 7 ps short of setup on that outline.

*clock-i* to *clock-k* put a delay cell ahead of every register leaf whose
earliest register arrived more than 0.30 ns ahead of the latest. On the
compact outline that took 507 to 1,064 cells, and the latest registers moved
later by as much as the earliest (0.438 to 0.502 ns), since the cells' real
delay at the leaves' loads and slews differed from the nominal one and the
legalization moved leaf buffers. On the full outline no leaf was that early
once the SRAM gates had buffers of their own. *clock-l* gave the SRAM gates
buffers at most 300 um apart without the leaf cells: the full outline's skew
fell to 0.351 ns and its worst slew to 0.258 ns, while the compact outline
lost 0.2 ns of setup. Release 3.2 takes *clock-f*'s settings for the compact
outline and *clock-l*'s for the full one (commit ce19911).

*clock-m* took up two findings of the design review (C-1 and C-2): the cut
now minimized the larger part's spread, which gave 21 and 19 copies in place
of 43 and 75, and a gate behind another gate was split before it, so that
the outer gate's clusters saw it at its final place. At the tree the spread
narrowed to 0.316 and 0.123 ns, but on the global routes the compact outline
read 0.505 ns and the full one 0.381 ns with -0.116 ns of setup after the
repair, so the change was not taken.

*clock-f*'s compact layout, built to the final stage in a release run that
was then stopped for *clock-l*'s change (run *release-3.2-f*, commit
683ed7f), read 0.456 ns of register skew, 0.395 ns of clock slew at an SRAM
gate's clock pin and +0.307 ns of setup at slow after the timing ECO, by the
flow's extraction.

On *clock-d*'s compact tree the ``mbist`` mode read -1.84 ns of hold on the
``sd_in`` inputs at the clock-tree stage, where the mode's port budgets
counted from a clock pin with no latency. The global route's reading of the
same layout met hold in every mode, and no other trial showed it. It was not
traced further.

Not run
-------

The trials stopped at the global route and were not signed off. Clock power
was not measured on them. The thread count of the trials (3 or 4) differs
from the release run's 8, so the release's figures differ from theirs.

Hold cells on the full outline
------------------------------

Release 3.2's full outline signed off with 648 hold cells and 256 port
buffers sized to delay cells, 904 in all, against the target of fewer than
release 3.1's 811. The timing ECO added 301 of the named cells, 179 of them
on SRAM inputs. Three trials then ran the clock-tree, global-route,
detailed-route and timing-ECO stages of commit f9951ae from run
*release-3.2a*'s detail-placed full layout at 5 threads, each with one
setting changed, and counted the cells in the ECO's database the way the
cell report does (the same count on release-3.2a's ECO database gives 648
and 256). Skew and slew are the clock report's on the ECO's extracted routes.

.. list-table:: Full outline after the timing ECO
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells, named + sized
     - Register skew (ns)
     - Worst clock slew (ns)
     - Setup slow / hold fast (ns)
   * - *release-3.2a*
     - Release 3.2's settings
     - 648 + 256 = 904
     - 0.345 (final layout)
     - 0.276 (final layout)
     - +0.321 / +0.061 (sign-off)
   * - *hold-n*
     - SRAM clock advance 1.0 ns instead of 0.8 ns
     - 295 + 287 = 582
     - 0.427
     - 0.279
     - +0.340 / +0.059 (flow)
   * - *hold-o*
     - Flow's extra hold margin at the SRAM inputs 0.05 ns instead of 0.1 ns
     - 642 + 224 = 866
     - not measured
     - not measured
     - +0.298 / +0.058 (flow)
   * - *hold-p*
     - At most 800 um between tree cells instead of 600 um
     - 586 + 132 = 718
     - 0.427
     - 0.375
     - +0.314 / +0.054 (flow)

The deeper tree clocks the full outline's registers 0.85 ns later than in
release 3.1 while the SRAM gates keep their 0.8 ns lead, and most of the new
hold cells sit on SRAM inputs. A 1.0 ns lead (*hold-n*) took the hold cells
to 582 and kept skew, slew and setup within their targets by the flow's
reading. It was found after run *release-3.2a* and its release runs, and a
make signoff of both levels takes over three hours, so release 3.2 does not
carry it. The hold cells stay in ``signoff/pending``. *hold-n* was not signed
off and its SRAM timing was read only from the flow's reports.
