Runs 33 to 35: the top routed clean on the new lane views, the ECO's slew round, the leaf repeaters, the hold view
==================================================================================================================

Run 32 (runs/r30) ended its route stage on one M6 short against the top's
routing halo at lane 7's east edge, and two pins into retiming block 3 read
over the slew limit at sign-off after its ECO. Run 33 reran the route and
final stages of run 32's build folder (``exp32``, now ``build/``) with a
fix for each; run 34 judged a change to the clock tree's leaves at global
route on a copy of the same placement (``exp33``).

Run 33: the route stage with M7 halo strips
-------------------------------------------

Run 32's marker, read from its routed database: ``net30554`` (from
``place30555`` in the spine to a register of retiming block 7) ran up
lane 7's east edge on M7 at x = 766.096 um, inside the 0.3 um strip whose
M1 to M6 the floorplan blocks (765.87 to 766.17 um), dropped to M6 there
at y = 262.416 um, just above a reserved band, and jogged east on M6 to
M5 at x = 766.284 um, outside the strip. The M6 jog is the short. M7 is
free over the lanes, so nothing kept a via stack from landing inside the
strip.

Commit eb1e551 adds a step before detailed routing
(``flow/store_engine/route_pre.tcl``): M7 obstructions on the same 0.3 um
strips beside each lane's east and west edges, cut round the M7 supply
straps and their spacing. The north and south edges keep M7 free, since
the buses over the lanes cross them there. It goes before detailed routing
because the straps exist by then, so the route stage restarts from the
global route. On run 32's global route::

    [INFO FLW-0988] 14 M7 halo strips of up to 0.3 um beside the lanes' east and west edges, 2 cut by a supply strap

(lanes 0 and 4: a VSS strap covers the east strip.)

Run 33's route stage is ``make top-route`` at eb1e551 (ten threads) on run
32's global route, whose stamps the make file kept. The router converged in
eight iterations (run 32: 64, which ended on the marker)::

    iteration      0      1      2     3    4    5    6    7
    violations 15654   3263   2091   173   15   13   13    0

    [INFO FLW-0978] Route repair: detailed routing ended with no violations, nothing to repair
    route_check: detailed routing ended with no violations (5_2_route.log)
    [INFO ANT-0002] Found 0 net violations.

57.5 minutes for the stage (run 32: 70.5 minutes and a repair session),
23.7 GB at the peak. The stage wrote its stamp, so ``make`` keeps this
route at this commit.

Run 33: the final stage with the ECO's slew round after its route
-----------------------------------------------------------------

On run 32's final database the two pins that sign-off found over the limit
were on nets whose drivers the ECO had resized on the route before it::

    [INFO FLW-0983] ECO slew: 302.5 ps at u_l2_retime3/wr_addr[35]$_DFF_P_/D, driver place34120 BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
    [INFO FLW-0983] ECO slew: 280.6 ps at u_l2_retime3/wr_addr[47]$_DFF_P_/D, driver place34096 BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R

The ECO removes the wires of every net on a changed cell and routes them
again. Timed on the final database's own parasitics (the flow's extraction,
``6_final.spef``), ``wr_addr[35]`` read 355.2 ps at SS: the BUFx4 at
(717.8, 130.1) um gives 159.4 ps at its output into 37.4 fF, and the wire
to the register at (775.5, 45.6) um adds 113.4 ps of delay. Sign-off read
the same 0.3552 ns. The ECO had judged the net on the old route's wire.

Commit 2ce6ca1 adds a round after the ECO's route
(``flow/common/eco_post.tcl``): the routed result is extracted in a session
of its own, and in another each net still over 95% of the cells' 320 ps
gets a BUFx12f half-way between its driver and its slowest load, and only
those nets are routed again. On a copy of run 32's final database, with the
routing session replaced by a stub, it buffered exactly the two nets of
sign-off's misses.

Run 33's final stage is ``make top-final`` at 2ce6ca1 (ten threads), 1 hour
52 minutes, of which 1 hour 36 minutes for the fill step with the ECO
(28.3 GB at the peak, in the ECO's route). The trim and the ECO's repairs
did as in run 32 on the same route::

    [INFO FLW-0982] Clock trim: branches now at 922.1 to 931.5 ps at slow
    [INFO FLW-0974] ECO: 1023 hold endpoints padded with BUFx2_ASAP7_75t_R, 2 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0984] ECO slew, round 2: worst 324.9 ps at place37391/A on extracted parasitics; 21 nets over 272.0 ps (0 at a hardened block's pin), 15 drivers one size up, 6 left: ...
    [INFO FLW-0986] ECO slew: 0 nets over 304.0 ps after resizing got a buffer
    [INFO FLW-0970] ECO: 1512 cells added or resized
    [INFO FLW-0971] ECO: 147 net wires removed and routed again, 0 violations

The ECO's route (44.6 minutes) ended clean in one session. The new round
then read, on the routed result's extraction::

    after the ECO's route, extracted
      slow   setup WNS      1.7 ps, TNS        0.0 ps; hold WNS     14.3 ps, TNS        0.0 ps
      fast   setup WNS    197.9 ps, TNS        0.0 ps; hold WNS      4.6 ps, TNS        0.0 ps
    [INFO FLW-0985] ECO slew: 372.7 ps at u_l2_retime7/l2x_wr_data[35]$_DFF_P_/D, buffer BUFx12f_ASAP7_75t_R at (745.6, 288.1) um on net net30304
    [INFO FLW-0985] ECO slew: 328.8 ps at u_l2_retime7/wr_addr[6]$_DFF_P_/D, buffer BUFx12f_ASAP7_75t_R at (753.8, 288.4) um on net net30516
    [INFO FLW-0985] ECO slew: 344.5 ps at u_l2_retime3/l2x_wr_data[82]$_DFF_P_/D, buffer BUFx12f_ASAP7_75t_R at (745.7, 86.4) um on net net33771
    [INFO FLW-0985] ECO slew: 316.9 ps at u_l2_retime3/l2x_wr_data[217]$_DFF_P_/D, buffer BUFx12f_ASAP7_75t_R at (751.0, 89.0) um on net net33932
    [INFO FLW-0985] ECO slew: 373.9 ps at u_l2_retime3/wr_addr[35]$_DFF_P_/D, buffer BUFx12f_ASAP7_75t_R at (747.1, 88.3) um on net net34119
    [INFO FLW-0989] ECO slew round on the routed result: 5 buffers, 5 nets routed again, 0 violations

Five nets, all into the retiming blocks' registers, had come out of the
ECO's route over the limit; their drivers had been resized on the route
before it. Routing the five again took 37.5 minutes, 18.6 of them in the
router's first pass over the whole design, which a later change could
shorten. The final report (the flow's extraction and constraints): setup
-3.9 ps at SS (TNS -8.7 ps; run 32 by hand: -3.8 ps), hold +4.6 ps at FF,
40,057 standard cells; the lanes with their latency against the port
registers' mean -7.2 to +0.6 ps at SS and -6.4 to +23.5 ps at FF.

Sign-off on run 33
------------------

The sign-off command on run 33's final database, every group but bench,
coverage, mutants and record, at six threads, with drc in a run of its own
at six threads beside it (``signoff 1.6d``)::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   13 of 14 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
    SIGNOFF FAIL store_engine (not signed off): 22 passed; failed: electrical, goals; open: ir; ...

- slack: setup +5.0 ps at SS in functional mode (``sm0_req_ready`` to lane
  0's ``sm_req_ready``), hold +3.8 ps at FF (``sm2_cmd_last`` to lane 2),
  both modes, on the views before 51f90ce.
- electrical: every slew and capacitance item passes at every corner and
  in both modes, the worst pin at 0.3021 ns at SS (``place37391/A``, limit
  0.32); the one failing item is the pending row's, which the command asks
  to remove ("nothing fails under the pending row"). The row is removed.
- goals: the bench's figures were not measured in a run without the bench
  group, so the two goals that need them read as errors; the die area goal
  passes (306,219 um2, at most 307,000).
- ir: the ``tool:`` row, tried again: 3.219% on VDD and 3.256% on VSS at
  the one node where the command sinks each lane's power, as before.
- Every other group run passes: design, structure, equiv, rtl, size,
  crossings, parasitics, corners, placement, grid, gatesim, power, macros,
  lvs, exceptions, constrained, sdc, levels.
- drc, in its own run: passes, 3 of 3 items, on 616 of the die's 3,078
  windows (4,725 s).

The project's own checks on it: outline, floorplan (15 of 15), SLVT
(0.0%), the scan shift (19 chains, 3,993 s) and the spread model of the
static drop (``scripts/grid_drop.py``: 1.47% on VDD, 1.25% on VSS, limit
1.9%) pass; the clock report passes at SS and FF (port registers within
19.1 and 27.6 ps of their mean, lanes against the retiming registers within
10.5 and 25.2 ps, limit 30) and fails at TT on the 22 pins of run 32's tree
over 60 ps (worst 125.7 ps at ``clock_leaf_split_12/A``), the same tree.

Flat timing of both levels (``scripts/flat_timing.sh``, run 33's final
netlists and SPEF):

- slow, functional: setup -4.8 ps on 5 endpoints (lane 2's
  ``sm_cmd_ready``, an input path from the top), hold +14.3 ps, no pin over
  a slew limit (run 32 by hand: 2, the electrical check's).
- slow, shift: met.
- fast, functional: hold -14.8 ps on 454 endpoints (tracker 5's
  ``report_valid``; inside the lanes -12.6 ps at lane 2's ``beat_last``).
- fast, shift: hold -14.8 ps on 908 endpoints.

Hold between the levels: the lane's fast view
---------------------------------------------

The top's own timing on run 33's final database, on the lane's fast view,
reads the worst flat path, lane 5's ``trk_total_valid`` into tracker 5's
``report_valid``, as::

     5.9  390.4 ^ u_lane5/core_clk (store_lane)
   281.1  671.5 v u_lane5/trk_total_valid (store_lane)
    14.7  686.2 v u_tracker5/_886_/Y (AND2x2_ASAP7_75t_R)
          ...
          59.9   slack (MET)

where flat timing has the lane's register at 536.7 ps and the pin at
596.5 ps, about 206 ps after the lane's clock pin, and a slack of
-14.8 ps. The view has one clock-to-output arc for each output, and
``write_timing_model`` writes the longest path's (294.8 ps falling at FF);
the top then times hold with that arc too. Every output of the lane is
affected: from the registers, the shortest path reaches each output 20 to
136 ps before the longest at FF (median 29 ps). The arcs carry no derate:
the slow view written a second time with the lane's derates unset was the
same byte for byte.

Commit 51f90ce makes the fast view the top's hold view: after the model is
written, each output's clock-to-output tables move by its shortest path's
arrival less its longest, for a rising and a falling output apart, measured
with the derates unset as the arcs are. The slow and typical views keep the
longest paths. Written from the lane's routed database into a scratch
folder::

    [INFO FLW-0991] Hold view: 806 clock-to-output tables of 403 outputs moved to the shortest path, by up to 136.2 ps

With that view, the top's own timing on run 33's final database reads
-16.4 ps at tracker 5's ``report_valid`` (flat timing: -14.8 ps), and 13
endpoints fail hold at FF (TNS -48.1 ps). The top's repairs had not seen
these paths. The paths into the lanes that flat timing finds are not
explained by it. Its worst there, ``sm2_cmd_last`` into lane 2's
``beat_last`` (-12.6 ps), launches from the input port, whose delay the
constraints set against a register inside lane 4, and captures inside
lane 2: both lanes' own clock paths, about 170 ps each at FF, take the
derates, early and late, and the report gives no reconvergence credit
(0.0 ps). The view's hold constraints at the lane's inputs come without the
lane's derates, and sign-off reads +3.8 ps on the same input. How the
16.4 ps divide between the two was not measured. The top has not been rebuilt on the new view in this
session: the lane's views are inputs of every top stage, so the top is
rebuilt from synthesis (run 35).

Run 34: repeaters above the split leaves, judged at global route
----------------------------------------------------------------

In run 32's final database, 12 of the 22 tree pins over 60 ps at TT are
the inputs of the leaf split's buffers. The split bisects a long leaf's
registers into groups behind buffers of their own, but leaves the net above
them as long as the leaf was: ``clknet_leaf_0_clock_spine2_7`` runs from a
BUFx24 at (437, 214) um to four split buffers 60 to 155 um away, with
307 um of wire (43 um of it on M2 at the pins), and read 220.7 ps at SS at
run 32's global route. In run 32's tree stage 24 such nets had a load more
than 60 um from their driver, the farthest 154.9 um.

Commit 37d2ed1 puts a repeater (the tree's BUFx12) half-way between the
driver and each such load, loads within 40 um of each other sharing one,
before the tree's driver sizing and balance. Run 34 is ``make top-grt`` at
that tree (four threads) on a copy of run 32's placement (build folder
``exp33``)::

    [INFO FLW-0963] Clock leaves: 38 nets over 40 um (longest 273.9 um) split behind 95 buffers
    [INFO FLW-0990] Clock leaves: 36 repeaters on 24 nets above split leaves, for loads over 60 um from their driver (farthest 154.9 um)
    [INFO FLW-0962] Clock drivers, round 3: worst slew 76.7 ps at slow against 45.0, 0 drivers one size up

(run 32's tree: 102.8 ps at the same step). The tree stage's summary:
setup +3.2 ps at SS (run 32: +0.2), 36,215 cells (36,497). At global
route the clock slew at SS, worst pins::

    run 32                                       run 34
    220.7  clock_leaf_split_9/A                  117.7  clkbuf_leaf_2_clock_spine3_7/A
    184.6  clock_leaf_split_10/A                 117.3  clock_leaf_pad_102/A
    181.2  clock_leaf_split_11/A                 112.2  clock_leaf_repeat_0/A
    151.6  clock_leaf_split_33/A                 110.4  clock_leaf_pad_113/A

No split buffer's input is among the pins over 60 ps any more; what is
left lies on spine branch 3's upper nets and leaf pads. The global route
had no overflow; its setup read -65.1 ps at SS (TNS -141.4 ps, 6
endpoints, the worst a functional-mode scan path into lane 7's
``scan_in[0]``; run 32: -32.1 ps, TNS -221.2 ps, 11 endpoints), hold
+9.7 ps at FF. Run 34 was not routed: its lane views are the ones before
51f90ce, and the top is rebuilt on the new views (run 35).

Run 35: the rebuild on the new views (to its global route)
----------------------------------------------------------

Run 35 is ``make lane-views`` and ``make top-cts`` at 51f90ce (six
threads) in a copy of run 32's lane (build folder ``exp35``): the lane's
stages up to its final database were kept by their stamps, its views were
written again, and the top restarts from synthesis. It carries every change
of this session: the hold view, the repeaters above the split leaves, the
route stage's M7 halo strips and the ECO's slew round after its route.

The top's tree stage on the new views: setup +3.2 ps at SS, hold +14.3 ps
at FF, 36,344 cells (run 34 on the old views: 36,215, the same tree
figures). Its global route stage (``make top-grt``, six threads, 50
minutes): no overflow; hold repair found 1,549 endpoints at the stage's
margin and inserted 1,776 hold buffers (run 32: 479 and 595), the lanes'
outputs now timed on their shortest paths; the summary reads setup
-26.1 ps at SS (TNS -36.1 ps, 5 endpoints, the worst lane 7's
``scan_in[0]`` from the scan port in functional mode), hold +9.4 ps at FF,
39,539 cells. The worst clock slew at SS is 164.3 ps at
``clkbuf_leaf_2_clock_spine3_7/A``, on spine branch 3's upper net (run 34:
117.7 ps at the same pin), with no split buffer's input among the worst.
Route and final stages were not run in this session.
