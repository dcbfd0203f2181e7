=====================================================
K08: sign-off of the 1.4 GHz grade, corrected limits
=====================================================

The grade's first sign-off (K02, K05) stopped its ``power`` and ``ir``
checks at both levels, and the top's ``levels`` check followed:

.. code-block:: text

   ERROR power   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The cause was the grade's limits, not the command. ``macro_mw`` is a power
added to a macro's Liberty figure, and an entry must be above zero, so the
grade's entries of 0.0 for the 256x64 and the 256x128 were refused. The
locked limits now have no entry for a macro with nothing added, which then
counts at its Liberty power, and the 256x256 keeps its 2.0 mW. The five
pending rows that named the command as the cause were taken out, and so
was ``make power-1g4``, which had run the same checks on a copy with 1 nW
in place of each zero.

Runs
----

Both runs used the grade's databases of K02 and K04 in ``build/`` at
commit 0686417 with the new limits and the shortened pending list
(committed as 8253e01), with ``--record``: the lane at 12 threads in
3 min, then the top at 10 threads in 12 min, which read the lane's run
in its ``levels`` check.

.. code-block:: text

   signoff run signoff/srp_lane_1g4.toml --record -j 12
   SIGNOFF PASS srp_lane_1g4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/lashio_srp_1g4.toml --record -j 10
   SIGNOFF PASS lashio_srp_1g4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other figure equals that of K05: setup +10.0 and +4.8 ps, hold +4.9
and +0.8 ps, 36 of 36 slack items at each level, the same clocks, bench,
mutants and coverage. ``--record`` added ``power_mw`` to each level's rows
in ``runs/signoff.csv`` and left the other figures as they were.

Power and drop
--------------

The command's power and drop at each level are listed in the following
table, with the stand-in of K05 beside them.

==============================  ================  ================  ==========
Figure                          ``srp_lane``      ``lashio_srp``    K05
==============================  ================  ================  ==========
Power on the workload (SS)      33.74 mW          176.74 mW         33.7, 176.7
Of it in macros                 27.49 mW          162.59 mW         --
Drop on VDD (limit)             0.3925% (0.4%)    1.171% (1.6%)     0.393, 1.17
Drop on VSS (limit)             0.2956% (0.4%)    1.217% (1.6%)     --, 1.22
==============================  ================  ================  ==========

The lane's worst drop is 2.47 mV at the clock buffer of the SRGB table's
SRAM on VDD, and the top's is 7.38 mV at ``u_lane0`` on VDD and 7.67 mV at
``u_lane1`` on VSS. The top's macro power is the four lanes at their
run's 33.74 mW, the six SRAMs at their Liberty power and the 2.0 mW added
to each 256x256.

Each SRAM's power from ``power/instances.tsv`` of the two runs is given
against the specification's figure scaled to 1.4 GHz in the following
table. The table holds the Liberty power on the workload, without the
addition.

=================  ======================  =========  ==========
SRAM               Liberty, workload       Added      Scaled
=================  ======================  =========  ==========
256x64 (lane, 7)   3.909 to 3.959 mW       0          2.24 mW
256x128 (top, 4)   3.922 to 3.938 mW       0          3.36 mW
256x256 (top, 2)   3.931 and 3.970 mW      2.0 mW     5.6 mW
=================  ======================  =========  ==========

No SRAM is below its scaled figure, and the 256x256 counts 5.93 and
5.97 mW. The lane's drop keeps 0.0075% of the supply in hand.

Own checks
----------

``make own-checks-1g4`` ran again on the same databases, with the figures
of K05.

.. code-block:: text

   CHECK flat_timing_func_slow PASS setup: top WNS 21.8 ps TNS 0.0 ps 0 of 8563 failing
   CHECK flat_timing_func_fast PASS hold: top WNS 0.8 ps TNS 0.0 ps 0 of 8458 failing
   CHECK flat_timing_shift_fast PASS hold: top WNS 0.8 ps TNS 0.0 ps 0 of 8510 failing
   CHECK design_targets PASS 14 targets met: ... srp_lane SLVT 1.3%, lashio_srp SLVT 4.2% ...
   CHECK lef_1g4_top FAIL cannot run: no .../lashio_srp/results/asap7/lashio_srp/base/lashio_srp.lef

Eleven of twelve passed in that run, the lanes' flat timing at +10.0 ps
setup and +11.7 ps hold. The build folder held no timing views of the
1.25 GHz top, so the top's LEF comparison could not run, and it failed
as it should. It was run again against the 1.25 GHz top's LEF of the
clean rebuild of R03, whose placed database equals this build's, and
passed (outline, 474 pins and 524 pin shapes equal). The release run
repeats all twelve with both tops built in one folder.

Not run
-------

The grade's layouts were not rebuilt for this run; the clean rebuild of
release 1.2 repeats both sign-off runs with the release bars.
