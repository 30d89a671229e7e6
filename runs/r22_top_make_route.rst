Run 22: the route and final stages through make, sign-off with drc
====================================================================

Run 22 took run 20's tree and global route stages (run 16's placement and
lane, the tree, global route and route stages of run 20 at commit 77f8921)
and ran the top's route and final stages as ``make`` runs them, at commit
2379852 and ten threads, in a copy of run 20's build folder (route 13:36 to
15:03, final 15:03 to 15:55). Run 20's route stage had been stopped in its
repair session and finished by hand; here the stage ran with the repair as
committed in 91cc3a5 (the clock nets' non-default rules taken off in every
routing session) and wrote its stamp.

The route stage
---------------

The detailed route (58 minutes, 24.1 GB at its peak) ended as run 20's did,
with one marker of the same net at a lane's north edge::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net34978
        bbox = (347.7960, 127.8000) - (347.8140, 127.8130) on Layer M3

and the stage's own repair cleared it (18 minutes)::

    [INFO FLW-0973] Routing session: non-default rules taken off 131 nets
    [INFO FLW-0977] Routing session: 1 nets cleared (1 by name, 0 pins without access)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0978] Route repair: 1 violations, 1 nets routed again, 0 violations left
    route_check: detailed routing ended with no violations (5_2_route_repair_1.log)

The final stage
---------------

The trim, the ECO and the final report came out as run 20's (whose final
stage ran at twelve threads on the route's database before the repair);
only the ECO's starting hold figures differ, by 0.1 ps of WNS and 0.5 ps of
TNS: trim target 981.0 ps, branches
975.6 to 988.7 ps at slow; ECO 1,386 hold pads, 51 endpoints left, 13
slew nets, 1,832 cells added or resized, its route 0 markers; the flow's
final report setup +2.7 ps at SS, hold -5.9 ps at FF, 47,579 standard
cells. The ECO read the route stage's marker report from before the
repair and routed net34978 again (``FLW-0975``, one net), although the
repair had already cleared it.

The ECO's count of removed wires (13, against some 1,400 changed nets) was
looked at in a session that read run 22's routed database and wrote
nothing: twenty register data pins on routed nets got a buffer each by
``insert_buffer``, as the ECO's hold pads do, and the nets' wires were
counted after each step. They all kept
their wires through ``insert_buffer``, the platform's layer figures,
``estimate_parasitics -placement``, ``repair_design``, a legalisation with
every other cell locked and ``read_spef``, and all lost them at
``global_route -end_incremental``, which routes the changed nets again.
The step that removes them in the ECO before its own count was not found
(the test did not run the ECO's setup and hold repair); the ECO's route
routes them in any case, and sign-off's routing check passes on the result.

The lane's cell in the GDS
--------------------------

Run 20's build folder had been copied from run 19's without the lane's
final files (the lane's views were there), so the top's GDS merge found no
lane layout, and ``GDS_ALLOW_EMPTY = store_lane`` (the setting for a top
run before the lane is routed) let it write the GDS with the lane's cell
empty (131.1 MB). This was seen in run 22's merge log; the lane's final
files were copied from run 19's folder (its lane databases are identical,
by checksum, to run 20's) and the GDS merged again by hand (174.8 MB,
``do-gds``) before sign-off. Run 20's sign-off had run only the slack,
electrical and clocks checks, which do not read the GDS. The top's final
stage now stops when the lane's layout is missing (commit 49fd1cd).

Sign-off
--------

Every group but ``bench``, ``coverage``, ``mutants``, ``drc`` and
``record`` at three threads (48 minutes; the RTL and benches did not
change), and ``drc`` at six threads beside it (65 minutes)::

    SIGNOFF FAIL store_engine (not signed off): 20 passed; failed: goals; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc, record
    PASS  drc          3 of 3 items passed, 3872 s
            note: the deck ran on 616 of the die's 3078 windows; --seed draws others
            note: 641748 markers lie in 18 rules that stock blocks break too, and are not judged

- ``drc`` passes: the first time the deck has judged the top's layout with
  the ECO's wiring (runs 19 and 20 had not finished it).
- ``routing``, ``lvs`` (the GDS traced to the cells' pins), ``clocks``
  (port skew 10.4 / 13.4 / 20.4 ps at SS / TT / FF against 47.6, clock-pin
  slew 34.0 ps at TT), ``gatesim``, ``design`` and the rest pass.
- ``slack``: setup -0.2 ps at SS (lane 4's ``sm_req_ready``), hold -12.5 ps
  at FF (three of lane 2's command inputs), as run 20.
- ``electrical``: 2 slew pins at SS (``u_l2_retime1`` ``l2x_wr_data[15]``
  D 0.3251 ns, ``place36866`` A 0.3203 ns, limit 0.32), as run 20.
- ``ir``: 3.225% on VDD and 3.257% on VSS at the node where the command
  sinks a lane's power (the ``tool:`` row was tried again with signoff
  1.6d: unchanged).
- ``goals`` fails because ``bench`` did not run here, so the throughput and
  latency figures that its goals name were not measured.

The project's own checks on the same database: scan shift passes (19
chains), outline, floorplan and SLVT pass; the clock report fails as on run
20 (FF: port registers 32.1 ps and lanes against the retiming registers
32.7 ps from their mean, limit 30; TT: 127.8 ps of slew at a tree builder's
leaf buffer input, limit 60).
Flat timing (``scripts/flat_timing.sh``, both netlists and SPEF) misses
less than on run 19 at SS and about as much at FF::

    flat_timing: slow func: setup -15.5 ps (TNS -762.7, 118 failing), hold 8.4 ps (TNS 0.0, 0 failing): misses 0 slack
    flat_timing: slow shift: setup 6140.2 ps (TNS 0.0, 0 failing), hold 25.4 ps (TNS 0.0, 0 failing): meets 0 slack
    flat_timing: fast func: setup 194.2 ps (TNS 0.0, 0 failing), hold -22.6 ps (TNS -114.0, 15 failing): misses 0 slack
    flat_timing: fast shift: setup 6413.6 ps (TNS 0.0, 0 failing), hold -24.9 ps (TNS -155.5, 34 failing): misses 0 slack

Every setup miss ends inside a lane (the worst at a scan input of lane 7's
crossbar; paths inside the lanes meet by 52.7 ps, the top's own endpoints
by 4.7 ps); the hold misses end at lane 2's ``beat_last`` (-22.6 ps) and at
tracker 5's ``report_valid`` (-13.8 ps). Run 19 read -30.9, -21.4 and
-25.2 ps. The spread model of the static drop (``scripts/grid_drop.py``)
passes at 1.43% on VDD and 1.23% on VSS, as on run 19.

What it leaves
--------------

Run 22 is the top as make builds it from run 20's tree and global route,
with its route stage stamped and the deck's verdict on its layout. The SM
inputs' misses (lane 2 late at FF) and the clock slew at TT are what the
next runs (23 and 24, runs/r23) work on, from the tree stage.
