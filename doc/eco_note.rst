=====================================
Lashio-SRP Adjacency Label ECO Note
=====================================

1. Change
=========

After sign-off, an adjacency SID (type 1, SID bits 27:26 equal to 1) takes
its label from the 20-bit index field of its cache entry instead of the
SRGB base plus the index. This amends sections 7.3 and 7.4 of the
Lashio-SRP Interface Specification as follows.

- The label of an adjacency SID is the index of its cache entry.
- The range punt (code 7) does not apply to an adjacency SID, neither for
  an index at or beyond the SRGB size nor for a base plus index above
  0xFFFFF.
- An adjacency SID still reads its neighbor's SRGB entry, so codes 5 and 6
  apply to it as before, and its next hop is the neighbor's.
- Every other punt code, the order of the codes and every prefix SID
  (type 0) are unchanged. A SID that fails still returns label 0 and next
  hop 0.

The lane result of each SID type that reaches the last stage without an
earlier punt is listed in the following table.

=====  ==========  ============  ===================  ===========
Type   SID         Label         Codes that apply     Next hop
=====  ==========  ============  ===================  ===========
0      prefix      base + index  5, 6, 7              neighbor's
1      adjacency   index         5, 6                 neighbor's
2      binding     0             8                    0
3      reserved    0             9                    0
=====  ==========  ============  ===================  ===========

2. Sources
==========

The frozen RTL, model, testbench and flow scripts are not edited. Three
patches are applied to a copy of the sources under ``build/eco/src``, which
the synthesis and the sign-off configuration of the change read. They are
listed in the following table.

==========================  ==================================================
Patch                       Change
==========================  ==================================================
``srp_lane_label.patch``    The last stage decodes an adjacency SID from the
                            registered type bits, masks the range check with
                            it and selects the registered index as the label.
``srp_model_pkg.patch``     The reference model follows the same rules.
``srp_tests_pkg.patch``     The punts run adds adjacency SIDs whose base plus
                            index carries (0xFFF00 + 0x100 and + 0xFFFFF),
                            whose index equals the SRGB size, and one on an
                            invalid neighbor. A prefix range punt follows
                            adjacency SIDs in one list. Checks that expected
                            base plus index for an adjacency SID now expect
                            the index.
==========================  ==================================================

The change stays combinational, because both type bits and the index are
registers of the stage that feeds the lane output register
(``u_label.correct_sid_type`` and ``u_label.correct_index``).

3. Netlist patch
================

The patched lane is synthesized with the frozen settings. Compared register
by register with the frozen lane, 39 of 1,386 registers take a new next
state, namely ``out_data`` bits 35:16 (label), 15:0 (next hop) and 41:39
(status bits 2:0). The status bit 3, the corrected flags and every other
register are unchanged.

The patch is built from nets of the frozen database. Two of them are
internal and are found through the registers that feed them. The punt net
is the second input of the gate that clears next-hop bit 0, and it is low
exactly when a valid result resolves. The resolve enable is the input of
the punt gate that does not come from the neighbor and range check. It is
high when the result is valid, the type is 0 or 1, no earlier stage punted
and the SRGB word is correctable. Where synthesis splits these conditions
over two inputs of a NAND3 punt gate, as in the signed-off lane, a spare
AO21 joins them into the resolve enable. The gates of the patch are listed in the
following table.

================================  =====================================================  ===============
Net                               Function                                               Spares
================================  =====================================================  ===============
``eco_resolve_enable``            both enable inputs of a NAND3 punt gate                AO21
``eco_adjacency``                 type 1, from the type registers                        AND2
``eco_adjacency_blocked``         not (adjacency and resolve enable)                     NAND2
``eco_adjacency_resolved``        adjacency, resolve enable and a valid neighbor         NOR2
``eco_adjacency_unresolved_*``    inverse of the above, in two copies for the loads      2 OR2
``eco_punt_*``                    punt of the next-hop bits, cleared for a resolved      2 AND2
                                  adjacency SID
``eco_status_*``                  status bits 2:0, cleared for a resolved adjacency SID  AND2, 2 AO21
``eco_label_*``                   old label, or the index for a resolved adjacency SID   20 AO22
``eco_index_*``                   true index bit from the register's inverse             8 INV, 5 NAND2,
                                                                                         5 NOR2
================================  =====================================================  ===============

A resolved adjacency SID gives either code 0 or the range code 7 in the
frozen logic, so clearing status bits 2:0 and the punt of the next hop is
enough for codes and next hops. The NAND2 and NOR2 spares serve as
inverters with both inputs on the same net. Index bits read the inverter
that the adder already has where the spares' 18 inverters do not reach,
chosen where the adder has the most setup slack. The AO21 spares keep their
third input tied low and act as AND2 gates.

On the signed-off lane the patch takes 49 of the 58 spares, reads three
index bits through the adder's inverters and adds no cell, so the change is
in metal only. Four AO22, three AO21 and two OR2 spares remain.

4. Database flow
================

The change is made by the targets of ``eco/eco.mk``, which the root
Makefile includes. ``ECO_CORES`` sets their thread count (3 by default).
They are listed in the following table.

================  ============================================================
Target            Action
================  ============================================================
``eco-source``    Copies the RTL, model and testbench and applies the patches.
``eco-synth``     Synthesizes the patched lane with the frozen flow settings.
``eco-apply``     Copies the lane database to ``build/eco/start.odb`` and runs
                  the ECO script on it.
``eco-gds``       Writes the GDS of the changed lane from its DEF (also ``eco``).
``eco-signoff``   Runs the full sign-off configuration of the change.
``clean-eco``     Removes ``build/eco``.
================  ============================================================

The start database is the routed lane (``6_final.odb``, else
``5_route.odb``), and ``ECO_START`` can name another one. The ECO script
(``flow/srp_lane/eco.tcl``) finds the patch points, checks the structure
around them, releases each spare input it needs from its tie net and
rewires the spares. On a routed database it removes the wires of the 107
touched nets, gives them new guides by incremental global routing, runs the
detailed router and checks antennas. Where the router stops on a pin of an
untouched net that has lost its access point (DRT-1231), that net loses its
wire as well and the router runs again. It writes ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.sdc`` under ``build/eco/flow``.

The detailed router reads the whole lane. It keeps the wires of every
untouched signal net except a few neighbors of the patch, but writes the
clock nets again, mostly without the tapers of their non-default rule. The
clock tree cells and sinks do not change. Holding the other nets as special
wiring kept them exactly, but left corner-spacing errors against the held
shapes, so every net stays regular.

The script reports the setup slack of the changed output bits before and
after the change, on placement parasitics at the slow corner with the clock
tree propagated. The figures on the signed-off lane (run E03) are listed in
the following table.

================  ==========  ==========
Output bits       Before      After
================  ==========  ==========
label, 35:16      202.0 ps    91.6 ps
next hop, 15:0    205.3 ps    110.9 ps
status, 41:39     229.7 ps    130.0 ps
================  ==========  ==========

The label bits lose most, because the AO22 stands after the adder and the
spare inverters load the index registers with a wire to the spare group.

5. Sign-off
===========

The configuration ``signoff/srp_lane_eco.toml`` names the change
``srp_lane-eco``, a variant of ``srp_lane``, and includes the locked lane
limits. Its design description (``designs/srp_lane_eco.json``) points at
the patched copy of the sources, and ``files.synth`` is the patched
synthesis, so ``equiv`` and ``rtl`` judge the changed database against the
changed RTL. What is frozen against the start database is listed in the
following table.

=================  =====================================================
Item               Meaning
=================  =====================================================
``ports``          the port list of the lane
``pins``           pin shapes, so the lane LEF does not change
``pin_order``      pin edges and order
``outline``        die and core
``placement``      no cell of the start database is moved or removed
``base_layers``    the same cells in the same places, filler included
``clock_tree``     clock tree cells, their places and their sinks
=================  =====================================================

The logic, the netlist and the routing of the touched nets change. Because
the label, next-hop and status outputs have new paths, the lane's timing
views must be written again from the changed database before the top is
reassembled and signed off with the same limits. The lane LEF stays valid.

The full configuration ran on the change to the signed-off lane of L08
(run E03) and gave SIGNOFF PASS with 28 checks passed, frozen and equiv
among them: 0 changes to the frozen items, 1,386 of 1,386 registers proved
equal to the patched synthesis, setup slack +32.7 ps and hold slack +9.1 ps
over both modes and every corner, and 0.35% of IR drop. The changed lane's
timing views have not been written, and the top has not been reassembled
with it.
