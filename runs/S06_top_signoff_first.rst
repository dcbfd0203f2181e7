==================================================
S06: First full sign-off run of ``lashio_srp``
==================================================

The sign-off command ran on the top at the state of T03, with its lanes of
L07 (``signoff run signoff/lashio_srp.toml``, every check). The top had no
final database yet, so every check that reads the layout stopped at the
missing ``6_final.odb``. The run was still worth its 10 minutes, because it
judged the function and the synthesized netlist:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (lines 99.3 %, branches 99.1 %)
   PASS  mutants      2 of 2 items passed      (30 of 30, and 19 of 20 in control)
   PASS  size         2 of 2 items passed      (14,109 cells, at most 48,000)
   PASS  goals        4 of 4 items passed
   FAIL  gatesim      0 of 13 items passed
         fail synth/test=workload fails from seed1, ones:
              %Error: srp_lane.sv:345: Assertion failed in lashio_srp_tb.dut.u_u_lane0
         fail synth/test=scan,reg_phase_ns=2.6 fails from seed1, seed2, seed3, ones:
              BENCH FAIL req_ready still low at edge 3 after the core reset ends (cycle 42, time 33200)
   ERROR record       runs/signoff.csv has no row for lashio_srp

Lane assertions before reset
============================

At the top, the gate simulation keeps each lane as its RTL and starts
every register from random values and from all ones. The lane's write
spacing assertion failed at time 0 in 11 of the 12 runs, before any reset
had reached the lane, because its guard was the lane's registered reset,
which starts high from ones. The lane's own sign-off simulates the lane as
gates, without the assertion, and passed. The assertions of the lane and
the dispatch queue's overflow check now start at the first reset, through
a flag with an initial value of zero that synthesis removes. This is an RTL
change, so the lane was built again (L08). The scratch runs below took the
netlist of this run with the guarded lane: workload and reset_core passed
from seed 1 and from ones.

Scan run on gates
=================

The scan run sets ``scan_mode`` and checks that ``req_ready`` rises on the
third edge after ``rst_n`` does. The RTL passes from random starts, and the
synthesized netlist fails from every start. The netlist was simulated
again in a scratch build with a monitor on its nets (the synthesized
netlist, the kit's cells as Verilog and the same Verilator command). At the
falling edges after ``rst_n`` rose, the reset bypass read:

.. code-block:: text

   dut rst_n=1  scan_mode=1  _08425_ (INV of scan_mode)=0  _08426_ (NOR2 of rst_n, _08425_)=1

A two-input NOR with inputs 1 and 0 showed 1, so the core reset held.
Built with ``-O0``, the same run showed the design's ``rst_n`` port at 0
while the bench's interface drove it at 1. Driving the reset through a
module-level ``always @*`` did not help. The netlist itself is the
synthesized logic of ``scan_mode ? rst_n : synchronized``, which the
equivalence check proves only with ``scan_mode`` at 0. This miss stands in
the pending list as a simulator fault. A check of the project's own
(``scan_reset``, Icarus Verilog, in ``make own-checks``) stands in: it
releases and asserts ``rst_n`` three times with ``scan_mode`` high on the
synthesized top with the lanes' RTL, and on the final netlists of both
levels. On the synthesized top of commit 97064ed it passes:

.. code-block:: text

   CHECK scan_reset_synth PASS req_ready follows rst_n through the test-mode bypass in 3 rounds

With ``scan_mode`` cut from the netlist's cell inputs, the same check
fails (``req_ready x, expected 0, with rst_n low``).
