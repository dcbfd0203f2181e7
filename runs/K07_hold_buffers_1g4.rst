=====================================================
K07: hold buffers of the released and the grade top
=====================================================

Run K04 says the grade top's hold repair after the clock tree inserted
5,253 hold buffers against 832 for the released top, while the two final
tops differ by only 431 cells. This run counts the hold buffers in both
final databases of run R03 (``make signoff`` from a clean checkout, whose
grade top has the final DEF of K04 apart from the date line) and times
the paths behind them. The databases are
``build/lashio_srp/results/asap7/lashio_srp/base/6_final.odb`` (800 ps)
and ``build/lashio_srp_1g4/results/asap7/lashio_srp/base/6_final.odb``
(714 ps) of that build, with the matching lane views.

Counts
------

The resizer names its hold buffers ``hold<n>`` (``BUFx2_ASAP7_75t_R``, with
one ``BUFx3`` in the released top), and the route ECO names its delay buffers
``<pin>_hold_eco_<n>``. ``scripts/hold_buffers.tcl`` counts them in a
database without timing, and the cell counts of K04 and of the README
come out as the standard cells without fill, tap, decap and macros.

Both tops carry about 5,000 hold buffers. The released top's figure of
832 is wrong: its post-tree repair restarted its buffer counter between
iterations 3,980 and 3,990, and the summary line counts only the buffers
after that point. The tree database holds 4,977 of them, which is 4,145
before the restart and 832 after it.

.. code-block:: text

        3980 |       0 |    4133 |            0 |    +0.5% | -12.517 | -12.517 | u_list.stage6_word[11]$_DFF_P_/SI
        3990 |       0 |       7 |            0 |    +0.5% | -12.517 | -12.517 | u_list.stage6_word[11]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 832 hold buffers.

The grade's repair ran once in R03, with ``-max_buffer_percent 50``, and
its counter never dropped, so the 5,253 printed in the tree stage's log
equal the tree database's count. It is not a sum over a failed and a
retried run. No later step took a hold buffer out: the global route
repair added 264 and 241 more, routing and the route ECO kept every one,
and neither log has a ``remove_buffers`` step.

Endpoint classes
----------------

Each session of the script loads one database, one corner (the lane's
own view of that corner) and the mode's SDC with the routed SPEF. It
finds the worst hold path through the hold buffers at every endpoint,
gives each buffer the worst path it lies on, and takes the delay of all
hold buffers on that path off its slack. ``scripts/hold_buffers.py``
makes the tables. A buffer is needed when the path would miss hold
without the buffers, and is there for the margin when it would have 0 to
20 ps. The columns for 0 ps and for the margin estimate how many buffers
each endpoint would take for zero slack and for the 20 ps of
``HOLD_SLACK_MARGIN``, at the mean delay of the buffers on its path.

The func and shift modes give the same classes within a few buffers. The
ASAP7 scan flops' hold checks on SI and D carry no SE condition, so both
modes time both pins, and the timing cannot split the buffers by mode.
By purpose the scan input buffers serve shift and the others serve
functional operation. No timed path through a hold buffer ends at a lane
pin or an output port. The few untimed buffers sit on the ``scan_en``
net, whose buffer tree also reaches the lanes' scan enable pins.

=========================================  ============  ============
Figure                                     1.25 GHz      1.4 GHz
=========================================  ============  ============
Cells without fill, tap, decap, macros     22,318        22,749
Hold buffers after the tree (RSZ-0032)     832           5,253
Hold buffers in the tree database          4,977         5,253
Added by the global route repair           264           241
Route ECO delay buffers                    4             2
Hold buffers in the final database         5,245         5,496
To scan inputs (SI), fast corner           3,546         3,793
To flop data pins (D), fast corner         1,239         1,331
To SRAM inputs, fast corner                457           370
Untimed, on the scan enable net            3             2
Needed for 0 ps, fast (estimate)           1,388         1,443
Added by the 20 ps margin, fast            3,606         3,957
Needed for 0 ps, slow (estimate)           453           578
Endpoints behind hold buffers, fast        3,267         3,633
SLVT cells                                 360           957
SLVT flops                                 200           442
SLVT launchers of those paths, fast        99 of 2,939   377 of 3,270
Capture minus launch clock, fast median    35.1 ps       33.1 ps
=========================================  ============  ============

Cause
-----

The hold buffer counts differ by 251 (5,496 against 5,245), and the rest
of the 431 cells are mostly setup repair buffers (2,302 against 2,058).
By the estimate, about 70% of the buffers in each top are there for the
20 ps margin (3,606 and 3,957). At the fast corner, 2,411 buffers of the
released top and 2,871 of the grade sit on paths that would meet hold at
0 ps even with no hold buffer at all. The late part of each repair shows this too, with some 800 buffers
spread one or two to an endpoint over about 600 endpoints while the
negative slack total stayed at that of the one endpoint left.

The grade's setup repair after the tree changed the threshold voltage of
658 cells (``RSZ-0051``), against 165 in the released top, and it upsized scan flops (143
``SDFHx4`` and 163 ``SDFHx2``, against none and 53). Of the endpoints
behind hold buffers, 332 are launched by a flop that is SLVT in the grade
and not in the released top. Those endpoints take 370 hold buffers in
the grade and 269 in the released top, which explains about 100 of the
251. The remaining 150 are spread over the scan inputs (247 more in the
grade overall) and the flop data pins (92 more), while the SRAM inputs
take 87 fewer. The clock does not explain them, because the fast corner
skew from launch to capture on these paths is 2 ps smaller in the grade
(median capture 270.1 ps against launch 238.0 ps, against 291.4 and
256.1 ps in the released top).

The grade therefore needs about 5% more hold buffers than the released
top, not six times as many, and both counts are near 5,000.

Commands
--------

Each database was counted, and timed in both modes at both corners, one
mode and corner to a session at two threads:

.. code-block:: text

   HOLD_ODB=<build>/lashio_srp_1g4/results/asap7/lashio_srp/base/6_final.odb \
   HOLD_LIBS="<FF or SS LVT, RVT and SLVT libraries> <SRAM libraries> \
     <build>/srp_lane_1g4/results/asap7/srp_lane/base/srp_lane_fast.lib" \
   HOLD_MODE=func HOLD_CORNER=fast CORE_PERIOD=714 PROJECT_ROOT=$PWD \
   HOLD_OUT=timed_1g4_func_fast.tsv openroad -exit -threads 2 scripts/hold_buffers.tcl
   python3 scripts/hold_buffers.py timed_*.tsv

The tree and global route databases were counted the same way without
``HOLD_MODE``.

Not checked
-----------

The log does not say why the released repair restarted its counter. The
grade's first attempt in K03 stopped at 4,689 buffers on the default
buffer limit, and the released repair restarted near that count, but
this was not traced in the resizer. K04's own build, with its failed and
restarted tree stage, was not on the machine, so only R03's logs were
read. Its final DEF equals R03's, so its counts are the same. The skew
figures are clock arrivals at the flops' clock pins, without the common
path credit. The 0 ps and margin figures assume that each buffer adds
the mean delay of its path's buffers. Buffers shared by several endpoints
count once, at their worst path.
