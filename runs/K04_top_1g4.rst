=============================================
K04: ``lashio_srp`` at the 1.4 GHz grade
=============================================

The grade's top was built with both grade patches (run K03) on the lane
of K02: ``make GRADE=1g4 top-final``, 8 threads, from placement to the
final database in about 100 minutes with one restart of the tree stage,
with the released top's scripts and pins at a 714 ps period. The stage reports of the flow (slow corner setup,
fast corner hold) are listed in the following table.

===================  ==========  ==========  ==========  ==========
Stage                Setup WNS   Setup TNS   Hold WNS    Note
===================  ==========  ==========  ==========  ==========
Placement (ideal)    -46.7 ps    -5.4 ns     --          policy words worst
Clock tree, repair   -25.0 ps    -60.6 ps    +16.7 ps    4 endpoints
Global route         -24.9 ps    -57.5 ps    +15.2 ps    no overflow
Final, extracted     +4.8 ps     0.0 ps      +0.8 ps     --
===================  ==========  ==========  ==========  ==========

The setup misses after the tree were the request port's write slot and
access state registers. With propagated clocks the port budget counts
from the mean arrival at the registers (421.5 ps), and these registers
sit on the tree's earliest branch (394 ps), which costs them about 27 ps;
with ideal clocks the same path had +47.0 ps at global route. Extraction
gave the rest back, as on the released top (setup came out 20 to 45 ps
better than at global route).

Hold repair after the tree stopped the first run of this stage:

.. code-block:: text

   [INFO RSZ-0046] Found 4094 endpoints with hold violations.
        3380 |       0 |    3606 |            0 |    +0.4% | -50.585 | -410.956 | u_list.stage6_word[11]$_DFF_P_/SI

as in attempt 1 of K03 (``[ERROR RSZ-0060] Max buffer count reached`` at
4,689 buffers). The scan inputs of the list word registers sit on flops
whose outputs also feed the list word's syndrome, and 658 cells went to
SLVT in the setup repair, against 165 at 1.25 GHz. The grade's top gives
the repair ``-max_buffer_percent 50`` (``POST_CTS_REPAIR_ARGS``, empty
for every other run); it then inserted 5,253 hold buffers and met the 20
ps margin at every endpoint (+20.0 ps). The released top took 832.

Correction (run K07). The released top's 832 counts only the buffers
after its repair restarted the counter. Its tree database holds 4,977, and
the final databases hold 5,245 (released) and 5,496 (grade) hold buffers,
about 70% of them for the 20 ps margin.

Detailed routing converged in five iterations (4998, 514, 371, 2, 0
markers). The route ECO buffered one clock pin 65.7 um from its leaf
(``u_list.lane_valid[0]``) and delayed two scan inputs for hold. The
final top has 22,749 cells, 957 of them SLVT (4.2%), at 82.3%
utilization of the band's rows. Its tree has 416.3 ps of mean insertion
and 57.4 ps of skew at the slow corner (254.1 ps and 34.6 ps at the
fast corner), over 3,491 registers.

The layout picture is ``doc/images/lashio_srp_1g4_routed.png``.
