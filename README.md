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

![lashio_srp after placement](doc/images/lashio_srp_placed.png)

The picture shows the placed top (run P02): the four lanes in the corners,
the policy SRAMs at the north of the band, the list SRAMs at the south,
flops in green and other cells in blue. The routed lane (run L04) is in
`doc/images/srp_lane_routed.png`.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`. Figures at the top rest
on the lane's abstract from placement and are estimates. No level has been
through a full sign-off run, so the design is not signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 0.8 ns | lane WNS +46.2 ps, top WNS -21.1 ps (slow corner, ideal clock) | P01, P02 at 551a513 |
| Core clock, lane at global route | 0.8 ns, hold 0 | setup WNS +18.6 ps slow, hold WNS +14.3 ps fast, no overflow | L03 at 8df041c |
| Core clock, lane routed | 0.8 ns, hold 0 | setup WNS +59.4 ps slow, hold WNS +11.6 ps fast, 0 router markers | L04 at 84a0272 |
| Lane clock tree | -- | 236.3 ps mean insertion, 30.7 ps skew (slow) | L04 |
| Lane sign-off slack | no negative slack, every mode and corner | pass (36 of 36 items) | S01 on L04 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, 703f46e |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, 703f46e |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, 703f46e |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 19, top 30 and 19 | sign-off `mutants`, 703f46e |
| Coverage, top | 90% lines and branches | 99.3% and 99.1% | sign-off `coverage`, 703f46e |
| SLVT share | at most 28% of cells | 0% at both levels, placed | P01, P02 |
| Lane starting utilization | 52% | 52.0% (53.3% placed) | P01 |
| Plain top channels | at most 12 um | about 5 um beside the band, 11.6 um central | P02 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap on one | P02 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks, 6b88ffc |
| Scan chains | 21, unbroken | 21 chains shift through, lengths as in the database | own checks on P01, P02 |
| Flat timing across both levels | no negative slack | setup -21.1 ps, hold -12.9 ps, placed estimate before clock tree | own checks, 6b88ffc (open) |
| Lane cells | 20,000 planned | 4,762 synthesized | P01 |
| Top cells, own | 16,000 planned | 14,874 synthesized | P02 |
| Static IR drop | 0.4% lane, 1.6% top | not measured yet | -- |

## Status

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with both cases of the second
  review of the plan.
- RTL of both levels at full size, the reference model and the
  self-checking testbench. The sign-off command's `lock`, `design`,
  `bench`, `coverage` and `mutants` checks pass at both levels.
- Constraints by mode, and both levels through placement on the designed
  floorplan, with placed slow-corner timing within 5% of the period. The
  sign-off command's early constraint check passes at both levels.
- The project's own checks (`make own-checks`): four-state reset, scan
  shift through every chain, flat timing, design targets, and the
  late-change register check. Each is shown failing on a bad input by
  `make own-checks-selftest`.

Open:
- The routed lane (L04, GDS written) went through its first sign-off run
  (S01): slack in both modes at every corner, clocks, routing, LVS,
  electrical, grid, macros and the constraint checks pass. The checks that
  read the final netlist could not run, because each SRAM clock buffer
  shared its name with its net. The clock hook is fixed and the lane has
  not been run again. Each miss stands in `signoff/pending`.
- The top's clock tree and routing and its GDS, the top placed again with
  the routed lane's views, the full sign-off run at each level, IR drop,
  and flat timing with extracted parasitics. `signoff/pending` lists the flat-timing miss
  of the placed estimate.
- The late change: the RTL, model and bench patches, the netlist patch
  script and the sign-off configuration of the change are in `eco/`,
  `flow/srp_lane/eco.tcl` and `signoff/srp_lane_eco.toml`
  (`doc/eco_note.rst`). It has not been rehearsed on a routed lane.
- RTL freeze is not declared, and `make signoff` does not yet run the
  late change.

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
lane-final lane-abstract`, the same with `top-`, `make own-checks`, and
`make signoff`, which rebuilds every level to GDS and runs the sign-off
command and the own checks. Results go to `build/`, which every target can rebuild from
the committed files. `NUM_CORES` sets the thread count (default 8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SEC-DED, wrappers), `lane/`, `top/` |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`flow`, `func`, `shift`) |
| `flow/` | flow library and the settings, floorplan, power-grid and clock scripts of each block |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table and run records |
