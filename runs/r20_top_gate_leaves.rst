Run 20: clock gates in the leaf split, the route stage's own repair, the ECO's route in sessions
================================================================================================

Run 20 rebuilt the engine top from its clock tree stage on run 16's placed
top and run 16's lane (the lane is unchanged), in a copy of run 19's build
folder, at ten threads. Its clock tree, global route and route stages ran at
commit 77f8921, its final stage at 75faaa1 (the same tree, route and trim
scripts; the ECO's slew repair back on the placement estimate, commit
62e17aa). Three changes against run 19:

- the leaf split counts a clock gate's clock pin as a load, as a
  register's (``flow::split_long_leaves`` in
  ``flow/store_engine/clock_tree.tcl``): on run 19's routed top the
  trackers' clock gates hung on the spine branches' nets far from their
  drivers, with up to 134.8 ps of slew at TT at their clock pins;
- the route stage repairs its own markers before its check
  (``flow/common/route_repair.tcl``): the nets that the router's markers
  name are routed again in a session of their own, and
  ``scripts/route_check.sh`` reads that session's count after the route
  log's;
- the ECO routes in sessions of its own (``flow/common/reroute.tcl``,
  started by ``reroute_sessions.tcl``), and its slew repair runs on the
  placement estimate after the timing repair.

The tree stage
--------------

::

    [INFO FLW-0963] Clock leaves: 33 nets over 40 um (longest 296.8 um) split behind 72 buffers
    [INFO FLW-0964] Clock leaves of spine1: 45 of 45 leaves with a driver of their own, 23 delay buffers toward 832.1 ps at slow
    [INFO FLW-0964] Clock leaves of spine2: 39 of 39 leaves with a driver of their own, 14 delay buffers toward 819.5 ps at slow
    [INFO FLW-0964] Clock leaves of spine0: 33 of 33 leaves with a driver of their own, 27 delay buffers toward 804.8 ps at slow
    [INFO FLW-0964] Clock leaves of spine3: 50 of 50 leaves with a driver of their own, 39 delay buffers toward 852.2 ps at slow
    [INFO RSZ-0032] Inserted 8680 hold buffers.

The split now takes 33 nets (27 in run 19); the longest, 296.8 um from its
driver, is a clock gate's. The tree stage's hold repair, which starts from
the trackers' scan links (-129.3 ps before repair at
``u_tracker4/g_slot[0].acked[1]``, -108.9 ps in run 19), inserted 8,680
hold buffers (8,383 in run 19): the split's buffer ahead of each far clock
gate delays the gated registers by one more stage.

=====================================  ================  ================
top, tree stage                        run 19            run 20
=====================================  ================  ================
port registers about their mean, SS    -9.5 to +7.7      -8.4 to +7.4
port registers about their mean, FF    -7.2 to +7.4      -6.8 to +6.8
setup WNS / hold WNS (FF)              0.0 / +14.4 ps    +0.8 / +14.4 ps
standard cells                         42,452            42,761
=====================================  ================  ================

Global route: no overflow (15.34% of the resources used); the flow's own
figures at setup -13.2 ps at SS and hold +0.9 ps at FF (run 19: -28.2 ps
and +5.3 ps), 45,781 standard cells.

The route stage
---------------

The first detailed route was killed by the kernel's out-of-memory killer
eleven minutes in (``Command terminated by signal 9``, 19.6 GB), while run
19's sign-off and drc ran beside it; the stage ran again from its start.
The router then ended its 64 iterations with one marker, of the same kind as
run 19's two::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net34978
        bbox = (347.7960, 127.8000) - (347.8140, 127.8130) on Layer M3

an M3 wire of one net against the obstructions at the north edge of a lane
of the south row (y 127.8 um). The repair that follows the route::

    [INFO FLW-0976] Routing session 1: 1 nets and 0 pins' nets cleared, log in 5_2_route_repair_1.log
    [INFO FLW-0977] Routing session: 1 nets cleared (1 by name, 0 pins without access)
    [INFO DRT-0199]   Number of violations = 341.
    [INFO DRT-0199]   Number of violations = 341.

Its session kept the clock nets' non-default rules, which the ECO takes off
before its own route; its first iteration went from 0 markers at 10% of the
die to 159 at 40% and 341 at its end, and its second left 341. It was
stopped there, so that the final stage could run: the route stage's
remaining steps (fill cells, ``5_route.odb``) ran by hand on the route's own
database with its one marker, whose net the ECO routes again, and the final
stage as make runs it (its recipe from ``make -n top-final``). Commit
91cc3a5 takes the non-default rules off in every routing session. The same
repair at that commit, on a copy of run 20's routed database and as the
route stage runs it (``make run`` of ``route_repair.tcl`` at eight threads,
then ``route_check.sh`` on the route log and the session's)::

    [INFO FLW-0973] Routing session: non-default rules taken off 131 nets
    [INFO FLW-0977] Routing session: 1 nets cleared (1 by name, 0 pins without access)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0978] Route repair: 1 violations, 1 nets routed again, 0 violations left
    route_check: detailed routing ended with no violations (5_2_route_repair_1.log)

(about 45 minutes; a first try of it was ended by the kernel's
out-of-memory killer, having been given the higher score beside the final
stage's ECO route). Run 20's own databases were built from the route's
database with its marker, as above.

Where lane 2's lateness at FF comes from
----------------------------------------

On run 19's routed top with the ECO, every buffer of the core clock's chains
to lanes 0 and 2 was timed at both corners (``flow::clock_arrival`` at each
buffer's input and output, with the final SPEF). Lane 2's chain (eight
buffers and one pad, all L) and lane 0's (eight and two pads, three of them
R) reach their lanes' pins at 723.4 and 716.0 ps at SS, but at 494.1 and
471.6 ps at FF. The wire between the buffers (input arrival less the
driver's output arrival) adds up to 125.1 ps at SS and 120.4 ps at FF on
lane 2's chain, 92.8 and 89.3 ps on lane 0's; the cells, pads included, to
323.4 and 187.6 ps on lane 2's, 349.2 and 197.4 ps on lane 0's. So lane 2
has 32 ps more wire delay at both corners, which the tree's pads and the
trim make up at SS with cell delay, and cell delay falls by some 40% from SS
to FF.

The chains are planned at one length, 558.3 um, from the spine's centre to
each branch's end; a branch whose end is nearer runs out along the spine's
centre line and back. Lane 2's turn falls on one of its buffers, and its
chain was routed with its full length; lane 0's turn lies 50.3 um east of
the centre, between its first two buffers, and the router took the
shortest way between them: 20.7 um of wire where 79.8 um were planned, and
499 um for the chain in all. Of the 20 chains, those whose turn falls
between two buffers lose up to one stage's length of wire in the same way.

Trials that did not stand
-------------------------

- **Clock trim at both corners** (commit ef41b2e, taken back in 68db457):
  each branch's count of R buffers chosen against targets at SS and FF
  together, the largest error at either corner the least. On run 19's final
  database without the ECO (a session of its own: the trim, then timing of
  the whole top on the same SPEF), it brought the branches within 19.7 ps
  of their targets at both corners, and the lanes from +30.3 ps to
  +21.8 ps about the port registers' mean at FF, but the lanes came up to
  21.5 ps early at SS; setup WNS at SS went from -17.9 to -31.3 ps and hold
  WNS at FF from -15.3 to -20.8 ps (hold TNS at FF from -1,430.3 to
  -332.4 ps). The SM inputs' windows are narrow at both corners, so a trim
  that trades one corner for the other does not help them.
- **A buffer on each chain's turn** (run 21, commit 43de636, taken back in
  d71e0ee): the tree stage on run 16's placement, as run 20, with each
  chain's buffers spread so that one stands on its turn, which gives every
  chain its planned 558.3 um. The branches balanced as closely (918.7 to
  938.6 ps at SS; run 20 913.4 to 935.7 ps), but the hold repair began
  from -135.5 ps and -36.9 ns of TNS over 4,265 endpoints (run 20: -129.3 ps
  and -24.1 ns) and stopped on ``RSZ-0060`` (the maximum buffer count) after
  9,413 hold buffers, so the tree stage failed. Why hold TNS grew by half
  was not found; the trackers' scan links lead it in both runs.

The final stage
---------------

The trim on the routed wires::

    [INFO FLW-0980] Clock trim: 20 branches at 888.9 to 983.1 ps at slow; all buffers fast 888.9 to 983.1, all slow 979.0 to 1112.5; target 981.0 ps
    [INFO FLW-0982] Clock trim: branches now at 975.6 to 988.7 ps at slow

=====================================  ================  ================
top, routed and trimmed                run 19            run 20
=====================================  ================  ================
port registers about their mean, SS    -7.9 to +6.3      -8.6 to +9.1
port registers about their mean, FF    -19.8 to +12.1    -19.9 to +14.4
lanes with their latency, SS           -8.9 to +6.0      -7.3 to +3.2
lanes with their latency, FF           -1.6 to +30.3     -6.7 to +31.0
=====================================  ================  ================

The ECO::

    routed, before the ECO
      slow   setup WNS    -47.4 ps, TNS     -267.1 ps; hold WNS     -2.5 ps, TNS       -2.5 ps
      fast   setup WNS    192.1 ps, TNS        0.0 ps; hold WNS    -13.5 ps, TNS     -559.9 ps
    [INFO FLW-0974] ECO: 1386 hold endpoints padded with BUFx2_ASAP7_75t_R, 51 left (setup under 30.0 ps, or no pin)
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 13 nets.
    [INFO FLW-0970] ECO: 1832 cells added or resized
    after the ECO, new nets without parasitics
      slow   setup WNS    -11.4 ps, TNS      -46.4 ps; hold WNS      1.3 ps, TNS        0.0 ps
      fast   setup WNS    192.1 ps, TNS        0.0 ps; hold WNS    -11.5 ps, TNS      -19.4 ps

The setup repair ended at +0.4 ps at lane 4's ``sm_req_ready`` and the
hold repair at -11.5 ps at lane 2's ``sm_cmd_last``; the slew repair on the
placement estimate found 13 nets, as on run 19.

The route ran in one session this time::

    [INFO FLW-0976] Routing session 1: 0 nets and 0 pins' nets cleared, log in 6_1_eco_route_1.log
    [INFO FLW-0971] ECO: 13 net wires removed and routed again, 0 violations

from 893 markers after its first iteration to 0 (run 19's second session:
553). Only 13 of the changed cells' nets still had wires when the ECO came
to remove them, against 1,494 on run 19 with the slew repair on wire-load
models; the others had lost them before, once the slew repair on the
placement estimate had run (run 19's estimate trial counted 14). Which
step removes them was not found; the router routed them as unrouted nets.
The flow's own final report: setup +2.7 ps at SS, hold -5.9 ps at FF, 47,579
standard cells.

Sign-off's slack and electrical checks on it (``--only slack,electrical
-j 8``, 200 s)::

    OPEN  electrical   11 of 13 items passed, 199 s
    OPEN  slack        33 of 36 items passed, 200 s

=====================================  ==================  ==================
sign-off, top                          run 19              run 20
=====================================  ==================  ==================
setup, SS                              -2.5 ps (1)         -0.2 ps (1)
hold, FF                               -9.7 ps (2)         -12.5 ps (3)
slew pins over, SS / TT / FF           3 / 2 / 1           2 / 0 / 0
=====================================  ==================  ==================

The setup miss is lane 4's ``sm_req_ready`` (0.18 ps), the hold misses
lane 2's ``sm_cmd_last`` and its other command inputs, as before. The slew
repair on the estimate took the reset net's pins; the two left are
``u_l2_retime1/l2x_wr_data[15]`` D at 325.1 ps and ``place36866`` A at
320.3 ps, against 320 ps, at SS only.

Sign-off's clocks check (``--only clocks -j 4``, 1,487 s)::

    PASS  clocks       16 of 16 items passed, 1487 s

port skew 10.4 / 13.4 / 20.4 ps at SS / TT / FF (run 19: 7.9 / 15.6 /
21.7; limit 47.6) and clock-pin slew 34.0 ps at TT (0 of 4,237 register
pins over). The project's clock report on the same database (lane figures
of run 16)::

    fast: FAIL  port_registers core_clk: 9400 registers on port paths, mean 633.2 ps, 605.0 to 665.3 (spread 60.2), furthest 32.1 ps from the mean (limit 30)
    fast: FAIL  branches: lane pins plus 161.8 ps of lane insertion 620.0 to 657.7, 2840 L2 retiming registers 605.0 to 639.1 (mean 625.0), furthest 32.7 ps from their mean 625.0 (limit 30)
    typical: FAIL  clock_slew: worst 127.8 ps over 6049 clock network pins at clkbuf_leaf_0_clock_spine3_7/A, 34.0 ps at register clock pins (limit 60)

Slow passes (20.9 ps). The clock gates' inputs are no longer the worst
pins at TT (run 19: 134.8 ps at a tracker's gate); the worst is now the
input of one of the tree builder's leaf buffers on spine branch 3's net,
which the leaf split does not take (it splits nets by their registers and
clock gates).

The rest of sign-off, the project's own checks other than the clock report,
and the hand-off views were not run on run 20 in this session.

Next
----

- Lane 2 at FF: make every chain's wire equal again (a buffer on each turn,
  run 21), once the tree stage's hold repair can take it: the trackers'
  scan links need 8,000 to 9,400 hold buffers at the tree stage, which
  the chain order (gated and ungated registers of a tracker on one chain)
  drives.
- The route stage's marker at a lane's north edge (M3 against the lane's
  and the halo's obstructions at y 127.8 um) came back in run 20 on
  another net; the repair clears it, but why the router ends an M3 wire at
  the obstruction's edge there was not found.
- The ECO: find the step that removes the changed cells' wires after the
  slew repair on the estimate, and run sign-off's routing check on run 20.
- A ``make`` over run 20's build folder runs the route stage again (its
  stamp is missing); the next full run goes through the repair as make
  runs it.

Found later
-----------

Run 20's build folder had been copied from run 19's without the lane's
final files, so its top's GDS merge found no lane layout and wrote the
lane's cell empty (``GDS_ALLOW_EMPTY = store_lane``, 131.1 MB against run
19's 173.9 MB). The checks that ran on run 20 (slack, electrical, clocks and
the clock report) do not read the GDS. Run 22 (runs/r22) merged its GDS
again with the lane's layout before sign-off, and the top's final stage now
stops without it.
