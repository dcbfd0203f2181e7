===================================================
K09: the grade top's setup, from cause to layout
===================================================

The machine's cache was empty, so ``make grade`` rebuilt both grade levels
from a checkout of a36684f (NUM_CORES 8). The grade top's final report
gave the figures of R07: setup -95.8 ps at the slow corner on
``scan_in[10]`` to ``u_lane2/scan_in[2]``, and -70.6 ps on ``req_data[24]``
to ``u_request_stage.stage0_request[24]``. Its database was then read path
by path, and each fix below was tried on it from the stage that the fix
changes, reusing the earlier stages. These trials ran in a separate
checkout of the same commit, with the flow scripts changed step by step
into those that the head of main now holds.

Causes
------

Scan inputs. The lanes' scan inputs in functional mode have 40% of the
period outside, and the grade lane's view gives ``scan_in[2]`` only 13.4 ps
of negative setup. That left 95.7 ps from the port on the band's south
edge, around the list SRAMs, to lane 2's pin at the inner corner, about
186 um. No buffer sat at the port, so the port's BUFx4 drove 31.3 fF
(87.1 ps). But ``scan_en`` is held low in functional mode, so the scan
inputs reach no state there, and the lanes' own sign-off times their side.
The functional SDC now drops the setup checks from the scan inputs and
keeps their hold checks. The own check ``scan_inputs`` traces each scan
input through repeaters and lockup latches to SI pins and lane scan pins
alone, with enables from ``scan_en`` alone. It passes on the lane and on
the top, and fails on a lane whose first flop takes ``scan_in[0]`` on D.

Request valid. ``req_valid`` gates the request clock gate, which is
clocked 150 ps before its registers, so the enable has about 135 ps. The
repairs before routing gave the AND of ``req_valid`` and ``req_ready`` one
buffer chain that ran 109 um east along the channel into the band and 50
um back west to the gate, and the setup repair on global routes gave up
on it (-50.1 ps). Before that repair, the hook now takes the repeaters
off each failing path from an input port (the port's input buffer and
the hold buffers stay), runs the design repair, and the setup repair
buffers the nets again.

Request data. The request data inputs need hold delay at the fast corner,
where their registers are clocked 36 ps after the budget's reference. The
repair before routing gave ``req_data[59]`` two HB4xp67 cells, 109.8 and
126.0 ps at the slow corner, and the extracted level then had 46.6 ps of
hold against its 20 ps threshold and -19.9 ps of setup. The route ECO now
makes delay cells smaller on each functional endpoint below 5 ps of setup,
the smallest size first, where hold through the cell keeps its threshold.

Clock slew. With the changes above the grade top's sign-off failed its
clock slew check: 61.8 ps at the typical corner against 60 ps on
``u_merge.res_data[171]``, 54.5 um from its leaf driver. R07 read 58.1 ps
on the same leaf. Buffering pins from 50 um out mended the slew but broke
the port skew (trials E and F), so the limit stays at 60 um. The route
ECO now buffers far clock pins in a session of its own before hold is
timed, which trial E showed to be needed.

Trials
------

Each trial started from the database named in the table, with the flow
scripts as they were at that step. The figures are the flow's reports at
the slow corner for setup and the fast corner for hold.

=====  ===========================================  =============  ==========  ==========
Trial  Change, on top of the one before              Start          Setup       Hold
=====  ===========================================  =============  ==========  ==========
--     none (K09)                                    clean build    -95.8 ps    +5.5 ps
A      scan inputs' setup checks dropped             K09 placed     -50.1 (grt) --
B      repeaters off failing input paths at grt      A's tree       -19.9 ps    +4.8 ps
C      request gate placed at its port               K09 placed     -34.2 (cts) --
D      delay cells made smaller by the route ECO     B's routed     +6.0 ps     +4.8 ps
E      far clock pins from 50 um, in the ECO         D's final      +6.0 ps     -8.0 ps
F      far clock pins first, in a session of own     D's routed     +6.0 ps     +4.4 ps
G      F at 60 um, design repair after unbuffering   A's tree       -1.4 ps     +5.2 ps
=====  ===========================================  =============  ==========  ==========

Trial C was not kept. The gate at the port was clocked at 293.4 ps against
351.9 ps and its enable still ran through the band. Trials E and F buffered
clock pins from 50 um out. In E the buffers came after the hold timing, and
the four registers behind them missed hold. F buffered them first and met
hold, but its sign-off failed port skew (below). The reach went back to
60 um, and the order of F stayed. Trial G ran the flow of the head of main
from global route on, from trial A's tree: -4.0 ps at global route, 12
delay cells made smaller and 57 hold cells added by the route ECO, and
-1.4 ps at the final report on ``u_list.second_group`` to a lane command
register, a path inside the top with no delay cell on it.

Sign-off of the trials
----------------------

The sign-off command ran on trials D and F without the release bars, with
the grade lane's own sign-off of this build (SIGNOFF PASS, 29 passed). On
D it gave 27 passed and failed three checks, listed below. ``slack``,
``drc``, ``lvs``, ``mutants``, ``gatesim``, ``levels`` and the rest passed.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 92 s
         fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane3.scan_in[3] (clk)
   FAIL  clocks       14 of 16 items passed, 407 s
         fail slew/func/TT: 61.755 ps (at most 60), u_merge.res_data[171]$_SDFF_PN0_/CLK; 3 of 3602 pins over
   FAIL  record       19 of 22 items passed, 0 s
         fail excepted_endpoints: 1441, recorded as 1420 (within 0.02)
         fail exceptions: 21, recorded as 20 (within 0.02)
         fail wire_length_um: 2.5411e+05, recorded as 2.2532e+05 (within 4.51e+03)

A false path makes an input asynchronous to the crossing check, so the
scan inputs now have a ``static`` entry in the top's configurations. With
it, ``--only crossings`` on D passed. The recorded figures need a clean
build. On F the crossings passed and ``clocks`` failed on port skew
instead of slew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.047201 ns (at most 0.0357), u_merge.res_data[171]$_SDFF_PN0_/CLK at 0.4996, mean 0.4524; 3 of 280 port registers over

The own checks on D passed but for flat timing in functional mode at the
slow corner, -3.3 ps at the top on two result outputs (``res_data[185]``
worst) and +26.6 ps in the lanes (R07: -34.0 and -72.4 ps). Flat hold
passed at +4.6 ps at the top. ``lef_1g4_top`` could not run, because no
trial wrote the top's views. The new check ``scan_inputs`` passed at both
levels (21 scan inputs to 5 scan flops and 16 lane pins), and its
self-test rejected its bad input.

While F ran, the route ECO's shift session stopped with STA-2201 on an
SI endpoint, for which the setup search returned a path in each of two
groups. The stage now takes the worst of them, searches each endpoint by
its object and finds its pin in the database by the escaped name.

On G the sign-off's ``slack`` failed on that one endpoint (-1.389 ps),
and ``electrical``, ``clocks``, ``crossings``, ``drc`` and ``lvs`` passed
(28 passed; ``record`` failed as on D, with 253,950 um of wire). The
own checks were not run on G.

Not run
-------

No trial started from synthesis with the new constraints, so no trial is
the layout that a clean build of the head will give. No trial wrote the
grade top's views, so ``lef_1g4_top`` and ``make handoff`` did not run.
The grade's record figures were not taken again. A clean ``make signoff``
at the head, with the figures recorded before the release run, is still
to come.
