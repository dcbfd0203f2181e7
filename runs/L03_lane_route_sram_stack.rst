==================================================
L03: ``srp_lane`` routed to three SRAM markers
==================================================

The trunk rule was limited to M6 (L02) and the partition was run again from
the clock tree (``make lane-abstract``, 8 threads). Global route was clean
and timing met at both corners:

.. code-block:: text

   setup WNS slow      18.6 ps
   hold  WNS slow      38.5 ps
   setup WNS fast      143.9 ps
   hold  WNS fast      14.3 ps
   clock clk     slow  insertion 211.1 / 252.7 / 270.2 ps (min / mean / max), skew 59.2 ps, 1386 registers
   clock clk     fast  insertion 124.1 / 148.3 / 160.7 ps (min / mean / max), skew 36.6 ps, 1386 registers

Detailed routing now converged in 11 minutes to three markers, against 72
after 45 minutes in L02, and then held them for 40 iterations:

.. code-block:: text

   Start 0th optimization iteration.     Number of violations = 1632.
   Start 1st optimization iteration.     Number of violations = 156.
   Start 2nd optimization iteration.     Number of violations = 76.
   Start 5th stubborn tiles iteration.   Number of violations = 3.
   Start 42nd guides tiles iteration.    Number of violations = 3.

Cause
=====

All three are M4 spacing markers at y = 60.91 um, one in each column of two
stacked cache SRAMs:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_way0.u_cache_way0.u_macro net:g_way1.u_cache_way1.read_data\[0\]
     bbox = (17.7760, 60.9120) - (17.8000, 60.9600) on Layer M4

The SRAMs of a column were abutted. The lowest read data pin of the upper
SRAM lies on its bottom edge, right against the M4 obstruction of the SRAM
below, so no wire can reach it without breaking spacing. The router cannot
mend that, and the first full run had shown the same three places.

Fix
===

The run was stopped. The floorplan leaves two rows (0.54 um) between the
SRAMs of a column, and the partition is placed and routed again (L04).

==========================  ==============================
Figure                      L03
==========================  ==============================
Setup WNS slow / fast       +18.6 / +143.9 ps (global route)
Hold WNS slow / fast        +38.5 / +14.3 ps (global route)
Overflow                    0
Router markers              3, stuck
Insertion delay, slow       252.7 ps mean, 59.2 ps skew
Utilization                 54.6 %
==========================  ==============================
