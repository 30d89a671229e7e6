Run 37: the top's final stage and sign-off on the signed-off lane
=================================================================

Run 37 is run 36's top (the 6dab5f8 lane's views, RTL of runs/r36) taken
through its final stage again with the mended slew round (512923e), then
through the full sign-off command and the project's own checks. Synthesis,
floorplan, placement, tree, global and detailed route stood ("inputs
unchanged"); commands and logs below are from build folder b36.

Final stage
-----------

``make top-final NUM_CORES=14`` from run 36's routed database, 09:21 to
10:57 UTC. The ECO came out as on run 36, as expected at the same thread
count: after its repairs, with the new nets unrouted, setup +3.3 ps at SS
and hold +5.0 ps at FF; its routing session 1 stopped on DRT-1231 (one
pin), session 2 routed 179 nets with 0 violations. Extracted after that
route::

    after the ECO's route, extracted
      slow   setup WNS     -6.9 ps, TNS       -6.9 ps; hold WNS     17.0 ps, TNS        0.0 ps
      fast   setup WNS    195.5 ps, TNS        0.0 ps; hold WNS      4.0 ps, TNS        0.0 ps

No net was over the slew threshold, so the slew round ended "clean" and
the stage went on to fill, report and GDS. The final report (the flow's
extraction and constraints) reads setup -3.3 ps at SS (one endpoint), hold
+4.0 ps at FF and 51,648 standard cells (7,004.5 um2); port registers
within -14.0 / +7.6 ps of their mean at SS, lanes with their latency -5.4
to +4.1 ps.

Sign-off
--------

``signoff run signoff/store_engine.toml --record -j 10`` (signoff 1.6d) on
run 37's final database, 10:57 to 12:19 UTC::

    FAIL  slack        35 of 36 items passed
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL store_engine (not signed off): 27 passed; failed: slack; open: ir

- slack: ``output_setup/func/SS`` -6.8 ps, ``u_l2_retime4``'s
  ``l2x_wr_data[170]`` register to port ``l2x4_wr_data[170]``, 1 of 3,034
  endpoints. Every other item passes: register setup +8.1 ps at SS
  (``sm2_req_ready`` into lane 2), hold +4.0 ps at FF (inside tracker 0),
  output hold +34.4 ps at FF, shift mode met.
- ir: the ``tool:`` row, tried again on signoff 1.6d: 3.323% on VDD at
  ``u_lane6`` and 3.358% on VSS at ``u_lane4``, at the node where the
  command sinks each lane's power.
- Every other group passes: bench, coverage, mutants, gatesim, equiv,
  crossings (with the narrowed reset waiver), electrical (worst slew
  0.2912 ns against 0.32 at SS), clocks (core_clk port registers within
  13.9 ps of their mean at SS, limit 47.6), routing, lvs, drc (616 of
  3,078 windows), power (596.4 mW, each lane at its own run's 68.49 mW),
  goals, levels and the rest. The record wrote its 15 figures to
  runs/signoff.csv.

The miss is the one timed by hand on run 36's ECO result (runs/r36): the
retiming register drives the port through an ``INVx1`` with 13.7 fF of load.
The ECO repairs setup to +5 ps with the wires of the nets it changes unknown,
and the route of those nets took more than that margin at this endpoint.

The project's own checks
------------------------

Run by hand with the commands of ``scripts/signoff.sh`` for the top:

- scan shift: PASS, 19 chains (5,539 s).
- outline 5 of 5, floorplan 15 of 15, SLVT 0.0%: pass.
- spread model of the static drop (``scripts/grid_drop.py``, each lane at
  68.49 mW): VDD 1.48%, VSS 1.29%, limit 1.9%: pass.
- clock report (``scripts/clock_report.tcl``): fails. Port registers of
  core_clk, lanes' port registers included (9,600), furthest 35.4 ps from
  their mean at SS and 33.9 ps at FF (limit 30); fab_clk port registers
  40.1 ps at SS; clock slew at TT 127.2 ps at ``clkbuf_leaf_2_clock_spine3_7``
  A, 10 pins over 60 ps. The lanes against the retiming registers stay
  within 16.5 / 21.6 ps.
- flat timing (``scripts/flat_timing.sh``): slow func setup -42.3 ps on 8
  endpoints, the worst at ``u_lane3/u_reset_sync/_5__gates/A1``, a path
  into a lane's reset synchroniser, and -10.5 ps at ``l2x4_wr_data[170]``
  among the top's endpoints; fast func hold -7.6 ps on 69 endpoints and
  fast shift hold -9.5 ps on 300, the worst at lane 2's ``beat_last``; no
  pin over a slew limit. Why the reset path reads -42.3 ps flat while the
  views' sign-off passes was not examined in this run.

The setup round
---------------

``flow/common/eco_post.tcl`` now has a setup round: where setup at SS still
misses on the extraction after the ECO's route, ``repair_timing -setup
-sequence sizeup`` (no buffer added or removed) sizes the cells on the
failing paths to the ECO's margin, and their nets are routed again with the
slew round's. Tried on run 37's final database and its SPEF, at two
threads, with the fill removed and the incremental global route open as in
the round's session, without the route that follows::

    changed u_l2_retime4/_535_ INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
    margin 0.0: 1 cells changed, setup 5.0 ps slow, hold 4.0 ps fast
    margin 5.0: 2 cells changed, setup 5.2 ps slow, hold 4.0 ps fast

(A first trial without the incremental global route stopped on a
segmentation fault in ``GlobalRouter::addDirtyNet`` from the first cell
swap.) The final stage has not run with the round: run 37's database and
sign-off are of the flow before it, and its next ``make top-final`` runs the
whole stage again (about 95 minutes at fourteen threads).
