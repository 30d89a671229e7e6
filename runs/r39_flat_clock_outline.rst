Run 39: both levels laid out again for flat timing, the clock report and the lane's outline
===========================================================================================

Run 38's layout on the mended RTL missed three figures that the project's
own checks read (runs/r38): flat timing at the top (setup -42.3 ps, hold
-7.6 ps in function and -9.5 ps in shift), the top's clock report (port
registers 35.4 / 33.9 ps from their mean at SS / FF, fab_clk's 40.1 ps, and
127.2 ps of clock slew at TT) and the floorplan check of the routed lane
(54.2% with the taps). Run 39 mends their causes in the constraints and the
flow and lays both levels out again, in build folder b39. The RTL is
unchanged.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - miss
     - cause
     - mend
   * - Flat setup -42.3 ps on the falling ``core_rst_n`` into lane 3's
       reset synchroniser
     - The lane's view gave ``core_rst_n`` a setup check on its rising edge
       only, and that one with the lane's clock latency taken out
       (-204.9 ps), which the top's ``-ignore_clock_latency`` bound does not
       add back. The falling edge ended at no check at the lane's pin.
     - The lane's views measure every input's checks on the routed lane
       (``flow/common/views.tcl``). Each edge of each input gets the value
       that makes the top meet the lane's own slack at the pin, so a bounded
       input gets both edges against its bound.
   * - Flat setup -9.9, -8.0, -3.4, -0.5 and 0.0 ps at lane inputs (scan
       input into lane 7, credit into lane 4, SM command and request ready
       into lanes 0 and 2), flat hold -7.6 / -9.5 ps at lane inputs
     - write_timing_model measures the input checks without the lane's
       derates and at the slew of the constraints' driving cell, and writes
       one scalar. At lane 7's scan input the top delivered 140 ps of slew,
       and the derates on the lane's own clock and data paths, which flat
       timing applies, were worth about 10 to 20 ps.
     - The same measurement: the lane is timed with its constraints'
       derates and no uncertainty, each input at six slews from 10 to
       320 ps, one session per slew, and the view's setup and hold groups
       become tables over the input's slew.
   * - The top's port registers 35.4 / 33.9 ps from their mean
     - Each lane's 846 port registers spread 51.6 ps about its pin: the split
       of slow clock nets put a stage on some branches only, and the 210
       port registers behind it arrived 26 ps after the others.
     - Every branch that leaves the path from the clock port to a split net
       gets a BUFx4 at its first pin (``flow::split_slow_clock_nets``), and
       the constraints are read again after the splits, since they choose
       the input delays' reference register when read.
   * - fab_clk's port registers 40.1 ps from their mean
     - The tree builder's three levels over two clusters 370 um apart, and
       the wire buffers, leaf split and repeaters after it, gave its leaves
       0 to 2 stages more than each other: four arrival groups from 224 to
       297 ps.
     - fab_clk's early leaves are padded up to its latest
       (``flow::balance_clock_leaves``), and fab_clk enters through a buffer
       at its pin.
   * - TT clock slew 127.2 ps at a leaf buffer of spine 3
     - A BUFx24 of the tree builder drove two leaf buffers 200 um apart; the
       net drives buffers only, so neither the leaf split nor the repeaters
       reached it.
     - Upper tree nets still over 45 ps at SS with the largest driver take a
       stage for every load (``flow::split_slow_tree_nets``).
   * - Lane utilisation 54.2% with the taps
     - The staging write registers and the 45-bit totals (runs/r36) took the
       routed cells from 4,284 to 4,669 um2, and hold repair at 15 ps of
       margin put 3,509 buffers (256 um2) on the lane, most on scan paths.
     - Hold repair at the tree stage to 10 ps of margin, an ECO on the
       routed lane for what routing leaves, and the largest core that keeps
       the engine's die within 307,000 um2: 180.41 x 120.96 um (1.49:1).

Trials of the tree and view changes on run 36's placed and routed lane
(tree stage only, estimated wires, SS): all registers' spread 74.8 to
39.8 ps, port registers' 39.5 to 24.2 ps; the measured slow view against
write_timing_model's at 30 ps of slew, setup +23.9 ps and hold +17.2 ps
(medians over 383 inputs), ``core_rst_n`` 62.9 ps rising and 66.1 ps
falling. The top's tree changes on run 36's placed top, tree stage,
estimated wires: fab_clk's port registers 49.2 to 14.6 ps from their mean
at SS (36.6 to 12.0 at FF), TT clock slew 98.7 ps with 14 pins over 60 to
75.4 ps with one, the fab_clk pin's wire, which the entry buffer then takes.

The lane
--------

``make lane-final NUM_CORES=8`` from synthesis (synthesis 24,548 cells as
before), 20:36 to 21:30 UTC. The tree stage split 8 nets behind 32 buffers
and padded 29 branches beside them, then 2 nets behind 9 buffers and 10
branches; hold repair at 10 ps found 2,897 endpoints and inserted 3,826
buffers. Detailed routing ended with 0 violations (32 minutes).

Sign-off on that database (``signoff run signoff/store_lane.toml --record
-j 4``) failed slack alone: hold at FF -1.08 ps at ``u_meta0``'s
``wd_in[49]`` and -0.22 ps at ``u_data3``'s ``wd_in[27]``, the flow's own
extraction reading the same. 24 endpoints sat under 5 ps, all staging macro
inputs. The lane's final stage now runs the ECO on its routed database
(``LANE_ECO = 1``, macro inputs padded to the lane's 5 ps). Its first run
inserted 21 hold buffers and left their 42 nets unrouted, since the
incremental global route had already taken their wires and the ECO counted
only the wires it cleared; commit b9b2bfb routes every net without wires.

The rerun of the lane's final stage with that change (``make lane-final
NUM_CORES=3``) and the top's tree stage on the lane's first views (``make
top-grt NUM_CORES=10``) were running when the session ended; neither
finished, and build folder b39 did not survive to the next session. Run 40
builds both levels again from a clean checkout of b9b2bfb (runs/r40).
