==================================================
T07: ``lashio_srp`` with the SRAMs joined first
==================================================

T07 took the placement of T06 and built the tree again with the SRAMs
joined to it before the gate branches were balanced, so that the branches
were balanced with the SRAM wires on them (6 threads for the tree and
global route, 8 for routing). It was judged against T06 and not taken.

The SRAMs then joined nets of the tree builder's own macro tree, and no
gate chain carried an SRAM load. The branches still ended up to 40 ps
apart after the tree stage: the ungated registers (mean 410.1 ps) and the
list stage 7 gate (416.1 ps, which needed no chain) against 424 to 449 ps
for the rest, because the chains stand on their gates until they are
legalized. A second pass on the legalized placement was tried in a copy
of this run (T08) and stopped, because the library names a chain by its
pin and index, and the second chain at a gate met the name of the first
(``invalid command name "NULL"`` from the cell that was not created).

The chain names were cleaned on the global-route database by the same
procedure as in T06 before routing. Detailed routing converged in six
iterations (5329, 595, 328, 12, 4, 4, 0 markers). The figures of T06 and
T07 are compared in the following table.

=====================  ================  ================
Figure                 T06               T07
=====================  ================  ================
Skew, tree stage       77.1 ps           51.0 ps
Skew, global route     81.0 ps           60.0 ps
Setup WNS, global      -11.1 ps          -6.1 ps
Setup WNS, final       +17.4 ps          +22.0 ps
Hold WNS fast, final   +10.4 ps          +6.8 ps
Skew, final            57.0 ps           47.3 ps
Max slew violations    0                 2
=====================  ================  ================

T07 left two pins of one net over the slew limit after extraction:

.. code-block:: text

   place3852/A                           320.00  336.24  -16.24 (VIOLATED)
   _17435_/Y                             320.00  330.96  -10.96 (VIOLATED)

T06 met every limit of the flow's final report, so the top went on from
T06, and the SRAM order of T07 is not in the committed hook.
