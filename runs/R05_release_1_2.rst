======================================================
R05: release 1.2, make signoff with both grades
======================================================

Commit 8253e01 was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` was run once (NUM_CORES 8, the
default). It built the 1.25 GHz lane and top, the late change and the
reassembled top, then the grade's lane and top, and ran the own checks of
every design and the sign-off command with the release bars on all six
configurations. This is the first release run with the grade's corrected
limits and without the power stand-in. The run started at 03:28 and ended
at 07:02 UTC (214 min). The step summary is shown in the following
listing.

.. code-block:: text

   STEP top_flow PASS
   STEP lane_signoff PASS SIGNOFF PASS srp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STEP lane_eco_signoff PASS SIGNOFF PASS srp_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   STEP eco_top PASS
   STEP own_checks PASS 10 own checks passed, 0 failed
   STEP top_signoff PASS SIGNOFF PASS lashio_srp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   STEP own_checks_eco PASS 12 own checks passed, 0 failed
   STEP top_eco_signoff PASS SIGNOFF PASS lashio_srp-eco: 31 passed; not applicable: antenna, rebuilt, faults
   STEP grade_lane_flow PASS
   STEP grade_lane_signoff PASS SIGNOFF PASS srp_lane_1g4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STEP grade_top_flow PASS
   STEP top_views PASS
   STEP own_checks_1g4 PASS 12 own checks passed, 0 failed
   STEP grade_top_signoff PASS SIGNOFF PASS lashio_srp_1g4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Times of the steps: the lane to its views 12 min; the top's flow 64 min,
beside it the lane's sign-off (8 min) and the late change with its
sign-off (16 min); the two top sign-off runs 19 min side by side; the
grade's lane 13 min; the grade's top to its views 77 min, beside it the
grade lane's sign-off (8 min); the grade top's sign-off 23 min beside
its own checks.

1.25 GHz design
---------------

The four configurations of release 1.0 give SIGNOFF PASS with the release
bars. Every figure in each run's report equals that of R03 (100, 105, 108
and 113 figures compared), so the main figures are those of the README
and of R02, as listed in the following table.

===================  ===========  ===========  ============  ============
Figure               lane         lane, ECO    top           top, ECO
===================  ===========  ===========  ============  ============
Setup slack (SS)     +32.7 ps     +32.7 ps     +17.4 ps      +17.4 ps
Hold slack (FF)      +9.6 ps      +9.1 ps      +0.7 ps       +0.7 ps
Clock skew (SS)      50.8 ps      50.9 ps      56.9 ps       56.9 ps
Static IR drop       0.351%       0.351%       1.597%        1.598%
Power                44.2 mW      44.2 mW      232.7 mW      232.7 mW
Mutants caught       29, 20       29, 20       30, 20        30, 20
===================  ===========  ===========  ============  ============

The own checks pass 10 of 10 before the change and 12 of 12 after it,
with flat timing at func slow setup +17.4 ps top and +25.1 ps in the
lanes, and func fast hold +0.7 ps top. The final DEF files of the lane,
the top, the changed lane and the reassembled top equal those of R03
apart from the date line, so the top's routed database and the late
change's, which R03 could compare with R02 by figures only, are now
compared in full with R03.

The grade
---------

Both grade levels give SIGNOFF PASS with the release bars, with the
command's own power and drop checks. Every figure in each report equals
that of K08 (100 and 108 figures compared), and the main ones are listed
in the following table.

=====================  ==============  ==============
Figure                 ``srp_lane``    ``lashio_srp``
=====================  ==============  ==============
Setup slack (SS)       +10.0 ps        +4.8 ps
Hold slack (FF)        +4.9 ps         +0.8 ps
Clock skew (SS)        38.4 ps         57.4 ps
Port skew (func SS)    22.9 ps         21.7 ps
Clock slew (TT)        29.9 ps         47.7 ps
Mutants caught         29/30, 20/20    30/30, 20/20
Coverage               100%, 100%      99.3%, 99.1%
Power                  33.74 mW        176.74 mW
Static IR drop         0.3925%         1.217%
=====================  ==============  ==============

The own checks of the grade pass 12 of 12, with flat timing at func slow
setup +21.8 ps top and +10.0 ps in the lanes and func fast hold +0.8 ps
top and +11.7 ps in the lanes, SLVT at 1.3% and 4.2%, and both LEF views
equal to the 1.25 GHz ones built in this run. The grade lane's and grade
top's final DEF files equal those of R03 apart from the date line. The
grade's lane and its sign-off ran in the order that commit 8e35634 set,
so the grade lane's run found its sources this time.

Every run of the command passed its record check, which holds the main
figures within 2% of ``runs/signoff.csv``, now with the grade's power
figures of K08. ``--record`` was not given.

``make handoff`` then ran in the same folder and wrote ``build/handoff``
and ``build/handoff_1g4``, 22 views and their SHA-256 sums in each. Their
Liberty, LEF and netlist files equal those of R03. The SDC and SPEF files
differ from R03's in the date line, which was read for the grade's top
SDC and lane SPEF only. The GDS files differ in 744 to 1,278 bytes each,
which were not traced to their records, and no layout comparison of the
GDS files was run.
