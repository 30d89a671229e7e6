Run 40: both levels from a clean checkout, and the top's tree stage past its buffer cap
======================================================================================

``make signoff`` on a clean checkout of b9b2bfb stopped in the top's tree
stage: the hold repair there ended on ``RSZ-0060`` (the maximum buffer
count), so the top had no final database and no sign-off. Run 40 builds
both levels again from an empty build folder (b40) with the flow of b9b2bfb,
at eight threads as ``make signoff`` runs them, reads the tree stage's hold
endpoints, and takes the top on with the repair's cap raised (0b8f200). The
RTL is unchanged since run 36.

The lane
--------

``make lane-views NUM_CORES=8``, 14:20 to 15:13 UTC (53 minutes): synthesis,
floorplan, placement and tree stage in 9 minutes, global route 2, detailed
route 22 (0 violations), the final stage with its ECO 17, the three views 5.

- Tree stage: slow clock nets split (8 nets behind 32 buffers, then 2
  behind 9), hold repair at 10 ps found 2,897 endpoints and inserted 3,826
  buffers.
- Final stage: the ECO inserted 21 hold buffers on staging macro inputs
  and routed the 42 nets that had no wires (0 violations; no signal net
  without wires in ``6_final.odb``, counted by script).
- Views: every input's checks measured at six slews at each corner
  (``FLW-0993``: 765 groups of 383 inputs).

Sign-off, ``signoff run signoff/store_lane.toml --record -j 4`` (35
minutes)::

    SIGNOFF PASS store_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    figures: ... die_area_um2=22150 core_area_um2=21823 cell_area_um2=4575.1 wire_length_um=1.9318e+05 power_mw=68.725 period_ns=0.952 setup_slack_ns=0.031729 hold_slack_ns=0.004057 ...

Setup +31.7 ps at SS, hold +4.1 ps at FF; static drop 0.287% on VDD and
0.267% on VSS; the deck ran on 50 of 247 windows with no judged marker;
power 68.73 mW in the workload run, of which the SRAMs 54.73 mW. The
project's checks on the same database, as ``make signoff`` runs them::

    slow: PASS  port_registers core_clk: 846 registers on port paths, mean 336.6 ps, 324.6 to 343.7 (spread 19.1), furthest 12.0 ps from the mean (limit 30)
    fast: PASS  port_registers core_clk: 846 registers on port paths, mean 202.7 ps, 192.7 to 209.0 (spread 16.3), furthest 9.9 ps from the mean (limit 30)
    typical: PASS  clock_slew: worst 55.8 ps over 7055 clock network pins ... 0 pins over (limit 60)
    check_outline: store_lane: 2 of 2 checks pass, utilisation 53.1%, core 180.41 x 120.96 um
    PASS  utilization: 53.6% of the core, routed (52 +/- 2)
    check_floorplan: store_lane: 17 of 17 checks passed
    scan_shift: PASS: 2 chains of store_lane, 354 s
    slvt_share: PASS: store_lane SLVT 0.0% of cells (at most 25%)

The lane's floorplan check, which failed on run 36's lane at 54.2%,
passes.

The top's tree stage
--------------------

``make top-place NUM_CORES=8``: synthesis 17,155 cells as before, die
804.98 x 381.08 um, placement 37,823 cells with setup -21.5 ps at SS and
hold -49.0 ps at FF (19 minutes).

The tree stage was run twice on that placement, side by side: the stage
itself with the cap at 50% (``make top-cts NUM_CORES=8``), and a probe in a
folder of its own at three threads: the flow as at b9b2bfb with a wrapper
around its repair (a script outside the project) that wrote the database
before the repair and sorted the endpoints under the 15 ps margin. The
probe was stopped once the sort was read. Before repair::

    4,904 endpoints under 15 ps, 141.4 ns short in total (worst of both corners)
    2,048  lanes' sm_rsp_data pins, from the SM ports
      896  lanes' sm_cmd_data pins, from the SM ports
       40  lanes' other SM inputs (valid, first, last, ready)
    1,011  trackers' registers, from tracker registers (worst -138.3 ps,
           u_tracker4/g_slot[2].acked[5] scan input from g_slot[2].total[2])
      417  L2 retiming registers, from their own registers
      293  trackers' registers, from the lanes
      107  L2 retiming and tracker registers, from each other
       51  L2 retiming registers, from the L2 ack and credit ports
       41  others (the clock crossings, the AHB block, tracker outputs
           into the lanes)
    52,044 instances at the repair's start

The SM inputs' delays are set against a register at the mean clock
arrival, so each of those checks meets that register's early-derated clock
against the late-derated clock into the lane, as flat timing did on run 38
(59.9 ps of derate on ``sm2_cmd_last``). The lane's views now carry its
derated checks at each input (de6db95), and the lane repairs its own
inputs to a 10 ps margin (b7dced6), so more of that padding falls to the
top than in run 36, whose tree stage passed. With 52,044 instances the
default cap of 20% allowed 10,408 buffers. With the cap at 50% the stage
inserted 14,480 and passed (36 minutes)::

    setup WNS at slow                        -7.3 ps
    hold WNS at fast                         -9.1 ps
    hold TNS at fast                        -65.1 ps
    standard cells, no taps or fill         53520
    their area                             6897.5 um2

The hold figure is after the legalisation that follows the repair; the
global route stage repairs again.

Global route
------------

``make top-grt NUM_CORES=14``, 77 minutes, most of it in the stock
repairs after the route (slew repair over 60,000 nets, then setup and
hold repair on the global route's parasitics: 1,565 hold endpoints, 1,620
buffers, ``RSZ-0064`` left some under the margin). No overflow (M2 28.1%,
M4 23.2%, M6 22.8% of resources)::

    setup WNS at slow                       -93.2 ps
    setup TNS at slow                      -105.7 ps
    hold WNS at fast                        -28.2 ps
    hold TNS at fast                       -166.0 ps
    standard cells, no taps or fill         57317
    their area                             7433.0 um2

    Top registers on port paths: 2836
    slow   mean   940.9, registers  -16.9 to  +17.6, lanes with their latency  -19.7 to  +13.2
    fast   mean   585.7, registers  -12.6 to  +14.8, lanes with their latency   -8.5 to  +22.6

The hold repair's worst endpoint stayed at ``u_lane6/sm_cmd_last``
(-28.2 ps at FF) through all of its iterations. The worst setup endpoint,
read on the stage's database in a session of its own on the placement
estimate, is ``u_lane3/scan_in[0]`` from the ``scan_in[6]`` port, a shift
path that the flow times at the functional period because its constraints
leave ``scan_en`` free (as in runs/r23); the other setup figures of that
session (placement estimate) were not compared with the stage's.

On the same database, read with propagated clocks and the placement
estimate in a session of its own (not the stage's global-route
parasitics), ``u_lane6/sm_cmd_last`` reads hold -9.1 ps at FF and setup
+26.3 ps at SS on the same path: ``sm6_cmd_last``'s input delay counts
from ``u_tracker1/g_slot[2].acked[28]``, the register at the mean clock
arrival (518.7 ps at FF, early-derated, behind a tracker's clock gate),
against lane 6's pin at 401.8 ps (late-derated) and the view's hold of
156.0 ps; the path shows no reconvergence credit for the clock trunk that
both clock paths share. A hold buffer there costs over twice its FF
delay at SS, so the repair cannot close hold without breaking setup.
The lanes' other SM command inputs follow it (``u_lane2/sm_cmd_last``
-8.8 ps, ``u_lane4/sm_cmd_last`` -7.3 ps). This stands for the final
stage's ECO and the sign-off to judge on extracted wires.

Detailed route
--------------

``make top-route NUM_CORES=8``, 70 minutes: 17,301
violations after the router's first pass, 0 after its last; the route
check found nothing to repair, and the antenna check found no net or pin
violation.

Not run
-------

The top's final stage (the clock trim and the ECO on extracted wires),
its sign-off, and the project's top checks (scan shift, clock report,
outline, floorplan, SLVT, grid_drop, flat timing) were not run on run 40:
the final stage took about 85 minutes at fourteen threads in run 36, and
the runs had to stop before it and the sign-off could finish. The store_engine rows of
``runs/signoff.csv`` stay run 38's.

CI
--

``.ci/run`` from a clean clone of cf31853 with an empty home, CI_CORES=6,
beside the route: 19 passed, 0 failed, 35 minutes.
