===============================
Lashio-SRP Integration Notes
===============================

1. Instance
===========

``lashio_srp`` is one hard macro of 333.90 by 222.60 um with no
parameters. Its ports, registers and results are given in the Lashio-SRP
Interface Specification. Requests enter on the west edge at mid-height,
results leave on the east edge at mid-height, and the register port,
clocks, resets and scan pins are on the south edge of the central band.

The block routes signals on M2 to M7. Every third M7 track over the whole
outline is left free for the chip's own routes, counted from the first M7
track of the outline. M8 and M9 carry power. The block's M9 straps lie
under its bump columns, which stand every 25 um and alternate between VDD
and VSS, so each rail has a bump every 50 um in both directions.

2. Clocks and resets
====================

``clk`` runs at 0.8 ns and ``reg_clk`` at 5.0 ns, asynchronous to each
other. Both resets are active low and may be asserted and released
asynchronously, because each is synchronized inside the block. A core
reset alone keeps the tables, and a register-port reset alone leaves the
core running.

3. Timing budgets
=================

The budgets at the ports are listed in the following table. They count from
the mean clock arrival at the block's port registers.

=============================  ===========  ============
Ports                          Input delay  Output delay
=============================  ===========  ============
``req_valid``, ``req_data``    360 ps       --
``req_ready``                  --           400 ps
``res_valid``, ``res_data``    --           400 ps
``reg_*``                      2.0 ns       2.0 ns
=============================  ===========  ============

The drivers are taken as BUFx4 cells and the loads as 5 fF. Every port
that switches has a buffer in the block.

4. Test
=======

There are 21 scan chains: ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``
inside lane ``k``, four core chains on ``scan_in[19:16]`` and one chain on
``reg_clk`` on ``scan_in[20]``. Shift runs at 10 ns with ``scan_en`` and
``scan_mode`` high. ASAP7's scan flop has only an inverted output, so each
stage inverts the shifted data. ``scan_mode`` bypasses both reset
synchronizers and must be low in functional operation.

5. Hand-off views
=================

The views handed over are the GDS and LEF abstracts of both levels, the
lane's Liberty views at the slow, typical and fast corners, the netlists,
the extracted parasitics, the SDC of each mode and the port budgets.
``make lane-abstract`` writes the lane's LEF and its three Liberty views
from the routed lane, each view in a session of its own and from an SDC
without a port driving cell, so that the clock arcs hold the lane's own
insertion delay. The top's views come from ``make top-final``: the GDS
with the four lane layouts merged, ``6_final.v``, ``6_final.spef`` and
``6_final.sdc`` under ``build/lashio_srp/results/asap7/lashio_srp/base``.
The top has no Liberty view of its own, because nothing above it is timed
in this project.
