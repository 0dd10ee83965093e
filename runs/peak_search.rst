Peak workload search
====================

The peak workload is the ``peak`` case that the bench runs as ``+test=peak``.
Its stimulus comes from ``tests/cases/peak.params``: the replica seed (which
also fixes the sidelobe table and ``SL_SHIFT``), the number of echo paths,
their delay spread and gain range, the draw of their delays and gains, and the
pilot amplitude. ``model/gen_cases.py`` turns the file into samples and
register writes and checks the result against the model. The bus is not a
parameter, because the bench inverts every bit of ``sd_in`` in every cycle,
which is already the bus's maximum.

``model/peak_search.py`` evolves those parameters as *Automating the
Generation of Programs Maximizing the Sustained Switching Activity in
Microprocessor Units via Evolutionary Techniques* evolves stress programs for
a processor unit. The run recorded here was made on the RTL of commit 6d8a709
(24 lanes).

Method
------

An individual is one set of the six parameters above, and the rest of the file
(frame length, window position, target lag, lead, body amplitude, detection
threshold) stays fixed. The constraints of Section V.B are the case
generator's own checks: 16 distinct taps in every frame with ``FLOOR`` 0,
``STOP`` 0 and ``TAP_LIMIT`` 16, identical frames, averages that return to
the same state (``ALPHA`` 0) and a window that never moves. An individual
that fails them gets fitness 0. The repeatable sequence of Section III is one
frame, which repeats exactly.

Each valid individual is simulated on the RTL with the four-state simulator
and ``tests/peak/peak_harness.sv``, which also checks every tap-link word
against the model. The harness dumps the target units (``u_lane_array``,
``u_pursuit_ctrl`` with its slices, and ``u_sd_pipe``) during frame 1, the
first frame after the restart frame, and ``model/toggle_count.py`` counts the
toggles. As in equation 1 of Section III and the fitness function of
Section IV, the rate of a phase is the toggle count divided by the number of
nets and the number of cycles. A net is one bit of a signal, counted once
where ports share it. Clock nets and the inside of the kit's cell and SRAM
models are left out, which leaves 17,476 nets (7,875 in the lanes, 9,193 in
the pursuit and 408 in the bus). The correlation phase runs from
``corr_start`` to ``corr_done`` (4,238 cycles) and the pursuit from
``purs_start`` to ``purs_done`` (1,188 cycles). The fitness is the mean of the
two rates.

The loop follows Fig. 2 of Section IV, with the settings below in place of
those of Section V.A. It stops after 30 generations or after 10 generations
without a better best.

.. list-table:: Settings
   :header-rows: 1

   * - Setting
     - Value
   * - Population
     - 24, drawn at random over the ranges
   * - Ranges
     - ``seed`` 1 to 1023, ``paths`` 16 to 40, ``spread`` 60 to 240,
       ``amplitude`` 256 to 2047, ``echo`` 256 to 4096, ``rng`` 1 to 9999
   * - Selection
     - tournament of 3
   * - Crossover
     - uniform, probability 0.8
   * - Mutation
     - each gene with probability 0.3, ``seed`` and ``rng`` drawn anew and
       the others moved by a normal step of 0.15 times their range
   * - Elitism
     - the best 2 pass unchanged
   * - Random number seed
     - 2024
   * - Evaluation
     - 4 processes of one thread each, pinned to cores 8 to 11, about 3 s an
       individual

Results
-------

The search stopped on its steady limit after 14 generations, 285
simulations and 210 s. Repeated with the same seed, it gives the same
individuals in every generation. Every invalid individual failed for the same
reason. An echo stronger than the main path became tap 0, so the window moved.

.. list-table:: Fitness by generation
   :header-rows: 1

   * - Generation
     - Best
     - Mean
     - Invalid
   * - 0
     - 0.1271
     - 0.0983
     - 5
   * - 1
     - 0.1271
     - 0.1197
     - 1
   * - 2
     - 0.1271
     - 0.1257
     - 0
   * - 3
     - 0.1275
     - 0.1262
     - 0
   * - 4
     - 0.1275
     - 0.1158
     - 2
   * - 5
     - 0.1275
     - 0.1210
     - 1
   * - 6
     - 0.1275
     - 0.1209
     - 1
   * - 7
     - 0.1275
     - 0.1157
     - 2
   * - 8
     - 0.1275
     - 0.1158
     - 2
   * - 9
     - 0.1275
     - 0.1214
     - 1
   * - 10
     - 0.1275
     - 0.1212
     - 1
   * - 11
     - 0.1275
     - 0.1212
     - 1
   * - 12
     - 0.1275
     - 0.1158
     - 2
   * - 13
     - 0.1275
     - 0.1214
     - 1

.. list-table:: Hand-made against evolved stimulus (toggles per net per cycle)
   :header-rows: 1

   * - Phase and unit
     - Hand-made
     - Evolved
     - Ratio
   * - Correlation, lanes
     - 0.2232
     - 0.2231
     - 1.000
   * - Correlation, all target nets
     - 0.1249
     - 0.1249
     - 1.000
   * - Pursuit, pursuit datapath
     - 0.1976
     - 0.2027
     - 1.026
   * - Pursuit, all target nets
     - 0.1273
     - 0.1300
     - 1.021
   * - Fitness
     - 0.1261
     - 0.1275
     - 1.011

The bus switches on every net in every cycle of both phases (1.000) in both
stimuli.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Hand-made
     - Evolved
   * - seed
     - 0x2F3
     - 0x135
   * - paths
     - 20
     - 25
   * - spread
     - 180
     - 227
   * - amplitude
     - 560
     - 581
   * - echo
     - 2400
     - 2577
   * - rng
     - 7
     - 3484

With the evolved parameters the regenerated cases pass the generator's check,
the model's self-test passes its 16 tests, and the bench's ``+test=peak``
passes. The gain is 1.1% overall and 2.6% in the pursuit datapath. The lanes
gain nothing, because their data nets already switch like random data. The
selected terms and the sample sums toggle on about half of their bits every
cycle and the accumulators on 0.31 of theirs, whatever the samples, while the
result registers hold during a pass. Only a pattern that alternates against
the chips in every lane could do better, and no channel of paths over the
pilot block makes one. The pursuit gains from larger gains and sidelobe values
in its multipliers and subtractors.

An earlier run of the same search on the RTL at 32 lanes gave 0.1255 for the
hand-made stimulus and 0.1272 for its best (1.4%). The lane count then
changed to 24, and the run above replaced it.

Phase and power window
----------------------

The pursuit has the higher sustained activity (0.1300 against 0.1249 over the
target nets). It also reads and writes eight candidate banks and one sidelobe
table every cycle, which the toggle count does not include. The power window
is therefore the pursuit of a steady frame. The windows below were measured in
the bench's ``+test=peak`` run at the 7.348 ns clock by
``tests/peak/phase_probe.sv``, which ``tests/peak/run_window.sh`` binds into
the design. They are counted in ``clk`` cycles from the release of ``rst_n``.
Frames 1 to 3 are identical and repeat every 27,648 cycles (1,536 samples at
18 cycles a sample). Frame 0 is the restart frame.

.. list-table:: Phase windows of ``+test=peak``
   :header-rows: 1

   * - Frame and phase
     - Cycles from the release
     - Length
     - Time from the release (ns)
   * - Frame 1, correlation
     - 57,729 to 61,967
     - 4,238
     - 424,192.7 to 455,333.5
   * - Frame 1, pursuit
     - 61,968 to 63,156
     - 1,188
     - 455,340.9 to 464,070.3
   * - Frame 2, pursuit
     - 89,616 to 90,804
     - 1,188
     - 658,498.4 to 667,227.8
   * - Frame 3, pursuit
     - 117,264 to 118,452
     - 1,188
     - 861,655.9 to 870,385.3

The same run passed with a worst estimate latency of 5,447 cycles.

Not covered
-----------

The toggles are counted at RTL with zero delay, so glitches and the nets that
synthesis adds are not in the fitness, and the SRAM power is not in it at
all. The power of the two phases has not been computed yet, so the choice of
the pursuit rests on the toggle rates and the SRAM access rate. The search
can only move the parameters that the case generator reads, so the two
replica seeds stay equal and the sidelobe table follows from the seed.

Rerunning
---------

The search needs the ``four-state`` target of ``tools/sim.mk``. Run it from
the repository root. It starts from ``tests/cases/peak.params`` unless you
name another file with ``--start``, so to repeat the run recorded here, start
from a file with the hand-made values of the table above::

    python3 model/peak_search.py --write
    python3 model/gen_cases.py
    python3 model/test_model.py

``--write`` replaces ``tests/cases/peak.params`` only when the best beats the
starting stimulus. ``--baseline`` measures the starting stimulus alone, and
the full record of a run is written to ``build/verif/peak/search.json``. To
measure the phase windows again after a change to the design or the case,
run ``tests/peak/run_window.sh``.
