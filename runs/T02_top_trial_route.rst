==========================================================
T02: ``lashio_srp`` trial through global route, L06 lanes
==========================================================

The top was placed on the lane views of L06 and taken through the clock
tree and global route (``make top-grt``, 8 threads), to find the top's own
problems while the lane was rebuilt for its IR drop. Detailed routing was
then started on a copy of the work folder and stopped in its second
iteration, to free the cores for the run on the final lane (T03).

Placement read -21.4 ps (TNS -263.9 ps) at the slow corner, and the
floorplan check passed 59 of 59 items. After the tree the hook put six
BUFx12 at the root of the top's tree to meet the lanes:

.. code-block:: text

   [INFO FLW-0938] u_lane2: clock pin at 244.9 ps through 1 buffers, its registers at 461.4 ps, the top's at 321.0 ps
   [INFO FLW-0939] clk: 6 buffers at the root of the top's tree, its registers at 436.6 ps, the lanes' at 430.3 ps
   [INFO RSZ-0032] Inserted 3873 hold buffers.

Most hold buffers went on scan links (``SI`` pins) between clock-gate
branches. Global route had no overflow (15.0% usage, 1.8% on M7):

=====================  ==================  ==================
Figure                 After the tree      Global route
=====================  ==================  ==================
Setup WNS slow / fast  +0.7 / +157.2 ps    +0.2 / +143.3 ps
Hold WNS slow / fast   +15.9 / +14.6 ps    +33.9 / +15.0 ps
Insertion, slow        441.9 ps mean       454.5 ps mean
Skew, slow / fast      66.2 / 38.1 ps      66.9 / 39.9 ps
Cells                  20,343              20,733
Utilization            82.1 %              82.1 %
=====================  ==================  ==================

Detailed routing opened with 7,419 markers after 20 minutes on 6 shared
threads, and had come down to 3,420 at 80% of the second iteration when it
was stopped. No cause of trouble was seen in that time.
