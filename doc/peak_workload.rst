Saluda-SCE peak workload
========================

The peak workload is the stimulus that sets the power of the block's supply
grid. It is the ``peak`` case of the testbench, four frames at one sample
every 18 ``clk`` cycles in which every frame is the same, the pursuit picks
16 taps in every frame and every bit of ``sd_in`` is inverted in every
cycle. After the restart frame (frame 0) every frame returns the block to
the state it started from, but for the frame number, so the lanes, the
pursuit datapath and the pass-through bus repeat their highest sustained
switching frame after frame.

The pursuit of a steady frame is the phase of highest power. In release 2.0
it draws 84.94 mW at the typical corner by ``power/run_power.sh``, which is
6.34 times the nominal workload's frame average, and 92.13 mW by the
sign-off power check over the window that sets the grid's power (run
release-2.0b, the whole ``make signoff`` of commit 0a6c160). Release 1.1 drew
102.49 mW and 113.15 mW in the same windows (run release-1.1c, commit
67be116).

Stimulus
--------

The stimulus is generated from one parameter file by the reference model's
case generator. The hex files are never edited by hand.

.. list-table::
   :header-rows: 1

   * - File (``tests/cases/``)
     - Contents
   * - ``peak.params``
     - The stimulus parameters below
   * - ``peak_cfg.hex``
     - The APB writes after reset, both sidelobe tables and the registers,
       with ``CTRL.ENABLE`` last
   * - ``peak_smp.hex``
     - 5,632 samples, that is three frame periods and the window of the
       fourth
   * - ``peak_exp.hex``
     - The 68 expected tap-link words, a header and 16 taps for each frame
   * - ``peak.txt``
     - Summary for debugging: configuration, paths, and the taps and the
       checksum of the averages of each frame

The file formats are those of every case, given in ``model/README.rst``.
To regenerate the files, or to check that they match the parameter file,
run from the repository root::

    python3 model/gen_cases.py
    python3 model/gen_cases.py --check

The expected words come from the model. The generator refuses a parameter
set unless every frame has 16 taps, every frame gives the same taps and the
same averages, and the window never moves.

.. list-table:: Parameters of ``peak.params``
   :header-rows: 1

   * - Parameter
     - Value
     - Sets
   * - ``seed``
     - 0x135
     - ``SEED0`` and ``SEED1`` (equal, so both frame parities use the same
       chips), the sidelobe tables and ``SL_SHIFT`` (10)
   * - ``paths``
     - 25
     - Paths in the channel, the main path and 24 echoes
   * - ``spread``
     - 227
     - Largest echo delay, in samples
   * - ``amplitude``
     - 581
     - Pilot amplitude
   * - ``echo``
     - 2577
     - Largest echo gain in I and Q, in units of 1/4,096 of the main path
   * - ``rng``
     - 3484
     - Draw of the echo delays and gains
   * - ``frames``, ``frame_len``
     - 4, 1536
     - Frames in the case, ``FRAME_LEN`` (samples a frame period)
   * - ``win_pos``, ``lead``, ``target``
     - 0, 8, 32
     - ``WIN_POS``, header 8 samples into the window, ``TARGET``, so the
       main path sits at lag 32 and tracking holds the window
   * - ``body``, ``detect``
     - 1800, 4096
     - Amplitude of the data between the headers, ``DETECT``

The first six parameters were evolved (see Construction) and the others are
fixed. The generator also sets ``FLOOR`` 0, ``STOP`` 0, ``TAP_LIMIT`` 16,
``ALPHA`` 0, ``STEP`` 64 and ``MISS_LIMIT`` 4, and adds no noise.
``sd_in`` is not a parameter, because inverting every bit in every cycle is
already the bus's maximum.

Replaying the workload
----------------------

Run it as a testbench run from the repository root::

    tb/run.sh peak

The script builds the bench and runs ``+test=peak`` at 7.348 ns. The bench
applies the writes of ``peak_cfg.hex`` and streams the samples with
``tap_ready`` high. It checks every tap-link word against ``peak_exp.hex``
and ``sd_out`` against ``sd_in`` in every cycle, and ends with
``BENCH PASS``. The line of the run
gives the worst estimate latency, 5,464 cycles at the frozen RTL.
``tb/run.sh --four-state peak`` runs it in four states.

The sign-off uses the same run as its power workload.
``signoff/saluda.limits.toml`` names it (``workload = "test=peak"`` under
``[power]``), and the ``[power]`` table of ``signoff/saluda.toml`` sets the
window below.

To replay the workload in a chip-level simulation, write the words of
``peak_cfg.hex`` in order after both resets, send the samples one every 18
``clk`` cycles, hold ``tap_ready`` high and invert ``sd_in`` every cycle.
The tap-link words must then match ``peak_exp.hex``. The case is made for
18 cycles a sample, and the expected words hold down to 4. Every frame
period carries the same samples, so you can extend the stimulus by
repeating them, but only the four-period case has been simulated. The
window times below hold only for the bench's timing, so a chip-level run
must find its own phases from the strobes ``corr_start``, ``corr_done``,
``purs_start`` and ``purs_done``, which keep their register names in the
netlist.

Construction
------------

The workload is built the way *Automating the Generation of Programs
Maximizing the Sustained Switching Activity in Microprocessor Units via
Evolutionary Techniques* builds stress programs for a processor's units. A
set of stimulus parameters takes the place of the instruction pair.

.. list-table::
   :header-rows: 1

   * - In the paper
     - In the peak workload
   * - Repeatable sequence, whose end state equals its start state
       (Section III)
     - One frame. The samples, both seeds and the window are the same in
       every frame, and ``ALPHA`` 0 makes the averages return to the same
       values. Only the frame number advances.
   * - Normalized switching activity, equation (1) of Section III, and the
       fitness function of Section IV
     - Toggles per net per cycle in ``u_lane_array``, ``u_pursuit_ctrl``
       with its slices and ``u_sd_pipe`` (17,476 nets), from an RTL
       simulation of frame 1. The fitness is the mean of the correlation
       and pursuit rates.
   * - Individuals, ranking, selection, crossover and mutation (Section IV)
       and the loop of Fig. 2, which stops after ``Max`` generations
       without a better best
     - ``model/peak_search.py``, with a population of 24, tournaments of 3,
       uniform crossover, mutation of each parameter with probability 0.3
       and the best two kept. It stops after 10 generations without a
       better best, or after 30.
   * - Population settings (Section V.A)
     - Smaller settings than the paper's, listed in
       ``runs/peak_search.rst``
   * - Constraint set of each target unit (Section V.B)
     - The generator's own checks. A parameter set that fails them gets
       fitness 0.

The search ran on the RTL of commit 6d8a709 (``runs/peak_search.rst``). It
stopped after 14 generations and 285 simulations with a fitness of 0.1275,
1.1% above the hand-made starting stimulus, and 2.6% above it in the
pursuit datapath. The lanes gained nothing, because their data nets already
switch like random data. The bus switches on every net in every cycle.

To repeat the search, start it from a file that holds the hand-made values
of ``runs/peak_search.rst``, then regenerate the cases and run the model's
self-test::

    python3 model/peak_search.py --start FILE --write
    python3 model/gen_cases.py
    python3 model/test_model.py

The search needs the four-state simulation target of ``tools/sim.mk``. It
pins four workers to cores 8 to 11 unless you give ``--workers`` and
``--cores``. ``--write`` replaces ``peak.params`` only when the best beats
the starting stimulus.

Power window
------------

The grid is sized from the pursuit of frame 2, the phase of highest
sustained power. The pursuit reads and writes eight candidate banks and
reads one sidelobe table every cycle, and its target nets toggle at 0.1300
against 0.1249 in the correlation. The power confirms the choice (see
Power).

``signoff/saluda.toml`` sets the window in ``func`` mode from 658,800 ns to
667,600 ns of the bench run. ``tests/peak/run_window.sh`` binds a phase
probe into the design, runs ``+test=peak`` and prints the phase windows in
``clk`` cycles from the release of ``rst_n``, which comes 151.9 ns into the
run. At the frozen RTL it gives the windows below, which repeat every
27,648 cycles (1,536 samples of 18 cycles).

.. list-table:: Phase windows of ``+test=peak`` at the frozen RTL
   :header-rows: 1

   * - Frame and phase
     - Cycles from the release
     - Length (cycles)
     - Time from the release (ns)
   * - Frame 1, correlation
     - 57,748 to 61,987
     - 4,239
     - 424,332.3 to 455,480.5
   * - Frame 1, pursuit
     - 61,988 to 63,192
     - 1,204
     - 455,487.8 to 464,334.8
   * - Frame 2, correlation
     - 85,396 to 89,635
     - 4,239
     - 627,489.8 to 658,638.0
   * - Frame 2, pursuit
     - 89,636 to 90,840
     - 1,204
     - 658,645.3 to 667,492.3
   * - Frame 3, pursuit
     - 117,284 to 118,488
     - 1,204
     - 861,802.8 to 870,649.8

Frame 2's pursuit thus runs from 658,797 ns to 667,644 ns of the RTL run.
In the netlist run of ``power/run_power.sh`` it runs from 658,770 ns to
667,617 ns (``make signoff`` of commit 7fd1c18). The sign-off window lies
inside both, so it covers about 1,198 of the 1,204 pursuit cycles and
nothing of the correlation. After a change to the design or to the case,
run ``tests/peak/run_window.sh`` again and move the window so that it stays
inside the pursuit in both runs.

Release 2.0 keeps the window. Its new clock gates stop registers in the
cycles that do not load them, but no gate moves a phase strobe, and the
netlist runs confirm it. In run release-2.0b ``power/run_power.sh`` found
frame 2 of the peak workload with its correlation from 627,614.724 to
658,762.896 ns and its pursuit from 658,770.244 to 667,617.236 ns, exactly
release 1.1's times (run release-1.1c), and the nominal workload's phases
at release 1.1's times too. The worst estimate latency is 5,464 cycles both
in the netlist run of the peak workload and in the sign-off bench
(``bench_estimate_latency_cycles``), as in release 1.1.
``tests/peak/run_window.sh`` was not run again on release 2.0's RTL.

Power
-----

The figures below are the output of ``power/run_power.sh`` in the whole run
of ``make signoff`` of commit 0a6c160 (release 2.0, run release-2.0b) and of
commit 67be116 (release 1.1, run release-1.1c). The script simulates frame 2
of each workload on the final netlist without delays and reads the activity
into the routed layout, with extracted parasitics, at the typical corner
(1.2 V, 25 C). On release 1.0's layout (commit 7fd1c18) the same script read
102.33 mW in the peak pursuit and 29.05 mW in the nominal frame, and on the
layout of commit dcf273a 99.35 mW and 27.40 mW.

.. list-table:: Power by window, mW (``make signoff``, typical)
   :header-rows: 1

   * - Window
     - Nominal cycles
     - Nominal, 1.1
     - Nominal, 2.0
     - Peak cycles
     - Peak, 1.1
     - Peak, 2.0
   * - Correlation
     - 4,239
     - 48.82
     - 31.30
     - 4,239
     - 52.73
     - 35.13
   * - Pursuit
     - 454
     - 95.95
     - 78.38
     - 1,204
     - 102.49
     - 84.94
   * - Frame
     - 27,864
     - 29.16
     - 13.40
     - 27,648
     - 34.16
     - 18.28

The peak workload's power is that of its pursuit, 84.94 mW in release 2.0,
17% below release 1.1's 102.49 mW. The nominal frame's average fell further,
from 29.16 mW to 13.40 mW (54%), because most of its cycles lie in the idle
span between frames, where the new gates stop the registers that load in
few cycles. The peak is therefore 6.34 times the nominal frame in release
2.0, against 3.51 times in release 1.1. Phase for phase the peak draws 1.12
times the nominal power in the correlation and 1.08 times in the pursuit
(release 2.0). The nominal pursuit is short (454 cycles for five taps), so
the workloads differ more in how long the pursuit lasts than in its power.

.. list-table:: Power by group, mW (``make signoff``, typical)
   :header-rows: 1

   * - Window
     - Release
     - Registers
     - Logic
     - Clock
     - SRAMs
   * - Nominal, frame
     - 1.1
     - 10.27
     - 3.18
     - 15.55
     - 0.16
   * -
     - 2.0
     - 5.32
     - 3.08
     - 4.84
     - 0.16
   * - Nominal, pursuit
     - 1.1
     - 23.18
     - 13.19
     - 24.32
     - 35.26
   * -
     - 2.0
     - 18.22
     - 14.01
     - 10.91
     - 35.24
   * - Peak, correlation
     - 1.1
     - 20.32
     - 9.99
     - 20.60
     - 1.81
   * -
     - 2.0
     - 15.35
     - 9.81
     - 8.16
     - 1.82
   * - Peak, pursuit
     - 1.1
     - 25.63
     - 16.20
     - 24.35
     - 36.31
   * -
     - 2.0
     - 20.71
     - 16.99
     - 10.95
     - 36.29

Release 1.1's figures are of run release-1.1c and release 2.0's of run
release-2.0b. The clock network carries most of the saving. In the peak
pursuit it falls from 24.35 mW to 10.95 mW and the registers from 25.63 mW
to 20.71 mW, while the logic and the SRAMs stay within 0.8 mW of release
1.1.

In the same run the sign-off power check reads 92.13 mW over the window of
``signoff/saluda.toml``, 8.5% above ``power/run_power.sh`` and 9.7 mW under
the release's goal of at most 101.8 mW. Release 1.1 read 113.15 mW there,
10.4% above its own script's figure (run release-1.1c), so the sign-off
figure fell by 21.02 mW (19%). The sign-off IR check of run release-2.0b
finds a static drop of 0.66% (7.94 mV) on VDD and 0.69% (8.31 mV) on VSS at
the peak, against 1.6%. The grid report scales the sign-off instance powers
to 1.25 times the peak, solves the grid and gives the tap currents and
current densities at that load (*Saluda-SCE power grid*, and the supply
section of the integration notes).

Limits of the figures
---------------------

* Both power figures come from simulations without delays, so glitch power
  is left out.
* The frame windows carry less SRAM power than their own phases account
  for. Averaged over the frame, the correlation and pursuit alone give
  0.85 mW of SRAM power in the nominal frame and 1.86 mW in the peak frame
  (run 7fd1c18), but the frame windows report 0.16 mW and 0.39 mW. With the
  nominal frame raised by the missing 0.69 mW the multiple would be 3.44
  instead of 3.52. The frame windows of runs release-1.1c and release-2.0b
  report the same 0.16 mW and 0.39 mW. The cause has not been traced.
* The search counted toggles at RTL without delays, and the SRAM power was
  not part of its fitness. It ran before commit 20c4786 split the multiply
  and magnitude stages and has not been repeated on the frozen RTL. The
  ``peak`` case passes on the frozen RTL.
* The search moves only the parameters that the generator reads, so the two
  seeds stay equal and the sidelobe tables follow from the seed. The
  workload is the best stimulus that the search found, not a proven
  maximum.
