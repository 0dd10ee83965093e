Hand-off timing against sign-off
================================

The hand-off views of ``saluda`` are the routed netlist, one SPEF a corner,
one SDC a mode and one Liberty model a corner. Timed flat with the layout
tool, the views of release 1.0 read +0.006 ns of setup at slow in ``func``,
where sign-off reads +0.327 ns on the same layout, and +0.053 ns of hold at
fast against +0.085 ns. The Liberty models are written from that timing, so
a chip team would have seen no setup margin at the block's ports. This
record compares the worst paths term by term, gives the cause and the fix,
and the figures of the read-back before and after.

All figures are of the release 1.0 database, rebuilt unchanged, and of a
sign-off run with ``--only timing`` on it, which reads the same slacks as
the release run (+0.3266 ns setup at slow, +0.0854 ns hold at fast).

Cause
-----

Clock reconvergence pessimism is credited in both tools, so the shared clock
path is not the cause. The worst setup path is the same in both, from
``g_slice[3].u_slice.new_i[1]`` to ``cmp_mag[21]`` through 29 cells, and
both remove 0.24 to 0.28 ns of pessimism on the 2.5 ns of clock path that
launch and capture share. The difference sits in the cell and wire delays.

.. list-table:: Worst setup path, ``func`` at slow (ns)
   :header-rows: 1

   * - Term
     - Views of 1.0, layout tool
     - Sign-off
     - Difference
   * - Launch clock latency (late)
     - 3.2411
     - 3.1975
     - +0.0436
   * - Clock to Q
     - 0.4147
     - 0.4053
     - +0.0094
   * - Data path, 29 cells
     - 6.1873
     - 5.8982
     - +0.2891
   * - Data path, wires
     - 0.1118
     - 0.1086
     - +0.0032
   * - Capture clock latency (early)
     - 2.9280
     - 2.9459
     - -0.0179
   * - Clock reconvergence pessimism
     - +0.2818
     - +0.2370
     - +0.0448
   * - Uncertainty
     - -0.2200
     - -0.2200
     - 0
   * - Library setup time
     - -0.3765
     - -0.3750
     - -0.0015
   * - Slack
     - +0.0061
     - +0.3266
     - -0.3205

The worst hold path at fast in sign-off runs from
``g_group[1].g_lane[1].u_lane.acc_q[10]`` to the scan input of
``g_group[2].g_lane[3].u_lane.result_q[7]``.

.. list-table:: Worst hold path of sign-off, ``func`` at fast (ns)
   :header-rows: 1

   * - Term
     - Views of 1.0, layout tool
     - Sign-off
     - Difference
   * - Launch clock latency (early)
     - 1.1983
     - 1.2136
     - -0.0153
   * - Clock to Q and wire
     - 0.1434
     - 0.1442
     - -0.0008
   * - Capture clock latency (late)
     - 1.3839
     - 1.3641
     - +0.0198
   * - Uncertainty
     - +0.0500
     - +0.0500
     - 0
   * - Clock reconvergence pessimism
     - -0.0554
     - -0.0442
     - -0.0112
   * - Library hold time
     - -0.0972
     - -0.0975
     - +0.0003
   * - Slack
     - +0.0606
     - +0.0854
     - -0.0248

The other terms are equal in both. The derates are 0.95 early and 1.05 late
on cells and wires, clock and data, in both. Both scale the extracted
capacitance by 1.12 at slow and 0.88 at fast, and both time coupling
capacitance as grounded. Neither path has a port, so the budget reference
does not enter. The sign-off column comes from the sign-off reports, and the
split into cells and wires from OpenROAD's timer on the new views, which
reads both paths to 0.1 ps as sign-off does.

Three causes stood behind the difference. Each was measured by changing one
input of the read-back at a time.

* The hand-off and the layout stages read the kit's standard-cell Liberty
  (revision 0.1.4), and sign-off reads the layout platform's copy (revision
  0.1.3). The kit's copy gives every input pin a range of capacitance, for
  example 4.63 to 6.33 fF for the A input of ``sg13g2_xnor2_1`` against 5.25
  fF in the platform's copy. The timer loads late paths with the top of the
  range and early paths with its bottom: the clock port's net reads 19.8 fF
  on the late path and 17.5 fF on the early one with the kit's copy, and
  18.8 fF on both with the platform's. This cost 0.204 ns of setup at slow
  and 0.026 ns of hold at fast on the two paths.
* The layout tool's extraction finds 939.20 pF of wire capacitance at slow,
  where OpenROAD's, which sign-off runs, finds 918.69 pF with the same rules
  file (+2.2%). Of the nets over 5 fF, the median has 3% more and one in ten
  8% or more. Resistance agrees to 0.6%. None of the extraction options that OpenROAD and the layout
  tool share (``-cc_model``, ``-context_depth``, ``-coupling_threshold``,
  ``-lef_res``) moved the capacitance. This cost 0.116 ns of setup at slow
  and nothing on hold.
* The SDC of each mode counts the port budgets from one register near the
  mean clock arrival, picked in the slow session alone. In the 1.0 views that
  register lay 14 ps before the mean at typical and 22 ps before it at fast,
  where sign-off picks the register nearest the mean at each corner. With the
  other two causes removed, the register picked at slow read the worst setup
  paths at typical and fast, which start at input ports, 14 and 21 ps better
  than sign-off.

.. list-table:: Slack of the worst setup path, one input changed at a time (ns)
   :header-rows: 1

   * - Cell Liberty
     - Parasitics
     - Timer
     - Slack
   * - Kit's
     - Layout tool's extraction
     - Layout tool
     - +0.0061
   * - Kit's
     - OpenROAD's extraction
     - Layout tool
     - +0.1227
   * - Platform's
     - Layout tool's extraction
     - Layout tool
     - +0.2105
   * - Platform's
     - OpenROAD's extraction
     - Layout tool
     - +0.3267
   * - Platform's
     - OpenROAD's extraction
     - OpenROAD
     - +0.3266

Fix
---

The views are now written the way sign-off times the layout. Only the
hand-off scripts changed, so the release 1.0 database rebuilds unchanged.

* A new file of the flow's timing setup, ``flow/timing_setup.tcl``, gives
  the Liberty files that sign-off reads at each corner: the platform's
  standard-cell Liberty and the kit's SRAM views. ``flow/handoff.tcl`` and
  ``flow/handoff_check.tcl`` source it and read nothing else.
* ``flow/handoff.tcl`` has a new view, ``parasitics``, which runs in
  OpenROAD. It extracts the final DEF once with the kit's rules and writes the
  three corner SPEF files with the flow's capacitance scaling. They equal
  sign-off's byte for byte, apart from the date. The Liberty and SDC views
  read these files and extract nothing themselves.
* Each mode's SDC is written from a session with all three corners, so that
  the budget procedure picks the register nearest the mean clock arrival at
  every corner (``g_group[4].g_lane[3].u_lane.acc_i[11]`` for ``clk``, 5.7,
  2.5 and 1.5 ps before the mean at slow, typical and fast). With every
  corner loaded, the driving cells come out naming the slow library, and the
  script takes that name off.

Sourced by the layout stages, the same timing setup would change release
1.0. Every stage from the floorplan on reads the kit's Liberty, and the
clock tree, global route and ECO stages repair against it. The droute and
ECO stages time the layout tool's own extraction, which the ECO's hold and
setup repair acts on. Their own slack figures (+0.006 ns setup at slow after
the ECO) therefore stay about 0.32 ns below sign-off's.

Before and after
----------------

Before is the read-back of the 1.0 views as release 1.0 ran it, after the
read-back of the new views. The hand-off took 2 minutes 10 seconds, 80
seconds of it in the extraction.

.. list-table:: Worst slack, views in the layout tool against sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Setup sign-off
     - Hold before
     - Hold after
     - Hold sign-off
   * - ``func``, slow
     - +0.0061
     - +0.3267
     - +0.3266
     - +0.0686
     - +0.1209
     - +0.1206
   * - ``shift``, slow
     - +22.7158
     - +22.8080
     - +22.8032
     - +0.0687
     - +0.1209
     - +0.1207
   * - ``func``, typical
     - +1.6305
     - +1.7333
     - +1.7310
     - +0.0724
     - +0.1132
     - +0.1134
   * - ``shift``, typical
     - +25.3225
     - +25.3711
     - +25.3698
     - +0.0724
     - +0.1132
     - +0.1133
   * - ``func``, fast
     - +2.3993
     - +2.4666
     - +2.4653
     - +0.0528
     - +0.0801
     - +0.0854
   * - ``shift``, fast
     - +26.7907
     - +26.8169
     - +26.8159
     - +0.0528
     - +0.0801
     - +0.0854

``mbist`` reads as ``func`` at every corner, before and after. The largest
differences left are +4.8 ps of setup in ``shift`` at slow and -5.3 ps of
hold at fast. The first comes from the budget register, which lies 5.7 ps
before the slow mean. The second is the output hold of ``tap_data[54]``,
+0.080 ns in the layout tool and +0.179 ns at sign-off. For an output, the
two timers take the budget register's clock arrival from opposite sides.
Sign-off's timer takes the early arrival for a hold check and the late one
for a setup check. The layout tool takes the late arrival for hold and the
early one for setup, and credits back the clock path that the register
shares with the launching one. With the same views, the layout tool reads
the 255 output paths up to 0.26 ns tighter at slow, 0.16 ns at typical and
0.11 ns at fast. That difference stays, because it is one of the timers and
not of the views. It reaches a worst figure only at fast hold, where the
output margin comes within 5 ps of the worst register path. OpenROAD's timer
reads the new views within 6 ps of sign-off in ``func`` and ``shift`` at all
three corners (+0.3266 and +0.1206 ns at slow, +2.4669 and +0.0854 ns at fast
in ``func``).

Read-back check
---------------

``flow/handoff_check.py`` now takes the ``report.json`` of a sign-off run
with ``--signoff``. It fails if the run was made on another DEF, if a figure
is missing, or if the worst setup of a mode and corner differs from
sign-off's by more than 20 ps, or the worst hold by more than 10 ps. It also
fails on a driver that has loads and no parasitics. Three input ports that
drive nothing (``apb_addr[0]``, ``apb_addr[1]``, ``apb_enable``) get no net
in OpenROAD's SPEF, and they are listed apart. On the new views it ends::

      func   fast     +2.467   +2.465  +1.3ps    +0.080   +0.085  -5.3ps
      ports that drive no pin and have no parasitics (slow, typ, fast): apb_addr[0] apb_addr[1] apb_enable
    HANDOFF PASS

With ``setup_slack_func_slow_1p08V_125C_ns`` moved by 50 ps in a copy of the
report, it ends::

    FAIL timing: setup of func at slow reads +0.3267 ns with the views and +0.3766 ns at sign-off, -49.9 ps apart (limit 20 ps)
    HANDOFF FAIL

On the 1.0 views it fails setup at slow in every mode (-116.1 ps in
``func``, from the extraction alone, since the check now reads the
platform's Liberty).

Not checked
-----------

* When this record was written, the make recipes that run the new view and
  pass the sign-off report were run from a copy outside the make files.
  Since then ``make handoff`` and ``make handoff-check`` ran in ``make
  signoff`` of runs *release-1.1b* and *release-1.1c*, and ``make
  handoff-check-fails`` ran on the build of run *release-1.1c* after it: the
  read-back failed the LEF with a pin moved, the LEF with its size changed
  and the sign-off report with a setup slack moved by 50 ps (``FAIL timing:
  setup of func at slow reads +0.2501 ns with the views and +0.3006 ns at
  sign-off, -50.5 ps apart (limit 20 ps)``), each as it must.
* Release 1.1's views, written by the same scripts from the ECO's layout,
  read back within 5.9 ps of sign-off's setup and 5.3 ps of its hold in
  every mode and corner in run *release-1.1c* (``runs/release_1.1.rst``).
* The Liberty models are not compared with flat timing of the block in a
  chip. Their clock insertion moved by up to 39 ps with the fix (``clk`` at
  slow 2.127 to 3.240 ns, against 2.124 to 3.279 ns before).
* The layout stages still time with the kit's Liberty and the layout tool's
  extraction, as described under Fix.
* Output paths were compared one by one only at the three corners of
  ``func``. The other modes were compared by their worst figures.
