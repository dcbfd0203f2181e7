==============================================
S12: ``lashio_srp`` sign-off on T09
==============================================

S12 was a full sign-off run of the top of run T09 (commit 4ad51ff, the
lane of L08) with ``--record``, 8 threads, about 33 minutes. It gave
SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS lashio_srp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A run before it on the same database (S11) was stopped once its timing
and layout checks had passed, because the ``clocks`` check failed on the
pending row of S10, which had been removed from the list only after the
run had read it.

The figures of S10 and S12 are listed in the following table.

=======================  ==================  ==================
Figure                   S10 (T06)           S12 (T09)
=======================  ==================  ==================
Setup slack              +17.4 ps            +17.4 ps
Hold slack               +10.5 ps            +0.7 ps
Clock skew               57.0 ps             56.9 ps
Port skew                25.2 ps             24.7 ps
Clock slew, worst        64.2 ps (TT)        47.5 ps
IR drop, VDD and VSS     1.54%, 1.597%       1.54%, 1.597%
Power                    232.7 mW            232.7 mW
=======================  ==================  ==================

The worst hold path is the scan input of ``u_list.lane_valid[0]``, whose
clock now comes through the route ECO's buffer. The drop keeps 0.003% of
the supply in hand. The own checks on the same databases all passed,
flat timing included (func setup +17.4 ps at the top and +25.1 ps in the
lanes, hold +0.7 ps and +9.6 ps; shift passes).
