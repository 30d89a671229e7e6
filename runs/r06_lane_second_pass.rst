Run 6: the lane again, with the fixes from run 5, and its RTL freeze
===================================================================

The lane was built again from synthesis with the three fixes of run 5: SRAM
clock pins hung only on ungated leaves, the constant ``hold_used[0]`` flag
gone from ``lane_intake``, and the core sized at 49.3% of the synthesised
area. ``make lane-views NUM_CORES=6`` then ``signoff run
signoff/store_lane.toml -j 6 --record``, which wrote ``runs/signoff.csv``.

The outline that follows, measured by ``scripts/check_outline.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lane die
     - 177.888 x 118.958 um (21,161 um2)
   * - lane core
     - 176.80 x 117.72 um, 1.502 to 1
   * - utilisation, placed (taps left out)
     - 51.5%
   * - utilisation, final (fillers and taps left out)
     - 53.9%
   * - engine die that follows (15 + 4 lanes + 3 x 8 + 40 by 2 x 6 + 2 lanes + 125)
     - 790.55 x 374.92 um (296,394 um2)

Stage figures::

    cts    4,212 hold buffers, 2,654 hold endpoints before repair
    grt    no overflow, 174 more hold buffers
    route  0 violations, 27.2 minutes at 6 threads

Sign-off, both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup slack, func, SS
     - +14.5 ps
     - +1.6 ps
   * - hold slack, func, SS / TT / FF
     - +10.0 / -2.5 / -11.3 ps
     - +17.4 / +8.2 / -0.26 ps
   * - clock latency, skew, port skew
     - 274, 57.7, 37.0 ps
     - 299, 51.0, 18.3 ps
   * - clock-pin slew at TT (limit 60)
     - 54.9 ps
     - 61.5 ps on two pins
   * - gate-level simulation
     - every run failed
     - all 24 runs pass
   * - RTL and equivalence
     - one register, one macro input
     - pass
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - static drop (limit 0.8%)
     - not reached
     - 0.89% VDD, 0.86% VSS
   * - power
     - not reached
     - 66.3 mW
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Three items stay open in ``signoff/pending``: hold at FF misses by 0.26 ps on
two shift paths, two clock pins reach 61.5 ps of slew at TT, and the static
drop is 0.09 points over the lane's share, at the response registers. All
three are closure work on this RTL; none calls for an RTL change.

The project's own clock report (``scripts/clock_report.tcl``) holds port
registers to 30 ps of their mean and every pin of the tree to 60 ps of slew,
which is tighter than sign-off's reading of the same limits. On run 5's lane
it failed both: the response registers in the south-west corner were 37 ps
late, behind a level-5 tree buffer that the tree builder had moved into the
macro channel, 95 um from its leaves.

RTL freeze
----------

The lane's RTL is frozen at this run. The last two RTL changes were
``hold_used[0]`` (run 5's RTL mismatch) and, earlier, the response ignored
with no read outstanding and the intake's ready counting the beat taken in
the same edge (both found by the testbench).
