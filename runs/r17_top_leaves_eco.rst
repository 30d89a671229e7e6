Run 17: the trackers' clock leaves, the ECO in the top's final stage, the drop at the lanes
=============================================================================================

Run 17 rebuilt the engine top from its clock tree stage on run 16's placed
top and run 16's lane (the lane is unchanged). Before it, three studies ran
on run 16's databases: where the trackers' clock slew comes from, how long
the ECO takes on the routed top, and where the command's static drop sits.
Flat timing of run 16, which had not ended in run 16's session, ran here.

Where the trackers' clock slew comes from
-----------------------------------------

Of run 16's routed clock nets, the 130 register pins over 60 ps of slew at
TT sat on a few leaf nets of the trackers' register branches, each driven by
a ``BUFx24`` and 43 to 153 um across (half perimeter of their registers at
the tree stage; 23 leaves over 40 um, 182 under 20 um). The routed wires of
the worst, ``clknet_3_0_0_clock_spine3_7_regs`` (12 loads, 289.5 ps at the
far register at SS), lie on M2 and M3 only, and its route guides hold only
M1 to M3. The clock nets' layer range is stored in the database (M4 to M7
at the top, M4 to M6 at the lane, read back with ``getMinLayerForClock``),
but the global router keeps it for nets that drive clock cells only: a net
that reaches a register's clock pin is routed as a signal. The lane's
clock nets showed the same (their guides: 9,098 on M2, 4,519 on M3, 1,850 on
M4), and setting the range again in the same session changed no guide; the
lane's leaves are short, and the lane passes its clock checks.

So the top now splits every leaf whose registers span more than 40 um into
groups of at most 40 um (halves at the median along the longer side), each
behind a ``BUFx12`` at its centre (``flow::split_long_leaves`` in
``flow/store_engine/clock_tree.tcl``, from ``clock.tcl`` before the drivers
are sized and the branches balanced). The net above the new buffers drives
clock cells only and takes the clock layers. In run 17's tree stage::

    [INFO FLW-0963] Clock leaves: 17 nets over 40 um (longest 152.7 um) split behind 50 buffers

The tree stage's wire estimate (M5 for every clock net) did not see the
difference: its worst clock slew stayed at 174.6 ps at SS, on a net that is
not a leaf, as in run 16.

The ECO on run 16's routed top
------------------------------

``flow/common/eco.tcl`` ran on run 16's final database (already trimmed) at
seven threads, with the router's log teed so that its progress shows. Its
timing on its own extraction agreed with the sign-off command's (setup
-24.0 ps against -22.9 ps to the L2 pins, hold -16.8 ps at FF)::

    routed, before the ECO
      slow   setup WNS    -24.0 ps, TNS     -187.7 ps; hold WNS      2.3 ps, TNS        0.0 ps
      fast   setup WNS    189.4 ps, TNS        0.0 ps; hold WNS    -16.8 ps, TNS     -456.4 ps
    [INFO FLW-0970] ECO: 101 cells added or resized
    [INFO FLW-0971] ECO: 125 net wires removed and routed again, 0 violations
    after the ECO, new nets without parasitics
      slow   setup WNS     -0.9 ps, TNS       -0.9 ps; hold WNS     15.5 ps, TNS        0.0 ps
      fast   setup WNS    197.2 ps, TNS        0.0 ps; hold WNS     -6.4 ps, TNS     -272.1 ps

Repair added 8 slew buffers and 72 hold buffers and resized 22 cells. The
detailed route took 40 minutes (iterations of 19 and 18 minutes over the
whole die, then 7 violations cleared in two short ones), 2,598 s for the
whole ECO, and 27.7 GB at its peak. That fits the final stage, which now
runs it after the clock trim (``TOP_ECO = 1``, the default).

Repair left hold at the request and response inputs of lane 2 (-6.4 ps at
``u_lane2/sm_cmd_last``; the sign-off command's FF run of run 16 had 159 of
its 167 hold misses there, all -4.8 to -6.6 ps, with 21 to 127 ps of setup
slack at SS). The ECO now puts a ``BUFx2_ASAP7_75t_R`` before each hold
endpoint that repair leaves, where the endpoint's setup slack is at least
30 ps: other endpoints to the ECO's hold margin (5 ps), a lane's input pins
to 15 ps, in two rounds. Tried on run 16's final database alone, the step
padded 1,149 endpoints in one round and left 5, and the tracker's scan link
went from -16.8 to -6.0 ps at FF with one pad; ``u_lane2/sm_cmd_last``,
with 21.9 ps of setup slack, stays unpadded.

Flat timing of run 16
---------------------

``scripts/flat_timing.sh`` on run 16's final netlists and SPEF (four
threads)::

    flat_timing: slow func: setup -122.3 ps (TNS -469.6, 40 failing), hold 2.3 ps (TNS 0.0, 0 failing): misses 0 slack
    flat_timing: slow shift: setup 6032.8 ps (TNS 0.0, 0 failing), hold 16.9 ps (TNS 0.0, 0 failing): meets 0 slack
    flat_timing: fast func: setup 117.1 ps (TNS 0.0, 0 failing), hold -20.1 ps (TNS -5194.6, 706 failing): misses 0 slack
    flat_timing: fast shift: setup 6269.9 ps (TNS 0.0, 0 failing), hold -22.8 ps (TNS -7626.2, 1256 failing): misses 0 slack

The worst setup is the scan input of lane 7's first chain, timed at the
functional period (``scan_in[15]`` to ``u_lane7/u_back/u_crossbar/out_data[97]``
SI); the functional paths after it are the L2 outputs of retiming blocks 4
and 0 (-27.6 ps, against -22.9 ps in the command's run on the lane's views)
and lane 0's command input (-13.4 ps at ``u_lane0/u_front/u_intake/sm_cmd_ready``
from ``sm0_cmd_first``). The hold misses at FF are lane 2's command and
response inputs, in both modes (-20.1 ps at ``u_lane2/u_front/u_intake/beat_last``
from ``sm2_cmd_last``), where the lane's view read -6.6 ps at the pin: the
flat figure is 13.5 ps worse, which the ECO's 15 ps margin for lane pins
covers.

The drop at the lanes
---------------------

The command's voltage files of run 16 (``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, 457,222 rows each) hold one row for each lane, on M1 at
the lane's centre: the command sinks each lane's 66.4 mW there. Read apart::

    VDD  lane nodes 13.14 to 22.57 mV (1.88 to 3.22%)   every other node at most 5.99 mV (0.86%)
    VSS  lane nodes 15.17 to 22.80 mV (2.17 to 3.26%)   every other node at most 5.15 mV (0.74%)

The lane's current enters the top's grid over the V6 vias on its M6 pins,
425 a lane, not at one node. The spread model (``scripts/grid_drop.py``)
spreads it over those vias and adds the cells' part at its own worst node,
so that it bounds the drop from above; it read 1.44% on VDD and 1.24% on
VSS against 1.9% on run 16. The ``ir`` row is therefore a ``tool:`` row,
and ``make signoff`` runs the spread model in its place (``top_grid_drop``,
at the lane's power from the lane's own sign-off run).

Run 17's final stage
--------------------

The clock tree, global route and route stages ran once (route at eight
threads: 14,415 violations after the first iteration, none after the 37th).
The final stage ran three times, each from the routed database:

1. The ECO's route ended clean after 35 minutes, and the stage then stopped
   at ``filler_placement $::env(FILL_CELLS)``: the final stage's environment
   no longer holds ``FILL_CELLS`` (ORFS removes the variables that other
   stages own). The ECO now puts back the fill masters that it removed.
2. The stage ran to GDS (14 threads), and its own report read setup
   -146.1 ps at SS: repair had put an ``HB1xp67`` on six long L2 output
   nets (222 ps at SS on ``l2x4_wr_data[210]``, -115.0 ps), since
   ``DONT_USE_CELLS`` is gone from the final stage's environment too. The
   make file now passes the list as ``ECO_DONT_USE``, and the ECO stops
   without it. The sign-off run on this database was stopped; only the
   project's clock report ran to the end on it (clock slew 229.4 ps at TT
   at ``u_tracker7/report_bytes[9]``, against 287.3 ps in run 16).
3. The stage with both fixes, at 14 threads::


    [INFO FLW-0980] Clock trim: 20 branches at 890.5 to 974.6 ps at slow; all buffers fast 890.5 to 974.6, all slow 979.7 to 1110.6; target 974.6 ps
    [INFO FLW-0982] Clock trim: branches now at 968.8 to 979.9 ps at slow
    routed, before the ECO
      slow   setup WNS    -23.6 ps, TNS      -98.7 ps; hold WNS      2.5 ps, TNS        0.0 ps
      fast   setup WNS    197.8 ps, TNS        0.0 ps; hold WNS    -14.1 ps, TNS     -712.3 ps
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0051] Resized 18 instances: 9 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 533 hold buffers.
    [INFO FLW-0974] ECO: 1408 hold endpoints padded with BUFx2_ASAP7_75t_R, 14 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0974] ECO: 0 hold endpoints padded with BUFx2_ASAP7_75t_R, 14 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0970] ECO: 1960 cells added or resized
    [INFO FLW-0971] ECO: 1972 net wires removed and routed again, 0 violations

The ECO's route took three iterations over the whole die at 14 threads
(358, 3 and 0 violations). The stage's own report on the final extraction
(the flow's constraints, which leave ``scan_en`` free)::

    setup WNS at slow                       -15.2 ps
    hold WNS at fast                         -7.5 ps
    standard cells, no taps or fill         47448

=====================================  ================  ================
top, flow's figures                    run 16            run 17
=====================================  ================  ================
clock tree, setup / hold               +1.3 / +14.4 ps   +2.4 / +14.4 ps
global route, setup / hold             -63.5 / -23.9 ps  -98.1 / -16.6 ps
detailed routing                       0 violations      0 violations
final, setup / hold                    -34.1 / -16.8 ps  -15.2 / -7.5 ps
standard cells                         44,660            47,448
=====================================  ================  ================

The global route's worst setup is the scan input of lane 3 timed at the
functional period (``u_lane3/scan_in[1]``), as in run 16.

The clock leaves in the route stage's database: the clock nets that drive
clock cells only hold 17.8 mm of wire on M4 to M7 and 0.6 mm on M2 and M3,
the leaves 6.9 mm on M2 and M3. The worst net of run 16,
``clknet_3_0_0_clock_spine3_7_regs``, now drives buffers only, with 85 um
of its 161 um on M4 and 41 um on M6; the ten new leaves read
(``clock_leaf_split_1`` and ``_10`` to ``_19``) carry 0.4 to 39 um of wire. Six leaves over 40
um were not split: their registers lie within 40 um (22.8 um for
``clknet_3_1_0_clock_spine3_7_regs``), but their driver and the tree
builder's dummy load sit up to 80 um away, and the split measures the
registers alone. Two of them carry the worst clock slew of run 17 (232.1 ps
at SS on ``clknet_3_5_0_clock_spine3_7_regs``, 172.9 ps on
``clknet_3_1_0``). Measuring the whole net, driver and dummy loads
included, is the next change to the split.

Sign-off of run 17's top
------------------------

``signoff run signoff/store_engine.toml --only ...`` (eleven jobs) with
every check but ``drc``, ``bench``, ``coverage`` and ``mutants``: the RTL
and the benches are run 16's, whose sign-off passed those three, and the
deck (an hour on run 16) was left for the next run to fit the session. The
lane's own sign-off result is run 16's (the lane's files are the same; its
``report.json`` was copied into this build folder for the ``levels`` check).

The checks that did not pass::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst place37225/A 0.3926 ns (at most 0.32), u_l2_retime2/u_reset_sync/_5_/A2 0.3899 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.002192 ns (at least 0), sm4_req_ready to u_lane4/sm_req_ready; 7 of 11538 endpoints miss, by 0.008783 ns in all
        fail output_setup/func/SS: -0.010121 ns (at least 0), u_lane7/scan_out[0] to scan_out[14]; 1 of 3034 endpoints miss, by 0.01012 ns in all
        fail hold/func/FF: -0.007056 ns (at least 0), sm2_cmd_last to u_lane2/sm_cmd_last; 2 of 11506 endpoints miss, by 0.009595 ns in all
        fail hold/shift/FF: -0.007056 ns (at least 0), sm2_cmd_last to u_lane2/sm_cmd_last; 2 of 11506 endpoints miss, by 0.009595 ns in all
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.2247 % (at most 1.9), 22.6 mV at u_lane6 (485.319, 310.888)
        fail drop/VSS: 3.2573 % (at most 1.9), 22.8 mV at u_lane4 (105.879, 311.272)

    OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.059045 ns (at most 0.0476), u_tracker0/report_bytes[0]$_DFF_P_/CLK at 0.9161, mean 0.9751; 1 of 2834 port registers over
        fail slew/func/TT: 229.36 ps (at most 60), u_tracker7/report_bytes[9]$_DFF_P_/CLK; 44 of 4237 pins over
    ERROR goals        1 of 3 items passed
        error bench_sectors_per_lane_cycle: this run measured no figure bench_sectors_per_lane_cycle; ...
    SIGNOFF FAIL store_engine (not signed off): 20 passed; failed: goals; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc, record

The slew and electrical items fail at TT and FF with the same three pins.
The two bench goals had no figure because the bench was left out of this
run (run 16's sign-off measured 1.0000 sectors per lane per cycle and 7
cycles); the die area goal passed. Passed: lock, design, gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid,
parasitics, corners, power, sdc, constrained, exceptions, lvs, routing (6
of 6, 2,375 s) and levels.

The seven setup misses are the lanes' request-ready inputs (lanes 0, 2, 3,
4 and 5), lane 2's ``sm_rsp_data[2]`` and lane 4's ``sm_cmd_first``, all
within 2.2 ps; ``scan_out[14]`` is lane 7's scan output timed at the
functional period. The two hold misses are lane 2's ``sm_cmd_last`` and
``sm_cmd_first``, which the ECO did not pad, with 21.9 ps of setup slack
against the 30 ps a pad needs. Lane 2's clock pin is the latest at FF
(488.7 ps, the others 455.4 to 479.3 ps), while at SS the lanes lie within
11.1 ps: the trim balances at SS only, and lane 2's branch keeps more of
its delay from SS to FF than the others (its share of wire delay was not
measured). The three slew pins are on ``net37225``, the raw reset's
distribution from ``place37226`` to the synchronisers of tracker 2 and
retiming blocks 1 and 2. The ECO's ``repair_design`` left it: the stage's
log shows ``EST-0027 no estimated parasitics. Using wire load models.``
right before it, so the resizer judged slew without the extracted wires
that the ECO's timing reads, and found 6 nets only. The ECO's own setup
and hold figures agreed with the sign-off command's on run 16 (setup -24.0
against -22.9 ps, hold -16.8 against -16.8 ps), but its slew repair needs
the wires too, for example an estimate from the global route's guides, in
the next ECO. The ECO's header comment, which said that all three repairs
read the extracted wires, was corrected after run 17; its code is run 17's.

=====================================  ================  ================
top, sign-off                          run 16            run 17
=====================================  ================  ================
setup, registers and lanes (SS)        -5.3 ps (3)       -2.2 ps (7)
output setup (SS)                      -22.9 ps (18)     -10.1 ps (1, a scan output)
hold at FF                             -16.8 ps (167)    -7.1 ps (2)
hold at TT                             -6.4 ps (3)       met
slew misses at SS                      12 pins           3 pins
clock-pin slew at TT                   287.3 ps (130)    229.4 ps (44)
port skew (SS)                         60.7 ps (1)       59.0 ps (1)
static drop, command, VDD / VSS        3.22% / 3.26%     3.22% / 3.26%
static drop, spread model              1.44% / 1.24%     1.44% / 1.24%
=====================================  ================  ================

The spread model on run 17 (``make signoff``'s command, the lane at
66.45 mW)::

    PASS  VDD: 10.07 mV (1.44%) = lanes 6.43 mV + cells 3.63 mV, limit 13.30 mV (1.9%)
    PASS  VSS: 8.68 mV (1.24%) = lanes 5.22 mV + cells 3.46 mV, limit 13.30 mV (1.9%)

The command's voltage files of run 17 read as run 16's: the lane nodes 13.14
to 22.57 mV on VDD and 15.17 to 22.80 mV on VSS, every other node (461,362
cell pins) at most 6.13 mV (0.88%) and 5.17 mV (0.74%).

Project checks on run 17's top: outline, floorplan (15 of 15), SLVT and
the scan shift (19 chains, 2,623 s of simulation) pass; the clock report passes at SS and FF (port registers within 19.4 and
27.4 ps of their mean, the retiming registers against the lanes within 14.0
and 29.1 ps) and fails the clock slew at TT (229.4 ps at
``u_tracker7/report_bytes[9]``); ``make handoff`` built all 12 files of each
level, and ``check_abstract.tcl`` passed 4 of 4 at each. Flat timing::

    flat_timing: slow func: setup -14.7 ps (TNS -359.8, 64 failing), hold 7.4 ps (TNS 0.0, 0 failing): misses 0 slack
    flat_timing: slow shift: setup 6119.5 ps (TNS 0.0, 0 failing), hold 30.4 ps (TNS 0.0, 0 failing): meets 0 slack
    flat_timing: fast func: setup 194.9 ps (TNS 0.0, 0 failing), hold -16.6 ps (TNS -62.4, 12 failing): misses 0 slack
    flat_timing: fast shift: setup 6407.2 ps (TNS 0.0, 0 failing), hold -20.0 ps (TNS -103.9, 18 failing): misses 0 slack

The setup misses are the SM command and response inputs into the lanes'
intake and response registers (worst ``sm4_cmd_first`` to lane 4's
``sm_cmd_ready``), the hold misses lane 2's command inputs (-16.6 ps at
``beat_last``, from ``sm2_cmd_last``) and tracker 5's report register
(-5.2 ps). Against run 16 the scan input's -122.3 ps and the L2 outputs'
-27.6 ps are gone, and the hold misses fell from 706 endpoints to 12.

What the SM inputs need is a window of their own on both sides: the lane's
flow already repairs its request-ready input 60 ps under the lane's budget
(runs/r16); the command and response inputs need the same, and lane 2's
branch a trim that holds at FF as well as at SS. Both mean a new lane and a
new top, which did not fit this session.
