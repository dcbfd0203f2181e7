=====================================
Lashio-SRP Adjacency Label ECO Note
=====================================

1. Change
=========

After sign-off, an adjacency SID (type 1) takes its label from the 20-bit
index of its cache entry instead of the SRGB base plus the index, because
it carries a label local to the neighbor rather than an offset into the
neighbor's SRGB. The range punt (code 7) no longer applies to it. Codes 5
and 6 and the neighbor's next hop still do, and prefix SIDs (type 0) keep
base plus index. Sections 7.3 and 7.4 of the Lashio-SRP Interface
Specification give the rule.

The lane was signed off and is placed four times in the top, so the change
is made in metal on spare cells of the signed-off lane database. Patches to
a copy of the RTL, model and testbench describe it, and the frozen sources
are not edited. Both type bits and the index are registers of the stage
before the lane output register, so the change is combinational. It gives
39 of the lane's 1,386 registers a new next state: ``out_data`` bits 35:16
(label), 15:0 (next hop) and 41:39 (status bits 2:0).

2. Spare cells
==============

The patch takes 49 of the lane's 58 spares and adds no cell. Four AO22,
three AO21 and two OR2 spares remain. The spares used are listed in the
following table.

===========================================  ================================
Function                                     Spares
===========================================  ================================
Resolve enable from the NAND3 punt gate      AO21, third input tied low
Adjacency decode and its gating              AND2, NAND2, NOR2, 2 OR2
Next-hop punt and status bits 2:0 cleared    3 AND2, 2 AO21
Label bits 35:16, the index for adjacency    20 AO22
True index bits from the registers' inverse  8 INV, 5 NAND2, 5 NOR2
===========================================  ================================

Three more index bits are read through inverters that the adder already
has.

3. Frozen items
===============

The lane is compared with its start database and the top with the DEF that
the top's final stage writes from its database. What each level may change
is listed in the following table.

=========================================  ==========  ==========
Item                                       Lane        Top
=========================================  ==========  ==========
Ports, pin shapes, pin order, outline      frozen      frozen
Placement, base layers, clock tree cells   frozen      frozen
Netlist, wires and vias of M1 to M9        changed     frozen
GDS                                        changed     lanes only
Liberty views                              changed     changed
=========================================  ==========  ==========

The lane's router rewrote 147 nets, the clock nets among them. Its LEF,
written again from the changed database, equals the frozen one. Its
Liberty views, written one corner a session, time the top.

4. Checks
=========

The checks of the change are listed in the following table. The top rows
come from the full sign-off run of ``lashio_srp-eco`` on the top of run
T09 with the lane of run E03 (run E06), and from ``make own-checks-eco``
on the same databases.

=================================  ============================================  ==========
Check                              Result                                        Run
=================================  ============================================  ==========
Lane netlist against patched RTL   equiv and rtl pass, 1,386 of 1,386            E03
                                   registers proved
Lane frozen items                  0 changes, 7 of 7 items                       E03
Lane sign-off                      SIGNOFF PASS, setup +32.7 ps, hold +9.1 ps    E03
Lane LEF against the frozen LEF    equal in outline, 135 pins, 171 pin shapes    own check
Lane layout in the top's GDS       equal to the changed lane's GDS, 4 copies     own check
Top frozen items                   0 changes, 25 of 25 items                     E06
Top equiv, rtl, bench, gatesim     all pass                                      E06
Flat timing, both modes            setup +17.4 ps, hold +0.7 ps at the top;      own check
                                   setup +25.3 ps, hold +9.5 ps in the lanes
Top sign-off                       SIGNOFF PASS, 30 checks passed                E06
=================================  ============================================  ==========

The changed lane's Liberty views hold ``scan_mode`` low. Written with it
free, as in the first run of the reassembly on the top of T05 (run E04),
the changed lane's slow view lumped the test-mode reset bypass, which now
passes the resolve-enable spares, into the functional ``rst_n`` arc
(setup 110.4 ps against 14.4 ps), and the top missed setup at two lanes'
reset inputs in functional mode, where ``scan_mode`` is low.
