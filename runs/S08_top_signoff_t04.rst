==========================================
S08: Sign-off run of ``lashio_srp`` (T04)
==========================================

The sign-off command ran on the top of T04 with its lanes of L08
(``signoff run signoff/lashio_srp.toml -j 8``). The run was stopped after
30 of its checks, during ``drc``, to free the cores for the run that the
findings called for. Passed among them: lock, design, bench, coverage,
mutants, size, placement, grid, equiv, rtl, parasitics, corners, routing,
lvs, macros, power, clocks, constrained, sdc and exceptions. The gate
simulation was open only on its listed scan runs.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail constant_output: 48 constant outputs not listed under [[allow]] what = "constant_output":
         reg_rdata[18], reg_rdata[19], ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst u_list.stage6_word[228]$_DFF_P_/D 0.373 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.008406 ns (at least 0), u_list.stage5_half$_DFF_P_/QN to
         u_list.stage6_word[228]$_DFF_P_/D; 5 of 8641 endpoints miss, by 0.02672 ns in all
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 101 crossings with no [[crossing]] entry
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.3425 % (at most 1.6), 27.4 mV at u_lane0 (56.025, 167.505)
         fail drop/VSS: 4.6575 % (at most 1.6), 29.3 mV at u_lane1 (277.857, 167.121)
   OPEN  gatesim      22 of 24 items passed

Findings and fixes
==================

* Constant outputs: read data bits 63:18 are zero, because ERR_INJECT, the
  widest readable register, has 18 bits, and result bits 177:176 are
  reserved. Both are stated by the interface specification, and the top's
  configuration now lists the 48 bits under ``[[allow]]`` with that reason.
  ``--only structure`` then passed 7 of 7 items.
* Crossings: the register port's request and acknowledge levels cross
  through synchronizers, and the held address and data and the read data
  are qualified by them. The configuration now names them, and
  ``--only crossings`` passed 6 of 6 items.
* Setup and slew: see T04. Repair margins before routing and a setup
  stage after it.
* IR drop: each lane draws about 44 mW through the top's M7 straps, which
  stood one pair every 84 tracks, and through M8 straps covering a third of
  the layer. Taken as sheets, those two layers alone gave about 10 mV of
  the 27 mV. M7 now has a pair every 12 tracks and M8 straps cover two
  thirds of the layer (T05).
