Run 1: first synthesis and the choice of TRACKED_OPS
====================================================

The lane was synthesised at full size with the flow's settings (Yosys 0.69,
worst corner, LVT and RVT, no adder map) once for each legal value of
``TRACKED_OPS``, with ``make lane-synth TRACKED_OPS=N NUM_CORES=1``. Each value
goes to a flow variant of its own (``opsN``). The counts are the synthesised
netlist's cells, macros included, as ``synth_stat.txt`` gives them.

.. list-table::
   :header-rows: 1

   * - TRACKED_OPS
     - cells
     - area (um2, macros included)
   * - 2
     - 21,014
     - 9,980
   * - 3
     - 21,703
     - 10,111
   * - 4
     - 23,102
     - 10,308
   * - 5
     - 23,244
     - 10,426
   * - 6
     - 24,197
     - 10,600

Three tracked operations come nearest the estimate of 22,000 cells per lane
(21,703, 1.4% under), so the default of both levels is now 3. Each further
operation costs about 700 to 1,400 cells: a table entry of about 350 bits
behind seven clock gates, and a wider select into the walker. The steps are
uneven because Yosys rebalances the slot multiplexers at 4 and 5.

The ten macros take 6,880 um2 of the 10,111 um2, so the lane's cell area is
about 3,230 um2, 0.149 um2 a cell before scan and placement growth, a little
under the plan's 0.17.

The top's own logic came to 9,153 cells at its first count (store_lane as a
black box, RVT at the slow corner), under the 14,000 estimate. All of its
registers are needed by the function, so nothing was added; the estimate is
corrected instead.
