Run 42: the top of runs 40 and 41 through its final stage and sign-off
======================================================================

Run 41's build folder (b41) was kept: the lane of run 41 (final, views and
sign-off) and the top through its global route. Run 42 goes on from there
with the flow of 57e5a0e, and of 2320c09 for the final stage (below). Times
are UTC on 2026-12-30.

Detailed route
--------------

``make top-final NUM_CORES=14``, first try, 03:13 to 04:57. The detailed
route took 93 minutes at fourteen threads (17,163 violations after the
router's first pass, 2,454, 1,559, 46, 9, 9 and 0 after the others); the
route repair found nothing to repair, and the fill step ran.

The final stage, first try
--------------------------

The ECO read the routed top at SS setup -21.4 ps (TNS -1,325.6 ps) and FF
hold -23.2 ps, and stopped after six minutes on signal 11 in OpenROAD's
``repair_timing -setup``, at its first move, a buffer removal
(``Resizer::stitchTrees`` under ``UnbufferMove::doMove``). 2320c09 has the
top's ``eco_level.tcl`` add ``-skip_buffer_removal`` to a setup repair
without a move sequence of its own, as the top's global route stage already
does; only the top's final stage reads the file.

The final stage
---------------

``make top-final NUM_CORES=14`` again, 05:15 to 07:03 (route kept, final
stage 108 minutes). The ECO's setup repair resized 524 cells (474 by
threshold voltage) and reached +5.0 ps on its own estimate; hold repair
inserted 383 buffers and stopped with endpoints left (RSZ-0064), the worst
``u_lane6/sm_cmd_last`` at -23.2 ps; the pad step put a buffer before 838
endpoints and left 564 whose setup slack at SS was under its 30 ps floor.
1,767 cells added or resized, 129 nets routed again with 0 violations; the
slew round on the routed result found nothing. From ``eco.rpt``::

    after the ECO's route, extracted
      slow   setup WNS      0.9 ps, TNS        0.0 ps; hold WNS     15.0 ps, TNS        0.0 ps
      fast   setup WNS    207.8 ps, TNS        0.0 ps; hold WNS    -23.3 ps, TNS     -243.4 ps

and from ``final.rpt``: setup WNS +2.7 ps at SS, hold WNS -24.8 ps (TNS
-277.1 ps) at FF, 58,549 standard cells (7,526.2 um2). The core clock's
lane pins lie at 674.5 to 687.7 ps at SS and 419.1 to 441.6 ps at FF.

Sign-off
--------

``signoff run signoff/store_engine.toml --record -j 10`` (signoff 1.6d),
from 07:03, beside the scan shift and the project's checks below::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.023229 ns (at least 0), sm6_cmd_last to u_lane6/sm_cmd_last; 20 of 14309 endpoints miss, by 0.2429 ns in all
            fail hold/shift/FF: -0.023229 ns (at least 0), sm6_cmd_last to u_lane6/sm_cmd_last; 20 of 14309 endpoints miss, by 0.2429 ns in all

Setup at SS passes, +2.1 ps at ``sm3_rsp_data[151]`` into lane 3 (func).
Passed: structure, crossings, design, placement, coverage, bench, equiv,
rtl, gatesim, parasitics, mutants, electrical, corners, grid, power, lvs,
macros. The static drop stays open on its ``tool:`` row (3.2847% on VDD at
u_lane6, 3.2604% on VSS at u_lane4, at the one node where the command sinks
each lane's power). sdc, exceptions, clocks and constrained could not run::

    ERROR sdc          0 of 1 items passed, 4655 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The audit started at 07:20 and had written 49,284 rows of its facts file
when it was stopped at 08:20; the run had ten threads, beside the scan
shift, the checks below and then a CI run at four. Why it took longer than
on run 38's top was not examined, and it was not run again.
The drc and routing groups were still running when this record was
written, so the run has no verdict line here and wrote no row to
``runs/signoff.csv``.

The hold misses are the SM command inputs into the lanes (``sm<i>_cmd_last``,
``sm<i>_cmd_first``; -23.2, -21.2, -19.2, -17.5 and -17.3 ps the worst
five). Read on the worst path in ``timing/func/FF/hold.rpt``: the input
delay of 0 ps is set against a tracker register at 571.5 ps (early), the
port reaches lane 6's pin through three buffers at 608.4 ps, and the lane's
clock pin is reached at 467.5 ps (late) with the lane's hold check of
156.1 ps and 8 ps of uncertainty, 631.7 ps required. The ECO's pad step
leaves these endpoints since their setup slack at SS is under its 30 ps
floor.

The project's checks
--------------------

With the commands of ``scripts/signoff.sh``, on the same database, at four
threads beside the sign-off run.

``scripts/flat_timing.sh --out build/flat_timing --threads 4
--require-met``, 07:03 to 07:28, misses in three of four sessions::

    flat_timing: slow func: setup -11.2 ps (TNS -3705.3, 847 failing), hold 19.4 ps (TNS 0.0, 0 failing), slew 0 pins over
    flat_timing: slow shift: setup 6193.8 ps (TNS 0.0, 0 failing), hold 19.4 ps (TNS 0.0, 0 failing), slew 0 pins over
    flat_timing: fast func: setup 200.6 ps (TNS 0.0, 0 failing), hold -13.3 ps (TNS -73.7, 12 failing), slew 0 pins over
    flat_timing: fast shift: setup 6433.7 ps (TNS 0.0, 0 failing), hold -11.7 ps (TNS -55.3, 10 failing), slew 0 pins over

- The reset paths meet: the falling ``core_rst_n`` reaches every reset
  synchroniser with 100.3 ps to spare or more (the lanes' 158.7 ps; run 38:
  -42.3 ps at lane 3).
- The setup misses at SS are the SM response inputs into the lanes
  (``sm<i>_rsp_data`` to ``u_response/rsp_data``, -11.2 ps the worst, at
  lane 3). On the worst path, the input delay of 470 ps counts from a lane
  6 register at 1,053.5 ps, and the port reaches lane 3 through six hold
  buffers of the top's tree stage, one ECO pad and two hold buffers inside
  the lane. The views gave these inputs setup to spare at the flow's
  stages (final report +2.7 ps at SS with every endpoint counted); how far
  the views' setup values differ from flat timing at these pins was not
  measured.
- The hold misses at FF are the SM command inputs (``sm<i>_cmd_last``,
  ``sm<i>_cmd_first``, ``sm6_req_ready``), -13.3 ps the worst, at lane 6's
  ``beat_last``: the same endpoints as the sign-off run's, and under run
  33's 14.8 ps.

``scripts/clock_report.tcl`` fails 5 items::

    slow: FAIL  port_registers core_clk: 9600 registers on port paths, mean 1006.6 ps, 973.0 to 1031.4 (spread 58.4), furthest 33.5 ps from the mean (limit 30)
    slow: PASS  port_registers fab_clk: 48 registers on port paths, mean 219.9 ps, 215.5 to 222.3 (spread 6.8), furthest 4.5 ps from the mean (limit 30)
    slow: FAIL  branches: lane pins plus 336.6 ps of lane insertion 1011.1 to 1024.3, 2840 L2 retiming registers 973.0 to 988.9 (mean 979.8), furthest 44.4 ps from their mean 979.9 (limit 30)
    fast: FAIL  port_registers core_clk: 9600 registers on port paths, mean 626.3 ps, 586.8 to 650.7 (spread 63.8), furthest 39.5 ps from the mean (limit 30)
    fast: PASS  port_registers fab_clk: 48 registers on port paths, mean 130.4 ps, 125.9 to 133.1 (spread 7.2), furthest 4.5 ps from the mean (limit 30)
    fast: FAIL  branches: lane pins plus 202.7 ps of lane insertion 621.8 to 644.3, 2840 L2 retiming registers 586.8 to 624.5 (mean 605.1), furthest 39.1 ps from their mean 605.2 (limit 30)
    typical: FAIL  clock_slew: worst 66.6 ps over 7980 clock network pins at clock_spine3_5/A, 46.0 ps at register clock pins, 4 pins over (listed in build/clock_report/6_final_typical_slew.rpt) (limit 60)

- ``fab_clk`` now passes (run 38: 40.1 ps), and the TT clock slew is 66.6
  ps on 4 pins of the trunk and lane branches (run 38: 127.2 ps on 10).
- The top balances the lanes with the latency from the lane's views, 296.1
  ps at SS and 184.0 ps at FF (``final.rpt``), which sets the lane pins
  plus that latency within 9.2 ps of the top's port registers at SS and
  20.5 ps at FF. The report adds the lane's own port-register mean, 336.6
  and 202.7 ps, from the lane's clock report; at SS the two differ by
  40.5 ps, and the lanes' registers then sit 31 to 44 ps after the L2
  retiming registers. Why the views' latency falls short of the lane's
  port-register mean at SS was not examined.

Passed: ``scripts/check_outline.tcl`` (5 of 5; channels 7.96 to 8.01 um,
spine 125.02 um, die 804.98 x 381.08 um), ``scripts/check_floorplan.tcl``
(15 of 15), ``scripts/slvt_share.py`` (0.0% of 58,549 cells; R 47,397, L
11,152), ``scripts/reset_x.py``.

The top's scan shift (``scripts/scan_shift.py``, from 07:03, one core)
passed::

    scan_shift: PASS: 19 chains of store_engine, 5714 s

The spread drop model (``scripts/grid_drop.py`` on the run's
``power/instances.tsv`` and the lane's 68.49 mW, from 08:31, one thread)::

    PASS  VDD: 10.16 mV (1.45%) = lanes 6.70 mV + cells 3.46 mV, limit 13.30 mV (1.9%)
    PASS  VSS: 9.23 mV (1.32%) = lanes 5.72 mV + cells 3.50 mV, limit 13.30 mV (1.9%)
    grid_drop: every net within the limit

Open
----

The sign-off run's hold miss, flat timing's setup miss at the SM response
inputs and hold miss at the SM command inputs, and the clock report's
port-register and branch misses stand as misses with the figures above
(``signoff/pending``). No layout change was tried for them in this run.
