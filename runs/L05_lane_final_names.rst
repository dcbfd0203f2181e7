==============================================
L05: ``srp_lane`` final with renamed clock chains
==============================================

The partition of L04 was run again from the clock tree after the SRAM clock
chain buffers and nets were given distinct names without dots
(``make lane-abstract``, 8 threads, 22 minutes). Every stage reproduced the
figures of L04: global route +27.5 / +151.1 ps setup and +41.3 / +15.0 ps
hold, detailed route clean after four iterations (1651, 144, 99, 0
markers), and on the final database:

.. code-block:: text

   setup WNS slow      59.4 ps
   hold  WNS slow      38.5 ps
   setup WNS fast      161.9 ps
   hold  WNS fast      11.6 ps
   clock clk     slow  insertion 225.6 / 236.3 / 256.4 ps (min / mean / max), skew 30.7 ps, 1386 registers
   clock clk     slow  macro clock pins 215.0 to 246.6 ps, 7 pins
   clock clk     fast  insertion 131.0 / 139.2 / 150.8 ps (min / mean / max), skew 19.8 ps, 1386 registers

The SPEF now reads back without a warning. The LEF, the three Liberty views
and the GDS of this run are the ones the top uses, and the sign-off run
``build/signoff/srp_lane_full`` judges it.
