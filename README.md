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
own (specification section 13). The head of main holds the hold recovery
of specification section 14, the register-port mend of interface section
2.2, and the top's changes for the grade top's setup (run K09): no setup
check on the scan inputs in functional mode, repeaters taken off failing
input paths before the repair on global routes, and smaller delay cells
from the route ECO. The last clean sign-off run (R07, commit 5a21bef)
came before those changes and gives SIGNOFF PASS with the release bars
at five of the six configurations. The head has had no clean sign-off
run, so release 1.3 is not declared. Release 1.2 (commit 8253e01, run
R05) is the last declared release, and it still has the register-port
fault that the mend removes (section "Status" below).

![lashio_srp after routing](doc/images/lashio_srp_routed.png)

The picture shows the routed top of run R07: the four lanes in the
corners, the policy SRAMs at the north of the band, the list SRAMs at the
south, the pin spans in red and the cells in blue. The routed lane (run
L08) is in `doc/images/srp_lane_routed.png`.

## Sign-off status

From a clean checkout of commit 5a21bef with an empty `build/`, `make
signoff SIGNOFF_FLAGS=--release` ran once end to end (run R07). It rebuilt
both levels of both grades, the late change and the reassembled top, ran
every own check and the sign-off command with the release bars on all six
configurations. Its verdicts are listed in the following table.

| Level | Configuration | Verdict in R07 |
|---|---|---|
| `srp_lane` | `signoff/srp_lane.toml` | SIGNOFF PASS, 29 passed |
| `srp_lane` after the change | `signoff/srp_lane_eco.toml` | SIGNOFF PASS, 30 passed |
| `lashio_srp` | `signoff/lashio_srp.toml` | SIGNOFF PASS, 30 passed |
| `lashio_srp` after the change | `signoff/lashio_srp_eco.toml` | SIGNOFF PASS, 31 passed |
| `srp_lane_1g4` | `signoff/srp_lane_1g4.toml` | SIGNOFF PASS, 29 passed |
| `lashio_srp_1g4` | `signoff/lashio_srp_1g4.toml` | SIGNOFF FAIL, 28 passed: `slack` (setup -97.1 ps) and `record` |

The own checks pass 10 of 10 on the 1.25 GHz design and 12 of 12 after
the late change, flat timing included. The grade's own checks pass 9 of
12: flat timing fails in functional mode at both corners and in shift mode
at the fast corner (section "The 1.4 GHz grade").

The top's changes of K09 came after R07. On trial builds with those
changes (section "Status", Open) the grade top's worst setup slack went
from -97.1 ps to between +6.0 ps (trial D) and -1.4 ps (trial G), and the
1.25 GHz top's to +26.8 ps (run K10). The trials reused earlier stages,
so they are not a sign-off of the head.

The first clean run of the mend (R06, commit 639c9bb) gave the same
layouts. Its two 1.25 GHz tops failed only the record check, because
their setup slack rose from +5.5 ps to +21.9 ps. Commit 5a21bef records
that figure and changes nothing else.

Earlier releases: 1.0 at commit 7f8c6f6 (R02), 1.1 at 8e35634 (R03) and
1.2 at 8253e01 (R05), each signed off at every configuration with the
release bars. The late change stays as it was: the lane's metal change
runs in every build (`eco/eco.mk`), and no ECO or metal-change script is
left that the new layout no longer needs.

## Targets and results

Each figure names the run that made it. Runs are listed in
`runs/runs.csv`, with a record of each in `runs/`, and the recorded
sign-off figures of each level and of the ECO in `runs/signoff.csv`.
Figures on paths through the SRAMs, and power and IR drop, rest on the
SRAMs' typical-only views and are estimates. The 1.25 GHz design's
targets and results are listed in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | no negative slack, both modes, every corner | setup +47.5 ps, hold +8.5 ps (36 of 36 items) | R07 |
| Core clock, top sign-off | no negative slack, both modes, every corner | setup +21.9 ps, hold +5.6 ps (36 of 36 items) | R07 |
| Top clock pins | slew at most 60 ps | 49.9 ps at the typical corner worst | R07 |
| DRC | no marker of a judged rule | none at either level | R07 |
| Top slew | at most 0.32 ns | no pin over (0.282 ns worst) | R07 |
| Flat timing across both levels | no negative slack, both modes, slow and fast | func setup +21.9 ps top, +61.9 ps in the lanes; func hold +3.6 ps top, +8.6 ps in the lanes; shift passes | own checks, R07 |
| Lane clock tree | -- | 235.5 ps mean insertion, 46.6 ps skew, 28.5 ps port skew (SS) | R07 |
| Top clock tree | balanced to the lanes' insertion | 435.5 ps mean insertion, 68.2 ps skew (SS), 17.6 ps port skew | R07 |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.351%; top 1.531% VDD, 1.592% VSS | R07 |
| Hold cells (specification section 14) | lane 40% of release 1.2, top 1,500 | lane 314 (1,324 in release 1.2), top 569 (5,245) | `scripts/hold_buffers.tcl` on R07 |
| Sustained four-SID workload | 1 result per cycle | 1.0 | bench `test=workload`, R07 |
| Latency, up to four SIDs | at most 24 cycles | 23 | bench `test=workload`, R07 |
| Long lists | 0.5 per cycle, at most 25 cycles | 0.5, 24 | bench `test=long`, R07 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 20, top 30 and 20 | R07 |
| Coverage | 90% lines and branches | lane 100% and 100%, top 99.3% and 99.1% | R07 |
| SLVT share | at most 28% of cells | lane 0.8%, top 1.6% | own checks, R07 |
| Lane starting utilization | 52% | 52.0% (54.5% at sign-off) | own checks, R07 |
| Plain top channels | at most 12 um | 11.59 um widest | own checks, R07 |
| Reserved M7 tracks | every third track free | 1,739 of 1,739 blocked, no strap or signal on one | own checks, R07 |
| Outlines (frozen) | lane 11,453 um2, top 74,327 um2 | 11,452.7 and 74,326.1 um2 | goals, R07 |
| No unknown control output after reset | none | none (four-state Icarus run) | own checks, R07 |
| Scan chains | 21, unbroken | 21 chains shift 9,142 flops | own checks, R07 |
| Late change (ECO) | equivalent, outline and pins frozen | lane: 0 frozen items changed, 1,386 of 1,386 registers proved; top: frozen items unchanged, changed lane's LEF equal to the frozen one | R07 |
| Lane size | 4,734 cells (corrected size, specification section 6) | 4,734 synthesized, 5,729 placed | R07 |
| Top size, own cells | 14,874 cells (corrected size, specification section 6) | 14,840 synthesized, 17,613 placed | R07 |

## The 1.4 GHz grade

The grade runs both levels at 0.714 ns in the released outlines, pins and
layers (specification section 13). It is built with `GRADE=1g4` from the
late change's sources and the two patches in `grade/`, which shorten the
request port's path (run K03) and are proved equal to the unpatched
modules. Release 1.2 signed both levels off (R05). In R07 the grade lane
gives SIGNOFF PASS with the release bars. The grade top, laid out again
with the register-port mend and the hold recovery, misses setup in
functional mode at 15 endpoints, worst on the scan inputs of the lanes.
The head's top changes remove those misses on a trial build (run K09)
but leave the clock slew and flat timing short (section "Status", Open).
The routed grade top of R07 is in `doc/images/lashio_srp_1g4_routed.png`.

The grade's targets against its results are listed in the following
table. Figures on paths through the SRAMs, and power and IR drop, are
estimates, as for the 1.25 GHz design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane sign-off | 0.714 ns, no negative slack, both modes, every corner | setup +3.3 ps, hold +8.8 ps (36 of 36 items) | R07 |
| Core clock, top sign-off | 0.714 ns, no negative slack, both modes, every corner | **missed** in R07: setup -97.1 ps (`scan_in[10]` to `u_lane2/scan_in[2]`, 15 endpoints, -379.6 ps in all), hold +5.5 ps (35 of 36 items). Trial builds with the head's top changes: setup +6.0 ps, hold +4.8 ps (D, 36 of 36 items); **-1.4 ps** on one endpoint (G, 35 of 36) | R07, K09 trials D and G |
| Flat timing across both levels | no negative slack, both modes, slow and fast | **missed** in R07: func setup -34.0 ps top, -72.4 ps in the lanes; func and shift hold -2.2 ps top, +8.8 ps in the lanes. Trial build: func setup **-3.3 ps** top (2 result outputs), +26.6 ps in the lanes; hold +4.6 ps top, +8.8 ps lanes; shift passes | own checks, R07, K09 trial D |
| Lane boundary budget | top 60% of the cycle | 428.4 ps input and output delay | K05 |
| Clock trees | -- | lane 233.4 ps insertion, 39.3 ps skew; top 456.0 ps, 80.6 ps skew, 16.2 ps port skew, 58.1 ps slew (R07). Trial builds: top slew **61.8 ps** (D, over the 60 ps limit at 3 of 3,602 pins), within the limit in G | R07, K09 trials D and G |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.392% VDD, 0.295% VSS; top 1.164% VDD, 1.210% VSS | R07 |
| Power on the workload | -- | lane 33.55 mW, top 175.8 mW with four lanes | R07 |
| Hold cells | lane 40% of release 1.2, top 1,500 | lane 284 (1,257 in release 1.2), top 865 (5,496) | `scripts/hold_buffers.tcl` on R07 |
| Latency and throughput | at most 24 and 25 cycles; 1 and 0.5 results per cycle | 23, 24, 1.0, 0.5 | bench, R07 |
| Mutants and coverage | 85% and 70%; 90% lines and branches | lane 29/30, 20/20; top 30/30, 20/20; top 99.3%, 99.1% | R07 |
| SLVT share | at most 28% of cells | lane 1.7%, top 5.3% | own checks, R07 |
| Outline and pins | the 1.25 GHz LEF views | equal in outline, pins and pin layers at both levels | own checks, R07 |
| Reserved M7 tracks, channels, utilization | as the 1.25 GHz design | 1,739 of 1,739 blocked, 11.59 um widest channel, lane 52.0% | own checks, R07 |

## Hold recovery

The head of main orders each scan chain by clock branch, frees the HB
delay cells for hold repair, repairs hold to 10 ps before routing and
finishes it with a route ECO stage at both levels (specification section
14, review rows H1 to H3). The hold cells in each final database of R07,
counted by `scripts/hold_buffers.tcl` (resizer cells plus route ECO
cells), and the setup slack against release 1.2 are given in the
following table. The target for setup is a loss of at most 5 ps.

| Level | Hold cells, release 1.2 | Hold cells, R07 | Target | Setup, release 1.2 to R07 | Met |
|---|---|---|---|---|---|
| `srp_lane` | 1,324 | 314 (303 + 11), 23.7% | 40% | +32.7 to +47.5 ps | yes |
| `srp_lane_1g4` | 1,257 | 284 (281 + 3), 22.6% | 40% | +10.0 to +3.3 ps | setup no |
| `lashio_srp` | 5,245 | 569 (556 + 13) | 1,500 | +17.4 to +21.9 ps | yes |
| `lashio_srp_1g4` | 5,496 | 865 (821 + 44) | 1,500 | +4.8 to -97.1 ps | setup no |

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
  group catches 20 of 20 mutants (M01, R07).
- The register port after a short port reset (interface section 2.2,
  review row S1): an access whose `reg_req` falls before its acknowledge
  now ends with no acknowledge, so a request raised in the first cycle
  after a reset of one or two `reg_clk` edges is never acknowledged by the
  access that the reset cut. The bench's `reset_port` run sweeps the cut
  over a whole access (`short_port_resets`, 100 trials) and failed on the
  RTL before the mend. The 1.25 GHz top and the reassembled top were laid
  out again with it and signed off with the release bars (R07).
- The lane from RTL to GDS, LEF and its three timing views (each written
  in a session of its own), signed off (R07).
- The top from RTL to GDS with the four lanes, signed off (R07).
- The adjacency label ECO on the signed-off lane, signed off with its own
  configuration, and the top reassembled with the changed lane and signed
  off with its own configuration (R07, `doc/eco_note.rst`).
- The gate simulation's scan run, once listed as a fault of the tool: the
  cause is Verilator's scheduling of a gate fed only by pins that the
  tests write through the virtual interface, and the testbench now drives
  those pins from a process of its top module (G01).
- The project's own checks on both designs (`make own-checks`, `make
  own-checks-eco`): four-state reset, scan shift through every chain, the
  scan inputs' reach (`scan_inputs`, added after R07), the test-mode
  reset bypass on the netlists, flat timing with extracted parasitics at
  both levels in both modes at the slow and fast corners, the design
  targets, and after the change the lane's LEF against the
  frozen one and the lane's layout in the top's GDS. Each is shown failing
  on a bad input by `make own-checks-selftest` and `make
  own-checks-eco-selftest`.
- The hold recovery at the 1.25 GHz design and in the grade lane's hold
  cells: every chain tracer, the scan shift check and the late change's
  lookups pass HB cells and named lockup latches and are shown failing on
  an unknown cell (self-tests `floorplan_link`, `export_link`,
  `scan_lockup`, `eco_walk`); the hold slack shift from repair to
  extraction measured on every endpoint of release 1.2 (H01).
- Releases 1.0 (7f8c6f6, R02), 1.1 (8e35634, R03) and 1.2 (8253e01, R05),
  each from `make signoff` with the release bars on a clean checkout, and
  `make handoff` for each.

Open:
- Release 1.3. R07's grade top missed setup by 97.1 ps in functional mode
  on 15 endpoints: the lanes' scan inputs (`scan_in[10]` to
  `u_lane2/scan_in[2]` worst) and the request inputs. Run K09 read the
  causes and changed the top's constraints and flow at both grades:
  - The scan inputs have no setup check in functional mode, where
    `scan_en` is low (specification section 5). They are listed as a
    static crossing, and the new own check `scan_inputs` traces each one
    to scan data pins alone. It fails on a lane with `scan_in[0]` on a D
    pin (`make own-checks-selftest`).
  - Before the setup repair on global routes, the repeaters on each
    failing path from an input port are taken off and the nets buffered
    again (`flow/lashio_srp/pre_global_route.tcl`). `req_valid` had run
    109 um past the request clock gate and back.
  - The route ECO makes delay cells smaller where hold before routing
    left more delay than hold needs and setup is below 5 ps, and it
    buffers far clock pins before it times hold.
- These changes have had no clean run. The trial builds of K09 reused
  earlier stages of the grade top (placement of a build of a36684f). With
  all but the last route ECO change (trial D), the grade top gave setup
  +6.0 ps and hold +4.8 ps at the flow's report. Its sign-off without
  the release bars passed 27 checks, `slack` included, and failed:
  - `clocks`: slew 61.8 ps at the typical corner on
    `u_merge.res_data[171]`, 54.5 um from its leaf driver, at 3 of 3,602
    pins, against 60 ps. R07 read 58.1 ps on the same leaf. Buffering
    pins from 50 um out (trials E and F) cured the slew but clocked the
    result registers 47.2 ps after the mean against 35.7 ps, so it was
    not kept. A clock tree with smaller leaf clusters at the top may
    mend it. That was not tried.
  - `record`: the new exception (21 against 20, 1,441 excepted endpoints
    against 1,420) and the wire length (254,110 um against 225,320, which
    R07 failed as well). The figures must be recorded from a clean
    build before the release run.
  - `crossings`, before the static entry for the scan inputs was added.
    With it the check passes on the same build.
  The own checks on that build gave flat timing in functional mode at the
  slow corner -3.3 ps at the top (2 result outputs, `res_data[185]`
  worst) and +26.6 ps in the lanes. Every other own check passed.
  `lef_1g4_top` could not run, because the trial wrote no views.
- Trial G ran the head's flow from global route on, from the tree of a
  trial. Its grade top ended at setup -1.4 ps (`u_list.second_group` to a
  lane command register, inside the top, with no delay cell on it) and
  hold +5.2 ps. Its sign-off failed `slack` on that endpoint and passed
  `clocks`, `electrical` and `crossings`. The grade top is therefore not
  closed: its setup sits within a few ps of zero and moves with each
  build.
- The 1.25 GHz top was rebuilt with the same changes in the trial
  checkout (run K10). Its first build gave setup +26.8 ps and hold +4.9
  ps, and every own check passed. Its sign-off, stopped after 20 checks,
  failed `electrical`: slew 0.3207 ns against 0.32 ns at two loads of
  `lane_out_data[159]`, a net that no change of K09 touched. The global
  route hook now runs the design repair after taking repeaters off, and
  both tops were built again with it. The second 1.25 GHz build gave the
  same setup and hold (+26.8 and +4.9 ps), and its sign-off failed
  `electrical` again on the same two pins, so that miss remains with the
  head's flow. It passed `slack` (36 of 36), `clocks` and `crossings`. A
  slew repair in the route ECO, or a wider margin on that net, may mend
  it. That was not tried. Both sign-off runs were without the release
  bars, and their `levels` and `record` results are not used, because
  the 1.25 GHz lane's own sign-off was not run in the trial checkout.
- The late change's top (`lashio_srp_eco`) and the hand-off views were
  not built with these changes.
- The grade's gate simulation, which failed in H03 (a lane assertion from
  seed 2), passes on R07's grade top. Its cause was not read.
- Setup after the hold recovery falls by more than the 5 ps allowed in
  the grade lane (+10.0 to +3.3 ps, on input paths inside the 428.4 ps
  budget) and at the grade top.
- `make handoff` was not run on R07's build, so no hand-off views of the
  head of main were written.
- Release 1.2, the last declared release, has the register-port fault
  that the mend removes: after a port reset of one `reg_clk` edge, or of
  two with the next request raised in the release cycle, that request can
  be acknowledged by the access that the reset cut, and is then never
  made.
- The grade's lane keeps one surviving mutant (bit 7 of the reset value
  of `write_marker`, a spurious SRGB write after a reset); the 1.25 GHz
  lane also catches 29 of 30. No test was added for it.
- The top's static IR drop passes with little margin: 1.592% of the
  supply on VSS (1.531% on VDD) against the 1.6% limit (R07). The drop is
  computed with more SRAM current than the specification assumes: the
  sign-off adds 2, 3 and 5 mW to each SRAM's Liberty power on the
  workload (about 3.5 mW each), so a 256x64 counts 5.5 mW and the SRAMs
  of each lane 38.6 mW, and 219.6 mW of the top's 231.5 mW is in the
  lanes and SRAMs (R07).
- The grade lane's static IR drop passes with little margin: 0.392% on
  VDD against the 0.4% limit (R07), at the clock buffer of the SRGB
  table's SRAM. The grade top's clock slew is 58.1 ps against 60 ps.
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
