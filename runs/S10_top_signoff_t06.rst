==============================================
S10: ``lashio_srp`` sign-off on T06
==============================================

S10 was a full sign-off run of the top of run T06 (commit 30ab168, the
lane of L08) with ``--record``, 8 threads, about 30 minutes, most of it in
drc. It gave SIGNOFF FAIL. 25 checks passed, among them ir, lvs, routing,
equiv, rtl, gatesim (24 of 24, with the testbench change of G01),
mutants, coverage, crossings, power and goals.

Every limit that S09 missed was met: the deck found no marker beyond the
17 rules that stock blocks break too, no pin went over the slew limit, and
setup and hold held at every corner. slack, electrical and drc failed only
on their pending rows, which the command asks to remove:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1777 s
           fail pending/*: nothing fails under the pending row lashio_srp:drc: remove the row
   FAIL  slack        36 of 37 items passed, 117 s
           fail pending/*: nothing fails under the pending row lashio_srp:slack: remove the row

One new miss remained, a register clock pin at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 356 s
           fail slew/func/TT: 64.204 ps (at most 60), u_list.lane_valid[2]$_SDFF_PN0_/CLK; 1 of 3606 pins over

The tree builder clustered ``u_list.lane_valid[2]``, which stands beside
lane 2 at x = 113 um, with a leaf buffer of the ungated registers at
x = 193 um, 82 um of wire away. Two more registers stand 66 and 71 um from
their leaf buffers. A route ECO that buffers each such pin halfway along
its wire was being run on a copy of T06 when this record was written.

The figures of S09 and S10 are listed in the following table.

=======================  ==================  ==================
Figure                   S09 (T05)           S10 (T06)
=======================  ==================  ==================
Setup slack              -80.9 ps            +17.4 ps
Hold slack               -1.3 ps             +10.5 ps
Clock skew               149.5 ps            57.0 ps
Port skew                --                  25.2 ps
Clock slew, worst        --                  64.2 ps (TT)
Pins over slew limit     60 to 67            0
IR drop                  1.55%               1.597%
Power                    232.2 mW            232.7 mW
DRC rules judged         3 failing           none failing
=======================  ==================  ==================

The drop passed by 0.003% of the supply. The drop is worst under the
other net's bump column, where only M8 carries the current across, so more
M9 between the columns gained little (T06). The own checks on the same
databases passed except flat timing at the fast corner, where hold missed
by 6.2 ps at three input paths (``req_data[71]``, ``req_data[72]`` and a
scan input), because flat timing takes the port budgets from the mean
arrival over the lanes' registers as well. The same route ECO delays
those paths.
