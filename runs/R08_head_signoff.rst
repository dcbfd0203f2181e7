====================================================
R08: clean make signoff of the top's closure changes
====================================================

Commit 14b79ab (the top's closure changes of K09, the route ECO's slew
buffers and the grade's flows beside the 1.25 GHz steps) was cloned into a
new folder with an empty ``build/``, and ``make signoff
SIGNOFF_FLAGS=--record`` was run once (NUM_CORES 8). It started at 15:56
UTC and ended at 17:38 (102 min, against 204 min for R07 with the grade
after the 1.25 GHz steps). The step summary is shown in the following
listing.

.. code-block:: text

   STEP top_flow PASS
   STEP lane_signoff PASS SIGNOFF PASS srp_lane: 28 passed
   STEP lane_eco_signoff PASS SIGNOFF PASS srp_lane-eco: 29 passed
   STEP own_checks PASS 10 own checks passed, 0 failed
   STEP top_signoff FAIL exit 1 SIGNOFF FAIL lashio_srp (not signed off): 28 passed; failed: gatesim
   STEP own_checks_eco PASS 12 own checks passed, 0 failed
   STEP top_eco_signoff FAIL exit 2 SIGNOFF FAIL lashio_srp-eco (not signed off): 29 passed; failed: gatesim
   STEP grade_lane_signoff PASS SIGNOFF PASS srp_lane_1g4: 28 passed
   STEP own_checks_1g4 FAIL exit 2 11 own checks passed, 1 failed
   STEP grade_top_signoff PASS SIGNOFF PASS lashio_srp_1g4: 29 passed

With ``--record`` the record check renews the figures instead of judging
them, so it is not applicable in this run. The lane's final DEF equals
that of the earlier trial build with the head's flow apart from the date
line, so the new route ECO step leaves the lane as it was.

Results
-------

The grade top gives SIGNOFF PASS for the first time since the register
port's mend, with setup +13.9 ps and hold +7.2 ps, and clock slew and
electrical within their limits. The 1.25 GHz top's slew miss of K10 is
gone: the route ECO buffered ``lane_out_data[159]`` at (271, 107) um and
the electrical check passed. The main figures are listed in the following
table.

=================  ==========  ==========  ==========  ==========
Figure             top         top, ECO    grade lane  grade top
=================  ==========  ==========  ==========  ==========
Setup slack (SS)   +26.9 ps    +26.9 ps    +3.3 ps     +13.9 ps
Hold slack (FF)    +4.9 ps     +4.9 ps     +8.8 ps     +7.2 ps
Clock skew (SS)    58.7 ps     58.7 ps     39.3 ps     61.2 ps
Static IR drop     1.592%      1.593%      0.392%      1.210%
Wire length        221,568 um  221,568 um  59,642 um   234,864 um
=================  ==========  ==========  ==========  ==========

Failures and their causes
-------------------------

Both 1.25 GHz tops failed ``gatesim`` on the final netlist, from the first
random start of every test, while the synthesized netlist passed:

.. code-block:: text

   final/test=workload fail: fails from seed1: %Error: srp_lane.sv:355:
   Assertion failed in lashio_srp_tb.dut.u_u_lane2: 'assert' failed.

The lane's write-spacing assertion fired at 2 ns, before the reset from
``rst_n`` had reached the lane. The simulation starts the core reset
synchronizer, its delay stage and the lane's reset register at random
values, so ``lane_rst_n`` can be low at one edge and high at the next.
That edge armed the lane's checks while its state was still undefined.
K10's final netlist had passed, because the random starts fall on other
flops in another netlist.

The first mend armed the lane's checks only after eight successive edges
in reset, in simulation, and kept the flag's first form for synthesis,
because any other change to the lane's source changed ABC's mapping of
the frozen lane (4,755 cells against 4,734). Run R09 started from that
commit (f5e46e2) at 17:40 UTC and was stopped at 18:03, when the lane's
sign-off refused the switch:

.. code-block:: text

   rtl/tool_switches 1 places where one tool reads other code than
   another, assertions aside: rtl/lane/srp_lane.sv:346 `ifdef SYNTHESIS

That mend was reverted. The bench now holds assertions off from its first
edge until the core reset has acted (commit 2a49fe1), and the lane's
source is the signed-off one. With that bench, ``signoff run --only
bench,gatesim`` on this run's 1.25 GHz top passed both checks, gatesim
with 24 of 24 items, and the bench's figures did not change.

The grade's own checks failed flat timing in shift mode at the fast
corner on one endpoint:

.. code-block:: text

   CHECK flat_timing_shift_fast FAIL hold: top WNS -5.4 ps TNS -5.4 ps
   1 of 8510 failing (worst at u_policy.stage2_word0[125]$_DFF_P_/SI)

The path starts at ``scan_in[19]``. The top alone met the route ECO's
3 ps guard there, but flat timing takes the port budgets from the lanes'
mean clock arrival and reads port paths worse, as it does for the request
inputs. The scan inputs now keep the request ports' 20 ps margin in the
route ECO (commit f5e46e2).

Not run
-------

``make handoff`` was not run on this build.
