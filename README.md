# Tensor-tile store engine

The store engine copies tensor tiles from the shared memory of the eight SMs of
a GPU processing cluster into global memory through the cluster's L2 crossbar.
Each of its eight lanes takes a five-dimensional box descriptor from its SM,
walks the box one 32-byte sector per core cycle, reads and deswizzles the
sector from shared memory, stages it and writes it to L2 with a byte strobe,
then signals the SM's barrier when every byte is acknowledged. The engine is
built on ASAP7 at 1.05 GHz as one hardened partition, `store_lane`, placed
eight times around the top level `store_engine`. Each lane stages its sectors
in eight `fakeram_256x64` data macros and two metadata macros, the 256x128
shape having been withdrawn from the memory release.

![routed engine of run 42: eight lanes around the spine, the retiming blocks east of each run's middle, the L2 pins on the east edge](doc/images/store_engine_routed.png)

The picture is drawn by `flow/common/picture.tcl` from run 42's final
database (`PICTURE_NETS=1 PICTURE_PIXELS=1400`, signal and clock wiring shown).

**Release 1.0** is commit 753ab8c (runs/r16: `make signoff` from a clean
checkout of it, and the release bars on each level). Runs 17 to 35
(runs/r17 to r33, which name their commits) rebuilt the engine top on that
release's RTL. The RTL has changed since at both levels: the intake holds
`sm<i>_cmd_ready` low for a cycle after a one-beat command, staging reads take
their bank before writes, completion counts are 45 bits wide, `LANE_ENABLE`
writes are qualified by a synchronised copy of the core reset, and
`TRACKED_OPS` sizes both levels from one define (runs/r36). The lane's
figures below are run 41's and the top's run 42's: one build folder, both
levels built from empty by the flow of 57e5a0e, the top's final stage by
that of 2320c09 (runs/r41, r42). Run 42's is the last top that finished
its layout. This commit's flow (from dc8eb71) balances the top's lane
branches with the lane's port-register insertion from its clock report in
place of its views' clock tree paths, and gives the top's sign-off run a
patience of 6; `make signoff` at dc8eb71 built the lane again (run 41's
figures, SIGNOFF PASS) and was stopped in the top's global route (runs/r43),
so no top built by it has a final database or sign-off yet.

The design is **not signed off**: `signoff run signoff/store_engine.toml`
fails slack on run 42's top (hold at FF, -23.2 ps at the SM command inputs
into the lanes), and the project's flat timing and clock report fail on it
(`signoff/pending`).

- The RTL at this commit passes the sign-off command's bench (every run,
  throughput 1.0000 and worst uncontended latency 7 cycles), mutants and
  coverage at both levels, and the bench at `TRACKED_OPS` = 6
  (`scripts/bench_tracked_ops.sh 6`).
- `store_lane` is signed off: run 41's lane passes `signoff run
  signoff/store_lane.toml --record` (SIGNOFF PASS, setup +31.7 ps at SS,
  hold +4.1 ps at FF) and the project's clock report, scan shift, outline,
  floorplan (53.6% with the taps) and SLVT checks (runs/r41).
- `store_engine`: run 42's top, on that lane's views, routed with no router
  violations, 58,549 standard cells after its final ECO.
  `signoff run signoff/store_engine.toml --record -j 10` on it: slack fails
  (hold -23.2 ps at FF in both modes on 20 endpoints, the SM command inputs
  into the lanes; setup +2.1 ps at SS), the static drop stays open on its
  `tool:` row (3.28% VDD, 3.26% VSS at the node where the command sinks a
  lane's power), and sdc, exceptions, clocks and constrained could not run:
  the command's constraint audit at SS in functional mode had not finished
  after 60 minutes (patience 3; why it took longer than on run 38's top was
  not examined). Structure, crossings, design, placement, coverage, bench,
  equiv, rtl, gatesim, parasitics, mutants, electrical, corners, grid,
  power, lvs and macros passed.
  Its drc and routing groups had not ended when this commit was made, so
  the run has no verdict line yet and `runs/signoff.csv` holds no row of it.
  The project's outline, floorplan, SLVT and reset checks and its scan shift (19 chains) pass; the spread drop model reads
  1.45% VDD and 1.32% VSS against 1.9%; its
  flat timing misses setup by 11.2 ps at SS (the SM response inputs into
  the lanes, 847 endpoints) and hold by 13.3 ps at FF (12 endpoints, the
  SM command inputs), and its clock report misses the core clock's port
  registers (33.5 ps from their mean at SS, 39.5 ps at FF, limit 30), the
  lanes against the L2 retiming registers (44.4 ps) and the TT clock slew
  on 4 pins (66.6 ps, limit 60) (runs/r42). The store_engine rows of
  `runs/signoff.csv` are still run 38's.
- On the earlier RTL, `store_lane` was signed off (`signoff run
  signoff/store_lane.toml --release`, SIGNOFF PASS, runs/r16), and
  `store_engine` (run 33) was routed to GDS with no router violations, with
  sign-off's slack (setup +5.0 ps at SS, hold +3.8 ps at FF, both modes),
  electrical (worst slew 0.302 ns against 0.32 at SS), clocks, routing,
  lvs, drc (616 of 3,078 windows) and every other check run passing, except
  the `tool:` row of the static drop (the command's 3.2% sits only at the
  node where it sinks each lane's power; the spread model,
  `scripts/grid_drop.py`, stands in). Flat timing of both levels missed
  setup by 4.8 ps at SS and hold by 14.8 ps at FF on 454 endpoints (908 in
  shift), and the project's clock report missed at TT on 22 pins of the
  tree over 60 ps (125.7 ps).
- Open items, each with its best figure and cause, are in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | one sector per lane per cycle (goal >= 0.99) | 1.0000 | bench `+test=workload` (sign-off bench) |
| latency, response to L2 write | at most 8 core cycles | 7, the worst write whose credit was free in any bench run (requests refused at random and commands with gaps among them) | sign-off bench, every run |
| lane core clock | 952 ps at SS 0.63 V 100 C | setup +31.7 ps (SS), hold +4.1 ps (FF) | run 41 (runs/r41), sign-off |
| lane clock tree | clock-pin slew at most 60 ps (TT), port registers within 5% of the period | sign-off clocks check passes; the project's report: slew 55.8 ps at TT, port registers within 12.0 ps (SS) and 9.9 ps (FF) of their mean (limit 30) | run 41, sign-off clocks check and `scripts/clock_report.tcl` |
| lane outline | 52% utilisation at 1:1.5, die at most 22,200 um2 | core 180.41 x 120.96 um (1.49:1), 53.1% routed (53.6% with the taps, the floorplan check's figure), die 181.49 x 122.04 um (22,150 um2) | run 41, `scripts/check_outline.tcl`, `scripts/check_floorplan.tcl` |
| lane static IR drop | 0.6% per rail | 0.29% VDD, 0.27% VSS | run 41, sign-off |
| lane DRC, LVS, antennas | clean | router 0, deck 0 (50 of 247 windows), LVS by trace clean, the kit has no antenna rules | run 41, sign-off |
| lane power | | 68.49 mW in the workload run, of which the ten SRAMs 54.7 mW (an estimate: the SRAM has only a typical view); run 40, the same layout by every other sign-off figure: 68.73 mW | run 41, sign-off |
| engine die | at most 307,000 um2 | 804.98 x 381.08 um (306,760 um2) | run 42, `scripts/check_outline.tcl` |
| engine power | | 596.4 mW in the workload run at TT, each lane at run 36's 68.49 mW | run 38, sign-off |
| top routed timing | 952 ps at SS | sign-off slack **misses** hold: -23.2 ps at FF in both modes on 20 endpoints, the SM command inputs into the lanes (`sm6_cmd_last` the worst); setup passes (+2.1 ps at SS, `sm3_rsp_data[151]` into lane 3). Flat timing **misses**: setup -11.2 ps at SS (847 endpoints, the SM response inputs into the lanes; the reset synchronisers +100.3 ps or more), hold -13.3 ps at FF (12 endpoints) and -11.7 ps in shift (10), the SM command inputs; no pin over a slew limit | run 42 (runs/r42), sign-off and `scripts/flat_timing.sh` |
| top clock tree | port registers within 5% of the period, clock-pin slew at most 60 ps (TT) | the sign-off clocks check could not run (the command's constraint audit timed out); the project's stricter report **misses**: core_clk port registers with the lanes' (9,600) 33.5 / 39.5 ps from their mean at SS / FF (limit 30), the lanes against the L2 retiming registers 44.4 / 39.1 ps, 4 tree pins over 60 ps at TT (66.6 ps); fab_clk's port registers 4.5 ps | run 42, sign-off clocks check and `scripts/clock_report.tcl` |
| top static IR drop | 1.9% per rail (lane 0.6%) | spread model 1.45% VDD, 1.32% VSS (stands in, `tool:` row); the command 3.285% and 3.260% at the one node where it sinks each lane's power, 0.88% and 0.74% at every other node (run 17) | run 42 (runs/r42) and r17, `scripts/grid_drop.py` and the sign-off ir check |
| top cells | about 14,000 (limit 28,000) | 17,155 synthesised on this RTL, lanes excluded (10,799 on the earlier RTL); 58,549 standard cells after run 42's final ECO (its tree stage inserted 14,480 hold buffers) | runs/r36, r41, r42 |
| lane cells | about 22,000 (limit 44,000) | 24,548 synthesised at TRACKED_OPS = 3 (21,929 before the staging write registers and 45-bit totals, runs/r16) | runs/r36 |
| SLVT share | at most 25% per level | 0% (LVT and RVT only) | `scripts/slvt_share.py` |
| mutants | 85% of 30, 70% of 20 in control logic | lane 30 of 30, 20 of 20; engine 30 of 30, 20 of 20 | sign-off mutants, CI dry run at 0dc0707 and the lane's sign-off run (run 41) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs the installed
sign-off command on both levels (lock, design, bench, mutants and coverage),
the four-state reset check, the lane's flow through global placement with its
constraint, supply and outline checks, the top's synthesis on views of the
placed lane, the early constraint check of both levels, and the project's SLVT
check, and ends on a line `N passed, M failed`. `CI_CORES` lowers its thread
count (12) for a local run.

| command | what it does |
|---|---|
| `make lane-place`, `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-final` | the lane stage by stage, under `build/`; each stage restarts from the database of the one before |
| `make lane-views` | the routed lane's abstract and one Liberty view per corner (slow, fast, typical), each written in a session of its own, and the lane's port-register insertion at SS and FF from `scripts/clock_report.tcl` (`views/clock/`), which the top balances its lane branches with; `LANE_VIEW_STAGE=place` takes them from the placed lane instead |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the engine on the lane's views, which `make lane-views` must have written; editing `flow/store_engine/config.mk` reruns every top stage |
| `make signoff` | both levels to GDS from whatever `build/` holds, `signoff run --record` on each (the lane's beside the top's build), the scan shift beside the top's run, then the project's own checks; verdicts in `build/signoff_logs/summary.txt`, figures in `runs/signoff.csv`. The release bars (`signoff run ... --release`) run on their own, since the command refuses them together with `--record` |
| `make handoff` | from the routed databases of both levels, under `build/handoff/`: GDS, LEF abstract, Liberty at slow, fast and typical (each corner in a session of its own), netlist, SPEF, and SDC for `func` and `shift` |
| `TOP_ECO=0` on `top-final`, `LANE_ECO=0` on `lane-final` | each level's final stage runs an ECO on the routed database, the top's after the clock trim (`flow/common/eco.tcl`: setup and hold repair on the extracted wires, a delay buffer before each hold endpoint that repair leaves, slew repair on the placement estimate, and a route of the touched nets in sessions of their own); `TOP_ECO=0` and `LANE_ECO=0` leave it out (runs/r17, r39) |
| `make lane-gpl` | the lane through global placement, with its checks (CI) |
| `make model` | the Murphi models of the completion and credit protocol (not in CI) |
| `make ci` | the CI steps above |

A stage runs again only when the content of its inputs changes. `build/` may be
a link to a folder elsewhere; it is never committed.

The project's own checks, for what the sign-off command does not measure:

| script | checks |
|---|---|
| `scripts/scan_shift.py` | flushes two patterns through every scan chain of a gate-level netlist in Icarus Verilog and compares lengths and polarity with the flow's chain record |
| `scripts/reset_x.py` | four-state simulation of the RTL: no control output unknown after either reset, in three release orders |
| `scripts/clock_report.tcl` | port-register arrivals within 30 ps of their mean at SS and FF, clock slew at TT at every pin of the tree, and at the top the lane pins with their insertion delay against the L2 retiming registers |
| `scripts/check_outline.tcl`, `scripts/check_floorplan.tcl` | utilisation (52 +/- 2% routed, 48 to 54% placed) and aspect, channels and spine; pins, M6 bands, supply and scan chains (per domain, whole, no link leaving a synchroniser's first stage but into its second) on a placed or routed level |
| `scripts/flat_timing.sh` | both levels flat in OpenSTA, every lane copy with its own SPEF, one corner and mode a session: setup, hold, and slew against the cells' limits, the lanes' first cells behind their pins included |
| `scripts/slvt_share.py` | SLVT share of the standard cells per level |
| `scripts/bench_tracked_ops.sh` | the engine testbench built in Verilator at another `TRACKED_OPS` (CI: 6), whose `table_depth` run needs every lane to take and complete that many operations |
| `scripts/route_check.sh` | the route stages' stop: fails when detailed routing ended with violations (the last count of the route log and of the top's repair sessions after it), unless `ALLOW_ROUTE_VIOLATIONS=1` is given for a diagnostic run |
| `scripts/check_abstract.tcl` | a level's LEF abstract against its die, with every M6 band free from the west edge to the east edge (run by `make handoff`) |
| `scripts/grid_drop.py` | the top's static drop, standing in for the sign-off command's `ir` check (a `tool:` row in `signoff/pending`: the command sinks each lane's power at one node at the lane's centre, runs/r17): each lane's current spread over its V6 vias on M7 to M9 from the bumps, plus the standard cells' drop from OpenROAD's analyzer, each at its worst node; `make signoff` runs it on the final database with the sign-off run's `power/instances.tsv` and the lane's power from the lane's sign-off run, against 1.9% |

Each was seen to fail on a damaged input (a cut chain, a removed reset, a
netlist with a withdrawn macro, an unplaced database, a lane core 12% too
small, a route log that ends with violations, a LEF with M6 across a band, run 12's
sparser supply grid for `grid_drop.py`, and for `bench_tracked_ops.sh` the RTL
whose top did not pass `TRACKED_OPS` to its lanes, on which each lane took 3
of 6 headers).
A check that cannot run exits 2.

Tools that the project needs, all installed on the build machine: the
sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenSTA, KLayout, Verilator, Icarus Verilog
and rumur (from Debian: `apt-get install rumur`; `make model` fails without
it).

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `model/` | the behavioural model of `fakeram_256x64`, the reference model, the Murphi models |
| `tb/` | the self-checking engine testbench (twelve runs), with a bare lane beside the engine |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid, clock and ECO scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interfaces, design review, test plan, integration note, rebank note, flow notes |
| `runs/` | the table of runs and a record of each run that decided something |
