Run 7: the lane with every sign-off item met
=============================================

Run 6 left three misses on the lane, each small:

.. list-table::
   :header-rows: 1

   * - item
     - run 6
     - cause found
   * - hold at FF
     - -0.26 ps on two shift paths
     - the flow's hold estimate reads better than sign-off's extraction
   * - clock-pin slew at TT
     - 61.5 ps on two flops
     - long leaf nets in the macro channels
   * - static drop
     - 0.89% VDD, 0.86% VSS
     - the worst points sat where rows inside the macro channels end between
       two M5 straps 5.4 um apart

A first rerun (in a scratch build, not kept) raised the lane's hold margin to
15 ps and set the M5 straps at 2.7 um. It met hold, slew and drop, and then
missed setup by 23.2 ps on four reset-gated outputs
(``u_reset_sync/stage2`` to ``err_descriptor``): the AND gates that hold
the valid and ready outputs low in reset sat at the far end of the reset's
buffer tree, which passed through two BUFx12f on the way (about 90 ps).

The lane floorplan now copies the reset's last gate (the test-mode mux) and
moves the seven output AND gates onto the copy (``FLW-0936``). The RTL is
unchanged, so the RTL and equivalence checks compare as before.

``make lane-views NUM_CORES=8`` rebuilt the lane from the floorplan, then
``signoff run signoff/store_lane.toml -j 6 --record`` wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup slack, func, SS
     - +1.6 ps
     - +26.0 ps
   * - hold slack, FF
     - -0.26 ps
     - +0.28 ps
   * - clock-pin slew at TT
     - 61.5 ps
     - 44.9 ps
   * - port skew, latency
     - 18.3, 299 ps
     - 23.7, 288 ps
   * - static drop
     - 0.89%
     - 0.37%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - power (workload)
     - 66.3 mW
     - 66.7 mW
   * - wire length
     - 183,212 um
     - 185,612 um
   * - die, utilisation
     - 21,161 um2, 54.4%
     - 21,161 um2, 54.8%

Every check passed that run, apart from the pending rows that it showed no
longer needed; they are removed. The own clock report still fails one item:
the input pin of one leaf buffer reaches 95.5 ps of slew at TT, while every
register and macro clock pin stays at or under 45.2 ps. Port registers lie
within 19.1 ps of their mean at SS and FF.

The top's first pass (run 8) ran on the views of run 6's lane, not this one.
