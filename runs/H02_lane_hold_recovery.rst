==================================================
H02: hold recovery in the lane at both grades
==================================================

Release 1.2's lanes carry 1,324 hold buffers at 1.25 GHz and 1,257 in the
1.4 GHz grade, a fifth of the placed cells (baseline below). This run
builds both lanes with the hold recovery of specification section 14 and
signs them off with ``--record``. Build folder of the branch at commits
50f33e6 to 84fac43; the figures below are from the final databases of
that build, the lane at 1.25 GHz rebuilt through its route ECO by the
script of 84fac43.

Baseline
--------

``scripts/hold_buffers.tcl`` counted and timed release 1.2's final lane
databases (run R05's build) in func mode at the fast corner, each buffer
given the worst hold path that it lies on. By the endpoint of that path:

======================  ==========  ==========  ======  ======
Lane                    Total       Scan (SI)   Data    SRAM
======================  ==========  ==========  ======  ======
1.25 GHz, release 1.2   1,324       712         400     209
1.4 GHz, release 1.2    1,257       631         397     225
======================  ==========  ==========  ======  ======

The 40% target is therefore 529 at 1.25 GHz and 502 in the grade.

Changes
-------

1. Scan order. Each chain now takes the flops of one clock branch
   together (17 branches, 16 crossings over the four chains), and each
   run starts at its end nearer the scan input. In a first run the grade
   lane's chains started 83 um from their inputs, and the hold repair on
   those wires left ``scan_in[0]`` at -13.4 ps.
2. Delay cells. HB1xp67 to HB4xp67 are freed for the hold passes only.
   The resizer chose HB4xp67 for every hold buffer.
3. Margins. Hold is repaired to 10 ps before routing (run H01), and the
   new route ECO stage repairs every endpoint below 7 ps on the extracted
   lane in both modes, with both corners loaded.
4. Setup margin. With the first three changes the 1.25 GHz lane signed
   off at +21.4 ps of setup against +32.7 ps, on one path: ``rst_n`` to
   ``reset_n_registered`` through two HB4 cells of 106 and 112 ps at the
   slow corner for 72 ps at the fast one. A setup margin of 28 ps for the
   hold pass alone (``repair_timing -hold -setup_margin``) changed no
   figure at global route. A setup margin of 28 ps for the setup passes
   lets the pass at global route win the path back (+43.7 ps at global
   route against +11.4 ps). The grade takes 5 ps.
5. Route ECO. The first apply gave two cells of one register the same
   name, and in the grade lane the router then stopped on a scan flop's SE
   pin 14 um from the nearest new cell (DRT-1231). New cells keep a free
   site on either side, the nets beside them are routed again, and the
   stage runs a second session that routes the listed pin's net again
   (``scan_en``, net1047, in the grade lane).

Results
-------

Both lanes give SIGNOFF PASS with 28 checks passed (``record`` written).
The following table compares them with release 1.2 (sign-off figures of
R05 and of this run; hold buffers by ``scripts/hold_buffers.tcl``).

============================  ===========  ===========  ===========  ===========
Figure                        1.25 GHz     1.25 GHz     1.4 GHz      1.4 GHz
                              release 1.2  H02          release 1.2  H02
============================  ===========  ===========  ===========  ===========
Hold cells (resizer + ECO)    1,324        303 + 11     1,257        281 + 3
Share of release 1.2          100%         23.7%        100%         22.6%
Lockup latches                0            0            0            0
By endpoint: scan inputs      712          54           631          27
By endpoint: data pins        400          171          397          171
By endpoint: SRAM inputs      209          88           225          85
Placed cells                  6,744        5,729        6,774        5,797
Cell area (um2)               1,089.3      1,023.4      1,091.6      1,029.6
Power (mW)                    44.21        44.05        33.74        33.55
Leakage (mW)                  0.981        0.979        0.987        0.987
IR drop                       0.3511%      0.3508%      0.3925%      0.3924%
Setup slack (ps)              +32.7        +47.5        +10.0        +3.3
Hold slack (ps)               +9.6         +8.5         +4.9         +8.8
Clock skew (ps)               50.8         46.6         38.4         39.3
Port skew (ps)                26.1         28.5         22.9         24.5
Wire length (um)              60,851       59,658       60,924       59,642
Chain lengths (flops)         346 to 347   346 to 347   346 to 347   346 to 347
============================  ===========  ===========  ===========  ===========

The hold cells left sit on paths whose capture clock arrives about 20 ps
after the launch clock at the fast corner (median 20.5 and 20.3 ps, as
in release 1.2), with the 10 ps hold uncertainty on top. Most of them
serve the lane's input ports (82 of about 300 paths start at a port) and
the SRAM inputs; the scan links between branches take 27 to 54.

.. code-block:: text

   [INFO FLW-0907] Scan chain scan_in[2] to scan_out[2] on clk: 346 flops, 7 clock branch crossings
   [INFO FLW-0977] 11 hold endpoints, 11 delay cells, 0 not fully met for want of setup slack
   [INFO FLW-0980] u_label.correct_next_hop\[15\]$_DFF_P_/SE: net net1047 routed again for pin access
   SIGNOFF PASS srp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srp_lane_1g4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open
----

The grade lane's setup slack (+3.3 ps) is 6.7 ps below release 1.2's and
misses the 5 ps target by 1.7 ps. Its worst paths run from ``in_data`` to
``command_sid`` inside the 428.4 ps input budget: the setup pass sized a
hold cell to BUFx4 (SLVT), and the hold pass then added an HB4 of 127 ps
at the slow corner. The earlier grade run with no setup margin signed off
at +7.6 ps, before the route ECO's pin-access change, so a margin of 0 ps
in the grade is the next attempt; it was not run again here, because the
grade top was already being built on this lane.
