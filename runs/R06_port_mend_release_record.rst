==========================================================
R06: the register-port mend, first clean make signoff
==========================================================

Commit 639c9bb holds the register port's mend (an access whose ``reg_req``
falls before its acknowledge is ended with no acknowledge) and the new
``short_port_resets`` test of the ``reset_port`` run. It was cloned into a
new folder with an empty ``build/``, and ``make signoff
SIGNOFF_FLAGS=--release`` was run once (NUM_CORES 8). It started at 22:40
UTC. A first start with ``--release --record`` was stopped after 26
minutes, because the command refuses ``--record`` in a release run ("CI
and releases compare figures with the record; write it in a run of your
own").

The lane is not changed, and its sign-off figures equal those of H02 in
full. The top was laid out again from synthesis. Its sign-off passed every
check but ``record``, which failed on one figure at both tops, as listed
below.

.. code-block:: text

   STEP lane_signoff PASS SIGNOFF PASS srp_lane: 29 passed
   STEP lane_eco_signoff PASS SIGNOFF PASS srp_lane-eco: 30 passed
   STEP own_checks PASS 10 own checks passed, 0 failed
   STEP top_signoff FAIL exit 1 SIGNOFF FAIL lashio_srp (not signed off): 29 passed; failed: record
   STEP top_eco_signoff FAIL exit 2 SIGNOFF FAIL lashio_srp-eco (not signed off): 30 passed; failed: record
   setup_slack_ns fail 0.021936, recorded as 0.005506 (within 0.016)

The rebuilt top's setup slack is +21.9 ps against +5.5 ps in H03, so it
lies outside the record check's bar of 2% of the period. Its worst setup
path is now inside the top (``u_reg_core.access_address[13]`` to the
enable of a counter's clock gate), and the request path of H03 no longer
limits it. Hold is +5.6 ps (+6.0), power 231.51 mW (231.64), IR drop
1.5919% (1.5917%), wire length 255,210 um (258,736) and 17,613 placed
cells (17,854). Every figure but the setup slack lies within its bar.

The slack figures of ``lashio_srp`` and ``lashio_srp-eco`` were then
written to ``runs/signoff.csv`` by ``signoff run ... --only slack
--record`` on this run's databases, and committed as 5a21bef. The release
run was started again from a clean checkout of that commit (run R07). The
grade steps of this run went on beside R07 and are not the release's
figures.
