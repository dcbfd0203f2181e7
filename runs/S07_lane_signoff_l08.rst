===============================================
S07: Sign-off of the lane of L08, recorded
===============================================

The sign-off command ran on the lane of L08 (commit 97064ed) with
``--record`` (``signoff run signoff/srp_lane.toml --record -j 4``, into
``build/signoff/srp_lane``, 10.7 minutes beside the top's runs). It wrote
19 figures to ``runs/signoff.csv`` in place of those of S05 and closed with:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS srp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed in the following table, against those of S05
on L07.

=============================  ==============  ==============
Figure                         S05 (L07)       S07 (L08)
=============================  ==============  ==============
Setup slack, worst mode        +51.7 ps        +32.7 ps
Hold slack, worst mode         +11.1 ps        +9.6 ps
Clock latency, skew (SS)       238.7, 68.0 ps  233.0, 50.8 ps
Port skew (SS)                 29.8 ps         23.6 ps
IR drop, worst rail            0.35 %          0.35 %
Power (SS, workload)           44.2 mW         44.2 mW
Placed cells, utilization      6,779, 55.1 %   6,744, 55.1 %
Router and deck markers        0               0
=============================  ==============  ==============

The worst setup path runs from ``in_valid`` to the write clock gate's
enable, and the worst hold path into a scan input of the label stage.
Coverage of the lane's own code was 100% of lines and branches, and the
mutants 29 of 30 and 19 of 20. The top's levels check reads this run.
