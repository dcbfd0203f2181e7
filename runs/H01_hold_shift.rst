===========================================================
H01: hold slack from the repair stages to extraction
===========================================================

The hold margins of release 1.2 (15 ps in the lane, 20 ps at the top)
rested on two scan inputs of T05 and on the lane's worst endpoint. This
run measures the shift of every hold endpoint's slack from the two repair
stages to the routed, extracted database, on the four final builds of
release 1.2 (run R05: ``srp_lane``, ``srp_lane_1g4``, ``lashio_srp``,
``lashio_srp_1g4``).

``scripts/hold_shift.tcl`` times one database, stage and corner in a
session of its own, with that corner's libraries only (and the lane view
of that corner at the top), ``flow.sdc`` after ``set ::clock_tree_built 1``
and propagated clocks. The parasitics are the placement estimate for
``4_cts`` (the repair after the tree), the global routes saved in the
database for ``5_1_grt`` (``estimate_parasitics -global_routing`` after
``read_db``), and ``6_final.spef``. Every endpoint's worst hold path is
written with its class. ``scripts/hold_shift.py`` joins two records by
endpoint (4,756 in the lane, 12,328 at the top, none missing on either
side) and tables the shift, final minus stage. Endpoints on paths that the
top's route ECO changed are counted apart. 24 sessions took about four
minutes at two threads each.

Check of the method
-------------------

The worst hold slack of each session reproduces the repair's log within
0.3 ps in the lane and at the 1.25 GHz top. At the grade top the written
``4_cts`` and ``5_1_grt`` databases read 3.3 and 4.8 ps below the repair's
final figure, at SRAM ``wd_in`` pins. The loss happened after the repair,
most likely in its legalization and incremental reroute; this was not
traced.

Results
-------

The endpoints that the margin governs are those that end the repair
stage within 50 ps. Their shift at the fast corner, which sets every
final hold figure, is given in the following table (ps, negative is a
loss).

===============================  ========  =========  ========  ========  ========
Stage pair, fast corner          Level     Median     5th pct   1st pct   Worst
===============================  ========  =========  ========  ========  ========
``4_cts`` to ``6_final``         lane      -0.06      -2.65     -8.83     -18.36
``4_cts`` to ``6_final``         lane 1g4  -0.15      -2.83     -5.31     -12.23
``4_cts`` to ``6_final``         top       -0.14      -7.37     -12.63    -23.99
``4_cts`` to ``6_final``         top 1g4   -0.07      -6.59     -11.86    -25.66
``5_1_grt`` to ``6_final``       lane      -0.76      -4.20     -9.41     -12.66
``5_1_grt`` to ``6_final``       lane 1g4  -0.75      -3.55     -5.68     -13.02
``5_1_grt`` to ``6_final``       top       -0.88      -8.07     -13.94    -20.41
``5_1_grt`` to ``6_final``       top 1g4   -0.81      -7.09     -13.10    -31.87
===============================  ========  =========  ========  ========  ========

By class, the scan inputs move least (lane: 5th percentile -1.7 ps from
the tree), flop data pins and SRAM inputs most (lane -7.5 and -9.5 ps;
top -19.0 and -12.8 ps over all their endpoints). The slow corner never
sets the worst final slack: every final endpoint there has at least
18.6 ps.

.. code-block:: text

   ### srp_lane 4_cts→6_final fast
     setup WNS 136.65 to 141.66 ps, hold WNS 14.72 to 9.56 ps
        class  count  median    p10     p5      p1     min    >0   >2   >5  >10  >15  >20
         scan   1386   -0.13  -1.03  -1.72   -4.11   -9.36   832   53    8    0    0    0
         data   1386   -0.77  -5.30  -7.53  -10.68  -14.14   919  503  163   21    0    0
         sram    518    1.07  -7.26  -9.48  -13.41  -18.36   219  148   88   22    4    0
     below 50   2597   -0.06  -1.45  -2.65   -8.83  -18.36  1379  178   53   11    2    0

Three kinds of outlier were read. At the top, the route ECO's clock
buffers at three far clock pins moved their capture clocks by about
21 ps (``u_list.lane_valid[0]/SI`` from +30.0 to +0.7 ps, the top's worst
hold of S12): a netlist change, not a parasitic shift. At the grade top,
``u_reg_core.write_word[106]/SI`` lost 31.9 ps on one long scan net whose
load was 13.5 fF on the global routes and 7.3 fF extracted. The
scan-enable trees (class "other") read tens of ps slower on the global
routes than extracted and have hundreds of ps of slack; they are left out
of the "below 50" rows.

Margins
-------

The margin before routing is set so that 19 of 20 endpoints near it keep
the route ECO's guard after extraction, and the route ECO repairs the
rest on the extracted database: guard plus the 5th percentile of the loss
from the tree, gives about 10 ps at both levels (lane 7 + 2.8, top
3 + 7.4). The guards are 7 ps in the lane (flat timing's 4 to 6 ps and
the late change's 0.5 ps reroute) and 3 ps at the top, with 20 ps kept
on the request inputs (flat timing reads them about 17 ps worse, S10).

Not checked
-----------

Only func timing through ``flow.sdc`` was measured; shift mode was not.
Each session chooses its own port-budget reference register, which moves
port-launched endpoints by up to 2.2 ps. The records are in the run's
build folder and are not committed.
