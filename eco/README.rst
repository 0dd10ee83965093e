Functional ECO 1
================

Release 1.1 adds the read-only register ``LIST_INFO`` at 0x03C (interface
specification, *Registers*) to the signed-off layout of release 1.0. Every
change for 1.1 was a patch in this folder, applied to a copy of release
1.0's sources. From release 2.0 on, ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` hold the patched sources, and the patches, the ECO stage
and ``signoff/saluda_eco1.toml`` stay here as the record of release 1.1.
``make release-1.1`` rebuilds that release from its release commit.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl.patch``
     - ``config_regs.sv``: 26 registers for ``TAPS``, ``DETECTED`` and
       ``PEAK``, loaded in the cycle after a list's last transfer, and a read
       bypass that returns the list's own figures in that cycle; 0x03C
       becomes a register address. ``saluda.sv``: the list-done pulse, the
       header word's fields and tap 0's magnitude wired to the registers
   * - ``model.patch``
     - The model gives ``LIST_INFO`` for every list, and the case generator
       writes it into ``NAME_info.hex``; a new case ``fade``
   * - ``tb.patch``
     - The testbench reads ``LIST_INFO`` after every list of every run and
       checks it against the model, and the run ``+test=list_info`` holds the
       directed cases
   * - ``design_eco1.json``
     - The design description of the patched copy, for the ECO's sign-off
       configuration ``signoff/saluda_eco1.toml``

In release 1.1's tree, ``make eco1-src`` copies ``rtl``, ``model``, ``tb``, ``tests`` and
``constraints`` to ``build/eco1/src``, applies the patches in name order
and generates the cases again with the patched model. ``make eco1`` then
synthesizes the copy, writes the functional patch between the two netlists
(``flow/eco_patch.py``) and runs the ECO stage ``flow/eco1.tcl`` on the
routed database of release 1.0. ``runs/eco1.rst`` records the run.
