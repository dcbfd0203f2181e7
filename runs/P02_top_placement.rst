=======================================
P02: First placement of ``lashio_srp``
=======================================

The top was synthesized with ``srp_lane`` as a black box and placed with
the four lane copies as macros from the abstract of P01, mirrored as the
floorplan plans (commit 551a513, ``make top-place``, about 11 minutes).

The first placement failed the floorplan check: the lanes' VSS pins were
not connected.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_lane0/VSS at location (56.025um, 167.121um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL  VSS grid reaches every cell and macro

Two causes were found. The M7 strap offset was taken as the strap's edge,
while pdngen places its centre, and pdngen dropped straps next to the
reserved-track blockages. The offsets now target the centre of a free
track with ``-starts_with POWER``, and the blockages are made after the
grid. The check then passed 59 of 59 items, with 124 single-track M7
straps and none of them on the 1,739 reserved tracks.

The placed report at the slow corner reads:

.. code-block:: text

   setup WNS slow      -21.1 ps
   setup TNS slow      -755.8 ps
   cells               15896
   utilization         81.5 %
   cells SL            0 (0.0 %)

The worst paths run through the SEC-DED syndrome of the policy words into
``u_policy.stage3_key0``. The path starts at a scan flop whose QN drives
18.9 fF with a 243 ps slew, so it is a sizing problem that timing repair
after the clock tree is expected to remove. The figure is within the 5% of
the period (-40 ps) asked of placement. 124 maximum-slew violations remain,
up to 54 ps over the 320 ps limit, among them a BUFx6f driving 142 AND
gates near the list SRAMs.

Figures at the top rest on the lane's abstract from placement and are
estimates.
