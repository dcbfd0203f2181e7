==================================================
M01: The surviving control mutants of both levels
==================================================

The mutants check ran at both levels on commit 1f99813 with the bench as
committed (``signoff run signoff/srp_lane.toml --only mutants -j 3`` and
the same for ``signoff/lashio_srp.toml``, each into its own folder outside
the repository, ``mutants/lane`` and ``mutants/top``). Each level left one
survivor in the control group:

.. code-block:: text

   srp_lane:   survivor 114 (control): rtl/lane/srp_lane.sv:41: reset_n_registered stuck at 1 in
               'scan_mode ? rst_n : reset_n_registered', in the logic of u_cache.rst_n
   lashio_srp: survivor 100 (control): rtl/lane/srp_lane_cache.sv:45: u_lane2.u_cache.rst_n stuck at 1 in
               'address_valid <= 1'b0;', in the logic of u_lane2.u_cache.address_valid

Cause
=====

Mutant 114 takes the reset away from the whole lane in functional mode. A
lookup that is in a lane when the core reset acts then runs on, and its
lane result reaches the error counters after the reset has ended. By the
Lashio-SRP Interface Specification (section 2.1) the lookup is discarded
and the counters are cleared, so the counters tell the mutant apart as
soon as the lookups carry an error event. The ``reset_core`` run was
written for this (a single error in way 0 of one set of the stream), but
it read the counters only once, after the last of its eleven resets. In
that run a table write at 0x2088 rewrote the word of that way without the
error before the last four resets, so no lookup counted anything after
them. A trial with a counter monitor showed the mutant's extra events
after six of the earlier resets, each cleared by the next reset.

Mutant 100 drops the reset of one valid bit in the cache stages of lane 2.
With a lane reset of two cycles or more, the next valid bit is still held
in reset when the lost one moves on, so only a one-cycle lane reset lets
the lookup through. The ``scan`` run has a one-cycle core reset, but its
tables hold no error, so a lookup that runs on counts nothing.

Fix in the testbench
====================

The new task ``short_resets`` in ``tb/srp_tests_pkg.sv`` writes a list of
four copies of one SID, injects a single error into way 0 of that SID's
cache set, and streams the list's key with no gaps, so that every lane
takes a lookup in every cycle and every lookup counts one corrected cache
read. For each reset length given, it applies a core reset in the stream,
stops the stream, drains it and compares all ten counters with the model.
A run in which the model counted no corrected cache read after the resets
fails as a case not reached. That guard was seen to fail once, in a
scratch copy of ``reset_core`` with the error injection taken out.

``reset_core`` calls it with resets of 2 and 3 cycles, and ``scan`` with
1 and 2 cycles. In test mode ``scan_mode`` bypasses the synchronizers and
the lane's reset register, so the core and the lanes enter and leave reset
at the same edge.

A one-cycle reset in functional mode was tried first and failed on the
design itself: CACHE_CORRECTED read 116 against 112 in the model. The
lanes take the core reset one cycle late (Lashio-SRP Block Specification,
section 4), so after a one-cycle reset the lane results loaded in the
core's reset cycle are still counted, one for each lane. The Lashio-SRP
Interface Specification states no minimum width of ``rst_n``, so this case
is left open and the bench does not test it in functional mode. The RTL
was not changed.

Results
=======

The bench changed under this work: commit 8ef37fa, which drives ``rst_n``
and ``scan_mode`` from a process of the bench's top module, came in while
the first runs after the change were made. Every check was therefore run
again on 8ef37fa with the new task, each into its own folder
(``mutants/lane_final_*``, ``mutants/top_final_*``), and the figures below
are from those runs. The earlier runs on 1f99813 with the new task
(``mutants/lane_after``, ``mutants/top_after``) gave the same mutant and
coverage figures.

Both survivors are now caught, as ``mutants.csv`` of the final runs shows:

.. code-block:: text

   114,control,caught,test=reset_core,"rtl/lane/srp_lane.sv:41: reset_n_registered stuck at 1 ..."
   100,control,caught,"test=scan,reg_phase_ns=2.6","rtl/lane/srp_lane_cache.sv:45: u_lane2.u_cache.rst_n ..."

The final runs were ``--only bench,mutants``, ``--only coverage`` and
``--only gatesim`` at each level, with ``-j 3``. Their verdict lines are:

.. code-block:: text

   srp_lane
   PASS  bench        15 of 15 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 150 s
   SIGNOFF PARTIAL srp_lane (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...
   PASS  coverage     3 of 3 items passed, 56 s
   SIGNOFF PARTIAL srp_lane (not signed off): 1 passed; not run: lock, design, bench, mutants, gatesim, ...
   PASS  gatesim      24 of 24 items passed, 150 s
   SIGNOFF PARTIAL srp_lane (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ...

   lashio_srp
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 217 s
   SIGNOFF PARTIAL lashio_srp (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...
   PASS  coverage     3 of 3 items passed, 60 s
   SIGNOFF PARTIAL lashio_srp (not signed off): 1 passed; not run: lock, design, bench, mutants, gatesim, ...
   PASS  gatesim      24 of 24 items passed, 208 s
   SIGNOFF PARTIAL lashio_srp (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ...

The mutant figures before and after the change are listed in the
following table.

==========  =======  ===========================  ===========================
Level       Group    Before, 1f99813              After, 8ef37fa
                     (``mutants/lane``,           (``mutants/lane_final_*``,
                     ``mutants/top``)             ``mutants/top_final_*``)
==========  =======  ===========================  ===========================
srp_lane    all      29 of 30                     29 of 30
srp_lane    control  19 of 20                     20 of 20
lashio_srp  all      30 of 30                     30 of 30
lashio_srp  control  19 of 20                     20 of 20
==========  =======  ===========================  ===========================

Coverage after the change is 100% of the lane's 224 lines and 67
branches, and at the top 596 of 600 lines and 217 of 219 branches. The
misses are in the register core's state decoder
(``rtl/top/srp_reg_core.sv`` lines 303 to 327). No coverage run was made
on the bench before the change. The two changed runs grew from 9,140 to
10,959 cycles (``reset_core``) and from 8,179 to 9,992 cycles (``scan``),
and each still takes well under a second.

The late-change patches in ``eco/`` apply to a copy of ``rtl/``,
``model/`` and ``tb/`` with ``patch -p1 --forward`` and no offset, so none
was regenerated. On that patched copy, ``reset_core``, ``scan`` and
``punts`` pass in Verilator (outside the sign-off command, on 1f99813).

Open items
==========

The lane's survivor 1 in the whole-design group stays: the reset value of
``write_marker[7]`` inverted. After each lane reset the mutant repeats the
last lane write into the SRGB table if that write was an SRGB write. When
that write has completed, the repeat stores the word that is already there
while no lookup is in the lane. When a core reset caught the write before
its SRGB write, the mutant completes it. The Lashio-SRP Interface
Specification (section 6.4) allows this, since a reset discards a write in
flight before or after it reaches its SRAM and the held request then
writes the entry again. The group stands at 29 of 30 against a bar of 26.

The functional case of a one-cycle core reset, described above, is not
tested. The Lashio-SRP Interface Specification (section 2.1) now requires
``rst_n`` to stay low for at least two rising edges of ``clk``, for the
reason found here.
