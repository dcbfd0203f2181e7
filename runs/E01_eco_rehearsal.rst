================================================
E01: Rehearsal of the adjacency label ECO
================================================

The late change (adjacency SIDs take the cache index as their label) was
made on the routed lane as a metal-only ECO and judged by the sign-off
command's function, logic and layout checks. The start database was the
lane's ``6_final.odb`` of the route made with the macro clock buffer names
of ``flow/lib/clock.tcl`` that Yosys accepts (MD5 ``d3f7cdfc``). It was
copied aside first, because the lane flow was being run again meanwhile.

Sources and bench
=================

The patched copy of the sources (``make eco-source``) passed every one of
the 12 bench runs with Verilator. The patched testbench fails on the frozen
lane RTL at the first adjacency SID of the punts run:

.. code-block:: text

   BENCH FAIL result mismatch for request accepted at cycle 8210 (endpoint 7fda color d01dc48d flow 0005)
     got      tag=006 status=0 count=2 fail=0 next_hop=beef labels=10011,10022,...
     expected tag=006 status=0 count=2 fail=0 next_hop=beef labels=10011,00022,...

A copy of the patched RTL that kept the range punt for adjacency SIDs, with
only the label mux changed, failed at the new case of adjacency SIDs beyond
the SRGB range, so the bench sees the range part of the change on its own:

.. code-block:: text

   BENCH FAIL result mismatch for request accepted at cycle 8561 (endpoint 2fe5 color 9f823a4d flow 000e)
     got      tag=012 status=23 count=4 fail=0 next_hop=0000 labels=00000,00000,00000,10011,...

Changed registers
=================

The sign-off configuration of the change was first run with the start
database in place of the result (``-D odb=build/eco/start.odb --only
equiv``). It failed as it must, and its list of points gave the cone that
the patch has to reach:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 39 of 1386 registers' next states differ from the synthesised netlist: out_data[0], ...

The 39 registers are ``out_data`` bits 15:0, 35:16 and 41:39.

ECO run
=======

``make -f Makefile -f eco/eco.mk eco-gds ECO_START=<copy of 6_final.odb>``
took 12.9 minutes at 3 threads, nearly all in detailed routing. The script
found the punt net ``_2155_`` and the resolve enable ``_2154_``, used 48 of
the 58 spares (20 AO22, 8 INV, 6 NAND2, 6 NOR2, 4 AND2, 2 OR2, 2 AO21) and
read index bits 16 and 17 through the adder's own inverters. It touched 105
nets, added no cell, and the detailed router ended with no violation and no
antenna violation.

The setup slack of the changed output bits, from the script's own report
(placement parasitics, slow corner, propagated clocks), is listed in the
following table.

================  ==========  ==========
Output bits       Before      After
================  ==========  ==========
label, 35:16      154.7 ps    44.3 ps
next hop, 15:0    152.1 ps    84.1 ps
status, 41:39     211.0 ps    130.5 ps
================  ==========  ==========

Sign-off checks
===============

``signoff run signoff/srp_lane_eco.toml -j 3 --only
lock,design,bench,frozen,equiv,rtl --out build/eco/signoff_rehearsal``
passed every check:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          7 of 7 items passed, 202 s
         note: not a full proof: 407 of 4736 compare points rest on 20000 random cycles (u_cache.correct_way_corrected[0], ...)
   SIGNOFF PARTIAL srp_lane-eco (not signed off): 6 passed

Its frozen figures were 0 cells added, removed, resized or moved, and 145
nets rerouted. The layout checks were run on the routed result of the
script without held nets (``--only routing,antenna,drc,lvs``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 32 s
   PASS  routing      6 of 6 items passed, 122 s
   PASS  drc          3 of 3 items passed, 714 s
         note: the deck ran on 36 of the die's 121 windows; --seed draws others

Routing
=======

The first detailed routing pass of the script rewrote the clock nets of
the whole lane, so three ways of holding the other nets were tried on the
same start database. Each held net got special wiring with the shapes of
its own wire, which was detached during routing and attached again after.
The detailed router does not check corner spacing against special wiring,
and the sign-off routing check found what it missed. The variants are
listed in the following table.

===============================  ==========  ============  ==============================
Nets held as special wiring      Held        Router time   Sign-off routing check
===============================  ==========  ============  ==============================
every untouched routed net       7,033       1 minute      10 corner-spacing errors (M2, M3)
those away from the guides       5,834       5 minutes     3 corner-spacing errors (M3)
clock nets only                  212         12 minutes    7 corner-spacing errors (M2, M3)
none                             0           12 minutes    pass, 6 of 6 items
===============================  ==========  ============  ==============================

The frozen lane passes the same routing check, so every error came from
the ECO. The script therefore holds no net. Against the start DEF, the
result differs in the 57 touched nets that existed before, in two
neighbors (``net94`` and ``net108``) and in 75 clock nets, which lost the
tapers of their non-default rule and moved in a few segments. The clock
tree cells, their places and their sinks are unchanged.

The stored pin access of the start database also had to be dropped for the
held variants, because the router crashed writing it back for pins of held
nets (``dbITerm::setAccessPoint``). The plain variant keeps it.

Not checked
===========

* Timing, parasitics, electrical rules, power and IR drop of the changed
  lane were not run through the sign-off command. The placement estimate
  above leaves 44 ps on the label bits.
* The lane's timing views were not written again, and the top was not
  reassembled or run again with the changed lane.
* Coverage, mutants, gate simulation, structure and crossings were not run
  in the ECO configuration.
* The lock check lists no limits item for the name ``srp_lane-eco``, so the
  inclusion of the locked lane limits rests on the configuration itself.
* The start database was the lane of the route at hand, not a signed-off
  one. The script finds its points by structure and must be run again once
  the lane is signed off.
