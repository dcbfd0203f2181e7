=====================================
L04: ``srp_lane`` routed to GDS
=====================================

With two rows between the stacked SRAMs (L03), the partition was placed
again and taken through the clock tree, global route, detailed route,
fill, the final report, the GDS and the three timing views
(``make lane-abstract``, 8 threads, 25 minutes from placement to the views).

Placement read +45.8 ps of setup slack at the slow corner. After the tree,
each SRAM clock pin was driven by one to three BUFx4 beside it:

.. code-block:: text

   [INFO FLW-0934] g_way0.u_cache_way0.u_macro: clock at 241.7 ps through 3 buffers, registers at 243.1 ps
   [INFO FLW-0934] u_srgb_table.u_macro: clock at 268.9 ps through 1 buffers, registers at 243.1 ps
   [INFO FLW-0933] 70 of 212 clock nets routed at double width and spacing

Global route had no overflow (10.9% usage) and met timing at both corners,
and detailed routing ended clean in four iterations:

.. code-block:: text

   Start 0th optimization iteration.     Number of violations = 1651.
   Start 1st optimization iteration.     Number of violations = 144.
   Start 2nd optimization iteration.     Number of violations = 99.
   Start 3rd guides tiles iteration.     Number of violations = 0.

Figures
=======

The table gives the functional mode at global route and on the final
database with extracted parasitics, read once for each corner
(``6_report_stage.log``).

===============================  =================  =================
Figure                           Global route       Final
===============================  =================  =================
Setup WNS, slow                  +27.5 ps           +59.4 ps
Setup WNS, fast                  +151.1 ps          +161.9 ps
Hold WNS, slow                   +41.3 ps           +38.5 ps
Hold WNS, fast                   +15.0 ps           +11.6 ps
TNS, setup and hold              0                  0
Insertion delay, slow            258.8 ps mean      236.3 ps mean
Skew, slow / fast                34.6 / 21.4 ps     30.7 / 19.8 ps
SRAM clock pins, slow            234.4 to 275.6 ps  213.6 to 245.5 ps
Overflow / router markers        0                  0
Cells / cell area                6724               6724 / 1087.0 um2
Utilization                      54.6 %             54.6 %
===============================  =================  =================

The timing views were written from the final database, one corner a
session, from the SDC without a port driver and with the tree propagated.
The clock pin carries the insertion delay as clock tree paths (min / max
190.7 / 240.9 ps slow, 114.9 / 144.6 ps fast), and ``out_valid`` reads
351.5 ps slow and 197.5 ps fast from the clock pin at the smallest load.

Reading the extracted SPEF back warned (STA-1652) about 110 coupling nodes
of the SRAM clock chain nets, and the sign-off run stopped its netlist checks
(rtl, structure, crossings) at the first of them:

.. code-block:: text

   ERROR: Cannot add cell `\g_way0.u_cache_way0.u_macro_clock_0' because a
   signal with the same name was already created

Each chain buffer had the same name as the net it drives, and both held the
SRAM's dotted instance name. The buffers and nets now take distinct names
without dots (``<macro>_clock_buffer_N`` and ``<macro>_clock_N``), and the
partition was run again from the clock tree as L05.
