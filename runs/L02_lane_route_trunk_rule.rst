====================================================
L02: ``srp_lane`` to detailed route, trunk rule stuck
====================================================

With the fixes of L01 the partition went through the clock tree, global
route and 11 iterations of detailed route (``make lane-abstract``,
8 threads). Global route was clean and timing met at both corners, so
detailed routing was started.

.. code-block:: text

   Total           968233        107292           11.08%             0 /  0 /  0
   setup WNS slow      22.1 ps
   hold  WNS slow      39.0 ps
   setup WNS fast      149.5 ps
   hold  WNS fast      15.0 ps
   clock clk     slow  insertion 205.0 / 247.7 / 265.2 ps (min / mean / max), skew 60.1 ps, 1386 registers
   clock clk     slow  macro clock pins 255.7 to 265.8 ps, 7 pins

Detailed routing did not converge. Each iteration took 4 to 8 minutes, and
after 45 minutes 72 markers remained:

.. code-block:: text

   Start 0th optimization iteration.     Number of violations = 2419.
   Start 3rd optimization iteration.     Number of violations = 245.
   Start 8th optimization iteration.     Number of violations = 87.
   Start 11th guides tiles iteration.    Number of violations = 72.

Cause
=====

The report of the tenth iteration held 66 ``Rect Only`` and 6 spacing
markers, 36 on M4, 30 on M5 and 6 on M2, nearly all on trunk nets under the
double-width rule (``clknet_0_u_ecmp.capture_word_clk`` alone had 29 in the
fifth iteration). Every ASAP7 routing layer is rectangle-only, and a
double-width wire leaves a notch where a via of the default size lands at
its end. M6 had no marker.

Fix
===

The run was stopped. The trunk rule now applies double width and spacing on
the layers named by ``CLOCK_TRUNK_LAYERS``, M6 at both levels. Trunk segments
on M4 and M5 keep the default width (run L03).

==========================  ==============
Figure                      L02
==========================  ==============
Setup WNS slow / fast       +22.1 / +149.5 ps (global route)
Hold WNS slow / fast        +39.0 / +15.0 ps (global route)
Overflow                    0
Router markers              72, not converged
Utilization                 54.6 %
==========================  ==============
