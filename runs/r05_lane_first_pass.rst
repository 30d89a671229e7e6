Run 5: the lane through clock tree, routing and GDS, and its first full sign-off
================================================================================

The lane went from the placed database of run 2 through the new stages
``lane-cts``, ``lane-grt``, ``lane-route`` and ``lane-final`` at
``NUM_CORES=8``, then ``signoff run signoff/store_lane.toml -j 6`` read the
result in both modes.

Before the tree is built, the ten SRAM clock pins are taken off the clock net,
and afterwards each is hung on the nearest leaf of the register tree
(``flow/common/clocks.tcl``). Clock wires are estimated on M5 while the tree
is built and repaired. The constraints are read again on the built tree, then
setup and hold are repaired.

Stage figures, from the flow's logs (slow corner, placement or global-route
estimates)::

    cts    4,323 hold buffers (+2.9% area), 2,622 hold endpoints before repair, worst -71 ps
    grt    no overflow; M2 29.9%, M3 28.5%, M4 15.2%, M5 7.4%, M6 7.8% of resources
    grt    setup -38.0 ps on err_descriptor (the reset-gated outputs), 168 more hold buffers
    route  0 violations after the router's passes, 21.5 minutes at 8 threads
    final  GDS written, the SRAM cells empty in it (the kit ships no layout for them)

Most hold buffers sit on scan-in pins (op_table 902, walker 711, and 1,500 in
series behind them). The chains join flops on different leaves and behind
different clock gates, where the shift path from QN to SI has no common clock
path to take back from the 5% derates.

Sign-off (``build/signoff/store_lane/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +14.5 / +87.2 / +128.7 ps
   * - hold slack, func, SS / TT / FF
     - +10.0 / -2.5 / -11.3 ps
   * - worst hold path
     - ``scan_in[0]`` to ``u_back/u_response/rsp_data[18]`` SI, one endpoint
   * - clock latency, skew, port skew
     - 274 ps, 57.7 ps, 37.0 ps
   * - worst clock-pin slew
     - 54.9 ps
   * - router violations, DRC
     - 0, 0
   * - utilisation, cells and macros
     - 57.5% of the core
   * - wire length
     - 183,668 um

The estimates at global route were far from the extracted figures: setup on
the reset-gated outputs read -38 ps there and +14.5 ps at sign-off.

Three faults showed up, and all three are fixed in the next run:

- ``u_meta0``'s clock pin was hung on a leaf behind a clock gate, because the
  leaf search took any clock buffer. Gate-level simulation failed every bench
  run (``lane 0 barrier 0002 write 0: address 16c7aec109e20``), and the
  equivalence and RTL checks each reported that one macro input. The search
  now follows each candidate leaf back to the clock port through buffers only.
- The RTL check found ``u_front.u_intake.decode_used`` unmatched: synthesis
  had replaced the never-reset flag ``hold_used[0]``, which is 1 after every
  header, by a constant. The flag is gone from the RTL; dimension 0 is always
  used.
- The lane placed at 54.8% and ended at 57.5%, against 52%. The core is now
  sized at 49.3% of the synthesised area (52 x 52 / 54.8).

A hold ECO on the routed database was tried and left out. With the flow's own
extraction, the fast corner read -27.3 ps over 447 endpoints where sign-off
read -11.3 ps on one, and the incremental global route after the repair
stopped with GRT-0116. With sign-off's parasitics the same session read
-11.28 ps, so the gap is in extraction, not in the constraints.
