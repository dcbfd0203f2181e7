======================================================
R03: release 1.1, make signoff with both grades
======================================================

Commit 4d7cd49 was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` was run once (NUM_CORES 8, the
default). It built the 1.25 GHz lane and top, the late change and the
reassembled top, then the grade's lane and top, ran the own checks of
every design and the sign-off command with the release bars on all six
configurations, and ran the grade's power stand-in. The run started at
23:38 and ended at 02:47 UTC (188 min, 8.9 GB peak). The step summary is
shown in the following listing.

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
   STEP grade_lane_signoff FAIL exit 1 SIGNOFF FAIL srp_lane_1g4 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record
   STEP grade_top_flow PASS
   STEP top_views PASS
   STEP own_checks_1g4 PASS 12 own checks passed, 0 failed
   STEP grade_top_signoff FAIL exit 1 SIGNOFF FAIL lashio_srp_1g4 (not signed off): 27 passed; failed: power, ir, levels
   STEP power_1g4 PASS

Times of the steps: the lane to its views 11 min; the top's flow 59 min,
beside it the lane's sign-off (7 min) and the late change with its
sign-off (13 min); the two top sign-off runs 18 min side by side; the
grade's lane 11 min; the grade's top to its views 61 min, beside it the
grade lane's sign-off; the grade top's sign-off 17 min beside its own
checks (3 min); the power stand-in 5 min.

1.25 GHz design
---------------

The four configurations of release 1.0 give SIGNOFF PASS with the release
bars, and each main figure equals the one that the README takes from
S07, E03, S12 and E06 (and that R02 gave), as listed in the following
table.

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

The own checks pass 10 of 10 before the change and 12 of 12 after it,
with flat timing at func slow setup +17.4 ps top and +25.1 ps in the
lanes (+25.3 ps after the change) and func fast hold +0.7 ps top and
+9.6 ps in the lanes (+9.5 ps after the change), as in R02. The lane's
final DEF equals that of K06 (itself equal to the rebuild of 8a4804d)
apart from the date line, and the top's placed database is byte-equal to
that of K06. The top's routed DEF and the late change's were not compared
with those of R02, whose databases were no longer on the machine; their
sign-off figures are the same.

The grade
---------

The grade lane's sign-off failed its design, bench, coverage, mutant,
gate-simulation and record checks on a missing file:

.. code-block:: text

   error run: the design's files: there is no file build/grade_1g4/src/rtl/common/srp_config_pkg.sv

The grade's design description names the grade's source copy, which
``make grade-source`` writes. In the earlier builds that copy existed
already; from an empty ``build/`` the step ran beside the grade top's
flow, which makes the copy, and started before it. Commit 8e35634 makes
``grade-lane`` depend on ``grade-source``. The same sign-off command was
then run again on the same databases, with the copy in place:

.. code-block:: text

   SIGNOFF FAIL srp_lane_1g4 (not signed off): 27 passed; failed: power, ir

The grade top's run read that second lane run in its ``levels`` check.
Both grade levels fail only the checks that the pending list holds as
faults of the command (``power`` and ``ir`` stop on the locked
``macro_mw`` of 0.0, and ``levels`` then finds the lane's run not
passed); with the release bars a pending row does not count, so the
verdict is FAIL instead of the OPEN of K05. Every other check passes, and
each figure equals that of K05:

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
Power (stand-in)       33.7 mW         176.7 mW
IR drop (stand-in)     0.393%          1.22%
=====================  ==============  ==============

The own checks of the grade pass 12 of 12 (flat timing func setup
+21.8 ps top and +10.0 ps in the lanes, hold +0.8 and +11.7 ps; SLVT 1.3%
and 4.2%; both LEF views equal to the 1.25 GHz ones built in this run).
The grade lane's and grade top's final DEF files equal those of K02 and
K04 apart from the date line.

Every run of the command in R03 but the grade lane's first passed its
record check, which holds
the main figures within 2% of ``runs/signoff.csv``. ``--record`` was not
given, so the recorded figures stay those of the earlier runs.

Run R04 checks the fix from a clean checkout of 8e35634: ``make
grade-lane`` made the source copies and the grade's lane in 11 min, and
the grade lane's sign-off with the release bars (6 min) then gave the 27
passed and the two failed checks above. Its final DEF equals that of K02.

``make handoff`` then ran in the same folder in 2 min, writing the views
of the late change's lane and top (their Liberty, netlist and SPEF views
first) into ``build/handoff`` and those of the grade into
``build/handoff_1g4``, 22 files and their SHA-256 sums in each. The
grade's functional SDC files carry the 714 ps clock, the others 800 ps.

Not run here: ``make signoff`` was not repeated end to end at 8e35634;
only the grade lane's targets and sign-off were (R04).

Correction (run K08). The grade's ``power`` and ``ir`` failures in R03
and R04 came from the ``macro_mw`` entries of 0.0 in the grade's limits,
which the command refuses because an addition must be above zero, and not
from a fault of the command. The limits were corrected, and the grade
signs off at both levels with the command's own figures (K08).
