Run 15: trials on run 14's top, at global route and on its routed database
==========================================================================

Three trials decided the changes that run 16 builds. None of them is a
sign-off run of a design that the repository builds as a whole: each took
run 14's databases (commit d8f9b37, lane of run 13) and changed one thing.

Crossings and retiming blocks, judged at global route
------------------------------------------------------

Run 14's global route read -118.0 ps, and its worst paths with ``scan_en``
held at 0 were the configuration valid from the west column to lanes 3 and 7
and the error flags back to the west column. A build with the configuration
and error crossings held at the spine's centre (a box of about 9 x 12 um west
of the centre channel, ``flow/store_engine/floorplan.tcl``) reached global
route at -47.3 ps; its worst paths were then the retiming registers' outputs
to the L2 pins of lanes 0 and 4 (-63.1 ps with ``scan_en`` at 0).

On run 14's routed top, the two halves of each far lane's run were far from
even (the flow's timing, SS, ``scan_en`` and ``test_mode`` at 0)::

    retiming block   lane to register   register to port
    lane 0                +157.4 ps         -137.3 ps
    lane 1                +301.4 ps         -130.1 ps
    lane 4                +111.0 ps          -57.8 ps
    lane 5                +286.1 ps          -94.4 ps

The port's half carries the register's clock to output, an ``INVx1`` or
``INVx2`` after the register's ``QN`` and the output budget of 380 ps; the
lane's half starts at the lane's output pin about 440 ps into the cycle and
has the rest of it. A second build moved each retiming block 70 um east of
its run's middle as well. Against run 14 (the flow's own reports; its global
route times the shift paths at the functional period as well):

=================================  =======================  ===========================
top, flow's figures at SS          run 14                   crossings + 70 um
=================================  =======================  ===========================
placement                          -96.8 ps                 -25.0 ps
clock tree                         -22.6 ps                 -17.5 ps
global route, after repair         -118.0 ps                -26.7 ps
worst endpoint at global route     ``u_lane3/scan_in[1]``   ``u_lane7/sm_req_ready``
=================================  =======================  ===========================

The build was stopped after global routing, since run 16 carries both
changes. The worst paths left were the lanes' request ready inputs, which
the next section explains.

The clock tree on routed wires
------------------------------

The core clock's branches are balanced at the tree stage on an estimate of
M5 wires. The same sinks, timed on the tree stage's estimate, on the global
route's estimate and on the routed top's extracted wires (SS, ps, midway
between early and late)::

    sink                              tree stage   global route   routed
    u_lane0/core_clk                     658.5         695.6       649.8
    u_lane5/core_clk                     658.4         695.1       613.8
    u_l2_retime0 registers               916.0         955.0       945.7
    u_l2_retime6 registers               914.9         958.4       864.8
    u_tracker4 registers                 932.7         987.3       874.1

Against the routed wires the tree stage's estimate was off by -52 to +30 ps
and the global route's by -113 to -9 ps, branch by branch. Neither estimate
can balance the branches; only the extracted wires can. A trim on the routed
database (``flow/store_engine/clock_trim.tcl``) swaps each branch's own
buffers, from its head, from L to R cells of the same size, which share
footprint and pins, so that no wire changes. On run 14's routed top::

    [INFO FLW-0980] Clock trim: 20 branches at 863.8 to 943.5 ps at slow; all buffers fast 863.8 to 943.5, all slow 963.1 to 1103.6; target 943.5 ps
    [INFO FLW-0982] Clock trim: branches now at 939.7 to 958.2 ps at slow

and the top registers on port paths, against their mean::

    before  slow  registers -34.7 to +51.8 ps, lanes with their latency -25.6 to +19.3 ps
            fast  registers -27.9 to +36.9 ps, lanes with their latency -13.2 to +22.2 ps
    after   slow  registers -25.9 to +14.7 ps, lanes with their latency  -6.4 to  +4.0 ps
            fast  registers -17.6 to +17.1 ps, lanes with their latency  -5.5 to +15.0 ps

The sign-off command's timing checks on the trimmed database (``--only
slack,clocks``, ``-D results=`` a copy of run 14's results with the trimmed
database)::

    fail setup/func/SS: -0.026934 ns, sm7_req_ready to u_lane7/sm_req_ready; 10 of 11578 endpoints miss
    fail output_setup/func/SS: -0.089996 ns, u_l2_retime1/l2x_wr_data[117]$_DFF_P_/QN to l2x1_wr_data[117]; 281 of 3074 endpoints miss
    fail hold/func/FF: -0.018916 ns, u_tracker2/g_slot[0].acked[18]$_SDFF_PP0_/QN to u_tracker2/g_slot[0].total[19]$_DFF_P_/SI; 216 of 11546 endpoints miss

=====================================  ================  ================
run 14's routed top, sign-off          as routed         trimmed
=====================================  ================  ================
setup between registers and lanes      -38.6 ps (8)      -26.9 ps (10)
output setup (retiming to L2 port)     -118.0 ps (489)   -90.0 ps (281)
hold at FF                             -30.5 ps (530)    -18.9 ps (216)
hold at SS                             met               -12.3 ps (2)
=====================================  ================  ================

The clocks check then failed on the trackers' clock-pin slew alone (145.1 ps
at TT, which the trim does not touch); port skew, 54.5 ps at SS on the
routed database, passed at every corner (14 of 16 items)::

    OPEN  clocks       14 of 16 items passed, 2531 s
        fail slew/func/TT: 145.1 ps (at most 60), u_tracker3/report_bytes[16]$_DFF_P_/CLK; 146 of 4277 pins over

The trim is in the final stage of run 16. Its hold misses need a repair on
the trimmed tree, which the next section tried.

An ECO on the trimmed tree
--------------------------

``flow/common/eco.tcl`` ran on the trimmed database (``ECO=1`` through the
top's fill-step hook, ``flow/store_engine/fill_post.tcl``, four threads). A
second trim on the trimmed database changed nothing (the same 939.7 to
958.2 ps), and the ECO's own timing on the extraction agreed with the
sign-off command's to 0.3 ps::

    routed, before the ECO
      slow   setup WNS    -90.3 ps, TNS    -6265.0 ps; hold WNS    -12.3 ps, TNS      -18.9 ps
      fast   setup WNS    128.2 ps, TNS        0.0 ps; hold WNS    -18.9 ps, TNS     -715.7 ps

Repair added 550 buffers on 547 nets with slew misses and 607 hold buffers,
and left hold at -18.6 ps at ``u_lane3/sm_req_ready``, whose setup is short
too (the request ready's window, above). Legalisation placed all 1,092 new
and resized cells. The non-default rules came off 136 clock nets before the
incremental route, which had not ended when the run's 90-minute limit
stopped it, about 75 minutes into the route at four threads. The ECO
therefore stays out of the flow, and the trimmed top's hold misses stay open
until a repair that fits the final stage is found.

The lanes' request ready
------------------------

At the lane alone (run 13's routed lane, the flow's timing), the request
ready input kept +49.0 ps of setup at SS and +19.3 ps of hold at FF, and the
other SM inputs 199 to 266 ps and 11 to 34 ps. At the top it missed both:
-26.9 ps of setup at lane 7 and, in the flow's timing of the trimmed top,
-23.7 ps of hold at lane 3. The top gives it 430 ps of input delay against
the lane's 450 ps and adds a port buffer, so its window is short at both
ends. The lane's flow now repairs it for 60 ps less setup and 30 ps more
hold than its budget (``flow/common/clock_post.tcl``); the lane's own
constraints and views keep the budget.
