# Lashio-SRP

Lashio-SRP is the segment-routing policy resolver of one packet pipeline of
a carrier router ASIC, built in ASAP7 at 1.25 GHz. It accepts one request
per cycle, finds the active candidate path of a policy in a hashed two-way
table, and resolves the path's list of up to eight SIDs into MPLS labels
and a next hop on a 200-bit result bus. The top level `lashio_srp` holds
the request path, the policy and list tables, the register port and the
result merge. The hardened partition `srp_lane` resolves one SID per cycle
through a five-way SID cache, an ECMP group table and a neighbor SRGB
table, and is placed four times.

A 1.4 GHz grade of the same block (0.714 ns) is built beside it, in the
same outlines and pins, with the late change and two RTL patches of its
own (specification section 13). The design at commit f9859c8 is signed
off: one clean `make signoff` from an empty `build/` (run R10) gave
SIGNOFF PASS at all six configurations, and every own check passed at
both grades. That run recorded its figures instead of judging them
against the record, and the release bars were not applied, so release
1.3 is not declared. Release 1.2 (commit 8253e01, run R05) is the last
declared release.

![lashio_srp after routing](doc/images/lashio_srp_routed.png)

The picture shows the routed top of run R10: the four lanes in the
corners, the policy SRAMs at the north of the band, the list SRAMs at the
south, the pin spans in red and the cells in blue. The routed lane of
R10 is in `doc/images/srp_lane_routed.png`.

## Sign-off status

From a clean checkout of commit f9859c8 with an empty `build/`, `make
signoff SIGNOFF_FLAGS=--record` ran once end to end (run R10, 18:14 to
19:51 UTC). It rebuilt both levels of both grades, the late change and the
reassembled top, ran every own check and the sign-off command on all six
configurations, and wrote each configuration's figures to
`runs/signoff.csv`, which the following commit holds. Its verdicts are
listed in the following table.

| Level | Configuration | Verdict in R10 |
|---|---|---|
| `srp_lane` | `signoff/srp_lane.toml` | SIGNOFF PASS, 28 passed |
| `srp_lane` after the change | `signoff/srp_lane_eco.toml` | SIGNOFF PASS, 29 passed |
| `lashio_srp` | `signoff/lashio_srp.toml` | SIGNOFF PASS, 29 passed |
| `lashio_srp` after the change | `signoff/lashio_srp_eco.toml` | SIGNOFF PASS, 30 passed |
| `srp_lane_1g4` | `signoff/srp_lane_1g4.toml` | SIGNOFF PASS, 28 passed |
| `lashio_srp_1g4` | `signoff/lashio_srp_1g4.toml` | SIGNOFF PASS, 29 passed |

With `--record` the record check writes the figures and is not
applicable. The other checks listed as not applicable have nothing to
judge at that level: the frozen check before the change, antennas, the
rebuilt views, the levels check at a lane and the faults. The own checks pass
10 of 10 on the 1.25 GHz design, 12 of 12 after the late change and 12 of
12 at the grade, flat timing included.

The release run (`make signoff SIGNOFF_FLAGS=--release`, which also
judges the record) has not been run on this commit.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`, and the recorded
sign-off figures of each level and of the ECO in `runs/signoff.csv`.
Figures on paths through the SRAMs, and power and IR drop, rest on the
SRAMs' typical-only views and are estimates. The lane's final DEF in R10
equals R07's apart from the date line, so the lane's clock tree figures
of R07 stand. The 1.25 GHz design's targets and results are listed in the
following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | no negative slack, both modes, every corner | setup +47.5 ps, hold +8.5 ps (36 of 36 items) | R10 |
| Core clock, top sign-off | no negative slack, both modes, every corner | setup +26.8 ps, hold +4.9 ps (36 of 36 items) | R10 |
| Top clock pins | slew at most 60 ps | 39.2 ps at the typical corner worst | R10 |
| DRC | no marker of a judged rule | none at either level | R10 |
| Top slew | at most 0.32 ns | no pin over (0.277 ns worst) | R10 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | func setup +25.5 ps top, +101.3 ps in the lanes; func hold +4.9 ps top, +8.6 ps in the lanes; shift passes | own checks, R10 |
| Lane clock tree | -- | 235.5 ps mean insertion, 46.6 ps skew, 28.5 ps port skew (SS) | R07, R10 |
| Top clock tree | balanced to the lanes' insertion | 432.6 ps mean arrival at the port registers, 58.7 ps skew (SS), 22.9 ps port skew | R10 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.351%; top 1.531% VDD, 1.592% VSS | R10 |
| Hold cells (specification section 14) | lane 40% of release 1.2, top 1,500 | lane 314 (1,324 in release 1.2), top 878 (5,245) | `scripts/hold_buffers.tcl` on R10 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, R10 |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, R10 |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, R10 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 20, top 30 and 20 | R10 |
| Coverage | 90% lines and branches | lane 100% and 100%, top 99.3% and 99.1% | R10 |
| SLVT share | at most 28% of cells | lane 0.8%, top 1.7% | own checks, R10 |
| Lane starting utilization | 52% | 52.0% (54.5% at sign-off) | own checks, R10 |
| Plain top channels | at most 12 um | 11.59 um widest | own checks, R10 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap or signal on one | own checks, R10 |
| Outlines (frozen) | lane 11,453 um2, top 74,327 um2 | 11,452.7 and 74,326.1 um2 | goals, R10 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks, R10 |
| Scan chains | 21, unbroken | 21 chains shift 9,142 flops | own checks, R10 |
| Late change (ECO) | equivalent, outline and pins frozen | lane: 0 frozen items changed; top: frozen items unchanged, changed lane's LEF equal to the frozen one | R10 |
| Lane size | 4,734 cells (corrected size, specification section 6) | 4,734 synthesized, 5,729 placed | R10 |
| Top size, own cells | 14,874 cells (corrected size, specification section 6) | 14,840 synthesized, 17,692 placed | R10 |

## The 1.4 GHz grade

The grade runs both levels at 0.714 ns in the released outlines, pins and
layers (specification section 13). It is built with `GRADE=1g4` from the
late change's sources and the two patches in `grade/`, which shorten the
request port's path (run K03) and are proved equal to the unpatched
modules. In R10 both levels give SIGNOFF PASS. The grade top carries the
top's closure changes of run K09 (specification sections 5, 13.2 and
14.2). The routed grade top of R10 is in
`doc/images/lashio_srp_1g4_routed.png`.

The grade's targets against its results are listed in the following
table. Figures on paths through the SRAMs, and power and IR drop, are
estimates, as for the 1.25 GHz design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | 0.714 ns, no negative slack, both modes, every corner | setup +3.3 ps, hold +8.8 ps (36 of 36 items) | R10 |
| Core clock, top sign-off | 0.714 ns, no negative slack, both modes, every corner | setup +13.9 ps, hold +6.6 ps (36 of 36 items) | R10 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | func setup +13.9 ps top, +26.6 ps in the lanes; func hold +0.6 ps top, +8.8 ps in the lanes; shift passes | own checks, R10 |
| Lane boundary budget | top 60% of the cycle | 428.4 ps input and output delay | K05 |
| Clock trees | -- | lane 39.3 ps skew; top 61.2 ps skew, 18.4 ps port skew, 37.0 ps slew at the typical corner | R10 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.392%; top 1.164% VDD, 1.210% VSS% | R10 |
| Power on the workload | -- | lane 33.55 mW, top 175.2 mW with four lanes | R10 |
| Hold cells | lane 40% of release 1.2, top 1,500 | lane 284 (1,257 in release 1.2), top 797 (5,496) | `scripts/hold_buffers.tcl` on R10 |
| Latency and throughput | at most 24 and 25 cycles; 1 and 0.5 results per cycle | 23, 24, 1.0, 0.5 | bench, R10 |
| Mutants and coverage | 85% and 70%; 90% lines and branches | lane 29/30, 20/20; top 30/30, 20/20; top 99.3%, 99.1% | R10 |
| SLVT share | at most 28% of cells | lane 1.7%, top 7.1% | own checks, R10 |
| Outline and pins | the 1.25 GHz LEF views | equal in outline, pins and pin layers at both levels | own checks, R10 |
| Reserved M7 tracks, channels, utilization | as the 1.25 GHz design | 1,739 of 1,739 blocked, 11.59 um widest channel, lane 52.0% | own checks, R10 |

## Hold recovery

The head of main orders each scan chain by clock branch, frees the HB
delay cells for hold repair, repairs hold to 10 ps before routing and
finishes it with a route ECO stage at both levels (specification section
14, review rows H1 to H3). The hold cells in each final database of R10,
counted by `scripts/hold_buffers.tcl` (resizer cells plus route ECO
cells), and the setup slack against release 1.2 are given in the
following table. The target for setup is a loss of at most 5 ps.

| Level | Hold cells, release 1.2 | Hold cells, R10 | Target | Setup, release 1.2 to R10 | Met |
|---|---|---|---|---|---|
| `srp_lane` | 1,324 | 314 (303 + 11), 23.7% | 40% | +32.7 to +47.5 ps | yes |
| `srp_lane_1g4` | 1,257 | 284 (281 + 3), 22.6% | 40% | +10.0 to +3.3 ps | setup no |
| `lashio_srp` | 5,245 | 878 (834 + 44) | 1,500 | +17.4 to +26.8 ps | yes |
| `lashio_srp_1g4` | 5,496 | 797 (752 + 45) | 1,500 | +4.8 to +13.9 ps | yes |

No lockup latch was needed: the crossings between branches take delay
cells like any other endpoint.

## Status

RTL is frozen from commit 97064ed (specification section 11), with one
later change at the top: the register-port mend of commit 4f8c62e. The
frozen outlines are 109.89 x 104.22 um (11,452.7 um2) for the lane and
333.90 x 222.60 um (74,326.1 um2) for the top.

Closed:
- Specification, interface, review table and integration notes in `doc/`,
  the RTL of both levels at full size, the reference model and the
  self-checking testbench. Coverage and mutants run in CI; each control
  group catches 20 of 20 mutants (M01, R10).
- The register port after a short port reset (interface section 2.2,
  review row S1). An access whose `reg_req` falls before its acknowledge
  ends with no acknowledge, so a request raised in the first cycle after
  a port reset is never acknowledged by the access that the reset cut.
  The bench's `reset_port` run sweeps the cut over a whole access
  (`short_port_resets`, 100 trials, with resets of one and two `reg_clk`
  edges) and failed on the RTL before the mend. `reg_rst_n` must be low at
  three `reg_clk` edges or more, because the port takes its reset two
  edges after the pin, or three when the synchronizer's first stage misses
  an edge.
- The lane from RTL to GDS, LEF and its three timing views (each written
  in a session of its own), signed off (R10).
- The top from RTL to GDS with the four lanes, signed off (R10).
- The adjacency label ECO on the signed-off lane, signed off with its own
  configuration, and the top reassembled with the changed lane and signed
  off with its own configuration (R10, `doc/eco_note.rst`).
- The 1.4 GHz grade at both levels, signed off (R10, section "The 1.4 GHz
  grade").
- The gate simulation from random starts. The bench holds assertions off
  from its first edge until the core reset has acted, because the reset
  synchronizers start at random values and a lane can leave reset for a
  cycle from an undefined state before the true reset (R08). The scan
  run's earlier failure was Verilator's scheduling of a gate fed only by
  pins that the tests write through the virtual interface, and the
  testbench drives those pins from a process of its top module (G01).
- The project's own checks on both designs (`make own-checks`, `make
  own-checks-eco`, `make own-checks-1g4`): four-state reset, scan shift
  through every chain, the scan inputs' reach (`scan_inputs`), the
  test-mode reset bypass on the netlists, flat timing with extracted
  parasitics at both levels in both modes at the slow and fast corners,
  the design targets, after the change the lane's LEF against the frozen
  one and the lane's layout in the top's GDS, and at the grade the LEF
  views against the 1.25 GHz ones. Each is shown failing on a bad input
  by `make own-checks-selftest` and `make own-checks-eco-selftest`.
- The hold recovery (specification section 14): every chain tracer, the
  scan shift check and the late change's lookups pass HB cells and named
  lockup latches and are shown failing on an unknown cell (self-tests
  `floorplan_link`, `export_link`, `scan_lockup`, `eco_walk`); the hold
  slack shift from repair to extraction measured on every endpoint of
  release 1.2 (H01).
- Releases 1.0 (7f8c6f6, R02), 1.1 (8e35634, R03) and 1.2 (8253e01, R05),
  each from `make signoff` with the release bars on a clean checkout, and
  `make handoff` for each.

Open:
- Release 1.3: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
  of the commit that holds R10's recorded figures, then `make handoff`.
  Neither was run on this design.
- Setup after the hold recovery falls by more than the 5 ps allowed in
  the grade lane (+10.0 to +3.3 ps, on input paths inside the 428.4 ps
  budget).
- A port reset of fewer than three `reg_clk` edges is outside the
  interface specification. After one, a request raised in the cycle of
  its release is made twice, and an armed ERR_INJECT is spent on the first
  write. An RTL mend that passes a request only once `reg_req` has been
  high at two edges removed this in a trial bench test, but it also drops
  an access cut at its first edge, which the bench's existing `reset_port`
  checks expect to be made, so it was not kept.
- The bench's assertions do not watch the first six `clk` edges, while
  the resets are first applied.
- The grade's lane keeps one surviving mutant (bit 7 of the reset value
  of `write_marker`, a spurious SRGB write after a reset); the 1.25 GHz
  lane also catches 29 of 30. No test was added for it.
- The top's static IR drop passes with little margin: 1.592% of the supply on VSS (1.531% on VDD) against
  the 1.6% limit (R10). The drop is computed with more SRAM current than
  the specification assumes: the sign-off adds 2, 3 and 5 mW to each
  SRAM's Liberty power on the workload (about 3.5 mW each), so a 256x64
  counts 5.5 mW and the SRAMs of each lane 38.6 mW.
- The grade lane's static IR drop passes with little margin: 0.392% on
  VDD against the 0.4% limit (R10), at the clock buffer of the SRGB
  table's SRAM.
- Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and are estimates.
- Release 1.2, the last declared release, acknowledges a request with the
  access that a port reset cut when the reset is shorter than three
  `reg_clk` edges. Its integration notes require three edges.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog and KLayout. Only `signoff` says whether the
design is signed off.

The test command is `make ci` (run by `.ci/run`). It places the lane,
synthesizes the top, checks that the late change's inputs are registers,
runs the sign-off command's function checks (with coverage and mutants)
at both levels and its early constraint check on the placed lane and the
synthesized top, holds the placed lane to the floorplan, and runs the
1.4 GHz grade's bench on its patched sources.

Other targets: `make lane-synth lane-place lane-cts lane-grt lane-route
lane-final lane-abstract`, the same with `top-`, `make bumps`, `make
eco-gds eco-signoff eco-views eco-top eco-top-views eco-top-signoff`
(`eco/eco.mk`), `make own-checks own-checks-eco`, `make handoff`
(`eco/handoff.mk`, into `build/handoff`), and `make signoff`, which
rebuilds every level to GDS, runs the own checks, the sign-off command at
both levels, the ECO with its sign-off configuration, and the top after
the change with its own checks and configuration. Its steps
(`scripts/signoff_steps.sh`) run side by side where their inputs allow:
the lane's sign-off and the ECO beside the top's flow, then the two top
sign-off runs together; each step's log and exit status go to
`build/signoff/steps`, and the target fails if any step failed or could
not run. `make signoff SIGNOFF_FLAGS=--release` applies the release bars
to every sign-off run. Results go to `build/`,
which every target can rebuild from the committed files. `NUM_CORES` sets
the thread count (default 8).

The 1.4 GHz grade builds with the same targets and `GRADE=1g4` (for
example `make GRADE=1g4 top-final`), into `build/srp_lane_1g4` and
`build/lashio_srp_1g4`, from the late change's sources with the patches
in `grade/` (`make grade-source`). `make grade` builds both levels,
`make grade-views` their hand-off views, `make own-checks-1g4` its own
checks with the LEF comparisons. `make
signoff` runs the grade's flows beside the 1.25 GHz steps and its top's
sign-off once both grades are built, and `make handoff` writes the
grade's views into `build/handoff_1g4`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SEC-DED, wrappers), `lane/`, `top/` |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`flow`, `func`, `shift`) |
| `flow/` | flow library and the settings, floorplan, power-grid, clock and ECO scripts of each block |
| `eco/` | patches of the late change, its make targets and the hand-off target |
| `grade/` | RTL patches of the 1.4 GHz grade, each with its reason |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks, the bump point generator, the layout picture and the hold buffer count |
| `tests/cases/` | bad inputs for the own checks |
| `doc/` | specification, interface, review, integration and ECO notes |
| `runs/` | run table, sign-off figures and run records |
