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

![lashio_srp after routing](doc/images/lashio_srp_routed.png)

The picture shows the routed top of run T06: the four lanes in the
corners, the policy SRAMs at the north of the band, the list SRAMs at the
south, the pin spans in red and the cells in blue. The routed lane (run
L08) is in `doc/images/srp_lane_routed.png`.

## Sign-off status

The lane signs off: `signoff run signoff/srp_lane.toml` gave SIGNOFF PASS
on the lane of run L08 (run S07, commit 97064ed), its frozen outline meets
its die-area goal (11,453 um2, `--only lock,placement,goals` at commit
7de1825), and the adjacency label ECO on that lane gave SIGNOFF PASS with
its own configuration (run E03).

The top is not signed off. Its last full run (S10 on the top of run T06,
commit 30ab168) closed with SIGNOFF FAIL on one item: one register clock
pin at 64.2 ps of slew at the typical corner against 60 ps. Setup, hold,
slew, DRC and IR drop, which S09 missed, all passed: setup +17.4 ps, hold
+10.5 ps, no pin over the slew limit, no marker of a judged DRC rule, and
1.597% of drop against 1.6%. The top after the late change (run E05, the
same top with the changed lane) missed on the same clock pin only. The
flat timing check missed hold by 6.2 ps at three input paths at the fast
corner. A route ECO for both misses is being run; the open items stand
in `signoff/pending` with their figures.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`, and the recorded
sign-off figures of each level and of the ECO in `runs/signoff.csv`.
Figures on paths through the SRAMs, and power and IR drop, rest on the
SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | no negative slack, both modes, every corner | setup +32.7 ps, hold +9.6 ps (36 of 36 items) | S07 on L08 |
| Core clock, top sign-off | no negative slack, both modes, every corner | setup +17.4 ps, hold +10.5 ps (36 of 36 items) | S10 on T06 |
| Top clock pins | slew at most 60 ps | 64.2 ps at one of 3,606 pins (TT): open | S10 on T06 |
| DRC, top | no marker beyond a stock block's | none (157 of 782 windows) | S10 on T06 |
| Top slew | at most 0.32 ns | no pin over | S10 on T06 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | setup +17.4 ps top, +25.2 ps in the lanes; hold -6.2 ps at 3 top inputs (fast): open | own checks on T06 |
| Lane clock tree | -- | 233.0 ps mean insertion, 50.8 ps skew, 23.6 ps port skew (SS) | S07 |
| Top clock tree | balanced to the lanes' insertion | 441.5 ps mean insertion, 57.0 ps skew, 25.2 ps port skew (SS) | T06, S10 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.35%; top 1.54% VDD, 1.597% VSS | S07, S10 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, S10 |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, S10 |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, S10 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 20, top 30 and 20 | M01, S10 |
| Coverage | 90% lines and branches | lane 100% and 100%, top 99.3% and 99.1% | M01, S10 |
| SLVT share | at most 28% of cells | lane 0.6%, top 1.6% | own checks on T06 |
| Lane starting utilization | 52% | 52.0% (55.1% at sign-off) | own checks, S07 |
| Plain top channels | at most 12 um | 11.59 um widest | own checks on T06 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap or signal on one | own checks on T06 |
| Outlines (frozen) | lane 11,453 um2, top 74,327 um2 | 11,452.7 and 74,326.1 um2 | goals, S10 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks on T06 |
| Scan chains | 21, unbroken | 21 chains shift 9,142 flops | own checks on T06 |
| Late change (ECO) | equivalent, outline and pins frozen | lane: 0 frozen items changed, 1,386 of 1,386 registers proved, SIGNOFF PASS; top: frozen 25 of 25, only the clock pin above open | E03, E05 |
| Lane size | 4,762 cells (corrected size, specification section 6) | 4,734 synthesized, 6,744 placed | S07 |
| Top size, own cells | 14,874 cells (corrected size, specification section 6) | 14,813 synthesized, 22,311 placed | S10, T06 |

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
- The adjacency label ECO on the signed-off lane, signed off with its own
  configuration (E03, `doc/eco_note.rst`), and the top reassembled with
  the changed lane and its views (E05, `make eco-top`).
- The top from RTL to GDS with the four lanes (T06): setup, hold, slew,
  DRC and IR drop of S09 closed at their causes (runs T06 and S10).
- The gate simulation's scan run, once listed as a fault of the tool: the
  cause is Verilator's scheduling of a gate fed only by pins that the
  tests write through the virtual interface, and the testbench now drives
  those pins from a process of its top module (G01).
- The project's own checks (`make own-checks`, and `make own-checks-eco`
  on the design after the change): four-state reset, scan shift through
  every chain, the test-mode reset bypass on the netlists, flat timing with
  extracted parasitics at both levels, the design targets, and after the
  change the lane's LEF against the frozen one and the lane's layout in
  the top's GDS. Each is shown failing on a bad input by
  `make own-checks-selftest` and `make own-checks-eco-selftest`.
- `make handoff` and `doc/integration.rst`.

Open:
- The top's clock pin slew at the typical corner (S10, E05) and the flat
  timing hold misses at three inputs (own checks on T06). A scripted
  route ECO that buffers every clock pin farther than 60 um from its leaf
  buffer and delays input paths with less than 20 ps of hold on the
  extracted top was still routing at this commit, so it is not part of
  it.
- The top's IR drop passes with 0.003% of the supply in hand.
- The top's Liberty views include the BUFx4 driver of its functional SDC
  at every input.
- Release 1.0: `make signoff` from a clean checkout and `signoff run
  --release` at each level have not been run.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog and KLayout. Only `signoff` says whether the
design is signed off.

The test command is `make ci` (run by `.ci/run`). It places the lane,
synthesizes the top, checks that the late change's inputs are registers,
runs the sign-off command's function checks (with coverage and mutants)
at both levels and its early constraint check on the placed lane and the
synthesized top, and holds the placed lane to the floorplan.

Other targets: `make lane-synth lane-place lane-cts lane-grt lane-route
lane-final lane-abstract`, the same with `top-`, `make bumps`, `make
eco-gds eco-signoff eco-views eco-top eco-top-views eco-top-signoff`
(`eco/eco.mk`), `make own-checks own-checks-eco`, `make handoff`
(`eco/handoff.mk`, into `build/handoff`), and `make signoff`, which
rebuilds every level to GDS, runs the own checks, the sign-off command at
both levels, the ECO with its sign-off configuration, and the top after
the change with its own checks and configuration. Results go to `build/`,
which every target can rebuild from the committed files. `NUM_CORES` sets
the thread count (default 8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SEC-DED, wrappers), `lane/`, `top/` |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`flow`, `func`, `shift`) |
| `flow/` | flow library and the settings, floorplan, power-grid, clock and ECO scripts of each block |
| `eco/` | patches of the late change, its make targets and the hand-off target |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks, the bump point generator and the layout picture |
| `tests/cases/` | bad inputs for the own checks |
| `doc/` | specification, interface, review, integration and ECO notes |
| `runs/` | run table, sign-off figures and run records |
