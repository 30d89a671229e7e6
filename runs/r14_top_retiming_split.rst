Run 14: the top with each lane's retiming block at the middle of its run
========================================================================

The first top on run 13's resized lane, from ``make signoff`` in a clean
clone of commit 361df25 at ``NUM_CORES=10``. Its changes against run 12:

- each lane's L2 retiming block (write registers, credit and ack registers,
  the valid gate and its reset synchroniser) sits at the middle of the
  lane's run to the east edge, with a clock branch of its own;
- routing halos of 0.3 um round every lane, on the layers the lane
  obstructs, with each edge's pin layer left free;
- VSS bumps in the VDD rows, 25 um east (128 bumps on each rail, against
  128 and 112), M5 straps every 2.7 um;
- delay pads of the lane tree's branch type (BUFx8), clock drivers a size
  up after the tree, a hold margin of 10 ps;
- the route stage stops on routing violations;
- the engine die follows the resized lane: 805.84 x 380 um (306,219 um2).

Floorplan
---------

The blocks land where the run's halves come out equal::

    [INFO FLW-0934] L2 retiming 0 in the spine at 460.46 131.76 to 495.23 143.91 um, 728 cells, run of 742.8 um from x 106.5
    [INFO FLW-0934] L2 retiming 1 in the spine at 535.90 131.76 to 570.67 143.91 um, 728 cells, run of 514.2 um from x 296.2
    [INFO FLW-0934] L2 retiming 2 in the spine at 650.05 131.76 to 684.83 143.91 um, 728 cells, run of 363.1 um from x 485.9
    [INFO FLW-0934] L2 retiming 3 in the east column at 767.88 0.54 to 805.25 54.81 um, 728 cells, run of 229.0 um from x 675.6
    [INFO FLW-0937] 360 routing halo strips of 0.3 um round the lanes
    [INFO FLW-0950] VDD: 128 bumps in 16 columns from x 4.76, rows from y 15.00
    [INFO FLW-0950] VSS: 128 bumps in 16 columns from x 32.89, rows from y 15.00

Lanes 4 to 7 mirror lanes 0 to 3 on the north side of the spine.

Placement: a port driver 515 um from its pin
--------------------------------------------

The first attempt placed at -464.3 ps::

    wire6742/Y (BUFx24_ASAP7_75t_L)    1829.0 ps slew, 606.0 ps    l2x5_wr_data[247] (out)

Timing-driven global placement had put a buffer on each long L2 port net,
and the placement step's port-buffer move took only cells named
``input``/``output``. One of lane 5's landed at (550, 2.4) um, on the die's
south edge under lane 2. Neither the clock tree stage's repair nor moving
repair's cells off the lanes before legalisation (also added in this run)
mended it: the tree stage ended at -474.3 ps. A lone buffer on a port net
now goes beside its pin like the port buffers (6,325 moved), and placement
came out at -96.8 ps (TNS -7.47 ns), the worst from ``u_l2_retime0`` to its
port through an ``INVx1``.

Clock tree
----------

::

    [INFO FLW-0944] Lane clock latency from the lane's views: slow 257.2 ps, fast 159.9 ps
    [INFO FLW-0946] Core clock balance, round 3: branches 907.8 to 929.0 ps at slow against 918.0, +0 delay buffers of 22.7 ps
    slow   mean   913.5, registers   -9.0 to  +47.8, lanes with their latency   +0.4 to   +2.9
    fast   mean   577.2, registers   -4.7 to  +35.5, lanes with their latency   +7.1 to   +8.8

Each retiming block's 360 registers arrive within 3 ps of each other and
within 12 ps of the lanes' registers at both corners. The port registers
that still spread to +47.8 ps are the trackers' (branch ``spine3``, 873.8
to 983.8 ps at SS). Their leaf nets span up to 72 x 98 um, and a BUFx24
still gives 180.9 ps of slew at SS on the estimate, so the driver sizing
cannot mend them::

    [INFO FLW-0962] Clock drivers, round 3: worst slew 180.9 ps at slow against 45.0, 2 drivers one size up
    CK 180.9 net40077 wire40078(BUFx24_ASAP7_75t_L) 5 loads, u_tracker3/report_bytes[16] CLK, 72 x 98 um

The tracker trees need clusters of a smaller diameter. After the tree
(``clock_tree.rpt``)::

    setup WNS at slow                       -22.6 ps
    setup TNS at slow                      -172.1 ps
    hold WNS at fast                         -6.5 ps
    standard cells, no taps or fill         35742

Global route
------------

Before repair the global route read -137.7 ps (TNS -47.8 ns over 535
endpoints), the worst at ``l2x4_wr_addr[30]``. ``repair_design`` buffered
623 nets with slew misses (935 buffers, 664 s at ten threads), and
``repair_timing`` left -118.0 ps (``global_route.rpt``)::

    setup WNS at slow                      -118.0 ps
    setup TNS at slow                     -1079.8 ps
    hold WNS at fast                         -5.7 ps
    standard cells, no taps or fill         36860

No layer overflows (14.76% of the resources; M4 23.1%, M6 22.6%). The
flow's own constraints leave ``scan_en`` free, so they also time shift
paths at the functional period. With ``scan_en`` and ``test_mode`` held at
0, as the sign-off command's ``func`` mode holds them, the same database
reads -107.8 ps at SS (TNS -5.84 ns) and -15.4 ps of hold at FF::

    u_lane3/scan_in[1] (store_lane)      1667.74 1775.52 -107.77 (VIOLATED)
    u_lane7/cfg_valid (store_lane)       1674.17 1779.92 -105.75 (VIOLATED)
    u_lane3/cfg_valid (store_lane)       1686.70 1772.45  -85.75 (VIOLATED)
    u_error_cdc/pending[15]$_SDFF_PN0_/D 1839.36 1924.14  -84.78 (VIOLATED)
    l2x4_wr_data[110] (output)           1547.83 1599.56  -51.73 (VIOLATED)

The L2 write paths, which missed by 105 ps in run 10, now miss by about
50 ps. The worst paths are now the ones that the retiming change does not
touch: the configuration valid from the west column to the far lanes, the
lanes' error flags to the error crossing in the west column, and the top's
scan chain into lane 3, each a run of about 700 um in one cycle. The next
step is to place the core side of the configuration and error crossings at
the spine's centre, where no lane is more than about 400 um away, and to
judge it at the global route. Detailed routing went ahead on this
database all the same, since it was the only way to judge the routing
halos and the grid in this session.

Detailed routing and sign-off timing
------------------------------------

Detailed routing ended clean, so the routing halos keep the top's wires off
the lane edges (run 10 had ended with two M6 shorts at lane 7)::

    [INFO DRT-0199]   Number of violations = 11757.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    route_check: detailed routing ended with no violations

The sign-off command's routing check, which runs the router's checker
afresh and traces every wire for opens, shorts and wires outside the die,
passed all of its items; it failed only on the pending row of run 10's
shorts, which is now removed::

    FAIL  routing      6 of 7 items passed, 1608 s
        fail pending/*: nothing fails under the pending row store_engine:routing: remove the row

The final stage and GDS completed (``top_flow PASS``). The full sign-off
run could not finish before the end of the session, so the command was run
on its routing, timing, clock and electrical checks alone (``--only
routing,slack,clocks,electrical``, its own ``--out``). The timing checks::

    fail setup/func/SS: -0.038604 ns, sm5_req_ready to u_lane5/sm_req_ready; 8 of 11578 endpoints miss
    fail output_setup/func/SS: -0.11801 ns, u_l2_retime0/l2x_wr_data[144]$_DFF_P_/QN to l2x0_wr_data[144]; 489 of 3074 endpoints miss
    fail hold/func/FF: -0.030539 ns, u_tracker1/ack_hit[1]$_SDFF_PN0_/QN to u_l2_retime0/l2x_wr_data[68]$_DFF_P_/SI; 530 of 11546 endpoints miss
    fail slew/func/SS: 617 pins over; worst u_l2_retime0/l2x_wr_addr[2]$_DFF_P_/D 1.514 ns (at most 0.32)

=====================================  ================  ================
top, sign-off at SS / FF               run 10            run 14
=====================================  ================  ================
register-to-register setup             -105.0 ps         -38.6 ps (8)
output setup (retiming to L2 port)     met               -118.0 ps (489)
hold at FF                             -31.9 ps (96)     -30.5 ps (530)
slew misses at SS                      1,514 pins        617 pins
router violations                      2 shorts          0
=====================================  ================  ================

The lane-to-retiming half of the far lanes' runs now has slack, and the
retiming-to-port half misses: the port's side is slower per um than the
lane's, through the turn in the east column and the weak first stage after
each register (an ``INVx2`` driving 32 fF at 216 ps of slew). The balance
point should move east of the middle for lanes 0 and 4, by about 120 ps of
wire. The 530 hold misses at FF are scan links from the trackers into the
retiming blocks, now that the blocks sit among the trackers in the spine.
The slew misses are the lane-to-retiming nets, which the repair after
global routing did not buffer.

The clocks check::

    fail port_skew/func/SS/core_clk: 0.054501 ns (at most 0.0476), u_l2_retime0/l2x_wr_data[19]$_DFF_P_/CLK at 0.9484, mean 0.8939; 356 of 2874 port registers over
    fail slew/func/TT: 145.1 ps (at most 60), u_tracker3/report_bytes[16]$_DFF_P_/CLK; 146 of 4277 pins over

The slew misses sit on the tracker trees whose leaf nets span up to 100 um,
as the tree stage had shown on the estimate (180.9 ps at SS). Port skew
improved from 81.4 to 54.5 ps, but the retiming branches of the far lanes
arrive about 55 ps after the mean on the routed wires, where the tree stage
had matched them within 3 ps on the M5 estimate.

Supply, spread model only
-------------------------

``scripts/grid_drop.py`` on the final database, with each lane at its
sign-off power of run 13 (66.45 mW) and, for want of a sign-off power run of
this top, the top's cells at run 10's 40.6 mW shared by cell area (an
estimate, not the workload's activity)::

    PASS  VDD: 7.33 mV (1.05%) = lanes 6.43 mV + cells 0.90 mV, limit 13.30 mV (1.9%)
    PASS  VSS: 5.65 mV (0.81%) = lanes 5.22 mV + cells 0.43 mV, limit 13.30 mV (1.9%)

Run 12's grid read 1.92% and 2.28% on the same model, with the cells at
their measured power. VSS, with as many bumps as VDD now, no longer trails
it. The cells' part rests on the area-shared estimate and must be read
again with the workload's power. The command's own ``ir`` check has not run on this grid (R14).

Not reached
-----------

The sign-off command's other checks (drc, lvs, power, ir, gate-level
simulation and the rest), flat timing, the scan shift and the top's own
clock report were not run on this database, so the drop is not judged by
the command. A trial that holds the core side of the configuration and
error crossings at the spine's centre reached the tree stage (-28.9 ps)
in a separate build before the session ended; it is not part of this
commit and decided nothing yet.
