==========================================
S09: Full sign-off run of ``lashio_srp``
==========================================

The sign-off command ran on the top of T05 (commit 3a95847) with its lanes
of L08 and ``--record`` (``signoff run signoff/lashio_srp.toml --record -j
8``), every mode and corner. The lane's own run (S07) said PASS on the same
GDS and RTL, which the levels check reads. Passed: lock, design, bench,
coverage, mutants (30 of 30 and 19 of 20), size, structure, crossings,
equiv, rtl, placement, macros, grid, routing, lvs, power, ir, parasitics,
corners, clocks, sdc, constrained and exceptions. The IR drop now meets
the top's share:

.. code-block:: text

   VDD  Worstcase IR drop: 9.51e-03 V   Percentage drop  : 1.51 %
   VSS  Worstcase IR drop: 9.76e-03 V   Percentage drop  : 1.55 %

Failed or open:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.080864 ns (at least 0), u_reg_core.access_address[15]$_DFF_P_/QN to
              u_reg_core.write_word[235]$_DFF_P_/D; 58 of 8641 endpoints miss, by 1.956 ns in all
         fail hold/func/FF: -0.001262 ns (at least 0), u_list.stage6_lane_write$_SDFF_PN0_/QN to
              u_list.g_lane[2].command_register[1]$_DFF_P_/SI; 2 of 8554 endpoints miss
         fail hold/shift/FF: the same path
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 67 pins over; worst _15251_/A 0.4279 ns (at most 0.32)
   OPEN  gatesim      22 of 24 items passed   (the scan run on both netlists, listed as a tool fault)
   FAIL  drc          3 of 6 items passed
         fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
              at (198.41, 62.67)
         fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (200.00, 111.24) and 12 more
         fail rule/V7.M7.EN.1: 89 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
              at (187.15, 218.86) and 88 more
         note: the deck ran on 157 of the die's 782 windows; --seed draws others
   SIGNOFF FAIL lashio_srp (not signed off): 25 passed; failed: drc, slack, electrical; open: gatesim;
   not applicable: frozen, antenna, rebuilt, faults, record

Causes
======

* Setup: the launch registers of the register core sit behind three of
  the tree builder's latency-balancing delay buffers and a clock gate,
  180 ps after the capture registers (T05).
* Slew: the 67 pins are loads of one BUFx10 (``place2858``) with 91 loads
  in the register core, the same net that the worst setup path crosses.
* Hold: two scan inputs of the lane command registers, 1.3 ps short at the
  fast corner.
* DRC: the M9 straps under the bumps are 12 um wide, and the deck allows
  2 um, so each must become a group of narrow straps. The V7 markers lie at
  the north ends of the single-track M7 straps, where the V7 cut to M8 has
  no end enclosure. The two M6 markers were not examined. All three come
  from the top's power grid, and the deck ran on a fifth of the windows.

The run took 25 minutes, drc most of it. It wrote 20 figures of the top
to ``runs/signoff.csv``.

Each miss stands in ``signoff/pending`` with its figure.
