==============================
Lashio-SRP Block Specification
==============================

1. Design
=========

Lashio-SRP is the segment-routing policy resolver of one packet pipeline of
a carrier router ASIC. It takes a request for an endpoint and a color,
finds the active candidate path of the policy, and resolves the path's
segment list of up to eight SIDs into MPLS labels and the first SID's next
hop. It is built in ASAP7 at 1.25 GHz and closed hierarchically, and a
1.4 GHz grade of it is built in the same outlines (section 13). The top
level ``lashio_srp`` holds the request path, the policy and list tables, the
register port and the result merge. The partition ``srp_lane`` resolves one
SID per cycle and is placed four times, as ``u_lane0`` to ``u_lane3``.

Each of the chip's 16 pipelines carries 800 Gb/s. Minimum-size packets
arrive at 1.19 G/s, and about 5% of cycles are kept for table writes, so
the core clock is 1.19 / 0.95 = 1.25 GHz (0.8 ns). Ports, registers,
tables, results and the ordering rules are given in the Lashio-SRP
Interface Specification. This document gives the implementation plan: the
pipeline, the memories, clocking, the floorplan, the power grid and the
timing budgets.

2. Pipeline and latency
=======================

The pipeline runs without stalls after acceptance. Each row of the
following table names the edge at which a stage's register is loaded,
counted from the edge that accepts the request.

=====  =====  =============================================================
Edge   Level  Stage
=====  =====  =============================================================
0      top    request register at the west edge
1      top    bucket hash, policy SRAM address sampled
2      top    policy read data registered (both ways)
3      top    SEC-DED correction of both ways
4      top    key compare, way and candidate select, dispatch queue write
5      top    list SRAM address sampled from the queue head
6      top    list read data registered
7      top    SEC-DED correction of both halves
8      top    lane command register, SIDs 0 to 3 (SIDs 4 to 7 at edge 9)
9      lane   lane input register
10     lane   set hash, cache SRAM address sampled
11     lane   cache read data registered (every way)
12     lane   SEC-DED correction of each way
13     lane   tag compare and way select
14     lane   ECMP SRAM address sampled
15     lane   ECMP read data registered
16     lane   SEC-DED correction of the group
17     lane   member select drives the SRGB SRAM address
18     lane   SRGB read data registered
19     lane   SEC-DED correction
20     lane   label add, range check, punt code, lane output register
21     top    merge register in the hub
22     top    result register at the east edge
=====  =====  =============================================================

The receiver samples ``res_valid`` at edge 23, so the latency at the ports
is 23 cycles for lists of up to four SIDs and 24 cycles for longer lists,
whose second group of SIDs follows one cycle later. The limits are 24 and
25 cycles, so one cycle is spare for a stage that placed timing shows to
be long.

Member indices for every count from 1 to 6, ``(flow_hash * count) >> 16``,
are computed in the cache stages, where the flow hash is idle. The member
select at edge 17 is then a count check and a 6:1 mux of 8-bit neighbor
indices, which drives the SRGB SRAM address directly. This removes the
separate member register of the first plan.

Edges 0 to 8 hold only while the dispatch queue is empty. In general the
list read and the lane command follow the edge at which an entry leaves
the queue head. A long list holds the head for a second cycle, and the
8-entry queue absorbs the difference in rate. ``req_ready`` follows the
queue rule of the Lashio-SRP Interface Specification, section 4.1. A
request that fails in the policy stage still passes every stage and
returns its status at the short-list latency.

3. Tables and memories
======================

Every stored word carries SEC-DED check bits of an extended Hamming code,
computed by the top on the write path. Data bit ``k`` takes the ``k``-th
codeword position that is not a power of two, check bit ``j`` covers the
positions with bit ``j`` set, and the last check bit is even parity over
the whole word. The memories are listed in the following table.

===============  =====  ==================================  ==========================================
Table            Level  Macros                              Entry
===============  =====  ==================================  ==========================================
Policy           top    4 ``fakeram_256x128``               120 data + 8 check, way by bucket half
List             top    2 ``fakeram7_256x256``              two halves of four SIDs, 112 + 8 each
SID cache        lane   ``CACHE_WAYS`` ``fakeram_256x64``   57 data + 7 check, one macro per way
ECMP groups      lane   1 ``fakeram_256x64``                member count and six neighbor indices
Neighbor SRGB    lane   1 ``fakeram_256x64``                valid, base, size, next hop
===============  =====  ==================================  ==========================================

Every macro sits behind a wrapper, and its read data is used only by a
register in the cycle after its enable. A macro's enable is low in every
cycle without a read or a write.

A lane table write is carried as a marker down the lane pipeline, while
its index and word wait in one write register of the lane. The register
port acknowledges a write only after the write is complete, so lane writes
are always many cycles apart, and the lane asserts a spacing of at least
9 cycles.

4. Clocks, resets and test
==========================

The clocks are ``clk`` (core, 0.8 ns) and ``reg_clk`` (register port,
5.0 ns, asynchronous). Each reset passes through a two-stage synchronizer
of its own domain for assertion and release, and datapath and control
flops use synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset. The core reset reaches ``req_ready`` one cycle before
the rest of the core, so no transfer is accepted at an edge that resets
the pipeline. The lanes take the core reset on their ``rst_n`` port and
register it once.

The register request crosses into ``clk`` through a two-stage
synchronizer, and the address, data and direction are held in ``reg_clk``
registers that are stable while the synchronized request is high. The
acknowledge level returns through a synchronizer of its own, and
``reg_ack`` and ``reg_rdata`` are ``reg_clk`` flops.

Clock gates are ICG cells behind a wrapper, with the test enable tied to
``scan_en``, on every pipeline, SRAM-capture, queue, staging and counter
register group. Scan replaces every flop but the synchronizers, and
``scan_mode`` bypasses the reset synchronizers. There are 21 chains, each
within one clock domain: four in each lane, four core chains at the top
and one register-port chain on ``reg_clk``. Each chain keeps the flops of
one clock branch together and starts near its scan input (section 14.1).

5. Timing budgets
=================

The core clock has 25 ps of setup and 10 ps of hold uncertainty, 5% OCV on
cells and nets, and 10% derate on the SRAMs, which have a typical view
only. Port budgets count from the mean clock arrival at the registers.

The lane's boundary paths are split 60% to the top and 40% to the lane.
Every lane input and output is registered, so the lane's side of each
path is one register and a short wire. The lane's own configuration
therefore takes 0.6 x 800 = 480 ps of input and output delay, and the top
is left with the remaining 320 ps less the lane's clock-to-output or setup
time. Crossings between ``clk`` and ``reg_clk`` are bounded by one core
period with ``set_max_delay -ignore_clock_latency``, and hold is not
checked on them, since the synchronizers and the held registers make the
crossing. No multicycle path is used.

In functional mode ``scan_en`` is held low, so every scan flop takes its D
input and the scan inputs reach no state. The top's functional SDC
therefore removes the setup checks from the scan inputs and keeps their
hold checks. Shift mode times the same paths against the 10 ns scan
clock. The own check ``scan_inputs`` shows that each scan input reaches
only scan data pins (SI of a scan flop or a lane's ``scan_in``) through
buffers, delay cells and lockup latches, and that every such flop and
lane takes its enable from ``scan_en`` through buffers alone. The lanes'
own sign-off still times their scan inputs in functional mode.

LVT is the first threshold (flops and clock buffers), and RVT and SLVT are
allowed in logic. SLVT is held at most at 28% of the cells of each level.

6. Sizes
========

``CACHE_WAYS`` moves the lane's size most, and 3 to 5 ways are accepted.
The first synthesis (commit 551a513, run P01 in the run table) gave the
counts in the following table, which replace the estimates of the plan.
The lane is far below its estimate at every way count (about 4,200 cells
at four ways), so ``CACHE_WAYS`` is set to 5, the value nearest the
estimate. The design is smaller than planned, and nothing is added to
reach the estimate.

==============  ===========  ===========  ==========================  ==============
Level           Estimate     Synthesis    SRAMs                       Outline (die)
==============  ===========  ===========  ==========================  ==============
``srp_lane``    20,000       4,762        7 x 256x64 (five ways)      109.89 x 104.22 um
``lashio_srp``  16,000       14,874 own   4 x 256x128, 2 x 256x256    333.90 x 222.60 um
==============  ===========  ===========  ==========================  ==============

The top's count is its own cells, without the four lanes and its six SRAMs.

7. Floorplan
============

7.1 Partition
-------------

The lane outline follows from 52% starting utilization. The synthesized
logic is 802 um2 and the seven SRAMs 4,916 um2, so the core is
(802 + 4,916) / 0.52 = 10,996 um2. The core is 102.06 um tall, which holds
the 84 um SRAM columns and 18 um of full rows below them, and 107.73 um
wide. A margin of 1.08 um gives a die of 109.89 by 104.22 um, routed on M1
to M6.

The SRAMs stand in four columns of two against the west and north edges,
away from the pins. The cache columns (ways 0 and 1, ways 2 and 3) are
mirrored against each other so that their pins face a shared channel of
10.8 um. Way 4 and the ECMP table form the third column, which faces the
SRGB table across a second 10.8 um channel. The logic lies between the
columns and the pins. The pins are on the east edge, towards its south end,
which faces the top's central channel.

7.2 Top level
-------------

The top is a 3:2 rectangle. Its height is two lanes, a central channel of
12 um and two margins of 1.08 um (222.60 um), and its width is 333.90 um.
A vertical band of 102 um in the middle holds the top's SRAMs and logic,
and the four lanes fill the quadrants, mirrored so that their pins face the
band and the central channel. The placement is listed in the following
table.

=====================  =============================================================
Region                 Contents
=====================  =============================================================
Band north             policy SRAMs in two mirrored pairs, flush with the north edge
Band centre (hub)      policy correction and select, dispatch queue, list correction,
                       lane command and merge registers
Band south             list SRAMs as one mirrored pair flush with the south edge,
                       register-port logic beside them
Central channel west   request pins at mid-height, request register at the edge
Central channel east   result register at the edge, result pins at mid-height
Quadrants              ``u_lane0`` NW (R0), ``u_lane1`` NE (MY), ``u_lane2`` SW (MX),
                       ``u_lane3`` SE (R180)
=====================  =============================================================

The register port, ``clk``, ``reg_clk``, resets and scan pins are on the
south edge of the band. The channels between the lanes and the band are
about 5 um and the central channel 11.6 um, within the 12 um limit for
plain channels. The top routes signals on M2 to M7. Over the lanes only
M7 is free for the top, so east-west signals use the central channel and
the hub. The chip reserves every third M7 track over the whole outline,
and the flow blocks those tracks, power straps included.

8. Power grid
=============

The lane grid has M1 and M2 rails, M5 straps on a 2.7 um pitch, M6 straps
on a 5.4 um pitch, and its supply pins on M6. The SRAM supply pins on M4
are reached by the M5 straps that run over each macro. The M5 pitch is
half the M6 pitch because at 5.4 um the cells beside the SRAM clock
buffers and in the SRAM pin channels dropped 0.8%, twice the lane's share.

The top grid has the same M1 and M2 rails and, in the band, M5 and M6
straps both on a 5.4 um pitch. It adds single-track M7 straps on free
tracks (one VDD and one VSS strap after a reserved track, every 12
tracks), M8 straps of 1.6 um on a 5 um pitch and four M9 straps of 2 um on
a 4.2 um pitch under each bump column. The deck allows M9 at most 2 um
wide, and the grid builder drops a strap closer than 2.2 um to its
neighbour, so the four straps carry 8 um of copper under each 16 um pad.
Two more 2 um straps stand in each 10.4 um gap between two columns, one
for each column's net, drawn with their V8 cuts in the final stage, so
each net has 12 um of M9 every 50 um. The M7 straps run to the core's top
and bottom edges, so that the V7 cuts under the last M8 straps keep their
end enclosure. The lanes draw their power through the M7 and M8 straps,
which with M7 pairs every 84 tracks and M8 on a 10 um pitch dropped 4.3%
at the lanes. Bump columns stand every 25 um and alternate between VDD and
VSS, so each rail has a bump every 50 um in both directions. Each pad
feeds each of its four straps at three heights, 5 um apart, which gives
twelve feed points within the pad. The M7 straps reach the lanes' M6 pins.

The static IR-drop limit of 2% per rail is split as 0.4% in the lane and
1.6% at the top, because the drops of the two levels add. The sign-off
takes each SRAM at its Liberty power on the sustained workload and adds
the limits' figure for it: 2 mW for each 256x64, 3 mW for each 256x128
and 5 mW for each 256x256 at 1.25 GHz. Liberty gives each SRAM about 3.5
mW at 1.25 GHz (run K01), so a 256x64 counts 5.5 mW and a lane's seven
38.6 mW, and the drop is computed with more SRAM current than the
specification's 2, 3 and 5 mW. The 1.4 GHz grade's limits add only what
brings each SRAM to the specification's figure scaled to its clock
(section 13).

9. Clock tree
=============

The core clock enters on the south edge of the band, runs up the band to
the hub, and branches to the four lane clock pins and the hub's registers.
The top's tree is balanced against the lane's own insertion delay, which
the lane's timing view carries, and the flat timing check judges the
result. SRAM clock pins are taken off the macro tree and put on the
register tree. The top has 55 clock gates. The tree builder's own latency
balancing put its delay buffers far from the gates, and their routed wires
came out up to 100 ps slower than estimated, so those buffers are removed
and each gate's branch is delayed instead by buffers beside the gate,
until its registers meet the latest branch. On the routed top, a register
clock pin more than 60 um from its leaf buffer gets a buffer halfway along
the wire, because the tree builder clusters a few registers with a distant
leaf. Hold is repaired with the HB delay cells and finished on the
routed, extracted database of each level (section 14.2). Trunks use a wider rule
(double width in the lane, triple width on the top's M6, where a vertical
jog of a double-width wire breaks the width rule). Clock wires are
estimated with M5 resistance.

10. Late change
===============

After sign-off, an adjacency SID (type 1) takes its label from the cache
entry's 20-bit index field instead of the SRGB base plus the index. Both
type bits and the index reach the lane's last stage in registers, so the
change is combinational: about 20 label muxes and a decode. Spare cells
(58 gates: AO22, AO21, NAND2, NOR2, inverters, AND2 and OR2) stand beside
the lane's output registers with their inputs tied, so the change can be
made in metal. The change is a patch to the RTL and a script on the
signed-off lane database, with the outline and the pins frozen. The top is
then reassembled and signed off again with the same limits.

11. RTL freeze
==============

The RTL is frozen from commit 97064ed, the last change that a run called
for (the lane's assertions wait for the first reset, run S06). After it, an
RTL change needs a reason from a report, a review or a failing test, and
the late change is made as a patch and a script on the lane database.
One such change was made at the top: the register port ends an access
whose request falls before its acknowledge (commit 4f8c62e, review row
S1, the ``reset_port`` bench run), so the top was laid out again from
synthesis (signed off in run R10). The lane did not change. The frozen outlines are
listed in the following table.

==============  ===================  ============  ============
Level           Outline (die)        Die area      Core area
==============  ===================  ============  ============
``srp_lane``    109.89 x 104.22 um   11,452.7 um2  10,994.9 um2
``lashio_srp``  333.90 x 222.60 um   74,326.1 um2  73,128.8 um2
==============  ===================  ============  ============

12. Releases
============

Release 1.0 is commit 7f8c6f6. From a clean checkout of it with an empty
build folder, ``make signoff`` with the release bars rebuilt both levels,
the late change and the reassembled top, and gave SIGNOFF PASS at the
lane, the top, the lane after the change and the top after the change
(run R02), with every own check passing at both levels before and after
the change. The rebuilt layouts equal the signed-off ones (L08, E03 and
T09), within the frozen outlines of section 11.

Release 1.1 is commit 8e35634 and adds the 1.4 GHz grade of section 13.
From a clean checkout of 4d7cd49 with an empty build folder, ``make
signoff`` with the release bars rebuilt both grades (run R03). The four
configurations of release 1.0 gave SIGNOFF PASS with the figures of R02,
and every own check passed. The grade's layouts equal those of K02 and
K04, and each of its figures equals that of K05. The grade was not
signed off in that release, because its power and drop checks stopped on
the additions of 0.0 that the grade's limits then held (section 13.3).
The grade lane's sign-off also found no RTL in that run, because it
started before the grade's sources were copied. Commit 8e35634 orders the
two, and its clean checkout built the grade's lane and passed the same
checks (run R04). ``make handoff`` then
wrote the views of both grades.

Release 1.2 is commit 8253e01, and signs off the grade. From a clean
checkout of it with an empty build folder, ``make signoff`` with the
release bars gave SIGNOFF PASS at all six configurations (run R05): the
four of release 1.0 with the figures of R02 and R03, and the grade's lane
and top with the command's own power and drop checks, after the grade's
limits lost their additions of 0.0. Every own check passed at every
level, and every final layout equals that of R03.

13. The 1.4 GHz grade
=====================

The grade runs the same block at 1.4 GHz (0.714 ns), so that minimum-size
packets take 85% of the cycles and 15% are left for table writes. It is
built from the frozen RTL with the late change's patch, so adjacency SIDs
take their label from the cache entry, and with two patches of its own to
the request port and the register core (section 13.2). Ports, registers,
cycle counts and throughput are those of the Lashio-SRP Interface
Specification: 23 cycles for lists of up to four SIDs and 24 for longer
ones. The modules, clocks, modes and port names are unchanged, and the
sign-off configurations are ``srp_lane_1g4`` and ``lashio_srp_1g4``.

13.1 Outline and budgets
------------------------

The grade keeps both outlines, the pin positions and layers, the reserved
M7 tracks, the layer use and the lane's 52% starting utilization, so the
chip's floorplan does not change. Its LEF views are compared with the
1.25 GHz ones in outline, pins and pin layers by the own checks.

The functional SDC of each level takes the core period from
``CORE_PERIOD`` (800 ps by default, 714 ps in the grade), so both grades
read the same constraint files. Uncertainty, the 5% OCV and the SRAMs'
10% derate stay. The request input delay (360 ps), the result and ready
output delay (400 ps), the register port (2.0 ns) and scan shift (10 ns)
stay as absolute figures. The lane's boundary paths give the top 60% of
the cycle, 428.4 ps, which leaves the lane 285.6 ps. The scan ports' own
functional budget is 40% of the period, 285.6 ps, and the scan inputs
have no setup check in that mode (section 5).

Every path with less than 86 ps of slack at 0.8 ns fails at 0.714 ns. The
released databases timed at 0.714 ns (run K01) missed by up to 68.6 ps
at the top, in the list word's SEC-DED correction, the register core's
write word, the policy words, the request port and the error counters,
and by 1.7 ps in the lane. The grade's own flows repair them at the new
period, with SLVT where a path needs it, held at most at 28% of each
level's cells.

13.2 Request port
-----------------

``req_valid`` arrives 360 ps into the 714 ps cycle, and in the 1.25 GHz
netlist it passed through the queue occupancy compare and the register
core's next-state logic before ``acknowledge_level``, eight gates after
190 um of channel from the west pins (run K03). The grade's two RTL
patches keep the function and shorten that path. The request stage
forms the write slot for both values of the edge's load from registers,
and ``req_valid`` only selects between them. The register core forms its
acknowledge from the next state with no write taken, which gives the same
acknowledge in every state. Both patched modules are proved equal to the
unpatched ones, and the bench passes on them.

The request clock gate is clocked about 150 ps ahead of the registers that
it feeds, so its enable from ``req_valid`` has about 135 ps from the port.
The repairs before routing left that net a buffer tree that ran 109 um
east along the channel and 50 um back west to the gate (run K09). Before
the setup repair on global routes, the flow therefore takes the repeaters
off every failing path from an input port, except the port's own input
buffer and the hold buffers. The design repair then runs again, because
such a net can exceed the slew limit, and the setup repair buffers the
nets again on their routes. The request data inputs need hold delay at the fast corner,
and the delay cells that the repair puts there before routing can leave
more hold than the extracted level needs. The route ECO makes such cells
smaller where setup is below 5 ps, as long as hold through each cell keeps
its threshold (section 14.2). Both steps run at both grades.

13.3 Power
----------

The grade's limits add to each SRAM only what brings it to the
specification's figure scaled to 1.4 GHz (2.24, 3.36 and 5.6 mW): nothing
to the 256x64 and 256x128, whose Liberty power on the workload is about
3.9 mW at 1.4 GHz, and 2.0 mW to the 256x256. An addition must be above
zero, so the two SRAMs with nothing added have no entry in the limits.
The split of the drop stays 0.4% in the lane and 1.6% at the top.

13.4 Status
-----------

Release 1.2 signed both levels of the grade off (runs K08 and R05). After
the hold recovery and the register-port mend, with the top's changes of
run K09 (sections 5, 13.2 and 14.2), the clean run R10 signs both levels
off again: the lane at +3.3 ps of setup and +8.8 ps of hold, the top at
+13.9 ps and +6.6 ps. Flat timing across both levels passes in both modes
at the slow and fast corners, with +0.6 ps of hold at the top as its
smallest margin.

On the workload at the slow corner the lane draws 33.55 mW and drops
0.392% of the supply, and the top with its four lanes draws 175.2 mW and
drops 1.21% (run R10).

14. Hold recovery
=================

Release 1.2 carried about 5,000 hold buffers at each top and 1,300 in each
lane, near a quarter of the top's placed cells and a fifth of the lane's.
Most of them came from scan links between clock branches and from the
uniform repair margin. The hold recovery takes out the buffers that serve
no check, at both grades, and leaves the RTL, the function, the pipeline,
the outlines, the pins and the limits as they are.

14.1 Scan order
---------------

Each chain takes the flops of one clock branch together: the flops under
one clock gate, or under the ungated register tree, in a serpentine of
their own, and the branches in a serpentine of their centres. The band
height of each serpentine is about the square root of 3wh/n for n flops
over w by h. The chains of a domain keep equal lengths, and each run
starts at its end nearer its scan input, because a long wire from the
input took the func mode's input budget when it was given hold delay.
The lane's four chains cross between its 17 branches 16 times, and the
top's five chains between its 57 branches 55 times.

A crossing that still misses hold gets delay cells from the hold repair,
not a lockup latch. A delay cell costs one cell, as a latch would, and
needs no latch in the netlist, so no configuration lists one. The net
walks of the flow and of the own checks accept a DLLx1 named
``scan_lockup_*`` as a stage that neither shifts nor inverts, should a
later order need one.

14.2 Delay cells and margins
----------------------------

The ``*xp*`` dont-use pattern also bars ASAP7's HB1xp67 to HB4xp67 delay
cells. The hold passes after the tree and after global route may use them
(the RVT ones); synthesis, setup repair and the clock tree keep the
pattern. An HB4xp67 gives about 36 ps at the fast corner into a pin, two
to three times a hold buffer's, and costs about three times that at the
slow corner.

Hold is repaired to 10 ps at both levels before routing. That margin is
the route ECO's guard plus the loss from the tree to extraction of 19 in
20 endpoints near the margin (run H01). The route ECO stage times the
extracted level in both modes with both corners loaded, with no path cap,
and puts delay cells at every endpoint below its threshold, as long as
its setup slack keeps 10 ps. The thresholds are given in the following
table.

=========================  ===========  ==========================================
Endpoints                  Threshold    Reason
=========================  ===========  ==========================================
lane, every endpoint       7 ps         flat timing reads 4 to 6 ps worse, and the
                                        late change's reroute costs 0.5 ps
top, request inputs        20 ps        flat timing reads them about 17 ps worse
top, scan inputs           20 ps        flat timing reads them worse in the same
                                        way (-5.4 ps against the 3 ps guard, R08)
top, every other endpoint  3 ps         guard for the stage's own reroute
=========================  ===========  ==========================================

At the top the same stage also makes delay cells smaller on each
functional endpoint whose setup slack is below 5 ps, one cell at a time
and the smallest size first, as long as hold through the cell keeps its
threshold in functional mode. The stage buffers far clock pins in a
session of its own before it times hold, so that hold is repaired on the
buffered registers too. Placement estimates a long run on M2 as short,
and one lane output that crossed 97 um of M2 was extracted at 321 ps of
slew against the cells' 320 ps (run K10). So the top's stage also moves
every load whose extracted slew at the slow corner is above 288 ps, 10%
under that limit, to a buffer halfway from its driver.

The lane repairs setup to 28 ps at 1.25 GHz and 5 ps in the grade, because
delay cells on the lane's ``rst_n`` input took it to +21.4 ps and the
setup pass at global route wins it back.

14.3 Status
-----------

Every figure here comes from the clean sign-off run R10 at commit
f9859c8. Release 1.3 has not been declared. The hold cells in each final
database, counted by the project's hold buffer count (resizer cells,
route ECO cells and lockup latches together), are given in the following
table with release 1.2's count.

===================  ===========  ==========  ===========
Level                Release 1.2  R10         Target
===================  ===========  ==========  ===========
lane, 1.25 GHz       1,324        314         529
lane, 1.4 GHz        1,257        284         502
top, 1.25 GHz        5,245        878         1,500
top, 1.4 GHz         5,496        797         1,500
===================  ===========  ==========  ===========

Every count meets its target. The 1.25 GHz lane gains setup (+47.5 ps
against +32.7), and so do the 1.25 GHz top (+26.8 ps against +17.4) and
the grade top (+13.9 ps against +4.8). The grade lane signs off at
+3.3 ps against +10.0, a loss of more than the 5 ps allowed. All six
configurations give SIGNOFF PASS. Release 1.2 stays the last declared
release.
