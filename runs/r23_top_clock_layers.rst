Runs 23 and 24: the clock tree's upper nets on M6 and M7, repeaters on long clock nets
=======================================================================================

Two trials of the top's clock tree and global route stages on run 16's
placement and lane, judged at global route (neither was routed in detail),
at four threads beside run 22. Run 23 changed one thing against run 20;
run 24 added a second. Run 23's change is kept (commit 18be7fb, with the
global route stage's clock report); run 24's was taken out again (commit
05ba018), since its global route stage failed.

Why
---

On run 20's routed top (runs/r20, r22) lane 2 reached its clock pin 24 ps
after the port registers' mean at FF, while it sat within 7.3 ps of it at
SS, and three of its command inputs missed hold at FF by up to 12.5 ps.
Its chain and lane 6's are planned at the same length and were routed at
580 and 577 um, but lane 2's ran 477 um on M4 and lane 6's 398 um on M4 and
79 um on M6, and lane 6 reached its pin 20 ps before lane 2 at FF (475.8
against 495.8 ps). The chains' wire delay (93 to 125 ps on run 19) is the
same at SS and FF, while their cells' delay falls by some 40%, so the branch
with more resistive wire comes late at FF once the trim has balanced the
branches at SS. The platform's figures give M4 20.3 and M6 11.9 ohm per um.

The same routed top had 49 pins of its clock tree over 60 ps of slew at TT
(listed with the project's clock report's own reading, run 20's final
database, which run 22 repeats): 17 chain buffers' inputs at up to 72.5 ps,
and the tree builder's upper nets and the nets to the leaf split's buffers,
100 to 171 um long under one driver, at up to 127.8 ps.

Run 23: the tree's upper nets on M6 and M7
------------------------------------------

The global route stage's hook sets the clock layers to M6 and M7
(``set_routing_layers -clock M6-M7`` in
``flow/store_engine/global_route_pre.tcl``). The router keeps these layers
for clock nets that drive tree cells only (the trunk, the chains, the tree
builder's upper levels and the nets above the leaf split); the leaves,
which reach registers, stay signal nets. The database holds the clock
layers (run 22's tree database reads M4 to M7, the floorplan's setting), so
the route, its repair sessions and the final stage's ECO should use M6 and
M7 too; no routed run has shown it yet. The tree stage's estimate of the
clock wires moves from M5 to M6 to match.

=====================================  ================  ================
top, tree stage (estimate)             run 20            run 23
=====================================  ================  ================
branch target at slow                  924.5 ps          875.5 ps
lanes with their latency, SS           -8.9 to +3.4      -8.9 to +1.7
lanes with their latency, FF           +2.4 to +10.3     +2.9 to +9.8
endpoints under the hold margin        4,251             4,118
hold buffers                           8,680             6,157
standard cells after the stage         42,761            40,232
=====================================  ================  ================

The lighter clock wires take 49 ps off the branches' insertion delay at
SS, and the stage's hold repair inserted 2,523 fewer buffers; which kinds
of endpoint account for the difference was not measured (on run 20, before
the repair, 2,976 of the 4,251 endpoints under the margin were the lanes'
SM inputs and 761 the trackers' own paths and scan links).

Global route: no overflow, but the router ran four rounds of its extra
iterations (41 minutes at four threads, against 7 minutes at ten threads
for run 20), dropping the non-default rule of four clock gates' output nets
to reduce congestion (``GRT-0273``). M6 usage went from 20.25% to 23.15%.
The stage's own figures: setup -22.3 ps at SS (run 20: -13.2 ps), both at
``u_lane3/scan_in[0]``, a shift path that the flow times at the functional
period because its constraints leave ``scan_en`` free, and hold +14.1 ps at
FF; 43,086 standard cells (run 20: 45,781).

On the global route's parasitics (the new ``global_route_clock.rpt``, the
core clock report of the tree stage, before the final stage's trim), the
lanes with their latency came within -8.6 to +7.7 ps of the port registers'
mean at FF and -21.8 to +1.5 ps at SS. The clock slew at SS at the clock
nets' loads: the chains' inputs at 48 to 50 ps on this estimate, and 15
pins over 60 ps, all on the tree builder's
upper nets of spine branch 3 and the nets from leaf drivers to the leaf
split's buffers (up to 110.1 ps at ``clock_leaf_split_23/A``, whose net runs
171 um from its driver), and one on ``fab_clk``.

Run 24: repeaters on long clock nets
------------------------------------

After the leaf split, each clock net whose loads lie more than 70 um from
its driver gets a buffer halfway between the driver and each group of such
loads (``flow::repeat_long_clock_nets``), in rounds until none is left;
the trunk and the chains, planned at equal lengths, and nets with a lane on
them are left alone::

    [INFO FLW-0965] Clock repeaters, round 0: 23 nets with loads over 70 um from their driver (farthest 171.3 um), 28 buffers
    [INFO FLW-0965] Clock repeaters, round 1: 4 nets with loads over 70 um from their driver (farthest 85.5 um), 4 buffers
    [INFO FLW-0962] Clock drivers, round 0: worst slew 59.8 ps at slow against 45.0, 7 drivers one size up

(run 23: 132.9 ps at slow and 19 drivers one size up at the same point).
The tree stage otherwise came out as run 23's: 6,357 hold buffers, lanes
with their latency within -8.7 to +1.9 ps of the port registers' mean at SS
and +3.0 to +9.9 ps at FF on the estimate, 40,459 standard cells.

Its global route stage failed. The route itself had no overflow (again
four rounds of extra iterations). The setup repair on its parasitics ended
at -8.3 ps at ``u_lane7/scan_in[1]`` (run 23: -22.3 ps). The hold repair
found 1,054 endpoints under its margin (run 23: 706), sat at -0.879 ps at
tracker 2's ``report_bytes[6]`` for 830 iterations with 634 buffers, then
within the next ten iterations read -131.8 ps at a tracker's scan link
(``u_tracker5/g_slot[1].acked[2]`` SI, TNS -5,638 ps) with 1,414 buffers,
and went on inserting; the legalisation after it could not place two of
the hold buffers::

    [INFO DPL-0035]  hold53928
    [INFO DPL-0035]  hold53889
    [ERROR DPL-0036] Detailed placement failed.

The stage writes no database on that error, so where the two buffers stood
was not seen. -131.8 ps is the size of the trackers' scan links' hold
before the tree stage's repair (-129.3 ps on run 20), as if the tree
stage's hold buffers on those links had stopped counting; why the repair's
view changed in the middle of its run was not found. The repeaters were
taken out of the flow again.

The flow as committed (05ba018: run 23's change, the global route stage's
report, without the repeaters) rebuilt the tree stage through make at six
threads in run 23's build folder, with the same figures as run 23's (6,157
hold buffers; lanes with their latency -8.9 to +1.7 ps at SS and +2.9 to
+9.8 ps at FF about the port registers' mean), and its stamp; its global
route stage, again in rounds of extra iterations, had not ended when this
record was written, and has no stamp.

Found later
-----------

Read from run 23's global route guides by a query of the database (runs/r26),
329 of the 545 clock nets that drive tree cells only have most of their guide boxes on
M6 and M7, but 216 have most on M4 and M5, among them the trunk's last net
(``clock_trunk_5``, 42 boxes on M4 and M5, none above), segments of the
spine and retiming chains and the trackers' gated nets, and the tree
builder's net ``clknet_3_2_0_clock_spine3_7_regs`` (19 boxes on M4, 10 on
M5, 1 on M6), whose loads read up to 82.6 ps of slew at SS. The setting
holds for some of these nets only; why was not found.

What is left
------------

Neither run was routed in detail. The route and final stages of run 23's
flow, with the trim on extracted wires, decide whether lane 2's lateness at
FF and the hold misses at its command inputs go. On run 23's global route
16 clock pins remain over 60 ps at SS, on the tree builder's upper nets of
spine branch 3 and the nets to the leaf split's buffers, which the
repeaters were meant to take; they need another way in, or the repeaters
a repair that keeps its view of the tree.
