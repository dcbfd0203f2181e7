=====================================
P01: First placement of ``srp_lane``
=====================================

The partition was synthesized at full size with five cache ways and taken
through floorplan, scan insertion, power grid, global placement, resizing
and detailed placement at 8 threads, in about 5.5 minutes (commit 551a513,
``make lane-place``).

Synthesis mapped 4,762 cells against an estimate of 20,000. The first
attempt let ABC choose SLVT freely, and 31 to 36% of the cells came out
SLVT, above the 28% cap. Synthesis now maps to LVT and RVT only, and later
repair may still choose SLVT. The outline was derived again from the real
count at 52% starting utilization (specification, section 7.1).

The placed report at the slow corner, with scan flops, clock gates, 5% OCV,
10% SRAM derate and uncertainty, reads:

.. code-block:: text

   setup WNS slow      46.2 ps
   setup TNS slow      0.0 ps
   cells               5198
   utilization         53.3 %
   cells SL            0 (0.0 %)
   Worst path into *member_index*   664.1   slack (MET)
   Worst path into *out_data*       161.8   slack (MET)

The worst endpoint is a scan-out port path. The worst path between
registers (+110 ps) is the cache tag compare and way select. The member
select that drives the SRGB SRAM address has 664 ps of slack, so the
precomputed member indices removed the long path of finding R8. Both SID
type bits and the 20-bit index are registers at the last stage (finding
R6). The floorplan check passed 42 of 42 items, among them the two 10.8 um
SRAM pin channels (finding R7).

A bad input was tried once: a copy with the second cache column moved 3 um
west failed the check with a pin channel of 7.82 um against the 9.0 um
minimum.

Not run: clock tree, routing, IR drop and every sign-off check after
placement.
