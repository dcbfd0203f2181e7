=========================================================
K10: the 1.25 GHz top with the grade top's changes
=========================================================

The changes of run K09 apply at both grades, so the 1.25 GHz top was
rebuilt with them in the trial checkout (``make top-final``, NUM_CORES 6
and 7, on the 1.25 GHz lane of the same checkout). The lane's final DEF
equals the one built before the route ECO changed, apart from the date
line, so the lane is not changed by them.

First build
-----------

With the scan inputs' exception, the repeaters taken off at global route
and the new route ECO, the top's flow gave +7.7 ps of setup after the tree
and -20.9 ps at global route, on ``req_valid`` to
``u_reg_core.acknowledge_level``. Four repeaters were taken off. The final
report gave setup +26.8 ps and hold +4.9 ps (R07: +21.9 and +5.6 ps). The
route ECO buffered two far clock pins, added 43 delay cells for hold and
made no delay cell smaller.

Every own check passed (12 of 12, with ``scan_inputs`` at both levels):
flat timing in functional mode +25.4 ps of setup and +4.9 ps of hold at the
top. The sign-off command, stopped after 20 of its checks to free the
cores, had passed ``slack`` (36 of 36), ``crossings``, ``clocks`` and
``lvs``, and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 82 s
         fail slew/func/SS: 2 pins over; worst _20395_/B 0.3207 ns (at most 0.32), place4168/A 0.3207 ns (at most 0.32)

Both pins are loads of ``lane_out_data[159]``, a lane output with three
loads, which no step of K09 touched (R07's worst slew was 0.282 ns). The
global route hook now runs the design repair after taking repeaters off,
because a net that loses them can break the same limit, and the top was
built again with it.

Second build
------------

With the design repair after the repeaters come off, the global route
step repaired one more slew violation, and the final report gave the same
figures, +26.8 ps of setup and +4.9 ps of hold. The sign-off again failed
``electrical`` on the same two pins at 0.3207 ns, and passed ``slack`` (36
of 36), ``clocks`` and ``crossings``. So that miss stays with the head's
flow. The 1.25 GHz lane's own sign-off was not run in this checkout, so
``levels`` had no lane report to read, and ``record`` was not judged.

Not run
-------

The late change's top, its own checks and sign-off, and ``make handoff``
were not run on these builds.
