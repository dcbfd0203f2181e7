=========================================
S03: Sign-off run of the lane of L06
=========================================

The sign-off command ran on the lane of L06,
``signoff run signoff/srp_lane.toml --out build/signoff/srp_lane_full``,
in 6.5 minutes. Every check that reads the layout or the final netlist now
runs. 24 checks passed, among them slack (36 of 36 items, setup +58.7 ps,
hold +10.4 ps), clocks, electrical, parasitics, routing, drc, lvs, equiv,
rtl, structure, crossings, gatesim and mutants. Power came to 44.2 mW at SS.
The two failures were the stale pending rows of S02 for parasitics and
power, which are removed.

Open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.76016 % (at most 0.4), 4.79 mV at u_srgb_table_u_macro_clock_buffer_0 (71.523, 102.87)
           fail drop/VSS: 0.82333 % (at most 0.4), 5.19 mV at g_way3_u_cache_way3_u_macro_clock_buffer_1 (27.243, 102.6)
   OPEN  record       0 of 1 items passed

Cause
=====

The drop map (``ir/VDD.voltage.csv``) has 81 of 29,003 VDD pins and 64 VSS
pins over 0.4%. They lie at the SRAM clock buffers, which switch the SRAM
clock pins every cycle from the topmost rows, and in the two SRAM pin
channels, where the hold buffers of the SRAM inputs crowd (x of 10 to 30 um
and 60 to 70 um). Elsewhere the drop stays below the limit. The cells draw
from the M1 and M2 rails, which reach the M5 straps only every 5.4 um.

Fix
===

The M5 straps of the partition now stand every 2.7 um, which halves the
rail run to the nearest strap stack. The M6 straps, which are the
partition's supply pins, are unchanged. The grid is a floorplan step, so
the lane is built again (L07).
