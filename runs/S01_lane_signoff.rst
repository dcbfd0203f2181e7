=============================================
S01: First sign-off run of the routed lane
=============================================

The sign-off command ran on the routed lane of L04 (commit 84a0272),
``signoff run signoff/srp_lane.toml``, every mode and corner.

Passed: lock, design, bench, coverage, size, placement, grid, macros,
routing, LVS, electrical, slack (36 of 36 items: setup and hold in both
modes at every corner), corners, clocks, sdc, constrained and exceptions.
Not applicable: antenna (the kit has no antenna rules), frozen and rebuilt.

Failed or could not run:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: layout/final.v:17802: ERROR: Cannot add cell
           `\g_way0.u_cache_way0.u_macro_clock_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
           fail SS: 20 of 7090 loaded nets have no or partial parasitics (unrouted or open?): _0067_, _0345_,
           _0690_, _1220_, scan_out[1]_scan and 15 more
   ERROR gatesim      12 of 13 items passed

Cause
=====

The clock hook names each buffer that it puts before an SRAM clock pin and
the net that it drives alike, after the SRAM instance. A Verilog netlist
cannot hold a cell and a wire of one name, so every check that reads the
final netlist (rtl, equiv, structure, crossings, gatesim on the final
netlist, power and with it ir) stopped. The dotted net names also lose
coupling nodes in the SPEF reader. The gate-level runs on the synthesized
netlist all passed.

Fix
===

``flow/lib/clock.tcl`` now names the buffers and their nets apart and
without dots. The lane has not been run again with it, and the checks
that did not finish at the time of this record (drc, mutants, goals) are
not reported here. Every miss stands in ``signoff/pending``.
