=============================================
L07: ``srp_lane`` with M5 straps at 2.7 um
=============================================

With the M5 straps at half their former pitch (S03), the partition was
built again from the floorplan (``make lane-abstract``, 6 threads, 27
minutes beside the top's runs). The floorplan check passed, and placement,
the tree, global route (no overflow) and detailed route (1540, 143, 111, 3,
0 markers) went as before. The final database reads, with extracted
parasitics:

.. code-block:: text

   setup WNS slow      51.7 ps
   hold  WNS slow      38.9 ps
   setup WNS fast      161.4 ps
   hold  WNS fast      10.8 ps
   clock clk     slow  insertion 202.1 / 238.7 / 270.0 ps (min / mean / max), skew 68.0 ps, 1386 registers
   clock clk     fast  insertion 118.9 / 140.7 / 160.2 ps (min / mean / max), skew 41.4 ps, 1386 registers

The sign-off run on it (S04) passed every check it judges, and the drop fell
from 0.82% to 0.35% (2.2 mV).

======================  ===============  ===============
Figure                  L06 / S03        L07 / S04
======================  ===============  ===============
Setup slack (sign-off)  +58.7 ps         +51.7 ps
Hold slack (sign-off)   +10.4 ps         +11.1 ps
IR drop, worst rail     0.82 %           0.35 %
Clock skew (sign-off)   30.7 ps          68.0 ps
Port skew (sign-off)    not recorded     29.8 ps
Cell area               1087.0 um2       1089.8 um2
Utilization             54.6 %           55.1 % (sign-off)
======================  ===============  ===============

The skew between the clock-gate branches grew from 31 to 68 ps with the new
placement. Setup and hold still pass at every corner, and the port-path
registers stay within 29.8 ps of the mean arrival, against the 40 ps (5% of
the period) that the clocks check allows.
