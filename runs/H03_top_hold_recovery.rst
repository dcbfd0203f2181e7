=================================================
H03: hold recovery at the top at both grades
=================================================

Both tops were built with the hold recovery of specification section 14
on the lanes of run H02 (build at commit 84fac43), to the final database
and the views, and signed off with ``--record``. The 1.25 GHz top gives
SIGNOFF PASS with 29 checks passed: setup +5.5 ps, hold +6.0 ps, power
231.64 mW (232.66 in release 1.2), IR drop 1.5917% (1.5970%), 17,854
placed cells (22,318) and 2,824.0 um2 of cell area (3,127.9). The grade
top gives SIGNOFF FAIL with 27 passed: ``slack`` (setup -1.4 ps, one
endpoint) and ``gatesim``. The slow-corner figures in the table are the
flow's final report (``6_report_stage``), which agree with the sign-off
within 0.2 ps.

The scan order gives the top's five chains 55 crossings between its 57
clock branches (7, 21, 20, 5 and 2 at 1.25 GHz). The hold repair before
routing inserted 729 HB4xp67 cells and 3 buffers at 1.25 GHz, and the
route ECO added delay cells at 56 endpoints (33 short in func mode, 56 in
shift mode). In the grade the counts are 929 and 28.

The following table compares the tops with release 1.2 (hold buffers of
release 1.2 from run K07, by the endpoint of their worst fast-corner hold
path).

============================  ===========  ===========  ===========  ===========
Figure                        1.25 GHz     1.25 GHz     1.4 GHz      1.4 GHz
                              release 1.2  H03          release 1.2  H03
============================  ===========  ===========  ===========  ===========
Hold cells (resizer + ECO)    5,245        732 + 56     5,496        929 + 28
By endpoint: scan inputs      3,546        207          3,793        200
By endpoint: data pins        1,239        448          1,331        556
By endpoint: SRAM inputs      457          132          370          200
Lockup latches                0            0            0            0
Standard cells                22,318       17,854       22,749       18,204
Setup, slow (ps)              +17.4        +5.3         +4.8         -1.4
Hold, fast (ps)               +0.7         +6.0         +0.8         +5.9
============================  ===========  ===========  ===========  ===========

Both tops meet the 1,500 target by a wide margin. Setup does not. At
1.25 GHz the worst path is the request path of release 1.2, ``req_valid``
to ``u_reg_core.acknowledge_level``: the port budget's reference register
is clocked 81 ps after the capture register (465.0 against 383.7 ps), and
the path ends at +5.5 ps against +17.4 ps at sign-off, 11.9 ps lower and
outside the 5 ps target. No hold cell lies on it. In
the grade the worst path is a request input, ``req_data`` to
``u_request_stage.stage0_request[69]``, through an HB4xp67 of 145 ps at
the slow corner that drives a 4.4 fF wire and a BUFx4 (SLVT) that the
setup pass put after it. It misses by 1.4 ps, and the sign-off's
``slack`` check fails on that one endpoint.

The grade top's gate simulation of the final netlist fails 11 of 24
items: an assertion at line 355 of the lane's RTL fires in
``u_lane0`` from seed 2 of the workload, long and random tests. Its cause
was not read in this session. It is listed as open and may be a real
fault of the grade build.

.. code-block:: text

   [INFO FLW-0907] Scan chain scan_in[17] to scan_out[17] on clk: 873 flops, 21 clock branch crossings
   [INFO FLW-0977] 56 hold endpoints, 56 delay cells, 0 not fully met for want of setup slack
   setup WNS slow      5.3 ps      (1.25 GHz, 6_report_stage)
   setup WNS slow      -1.4 ps     (1.4 GHz, 6_report_stage)

Open
----

The request inputs need hold delay at the fast corner and keep only
354 ps of setup in the grade, and an HB cell that drives a long wire
costs them far more setup than its hold gain. The next attempts are to
put each delay cell on such a path beside its load, or to give the
request inputs buffers instead of HB cells, and to read the request
path's reference register at 1.25 GHz. The late change's top, flat
timing and the own checks were not completed on these databases.
