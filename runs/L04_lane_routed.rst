=========================================
L04: ``srp_lane`` routed to its GDS
=========================================

With two rows between the SRAMs of each column (L03), the partition was
placed and taken through the clock tree, global route, detailed route,
fill and final stages again (commit 84a0272, ``make lane-abstract``,
8 threads). Detailed routing converged in 9.7 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0199]   Number of violations = 99.
   [INFO DRT-0199]   Number of violations = 0.

The final stage report, read by ``flow/lib/report_stage.tcl`` with the
extracted parasitics of the routed lane, gives:

.. code-block:: text

   setup WNS slow      59.4 ps
   hold  WNS slow      38.5 ps
   setup WNS fast      161.9 ps
   hold  WNS fast      11.6 ps
   clock clk     slow  insertion 225.6 / 236.3 / 256.4 ps (min / mean / max), skew 30.7 ps, 1386 registers
   clock clk     fast  insertion 131.0 / 139.2 / 150.8 ps (min / mean / max), skew 19.8 ps, 1386 registers

The table compares the last two runs.

==========================  ==================  ==================
Figure                      L03                 L04
==========================  ==================  ==================
Setup WNS slow              +18.6 ps (GRT)      +59.4 ps (final)
Hold WNS fast               +14.3 ps (GRT)      +11.6 ps (final)
Router markers              3, stuck            0
Utilization                 54.6 %              54.6 %
==========================  ==================  ==================

The GDS and the lane's LEF and Liberty views (slow, typical and fast, one
corner per session) were written from this database. Not run at this
point: the sign-off command on the routed lane, IR drop, and the top's
back end with these views.
