Trial synthesis and the lane count
==================================

The first synthesis of the full design ran at the planned 32 lanes, from the
commit that added the pursuit (f6bf225), with the project's synthesis script
at the slow corner and the functional constraints. The same script, with the
lane count set to 24 in a copy, gave the second count.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Buffers
     - Cells without buffers
     - Registers
     - Cell area (um2, macros included)
     - Worst slack before repair (ns)
   * - 32
     - 46,078
     - 1,876
     - 44,202
     - 8,818
     - 1,578,401
     - -1.00
   * - 24
     - 42,305
     - 2,025
     - 40,280
     - 7,996
     - 1,507,741
     - -1.10

Both counts lie above the planned 32,000 cells. The pursuit alone takes about
18,900 cells: its eight 22 x 8 multipliers, shifters and subtractors, four
magnitude units and the 16-entry tap list are what the architecture asks for.
The lane count is therefore set to 24, the allowed value nearest 32,000 cells.
The profile then takes 11 passes of 384 cycles (4,224 cycles), and the worst
estimate latency measured on the model's cases was 5,447 cycles (5,464 after
the timing fixes of commit 20c4786), within the 6,000-cycle limit.

The slack before repair is computed with ideal clocks and wires by fan-out;
the synthesis estimate of the layout meets the clock with 0.13 ns to spare.
The worst paths are the magnitude stages of the profile writeback and of the
pursuit slices.
