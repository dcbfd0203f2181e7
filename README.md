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

The picture shows the routed top of run T05: the four lanes in the
corners, the policy SRAMs at the north of the band, the list SRAMs at the
south, the pin spans in red, flops in green and other cells in blue. The
routed lane (run L08) is in `doc/images/srp_lane_routed.png`.

## Sign-off status

The lane signs off: `signoff run signoff/srp_lane.toml` gave SIGNOFF PASS
on the lane of run L08 (run S07, commit 97064ed), and the adjacency label
ECO on that lane gave SIGNOFF PASS with its own configuration (run E03).
The top is not signed off. Its open items stand in `signoff/pending` with
their figures, and the table below gives each one.

The top's last full sign-off run (S09 on the top of run T05, commit
3a95847) closed with SIGNOFF FAIL: 25 checks passed, drc, slack and
electrical failed, and the gate simulation was open on its listed scan
runs. Setup misses by 80.9 ps in the register core, where the tree
builder's latency-balancing delay buffers put the launch registers 180 ps
behind the capture registers, hold misses by 1.3 ps at two scan inputs,
and 60 to 67 pins per corner exceed the slew limit. The deck found the M9 straps under the bumps at 12 um against a
2 um maximum and 89 V7 cuts without end enclosure at the ends of the M7
supply straps. Static IR drop now passes at 1.51% and 1.55% against 1.6%.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`, and the recorded
sign-off figures of each level and of the ECO in `runs/signoff.csv`. Figures on paths through the
SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | no negative slack, both modes, every corner | setup +32.7 ps, hold +9.6 ps (36 of 36 items) | S07 on L08 |
| Core clock, top sign-off | no negative slack, both modes, every corner | setup -80.9 ps (SS, func, 58 endpoints), hold -1.3 ps (FF, 2 endpoints): open | S09 on T05 |
| DRC, top | no marker beyond a stock block's | M9.W.5 13, V7.M7.EN.1 89, M6.W.3 2 (157 of 782 windows): open | S09 on T05 |
| Top slew | at most 0.32 ns | 67 pins over at SS, worst 0.428 ns: open | S09 on T05 |
| Flat timing across both levels | no negative slack | top setup -80.9 ps, hold -1.3 ps; inside the lanes setup +52.1 ps, hold +9.6 ps: open | own checks on T05 |
| Lane clock tree | -- | 233.0 ps mean insertion, 50.8 ps skew, 23.6 ps port skew (SS) | S07 |
| Top clock tree | balanced to the lanes' insertion | 460.5 ps mean insertion, 149.5 ps skew (slow); lanes' registers within 6 ps of the top's mean after the tree | T05 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.35%; top 1.51% VDD, 1.55% VSS | S07, S09 on T05 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, S07 |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, S07 |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, S07 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 19, top 30 and 19 | S07, S09 |
| Coverage | 90% lines and branches | lane 100% and 100%, top 99.3% and 99.1% | S07, S09 |
| SLVT share | at most 28% of cells | lane 0.6%, top 1.6% | own checks on T05 |
| Lane starting utilization | 52% | 52.0% (55.1% at sign-off) | own checks, S07 |
| Plain top channels | at most 12 um | 11.59 um widest | own checks on T05 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap or signal on one | own checks on T05 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks on T05 |
| Scan chains | 21, unbroken | 21 chains shift 9,142 flops | own checks on T05 |
| Late change (ECO) | equivalent, outline and pins frozen | 0 frozen items changed, 1,386 of 1,386 registers proved, SIGNOFF PASS | E03 |
| Lane cells | 20,000 planned | 4,734 synthesized, 6,744 placed | S07 |
| Top cells, own | 16,000 planned | 14,813 synthesized, 20,405 placed | S09 |

## Status

RTL is frozen from commit 97064ed (specification section 11). The frozen
outlines are 109.89 x 104.22 um (11,452.7 um2) for the lane and
333.90 x 222.60 um (74,326.1 um2) for the top.

Closed:
- Specification, interface, review table and integration notes in `doc/`,
  the RTL of both levels at full size, the reference model and the
  self-checking testbench. Coverage and mutants run in CI.
- The lane from RTL to GDS, LEF and its three timing views (each written in
  a session of its own), signed off (S07).
- The adjacency label ECO on the signed-off lane, signed off with its own
  configuration (E03, `doc/eco_note.rst`).
- The top from RTL to GDS with the four lanes (T05), and the full
  sign-off run at each level.
- The project's own checks (`make own-checks`): four-state reset, scan
  shift through every chain, the test-mode reset bypass on the netlists,
  flat timing with extracted parasitics at both levels, and the design
  targets. Each is shown failing on a bad input by
  `make own-checks-selftest`.

Open:
- Top setup (-80.9 ps), hold (-1.3 ps) and slew (67 pins over 0.32 ns),
  from S09 on T05 and the same in flat timing. The register core's launch
  registers stand behind three latency-balancing delay buffers of the tree
  builder. A setup repair on the routed database was tried and made timing
  worse, so it was removed (T05). T04, before the supply grid change, missed
  setup by 8.4 ps, and its IR drop was 4.3% and 4.7% (S08).
- Top DRC (S09): M9 straps wider than the deck's 2 um, V7 end enclosure at
  the M7 supply strap ends, and two M6 width markers. The grid must be
  redrawn and the top run again.
- The sign-off command's gate simulation of the scan run fails on the top's
  netlists, while a scratch build of the same netlist under the same
  Verilator showed a NOR2 with inputs 1 and 0 at output 1 (S06). This is
  listed as a fault of the tool, and the project's `scan_reset` check in
  Icarus stands in for it and passes on both netlists.
- The top reassembled with the changed lane and signed off again after the
  ECO; the changed lane's timing views are not written yet.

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
lane-final lane-abstract`, the same with `top-`, `make bumps`,
`make eco-gds eco-signoff` (`eco/eco.mk`), `make own-checks`, and
`make signoff`, which rebuilds every level to GDS, runs the own checks,
the sign-off command at both levels and then the ECO with its sign-off
configuration. Results go to `build/`, which every target can rebuild from
the committed files. `NUM_CORES` sets the thread count (default 8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SEC-DED, wrappers), `lane/`, `top/` |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`flow`, `func`, `shift`) |
| `flow/` | flow library and the settings, floorplan, power-grid, clock and ECO scripts of each block |
| `eco/` | patches of the late change and its make targets |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks, the bump point generator and the layout picture |
| `tests/cases/` | bad inputs for the own checks |
| `doc/` | specification, interface, review, integration and ECO notes |
| `runs/` | run table, sign-off figures and run records |
