Run 43: the top balanced to the lane's port-register insertion
==============================================================

``make signoff NUM_CORES=10`` from a clean clone of dc8eb71, whose build
folder (b44) was empty at 15:13 UTC on 2026-12-30 but for the lane's stages
to its final database, built at that flow from 15:13 to 16:21 with
``make lane-final NUM_CORES=14``; ``make signoff`` kept those stages
(inputs unchanged) and wrote the lane's views. The run was stopped in the
top's global route, so it has no top sign-off.

The lane
--------

The lane is run 41's to the figure: SIGNOFF PASS store_lane, 28 passed
(lock not applicable in the clone), setup +31.7 ps at SS, hold +4.1 ps at
FF, the same 15 figures in ``runs/signoff.csv``. Scan shift, clock report,
outline, floorplan and SLVT pass. The views stage now writes the lane's
port-register insertion from ``scripts/clock_report.tcl``: 336.59 ps at SS
(324.59 to 343.71) and 202.68 ps at FF (192.74 to 209.04).

Read by hand on this lane (OpenSTA, the lane's own constraints, its
extracted SPEF), the SM inputs' own slacks: ``sm_cmd_last`` setup
+149.5 ps at SS and hold +14.1 ps at FF, ``sm_rsp_data`` +177.0 and +9.1.
On the lane's global route (estimated wires) the mean over all 5,103
registers is 363.8 / 214.3 ps, the port registers' 366.9 / 217.6 ps.

The top's tree stage
--------------------

Synthesis 17:30, placement to 18:02, tree stage to 19:13. The balance put
every branch within 10.5 ps of 949.1 ps at SS; ``clock_tree.rpt``::

    slow   mean   948.1, registers  -18.0 to   +7.3, lanes with their latency  -10.9 to   -0.2
    fast   mean   579.4, registers   -7.8 to   +5.9, lanes with their latency   -3.0 to   +4.5
    setup WNS at slow                       -50.6 ps   (u_lane3/scan_in[0], func)
    hold WNS at fast                         -0.8 ps

Run 41 read the lanes with the views' latency at -19.7 to +13.2 and -8.5
to +22.6 ps. Hold repair inserted 8,976 buffers (run 41: 14,480).

Read by hand on ``4_cts.odb`` with the flow's wire estimate and the
lane's views, worst slack from the SM ports into the lanes::

    sm*_cmd_last    setup  -1.7 (SS)   hold  -2.7 (FF)
    sm*_cmd_first   setup  -3.9        hold  -0.7
    sm*_req_ready   setup -17.2        hold +13.1
    sm*_rsp_data*   setup +18.5        hold +10.8

On ``sm0_cmd_last`` to lane 0 at SS the input delay counts from an L2
retiming register at 1,057.2 ps (late), the port reaches the lane's pin
through a hold buffer and the port buffer, and the path reads -1.7 ps with
the constraints' derates and +84.1 ps without them; the report shows no
clock reconvergence credit (0.0 ps) for the trunk that the reference
register and the lane share. With setup and hold both short at once, the
SM command inputs have no room for a delay that meets both at this stage.

Global route
------------

Started 19:13; at 21:07 its repair was still running, worst
``u_lane6/sm_cmd_last`` at -24.9 ps. Stopped there.
