===============================
Lashio-SRP Integration Notes
===============================

1. Instance
===========

``lashio_srp`` is one hard macro of 333.90 by 222.60 um with no
parameters. Its ports, registers and results are given in the Lashio-SRP
Interface Specification. It holds four placed copies of the hardened lane
``srp_lane`` (109.89 by 104.22 um) and six SRAMs of its own. The pin sides
and layers are listed in the following table.

=============================================  ========  =============  ====================
Pins                                           Edge      Layers         Position
=============================================  ========  =============  ====================
``req_valid``, ``req_data``, ``req_ready``     west      M4, M6         central channel
``res_valid``, ``res_data``                    east      M4, M6         central channel
``clk``, ``reg_clk``, resets, register port    south     M3, M5         central band
``scan_in``, ``scan_out``, ``scan_en``,        south     M3, M5         central band
``scan_mode``
``VDD``, ``VSS``                               top       M9             bump columns
=============================================  ========  =============  ====================

Signal pins stand on every third track of their layer, clear of the
reserved M7 tracks. The block routes signals on M2 to M7, and M8 and M9
carry power only. Every third M7 track over the whole outline is left free
for the chip's own routes, counted from the first M7 track of the outline:
the 1,739 reserved tracks carry no strap and no signal of the block (own
design-target check on T09).

The lane's signal pins are on M4 along its east edge, towards its south
end, and its supply pins are its M6 straps. Its LEF after the late change
equals the frozen one in outline, pins and pin shapes.

2. Clocks and resets
====================

``clk`` runs at 0.8 ns and ``reg_clk`` at 5.0 ns, asynchronous to each
other. Both resets are active low and may be asserted and released
asynchronously, because each is synchronized inside the block. A core
reset alone keeps the tables, and a register-port reset alone leaves the
core running. ``rst_n`` must stay low for at least two rising edges of
``clk``, and ``reg_rst_n`` for at least three rising edges of ``reg_clk``,
because the port takes its reset up to three edges after the pin falls
(interface specification, section 2.2).

The insertion delay and skew at each clock pin are listed in the
following table (run T09, extracted parasitics, the flow's final report;
the lane from run S07). The insertion delay counts from the pin to the
clock pins of the level's own registers.

==============  ========  ===================  ==========  =============
Clock pin       Corner    Insertion, mean      Skew        Registers
==============  ========  ===================  ==========  =============
top ``clk``     slow      441.6 ps             56.9 ps     3,495
top ``clk``     fast      272.4 ps             34.8 ps     3,495
``reg_clk``     slow      155.7 ps             26.4 ps     111
``reg_clk``     fast      90.2 ps              14.8 ps     111
lane ``clk``    slow      233.0 ps             50.8 ps     1,386
==============  ========  ===================  ==========  =============

The lanes' registers are balanced against the top's at the slow corner,
so that both levels' registers meet within the skew above. The port skew
at the top, from the mean arrival to the port registers, is 24.7 ps (run
S12).

3. Timing budgets
=================

The budgets at the top's ports are listed in the following table. They
count from the mean clock arrival at the block's port registers.

=============================  ===========  ============
Ports                          Input delay  Output delay
=============================  ===========  ============
``req_valid``, ``req_data``    360 ps       --
``req_ready``                  --           400 ps
``res_valid``, ``res_data``    --           400 ps
``reg_*``                      2.0 ns       2.0 ns
=============================  ===========  ============

The drivers are taken as BUFx4 cells and the loads as 5 fF. Every port
that switches has a buffer in the block. In shift mode every port has 40%
of the 10 ns period. In functional mode the scan ports keep 40% of the
core period as input and output delay, but the scan inputs have no setup
check there: ``scan_en`` is low, so they reach no state. Hold is still
checked on them.

The top takes 60% of each path across a lane's boundary, so the lane's
inputs and outputs have 0.48 ns of the 0.8 ns period outside the lane in
functional mode, and 40% of the period in shift mode. Flat timing across
both levels, with each copy's extracted parasitics, checks these budgets
against the assembled block.

4. Power
========

The static IR-drop limit of 2% per rail is split as 0.4% in the lane and
1.6% at the top, because the drops of the two levels add. The measured
drops are 0.35% in the lane (run S07), and 1.54% on VDD and 1.597% on VSS
at the top (run S12), which leaves the top 0.003% of the supply in hand.

The drop analysis assumes bump columns every 25 um from x = 25 um,
alternating between VDD and VSS, with a bump every 50 um in each column
from y = 25 um and 16 um pads. Each pad feeds the four M9 straps under it
at three heights 5 um apart, twelve points a pad, which gives 336 VDD and
288 VSS feed points (the sign-off configuration's bump file). A bump plan
with fewer contacts a pad, or a coarser pitch, raises the drop.

The drop analysis takes each SRAM at its Liberty power on the sustained
workload and adds 2 mW to each 256x64, 3 mW to each 256x128 and 5 mW to
each 256x256. On the rebuilt release (run K01) a 256x64 so counts 3.5 +
2.0 = 5.5 mW, 38.6 mW for a lane's seven, a 256x128 6.5 mW and a 256x256
8.5 to 8.7 mW, so the drop is computed with more SRAM current than the
specification's figures of 2, 3 and 5 mW. The SRAMs have typical-only
views, so the power figures and the drop, and every timing figure on a
path through an SRAM, are estimates. The top's power at the slow corner on the sustained
workload is 232.7 mW, 220.1 mW of it in the macros (lanes and SRAMs, run
S12).

5. Test
=======

There are 21 scan chains: ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``
inside lane ``k``, four core chains on ``scan_in[19:16]`` and one chain on
``reg_clk`` on ``scan_in[20]``. Shift runs at 10 ns with ``scan_en`` and
``scan_mode`` high. ASAP7's scan flop has only an inverted output, so each
stage inverts the shifted data. ``scan_mode`` bypasses both reset
synchronizers and must be low in functional operation.

The views of this section are release 1.2's. The hold recovery on the head
of main (specification section 14) keeps every chain's ports, clock
domain and length (346 to 347 flops in a lane) and orders each chain by
clock branch. Its views are not released (run R10).

6. Hand-off views
=================

``make handoff`` writes the views of the lane and of the top after the
late change into ``build/handoff``: GDS, LEF, Liberty at the slow,
typical and fast corners, the Verilog netlist, SPEF for each corner and
the SDC of each mode, with their SHA-256 sums. The views are listed in the
following table.

==================  ===============================================================
View                Source
==================  ===============================================================
GDS                 final database, the top's with the four lanes merged
LEF                 the final database's abstract
Liberty             one corner a session, from the flow SDC without a port driver;
                    the changed lane's views hold ``scan_mode`` low
Netlist             final database, without taps, fill and decap
SPEF                extraction of the final layout; the kit has one rule set, so
                    the three corner files hold the same parasitics
SDC                 ``func`` and ``shift``, with the port budgets of section 3
==================  ===============================================================

The top's Liberty views, like the lane's, are written from its functional
SDC without the BUFx4 port driver, because the timing model writer counts
a port driver into every arc. Written with the driver, the top's arcs were
up to 28 ps longer or shorter at the slow corner and 12 ps at the fast one
(views of the top after the change from T09, before and after commit
7f8c6f6).

7. The 1.4 GHz grade
====================

The 1.4 GHz grade is the same macro in the same outline, with the same
pins on the same layers, the same reserved M7 tracks and the same supply
pins, so it drops into the chip's floorplan in place of the 1.25 GHz
block. Its LEF equals the 1.25 GHz one in outline, pins and pin layers
(own checks ``lef_1g4_lane`` and ``lef_1g4_top``). It runs ``clk`` at
0.714 ns and ``reg_clk`` at 5.0 ns, with the ports, registers, latency
and throughput of the Lashio-SRP Interface Specification.

The insertion delay and skew at the grade's clock pins are listed in the
following table (runs K02 and K04, extracted parasitics, the flow's final
report).

==============  ========  ===================  ==========  =============
Clock pin       Corner    Insertion, mean      Skew        Registers
==============  ========  ===================  ==========  =============
top ``clk``     slow      416.3 ps             57.4 ps     3,491
top ``clk``     fast      254.1 ps             34.6 ps     3,491
lane ``clk``    slow      233.6 ps             38.4 ps     1,386
==============  ========  ===================  ==========  =============

The budgets at the top's ports are the 1.25 GHz ones of section 3 (360 ps
input delay on the request port, 400 ps output delay on ``req_ready`` and
the result port, 2.0 ns on the register port), now out of 714 ps. Across
a lane's boundary the top takes 60% of the cycle, 428.4 ps, and the lane
285.6 ps. The scan ports have 40% of the period in functional mode
(285.6 ps, with no setup check on the scan inputs) and 40% of 10 ns in
shift mode.

On the sustained workload at the slow corner the grade's lane draws
33.74 mW and the top with its four lanes 176.74 mW. Each SRAM counts at
its Liberty power (3.91 to 3.97 mW at 1.4 GHz), and each 256x256 gets
2.0 mW more, which brings every SRAM to at least the specification's
figure scaled to 1.4 GHz. The drop is 0.393% in the lane and 1.17% on
VDD and 1.22% on VSS at the top, from the sign-off command's power and
drop checks (run K08). These are estimates on the SRAMs' typical-only
views.

The grade's views are written by ``make handoff`` into
``build/handoff_1g4``, in the same set as section 6, and the grade lane's
Liberty views also hold ``scan_mode`` low. Both folders were built by
``make handoff`` after the clean rebuild of run R03.
