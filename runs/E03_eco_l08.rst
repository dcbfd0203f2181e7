=============================================
E03: The adjacency label ECO on the lane of L08
=============================================

After E02, the ECO script takes a punt gate with any number of inputs: the
input whose gate reads the neighbor valid register is the range side, and
one or two others form the resolve enable, two of them through a spare
AO21 with its third input tied low. It then ran on the signed-off lane of
L08 (``make eco-gds ECO_CORES=4``, 9 minutes):

.. code-block:: text

   [INFO FLW-0953] spare_24 (AO21x1_ASAP7_75t_L) drives eco_resolve_enable
   [INFO FLW-0959] Punt net _2165_, resolve enable eco_resolve_enable
   [INFO FLW-0960] Spares used: 49 of 58 (...), 3 index bits read through adder inverters, 107 nets touched
   [INFO DRT-0199]   Number of violations = 176.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

No pin lost its access point on this lane. The setup slack of the changed
output bits, from the script's own report (placement parasitics, slow
corner), is listed in the following table.

================  ==========  ==========
Output bits       Before      After
================  ==========  ==========
label, 35:16      202.0 ps    91.6 ps
next hop, 15:0    205.3 ps    110.9 ps
status, 41:39     229.7 ps    130.0 ps
================  ==========  ==========

The full sign-off configuration of the change then ran with ``--record``
(``signoff run signoff/srp_lane_eco.toml --record -j 4``, 12 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS srp_lane-eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The frozen items (ports, pins, pin order, outline, placement, base layers,
clock tree) show 0 changes. All 1,386 registers' next states are proved
equal to the patched synthesis. Setup slack is +32.7 ps and hold slack
+9.1 ps over both modes and every corner (the lane's own worst paths, which
the change does not touch), IR drop 0.35%, power 44.2 mW.

Not done: the changed lane's timing views, and the top reassembled with
the changed lane.
