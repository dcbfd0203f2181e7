===================================================
K01: the released databases timed at 0.714 ns
===================================================

The released design was rebuilt from commit 8a4804d in a clean checkout
(lane and top to their final databases, NUM_CORES 8), and its databases
were timed at the 1.4 GHz grade's period before any change for the grade.
Three views were taken, each at both modes and at the slow, typical and
fast corners:

- the lane alone: ``signoff run signoff/srp_lane_1g4.toml --only slack``
  with ``-D base`` on the rebuilt lane (428.4 ps port budgets);
- the top with the lanes' timing views: ``signoff run
  signoff/lashio_srp_1g4.toml --only slack`` with ``-D top`` and ``-D
  lane`` on the rebuilt top and lane;
- flat: the own flat timing check on both final netlists with extracted
  parasitics, ``CORE_PERIOD=714``, func and shift at slow and fast.

The tool's lines are the following.

.. code-block:: text

   srp_lane_1g4   FAIL slack 35 of 36 items passed
                  fail setup/func/SS: -0.001712 ns, in_valid to u_write_gate.u_icg/ENA;
                  5 of 3306 endpoints miss
   lashio_srp_1g4 FAIL slack 35 of 36 items passed
                  fail setup/func/SS: -0.068578 ns, u_list.stage6_word[56]$_DFF_P_/QN to
                  u_list.stage7_sids[0]$_DFF_P_/D; 688 of 8641 endpoints miss, by 24.05 ns in all
   CHECK flat_timing_func_slow FAIL setup: top WNS -68.6 ps TNS -23888.0 ps 681 of 8571 failing;
                  lane WNS -26.5 ps TNS -108.6 ps 22 of 13224 failing
   CHECK flat_timing_func_fast PASS hold: top WNS 0.7 ps, lane WNS 9.6 ps
   CHECK flat_timing_shift_slow PASS, CHECK flat_timing_shift_fast PASS

Hold, the shift mode and every other corner pass in all three views. The
failing setup endpoints at the slow corner fall into the classes of the
following table, sorted by start and end register groups (count of
endpoints and worst slack, top with the lanes' views unless marked).

==========================================================  =====  =========
Class                                                       Count  Worst
==========================================================  =====  =========
List word SEC-DED, ``stage6_word`` to ``stage7_sids``       223    -68.6 ps
List word to the list error flags                           2      -56.0 ps
Register core, address and write data to ``write_word``     94     -67.0 ps
Register core, address to the counters, read data, list     39     -54.2 ps
stage gates and list SRAM enables
Request port, ``req_valid`` to the register core's access   8      -59.3 ps
state, ``req_ready``, ``write_slot`` and the request gate
Policy words to the path and key registers                  231    -58.0 ps
Lane error flags and ``entry_write`` to the error counters  36     -40.0 ps
List half select and queue pointer to ``stage6_word``,      37     -33.9 ps
``stage5_flow_hash`` and the list SRAM addresses
Core reset to the lanes' ``rst_n`` and the result register  7      -28.2 ps
Scan inputs to the lanes' chains (40% of the period)        5      -21.9 ps
Policy key to the dispatch queue entries                    6      -4.8 ps
Flat only: scan inputs to the lanes' chains                 6      -26.5 ps
Lane alone: ``in_valid`` to the write clock gate            1      -1.7 ps
Lane alone and flat: ECMP word to ``correct_neighbors``     4, 16  -1.5 ps
==========================================================  =====  =========

Every class loses the 86 ps of the shorter period, as the review of the
grade expected. The top's register paths into and out of the lanes pass in
both the top's view and flat timing; the boundary paths that miss are the
scan inputs, whose functional budget is 40% of the period. The
list word's syndrome and correction (+17.4 ps at 0.8 ns) is the worst
class, as the plan expected. The lane's own misses are within 2 ps. The
request port class ends at registers that the placer put in the hub, about
190 um from the request pins.

The same rebuilt databases gave the SRAM power that the 1.25 GHz sign-off
counts (``--only power,ir`` at both levels, typical-only SRAM views):
each 256x64 takes 3.50 to 3.55 mW from Liberty on the workload, each
256x128 3.52 mW and each 256x256 3.52 and 3.72 mW, to which the 1.25 GHz
limits add 2, 3 and 5 mW. A lane's seven SRAMs so count 38.6 mW, and the
lane 44.2 mW in all; the top's own power is 55.8 mW, which with four
lanes gives the 232.7 mW of S12 and R02.

Not run here: drc, lvs and the other checks, which do not depend on the
period.
