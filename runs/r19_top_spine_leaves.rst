Run 19: the spine branches' leaves balanced, the ECO's slew repair on the placement estimate
============================================================================================

Run 19 rebuilt the engine top from its clock tree stage on run 16's placed
top and run 16's lane (the lane is unchanged), with the flow of commit
5a5024e (its clock tree stage ran at a73b022, whose tree scripts are the
same; commit 7a00bf8 later changed only the wording of the leaf balance's
message, and commit 1cda813 the ECO, below). Three changes against run 17:

- the leaf split measures each leaf from its driver to its farthest register
  (``flow::split_long_leaves``);
- each spine branch's leaves that arrive more than 12 ps before the
  branch's median register take delay buffers ahead of their driver
  (``flow::balance_spine_leaves``, both in
  ``flow/store_engine/clock_tree.tcl``, called from ``clock.tcl``);
- the final stage's ECO repairs slew and capacitance on the resizer's
  estimate from placement, after the timing repair, repairs setup to
  5 ps above zero, and routes again the nets of any marker that the route
  stage's check left (``flow/common/eco.tcl``, ``eco_level.tcl``).

Run 18 was the same top with the first and third changes only; it was
stopped in its detailed route once run 19's tree stage had shown the second
(below), to give run 19 its cores. It decided nothing else and has no row.

Where the trackers' early registers come from
---------------------------------------------

On run 17's routed top, every tracker register's clock arrival at SS was
read with the net at its clock pin and that net's driver
(``flow::clock_arrival`` on the final database and its SPEF). The registers
on the spine branches' own leaves (``clkbuf_leaf_*_clock_spine<i>_7``, one
level below the branch) arrived at 884.2 to 911.2 ps, those behind the
trackers' clock gates (``u_tracker<i>/g_slot[k].acked_clk`` and
``total_clk``: the gate, then two levels of the gated net's tree) at up to
1054.3 ps. The trackers' port registers (``report_bytes``) sit on the
ungated leaves, at 906.4 to 979.4 ps, against a port-register mean of
975.8 ps: the sign-off command's port skew of 59.0 ps at
``u_tracker0/report_bytes[0]``. The final stage's trim moves whole branches
and cannot reach this.

The tree stage
--------------

::

    [INFO FLW-0963] Clock leaves: 27 nets over 40 um (longest 152.7 um) split behind 60 buffers
    [INFO FLW-0964] Clock leaves of spine1: 45 of 45 leaves ungated, 23 delay buffers toward 832.1 ps at slow
    [INFO FLW-0964] Clock leaves of spine2: 39 of 39 leaves ungated, 14 delay buffers toward 819.5 ps at slow
    [INFO FLW-0964] Clock leaves of spine0: 33 of 33 leaves ungated, 27 delay buffers toward 804.9 ps at slow
    [INFO FLW-0964] Clock leaves of spine3: 50 of 50 leaves ungated, 39 delay buffers toward 852.4 ps at slow

(The message counts every leaf with a driver of its own as "ungated",
those behind the clock gates too; the gated leaves lie above the median and
take no buffer.) The split now takes 27 leaves (17 in run 17). The tree
stage's report, on the placement estimate (M5 for the clock):

=====================================  ================  ================
top, tree stage                        run 18            run 19
=====================================  ================  ================
port registers about their mean, SS    -50.4 to +21.6    -9.5 to +7.7
port registers about their mean, FF    -24.5 to +10.8    -7.2 to +7.4
spine0 registers, SS                   864.6 to 1026.5   912.4 to 1004.0
spine3 registers, SS                   882.7 to 953.2    905.9 to 931.1
setup WNS / hold WNS (FF)              +2.6 / +14.4 ps   0.0 / +14.4 ps
standard cells                         42,035            42,452
=====================================  ================  ================

Global route: no overflow (15.33% of the resources used), and the flow's
own figures at setup -28.2 ps at SS and hold +5.3 ps at FF, against -98.1 ps
and -16.6 ps on run 17's global route.

Detailed route
--------------

The router ended its 64 iterations with two markers (3,622 s at ten
threads)::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net34449
        bbox = (503.8560, 127.8000) - (503.8740, 127.8130) on Layer M3
    route_check: detailed routing ended with 2 violations
    store_engine route: failed

Two M3 spacing markers of one net against a lane's obstruction at the
lane's north edge (y 127.8 um). The route stage stopped there, as it must.
To judge the rest of the run without a second hour of routing, the stage's
remaining steps (fill cells, ``5_route.odb``) ran by hand on its routed
database, which is what ``ALLOW_ROUTE_VIOLATIONS=1`` lets the stage do, and
the final stage ran as make runs it (its recipe from ``make -n
top-final``). The ECO now routes the nets of the route stage's markers
again (``FLW-0975``). A ``make`` over this build folder runs the route stage
again and stops on the same two markers: the route stage needs a repair of
its own markers before its check (not written yet).

The final stage
---------------

The trim on the routed wires::

    [INFO FLW-0980] Clock trim: 20 branches at 880.0 to 980.5 ps at slow; all buffers fast 880.0 to 980.5, all slow 995.0 to 1108.4; target 980.5 ps
    [INFO FLW-0982] Clock trim: branches now at 973.1 to 988.0 ps at slow

=====================================  ================  ================
top, routed and trimmed                run 17            run 19
=====================================  ================  ================
port registers about their mean, SS    -59.7 to +11.7    -7.9 to +6.3
port registers about their mean, FF    -31.3 to +11.1    -19.8 to +12.1
lanes with their latency, SS           -7.0 to +4.1      -8.9 to +6.0
lanes with their latency, FF           -5.9 to +27.4     -1.6 to +30.3
=====================================  ================  ================

The spine branches' registers now spread from 958.3 to 1046.6 ps at SS
(run 17: 906.4 to 1054.7). Lane 2's pin is again the latest at FF: its
branch is the latest with all nine of its buffers fast (L), so it sets the
trim's target and keeps no R cell, and L cells and wire lose less delay
from SS to FF than the R cells of the branches that were slowed: retiming
blocks 5 and 7, with 11 R cells each, are the earliest at FF (606.9 and
609.2 ps against a mean of 624.0 ps), and lane 5, with 7, the earliest
lane.

The ECO, on the trimmed top::

    routed, before the ECO
      slow   setup WNS    -17.9 ps, TNS     -115.1 ps; hold WNS     -2.0 ps, TNS       -2.3 ps
      fast   setup WNS    193.5 ps, TNS        0.0 ps; hold WNS    -15.3 ps, TNS    -1430.3 ps
    final |       0 |      32 |        0 |      0 |     0 |    +0.0% |   -3.185 |   -31136.9 |       -3.2 |      7 | u_lane0/sm_req_ready
    final |       0 |     580 |            0 |    +0.0% | -10.109 | -15.701 | u_lane2/sm_cmd_last
    [INFO FLW-0974] ECO: 804 hold endpoints padded with BUFx2_ASAP7_75t_R, 50 left (setup under 30.0 ps, or no pin)
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 13 nets.
    [INFO FLW-0970] ECO: 1429 cells added or resized
    [INFO FLW-0975] ECO: 1 nets of the route stage's markers routed again
    [ERROR DRT-1231] Pin u_l2_retime2/l2x_wr_data\[228\]$_DFF_P_/SI does not have access point
    [INFO FLW-0972] ECO routing, attempt 1: 1 pins without access, 1 nets cleared

The setup repair stopped at -3.2 ps on the request-ready inputs (it can
only resize there), and the hold repair at -10.1 ps at lane 2's
``sm_cmd_last``, whose setup slack leaves no room for a pad. With the
placement estimate in place after the timing repair, the slew repair found
13 nets and ran without GRT-0703. The router's first attempt stopped on
DRT-1231 at a scan pin of retiming block 2, with 573 markers at 90% of its
first iteration; the ECO cleared that pin's net and started it again, and
the second attempt went from 14,399 markers to 714 in three iterations and
stayed at 652 to 655 for the rest.
The router's markers after its last iteration (``eco_route_drc.rpt``): 310
shorts, 176 end-of-line keep-outs, 84 metal spacings, 40 cut spacings, 36
end-of-line spacings and 6 cut shorts, 436 of them between two nets; the
most-marked nets were the last ones that the ECO made (by their numbers,
the slew repair's), then the scan output path's ``net27779``::

    [INFO FLW-0971] ECO: 14 net wires removed and routed again, 652 violations
    [ERROR FLW-0901] the ECO's detailed routing ended with 652 violations

So the final stage failed. Run 17's ECO, whose slew repair ran on
wire-load models before the timing repair, had routed with no marker and
without a second attempt. The ECO's slew repair went back there (commit
1cda813); the setup margin and the reroute of the route stage's marker
nets stay. The third final stage below settles that the markers do not
come from the slew repair on the estimate.

The final stage without the ECO
-------------------------------

To judge the tree on the routed wires, the final stage ran once more on run
19's routed database, in a copy of its build folder, with ``TOP_ECO=0``
(trim, fill, extraction, report): setup -14.6 ps at SS, hold -15.3 ps at FF
in the flow's own report, 45,021 standard cells. On it, ``signoff run
signoff/store_engine.toml --only clocks,slack,electrical -j 4``::

    FAIL  clocks       16 of 17 items passed, 1128 s
            fail pending/*: nothing fails under the pending row store_engine:clocks: remove the row
    OPEN  slack        28 of 36 items passed, 164 s
    OPEN  electrical   7 of 13 items passed, 163 s

=====================================  ================  ================
sign-off, clocks                       run 17            run 19, no ECO
=====================================  ================  ================
port skew, core_clk, SS                59.0 ps           7.9 ps
port skew, core_clk, TT / FF                             15.6 / 21.7 ps
clock-pin slew, TT                     229.4 ps (44)     33.2 ps (0)
=====================================  ================  ================

(limits 47.6 ps and 60 ps; pins over in brackets). Every clocks item
passes, and the ``store_engine:clocks`` row is gone from ``signoff/pending``.
Without the ECO the other two classes are not comparable with run 17's: the
slack check read setup -9.4 ps at ``sm0_req_ready``, output setup -16.1 ps
at ``l2x0_wr_data[23]``, hold -15.3 ps over 300 endpoints at FF (the
worst on a tracker's scan link; hold is the ECO's to repair), and the electrical check 12 slew
pins at SS (``place27777`` and ``wire8332`` on the scan output path first).

The project's clock report on the same database (lane figures of run 16)::

    slow: PASS  port_registers core_clk: 9400 registers on port paths, mean 987.3 ps, 966.1 to 1006.4 (spread 40.3), furthest 21.2 ps from the mean (limit 30)
    slow: PASS  branches: lane pins plus 267.1 ps of lane insertion 983.1 to 998.0, 2840 L2 retiming registers 974.2 to 988.4 (mean 982.1), furthest 15.9 ps from their mean 982.1 (limit 30)
    fast: FAIL  port_registers core_clk: 9400 registers on port paths, mean 631.1 ps, 604.2 to 663.6 (spread 59.4), furthest 32.4 ps from the mean (limit 30)
    fast: FAIL  branches: lane pins plus 161.8 ps of lane insertion 624.0 to 656.0, 2840 L2 retiming registers 604.2 to 636.1 (mean 624.0), furthest 32.0 ps from their mean 624.0 (limit 30)
    typical: FAIL  clock_slew: worst 134.8 ps over 6025 clock network pins at u_tracker2/g_slot[2].u_total_gate/u_cell/CLK, 33.2 ps at register clock pins (limit 60)

The report's own limits are tighter than sign-off's (30 ps about the mean,
every pin of the tree). At FF it misses by 2.4 ps: lane 2 (above) and the
retiming blocks slowed most by the trim. At TT the worst pins are now the
trackers' clock gates, fed from the spine branches' nets, which the leaf
split leaves alone since it counts registers only.

The third final stage, with the ECO of commit 1cda813 (slew repair on
wire-load models before the timing repair), on run 19's routed database::

    [INFO FLW-0974] ECO: 830 hold endpoints padded with BUFx2_ASAP7_75t_R, 67 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0970] ECO: 1466 cells added or resized
    [INFO FLW-0975] ECO: 1 nets of the route stage's markers routed again
    [ERROR DRT-1231] Pin u_l2_retime2/l2x_wr_data\[228\]$_DFF_P_/SI does not have access point
    [INFO FLW-0972] ECO routing, attempt 1: 1 pins without access, 1 nets cleared

Its first attempt stopped at the same pin, with 470 markers at 90% of its
first iteration; the second went from 14,434 markers to 2,233, 1,667 and
518, and stayed at 518 over the iterations that followed, when the session
ended it. So the second attempt, which starts again over the whole top,
is where the markers come from, with or without the slew repair's
estimate; run 17's ECO needed no second attempt. The slew repair could go
back on the estimate once the second attempt is mended.

The fourth final stage: the ECO's route in sessions of its own
----------------------------------------------------------------

Commit 77f8921 moved the ECO's detailed route into sessions of its own
(``flow/common/reroute.tcl``): the ECO writes its database before routing,
and a session that stops on DRT-1231 is followed by a new one that starts
from that database with the pin's net cleared too. The final stage ran once
more on run 19's routed database (its recipe from ``make -n top-final``, at
twelve threads, 58 minutes), the slew repair still on wire-load models::

    [INFO FLW-0974] ECO: 830 hold endpoints padded with BUFx2_ASAP7_75t_R, 67 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0970] ECO: 1466 cells added or resized
    [INFO FLW-0976] ECO route, session 1: 0 pins' nets cleared first, log in 6_1_eco_route_1.log
    [INFO FLW-0972] ECO route, session 1: 1 pins without access
    [INFO FLW-0976] ECO route, session 2: 1 pins' nets cleared first, log in 6_1_eco_route_2.log
    [INFO FLW-0971] ECO: 1494 net wires removed and routed again, 0 violations (route session 2)

The first session stopped on the same scan pin of retiming block 2 after 13
minutes (304 markers at 50% of its first iteration); the second began from
553 markers after its first iteration and ended at 0 in 28 minutes. So the
markers of the two earlier final stages came from a second router in the
session whose first had stopped, and the slew repair went back on the
placement estimate after the timing repair (commit 62e17aa; not run on this
database). The flow's own final report: setup -6.5 ps at SS, hold -1.4 ps
at FF, 46,460 standard cells.

Sign-off on it (``signoff run signoff/store_engine.toml --only`` every
group but bench, coverage, mutants, drc and record, at three threads,
``signoff`` 1.6d)::

    PASS  routing      6 of 6 items passed, 2274 s
    PASS  clocks       16 of 16 items passed, 2579 s
    OPEN  slack        33 of 36 items passed, 430 s
    OPEN  electrical   7 of 13 items passed, 430 s
    OPEN  ir           0 of 2 items passed, 1570 s
    SIGNOFF FAIL store_engine (not signed off): 21 passed; failed: goals; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc, record

(``goals`` fails since the bench's figures come from the bench group, which
this run left out.)

=====================================  ==================  ==================
sign-off, top                          run 17              run 19
=====================================  ==================  ==================
setup, SS                              -2.2 ps (7)         -2.5 ps (1)
output setup, SS                       -10.1 ps (1)        met
hold, FF                               -7.1 ps (2)         -9.7 ps (2)
slew pins over, SS                     3                   3
port skew, core_clk, SS / TT / FF      59.0 ps at SS       7.9 / 15.6 / 21.7 ps
clock-pin slew, TT                     229.4 ps (44)       33.2 ps (0)
static drop, VDD / VSS                 3.22 / 3.26 %       3.22 / 3.26 %
=====================================  ==================  ==================

(endpoints or pins in brackets). The setup miss is lane 0's
``sm_req_ready`` from ``sm0_req_ready``; the hold misses are lane 2's
``sm_cmd_last`` (-9.7 ps) and its second command input, the lane whose pin
comes 30.3 ps after the port registers' mean at FF. The slew pins are
``place27777`` and ``place37225`` (the raw reset's distribution), which the
slew repair on wire-load models does not see. The static drop check, run
again with ``signoff`` 1.6d, reads the same figures at one node of a lane
as in run 17, so its ``tool:`` row stays.

The project's own checks on the same database: the scan shift passes (19
chains, 3,048 s); ``check_outline.tcl``, ``check_floorplan.tcl`` and the
SLVT check pass (46,460 cells, 0% SLVT); ``grid_drop.py`` passes at 1.43%
on VDD and 1.23% on VSS; the clock report gives the same figures as without
the ECO (fast 32.4 and 32.0 ps against its 30, typical 134.8 ps at a
tracker's clock gate). Flat timing misses::

    flat_timing: slow func: setup -30.9 ps (TNS -307.5, 73 failing), hold 8.8 ps (TNS 0.0, 0 failing): misses 0 slack
    flat_timing: fast func: setup 196.4 ps (TNS 0.0, 0 failing), hold -21.4 ps (TNS -121.7, 16 failing): misses 0 slack
    flat_timing: fast shift: setup 6402.9 ps (TNS 0.0, 0 failing), hold -25.2 ps (TNS -251.4, 94 failing): misses 0 slack

The setup misses are inside the lanes, from the SM inputs (the worst at lane
4's ``credit_pulse``, -30.9 ps; the top's own endpoints -0.5 ps at worst),
where the lane's view gives 2.5 ps at worst; hold -21.4 ps at tracker 5's
``report_valid`` and -25.2 ps in shift at lane 2's ``beat_last``. Run 17
read -14.7, -16.6 and -20.0 ps. The hand-off views were not written from
this database (the route stage's stamp is missing, so ``make`` would run
the route stage again). The drc check (``--only drc -j 1``, beside the other
runs) had not ended after three and a half hours when the session ended, so
the deck has not judged run 19's ECO wiring.

Next
----

Run 20 (runs/r20) takes the route stage's repair, the clock gates' inputs in
the leaf split and the slew repair on the estimate; lane 2 at FF is taken up
there.
