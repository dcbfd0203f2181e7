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
own (specification section 13). Release 1.2 (commit 8253e01) holds both
grades, each signed off at both levels (run R05). The head of main adds
the hold recovery of specification section 14, which is not released:
its grade top does not yet sign off (section "Hold recovery" below).

![lashio_srp after routing](doc/images/lashio_srp_routed.png)

The picture shows the routed top of run T09: the four lanes in the
corners, the policy SRAMs at the north of the band, the list SRAMs at the
south, the pin spans in red and the cells in blue. The routed lane (run
L08) is in `doc/images/srp_lane_routed.png`.

## Sign-off status

Release 1.2 is declared at commit 8253e01. From a clean checkout of it
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release` ran once
end to end in 214 minutes (run R05). It rebuilt both levels of both
grades, the late change and the reassembled top, ran every own check, and
gave SIGNOFF PASS with the release bars on all six configurations. Every
figure in the six reports equals that of the previous runs (R03 for the
1.25 GHz design, K08 for the grade), and every final DEF equals that of
R03 apart from the date line. `make handoff` then built the views of both
grades. Later commits change documents only.

This section is the 1.25 GHz design. Release 1.0 is commit 7f8c6f6 and
release 1.1 commit 8e35634. From a clean checkout of 7f8c6f6 with an
empty `build/`, the same command ran in 170 minutes (run R02) and gave
SIGNOFF PASS on all four configurations. The rebuilt layouts equal the
signed-off ones of L08, E03 and T09, and R02 gave the same slack, skew,
slew, IR drop, power, mutant, coverage, size and own-check figures as the
runs that the table below names (compared in the record of R02). For
release 1.1, the same command from a clean checkout of 4d7cd49 rebuilt
both grades in 188 minutes (run R03) with the same figures on these four
configurations.

| Level | Configuration | Database | Verdict | Run |
|---|---|---|---|---|
| `srp_lane` | `signoff/srp_lane.toml` | L08 | SIGNOFF PASS, 29 passed | S07 (commit 97064ed), R02 (commit 7f8c6f6, release 1.0), R03 (commit 4d7cd49, release 1.1), R05 (commit 8253e01, release 1.2) |
| `srp_lane` after the change | `signoff/srp_lane_eco.toml` | E03 | SIGNOFF PASS, 30 passed | E03, R02, R03, R05 (release) |
| `lashio_srp` | `signoff/lashio_srp.toml` | T09 | SIGNOFF PASS, 30 passed | S12 (commit 4ad51ff), R02, R03, R05 (release) |
| `lashio_srp` after the change | `signoff/lashio_srp_eco.toml` | T09 with the lane of E03 | SIGNOFF PASS, 31 passed | E06 (commit 4ad51ff), R02, R03, R05 (release) |

The lane's frozen outline meets its die-area goal (11,453 um2,
`--only lock,placement,goals` at commit 7de1825). The project's own
checks pass on both designs (`make own-checks` and `make own-checks-eco`,
10 of 10 and 12 of 12 in R02, R03 and R05), flat timing included. The pending
list holds no row of the sign-off command.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`, and the recorded
sign-off figures of each level and of the ECO in `runs/signoff.csv`.
Figures on paths through the SRAMs, and power and IR drop, rest on the
SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | no negative slack, both modes, every corner | setup +32.7 ps, hold +9.6 ps (36 of 36 items) | S07 on L08 |
| Core clock, top sign-off | no negative slack, both modes, every corner | setup +17.4 ps, hold +0.7 ps (36 of 36 items) | S12 on T09 |
| Top clock pins | slew at most 60 ps | 47.5 ps at the typical corner worst | S12 on T09 |
| DRC, top | no marker beyond a stock block's | none (157 of 782 windows) | S12 on T09 |
| Top slew | at most 0.32 ns | no pin over | S12 on T09 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | func setup +17.4 ps top, +25.1 ps in the lanes; func hold +0.7 ps top, +9.6 ps in the lanes; shift passes | own checks on T09 |
| Lane clock tree | -- | 233.0 ps mean insertion, 50.8 ps skew, 23.6 ps port skew (SS) | S07 |
| Top clock tree | balanced to the lanes' insertion | 441.6 ps mean insertion, 56.9 ps skew (SS), 24.7 ps port skew | T09, S12 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.35%; top 1.54% VDD, 1.597% VSS | S07, S12 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, S12 |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, S12 |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, S12 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 20, top 30 and 20 | M01, S12 |
| Coverage | 90% lines and branches | lane 100% and 100%, top 99.3% and 99.1% | M01, S12 |
| SLVT share | at most 28% of cells | lane 0.6%, top 1.6% | own checks on T09 |
| Lane starting utilization | 52% | 52.0% (55.1% at sign-off) | own checks, S07 |
| Plain top channels | at most 12 um | 11.59 um widest | own checks on T09 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap or signal on one | own checks on T09 |
| Outlines (frozen) | lane 11,453 um2, top 74,327 um2 | 11,452.7 and 74,326.1 um2 | goals, S12 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks on T09 |
| Scan chains | 21, unbroken | 21 chains shift 9,142 flops | own checks on T09 |
| Late change (ECO) | equivalent, outline and pins frozen | lane: 0 frozen items changed, 1,386 of 1,386 registers proved; top: 25 of 25 frozen items unchanged, changed lane's LEF equal to the frozen one | E03, E06 |
| Lane size | 4,762 cells (corrected size, specification section 6) | 4,734 synthesized, 6,744 placed | S07 |
| Top size, own cells | 14,874 cells (corrected size, specification section 6) | 14,813 synthesized, 22,318 placed | S12, T09 |

## The 1.4 GHz grade

The grade runs both levels at 0.714 ns in the released outlines, pins and
layers (specification section 13). It is built with `GRADE=1g4` from the
late change's sources and the two patches in `grade/`, which shorten the
request port's path (run K03) and are proved equal to the unpatched
modules. Both levels give SIGNOFF PASS with the sign-off command's own
power and drop checks (run K08, commit 8253e01), and again with the release bars in the clean
rebuild of release 1.2 (R05). Until then the grade's
limits gave the 256x64 and 256x128 SRAMs power additions of 0.0, which
the command refuses because an addition must be above zero, so the power
and drop checks stopped in K02, K05, R03 and R04 and the grade was not
signed off in release 1.1. The limits now leave those entries out.

| Level | Configuration | Database | Verdict | Run |
|---|---|---|---|---|
| `srp_lane` | `signoff/srp_lane_1g4.toml` | K02 | SIGNOFF PASS, 28 passed (29 with the record check) | K08 (commit 8253e01), R05 (release 1.2) |
| `lashio_srp` | `signoff/lashio_srp_1g4.toml` | K04 | SIGNOFF PASS, 29 passed (30 with the record check) | K08 (commit 8253e01), R05 (release 1.2) |

The grade's targets against its results are listed in the following
table. Figures on paths through the SRAMs, and power and IR drop, are
estimates, as for the 1.25 GHz design. The routed grade top of run K04
is in `doc/images/lashio_srp_1g4_routed.png`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | 0.714 ns, no negative slack, both modes, every corner | setup +10.0 ps, hold +4.9 ps (36 of 36 items) | K05 on K02 |
| Core clock, top sign-off | 0.714 ns, no negative slack, both modes, every corner | setup +4.8 ps, hold +0.8 ps (36 of 36 items) | K05 on K04 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | func setup +21.8 ps top, +10.0 ps in the lanes; hold +0.8 ps top, +11.7 ps in the lanes; shift passes | own checks, K05 |
| Lane boundary budget | top 60% of the cycle | 428.4 ps input and output delay | K05 |
| Clock trees | -- | lane 233.6 ps insertion, 38.4 ps skew; top 416.3 ps, 57.4 ps skew, 21.7 ps port skew, 47.7 ps slew | K02, K04, K05 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.393% VDD, 0.296% VSS; top 1.171% VDD, 1.217% VSS | K08 |
| SRAM power against the scaled figure | 2.24, 3.36, 5.6 mW | 3.91 to 3.96, 3.92 to 3.94, 5.93 and 5.97 mW (`power/instances.tsv`, with the 2.0 mW added to each 256x256) | K08 |
| Power on the workload | -- | lane 33.74 mW, top 176.74 mW with four lanes | K08 |
| Hold buffers in the final top | -- | 5,496 (5,245 in the 1.25 GHz top), about 70% for the 20 ps repair margin | K07 |
| Latency and throughput | at most 24 and 25 cycles; 1 and 0.5 results per cycle | 23, 24, 1.0, 0.5 | bench, K05 |
| Mutants and coverage | 85% and 70%; 90% lines and branches | lane 29/30, 20/20; top 30/30, 20/20; top 99.3%, 99.1% | K05 |
| SLVT share | at most 28% of cells | lane 1.3%, top 4.2% | own checks, K05 |
| Outline and pins | the 1.25 GHz LEF views | equal in outline, pins and pin layers at both levels; die 333.90 x 222.60 um | own checks, goals, K05 |
| Reserved M7 tracks, channels, utilization | as the 1.25 GHz design | 1,739 of 1,739 blocked, 11.59 um widest channel, lane 52.0% | own checks, K05 |

## Hold recovery

The head of main orders each scan chain by clock branch, frees the HB
delay cells for hold repair, repairs hold to 10 ps before routing and
finishes it with a route ECO stage at both levels (specification section
14, review rows H1 to H3). Its figures come from runs H01 to H03 at
commit 84fac43, not from a clean `make signoff`; release 1.3 is not
declared, and release 1.2 (8253e01) stays the release to hand over. The
hold cells in each final database, counted by `scripts/hold_buffers.tcl`,
and the sign-off of each build are given in the following table.

| Level | Hold cells, release 1.2 | Hold cells now | Target | Setup, release 1.2 to now | Verdict | Run |
|---|---|---|---|---|---|---|
| `srp_lane` | 1,324 | 314 (23.7%) | 40% | +32.7 to +47.5 ps | SIGNOFF PASS, 28 passed; after the late change 29 passed | H02 |
| `srp_lane_1g4` | 1,257 | 284 (22.6%) | 40% | +10.0 to +3.3 ps | SIGNOFF PASS, 28 passed | H02 |
| `lashio_srp` | 5,245 | 788 | 1,500 | +17.4 to +5.5 ps | SIGNOFF PASS, 29 passed | H03 |
| `lashio_srp_1g4` | 5,496 | 957 | 1,500 | +4.8 to -1.4 ps | SIGNOFF FAIL: slack, gatesim | H03 |

Hold is at least +5.9 ps at every level, the 1.25 GHz top's IR drop falls
from 1.5970% to 1.5917%, and its placed cells from 22,318 to 17,854 (H03).
No lockup latch was needed: the crossings between branches take delay
cells like any other endpoint. The targets that are not met are listed
under Open.

## Status

RTL is frozen from commit 97064ed (specification section 11). The frozen
outlines are 109.89 x 104.22 um (11,452.7 um2) for the lane and
333.90 x 222.60 um (74,326.1 um2) for the top.

Closed:
- Specification, interface, review table and integration notes in `doc/`,
  the RTL of both levels at full size, the reference model and the
  self-checking testbench. Coverage and mutants run in CI; each control
  group catches 20 of 20 mutants (M01).
- The lane from RTL to GDS, LEF and its three timing views (each written
  in a session of its own), signed off (S07).
- The top from RTL to GDS with the four lanes (T06, then the route ECO of
  T09), signed off (S12). The misses of S09 were each fixed at their
  cause: the tree builder's latency-balancing delay buffers gave way to
  chains beside each clock gate, the fanout limit and hold margin of
  repair were raised, M9 was redrawn as 2 um straps and the M7 supply
  straps run to the core edges (T06, S10); three far clock pins were
  buffered and four short input paths delayed on the routed database
  (T09).
- The adjacency label ECO on the signed-off lane, signed off with its own
  configuration (E03), and the top reassembled with the changed lane and
  signed off with its own configuration (E06, `doc/eco_note.rst`).
- The gate simulation's scan run, once listed as a fault of the tool: the
  cause is Verilator's scheduling of a gate fed only by pins that the
  tests write through the virtual interface, and the testbench now drives
  those pins from a process of its top module (G01).
- The project's own checks on both designs (`make own-checks`, `make
  own-checks-eco`): four-state reset, scan shift through every chain, the
  test-mode reset bypass on the netlists, flat timing with extracted
  parasitics at both levels in both modes at the slow and fast corners,
  the design targets, and after the change the lane's LEF against the
  frozen one and the lane's layout in the top's GDS. Each is shown failing
  on a bad input by `make own-checks-selftest` and `make
  own-checks-eco-selftest`.
- `make handoff` (built from T09 and E03, and again in R02) and
  `doc/integration.rst`. The top's timing views are written without the
  port driver of its functional SDC, as the lane's are (commit 7f8c6f6).
- Release 1.0: `make signoff` from a clean checkout with the release bars
  (R02, commit 7f8c6f6).
- Release 1.1, commit 8e35634: `make signoff` with the release bars from
  a clean checkout of 4d7cd49 rebuilt both grades in 188 minutes (R03).
  The 1.25 GHz design signed off again at all four configurations with
  the figures of R02, and the grade's layouts and figures equal those of
  K02, K04 and K05. The grade lane's sign-off found no RTL in that run,
  because it started before the grade's sources were copied; commit
  8e35634 orders the two, and from its clean checkout the grade's lane
  and its sign-off passed every check but power and drop, which stopped on
  the zero power additions that the grade's limits then held (R04).
  `make handoff` then built the views of both grades (R03).

- The 1.4 GHz grade at both levels (K02 to K05): the released databases
  timed at 0.714 ns and their misses sorted by class (K01), the grade's
  lane and top routed clean and closed with slack at every corner and in
  flat timing, its own checks (12 of 12) and the LEF comparisons with the
  1.25 GHz views, and the SRAM power that the 1.25 GHz drop analysis
  takes stated in the documents (K01).
- The grade signed off at both levels by the command, with its own power
  and drop checks, once the zero power additions were taken out of its
  limits (K08). The pending rows that blamed the command, and the `make
  power-1g4` runs that stood in for it, are gone. The hold buffers of both
  final tops were counted and sorted by endpoint class (K07).
- Release 1.2, commit 8253e01: `make signoff` with the release bars from
  a clean checkout of that commit, SIGNOFF PASS at all six configurations,
  own checks 10 of 10, 12 of 12 and 12 of 12, every report figure and
  final DEF equal to those of R03 and K08 (R05).

- The hold recovery's net walks and measurements: every chain tracer,
  the scan shift check and the late change's lookups pass HB cells and
  named lockup latches and are shown failing on an unknown cell
  (self-tests `floorplan_link`, `export_link`, `scan_lockup`,
  `eco_walk`); the hold slack shift from repair to extraction measured on
  every endpoint of release 1.2 (H01).

Open:
- Release 1.3, and with it the hold recovery at the grade top: that top
  misses setup by 1.4 ps on a request input whose HB4 delay cell drives a
  4.4 fF wire, and its gate simulation fails an assertion of the lane from
  seed 2, whose cause was not read (H03).
- Setup after the hold recovery falls by more than the 5 ps allowed at
  three levels: the grade lane (+10.0 to +3.3 ps, on input paths inside
  the 428.4 ps budget; a rerun with no setup margin gave -2.0 ps), the
  1.25 GHz top (+17.4 to +5.5 ps, on the request path, whose port budget
  reference is clocked 81 ps after its capture register) and the grade
  top (H02, H03). Two attempts were made in the grade lane, one at each
  top.
- On the hold recovery's builds, flat timing, the own checks and the late
  change's top were not run to the end, and the late change's lane was
  signed off (29 passed) but its equivalence figures were not compared
  with E03's.
- Release 1.2's hold buffers (5,245 and 5,496 in its tops, K07) remain in
  the released views until release 1.3.
- The 1.25 GHz top's routed database and the late change's were compared
  with those of R02 by their sign-off figures only, since the databases
  of R02 were no longer on the machine. R05's equal R03's in full.
- The grade's lane keeps one surviving mutant (bit 7 of the reset value
  of `write_marker`, a spurious SRGB write after a reset); the released
  lane also catches 29 of 30. The testbench is locked, so no test was
  added for it.
- The top's static IR drop passes with little margin: 1.597% of the
  supply on VSS (1.54% on VDD) against the 1.6% limit (S12, R02). The
  drop is computed with more SRAM current than the specification assumes:
  the sign-off adds 2, 3 and 5 mW to each SRAM's Liberty power on the
  workload (about 3.5 mW each), so a 256x64 counts 5.5 mW and the SRAMs
  of each lane 38.6 mW, and 220.1 mW of the top's 232.7 mW is in the
  lanes and SRAMs (run K01 on the rebuilt release).
- The grade lane's static IR drop passes with little margin: 0.3925% on
  VDD against the 0.4% limit (K08), at the clock buffer of the SRGB
  table's SRAM.
- The top's worst hold path (+0.7 ps at the fast corner, S12 and R02) is
  the scan input of `u_list.lane_valid[0]`.
- Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and are estimates.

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
signoff` runs the grade's steps after the 1.25 GHz ones, and `make
handoff` writes the grade's views into `build/handoff_1g4`.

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
