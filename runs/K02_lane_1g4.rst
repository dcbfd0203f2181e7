=============================================
K02: ``srp_lane`` at the 1.4 GHz grade
=============================================

The grade's lane was built from the late change's patched sources with
``make GRADE=1g4 lane-abstract`` (6 threads, 32 minutes from synthesis to
the three timing views) in the frozen outline, pins and 52% starting
utilization, with the same scripts as L08 and a core period of 714 ps.
Synthesis maps to LVT and RVT, and the flow's repairs may take SLVT.
Detailed routing converged in six iterations (1680, 214, 84, 5, 5, 0
markers). The final database reads, with extracted parasitics:

.. code-block:: text

   setup WNS slow      10.0 ps
   hold  WNS slow      29.6 ps
   setup WNS fast      129.7 ps
   hold  WNS fast      4.6 ps
   clock clk     slow  insertion 218.0 / 233.6 / 256.5 ps (min / mean / max), skew 38.4 ps, 1386 registers

The flow's figures against the released lane are listed in the following
table.

=========================  ===========  ===========
Figure                     L08 (0.8)    K02 (0.714)
=========================  ===========  ===========
Setup WNS, slow            +35.9 ps     +10.0 ps
Hold WNS, fast             +9.6 ps      +4.6 ps
Cells after routing        6,744        6,774
SLVT cells                 42           91 (1.3%)
Insertion, slow, mean      233.0 ps     233.6 ps
=========================  ===========  ===========

The lane's LEF equals the released lane's in outline, 135 pins and 171
pin shapes (``scripts/check_lef.py`` against the rebuilt L08). The lane
needed no change of its own for the grade: the two classes that missed at
0.714 ns on L08 (run K01), the write gate's enable from ``in_valid`` and
the ECMP correction, closed in the new repair.

Its first sign-off run, ``signoff run signoff/srp_lane_1g4.toml --record``
(3 threads, 10 minutes), passed 26 checks with setup +10.0 ps and hold
+4.9 ps, and stopped its ``power`` and ``ir`` checks on the grade's
locked ``macro_mw`` of 0.0 for the 256x64:

.. code-block:: text

   ERROR power   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir      error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The same checks with 1 nW in place of 0.0, in a copy of the configuration
outside the repository, passed: 33.7 mW, each 256x64 at 3.92 mW on the
workload (against 2.24 mW), and 0.393% of drop against 0.4%. Both checks
stand in ``signoff/pending`` as faults of the command, with ``make
power-1g4`` as the stand-in. Mutants caught 29 of 30 and 20 of 20 of
the control group. The survivor inverts bit 7 of the reset value of
``write_marker``, which would write the SRGB table once after a reset if
the last table write before it had been an SRGB write. No bench run looks
for that, and the testbench is locked while the grade is built, so the
survivor stays listed as a weakness of the bench (the released lane has
29 of 30 as well).

Correction (run K08). The stop was a fault of the grade's limits, not of
the command: ``macro_mw`` is an addition and must be above zero, so an
entry of 0.0 is refused. The locked limits now leave out the entry of a
macro with nothing added, the two pending rows are gone, and the lane
gives SIGNOFF PASS.

Flat timing of this lane inside the rebuilt released top at 0.714 ns
gave hold +11.7 ps inside the lanes, so the lane keeps a hold margin at
the top.

A second run of the same configuration after the grade's bench sources
moved to ``build/grade_1g4`` (same lane RTL, the patched top around it)
gave the same figures and SIGNOFF OPEN, with ``power`` and ``ir`` open on
the pending list.

The lane's clock-tree stage was started again by mistake when the clock
hook gained its argument variable for the grade's top (run K04), and its
tree and global-route databases were written again before it was
stopped. That variable is empty for the lane, so the hook runs as before;
the stage stamps were brought up to date by hand, and the final database
and views of this record stand. ``make signoff`` from a clean checkout
builds the lane again from synthesis.
