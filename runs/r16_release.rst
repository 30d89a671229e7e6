Run 16: release 1.0, both levels rebuilt and judged from a clean checkout
=========================================================================

The release run. Both levels were built from a clean clone of the release
commit's flow (the lane from its clock tree stage, the top from synthesis)
into an empty top build folder, and ``make signoff`` then ran from a clean
clone of commit 753ab8c at ``NUM_CORES=8``, keeping the stages whose inputs
had not changed. ``signoff run ... --release`` ran on each level on its
own, since the command refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Changes against runs 13 and 14:

- lane: the flow repairs the scan inputs for 30 ps more hold, and the
  request ready for 60 ps less setup and 30 ps more hold, than the lane's
  constraints ask (``flow/common/clock_post.tcl``; runs/r13 and r15). The
  constraints and the views keep the specification's budgets.
- top: the configuration and error crossings at the spine's centre, each
  retiming block 70 um east of its run's middle (runs/r15); address bits 4:0
  of the L2 write, always 0, take no register; smaller clock clusters and a
  clock buffer every 60 um for the trackers' trees; repair 30% under the slew
  and 20% under the capacitance limits; hold margin 15 ps; the clock trim on
  the routed wires in the final stage.

Lane
----

The flow met its margins (clock tree stage: setup +1.49 ps, hold +15.01 ps;
global route: +1.57 and +15.01 ps), at 51.9% routed, as in run 13. The
sign-off command with the release bars::

    SIGNOFF PASS store_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The run used a clone outside the project's shared folder, so ``lock`` had
nothing to compare; the same run from a clone beside it passed ``lock``
(2 of 2 items) and was stopped after that check to free the cores for the
top. Against run 13:

=====================================  ================  ================
lane, sign-off                         run 13            run 16
=====================================  ================  ================
setup WNS at SS                        +37.7 ps          +35.8 ps
hold WNS at FF                         -10.5 ps (1)      +7.0 ps
hold WNS at SS                         -8.1 ps (1)       +27.8 ps
clock-pin slew at TT                   52.6 ps           50.1 ps
port skew                                                23.6 ps
utilisation, routed                    51.9%             51.9% (sign-off 52.3%)
static drop                                              0.37%
power in the workload run              66.45 mW          66.45 mW
mutants                                29/30, 20/20      29/30, 20/20
=====================================  ================  ================

Top
---

The flow's own figures (SS for setup, FF for hold; the flow leaves
``scan_en`` free, so it also times the shift paths at the functional
period):

=====================================  ================  ================
top, flow's figures                    run 14            run 16
=====================================  ================  ================
placement, setup                       -96.8 ps          +3.4 ps
clock tree, setup / hold               -22.6 / -6.5 ps   +1.3 / +14.4 ps
global route, setup / hold             -118.0 / -5.7 ps  -63.5 / -23.9 ps
detailed routing                       0 violations      0 violations
final, setup / hold                                      -34.1 / -16.8 ps
standard cells                         36,860            44,660
=====================================  ================  ================

At global route, with ``scan_en`` and ``test_mode`` at 0, the worst paths
were the top's scan links into lanes 3 and 7 (-64.2 ps at
``u_lane3/scan_in[0]``), then the request ready (-8.1 ps at lane 5) and the
L2 outputs of lanes 0 and 4 (-4.0 ps). The scan links are shift paths: the
lane's view keeps its scan arcs, which the chip times in shift, so the top
times them at the functional period too, and the lane's own hold margin on
its scan inputs (above) made the lane's side of them longer. Every retiming
block kept slack on its lane's half and missed by at most 4 ps on its
port's half::

    RT 0  lane_to_reg    53.2  reg_to_lane     4.6  reg_to_port    -4.0  port_to_reg    23.5
    RT 4  lane_to_reg    38.0  reg_to_lane    81.9  reg_to_port    -2.9  port_to_reg    35.6

The clock trim in the final stage::

    [INFO FLW-0980] Clock trim: 20 branches at 888.5 to 976.0 ps at slow; all buffers fast 888.5 to 976.0, all slow 994.2 to 1107.9; target 976.0 ps
    [INFO FLW-0982] Clock trim: branches now at 969.8 to 990.8 ps at slow

The branches' means came within 21 ps, but the trackers' registers inside
the spine branches spread from 913.4 to 1061.2 ps at SS, so the top's port
registers still spread from -62.3 to +14.6 ps about their mean at SS: the
smaller clusters and the buffer spacing did not shorten the trackers' leaf
nets (the tree stage's worst clock slew was 174.6 ps at SS on the estimate,
against 180.9 ps in run 14).

Sign-off of the top
-------------------

``signoff run signoff/store_engine.toml --release`` (six jobs, from a clone
of the release commit beside the project's shared folder, so that ``lock``
compared the limits) on the routed top. The checks that failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 12 pins over; worst place27776/A 0.4632 ns (at most 0.32), u_l2_retime2/u_reset_sync/_5_/A2 0.4264 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
        fail setup/func/SS: -0.005321 ns (at least 0), sm0_req_ready to u_lane0/sm_req_ready; 3 of 11538 endpoints miss
        fail output_setup/func/SS: -0.022916 ns (at least 0), u_l2_retime4/l2x_wr_strb[8]$_DFF_P_/QN to l2x4_wr_strb[8]; 18 of 3034 endpoints miss
        fail hold/func/TT: -0.006381 ns (at least 0), u_tracker3/g_slot[0].acked[11]$_SDFF_PP0_/QN to u_l2_retime3/l2x_wr_strb[28]$_DFF_P_/SI; 3 of 11506 endpoints miss
        fail hold/func/FF: -0.016755 ns (at least 0), u_tracker2/g_slot[0].acked[2]$_SDFF_PP0_/QN to u_tracker2/g_slot[1].acked[5]$_SDFF_PP0_/SI; 167 of 11506 endpoints miss
    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.060723 ns (at most 0.0476), u_tracker0/report_bytes[0]$_DFF_P_/CLK at 0.9165, mean 0.9773; 1 of 2834 port registers over
        fail slew/func/TT: 287.31 ps (at most 60), u_tracker3/report_bytes[10]$_DFF_P_/CLK; 130 of 4237 pins over
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.2247 % (at most 1.9), 22.6 mV at u_lane6 (485.319, 310.888)
        fail drop/VSS: 3.2571 % (at most 1.9), 22.8 mV at u_lane4 (105.879, 311.272)

The shift mode failed the same slew and hold items. Passed: lock, size,
equiv, structure, crossings, design, rtl, grid, parasitics, corners,
placement, coverage, macros, bench, power, exceptions, constrained, sdc,
gatesim, lvs, routing and mutants. The deck (drc) had not ended in this run when this record was written; in the ``make signoff`` run below it passed (3 of 3 items).

=====================================  ================  ================
top, sign-off                          run 14            run 16
=====================================  ================  ================
setup, registers and lanes (SS)        -38.6 ps (8)      -5.3 ps (3)
output setup to the L2 pins (SS)       -118.0 ps (489)   -22.9 ps (18)
hold at FF                             -30.5 ps (530)    -16.8 ps (167)
slew misses at SS                      617 pins          12 pins
port skew (SS)                         54.5 ps (356)     60.7 ps (1)
clock-pin slew at TT                   145.1 ps          287.3 ps
static drop, VDD / VSS                 not run           3.22% / 3.26%
router violations                      0                 0
=====================================  ================  ================

The trackers' clock trees are the one class that got worse: their leaf
slew doubled, and the port-skew miss is one of their registers. The trim
brought the branches together, and the trackers' spread is inside their
branches, which it does not touch.

The static drop, judged by the command for the first time on this grid,
is worst at the lanes, where the command sinks each lane's 66.4 mW at one
point. The spread model (``scripts/grid_drop.py``, which spreads each lane's
current over its 425 V6 vias and takes the cells' power from this run's
``power/instances.tsv``) reads::

    PASS  VDD: 10.08 mV (1.44%) = lanes 6.43 mV + cells 3.65 mV, limit 13.30 mV (1.9%)
    PASS  VSS: 8.66 mV (1.24%) = lanes 5.22 mV + cells 3.44 mV, limit 13.30 mV (1.9%)

That is within the limit, but not by the clear margin that would make the
miss the command's: the row stays a design row, and the drop at the sink
node against the rest of the grid has not been shown.

``make signoff`` (its own ``signoff run --record`` on each level) gave::

    lane_signoff     SIGNOFF PASS store_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    top_signoff      SIGNOFF FAIL store_engine (not signed off): 23 passed; failed: routing; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

with the same slack, electrical, clocks and ir figures as above, and drc
passed. Its routing check did not run to the end: one of its router
processes was killed (exit -9) while the release run's sign-off of the same
database ran beside it on the machine's 47 GB, and the release run's routing
check passed all 6 items. The project's own checks passed at the lane (scan
shift, clocks, outline, floorplan, SLVT); at the top the scan shift passed
(19 chains, 3,327 s of simulation) and the outline passed, and the clock
report failed on the trackers' slew at TT (287.3 ps); the floorplan, SLVT,
flat timing and reset checks had not ended when this record was written.

Not done
--------

- A hold repair after the clock trim: the ECO does it, but its route did
  not fit the final stage (runs/r15).
- The trackers' clock trees: their leaf nets need a bound on wire length
  after the tree (for example ``repair_clock_nets`` with a short maximum
  length) rather than smaller clusters.
- ``make handoff`` on this run's databases (it built every file of both
  levels on run 14's).
