==============================================
T09: route ECO on the routed top of T06
==============================================

T09 applied ``flow/lashio_srp/route_eco.tcl`` to a copy of the filled
database of T06 (6 threads), then ran the final stage again (8 threads).
The stage answers the two misses left after S10, each at its cause.

Far clock pins
==============

The tree builder had clustered three registers with leaf buffers far from
them. A buffer halfway along each wire splits it:

.. code-block:: text

   [INFO FLW-0971] u_list.lane_valid\[0\]$_SDFF_PN0_: clock pin 66.2 um from clkbuf_3_0__f_clk_regs, buffered halfway
   [INFO FLW-0971] u_list.lane_valid\[2\]$_SDFF_PN0_: clock pin 82.2 um from clkbuf_3_4__f_clk_regs, buffered halfway
   [INFO FLW-0971] u_list.stage7_uncorrectable$_DFF_P_: clock pin 71.4 um from clkbuf_leaf_17_u_list.stage7_list_clk, buffered halfway

Port hold
=========

Flat timing takes the port budgets from the mean arrival over the lanes'
registers as well, which lies about 17 ps earlier at the fast corner than
the top's own, so ``req_data[71]``, with +10.5 ps of hold in S10, missed by
6.2 ps there. A first session extracts the routed top and lists the input
paths with less than 20 ps of hold; a second one puts a BUFx2 at each of
their registers:

.. code-block:: text

   {u_request_stage.stage0_request[71]$_DFF_P_/D} 10.238560
   {u_request_stage.stage0_request[72]$_DFF_P_/D} 11.274732
   {u_list.stage6_word[11]$_DFF_P_/SI} 15.077245
   {u_reg_core.write_word[59]$_DFF_P_/SI} 19.054398

The extraction runs in a session of its own because extraction in the
router's session dropped the router's patches in T05.

Routing
=======

Only the 14 touched nets lost their wires. The router converged in two
iterations (128, 0 markers) in 23 minutes. The script was edited while
this session read it, so its last lines failed after the database was
written; the final stage connects the filler supply pins again
(``global_connect``), and a second apply on the written database stopped
at the first buffer, whose name it found taken. The first sign-off run on
this database found no parasitics on the seven new nets, because each
had its cell's name (as in S01):

.. code-block:: text

   fail SS: 7 of 23372 loaded nets have no or partial parasitics (unrouted or open?): u_list_lane_valid_0___SDFF_PN0__clock_eco, ...

The script now names the nets apart from their cells, the seven nets of
this database were renamed in the same way, and the final stage was run
again. The figures before and after are listed in the following table
(the flow's final report, extracted).

=====================  ================  ================
Figure                 T06               T09
=====================  ================  ================
Setup WNS slow         +17.4 ps          +17.4 ps
Hold WNS fast          +10.4 ps          +0.7 ps
Skew, slow             57.0 ps           56.9 ps
Max slew violations    0                 0
=====================  ================  ================

Hold fell to +0.7 ps at the scan input of ``u_list.lane_valid[0]``, whose
clock now arrives through the new buffer at 304.0 ps at the fast corner,
against a mean of 272.4 ps; the scan path into it from
``command_register[17]`` of lane 0 has two hold buffers of its own. With the nets still sharing their
cells' names, and so without parasitics, the report had read +10.2 ps.
