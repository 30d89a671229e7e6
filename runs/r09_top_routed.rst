Run 9: the top through routing and GDS, on the signed-off lane
==============================================================

The top was rebuilt on the views of run 7's lane (the signed-off one) and
taken through the clock tree, global and detailed routing, fill and GDS with
``make top-final NUM_CORES=8``. Every stage ran at eight threads; the clock
tree stage gave the same database twice (``4_1_cts`` sha1 33e67441...).

Placement
---------

Every port buffer now sits beside its pin (``place_post.tcl``); before, a
third of the SM port buffers ended more than 20 um from their pins, and the
L2 port buffers hundreds of um away. On run 7's views (``placed.rpt``)::

    setup WNS at slow                      -103.5 ps
    setup TNS at slow                     -3088.2 ps
    hold WNS at fast                        -32.9 ps
    standard cells, taps left out           32084
    utilisation, cells and macros            59.1 %

Clock tree: two faults found and fixed
--------------------------------------

A first tree on this placement ended at -176.3 ps and -41.7 ns of TNS, with
4,589 hold buffers. Reading the worst paths (``report_checks -format
full_clock_expanded`` on ``4_cts.odb``) showed two faults of the flow:

- The hold buffers that repair put on the L2 inputs belonged to no group,
  so legalisation pushed them out of the east column's regions: eight
  buffers of ``l2x2_ack_tag[5]`` stood at (750, 1) um, 54 um from the port
  buffer at (788, 55) um, and the path missed setup by 201.7 ps. Repair's new
  cells now join the region they were placed in before legalising
  (``flow::join_regions``), and any cell over a lane moves to the lane's
  nearest edge first (``flow::move_off_lanes``, ``FLW-0949``).
- ``flow::read_built_constraints`` frees ``test_mode`` with ``scan_en``, so
  the flow timed the raw resets through the synchronisers' test bypass
  against the functional period (-152.9 ps at
  ``u_tracker7/g_slot[0].u_acked_gate``). That bypass conducts only in
  shift, where the constraints allow the shift period; the top's flow now
  holds ``test_mode`` at 0 after the tree.

With both fixes (``clock_tree.rpt``)::

    Core clock balance, round 3: branches 858.1 to 876.9 ps at slow against 865.6
    setup WNS at slow                       -90.2 ps
    setup TNS at slow                     -1414.0 ps
    hold WNS at fast                        -10.9 ps

The worst paths left after the tree:

- ``u_core_reset_sync/stage2`` to the L2 retiming registers' synchronous
  resets (-90.2 ps): the spine's reset synchroniser drives all eight east
  column blocks, about 400 um away, and its own clock pin has 148 ps of slew
  (a 44 fF leaf net of 13 sinks). The east column blocks have a synchroniser
  of their own, which only their valid gate uses.
- lane outputs to ``u_error_cdc`` (-85.4 ps) and lane to L2 retiming
  registers across the die: launch and capture branches part at the trunk's
  end, about 350 ps from the root, so the 5% derates act on about 500 ps of
  branch and 266 ps of lane tree on each side.

Global routing
--------------

The first attempt ran the flow's repair after global routing. The route
itself had no overflow (10 minutes), ``repair_design`` then took 1,599 s for
1,250 buffers in 633 nets (633 slew and 8 capacitance violations), and
legalisation placed them (no cell over a lane; 71,017 um of displacement in
all, 63.7 um at most). The incremental global route that followed had not
ended after 90 minutes and was stopped. The top's flow now skips the repair
after global routing (``SKIP_INCREMENTAL_REPAIR``). Editing the top's
``config.mk`` for that reran every top stage from synthesis, which is how the
identical clock tree database was seen.

The global route without repair (``global_route.rpt``): no overflow, 16.7% of
the resources overall, 1,932,930 um. Nets crossing the spine and the east
column (R10), by layer, at the busiest cuts::

    spine at x = 749.6 um     M2 35.3 %   M4 45.7 %   M6 39.0 %   all 39.7 %
    spine at x = 550.0 um     M2 37.9 %   M4 31.3 %   M6 17.3 %   all 30.5 %
    east column at y = 250.0  M3 55.8 %   M5 46.7 %   M7 16.1 %   all 43.2 %

Timing on the global route's parasitics is far off::

    setup WNS at slow                     -1809.6 ps
    setup TNS at slow                   -101886.7 ps
    hold WNS at fast                        -43.1 ps

A scratch session on ``5_1_grt.odb`` (global route again, then
``report_check_types``) found 1,496 slew and 12 capacitance violations.
The worst slews are at the inputs of long-wire buffers that placement put in
the spine and the channels: ``wire43306/A`` 3.33 ns, driven by ``place38388``
in the channel between lanes 2 and 3 at (568.5, 97.5) um, 92 um west and
30 um south of its load. The worst setup path (lane 5's ``l2_wr_strb[3]`` to
``u_l2_retime5``) has two such nets of 85 and 107 fF, 770 and 1,375 ps.
Placement estimated these nets as straight lines, but at the top only M7
(vertical) crosses a lane, so the router takes horizontal runs around the
lanes through the spine and the channels. Repair with the global route's
parasitics is what removes these, and it has to fit in the run time.

Detailed routing and GDS
------------------------

Detailed routing took 55.6 minutes at eight threads (peak 18.8 GB) and ended
with 0 violations (8,005 after the first pass, 723 after the second). Fill,
the final database and the GDS with the lane's layout merged followed. The
final report, on the extracted parasitics read for each corner
(``final.rpt``)::

    setup WNS at slow                     -1662.5 ps
    setup TNS at slow                    -79438.6 ps
    hold WNS at slow                          0.2 ps
    setup WNS at fast                    -1210.3 ps
    hold WNS at fast                        -34.5 ps
    hold TNS at fast                      -1302.7 ps
    standard cells, no taps or fill         37165

These are the figures after the fix described below: the first final
report read the SPEF with 141 clock nets unmatched (their names had changed,
see below) and showed -1686.9 ps and -19.8 ps. The long-wire nets of the
global route remain, so setup is as far off as it was there. The flow's own
static drop analysis read 1.01%.

Clock arrivals on the routed top, against the mean of the port registers
(``final.rpt``)::

    east_north registers, mean  910.6 (SS)  593.0 (FF)
    east_south registers, mean  891.2       582.1
    lane clock pins             576.1 to 611.2 (SS), 382.7 to 412.6 (FF)
    slow   mean   900.7, registers -131.1 to  +28.0, lanes with their latency  -58.7 to  -23.7
    fast   mean   587.4, registers  -91.3 to  +19.6, lanes with their latency  -30.9 to   -1.0

R11 is not met on the routed top: the branches were matched on the M5
estimate (866 ps at SS for all fifteen), and the routed wires do not follow
it; the spine's registers now spread over 764 to 904 ps at SS.

The first sign-off attempts on this database stopped at the netlist: the
hand-built trunk names each buffer's output net as the buffer, and Yosys
(sign-off's gate-level simulation), Icarus (the scan shift) and OpenSTA (the
flat run's SPEF) refuse or lose a net and a cell of one name. The final stage
now renames those nets (``FLW-0950``) and writes the database, DEF, netlist
and SPEF again, with the M6 bands put back into the database
(``FLW-0951``); routing is unchanged.

Own checks on the final top: ``scripts/check_outline.tcl`` passes (die
790.55 x 374.92 um, channels 7.97 to 8.02 um, spine 125.04 um, columns 15.02
and 39.98 um); ``scripts/slvt_share.py`` passes (0.0%).
``scripts/check_floorplan.tcl`` on the placed top passes 14 of 15 checks and
fails ``scan_chains``: four chain links leave a synchroniser's first stage
for a flop other than its second stage (``u_error_cdc/u_acknowledge_sync``,
``u_config_cdc/u_request_sync``, ``u_error_cdc/u_request_sync``), which the
stitcher in ``flow/common/scan.tcl`` has to avoid.

Sign-off run
------------

A first ``signoff run signoff/store_engine.toml -j 8`` on the final top had
not ended when the session ended, about 25 minutes in. The next session ran
it in full on the same database (``signoff run signoff/store_engine.toml -j 6
--out build/signoff/engine_r09_full``, 5,495 s, both modes), without
``--record``::

    SIGNOFF FAIL store_engine (not signed off): 17 passed; failed: sdc,
    constrained, exceptions, levels, goals; open: routing, ir, drc, lvs,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, faults

- passed: lock, size, design, bench (16 of 16), coverage, structure,
  crossings, equiv, rtl, placement, parasitics, corners, grid, gatesim,
  power (574.85 mW), macros, mutants.
- failed only on their ``signoff/pending`` rows, which said the check had not
  finished: sdc, constrained, exceptions, levels, goals. Those rows are
  removed.
- ``lvs``: ``gds/wires``, five M2 wires, vias or pins of the database are
  missing from the GDS, all in the east column near x = 765 um. The DEF
  shows M2 ends of L2 retiming nets there (``u_l2_retime1/_243_`` ends at
  764.940, 123.003 um); the cause is not yet found.
- ``electrical``: 1,263 pins over the slew limit at SS (worst 2.79 ns at
  ``wire44390/A``, limit 0.32 ns) and 34 over the capacitance limit (121.6 fF
  against 92.16).
- ``slack``: setup -1.6625 ns at SS over 249 endpoints (lane 5's
  ``l2_wr_strb[3]`` to ``u_l2_retime5``), hold -34.5 ps at FF over 110
  endpoints (lane 7's ``trk_total_bytes[11]`` to ``u_tracker7``) in both
  modes, recovery -26.6 ps at SS (``core_rst_n`` through 17 placement
  buffers to ``u_l2_retime3``'s synchroniser).
- ``clocks``: port skew 98.6 ps at SS (``u_tracker0/report_bytes[5]`` at
  779.8 ps against a mean of 878.4, 13 of 2,874 port registers over 47.6 ps),
  81.2 ps at TT and 70.2 ps at FF; clock-pin slew 291.4 ps at TT at
  ``u_tracker6/report_bytes[6]``, 165 of 4,277 pins over 60 ps.
- ``routing``: the router's checker found Min_Area 38,590 on M2 and 7,184 on
  M3 and Corner_Spacing 182, 2,200, 674, 42 and 2 on M2 to M6, and noted that
  no wire had a patch. The final stage had renamed the clashing nets after
  the stock report's extraction and written the database again; the
  extraction drops the router's patches from the database in memory. The
  DEF written that way had 6,411 ``RECT`` entries; the same renaming done on
  ``6_1_fill.odb`` before any extraction gives 72,317. The renaming now
  runs before the stock report writes anything
  (``flow/store_engine/final_pre.tcl``).
- ``drc`` (608 of 3,040 windows): V1.M2.EN.2 22,317, M3.S.6 1,405, M2.S.6
  143, V1.S.3 4, and the five missing shapes of ``lvs``. The enclosure
  markers fit the missing patches.
- ``ir``: 6.56% on VDD (45.9 mV at ``u_lane5``) and 6.70% on VSS, against
  1.7%. In ``ir/VDD.voltage.csv`` each lane is one node at its centre, and
  ``ir/VDD.current.csv`` shows its current reaching the M6 pins near their
  middle: under lane 1 the two M7 straps nearest the centre carry 49.6 of the
  100.2 mA that enters the lane's column. Whether the grid or the way a
  hardened block's current is placed decides this figure is not yet settled.
- ``record``: runs/signoff.csv has no row for the engine.

A separate OpenSTA session on the same database, SPEF and constraints at SS
(``report_checks -from u_core_reset_sync/*``) puts the spine's reset
synchroniser to its loads at +141.2 ps of slack at worst
(``u_error_cdc/pending[0]``), and to the east column's registers at +169.6
ps. The -90.2 ps after the tree was the placement-stage estimate, so the
RTL change that it had seemed to call for is not needed.

The project's own checks on the final top:

- ``scripts/flat_timing.sh`` (both netlists, every lane copy with its SPEF):
  setup -1664.5 ps at SS func (345 endpoints), hold -18.8 ps at SS and -42.3
  ps at FF func (1,244 endpoints at FF); shift meets setup and misses hold by
  the same -42.3 ps. The lane's own hold inside the flat run is not yet split
  out from the top's.
- ``scripts/clock_report.tcl``: port registers 46.6 ps (SS) and 32.0 ps (FF)
  from their mean, the east column against the lanes 42.4 ps (SS) and 30.4 ps
  (FF), all against 30 ps; clock-pin slew 291.4 ps at TT at
  ``u_tracker6/report_bytes[6]`` against 60. The lane passes its port items
  and keeps its one slew miss (95.5 ps at a leaf buffer input).
- ``scripts/scan_shift.py``: compiled (24 s) and had not ended its
  simulation of 19 chains when the session ended. Run again in the next
  session on the same netlists, it passed: 19 chains of ``store_engine``
  through every lane, 3,388 s.

What the next run needs, from these figures: repair with the global route's
parasitics in a form that ends (a full global route after repair in place of
the incremental one), the branches matched on routed or layer-assigned
wires, chain links off the synchronisers' first stages, the east column's
missing GDS shapes, the router's patches kept in the final database, and
the supply over the lanes.
