ECO 1 folded into the sources
=============================

Release 1.1 was built from release 1.0's sources with the patches in
``eco/`` applied to a copy. From release 2.0 on, ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/`` are release 1.1's: the RTL and model patches
were applied in place, the testbench is release 1.1's (release 1.0's bench
with ``eco/tb.patch``, reading its cases from ``tests/cases/``), the cases
were generated again by the patched model, and ``design.json`` lists the
eleven runs, ``+test=list_info`` among them. The reason for the RTL change
is release 1.1's function, ``LIST_INFO`` (interface specification,
*Registers*). The planted fault for ``LIST_INFO`` now patches
``rtl/config_regs.sv`` itself (``tests/faults/list_info_stale_peak.patch``).

Proof
-----

Run *fold*, on the commit that folds the sources, with the build folder
empty:

* The cases that the folded model writes equal, file for file, those that
  release 1.1's ``make eco1-src`` wrote into its copy (run *release-1.1c*),
  and so do the RTL files.
* Equivalence (``make equiv EQUIV_NETLIST=...``): the folded RTL against
  its synthesis, then that synthesis against release 1.1's routed netlist
  (``eco1/layout/saluda.v`` of run *release-1.1c*), register by register
  with ``scan_en`` held at 0. Both passed::

      equivalence: rtl pass
      Verdict: EQUIVALENT (exit 0): ... register by register, assuming inputs held at constants: scan_en=0
      equivalence: layout pass

* The bench and its checks by sign-off
  (``--only lock,design,bench,mutants,coverage,faults``)::

      PASS  lock         3 of 3 items passed
      PASS  design       14 of 14 items passed
      PASS  bench        15 of 15 items passed
      PASS  coverage     3 of 3 items passed
              note: lines: 100.0% by the design's own bench alone, which is what binds at a release
              note: branches: 100.0% by the design's own bench alone, which is what binds at a release
      PASS  mutants      2 of 2 items passed
              note: all: 93.3% by the design's own bench alone, which is what binds at a release
              note: control: 90.0% by the design's own bench alone, which is what binds at a release
      PASS  faults       2 of 2 items passed

The bars are 90% of lines and branches, and 85% and 70% of mutants.
Synthesis of the folded RTL gives 42,970 cells, as that of release 1.1's patched
copy did in run *release-1.1c* (its results file).

Earlier releases
----------------

``make release-1.0`` and ``make release-1.1`` export each release's commit
(7fd1c18 and d4a221b) with ``git archive`` into a folder of its own under
``build/releases/`` and build it there with that commit's make file and
sign-off configuration (``flow/releases.mk``). Release 1.1's target first
checks that the ECO's stage, patches and configuration in this repository
equal those of its release commit. The sign-off command compares the locked
limits only in the project's root, so its lock check has nothing to compare
in those folders.
