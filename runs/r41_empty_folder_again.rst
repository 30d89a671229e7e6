Run 41: both levels again from an empty build folder, to the top's global route
================================================================================

Run 40's build folder was not kept, so run 41 builds both levels again from
an empty build folder (b41) with the flow and RTL of 57e5a0e, which holds
the tree stage's raised buffer cap (0b8f200). Flow and RTL are unchanged
since run 40; only the thread counts differ (below). Times are UTC on
2026-12-29 and 30.

The lane
--------

``make lane-views NUM_CORES=14``, 20:27 to 22:02 (95 minutes): synthesis to
the tree stage 12 minutes, global route 4, detailed route 35 (8,261
violations after the router's first pass, 0 after its last), the final
stage with its ECO 26, the three views 17. Run 40 took 53 minutes at eight
threads; why this run took longer was not examined.

- Tree stage: 3,826 hold buffers, as in run 40.
- Final stage: the ECO added or resized 21 cells and routed the 42 nets
  that had no wires, 0 violations; slow setup WNS 32.1 ps, fast hold WNS
  5.1 ps on its extraction, as in run 40.

Sign-off, ``signoff run signoff/store_lane.toml --record -j 4`` (signoff
1.6d), 22:02 to 22:53, beside the top's synthesis to tree stage::

    SIGNOFF PASS store_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... die_area_um2=22150 core_area_um2=21823 cell_area_um2=4575.1 wire_length_um=1.9318e+05 power_mw=68.487 period_ns=0.952 setup_slack_ns=0.031729 hold_slack_ns=0.004057 ...

Every recorded figure is run 40's but power: 68.49 mW in the workload run
(run 40: 68.73 mW), of which the SRAMs 54.72 mW; why power differs on a
layout that matches by every other figure was not examined. The static
drop is 0.287% on VDD and 0.267% on VSS; the deck ran on 50 of 247
windows. The lock group, which run 40's record lists as not applicable,
passed here (2 of 2). The record wrote the lane's rows of
``runs/signoff.csv``.

The project's checks on the same database, with the commands of
``scripts/signoff.sh``, after the sign-off run::

    slow: PASS  port_registers core_clk: 846 registers on port paths, mean 336.6 ps, 324.6 to 343.7 (spread 19.1), furthest 12.0 ps from the mean (limit 30)
    fast: PASS  port_registers core_clk: 846 registers on port paths, mean 202.7 ps, 192.7 to 209.0 (spread 16.3), furthest 9.9 ps from the mean (limit 30)
    typical: PASS  clock_slew: worst 55.8 ps over 7055 clock network pins ... 0 pins over (limit 60)
    check_outline: store_lane: 2 of 2 checks pass, utilisation 53.1%, core 180.41 x 120.96 um
    check_floorplan: store_lane: 17 of 17 checks passed
    scan_shift: PASS: 2 chains of store_lane, 593 s
    slvt_share: PASS: store_lane SLVT 0.0% of cells (at most 25%)

The top to its global route
---------------------------

``make top-cts NUM_CORES=10``, 22:02 to 23:36: synthesis 17,155 cells,
placement 37,823 cells (setup -21.5 ps at SS, hold -49.0 ps at FF), the
tree stage 14,480 hold buffers (62 minutes), as in run 40::

    setup WNS at slow                        -7.3 ps
    hold WNS at fast                         -9.1 ps
    hold TNS at fast                        -65.1 ps

``make top-grt NUM_CORES=14``, 23:36 to 01:17 (101 minutes; run 40: 77):
no overflow, and run 40's figures::

    setup WNS at slow                       -93.2 ps
    setup TNS at slow                      -105.7 ps
    hold WNS at fast                        -28.2 ps
    hold TNS at fast                       -166.0 ps
    standard cells, no taps or fill         57317

    Top registers on port paths: 2836
    slow   mean   940.9, registers  -16.9 to  +17.6, lanes with their latency  -19.7 to  +13.2
    fast   mean   585.7, registers  -12.6 to  +14.8, lanes with their latency   -8.5 to  +22.6

The hold repair's worst endpoint stayed at ``u_lane6/sm_cmd_last``
(-28.2 ps at FF), as in run 40 (runs/r40 reads that path).

Not run
-------

The detailed route was started at eleven threads at 01:17 and was stopped
at 02:12 in the router's second pass (17,163 violations after its first;
run 40's first pass: 17,301), since it could not end before the runs had to
stop; the top's final stage, its sign-off and the project's
top checks (scan shift, clock report, outline, floorplan, SLVT, grid_drop,
flat timing) did not run. The store_engine rows of ``runs/signoff.csv``
stay run 38's. On this machine the lane and the top's stages to global
route took 4 hours 50 minutes of the run's time; by run 40's and run 36's
times the detailed route, final stage and sign-off add about four hours
more.

Since the top's stages ran slower here than in run 40, ``make signoff``
gives the top's flow 600 minutes (from 480) and the top's scan shift 240
(from 150; it took 4,575 s in run 38).
