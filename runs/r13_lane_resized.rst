Run 13: the lane resized from its routed area, and its clock drivers
====================================================================

The lane's core had been sized from the synthesised area, and run 10's
routed lane sat at 54.3% against 52 +/- 2%. Its clock tree also left one
leaf buffer's input at 95.5 ps of slew at TT against 60 ps. Both are fixed
here, and the lane was judged by the sign-off command in both modes. The lane was built by ``make
lane-views`` in the working checkout (the stages up to routing at
``NUM_CORES=10``, the final stage at 12) from the lane inputs that commit
361df25 holds, and judged by ``make signoff`` from a clean clone of that
commit, which kept the lane's stages since their inputs had not changed.

Where the growth comes from
---------------------------

Hold repair after the clock tree adds most of the cells. On the first
build of this run, repair put 4,378 hold buffers on the lane. We traced each
to the pin it protects::

    hold buffers 4378: SI 2759, other:A 1174, D 442, other:B1 2, other:A2 1

2,759 of them sit between one scan flop's QN and the next flop's SI, with no
logic between. At FF such a link has about 15 ps of hold slack at zero skew
(clock to QN 28 ps, hold time 5 ps, uncertainty 8 ps), and the flow's hold
margin of 15 ps, which allows for the flow's estimate reading better than
sign-off on functional paths, takes all of it. A gated clock branch makes it
worse (46 ps of skew between two ``u_op_table`` branches on one link). A
separate, smaller margin for the shift paths would remove most of these
buffers, about 240 um2. That change was not made in this run: the core is
sized from the routed area as it stands.

Outline
-------

Cells 4,284 um2 and macros 7,022 um2 at 52% need 21,742 um2 of core. At 1.5:1
and rounded up to whole sites and rows the core is 180.63 x 120.42 um, set
by ``CORE_AREA`` and ``DIE_AREA`` in place of a utilisation. The macro
columns, pins, bands and grid are still found by query.

``scripts/check_outline.tcl`` on this run's lane::

    PASS  utilisation: placed, 48 to 54 before the tree and repair: 49.3%: 23873 cells 3701 um2 and 10 macros 7022 um2 over a core of 21751 um2
    PASS  utilisation: routed, 52 +/- 2: 51.9%: 29991 cells 4264 um2 and 10 macros 7022 um2 over a core of 21751 um2
    PASS  core_aspect: core 180.63 x 120.42 um, long side east-west at 1.500 to 1 (1.5 +/- 0.02); die 181.71 x 121.50 um

The check now judges 52 +/- 2% on a routed lane only. A placed lane may sit
4 points lower (48 to 54%), since run 10's tree and repair added 2.8 points.
A copy of the placed lane with a core 12% smaller each way failed it
(63.7%).

Clock slew
----------

The tree builder sizes its buffers on its own wire estimate. After the tree
the flow now takes every clock driver one size up, round by round, while a
pin it drives sees more than 45 ps at SS on the placement estimate
(``flow::strengthen_clock_drivers``). The worst pins were the inputs of the
operation table's gated trees, each driven by an ``ICGx1``::

    [INFO FLW-0962] Clock drivers, round 0: worst slew 73.4 ps at slow against 45.0, 23 drivers one size up
    [INFO FLW-0962] Clock drivers, round 1: worst slew 65.1 ps at slow against 45.0, 11 drivers one size up
    [INFO FLW-0962] Clock drivers, round 2: worst slew 65.1 ps at slow against 45.0, 6 drivers one size up
    [INFO FLW-0962] Clock drivers, round 3: worst slew 65.1 ps at slow against 45.0, 4 drivers one size up

The 65.1 ps that stays is at the input of the tree's first buffer, behind the
clock port's own buffer (a ``BUFx12f``, which the ladder does not hold). On
the routed lane ``scripts/clock_report.tcl`` passes at every corner::

    typical: PASS  clock_slew: worst 52.6 ps over 6410 clock network pins at clkbuf_leaf_22_core_clk_regs/A, 52.5 ps at register clock pins (limit 60)
    slow: PASS  port_registers core_clk: 821 registers on port paths, mean 267.0 ps, 250.1 to 275.0 (spread 24.9), furthest 16.9 ps from the mean (limit 30)
    fast: PASS  port_registers core_clk: 821 registers on port paths, mean 161.8 ps, 149.2 to 169.1 (spread 19.8), furthest 12.6 ps from the mean (limit 30)

Routing and sign-off
--------------------

Detailed routing ended clean, and the route stage now stops when it does
not (``scripts/route_check.sh``)::

    [INFO DRT-0199]   Number of violations = 0.
    route_check: detailed routing ended with no violations

The sign-off command passed every check but one::

    FAIL  slack        36 of 42 items passed
        fail hold/func/FF: -0.010523 ns (at least 0), scan_in[0] to u_back/u_response/rsp_data[5]$_DFF_P_/SI; 1 of 10042 endpoints miss
    SIGNOFF FAIL store_lane (not signed off): 27 passed; failed: slack

The same endpoint misses in both modes and at every corner (-8.1 ps at SS,
-6.8 ps at TT). The input delay of ``scan_in`` is counted from a register
in a gated branch that the clock reaches 28 ps before the chain's first
flop. The flow's own timing on the routed database sees it too (-11.95 ps
at FF), while the tree stage's repair had met it on its estimate.

=====================================  ================  ================
lane                                   run 10            run 13
=====================================  ================  ================
core (um)                              176.80 x 117.72   180.63 x 120.42
die area                               21,162 um2        22,078 um2
utilisation, placed / routed           51.5% / 54.3%     49.3% / 51.9%
cell area, routed                      4,284 um2         4,264 um2
setup WNS at SS (sign-off)             +26.0 ps          +37.7 ps
hold WNS at FF (sign-off)              +0.28 ps          -10.5 ps (1)
clock-pin slew at TT (own report)      95.5 ps           52.6 ps
power in the workload run              66.49 mW          66.45 mW
router violations                      0                 0
=====================================  ================  ================

(1) one endpoint, ``scan_in[0]`` to the first flop of chain 0.

An ECO that failed
------------------

An ECO on the routed database (``flow/common/eco.tcl``) was written to
repair that endpoint: extraction in a session of its own, hold and slew
repair, the changed cells legalised with all others locked, and an
incremental route. Repair added one buffer. The incremental route first
stopped on three pins of untouched nets without an access point::

    [ERROR DRT-1231] Pin u_front/u_walker/op_limits\[82\]$_DFF_P_/D does not have access point

With those nets' wires removed it ran through, but left 235 ``Metal
Spacing`` markers between the supply rails and the wires of clock nets with
the tree's non-default rule, which the full route had left clean::

    [INFO FLW-0971] ECO: 0 net wires removed and routed again, 235 violations

The ECO is therefore not in the flow. ``make ... ECO=1`` runs it in the
final stage of either level. Why its route reads those markers where the
full route did not, and why the buffer's nets were not counted as rerouted,
is still open.

Not done
--------

- The hold miss at ``scan_in[0]`` stays open (``signoff/pending``).
- The shift-path hold margin that would remove most of the lane's hold
  buffers.
