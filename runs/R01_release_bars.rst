==============================================
R01: release bars on the signed-off databases
==============================================

After S12 and E06, ``signoff run --release`` was run at each level and on
each ECO configuration, at commit 79af8ac, on the databases already in
``build/``: the lane of L08, the changed lane of E03, the top of T09 and
the top of T09 with the changed lane. Each run had a folder of its own.
The verdicts are listed in the following table.

================================  ==============  ==========================================
Configuration                     Database        Verdict
================================  ==============  ==========================================
``signoff/srp_lane.toml``         L08             SIGNOFF PASS, 29 passed
``signoff/lashio_srp.toml``       T09             SIGNOFF PASS, 30 passed
``signoff/srp_lane_eco.toml``     E03             SIGNOFF PASS, 30 passed
``signoff/lashio_srp_eco.toml``   T09 with E03    SIGNOFF PASS, 31 passed
================================  ==============  ==========================================

.. code-block:: text

   SIGNOFF PASS srp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lashio_srp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS srp_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lashio_srp-eco: 31 passed; not applicable: antenna, rebuilt, faults

These runs judge databases that were built stage by stage over several
sessions, the top's in build folders of their own. ``make signoff`` from
a clean checkout with an empty ``build/`` was not run, so release 1.0 is
not declared.
