=================================================
L06: ``srp_lane`` with plain scan buffer names
=================================================

After S02 the scan stitching names the buffers before the ``scan_out``
ports and their nets without brackets (``scan_out_0_buffer`` driving
``scan_out_0_port``). Because that is a placement step, the partition was
placed and routed again from the synthesized netlist
(``make lane-abstract``, 8 threads, 24 minutes with the top's trials beside
it).

Placement, the tree, global route and detailed route reproduced L05:
detailed routing ended clean in four iterations (1651, 144, 99, 0 markers),
and the final database reads, with extracted parasitics:

.. code-block:: text

   setup WNS slow      59.4 ps
   hold  WNS slow      38.5 ps
   setup WNS fast      161.9 ps
   hold  WNS fast      11.6 ps
   clock clk     slow  insertion 225.6 / 236.3 / 256.4 ps (min / mean / max), skew 30.7 ps, 1386 registers
   clock clk     fast  insertion 131.0 / 139.2 / 150.8 ps (min / mean / max), skew 19.8 ps, 1386 registers

Cells 6,724, cell area 1,087.0 um2, utilization 54.6%. Its views and GDS
feed the top, and S03 judges it.
