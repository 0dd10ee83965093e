Clock tree of release 2.0
=========================

Release 1.1's tree was laid by hand: a trunk from the ``clk`` pin to the
middle of the lane band, tier branches, taps of about 256 ungated registers,
the builder's subtrees below each gate and tap, and delay cells in front of
the early subtrees that bring every subtree to the latest one's mean
arrival. The registers sat 13 to 19 levels below ``clk``, and a tap's
registers passed through three to six delay cells and ``buf_2`` cells
before their subtree. The builder's subtrees also strung ``buf_16`` cells
with a fanout of two or three.

Four trials built the tree at the clock-tree stage on the same placement,
and a measuring script read each checkpoint with the flow's estimated wires
at slow. Power is the layout tool's at slow with a uniform activity of 0.1,
which leaves the gates' enables out, so it compares the trees and is no
workload figure.

.. list-table:: Clock tree by trial, clock-tree stage, slow corner
   :header-rows: 1

   * - Run
     - RTL
     - Tree
     - Register arrivals (ns)
     - Spread (ns)
     - Clock cells (buffers and delay cells)
     - Hold cells
     - Clock network (mW)
     - Setup WNS (ns)
   * - cts-1.1a
     - 1.1
     - hand-laid, balanced by delay cells
     - 3.115 to 3.282
     - 0.167
     - 2,526
     - 655
     - 38.1
     - +0.405
   * - cts-1.1b
     - 1.1
     - builder, whole ``clk``
     - 2.303 to 2.650
     - 0.347
     - 2,172
     - 849
     - 23.7
     - +0.111
   * - cts-a
     - 2.0
     - hand-laid, balanced by delay cells
     - 4.093 to 4.496
     - 0.403
     - 2,754
     - 1,665
     - 42.9
     - -0.013
   * - cts-b
     - 2.0
     - builder, whole ``clk``, SRAM gates hung at the clock lead
     - 2.085 to 2.306
     - 0.221
     - 2,269
     - 270
     - 26.2
     - +0.394

With 28 more gates the hand-laid tree got worse: every gate is a head whose
subtree the balance pads to the latest one, and the latest came out at
4.2 ns. The builder balances the branches behind the gates against the rest
of the tree and uses ``buf_2`` to ``buf_8`` near the leaves. In cts-1.1b
the SRAM gates were hung in one pass, and their leads spread from 0.1 to
0.8 ns, which put most of its hold cells on SRAM inputs. cts-b hung them in
two passes, and the leads came out at 0.59 to 0.91 ns.

The builder's tree became ``flow/cts.tcl``. The trials ran an earlier form
of it, which picked the SRAM gates' nets among every clock buffer. In cts-b
two of them went onto ``pclk`` and below a register gate, which the design
review of release 2.0 found (R2-1); the stage now picks only among the
buffers of the ``clk`` tree above the register gates. The figures of the
release's own tree are in the release record.
