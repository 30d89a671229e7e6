Runs 26 to 28: the tree's upper nets on M6 and M7 routed, slew at the lanes' pins
===================================================================================

Run 26 is the committed flow's global route, route and final stages through
``make`` (the tree stage of run 25, stamped in run 23's build folder), with
the tree's upper nets on M6 and M7 (runs/r23), signed off. Runs 27 and 28
are the final stage alone on run 22's routed top, with two versions of a
new slew step in its ECO. Before them, a probe of run 22's final database
found that the top drives some lane pins with slow edges that no check saw.

Slew at the lanes' pins
-----------------------

The sign-off command's electrical check reads the slew limits of the
Liberty files and the SDC. The lane's timing view, written by
``write_timing_model``, gave its pins no limit, and the top's constraints
set none, so at the top a lane pin's slew was checked by nothing, and the
flow's repairs did not see it either. On run 22's final database, read
with the top's extracted parasitics at SS (OpenSTA, the lane's view with a
limit of 320 ps on each input pin, the cells' own limit)::

    u_lane2/l2_credit                     320.00  694.58 -374.58 (VIOLATED)
    u_lane1/scan_in[0]                    320.00  497.82 -177.82 (VIOLATED)
    u_lane1/scan_in[1]                    320.00  491.43 -171.43 (VIOLATED)
    u_lane5/l2_credit                     320.00  438.30 -118.30 (VIOLATED)
    u_lane1/l2_credit                     320.00  436.01 -116.01 (VIOLATED)
    u_lane7/scan_in[1]                    320.00  395.68  -75.68 (VIOLATED)
    u_lane3/cfg_valid                     320.00  377.52  -57.52 (VIOLATED)
    u_lane7/cfg_valid                     320.00  364.89  -44.89 (VIOLATED)
    u_lane6/l2_credit                     320.00  343.87  -23.87 (VIOLATED)
    u_lane7/scan_in[0]                    320.00  331.16  -11.16 (VIOLATED)
    u_l2_retime1/l2x_wr_data[15]$_DFF_P_/D  320.00  325.12   -5.12 (VIOLATED)
    place36866/A                          320.00  320.32   -0.32 (VIOLATED)

The last two are the sign-off command's 2 misses of runs 20 and 22. The
lane's side of each pin is a hold buffer or an input buffer of the kit,
whose own limit is 320 ps. The view's setup and hold constraints at its
pins are scalars, so the top's timing did not change with these edges
either. Three changes follow:

- ``scripts/flat_timing.sh`` now also reports slew against the cells'
  limits on the joined netlist, and fails on a pin over (commit 3593c92).
  On run 22's final netlists (slow corner, functional mode) it read 12 pins
  over, the worst 695.0 ps at ``u_lane2/hold9848/A``, and failed, where it
  had passed on slew before.
- The lane's views give every input pin ``max_transition : 320`` and the
  library ``default_max_transition : 320`` (``flow/common/views.tcl``,
  commit 8a30e4d). The timer takes the library's default for output pins
  only, hence the pin attribute. Written from run 22's lane, the new views
  differ from the old ones in these lines alone, and the timer then lists
  the ten lane pins above at the top. The top's synthesis, and so every top
  stage, reads the views: runs 26 to 28 use the old ones, and the next
  rebuild of the top is the first on the new ones.
- The final stage's ECO gets a slew step on the extracted parasitics
  (runs 27 and 28, below).

Runs 27 and 28: the ECO's slew step on run 22's route
-----------------------------------------------------

The ECO's slew repair reads the resizer's placement estimate, which does
not see a routed wire's detours; on runs 20 and 22 it left two pins over at
SS. The new step (``flow/common/eco_slew.tcl``) reads the extracted
parasitics after that repair: each net whose worst load pin is over a
fraction of the cells' 320 ps gets its driver one size up (same function
and threshold voltage, next larger area, none that the flow may not use),
in up to three rounds. Nets driven by tie cells are skipped: the five low
bits of each L2 write address (40 output pins) are tied low in the
retiming blocks, up to 287 um (Manhattan, lane 4's) from their east-edge
pins, and read up to 730.8 ps there without ever switching.

Both runs took run 22's ``5_route.odb`` through the final stage by hand
(``do-finish`` with the top's hooks, as ``make top-final`` runs it) in a
copy of run 22's build folder.

Run 27 also held the whole design to the cells' limit during the ECO's
slew repair (``set_max_transition 320`` on the design), so that the repair
would buffer the nets into the lane pins: it found 37 nets (run 22's ECO:
13) and inserted 62 buffers, and the new step resized 38 drivers (32, 4
and 2 in its three rounds). The ECO's route of the 99 nets that it touched
ended with no violations. On the final database:

=====================================  ================  ================
final stage on run 22's route          run 22            run 27
=====================================  ================  ================
flow: setup WNS at SS                  +2.7 ps           -2.3 ps
flow: hold WNS at FF                   -5.9 ps           -5.9 ps
standard cells                         47,579            47,624
flat timing, SS func: slew pins over   12 (695.0 ps)     1 (322.5 ps)
flat timing, SS func: setup            -15.5 ps          -51.1 ps
=====================================  ================  ================

The pin left over is ``place36866/A``, whose driver went one size up but
whose net the ECO's route made longer (320.3 ps before, 322.5 ps after).
The buffers on lane 7's scan inputs lengthened the path from ``scan_in[15]``
to the first scan flop of lane 7's chain, which the functional mode times
against a 100 ps input budget, from -15.5 to -51.1 ps in flat timing; the
ECO's setup repair runs before the slew repair and does not see it. A setup
repair after the slew repair was not tried: on run 17 a repair after the
placement estimate stopped on ``GRT-0703`` (runs/r17).

Run 28 keeps the ECO's slew repair at the cells' own limits (no design
limit, 13 nets and 17 buffers as in run 22) and runs the new step at 85% of
the limit (272 ps), so that the lanes' pins are counted but only their
drivers change, which makes those paths faster, not slower::

    [INFO FLW-0984] ECO slew, round 0: worst 694.6 ps at u_lane2/l2_credit on extracted parasitics; 92 nets over 272.0 ps (15 at a hardened block's pin), 81 drivers one size up, 11 left: ...
    [INFO FLW-0984] ECO slew, round 1: worst 677.4 ps at u_lane2/l2_credit on extracted parasitics; 38 nets over 272.0 ps (14 at a hardened block's pin), 25 drivers one size up, 13 left: ...
    [INFO FLW-0984] ECO slew, round 2: worst 656.6 ps at u_lane2/l2_credit on extracted parasitics; 32 nets over 272.0 ps (11 at a hardened block's pin), 19 drivers one size up, 13 left: ...
    [INFO FLW-0970] ECO: 1913 cells added or resized

A larger driver takes little off the lanes' long input nets (lane 2's
``l2_credit`` from 694.6 to 656.6 ps): their wire sets the edge, and they
need buffers, which the new views let the placement and global route
stages' repairs insert. The "left" nets are driven by retiming registers,
which the flow may not resize (the scan flops are on its list of cells not
to use). This version went into the flow (commit 5f37823). Run 28 was
stopped in its ECO's detailed route and has no final database: with it
and run 26's route both in detailed routing, the machine ran out of memory
and the kernel ended run 26's router (run 26 below), and run 28 was ended
so that run 26 could route again at once.

Run 26: the committed flow routed
---------------------------------

``make top-grt``, ``top-route`` and ``top-final`` in run 23's build folder,
whose tree stage run 25 had stamped (runs/r23): global route at four threads
at 6e307c7, route and final at ten threads, the final stage at 5f37823 (the
new ECO step). The global route stage repeated run 23's figures (no
overflow after the router's extra iterations, 88 minutes with its repair;
port registers and lanes as in runs/r23) and was stamped.

The first route was ended by the kernel when memory ran out, 23 minutes in,
with run 28's ECO route running beside it (21.9 GB and 18.3 GB). Alone,
the route took 55 minutes at ten threads (26.8 GB at its peak) and ended
with no violations and no antenna violations, so its repair had nothing to
do; the stage is stamped. The final stage (44 minutes for the trim, the ECO
and its route, 28.3 GB) trimmed the branches to 939.3 to 957.9 ps at SS
(``FLW-0982``), and its ECO::

    routed, before the ECO
      slow   setup WNS    -15.8 ps, TNS      -43.3 ps; hold WNS      7.5 ps, TNS        0.0 ps
      fast   setup WNS    200.8 ps, TNS        0.0 ps; hold WNS     -6.4 ps, TNS     -707.4 ps
    [INFO FLW-0974] ECO: 1737 hold endpoints padded with BUFx2_ASAP7_75t_R, 7 left (setup under 30.0 ps, or no pin)
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO FLW-0984] ECO slew, round 0: worst 753.0 ps at u_lane6/l2_credit on extracted parasitics; 124 nets over 272.0 ps (15 at a hardened block's pin), 102 drivers one size up, 22 left: ...
    [INFO FLW-0984] ECO slew, round 2: worst 711.6 ps at u_lane6/l2_credit on extracted parasitics; 38 nets over 272.0 ps (10 at a hardened block's pin), 14 drivers one size up, 24 left: ...
    [INFO FLW-0970] ECO: 2790 cells added or resized

The ECO's route ended with no violations. Among the nets left are two
over 320 ps whose drivers are retiming registers, which the step may not
resize (``place34742/A`` 331.8 ps, ``place35369/A`` 322.1 ps on the
extracted parasitics before the ECO's route); such a net needs a buffer at
its driver, which the step does not insert.

=====================================  ================  ================
top, final stage (flow's report)       run 22            run 26
=====================================  ================  ================
setup WNS at SS                        +2.7 ps           +3.8 ps
hold WNS at FF                         -5.9 ps           -8.5 ps
lanes' pins, SS                        718.5 to 729.0    682.2 to 691.2
lanes' pins, FF                        458.1 to 495.8    427.4 to 454.4
lanes with latency, SS                 -7.3 to +3.2      -5.6 to +3.4
lanes with latency, FF                 -6.7 to +31.0     -2.2 to +24.7
standard cells                         47,579            45,761
=====================================  ================  ================

(The lanes with their latency are read about the port registers' mean.)
The lighter clock wires take 27 to 38 ps off the lanes' pins at SS, and the
lanes' spread at FF falls from 37.7 to 27.0 ps; lane 2 is no longer the
latest at FF (lane 6 is, at 454.4 ps). ``scripts/clock_report.tcl`` on the
final database passes at SS and FF for the first time at the top (port
registers within 18.6 and 25.8 ps of their mean, lanes against the
retiming registers within 15.2 and 26.4 ps; limit 30), and fails at TT on
18 pins of the tree over 60 ps (run 22: 49), the worst 110.7 ps at
``clkbuf_leaf_0_clock_spine3_7/A`` (run 22: 127.8 ps); every register
clock pin is within 32.4 ps. The pins over lie on the nets that runs/r23
names: the tree builder's upper nets and the leaf pads of spine branch 3,
the nets to the leaf split's buffers, and five chain buffers' inputs at
60.7 to 62.8 ps. A query of the global route's guides found 216 of the 545
clock nets that drive tree cells only routed mostly on M4 and M5, the
trunk's last net and the net to the worst pads among them (runs/r23, found
later).

Sign-off on run 26's final database (``signoff run signoff/store_engine.toml``
with every group but ``bench``, ``coverage``, ``mutants`` and ``record``, at
three threads; ``drc`` at six threads beside it; the project's own checks
beside both), on the lane of run 16 and the lane's views before 8a30e4d:

- slack: every timing item passes, at every corner in both modes: setup
  +3.8 ps at SS, hold +0.5 ps at FF (run 22: -0.2 and -12.5 ps). The check
  fails only on its pending row, which names nothing that fails; the row is
  removed.
- electrical: 2 pins over at SS, ``place34742/A`` 0.3308 ns and
  ``place35369/A`` 0.3221 ns against 0.32, both on nets that a retiming
  register drives (above); run 22's two pins are gone.
- ir (the ``tool:`` row, tried again with signoff 1.6d): 3.225% on VDD and
  3.257% on VSS at the nodes where the command sinks a lane's power,
  unchanged.
- routing, lvs, gatesim, power, grid, placement, macros, corners,
  parasitics, crossings, equiv, rtl, structure, design, size, sdc,
  constrained, exceptions, levels and lock pass; goals errs because the
  bench, which measures two of its figures, was not in this run.
- clocks passes: port skew up to 30.0 ps (limit 47.6), clock-pin slew
  32.4 ps at TT (run 22: 20.4 and 34.0 ps).
- drc, at six threads beside the rest, passes (the deck on 616 of the
  die's 3,078 windows, as on run 22; 75 minutes).

The project's own checks on the same database: outline, floorplan and the
SLVT share pass; the clock report as above (SS and FF pass, TT fails);
flat timing fails (setup -8.8 ps at SS in functional mode at a scan input
of lane 7's crossbar, from ``scan_in[15]`` against that mode's 100 ps scan
budget; hold -9.1 ps at FF in functional mode and -13.4 ps in shift, at
lane 6's ``beat_last`` and the lanes' other command inputs; slew 6 pins
over at SS and 3 at FF, the worst 502.7 ps at ``u_lane2/hold9848/A``, the
first cell behind lane 2's ``l2_credit``); the scan shift passes
(19 chains, 59 minutes); ``scripts/grid_drop.py`` reads 1.44% on
VDD and 1.21% on VSS (limit 1.9%).

What is left
------------

- The two slew pins on nets that retiming registers drive need a buffer at
  the driver in the ECO's step, or the placement stage's repair, once it
  reads the new views, to buffer these nets.
- The top's rebuild on the new views (run 29) stopped in its global route
  on ``GRT-0183``; it is the next run, and it repairs the lanes' input
  nets from placement on.
- 18 clock pins over 60 ps at TT, on nets that the global route kept on M4
  and M5 or that run up to 171 um under one driver.
- Flat timing's hold at the lanes' command inputs (up to 13.4 ps at FF in
  shift) and the functional-mode scan path into lane 7.

Run 29: the top rebuilt on the new views, to global route
----------------------------------------------------------

The committed flow at 8a30e4d rebuilt the top from synthesis at four
threads in a build folder of its own, on run 23's lane and the lane's new
views (written by hand with ``flow/common/views.tcl``, one session a
corner, from the same routed lane; they differ from the old ones only in
the 409 limit lines). Synthesis gave the same netlist as before (10,807
cells). The stages' own figures against run 23's database, whose placement
is run 16's:

=====================================  ================  ================
top                                    run 23 (run 16)   run 29
=====================================  ================  ================
placed: setup WNS at SS (ideal clock)  +3.4 ps           -11.9 ps
placed: standard cells                 33,182            29,506
tree: hold endpoints under the margin  4,118             4,229
tree: hold buffers                     6,157             6,063
tree: standard cells after the stage   40,232            36,497
tree: port registers about their mean  -8.1 to +7.8      -30.8 to +5.6
=====================================  ================  ================

Which of the flow's changes since run 16's placement gives the 3,676 fewer
placed cells was not found. The global route stage failed after 177 of the
router's extra iterations, inside its congestion rounds::

    [ERROR GRT-0183] Net net39168: heap underflow during 3D maze routing.

``net39168`` is a signal net without a non-default rule, 70 um from a
repair buffer (``wire39169``, BUFx10) to a placement buffer near the east
edge. No fix was tried; the next rebuild of the top starts here.

