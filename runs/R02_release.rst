=====================================================
R02: release 1.0, make signoff from a clean checkout
=====================================================

Commit 7f8c6f6 was cloned into a new folder, with an empty ``build/`` and
an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release`` was run once
(NUM_CORES 8, the default). It built the lane, its views, the top, the
changed lane and the reassembled top from the committed files, ran the
own checks at both levels before and after the change, and ran the
sign-off command with the release bars on all four configurations. The
run started at 03:28 and ended at 06:19 UTC (170 min); ``make handoff``
then built every view in 4 min. The step summary of the run is shown in
the following listing.

.. code-block:: text

   STEP top_flow PASS
   STEP lane_signoff PASS SIGNOFF PASS srp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STEP lane_eco_signoff PASS SIGNOFF PASS srp_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   STEP eco_top PASS
   STEP own_checks PASS
   STEP top_signoff PASS SIGNOFF PASS lashio_srp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   STEP own_checks_eco PASS
   STEP top_eco_signoff PASS SIGNOFF PASS lashio_srp-eco: 31 passed; not applicable: antenna, rebuilt, faults

At commit 7f8c6f6 the summary printed the bench run's verdict (SIGNOFF
PARTIAL, one check) beside each own-check step; it is left out of the
listing, and the summary now counts the own checks instead. The own
checks' logs give 10 of 10 passed before the change and 12 of 12 after
it, with flat timing at func slow setup +17.4 ps top and +25.1 ps in the
lanes (+25.3 ps after the change), func fast hold +0.7 ps top and +9.6 ps
in the lanes (+9.5 ps after the change).

Times of the steps: lane to its three views 22 min; the top's flow 105
min (03:50 to 05:35), beside it the lane's sign-off (13 min) and the
change on the routed lane with its sign-off (24 min); the reassembled top
1.5 min; both own-check steps 5 min side by side; the two top sign-off
runs 37 min side by side at six cores each.

Main figures of the release run, each the same as the figure that the
README took from S07, E03, S12 and E06, are listed in the following
table. Every release run passed its record check against
``runs/signoff.csv``.

===================  ===========  ===========  ============  ============
Figure               lane         lane, ECO    top           top, ECO
===================  ===========  ===========  ============  ============
Setup slack (SS)     +32.7 ps     +32.7 ps     +17.4 ps      +17.4 ps
Hold slack (FF)      +9.6 ps      +9.1 ps      +0.7 ps       +0.7 ps
Clock skew (SS)      50.8 ps      50.9 ps      56.9 ps       56.9 ps
Port skew (func SS)  23.6 ps      24.4 ps      24.7 ps       24.7 ps
Clock slew (TT)      29.2 ps      29.2 ps      47.5 ps       47.5 ps
Static IR drop       0.351%       0.351%       1.597%        1.598%
Power                44.2 mW      44.2 mW      232.7 mW      232.7 mW
Mutants caught       29, 20       29, 20       30, 20        30, 20
Coverage             100%, 100%   --           99.3%, 99.1%  --
===================  ===========  ===========  ============  ============

The routed databases reproduce the signed-off ones: the final DEF of the
lane, of the changed lane and of the top equal those of L08, E03 and T09
apart from their date lines, and the hand-off netlist, LEF and Liberty
views of the top equal those written from T09 at commit 7f8c6f6.

Commit 7f8c6f6 also writes the top's timing views without the port
driver of its functional SDC. Compared with the views written with it
from T09, the top's arcs moved by up to 28 ps at the slow corner and 12
ps at the fast corner; the sign-off runs do not read those views.

Not run here: the sign-off runs were not repeated with ``signoff run
--release`` after ``make signoff``, because the runs of ``make signoff``
were themselves the release runs on the same databases.
