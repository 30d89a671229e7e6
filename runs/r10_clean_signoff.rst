Run 10: RTL freeze, and make signoff from a clean checkout
==========================================================

RTL freeze
----------

The RTL of both levels is frozen from this run on: ``rtl/`` is unchanged
since run 7's lane and run 9's top. Run 9's tree stage had put the spine's
reset synchroniser to the east column's synchronous resets at -90.2 ps,
which had seemed to call for an RTL change (the east column's registers
reset from their own synchroniser). On the routed top of run 9, with its
extracted SPEF at SS, ``report_checks -from u_core_reset_sync/*`` gives
+141.2 ps at worst (``u_error_cdc/pending[0]``) and +169.6 ps to the east
column (``u_l2_retime7/wr_valid``). The miss was the placement-stage
estimate, and no RTL change is made. No other run since the lane's freeze
has called for one, and this run's sign-off meets recovery.

The outline that follows from the measured lane (runs/r06, r07 and this
run's ``scripts/check_outline.tcl``):

- lane core 176.80 x 117.72 um (aspect 1.502), 51.5% utilisation placed and
  54.3% after routing, cells and macros over the core, taps and fillers
  left out;
- engine die 790.55 x 374.92 um (296,390 um2 in sign-off's
  ``die_area_um2``), two rows of four lanes, 8 um channels, a 125.04 um
  spine, a west column of 15.02 um and an east column of 39.98 um.

Flow changes before the run
---------------------------

- ``flow/common/scan.tcl``: each synchroniser's first stage goes just ahead
  of its second stage on the chain (``flow::pair_stages``, ``FLW-0912``).
  Run 9's placed top had four chain links from a first stage to another
  flop. The lane has no first stage on a chain, so its netlist is
  unchanged.
- ``flow/store_engine/final_pre.tcl``: the nets that share a buffer's name
  are renamed before the stock final report writes the database, DEF and
  netlist, not after its extraction, which drops the router's patches from
  the database in memory (run 9's routing and drc misses).
- ``flow/store_engine/pdn.tcl``: no rows, and so no standard cells, in the
  six lane channels (runs/r11).
- ``scripts/signoff.sh``: the lane is judged with half the cores while the
  top is built, the top's scan shift runs beside its sign-off run, and both
  sign-off runs write their figures with ``--record``.
- ``scripts/ci.sh``: an own check's pending row may name its level. The CI
  run on an earlier commit failed on this, since the lane's floorplan check
  passed and met the row of the top's floorplan miss (``lane_floorplan FAIL
  (passes, so its row in signoff/pending must go)``, 16 passed, 1 failed).

Dry runs of CI, each from a clean clone with an empty home folder: commit
aa95ade at ``CI_CORES=6``, 17 passed, 0 failed in about 32 minutes; commit
87a1117 at ``CI_CORES=4``, 17 passed, 0 failed in about 45 minutes; commit
df37d7c, after this run's records, at ``CI_CORES=6``, 17 passed, 0 failed in
about 40 minutes.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran from a fresh clone of commit 87a1117 (the flow of
commit 615ab5b, with no lane channels holding cells, runs/r11) into an
empty build folder, with ``NUM_CORES=10``. It took 3 h 50 min: the lane's
flow 31 minutes, the top's flow 98 minutes beside the lane's sign-off run,
then the top's sign-off run (67 minutes) beside its scan shift (75 minutes),
and the own checks. Verdicts (``build/signoff_logs/summary.txt``)::

    lane_flow        PASS
    lane_signoff     SIGNOFF PASS store_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    lane_scan_shift  PASS
    lane_clocks      FAIL (exit 1, see build/signoff_logs/lane_clocks.log)
    lane_outline     FAIL (exit 1, see build/signoff_logs/lane_outline.log)
    lane_slvt        PASS
    top_flow         PASS
    top_signoff      SIGNOFF FAIL store_engine (not signed off): 22 passed; failed: routing, drc, record; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    top_clocks       FAIL (exit 1, see build/signoff_logs/top_clocks.log)
    top_outline      PASS
    top_slvt         PASS
    top_scan_shift   PASS
    flat_timing      FAIL (exit 1, see build/signoff_logs/flat_timing.log)
    reset_x          PASS
    5 not passed

``lock`` had no locked copy to compare in that clone and was not applicable.
The lane is the one of run 7, rebuilt: the same SIGNOFF PASS in
both modes, power 66.49 mW in this run's workload (66.71 in run 7's).

The top, routed with the lane channels empty (run 11's change), against run
9:

====================================  ==================  ==================
figure (sign-off, SS unless noted)    run 9               run 10
====================================  ==================  ==================
setup WNS                             -1,662.5 ps         -105.0 ps
setup endpoints failing               249                 144
hold WNS at FF                        -34.5 ps            -31.9 ps
recovery                              -26.6 ps            met
slew, pins over at SS                 1,263               1,514
capacitance, pins over                34                  0
router violations (sign-off)          Min_Area and        2 M6 shorts
                                      Corner_Spacing
DRC on 608 of 3,040 windows           22,317 V1.M2.EN.2   none judged
                                      and others
static drop VDD / VSS                 6.56% / 6.70%       6.56% / 6.70%
port skew                             98.6 ps             81.4 ps
clock-pin slew at TT                  291.4 ps            162.2 ps
power                                 574.85 mW           572.49 mW
wire length                                               1,619,400 um
====================================  ==================  ==================

The flow's final report read -105.0 ps of setup and -31.9 ps of hold at FF,
the same as sign-off. The global route had read -207.8 ps with no repair
after it.

- ``routing``: the router's checker finds two M6 shorts between
  ``net33219`` and the obstruction of ``u_lane7`` at (750.547, 254.928) and
  (750.547, 258.640) um. Detailed routing ended with the same two
  violations after its 60th pass, and the flow went on. The net joins a
  repeater in the spine to one at the north edge above lane 7, and runs on
  M5 up the east edge of lane 7 with M6 jogs that start 32 nm inside the
  lane.
- ``drc`` and ``record`` fail only on their ``signoff/pending`` rows, which
  no longer fail: the deck's windows are clean now that the router's
  patches stay in the final database (commit aa95ade), and
  ``runs/signoff.csv`` holds the engine's figures. Both rows are removed.
- ``slack``: setup misses at 144 endpoints, the worst from lane 0's
  ``l2_wr_data[97]`` to ``u_l2_retime0``, the longest run along the spine.
  Hold misses at FF at 96 endpoints from lane 7's ``trk_total_bytes[11]``
  to ``u_tracker7``, and by 1.9 ps at SS.
- ``electrical``: 1,514 pins over the slew limit at SS, worst 1.615 ns at
  ``u_l2_retime0/l2x_wr_addr[2]``: long L2 nets that only a repair on the
  global route's parasitics would buffer.
- ``clocks``: port skew 81.4 ps at SS (two of 2,874 port registers over
  47.6 ps, in ``u_tracker4``), slew 162.2 ps at TT at
  ``u_tracker3/ack_bytes[2]``, 118 of 4,277 pins over 60 ps.
- ``ir``: unchanged from run 9, since the grid is. ``scripts/grid_drop.py``
  puts the lanes' own part at 20.7 mV on VDD and 26.5 mV on VSS even with
  their current spread over every via (runs/r12).

The project's own checks on this build: the top's scan shift passes for all
19 chains (4,498 s) and the lane's for both (264 s); ``check_outline.tcl``
passes on the top (die 790.55 x 374.92 um, channels 7.97 to 8.02 um, spine
125.04 um, columns 15.02 and 39.98 um) and fails the lane's utilisation at
54.3%, as listed; SLVT is 0% at both levels. ``clock_report.tcl`` on the
top: port registers 42.8 ps from their mean at SS and 32.0 ps at FF, the
east column against the lanes 38.5 ps at SS, clock-pin slew 162.2 ps at TT,
against 30, 30 and 60. On the lane it keeps its one slew miss (95.5 ps at a
leaf buffer's input at TT). ``check_floorplan.tcl`` on this run's placed top
passes all 15 checks, so the chain links that left a synchroniser's first
stage in run 9 are gone and that row is removed.

``scripts/flat_timing.sh`` on both final netlists, every lane copy with its
own SPEF::

    flat_timing: slow func: setup -107.7 ps (TNS -5289.0, 216 failing), hold -13.8 ps (TNS -103.6, 16 failing): misses 0 slack
    flat_timing: slow shift: setup 6127.5 ps (TNS 0.0, 0 failing), hold -14.6 ps (TNS -136.8, 20 failing): misses 0 slack
    flat_timing: fast func: setup 192.7 ps (TNS 0.0, 0 failing), hold -38.4 ps (TNS -6846.2, 841 failing): misses 0 slack
    flat_timing: fast shift: setup 6414.9 ps (TNS 0.0, 0 failing), hold -38.4 ps (TNS -7073.8, 827 failing): misses 0 slack

Paths that stay inside a lane meet both setup (+73.1 ps at SS) and hold
(+0.3 ps at FF). The misses are on paths between the levels: setup into
the east column (-107.7 ps at ``u_l2_retime0``) and back into the lanes'
credit counters (-103.7 ps at lane 5's ``credit_pulse``), and hold into the
trackers (-38.4 ps at ``u_tracker7``) and into the lanes' request
registers (-30.9 ps at lane 1's ``out_addr[0]``). ``reset_x.py`` passes.

Five verdicts are not passes, and each is listed in ``signoff/pending``
except the top's routing shorts, which are new in this run and now have a
row. Every check of both levels and both modes has run.
