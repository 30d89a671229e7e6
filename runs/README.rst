Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the specification's uncertainty; before
the clock tree it is read with an ideal clock. From run 5 the figures are
sign-off's, on the routed layout with extracted parasitics. Stages not reached
have no figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - lane, TRACKED_OPS 2 to 6
     - synthesis
     -
     -
     -
     -
     -
     - 9,980 to 10,600
   * - r02
     - lane
     - placement
     - +19.7
     - 0
     - +18.1 (SS), +1.6 (FF)
     - not routed
     - not run
     - core 19,683, cells 3,763, macros 7,022
   * - r02, rerun
     - lane
     - placement
     - +8.5
     - 0
     - +18.2 (SS), +1.9 (FF)
     - not routed
     - not run
     - core 19,696, cells 3,776, macros 7,022
   * - r03
     - engine
     - placement
     - -301.1
     - -37,409
     - +19.2 (SS), +2.3 (FF)
     - not routed
     - not run
     - core 283,165, cells 4,499, lanes 160,447
   * - r04
     - engine
     - placement
     - -29.2
     - -106.5
     - +20.8 (SS), +3.1 (FF)
     - not routed
     - not run
     - utilisation 58.5%
   * - r05
     - lane
     - GDS, sign-off
     - +14.5
     - 0
     - +10.0 (SS), -11.3 (FF)
     - 0
     - 0
     - utilisation 57.5%
   * - r06
     - lane
     - GDS, sign-off
     - +1.6
     - 0
     - +17.4 (SS), -0.26 (FF)
     - 0
     - 0
     - die 21,161, utilisation 53.9%
   * - r07
     - lane
     - GDS, sign-off
     - +26.0
     - 0
     - +0.28 (FF)
     - 0
     - 0
     - die 21,161, utilisation 54.8%
   * - r08
     - engine, on run 6's lane
     - clock tree; global route stopped in legalisation
     - -169 after the tree
     -
     - -43.7 (FF, placed)
     - 0
     - not run
     - die 790.55 x 374.92 um
   * - r09
     - engine, on run 7's lane
     - GDS; sign-off run in full
     - -1662.5
     - -79,439
     - +0.2 (SS), -34.5 (FF)
     - 0
     - router 0
     - die 790.55 x 374.92 um
   * - r11
     - engine, on run 7's lane
     - global route
     - -207.8
     - -26,225
     - -8.0 (SS), -37.6 (FF)
     - 0
     - not run
     - die 790.55 x 374.92 um
   * - r10
     - both levels, make signoff from a clean clone (run 11's flow)
     - GDS; sign-off run in full at both levels
     - lane +26.0, engine -105.0
     - engine -4,160
     - engine -1.9 (SS), -31.9 (FF)
     - 0
     - lane 0; engine 2 M6 shorts, deck clean
     - die 790.55 x 374.92 um
   * - r12
     - engine, denser M8 and M9, repair on the global route
     - global route
     - -84.9
     - -577
     - +19.9 (SS), +0.5 (FF)
     - 0
     - not run
     - die 790.55 x 374.92 um
   * - r13
     - lane, core sized from its routed area
     - GDS; sign-off run in both modes
     - +37.7
     - 0
     - -10.5 (FF, one scan input)
     - 0
     - router 0, deck 0
     - die 22,078, core 21,751, cells 4,264, macros 7,022
   * - r14
     - engine on run 13's lane, retiming at the middle of each run
     - GDS; sign-off routing, timing, clock and electrical checks
     - global route -118.0; sign-off -38.6 between registers, -118.0 to the L2 pins
     - -1,080 (global route)
     - sign-off -30.5 (FF)
     - 0
     - router 0; sign-off routing check passes
     - die 805.84 x 380 um
   * - r15
     - engine trials on run 14: crossings at the spine's centre and retiming
       70 um east (global route); clock trim and ECO on run 14's routed top
     - global route; routed database trimmed
     - global route -26.7; trimmed, sign-off -26.9 between registers, -90.0 to the L2 pins
     - -227 (global route)
     - trimmed, sign-off -18.9 (FF)
     - 0
     - ECO route not finished
     - die 805.84 x 380 um
   * - r16
     - release 1.0: both levels rebuilt, make signoff and --release from a
       clean clone of 753ab8c
     - GDS; sign-off run in full at both levels
     - lane +35.8 (SIGNOFF PASS); engine -5.3 between registers, -22.9 to the L2 pins
     - engine -7.4 between registers
     - lane +7.0 (FF); engine -16.8 (FF)
     - 0
     - router 0 at both levels; lane deck 0
     - lane 22,078; engine die 805.84 x 380 um
   * - r17
     - engine from its clock tree stage on run 16's placement and lane:
       long clock leaves split, the ECO in the final stage
     - GDS; sign-off run without drc, bench, coverage and mutants
     - engine -2.2 between ports and lanes, -10.1 to a scan output
     - engine -8.8 between ports and lanes
     - engine -7.1 (FF)
     - 0
     - router 0 at route and after the ECO; deck not run
     - die 805.84 x 380 um
   * - r19
     - engine from its clock tree stage on run 16's placement and lane:
       leaf split from the driver, the spine branches' leaves balanced;
       the final stage with the ECO, its route in sessions of its own
     - route stopped on 2 markers (remaining steps by hand); GDS; sign-off
       run without drc, bench, coverage and mutants
     - engine -2.5 between ports and lanes; output ports met
     - engine -2.5
     - engine -9.7 (FF)
     - 0
     - route 2 (one net at a lane edge), ECO route 0; deck started, not finished in the session
     - die 805.84 x 380 um
   * - r20
     - engine from its clock tree stage as run 19: clock gates in the leaf
       split, the route stage's own repair, the ECO's slew repair on the
       placement estimate
     - route (repair session stopped, remaining steps by hand); GDS;
       sign-off's slack, electrical and clocks checks
     - engine -0.2 between ports and lanes
     - engine -0.2
     - engine -12.5 (FF)
     - 0
     - route 1 marker at a lane edge; repair session 341 (stopped), 0 at 91cc3a5 on a copy; ECO route 0
     - die 805.84 x 380 um
   * - r21
     - engine tree stage as run 20 with a buffer on each clock chain's turn
     - clock tree stage failed (RSZ-0060 after 9,413 hold buffers)
     -
     -
     - -135.5 before repair (flow)
     -
     -
     - die 805.84 x 380 um
   * - r22
     - engine: run 20's tree and global route, the route and final stages
       through make at 2379852
     - route with its repair (stamped); GDS (lane merged again by hand);
       sign-off run without bench, coverage and mutants, drc beside it
     - engine -0.2 between ports and lanes; flat -15.5 inside the lanes
     - engine -0.2
     - engine -12.5 (FF); flat -22.6 (FF), -24.9 (shift)
     - 0
     - route 1 marker, repair 0; ECO route 0; deck passes (616 windows)
     - die 805.84 x 380 um
   * - r23
     - engine tree and global route stages as run 20, the tree's upper
       nets on M6 and M7
     - global route
     - -22.3 at a lane's scan input (flow, shift path at the functional
       period)
     - -62.7 (flow)
     - +14.1 (FF, flow)
     - 0
     -
     - die 805.84 x 380 um
   * - r24
     - engine tree and global route stages as run 23, with repeaters on
       clock nets whose loads lie over 70 um from their driver
     - global route stage failed (DPL-0036 on two hold buffers after its
       hold repair)
     - -8.3 at a lane's scan input (flow)
     -
     - -131.8 during the stage's hold repair (flow)
     - 0
     -
     - die 805.84 x 380 um
   * - r26
     - engine: run 23's tree, the global route, route and final stages
       through make (the final stage's ECO with the slew step of 5f37823)
     - route (stamped; no repair needed); GDS; sign-off run without bench,
       coverage and mutants, drc beside it
     - engine +3.8; flat -8.8 (a functional-mode scan path into lane 7)
     - engine 0
     - engine +0.5 (FF); flat -9.1 (FF)
     - 0
     - route 0; ECO route 0; deck passes (616 windows)
     - die 805.84 x 380 um
   * - r27
     - engine final stage on run 22's route: the ECO's slew repair with
       the design held to 320 ps, then the slew step at 90%
     - final database (no GDS)
     - -2.3 (flow); flat -51.1 (a functional-mode scan path into lane 7)
     -
     - -5.9 (FF, flow)
     - 0
     - ECO route 0
     - die 805.84 x 380 um
   * - r28
     - engine final stage on run 22's route: the slew step at 85% alone
     - stopped in the ECO's route (memory)
     -
     -
     -
     - 0
     -
     - die 805.84 x 380 um
   * - r29
     - engine from synthesis on the lane's new views (slew limits on
       its pins), four threads
     - global route stage failed (GRT-0183 on a signal net)
     - -11.9 placed (ideal clock); tree stage +0.2 (flow)
     -
     - +12.7 (FF, tree stage, flow)
     - not reached
     -
     - die 805.84 x 380 um
   * - r30
     - engine: run 29's tree, the global route stage with the clock
       tree's non-default rules taken off every net (runs/r30)
     - global route stage (no overflow after 3 minutes)
     - -40.2 (flow, global route parasitics; scan inputs and
       sm_req_ready of the lanes)
     - -266.0 (flow)
     - +14.3 (FF, flow)
     - 0
     -
     - die 805.84 x 380 um
   * - r31
     - engine final stage at 82b52d5 on run 26's route: half-way
       buffers (BUFx4f) on the nets still over 85% of the slew limit
     - GDS; sign-off run without drc, bench, coverage and mutants
     - engine -4.8 (a functional-mode scan path into lane 7); flat -55.5
     - engine -4.8
     - engine +0.4 (FF); flat -10.2 (FF)
     - 0
     - ECO route 0; deck not run
     - die 805.84 x 380 um
   * - r32
     - engine: global route at acf8c27 on run 29's tree (new lane
       views), route, and the final stage at 401d62d (runs/r30)
     - route stage stopped on 1 marker (M6, lane 7's halo); final stage
       by hand as a diagnostic (its ECO route ended on the same marker),
       final report and GDS; sign-off's design, parasitics, slack,
       electrical and clocks groups only
     - engine +4.3 (sign-off); -32.1 at global route (flow)
     - engine 0 (sign-off)
     - engine +3.2 (FF, sign-off)
     - 0
     - route 1, ECO route 1 (M6 short against the halo); deck not run
     - die 805.84 x 380 um
   * - r33
     - engine: route at eb1e551 (M7 halo strips) on run 32's global
       route, final stage at 2ce6ca1 (the ECO's slew round after its
       route), both through make (runs/r33)
     - GDS; sign-off run without bench, coverage, mutants and record,
       drc in a run of its own
     - engine +5.0 (sign-off); flat -4.8
     - engine 0 (sign-off)
     - engine +3.8 (FF, sign-off); flat -14.8 (FF)
     - 0
     - route 0, ECO route 0, slew round 0; deck passes (616 of 3,078 windows)
     - die 805.84 x 380 um, 40,057 top cells
   * - r34
     - engine: tree at 37d2ed1 (repeaters above the split leaves) and
       global route on run 32's placement (runs/r33)
     - global route stage
     - -65.1 (flow, global route parasitics; a functional-mode scan path
       into lane 7)
     - -141.4 (flow)
     - +9.7 (FF, flow)
     - 0
     -
     - die 805.84 x 380 um
   * - r35
     - engine: lane views at 51f90ce (the fast view on the shortest
       paths), the top rebuilt from synthesis through its global route
       with every change of runs 33 and 34 (runs/r33)
     - global route stage
     - -26.1 (flow, global route parasitics; a functional-mode scan path
       into lane 7)
     - -36.1 (flow)
     - +9.4 (FF, flow)
     - 0
     -
     - die 805.84 x 380 um, 39,539 top cells
   * - r36, trial
     - lane: the RTL mends of run 36 before the RTL was final (runs/r36)
     - GDS; sign-off slack, electrical and clocks
     - +51.2
     - 0
     - +3.8 (FF)
     - 0
     - router 0
     - die 181.71 x 121.50 um, 53.7% routed
   * - r36
     - lane: this RTL (runs/r36), sign-off on the first build; the clock
       tree's split at b82b893 on the second
     - GDS, sign-off (all checks but ``record``) on the first build
     - +51.2 (first build)
     - 0
     - +3.8 (FF, first build)
     - 0
     - router 0, deck passes
     - die 181.71 x 121.50 um, 53.7% routed (54.1% with taps)
   * - r36, 6dab5f8
     - lane: this RTL, built again from the tree at 6dab5f8 (runs/r36)
     - GDS, SIGNOFF PASS with ``--record``
     - +49.3 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - router 0, deck passes
     - die 181.71 x 121.50 um, 53.8% routed (54.2% with taps), 4,669 um2
       of cells
   * - r36
     - engine, on the first build's lane views (runs/r36)
     - global route; route stopped
     - -107.2 (flow, global route parasitics; a functional-mode scan path
       into lane 3)
     -
     -
     - 0
     -
     - die 805.84 x 380 um, 41,720 top cells
   * - r36, 6dab5f8
     - engine, on the signed-off lane's views (runs/r36)
     - final stage: the ECO routed (0 violations); the stage stopped on its
       slew round's script (512923e)
     - -6.9 (flow, extracted after the ECO's route; one endpoint)
     - -6.9
     - +4.0 (FF, flow)
     - 0
     - router 0
     - die 805.84 x 380 um
   * - r37
     - engine: run 36's routed top, final stage again with 512923e
       (runs/r37)
     - GDS; full sign-off with ``--record``: SIGNOFF FAIL on slack alone
       (ir open, ``tool:`` row)
     - -6.8 (one output, ``l2x4_wr_data[170]``); flat -42.3
     - -6.8
     - +4.0 (FF); flat -9.5 (FF, shift)
     - 0
     - router 0; deck passes (616 of 3,078 windows)
     - die 805.84 x 380 um, 51,648 top cells
   * - r38, 6c2c8fc
     - engine: run 36's routed top, final stage again with the ECO's setup
       round (runs/r38)
     - GDS; full sign-off with ``--record``: SIGNOFF OPEN, ir alone open
       (``tool:`` row)
     - +5.8 (output, ``l2x4_wr_data[151]``); flat -42.3 (inside the lanes)
     - 0
     - +4.0 (FF); flat -9.5 (FF, shift)
     - 0
     - router 0; deck passes (616 of 3,078 windows)
     - die 805.84 x 380 um, 51,648 top cells
   * - r39, b7dced6 to b9b2bfb
     - lane, on the flow changes for the top's flat timing, clock report
       and the lane's outline (runs/r39)
     - routed; sign-off FAIL on slack alone before the final-stage ECO;
       the ECO's rerun and the top's tree stage did not finish
     - +29.4
     - 0
     - -1.08 (FF, staging macro input)
     - 0
     - router 0
     - core 180.41 x 120.96 um
   * - r40, b9b2bfb and 0b8f200
     - lane and engine from a clean checkout (runs/r40)
     - lane: GDS, SIGNOFF PASS and every own check; engine: detailed
       route, 0 violations (14,480 hold buffers at the tree stage, with the
       repair's cap raised from 20% to 50%)
     - lane +31.7; engine global route -93.2 (flow, a shift path timed at
       the functional period)
     - lane 0; engine -105.7 (flow)
     - lane +4.1 (FF); engine global route -28.2 (FF, flow)
     - 0
     - router 0 at both levels; lane deck 0 (50 of 247 windows)
     - lane core 180.41 x 120.96 um, 53.6% with the taps; engine die
       804.98 x 381.08 um, 57,317 top cells
   * - r41, 57e5a0e
     - lane and engine again from an empty build folder (runs/r41)
     - lane: GDS, SIGNOFF PASS and every own check, run 40's figures but
       power (68.49 mW); engine: global route, run 40's figures
     - lane +31.7; engine global route -93.2 (flow)
     - lane 0; engine -105.7 (flow)
     - lane +4.1 (FF); engine global route -28.2 (FF, flow)
     - 0
     - lane router 0, deck 0 (50 of 247 windows); engine not routed
     - lane core 180.41 x 120.96 um; engine die 804.98 x 381.08 um, 57,317
       top cells
   * - r42, 57e5a0e and 2320c09
     - the engine of run 41 through its final stage and sign-off (runs/r42)
     - engine: GDS, 0 router violations; sign-off fails slack (hold at FF);
       flat timing and the clock report fail
     - engine sign-off +2.1; flat -11.2 (SM response inputs)
     - flat -3,705.3
     - engine sign-off -23.2 (FF, SM command inputs); flat -13.3 (FF)
     - 0
     - router 0; deck not ended
     - engine die 804.98 x 381.08 um, 58,549 top cells
   * - r43, dc8eb71
     - make signoff from a clean clone; the top balanced to the lane's
       port-register insertion (runs/r43)
     - lane: GDS, SIGNOFF PASS, run 41's figures; engine: stopped in global
       route
     - lane +31.7; engine tree stage -50.6 (flow, lane 3 scan input)
     - lane 0
     - lane +4.1 (FF); engine tree stage -0.8 (FF, flow)
     - 0
     - lane router 0, deck 0; engine not routed
     - lane core 180.41 x 120.96 um; engine 48,039 top cells after the tree
