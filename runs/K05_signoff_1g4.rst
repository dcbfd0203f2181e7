==============================================
K05: sign-off of the 1.4 GHz grade
==============================================

The grade's lane (K02) and top (K04) were judged with ``--record`` at
commit 0763b57 and its parents (the lane at 3 threads, 10 minutes; the top
at 7 threads, 25 minutes), then the own checks of the grade and the
stand-in for the power checks ran beside the top's run. The verdicts are
the following.

.. code-block:: text

   SIGNOFF OPEN srp_lane_1g4 (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN lashio_srp_1g4 (not signed off): 26 passed; open: power, ir, levels

Every check that ran passed at both levels: slack in both modes at the
slow, typical and fast corners with extracted parasitics (36 of 36 items
at each level), clocks, electrical, DRC with no judged marker, LVS,
equivalence, the bench (latency 23 and 24 cycles, one and 0.5 results per
cycle), gate simulation, coverage, mutants and the goals, die width and
height included. The open checks are the command's own stop on the
grade's locked ``macro_mw`` of 0.0, which it refuses for the 256x64 and
256x128:

.. code-block:: text

   OPEN  power   error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   OPEN  levels  fail srp_lane: build/signoff/srp_lane_1g4/report.json says OPEN

``levels`` takes only a lane run that says PASS, and the lane's run is
open on the same stop. The main figures are listed in the following
table.

=====================  ==============  ==============
Figure                 ``srp_lane``    ``lashio_srp``
=====================  ==============  ==============
Setup slack (SS)       +10.0 ps        +4.8 ps
Hold slack (FF)        +4.9 ps         +0.8 ps
Clock skew (SS)        38.4 ps         57.4 ps
Port skew (func SS)    22.9 ps         21.7 ps
Clock slew (TT)        29.9 ps         47.7 ps
Mutants caught         29/30, 20/20    30/30, 20/20
Coverage               100%, 100%      99.3%, 99.1%
SLVT share             1.3%            4.2%
=====================  ==============  ==============

Power and drop (stand-in). ``make power-1g4`` ran the command's own
``power`` and ``ir`` checks on copies of the grade's configurations that
give the zero entries 1 nW, and give the top the lane's figure, because a
run of only these checks counted the lanes at 0 mW (41.8 mW and 0.97% in
a first run). Each SRAM's power from ``power/instances.tsv`` is listed
against the specification's figure scaled to 1.4 GHz in the following
table.

=================  ======================  =========  ==========
SRAM               Liberty, workload       Added      Scaled
=================  ======================  =========  ==========
256x64 (lane, 7)   3.91 to 3.96 mW         0          2.24 mW
256x128 (top, 4)   3.92 to 3.94 mW         0          3.36 mW
256x256 (top, 2)   3.93 and 3.97 mW        2.0 mW     5.6 mW
=================  ======================  =========  ==========

No SRAM falls below its scaled figure. The lane draws 33.7 mW and drops
0.393% of the supply (against 0.4%), and the top with its four lanes
176.7 mW, with 1.17% on VDD and 1.22% on VSS (against 1.6%), near the
plan's 0.28% and 1.25%. The lane's drop, checked after its only SLVT pass
(1.3% of cells), keeps 0.007% in hand.

Correction (run K08). The open checks came from the grade's limits, not
from the command, which documents ``macro_mw`` as an addition that must be
above zero. The locked limits now have no entry for a macro with nothing
added. The five pending rows and ``make power-1g4`` are gone, and the
command's own runs give SIGNOFF PASS at both levels.

Own checks of the grade (``make own-checks-1g4``): 12 of 12 pass.

.. code-block:: text

   CHECK flat_timing_func_slow PASS setup: top WNS 21.8 ps; lane WNS 10.0 ps
   CHECK flat_timing_func_fast PASS hold: top WNS 0.8 ps; lane WNS 11.7 ps
   CHECK flat_timing_shift_slow PASS, CHECK flat_timing_shift_fast PASS
   CHECK scan_shift_lashio_srp PASS 21 chains shifted 9138 flops
   CHECK design_targets PASS 14 targets met: ... srp_lane SLVT 1.3%, lashio_srp SLVT 4.2% ...
   CHECK lef_1g4_lane PASS srp_lane: outline, 135 pins and 171 pin shapes equal
   CHECK lef_1g4_top PASS lashio_srp: outline, 474 pins and 524 pin shapes equal

with four-state reset, the lane's scan shift and the test-mode reset
bypass on the synthesized and final top also passing. The LEF checks
compared the grade's views with the 1.25 GHz lane and top rebuilt from
commit 8a4804d (run K01); the new check was shown failing on the 1.25
GHz top's LEF with one pin moved (``make selftest-lef-1g4``).

Not run here: ``make handoff`` end to end (its 1.25 GHz part needs the
late change's databases, which this checkout did not build); the grade's
views were written by ``make GRADE=1g4 lane-views top-views``.
