==================================================
T06: ``lashio_srp`` with balanced gate branches
==================================================

T06 rebuilt the top from synthesis with four changes from T05, each at a
cause found in S09. The stages ran on 8 threads (the final stage on 6) in
a build folder of their own, with the flow of commit 30ab168, and were
then copied into ``build/`` with their stage digests written from the
committed files:

* The M9 straps under each bump column are four 2 um straps on a 4.2 um
  pitch instead of one 12 um strap, and the final stage draws two more in
  each gap between columns (``final_grid.tcl``). The M7 straps are drawn
  on to the core edges after the grid is built (``post_pdn.tcl``).
* The flow SDC sets a fanout limit of 24 for the resizer.
* Hold repair keeps 20 ps in hand instead of 15 ps.
* After the tree, the tree builder's 29 latency-balancing delay buffers are
  removed, and each clock gate's branch is delayed by a chain of buffers
  beside the gate until its registers meet the latest branch.

Clock tree
==========

The tree builder's ``-delay_buffer_derate`` does not stop its delay
buffers (its Tcl test reads ``info exists info exists``), and setting the
derate directly before the tree did not either, so the hook removes them.
The gates then needed up to 104 ps each, and the ungated registers
173.5 ps:

.. code-block:: text

   [INFO FLW-0944] 29 delay buffers of the tree builder removed
   [INFO FLW-0940] clk clkbuf_regs_0_clk: 6 buffers for 173.5 ps
   [INFO FLW-0941] clk: 54 branches, 193 buffers, latest branch at 366.0 ps

The SRAMs were joined to the tree after this, by the library's procedure,
which took the nearest early net of each SRAM. Those were the last nets
of five of the new chains (policy stage 2, lane commands 0 and 1, queue
entry 7 and policy stage 1), and the SRAM wires delayed those branches by
30 to 40 ps. The skew was 77.1 ps after the tree and 81.0 ps at global
route, against 58.0 and 136.7 ps in T05, so the local chains held their
delay through global routing.

Routing and the final stage
===========================

Global routing had no overflow, and detailed routing converged in six
iterations (5299, 574, 281, 6, 2, 2, 0 markers). The final report then
stopped at the SPEF, because the library names a chain after its pin's
instance, and a gate inside a generate loop gives a name with escaped
brackets:

.. code-block:: text

   [ERROR STA-1670] .../6_final.spef line 17864, syntax error
   *17850 u_counters_g_counter\_5\__u_counter_gate_u_icg_clock_2

The 288 chain cells and nets were renamed without the backslashes on the
filled database, and the final stage was run again. The hook now renames
them at the end of the tree stage.

Supply grid
===========

With four 2 um straps under each pad, and no M9 between the columns, the
drop was 1.62% on VDD and 1.67% on VSS (sign-off ``ir`` on a scratch
copy of this run's database). Two 2 um straps drawn in each column gap in
the final stage brought it to 1.54% and 1.597%; a third strap in each gap
gave 1.55% and 1.599%, because the worst points lie under the other net's
bump column, where only the M8 straps carry the current across. The
final stage keeps two.

=====================  ================  ================  ================
Figure                 Clock tree        Global route      Final, extracted
=====================  ================  ================  ================
Setup WNS slow         -14.9 ps          -11.1 ps          +17.4 ps
Setup TNS slow         -33.3 ps          -17.6 ps          0.0 ps
Hold WNS fast          -11.9 ps          +19.8 ps          +10.4 ps
Insertion, slow mean   439.3 ps          450.8 ps          441.5 ps
Skew, slow             77.1 ps           81.0 ps           57.0 ps
Max slew violations    --                --                0
=====================  ================  ================  ================

The worst setup path at the end runs from the list stage 6 word to the
stage 7 SIDs, whose gate branch stood 90 ps before the launch. T07 joined
the SRAMs before the branches were balanced and was not taken. S10 signs
this run off.
