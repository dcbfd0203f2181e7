===========================================
L01: First clock tree of ``srp_lane``
===========================================

The placed partition of P01 was taken through clock tree synthesis with a
BUFx12 root, clock wire estimated as M5 and the SRAM clock pins cut before
the tree and joined to a register leaf afterwards (``make lane-cts``,
8 threads). The stage stopped in the hook's timing repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1506 endpoints with hold violations.
       final |  8 | 1491 |  0 | +1.8% | -186.132 | -12793.451 | g_way1.u_cache_way1.u_macro/addr_in[1]
   [INFO RSZ-0032] Inserted 1491 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
=====

The lane has 16 clock gates. The tree builder puts them on the macro tree of
``clk`` and builds a tree under each gate. Clock gates are sequential cells in
the database, so the hook counted the nets that feed them as register leaves,
and all seven SRAM clock pins were joined to one of them. That net then ran
across the whole partition and clocked the SRAMs at 332 to 504 ps at the slow
corner, against 230 to 270 ps at the registers. A fast-corner hold path from
the write data register into a cache way read -235 ps.

Taking the gate nets out alone moved the SRAMs onto one of the two leaves of
the ungated registers (21 flops), which was worse: 564 to 730 ps, hold
-403 ps slow and -438 ps fast before repair.

The 945 setup misses that repair met first were paths from ``scan_en`` and
``scan_mode`` into scan-enable pins and clock-gate test enables. The flow SDC
leaves both ports free to keep the shift paths in hold repair, while every
sign-off mode holds them constant.

Fix
===

* Each SRAM clock pin now gets a BUFx4 beside it, fed from the nearest tree
  net of its own root that is at least 30 ps early, and the chain is
  lengthened until the pin is within 15 ps of the registers' mean arrival
  (``flow/lib/clock.tcl``). One buffer was enough for every SRAM.
* The flow SDC of both levels declares the setup paths from ``scan_en`` and
  ``scan_mode`` false. Hold on them and every shift path stay timed.
* The tree builder's own rule was left off (``-apply_ndr none``), and every
  trunk net (feeding only tree buffers and clock gates) gets a double-width,
  double-spacing rule in the hook: 63 of 203 clock nets.

Figures
=======

The table compares the failed stage with the rerun (L02), read by
``flow/lib/report_stage.tcl`` in the functional mode with placement
parasitics.

======================  ==================  ==================
Figure                  L01                 L02
======================  ==================  ==================
SRAM clock pins, slow   332 to 504 ps       248 to 257 ps
Register mean, slow     about 250 ps        240 ps
Hold buffers            1491, stopped       1240
Setup WNS slow / fast   not reached         +23.5 / +151.9 ps
Hold WNS slow / fast    -186 ps (flow)      +36.4 / +10.8 ps
Utilization             not reached         54.6 %
======================  ==================  ==================

Most of the 1240 hold buffers sit on scan chain links (``QN`` to ``SI``) whose
flops hang under different clock gates. Not checked at this stage: routed
parasitics and the shift mode.
