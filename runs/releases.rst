Earlier releases rebuilt
========================

``make release-1.1`` rebuilt release 1.1 from its release commit (d4a221b)
in ``build/releases/1.1``, from the working tree that became commit 6a1d83b
(its ``flow/releases.mk`` as committed there), beside the work on release
2.0, with 4 threads (run *release-1.1d*). The target first
confirmed that the ECO's stage, patches and configuration here equal those
of the release commit. It then built release 1.0's layout from that
commit's sources, the ECO on it and its hand-off views, ran
``signoff/saluda_eco1.toml`` of that commit and the own checks on the ECO's
layout. Every part passed.

::

    release-1.1: the ECO's stage, patches and configuration equal those of d4a221b
    release: commit d4a221bb856a366707689752a3aa0bca3c9136af in build/releases/1.1/src
    PASS  drc          3 of 3 items passed, 4026 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 76 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saluda_eco1: 31 passed; not applicable: lock, rebuilt, levels
    eco1_except: signoff/saluda_eco1.toml lists the 0 removed cells and 3 flop patterns
    SCAN PASS
    MBIST PASS
    POWER PASS
    GRID PASS
    XPROP PASS
    HANDOFF PASS

The sign-off figures equal those of run *release-1.1c* (setup +0.25063 ns,
hold +0.085453 ns, 113.15 mW), and so do the own script's (29.16 mW on the
nominal frame, 102.49 mW in the peak window) and the clock report (2.900 to
3.304 ns at slow). The lock check has nothing to compare in that folder, as
``flow/releases.mk`` says. The target's own copy of the log was not written,
because the path given to ``tee`` was relative to the release's folder; the
figures above come from the console output. The path is now absolute.

``make release-1.0`` was not run in this session.
