========================
Lashio-SRP Design Review
========================

1. Findings
===========

The plan was reviewed before design work against the requirements, by
working concrete cases through it. The table below keeps every finding that
held, with its severity, the fix taken into the specification, and the test
or run that covers it. Findings S1 and S2 come from a second reading of the
plan. A covering test marked *planned* has not run yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - An eight-SID list accepted at edge 0 and a cache write at edge 1. A
       write with a fixed broadcast edge lands on the edge that carries the
       list's SIDs 4 to 7, and a list write at a fixed edge overtakes an
       older queued request.
     - high
     - Writes take a dispatch-queue entry and act at the edges that follow
       their leaving the queue head. The credit rule counts them. The lane
       asserts that no SRAM sees a write and a lookup in one cycle.
     - bench ``test=random`` (seeds 1 and 2), directed cases of both kinds
       inside it, and the lane's assertion
   * - R2
     - An injected single error in ECMP group 5 comes back with the same
       corrected flag as a cache or SRGB error, so counts by table cannot
       be kept.
     - medium
     - The lane result has one corrected flag for each lane table and an
       uncorrectable code for each. The hub adds up to four events of one
       kind in a cycle.
     - bench ``test=ecc``: single and double errors in each of the five
       tables, all ten counters read before and after
   * - R3
     - ``rst_n`` asserts while ``req_valid`` and ``req_ready`` are high. The edge
       that clears the request register also completes a transfer, and the
       request is lost.
     - medium
     - The synchronized core reset clears ``req_ready`` one cycle before the
       rest of the core. Requests in flight at a core reset are discarded,
       as the interface specification states.
     - bench ``test=reset_core``: ``rst_n`` alone at several phases with
       ``req_valid`` high, and a request in the first cycle after release
   * - R4
     - An ECMP group with count 7 and flow hash 0xDB6E gives member 6, a
       slot that does not exist, and an OK label.
     - high
     - A count of zero or above six is the punt BAD_GROUP.
     - bench ``test=punts``: count 7 with hashes 0xDB6D, 0xDB6E and 0xFFFF,
       and count 0
   * - R5
     - SRGB base 0xFFF00, size 0x200, index 0x100. The range check passes
       and the 20-bit sum wraps to label 0 with OK status.
     - high
     - A carry out of bit 19 is a RANGE punt.
     - bench ``test=punts``: index 0x0FF (label 0xFFFFF) and 0x100 (punt)
   * - R6
     - Prefix and adjacency SIDs resolve alike, so SID bit 26 has no load
       after the tag compare and synthesis removes its registers. The
       metal-only late change would then need new flops.
     - high
     - Both type bits are carried to the lane's last stage and decoded
       there, since binding and reserved SIDs get different codes. The late
       change is then combinational.
     - the late-change register check on every lane synthesis in CI (both
       type bits and the index are registers at the last stage); ECO
       rehearsal on the first routed lane with the frozen, equivalence and
       layout checks passing (run E01). The script stops on the netlist of
       the signed-off lane (run E02), which is open.
   * - R7
     - Six 16.72 by 42 um SRAMs with all pins on one 42 um edge do not fit
       as a row in the 120 by 112 um lane, and side by side they leave
       6.6 um channels for 278 pins.
     - high
     - Three columns of two stacked macros on the side away from the pins.
       The two cache columns face a shared channel of at least 9 um, and
       the third column faces the logic.
     - lane floorplan script and the floorplan check in CI (two 10.8 um
       channels, run P01); global route of the lane without overflow (runs
       L02 and L03). Detailed routing showed that stacked SRAMs must not
       abut, since the upper macro's lowest pin then cannot be reached (L03),
       and two rows now separate them; the lane then routed with no
       marker (L04).
   * - R8
     - Lane edge 16 holds SEC-DED of the ECMP word, a 16 by 3 multiply and a
       6:1 mux, about 1.1 ns at the slow corner against 0.8 ns.
     - high
     - Member indices are precomputed from the flow hash in earlier
       stages, and the member select only muxes.
     - slow-corner setup report of the placed lane: +664 ps on the paths
       through the member select (run P01)
   * - R9
     - SRAM power alone is 70 mW over 0.083 mm2. One feed point per bump
       gives about 1.4% of drop at the top before logic power, and
       single-track M7 straps cannot absorb it.
     - high
     - Each bump pad is several feed points across its width, M9 is
       widened under the bumps, and the limit is split as 0.4% in the lane
       and 1.6% at the top.
     - ``ir`` at both levels against the limits: 0.35% in the lane (run
       S07), 1.54% on VDD and 1.597% on VSS at the top (runs S10 and
       S12), after the top's M7 and M8 straps were made denser (run T05)
       and M9 was redrawn (R9a)
   * - R9a
     - The R9 fix widened M9 to 12 um under the bumps, and the deck allows
       M9 at most 2 um wide (M9.W.5 at 13 places in run S09).
     - medium
     - Each bump column has four 2 um M9 straps on a 4.2 um pitch, 8 um of
       copper under the 16 um pad, which feeds each strap at three
       heights, and two more 2 um straps stand in each gap between
       columns. The drop is checked again against 1.6%.
     - top ``drc`` and ``ir``: no marker of a judged rule, and 1.54% and
       1.597% of drop (runs S10 and S12)
   * - S1
     - The plan does not say when a write is acknowledged. Acknowledged at
       its slot, a core reset before its SRAM edge loses an acknowledged
       write. Acknowledged after the SRAM write, a one-cycle port reset
       during write A lets A's acknowledge complete write B, which is never
       made.
     - high
     - A table write is acknowledged only after its last SRAM write. Staged
       words survive a core reset, so the held request is carried out
       again after it. After a port reset, no new request is passed to the
       core until the core is idle, and the acknowledge is raised only for
       the request that was passed on. The port reset reaches the port's
       flops two ``reg_clk`` edges after the pin, so an access whose
       ``reg_req`` falls before its acknowledge is ended at once, with no
       acknowledge, as by the reset.
     - bench ``test=reset_core`` (a write meeting a core reset) and
       ``test=reset_port``: write A cut by a port reset with write B at
       once, and ``short_port_resets``, which cuts a table write, an
       ERR_INJECT write and a counter read at every edge of the access
       with resets of one and two ``reg_clk`` edges and raises a CONFIG
       read, a write of A's entry or a staged policy word 0 in the cycle
       of the release or the next
   * - S2
     - The plan counts latency from edge 0 to the result register's edge
       (23 and 24). At the ports the receiver samples one edge later, so
       the design would measure 24 and 25, equal to both limits, and the
       spare cycle for a long stage does not exist.
     - high
     - Latency is defined at the ports. The SRGB SRAM address is driven
       directly by the member select, which removes one lane stage. The
       port-to-port latency is 23 and 24 cycles against 24 and 25, with
       one spare cycle.
     - bench ``test=workload`` and ``test=long`` figures against the goals
       ``bench_latency_cycles`` and ``bench_long_latency_cycles``

2. Review of the 1.4 GHz grade
==============================

The grade's plan (specification section 13) and its limits were read once
against the budgets before its flow was run. The findings that held are
kept in the following table.

.. list-table:: Findings on the 1.4 GHz grade
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - G1
     - The plan gave the lane's port paths a loss of about 35 ps. That
       holds for the lane alone. At the top and in flat timing a path
       between the top and a lane loses the whole 86 ps, so every path
       with less than 86 ps of slack at 0.8 ns fails, the top's port paths
       included.
     - high
     - The whole 86 ps is counted on every path, and the released
       databases are timed at 0.714 ns first and their misses sorted by
       class.
     - run K01 (lane, top with the lanes' views and flat, both modes,
       slow and fast), then ``slack`` at both levels and the flat timing
       check on the grade
   * - G2
     - With the specification's SRAM figures added to each SRAM's Liberty
       power, the top's drop rises from 1.597% to about 1.72% at 1.4 GHz
       on the same grid, which the M7 track rule, the M9 width rule and the
       bump pitch leave little room to lower.
     - high
     - The grade's limits add to each SRAM only what brings it to the
       specification's figure scaled to 1.4 GHz (2.24, 3.36 and 5.6 mW):
       nothing to the 256x64 and 256x128, 2.0 mW to the 256x256. The 1.25
       GHz limits keep the full figures.
     - ``power`` and ``ir`` at both levels, each SRAM's power against the
       scaled figure (run K08)
   * - G2a
     - The grade's limits gave the 256x64 and the 256x128 a ``macro_mw``
       of 0.0. An addition must be above zero, so the sign-off stopped
       its ``power`` and ``ir`` checks at both levels, and the top's
       ``levels`` check followed (runs K02, K05 and R03).
     - high
     - The zero entries are taken out of both grade limits. A macro with
       nothing added has no entry and counts at its Liberty power.
     - ``power``, ``ir`` and ``levels`` in the grade's sign-off at both
       levels (run K08)
   * - G3
     - SLVT leakage at 100 C and upsizing add power that the IR estimate
       leaves out.
     - medium
     - SLVT only where a path needs it, and IR checked again after each
       SLVT pass.
     - ``ir`` after the grade's only SLVT pass at each level (run K08:
       0.393% in the lane with 1.3% SLVT, 1.22% at the top with 4.2%)
   * - G4
     - The plan kept 23 and 24 cycles while the limits accept 24 and 25,
       and an extra list-correction stage was proposed.
     - medium
     - Not taken: the interface fixes 23 cycles and the testbench checks
       them, so the depth stays. Logic may move between stages of the same
       depth.
     - bench ``test=workload`` and ``test=long`` on the grade
   * - G5
     - The limits capped only the die area, so a grade with another shape
       or moved pins would pass and change the chip's floorplan.
     - medium
     - Goals hold the die width and height to the 1.25 GHz figures, and
       each grade LEF is compared with the 1.25 GHz one in outline, pins
       and pin layers.
     - ``goals``; the own checks ``lef_1g4_lane`` and ``lef_1g4_top``
       (run K05)

3. Review of the hold recovery
==============================

The hold recovery's plan (specification section 14) was read once against
the scripts that it touches, at the mode changes and at the boundary
between the lane and the top. Its findings are kept in the following
table.

.. list-table:: Findings on the hold recovery
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - H1
     - A lockup latch or an HB delay cell on a scan link stops the chain
       tracers, which passed only a scan flop's QN and BUF and INV cells.
       The level export then writes the chain as broken, the top's scan
       shift check finds no lane chain, and the floorplan check after
       placement stops both flows. The late change's net walks passed BUF
       cells only. The sign-off's structure check rejects a latch that no
       configuration lists.
     - high
     - Every net walk passes HB1xp67 to HB4xp67 as buffers and a DLLx1
       named ``scan_lockup_*`` as a stage that neither shifts nor
       inverts, and stops on any other cell. The late change's lookups of
       its patch points walk back through buffers. No lockup latch was
       inserted (section 14), so no configuration lists one.
     - self-tests ``floorplan_link``, ``export_link`` and
       ``scan_lockup`` on a lane copy with an unknown cell, a misnamed
       latch and a latch taken for a flop; the floorplan check, level
       export and scan shift check of both levels on the new databases
       (runs H02, H03); the late change and its equivalence on the new
       lane
   * - H2
     - The top's route ECO repaired every listed input path below 20 ps at
       the fast corner, at most 1,000 paths a group, and never listed the
       slow corner. With the margin lowered before routing, a uniform
       20 ps threshold would buffer about 1,400 endpoints, and a threshold
       of zero would fail flat fast hold on the request inputs, which flat
       timing reads about 17 ps worse (S10, T09).
     - high
     - The route ECO times the extracted level in both modes with both
       corners loaded and no path cap. Paths from the request inputs keep
       20 ps, every other endpoint is repaired below a 3 ps guard, and
       its delay cells count in the target.
     - the route ECO's log (endpoints and cells, runs H03), then ``slack``
       at the top and flat timing at the fast corner
   * - H3
     - The lane lost 5.4 to 10.4 ps of hold from its 15 ps repair to
       extraction (S07, K02) and 0.5 ps in the late change's reroute
       (E03), which can add no cell. Keeping only flat timing's 4 to 6 ps
       would leave the grade lane near -4 ps. The lane had no route ECO
       stage.
     - high
     - The lane gets the same route ECO stage, before its views are
       written and before the late change copies its database, with a
       7 ps guard for flat timing and the reroute. The margin before
       routing (10 ps) comes from the measured shift of every endpoint
       (run H01).
     - ``slack`` fast hold of ``srp_lane``, ``srp_lane_1g4`` and
       ``srp_lane_eco``, and flat timing in the lanes
