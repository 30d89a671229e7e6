Run 38: the top's final stage with the setup round, and its sign-off
====================================================================

Run 38 is run 36's top (the 6dab5f8 lane's views, RTL of runs/r36) taken
through its final stage again with the ECO's setup round (6c2c8fc), then
through the full sign-off command and the project's own checks. Synthesis,
floorplan, placement, tree, global and detailed route stood ("inputs
unchanged"); commands and logs below are from build folder b36.

Final stage
-----------

``make top-final NUM_CORES=14`` from run 36's routed database, 15:25 to
17:19 UTC. The ECO came out as on runs 36 and 37 (same thread count): with
its new nets unrouted, setup +3.3 ps at SS and hold +5.0 ps at FF; routing
session 1 stopped on DRT-1231 (one pin), session 2 routed 179 nets with 0
violations. Extracted after that route, setup read -6.9 ps at SS and hold
+4.0 ps at FF, as in run 37. The round on the routed result then ran
(``6_1_eco_post.log``)::

    [INFO FLW-0986] ECO slew: 0 nets over 304.0 ps after resizing got a buffer
    [INFO FLW-0990] ECO setup round: -6.9 ps at the slow corner, cells on the failing paths sized up
    [INFO FLW-0991] ECO setup round: 2 cells resized, 5.2 ps at the slow corner on the parasitics before their route
    [INFO FLW-0989] ECO round on the routed result: 0 nets buffered, 2 cells resized, 0 violations (6_1_eco_post.log)

Its route took two sessions (the first again stopped on DRT-1231 at one
pin) and ended with 0 violations. The final report (the flow's extraction
and constraints) reads setup +4.6 ps at SS, hold +4.0 ps at FF and 51,648
standard cells (7,004.5 um2); port registers within -14.0 / +7.6 ps of
their mean at SS, lanes with their latency -5.4 to +4.1 ps.

Sign-off
--------

``signoff run signoff/store_engine.toml --record -j 10`` (signoff 1.6d) on
run 38's final database, 17:19 to 18:29 UTC::

    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN store_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

- slack: output setup at SS +5.8 ps (``l2x4_wr_data[151]``; the port of
  run 37's miss, ``l2x4_wr_data[170]``, no longer the worst), register setup
  +8.1 ps at SS (``sm2_req_ready`` into lane 2), hold +4.0 ps at FF (inside
  tracker 0), output hold +34.4 ps at FF; shift mode met.
- ir: the ``tool:`` row, tried again on signoff 1.6d: 3.323% on VDD at
  ``u_lane6`` and 3.358% on VSS at ``u_lane4``, at the node where the
  command sinks each lane's power. The spread model stands in (below).
- Every other group run passes: bench, coverage, mutants, gatesim, equiv,
  crossings (8 of 8), electrical (worst slew 0.2912 ns against 0.32 at SS),
  clocks (core_clk port registers within 13.9 ps of their mean at SS, limit
  47.6; clock-pin slew 47.5 ps at TT), routing, lvs, drc (616 of 3,078
  windows), power (596.4 mW, each lane at its own run's 68.49 mW), goals,
  levels and the rest. The record wrote its 15 figures to runs/signoff.csv
  (setup 0.005813 ns, hold 0.00399 ns).

The project's own checks
------------------------

Run by hand with the commands of ``scripts/signoff.sh`` for the top, beside
the sign-off run:

- scan shift: PASS, 19 chains (4,575 s).
- outline 5 of 5, floorplan 15 of 15, SLVT 0.0%: pass.
- spread model of the static drop (``scripts/grid_drop.py``, each lane at
  68.49 mW): VDD 1.48%, VSS 1.29%, limit 1.9%: pass.
- clock report (``scripts/clock_report.tcl``): fails, with run 37's
  figures (the tree is unchanged): core_clk port registers, lanes' included
  (9,600), 35.4 ps from their mean at SS and 33.9 ps at FF (limit 30);
  fab_clk port registers 40.1 ps at SS; clock slew at TT 127.2 ps at
  ``clkbuf_leaf_2_clock_spine3_7`` A, 10 pins over 60 ps. The lanes against
  the retiming registers stay within 16.5 / 21.6 ps.
- flat timing (``scripts/flat_timing.sh``): slow func setup -42.3 ps on 7
  endpoints, all inside the lanes, the worst at
  ``u_lane3/u_reset_sync/_5__gates/A1``; the top's own endpoints +2.1 ps
  (``l2x4_wr_data[151]``, run 37: -10.5 ps at ``l2x4_wr_data[170]``); fast
  func hold -7.6 ps on 69 endpoints and fast shift hold -9.5 ps on 300, the
  worst at lane 2's ``beat_last``; no pin over a slew limit.

Two of the flat misses, read in this run's reports
(``build/flat_timing/slow_func.setup.rpt``, ``fast_func.hold.rpt``):

- The reset path is the falling ``core_rst_n``, which the constraints bound
  by ``set_max_delay`` to one core period (952 ps). It reaches lane 3's pin
  after 927 ps through 13 buffers of the top and the synchroniser's gate
  67 ps later. The lane's views give ``core_rst_n`` a setup and a hold
  check on its rising edge only, so the falling edge ends at no check at
  the lane's pin, and the top's repairs never saw the path.
- The worst hold path launches from ``sm2_cmd_last``, whose input delay is
  set against a register of lane 6 at the mean clock arrival (559.1 ps at
  FF, early-derated), and is captured in lane 2 at 640.1 ps (late-derated).
  The two derates on those clock paths, which share no reconvergence
  credit, account for 59.9 ps; without them the two registers lie 21.1 ps
  apart. How the other hold endpoints divide was not measured.

And two of the clock report's, from ``build/clock_report``:

- Each lane's 846 port registers span 51.6 ps about its pin at SS (36.5 ps
  at FF); the lane's own report passes them (27.1 ps from its mean at SS).
  The eight lane pins lie within 9.5 ps at SS and 24.3 ps at FF. Counted
  against one mean with the top's registers, the lanes' registers alone go
  past 30 ps (lane 7's latest at 994.4 ps against a mean of 959.0 at SS).
- The worst TT slew, 127.2 ps, is at a leaf buffer on
  ``clknet_1_0__leaf_clock_spine3_7``, where one BUFx24 drives two leaf
  buffers across a box of 200 x 60 um.

None of these was mended in this run; fab_clk's spread was not examined.
