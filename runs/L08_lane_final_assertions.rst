=====================================================
L08: ``srp_lane`` with assertions armed at reset
=====================================================

The lane's assertions now wait for its first reset (S06), which is an RTL
change, so the partition was built again from synthesis at commit 97064ed
(``make lane-abstract``, 6 threads, 23 minutes beside the top's runs).
Synthesis removes the assertions and their flag, but the netlist's source
line attributes moved, and placement did not repeat L07 exactly. Detailed
routing converged in four iterations (2110, 281, 162, 1, 0 markers). The
final database reads, with extracted parasitics:

.. code-block:: text

   setup WNS slow      35.9 ps
   hold  WNS slow      38.2 ps
   setup WNS fast      149.8 ps
   hold  WNS fast      9.6 ps
   clock clk     slow  insertion 215.4 / 233.0 / 266.2 ps (min / mean / max), skew 50.8 ps, 1386 registers
   clock clk     slow  macro clock pins 236.6 to 254.1 ps, 7 pins
   clock clk     fast  insertion 126.2 / 137.9 / 156.4 ps (min / mean / max), skew 30.3 ps, 1386 registers

The flow's own figures against L07 are listed in the following table.

======================  ===========  ===========
Figure                  L07          L08
======================  ===========  ===========
Setup WNS, slow         +51.7 ps     +35.9 ps
Hold WNS, fast          +10.8 ps     +9.6 ps
Insertion, slow, mean   238.7 ps     233.0 ps
Skew, slow              68.0 ps      50.8 ps
======================  ===========  ===========

The LEF, the three timing views (each written in a session of its own)
and the GDS of this run feed the top from T04 on, and S07 judges it.
