==========================================================
R07: the register-port mend, make signoff with both grades
==========================================================

Commit 5a21bef (the register-port mend of 4f8c62e, the documents of
639c9bb and the recorded top slack of R06) was cloned into a new folder
with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release`` was
run once (NUM_CORES 8). It started at 00:19 UTC and ended at 03:43 (204
min, exit status 2), beside the grade steps of
R06 until 01:36. The step summary is shown in the following listing.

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
   STEP own_checks_1g4 FAIL exit 2 9 own checks passed, 3 failed
   STEP grade_top_signoff FAIL exit 1 SIGNOFF FAIL lashio_srp_1g4 (not signed off): 28 passed; failed: slack, record

Times of the steps: the lane to its views 15 min; the top's flow 64 min,
beside it the lane's sign-off (8 min) and the late change with its
sign-off (18 min); the two top sign-off runs 21 min side by side; the
grade's lane 15 min; the grade's top to its views 64 min, beside it the
grade lane's sign-off (8 min); the grade top's sign-off beside its own
checks (20 min).

1.25 GHz design
---------------

The lane, the changed lane and both tops give SIGNOFF PASS with the
release bars. Every figure in the four reports equals that of R06 (101,
106, 109 and 114 figures compared) except the bench's simulation time,
and the final DEF files of the lane, the top, the changed lane and the
reassembled top equal R06's apart from the date line. The lane's figures
equal H02's. The main figures are listed in the following table.

===================  ===========  ===========  ============  ============
Figure               lane         lane, ECO    top           top, ECO
===================  ===========  ===========  ============  ============
Setup slack (SS)     +47.5 ps     +46.5 ps     +21.9 ps      +21.9 ps
Hold slack (FF)      +8.5 ps      +8.6 ps      +5.6 ps       +5.6 ps
Clock skew (SS)      46.6 ps      46.6 ps      68.2 ps       68.2 ps
Static IR drop       0.351%       0.351%       1.592%        1.593%
Power                44.05 mW     44.08 mW     231.51 mW     231.56 mW
Mutants caught       29, 20       29, 20       30, 20        30, 20
===================  ===========  ===========  ============  ============

The top's worst setup path is now inside the top
(``u_reg_core.access_address[13]`` to the enable of a counter's clock
gate). The request path that limited H03 (+5.5 ps) no longer does. The
own checks pass 10 of 10 before the change and 12 of 12 after it, with
flat timing at func slow setup +21.9 ps top and +61.9 ps in the lanes
and func fast hold +3.6 ps top and +8.6 ps in the lanes.

The hold cells, counted by ``scripts/hold_buffers.tcl`` on the final
databases: 314 in the lane (303 resizer, 11 route ECO) and 569 at the top
(556 and 13), against 1,324 and 5,245 in release 1.2.

The grade
---------

The grade lane gives SIGNOFF PASS with the release bars, and its figures
equal R06's and H02's (setup +3.3 ps, hold +8.8 ps, 284 hold cells). The
grade top's databases equal R06's: its clock-tree database is byte-equal
and its final DEF equals R06's apart from the date line. Its sign-off
gives SIGNOFF FAIL with 28 passed, failing ``slack`` and ``record``, with
every figure equal to R06's but the simulation time, as listed below.

.. code-block:: text

   setup/func/SS fail -0.097085 ns (at least 0), scan_in[10] to u_lane2/scan_in[2]; 15 of 8633 endpoints miss, by 0.3796 ns in all
   setup_slack_ns fail -0.097085, recorded as -0.001423 (within 0.0143)
   wire_length_um fail 2.5583e+05, recorded as 2.2532e+05 (within 4.51e+03)

The miss is already at the clock tree (-37.4 ps at the flow's report),
where the post-tree setup repair stops with "Unable to repair all setup
violations", and grows after global routing (-95.3 ps). The worst path,
read with the flow's STA against the same path in the 1.25 GHz top, is
listed in the following table.

==========================================  ===========  ===========
Part of ``scan_in[10]`` to ``u_lane2``      1.25 GHz     1.4 GHz
==========================================  ===========  ===========
Budget reference arrival (mean)             463.0 ps     484.9 ps
Input delay (40% of the period)             320.0 ps     285.6 ps
Port to the lane pin                        130.3 ps     201.0 ps
Lane view's setup at ``scan_in[2]``         -58.6 ps     -13.4 ps
Slack                                       +92.2 ps     -95.8 ps
==========================================  ===========  ===========

The grade's own checks pass 9 of 12: flat timing fails at func slow
(setup -34.0 ps top, -72.4 ps in the lanes), func fast and shift fast
(hold -2.2 ps at the top). The grade top's gate simulation, which failed
in H03, passes. The hold cells are 284 in the grade lane and 865 at the
grade top (821 and 44), against 1,257 and 5,496 in release 1.2. The flow
was not changed, so these misses stay open.

Not run
-------

``make handoff`` was not run on this build, so no hand-off views of this
commit were written or compared.
