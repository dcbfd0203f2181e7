==============================================
S02: Sign-off run of the lane with renamed chains
==============================================

The sign-off command ran on the lane of L05,
``signoff run signoff/srp_lane.toml --out build/signoff/srp_lane_full``,
every mode and corner, in about 6.5 minutes. The verdict was
``SIGNOFF FAIL``, with 19 checks passed.

The final netlist now loads: rtl, equiv, structure, crossings and gatesim
pass, and their rows in the pending list no longer apply. Slack passed
36 of 36 items (setup +58.7 ps and hold +10.4 ps worst), and drc passed with
no marker in a judged rule.

Three checks remained open and one failed:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
           fail SS: 8 of 7090 loaded nets have no or partial parasitics (unrouted or open?):
           _0067_, _0345_, _0690_, _1220_, scan_out[1]_scan and 3 more
   OPEN  power        0 of 1 items passed
           error run: the parasitics do not fit the layout (instance scan_out\[0\]_scan_buffer:A not found)
   OPEN  ir           0 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for srp_lane

Cause
=====

The eight nets are the inputs and outputs of the four buffers that scan
stitching puts before the ``scan_out`` ports. Those buffers and their nets
were named after the port, brackets included (``scan_out[0]_scan_buffer``),
which the SPEF reader takes for a bus bit, so the nets lost their parasitics
and the power run could not match the SPEF to the layout. The SRAM clock
chains had the same fault in S01 and are clean now.

Fix
===

``flow/lib/scan.tcl`` names every cell and net that it adds without brackets
or dots (``scan_out_0_buffer`` driving ``scan_out_0_port``). Scan stitching
is a placement step, so the lane is placed and routed again (L06). The
record check wants a row in ``runs/signoff.csv``, which is written by a run
with ``--record`` once the figures stand.
