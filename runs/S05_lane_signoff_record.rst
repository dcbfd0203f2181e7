==============================================
S05: Lane sign-off with the figures recorded
==============================================

With the stale rows of S04 taken out of the pending list, the sign-off
command ran on the lane of L07 with ``--record``
(``signoff run signoff/srp_lane.toml --record``, into
``build/signoff/srp_lane``, 9.5 minutes). It wrote 19 figures to
``runs/signoff.csv`` and closed with:

.. code-block:: text

   SIGNOFF PASS srp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of S04: setup slack +51.7 ps and hold slack +11.1 ps
(both modes, every corner), clock latency 238.7 ps and skew 68.0 ps at SS,
port skew 29.8 ps, clock slew 28.4 ps, power 44.2 mW at SS, IR drop 0.35%,
no router or deck marker, 6,779 placed cells and 55.1% utilization. The top's
levels check reads this run.
