==================================================
T05: ``lashio_srp`` with the denser supply grid
==================================================

After S08, the top was built again from its floorplan with M7 supply pairs
every 12 tracks, M8 straps over two thirds of the layer, and 20 ps of
setup and 20% of slew kept in hand by repair before routing (``make
top-final``, 8 threads, commit fe0eae3 with the pin plan of 3d4adfc).
Placement read -53.7 ps with ideal clocks, and the later stages did not
reach their margin. Global route had no overflow (M7 1.6%), and detailed
routing converged in six iterations (4970, 596, 366, 15, 11, 11, 0
markers). The figures by stage are listed in the following table.

=====================  ================  ================  ================
Figure                 Clock tree        Global route      Final, extracted
=====================  ================  ================  ================
Setup WNS slow         -0.2 ps           -3.0 ps           -80.9 ps
Setup TNS slow         -0.2 ps           -3.0 ps           -1956.3 ps
Hold WNS fast          +14.3 ps          +14.8 ps          -1.3 ps
Insertion, slow mean   447.1 ps          463.3 ps          460.5 ps
Insertion, slow max    477.2 ps          568.3 ps          579.0 ps
Skew, slow             58.0 ps           136.7 ps          149.5 ps
Cells                  --                20,405            20,405
=====================  ================  ================  ================

Cause of the setup miss
=======================

The worst paths start at registers of the register core that the tree
builder put behind three of its latency-balancing delay buffers, ahead of
the capture clock gate:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 31 delay buffers

   clkbuf_leaf_12_clk   329.5 ps
   delaybuf_2_clk       405.3 ps
   delaybuf_0_clk       500.0 ps
   delaybuf_1_clk       527.2 ps
   u_reg_core.u_capture_gate.u_icg/GCLK  548.6 ps
   u_reg_core.access_address[15]$_DFF_P_/CLK  614.8 ps  (launch)
   u_reg_core.write_word[235]$_DFF_P_/CLK     435.0 ps  (capture)
   slack -80.9 ps

The launch is 180 ps later than the capture, so the path from the access
address to the staged write word misses by 80.9 ps. T04 had 34 such delay
buffers too, but its register core met timing. This was not repaired.

Setup repair on the routed database
===================================

A scripted stage after detailed routing was tried on T04 and T05. It read
the routed database with parasitics extracted in a session of its own and
sized up every cell on paths within 5 ps of a miss, up to three rounds,
then legalized and routed the touched nets again. On T04 one round took
the worst slack from -8.4 to +6.9 ps and hold from +4.6 to +2.0 ps, and
the route of 481 nets started at 1541 markers and was stopped. On T05 the
rounds made timing worse, because each larger cell loaded its driver more
than it gained:

.. code-block:: text

   [INFO FLW-0970] before setup WNS   -80.9 ps, TNS  -1956.3 ps, hold WNS    -1.3 ps
   [INFO FLW-0970] round 1 setup WNS  -121.9 ps, TNS  -3962.0 ps, hold WNS    -5.5 ps
   [INFO FLW-0970] round 3 setup WNS  -134.8 ps, TNS  -4699.9 ps, hold WNS    -5.5 ps

Two findings came with it. repair_timing on the routed database stopped on
stale global routes (RSZ-0074) and crashed without them, and extraction in
the same session as the detailed router dropped the router's patches, so
the router then met 267,000 markers. The stage was taken out of the flow,
and T05 went to GDS from its detailed route. S09 judges it.
