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

![routed engine of run 26: eight lanes around the spine, the retiming blocks east of each run's middle, the L2 pins on the east edge](doc/images/store_engine_routed.png)

The picture is drawn by `flow/common/picture.tcl` from run 26's final
database (`PICTURE_NETS=1 PICTURE_PIXELS=1400`, signal and clock wiring shown).

**Release 1.0** is commit 753ab8c (runs/r16: `make signoff` from a clean
checkout of it, and the release bars on each level). Runs 17 to 26
(runs/r17 to r26, which name their commits) then rebuilt the engine top from
its clock tree stage on the same placement and lane. The top's figures below
come from run 26's sign-off run on its final database (every check but
`bench`, `coverage` and `mutants`, which judge the RTL and benches that
these runs did not change, and `drc`, run on its own beside it), the lane's
from run 16, unless the run column says otherwise. Run 26 ran the committed
flow's global route, route and final stages through `make` on run 23's clock
tree, whose upper nets route on M6 and M7, with the final stage's new slew
step (commit 5f37823; runs/r26). The lane's views now give its pins the
cells' slew limit (commit 8a30e4d), which the top reads from its next
rebuild; run 26 was built on the views before it, and the rebuild on the
new views (run 29) stopped in its global route (GRT-0183).
Runs 30 to 32 (runs/r30) found that stop's cause in the clock tree's
non-default rules, which the top's global route now takes off (commit
acf8c27: no overflow after 3 minutes), and added half-way buffers on nets
still near the slew limit to the final stage's ECO (82b52d5, 401d62d). On
run 26's route (run 31) that ECO passes sign-off's electrical check and
flat timing's slew check, but its BUFx4f cost a functional-mode scan path
into lane 7 4.8 ps of setup in sign-off, hence the BUFx12f of 401d62d.
Run 32, the rebuild on the new views, ended its route stage on one M6
marker against the top's routing halo at lane 7; its final stage was run
by hand on that route to judge the rest (runs/r30), so its figures below
are those of a diagnostic run.
The design is **not signed off**: the lane is, the engine top is not.

- `store_lane` is **signed off**: `signoff run signoff/store_lane.toml
  --release` gave SIGNOFF PASS (29 checks passed; lock, frozen, antenna,
  rebuilt and levels not applicable) on the lane that this commit builds, and
  the project's own checks pass on it.
- `store_engine` is routed to GDS: the router reports no violations, and on
  run 26 sign-off's slack check passes for the first time (setup +3.8 ps at
  SS, hold +0.5 ps at FF, in both modes), as do its routing, lvs, drc (616 of 3,078 windows) and clocks
  checks (port skew up to 30.0 ps against 47.6, clock-pin slew 32.4 ps at
  TT). It misses sign-off by 2 slew pins at SS (up to
  10.8 ps over, on nets that retiming registers drive) and the `tool:` row
  of the static drop: the command's 3.2% sits only at the node where it
  sinks each lane's power; the spread model, which stands in for it, reads
  1.44% on VDD and 1.21% on VSS (run 26). Flat timing of both levels misses setup by 8.8 ps and hold by
  9.1 ps at FF and 13.4 ps in shift, and finds 6 lane pins' first cells over the slew limit, which the
  views did not limit before 8a30e4d; the project's clock report passes at
  SS and FF and misses at TT on 18 pins of the tree over 60 ps (runs/r26).
  Run 31 (runs/r30), the ECO with half-way buffers on run 26's route,
  passes the electrical check and finds no pin over a slew limit in flat
  timing, but misses setup by 4.8 ps in sign-off and 55.5 ps in flat timing
  on a functional-mode scan path into lane 7 that its BUFx4f slowed; the
  current flow uses a BUFx12f. Run 32, the current flow on the new views,
  stopped at its route stage on one marker (an M6 short against the top's
  routing halo at lane 7, which its ECO's route met again); on its final
  stage, run by hand as a diagnostic, sign-off's slack check passes (setup
  +4.3 ps at SS, hold +3.2 ps at FF, both modes), electrical finds 2 pins
  over at SS (up to 0.355 ns, on a retiming block's inputs), and the clock
  report misses at TT on 22 pins (125.7 ps); drc and the other groups
  were not run on it. Flat timing on it misses setup by 4.4 ps at SS and
  hold by 14.8 ps at FF on 458 endpoints (16.4 ps in shift), the lanes' branches coming up
  to 23.4 ps late at FF (runs/r30).
- Open items, each with its best figure and cause, are in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | one sector per lane per cycle (goal >= 0.99) | 1.0000 | bench `+test=workload` (sign-off bench) |
| latency, response to L2 write | at most 8 core cycles | 7 | bench `+test=latency` |
| lane core clock | 952 ps at SS 0.63 V 100 C | setup +35.8 ps (SS), hold +7.0 ps (FF) | runs/r16, sign-off |
| lane clock tree | clock-pin slew at most 60 ps (TT), port registers within 5% of the period | slew 50.1 ps, port skew 23.6 ps | runs/r16, sign-off clocks check |
| lane outline | 52% utilisation at 1:1.5, die at most 22,200 um2 | core 180.63 x 120.42 um (1.500:1), 51.9% routed, die 22,078 um2 | runs/r16, `scripts/check_outline.tcl` |
| lane static IR drop | 0.6% per rail | 0.37% | runs/r16, sign-off |
| lane DRC, LVS, antennas | clean | router 0, deck 0, LVS by trace clean, the kit has no antenna rules | runs/r16, sign-off |
| lane power | | 66.45 mW in the workload run, of which the ten SRAMs 54.7 mW (an estimate: the SRAM has only a typical view) | runs/r16, sign-off |
| engine die | at most 307,000 um2 | 805.84 x 380 um (306,219 um2) | runs/r16 |
| top routed timing | 952 ps at SS | run 32 (new lane views; final stage by hand after a route marker): sign-off setup +4.3 ps at SS, hold +3.2 ps at FF (both modes), 2 slew misses at SS (up to 0.355 ns). Run 26: sign-off setup +3.8 ps at SS, hold +0.5 ps at FF (both modes), 2 slew misses at SS (up to 0.331 ns against 0.32, nets driven by retiming registers); flat timing setup -8.8 ps (a functional-mode scan path into lane 7), hold -9.1 ps (FF), -13.4 ps (shift), and 6 lane pins' first cells over the slew limit (up to 502.7 ps). Run 31 (run 26's route, the ECO's half-way BUFx4f): sign-off setup -4.8 ps (that scan path), hold +0.4 ps (FF), no slew miss; flat setup -55.5 ps, hold -10.2 / -12.2 ps, no pin over. Run 22: setup -0.2 ps, hold -12.5 ps, 2 slew misses; flat -15.5 / -22.6 ps | runs/r26, r30 and r22, sign-off and `scripts/flat_timing.sh` |
| top clock tree | port registers within 5% of the period, clock-pin slew at most 60 ps (TT) | sign-off: slew 32.4 ps (TT), port skew up to 30.0 ps (limit 47.6); the project's stricter report passes at SS and FF (port registers within 18.6 / 25.8 ps of their mean, lanes against the retiming registers 15.2 / 26.4 ps, limit 30) and misses at TT on 18 pins of the tree over 60 ps (110.7 ps at a tree builder's leaf buffer input; run 22: 49 pins, 127.8 ps); run 32's tree on the new views: SS and FF pass, TT 22 pins over (125.7 ps) | runs/r26, r30, sign-off clocks check and `scripts/clock_report.tcl` |
| top static IR drop | 1.9% per rail (lane 0.6%) | spread model 1.44% VDD, 1.21% VSS on run 26 (stands in, `tool:` row); the command 3.225% and 3.257% at the one node where it sinks each lane's power (runs 22 and 26), 0.88% and 0.74% at every other node (run 17) | runs/r26, r22 and r17, `scripts/grid_drop.py` and the sign-off ir check |
| top cells | about 14,000 (limit 28,000) | 10,799 synthesised, lanes excluded; 45,761 placed after repair, the tree and the final ECO | sign-off size check; runs/r26 |
| lane cells | about 22,000 (limit 44,000) | 21,929 synthesised at TRACKED_OPS = 3 | runs/r16 |
| SLVT share | at most 25% per level | 0% (LVT and RVT only) | `scripts/slvt_share.py` |
| mutants | 85% of 30, 70% of 20 in control logic | lane 29 of 30, 20 of 20; engine 30 of 30, 19 of 20 | sign-off mutants, CI |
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
| `make lane-views` | the routed lane's abstract and one Liberty view per corner (slow, fast, typical), each written in a session of its own; `LANE_VIEW_STAGE=place` takes them from the placed lane instead |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the engine on the lane's views, which `make lane-views` must have written; editing `flow/store_engine/config.mk` reruns every top stage |
| `make signoff` | both levels to GDS from whatever `build/` holds, `signoff run --record` on each (the lane's beside the top's build), the scan shift beside the top's run, then the project's own checks; verdicts in `build/signoff_logs/summary.txt`, figures in `runs/signoff.csv`. The release bars (`signoff run ... --release`) run on their own, since the command refuses them together with `--record` |
| `make handoff` | from the routed databases of both levels, under `build/handoff/`: GDS, LEF abstract, Liberty at slow, fast and typical (each corner in a session of its own), netlist, SPEF, and SDC for `func` and `shift` |
| `TOP_ECO=0` on `top-final`, `ECO=1` on `lane-final` | the top's final stage runs an ECO on the routed database after the clock trim (`flow/common/eco.tcl`: setup and hold repair on the extracted wires, a delay buffer before each hold endpoint that repair leaves, slew repair on the placement estimate, and a route of the touched nets in sessions of their own); `TOP_ECO=0` leaves it out. At the lane it runs only with `ECO=1` (runs/r13, r17) |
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
| `scripts/route_check.sh` | the route stages' stop: fails when detailed routing ended with violations (the last count of the route log and of the top's repair sessions after it), unless `ALLOW_ROUTE_VIOLATIONS=1` is given for a diagnostic run |
| `scripts/check_abstract.tcl` | a level's LEF abstract against its die, with every M6 band free from the west edge to the east edge (run by `make handoff`) |
| `scripts/grid_drop.py` | the top's static drop, standing in for the sign-off command's `ir` check (a `tool:` row in `signoff/pending`: the command sinks each lane's power at one node at the lane's centre, runs/r17): each lane's current spread over its V6 vias on M7 to M9 from the bumps, plus the standard cells' drop from OpenROAD's analyzer, each at its worst node; `make signoff` runs it on the final database with the sign-off run's `power/instances.tsv` and the lane's power from the lane's sign-off run, against 1.9% |

Each was seen to fail on a damaged input (a cut chain, a removed reset, a
netlist with a withdrawn macro, an unplaced database, a lane core 12% too
small, a route log that ends with violations, a LEF with M6 across a band, run 12's
sparser supply grid for `grid_drop.py`).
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
