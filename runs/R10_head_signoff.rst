=========================================================
R10: clean make signoff, SIGNOFF PASS at six configurations
=========================================================

Commit f9859c8 (R08's design with the scan inputs' route ECO margin and
the bench's assertion control) was cloned into a new folder with an empty
``build/``, and ``make signoff SIGNOFF_FLAGS=--record`` was run once
(NUM_CORES 8). It started at 18:14 UTC and ended at 19:51 (97 min). The
step summary is shown in the following listing.

.. code-block:: text

   STEP grade_source PASS
   STEP top_flow PASS
   STEP lane_signoff PASS SIGNOFF PASS srp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   STEP lane_eco_signoff PASS SIGNOFF PASS srp_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   STEP eco_top PASS
   STEP own_checks PASS 10 own checks passed, 0 failed
   STEP top_signoff PASS SIGNOFF PASS lashio_srp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   STEP own_checks_eco PASS 12 own checks passed, 0 failed
   STEP top_eco_signoff PASS SIGNOFF PASS lashio_srp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   STEP grade_lane_flow PASS
   STEP grade_lane_signoff PASS SIGNOFF PASS srp_lane_1g4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   STEP grade_top_flow PASS
   STEP top_views PASS
   STEP own_checks_1g4 PASS 12 own checks passed, 0 failed
   STEP grade_top_signoff PASS SIGNOFF PASS lashio_srp_1g4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check renewed each configuration's figures in
``runs/signoff.csv`` instead of judging them, and the file that the run
wrote was committed after it. The release bars were not applied.

Results
-------

The lane's final DEF equals R07's and R08's apart from the date line, and
its figures equal R07's. The top's route ECO put in 44 delay cells, with
the scan inputs' paths now among its endpoints, and buffered
``lane_out_data[159]`` as in R08. The main figures
are listed in the following table, with R08 where it differs.

=========================  ==========  ==========  ==========  ==========
Figure                     top         top, ECO    grade lane  grade top
=========================  ==========  ==========  ==========  ==========
Setup slack (SS)           +26.8 ps    +26.8 ps    +3.3 ps     +13.9 ps
Hold slack (FF)            +4.9 ps     +4.9 ps     +8.8 ps     +6.6 ps
Clock skew (SS)            58.7 ps     58.7 ps     39.3 ps     61.2 ps
Clock slew (TT)            39.2 ps     39.2 ps     28.1 ps     37.0 ps
Static IR drop             1.592%      1.593%      0.392%      1.210%
Power                      230.85 mW   230.90 mW   33.55 mW    175.25 mW
Hold cells (resizer, ECO)  834, 44     --          281, 3      752, 45
=========================  ==========  ==========  ==========  ==========

Flat timing, from the own checks:

.. code-block:: text

   1.25 GHz func slow  setup: top WNS 25.5 ps, lane WNS 101.3 ps
   1.25 GHz func fast  hold: top WNS 4.9 ps, lane WNS 8.6 ps
   1.4 GHz func slow   setup: top WNS 13.9 ps, lane WNS 26.6 ps
   1.4 GHz shift fast  hold: top WNS 0.6 ps (u_merge.cache_corrected[3]), lane WNS 8.8 ps

R08's miss at ``scan_in[19]`` is gone. The grade's smallest flat hold
margin, +0.6 ps at the top, lies on a path into the result merge, which
the top's own sign-off times at +6.6 ps or more. The cause of that
difference was not read. Gate simulation passed at every level
with the bench's assertion control.

The hold cells were counted by ``scripts/hold_buffers.tcl`` on the four
final databases, without timing (the count mode).

Not run
-------

``make handoff`` and the release run (``--release``) were not run on this
build. The late change's scripts were run as part of the flow; no ECO or
metal-change script became unneeded.
