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

![routed lane, runs/r10](doc/images/store_lane_routed.png) ![routed engine, runs/r10](doc/images/store_engine_routed.png)

The design is **not signed off**. Both levels have RTL, testbench, protocol
models and constraints, and the lane goes through clock tree, routing and GDS
to a full `signoff run` in both modes, where every check passes (runs/r07).
The RTL of both levels is frozen (runs/r10). `make signoff` has rebuilt both
levels from a clean checkout to GDS and judged them (runs/r10): the lane
passes again, and the top misses setup by 105 ps at SS and hold by 32 ps at
FF on the paths between the lanes and the east column and trackers, and fails
the slew, clock, supply drop and routing checks listed in `signoff/pending`.
A denser M8 and M9 supply and repair on the global route's parasitics
(runs/r12) bring the top's global route to -84.9 ps; that version has not yet
been routed in detail or judged.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | one sector per lane per cycle (goal >= 0.99) | 1.0000 | bench `+test=workload` (signoff bench) |
| latency, response to L2 write | at most 8 core cycles | 7 | bench `+test=latency` |
| lane core clock | 952 ps at SS 0.63 V 100 C | routed lane: setup +26.0 ps (SS), hold +0.28 ps (FF) | runs/r07, signoff |
| lane clock tree | clock-pin slew at most 60 ps (TT), port registers within 5% of the period | slew 44.9 ps, port skew 23.7 ps, latency 288 ps | runs/r07, signoff |
| top placed timing | within about 5% of the period (-48 ps) | setup WNS -29.2 ps, TNS -106.5 ps, hold +20.8 / +3.1 ps (SS / FF) | runs/r04 |
| top routed timing | 952 ps at SS | setup WNS -105.0 ps, TNS -4.16 ns (SS); hold -31.9 ps (FF) | runs/r10, signoff |
| top global route | no overflow (R10) | no overflow, 14.4% of resources; setup -84.9 ps after repair | runs/r12 |
| top static IR drop | 1.7% | 6.56% VDD, 6.70% VSS | runs/r10, signoff |
| top clock tree | port registers within 5% of the period, clock-pin slew at most 60 ps (TT) | port skew 81.4 ps, slew 162.2 ps | runs/r10, signoff |
| top power | | 572.5 mW in the workload run, lanes at 66.49 mW each | runs/r10, signoff |
| lane cells | about 22,000 (limit 44,000) | 21,929 synthesised at TRACKED_OPS = 3 | runs/r06 |
| top cells | about 14,000 (limit 28,000) | 10,735 synthesised, lanes excluded | CI dry run, `make top-synth` |
| SLVT share | at most 25% per level | 0% (LVT and RVT only) | placed reports |
| lane outline | 52% utilisation at 1:1.5 | core 176.80 x 117.72 um (1.502:1), 51.5% placed, 54.3% final | runs/r07, r10, `scripts/check_outline.tcl` |
| engine die | follows from the lane outline | 790.55 x 374.92 um (296,390 um2), spine 125.04 um, channels 8 um | runs/r10, `scripts/check_outline.tcl` |
| mutants | 85% of 30, 70% of 20 in control logic | lane 28 of 30, 19 of 20; engine 30 of 30, 18 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |
| lane static IR drop | 0.8% | 0.37% | runs/r07, signoff |
| lane DRC, LVS, antennas | clean | 0 DRC markers, LVS by trace clean, the kit has no antenna rules | runs/r07, signoff |
| lane power | | 66.49 mW in the workload run, 2.5 mW per SRAM | runs/r10, signoff |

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
| `make signoff` | both levels to GDS from whatever `build/` holds, `signoff run --record` on each (the lane's beside the top's build), the scan shift beside the top's run, then the project's own checks; verdicts in `build/signoff_logs/summary.txt`, figures in `runs/signoff.csv` |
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
| `scripts/clock_report.tcl` | port-register arrivals within 30 ps of their mean at SS and FF, clock slew at TT at every pin of the tree, and at the top the lane pins and east column |
| `scripts/check_outline.tcl`, `scripts/check_floorplan.tcl` | utilisation and aspect, channels and spine; pins, M6 bands, supply and scan chains (per domain, whole, no link leaving a synchroniser's first stage but into its second) on a placed level |
| `scripts/flat_timing.sh` | both levels flat in OpenSTA, every lane copy with its own SPEF, one corner and mode a session |
| `scripts/slvt_share.py` | SLVT share of the standard cells per level |
| `scripts/grid_drop.py` | a design aid for the top's supply, not a sign-off figure: static drop with each lane's current spread over its V6 vias on M7 to M9 from the bumps, plus the standard cells' drop from OpenROAD's analyzer; run under `openroad -python` on a final database with the sign-off run's `power/instances.tsv` |

Each was seen to fail on a damaged input (a cut chain, a removed reset, a
netlist with a withdrawn macro, an unplaced database). A check that cannot run
exits 2.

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
| `tb/` | the self-checking engine testbench (twelve runs) |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid, clock and ECO scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interfaces, design review, flow notes |
| `runs/` | the table of runs and a record of each run that decided something |
