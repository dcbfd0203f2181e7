===================================================
T03: ``lashio_srp`` detailed route on the L07 lanes
===================================================

The top was placed on the lane views of L07 and taken through the clock
tree, global route and into detailed route (``make top-route``, 8 threads).
Global route had no overflow. Detailed routing did not converge, and the
run was stopped in its fifth iteration after 34 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6897.
   [INFO DRT-0199]   Number of violations = 2633.
   [INFO DRT-0199]   Number of violations = 2430.
   [INFO DRT-0199]   Number of violations = 1634.
   [INFO DRT-0199]   Number of violations = 1407.
       Completing 70% with 1387 violations.

Cause
=====

The first iteration was repeated on the saved global route with a marker
report. Of its 2,633 markers, 2,191 lie within 13 um of the die edge at
the three pin spans. The largest groups are listed in the following table.

=========================  =======  ==========================================
Place                      Markers  Main rules
=========================  =======  ==========================================
South edge, register port  1,148    M6 end-of-line keep-out (585), M5 spacing,
                                    M6 shorts, V5 and V6 cut spacing
East edge, results         675      M4 end-of-line keep-out, V4 cut spacing,
                                    M4 spacing
West edge, requests        324      M5 end-of-line keep-out, M4 spacing,
                                    M5 shorts between ``req_data`` bits
Band and hub               442      scattered, M2 and M3
=========================  =======  ==========================================

The pin plan packed each edge's pins from the middle of its span on the
densest tracks it offered: the 201 result pins on every second M4 and every
M6 track in the middle 8 um of the 12 um channel, the 75 request pins on
every second M4 and M6 track in the middle 4 um of the other channel, and
195 pins at a 0.096 um pitch on M5 along the band's south edge. Cells could
stand at the core edge, 1.08 um inside the pins, so each wire had to change
layer among its neighbours' vias.

Fix
===

The pins now take every third track of each layer and are spread over the
whole span: requests on M4 and M6, results on M2, M4 and M6, and the south
edge on M3 and M5. Placement blockages keep cells 2 um off each pin span.
Both are floorplan steps, so the top is placed again (T04).

Not judged: the timing and hold of this run after the tree, which T02
recorded for the lanes of L06.
