Integrating the store engine
============================

The store engine is delivered as one hard macro, ``store_engine``, which the
chip places once in each processing cluster. Inside it, eight copies of the
lane partition ``store_lane`` sit in two rows of four around a spine that
holds the completion trackers, the L2 retiming registers, the AHB-Lite block
and the clock and reset entry. Lane *i* serves SM *i* on the engine's north or
south edge and writes to L2 crossbar port *i* on its east edge. Ports,
handshakes and registers are defined in *Interfaces of the store engine*,
and the floorplan and clocking are derived in *Store engine specification*.

The outline below is the resized one: the lane's core is 180.41 x 120.96 um,
the largest that keeps the engine within its die limit, and the engine
follows from it. Where a figure can only come from a run on that outline, the
figure of the last run on the previous outline is given, with that run named.

Outline and orientation
-----------------------

The engine's die is 804.98 x 381.08 um, with its origin at the south-west
corner. The lane's die is 181.49 x 122.04 um, a 180.41 x 120.96 um core
inside a margin of 0.54 um.

.. list-table:: Engine outline
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size (um)
     - direction
   * - west column
     - 15
     - width
   * - four lanes
     - 4 x 181.49
     - width
   * - three lane channels
     - 3 x 8
     - width
   * - east column
     - 40
     - width
   * - **die width**
     - **804.98**
     -
   * - south and north margins
     - 2 x 6
     - height
   * - two lane rows
     - 2 x 122.04
     - height
   * - spine
     - 125
     - height
   * - **die height**
     - **381.08**
     -

.. list-table:: Lane placement inside the engine
   :header-rows: 1
   :widths: 30 30 20 20

   * - instances, west to east
     - x of each lane (um)
     - y (um)
     - orientation
   * - ``u_lane0`` to ``u_lane3``
     - 15.00, 204.49, 393.99, 583.48
     - 6.00
     - R0
   * - ``u_lane4`` to ``u_lane7``
     - 15.00, 204.49, 393.99, 583.48
     - 253.04
     - MX

The floorplan moves each lane by less than one routing track so that its pins
land on the top's tracks. The spine runs from y = 128.04 to 253.04 um and the
east column from x = 764.98 um to the east edge. The lane channels hold no
standard cells.

The engine may be placed R0, MX, MY or R180, but never turned by 90 degrees.
M6 is a horizontal layer, and the bands that carry the cluster buses across
the engine (below) are rows of M6 tracks. In R0 the SM ports face north and
south, the L2 ports face east toward the crossbar, and the AHB-Lite, clock and
test ports face west.

Pins
----

All signal pins are on the die edge, one free track between neighbours.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 8 38

   * - ports
     - pins
     - edge
     - layer
     - placement
   * - ``sm0_*`` to ``sm3_*``
     - 4 x 427
     - south
     - M5
     - across from the lane pin that each one feeds, within that lane's
       width
   * - ``sm4_*`` to ``sm7_*``
     - 4 x 427
     - north
     - M5
     - as for the south row
   * - ``l2x<i>_*``
     - 8 x 358
     - east
     - M4
     - spread over the whole edge outside the bands, lane by lane from the
       south: 3, 2, 1, 0, 4, 5, 6, 7
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``,
       ``scan_en``, ``test_mode``
     - 6
     - west
     - M4
     - y = 188.0 to 193.0 um, the middle of the spine
   * - ``ahb_*``
     - 82
     - west
     - M4
     - y = 130.4 to 185.2 um
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - 38
     - west
     - M4
     - y = 196.3 to 250.3 um
   * - ``VDD``, ``VSS``
     -
     - top face
     - M9
     - bumps, see `Supply`_

The SM pins of a lane go through one port buffer and about 6 um of wire to the
lane's own pins, so the chip should bring each SM's bus to the stretch of edge
in front of its lane. The L2 pins are ordered so that lanes 0 and 4, whose
buses run furthest along the spine, sit next to the spine.

Cluster-bus bands
-----------------

A third of the lanes' M6 tracks is kept free for cluster buses that cross the
engine. The free tracks form horizontal bands that line up across each lane
row and run through the channels and both columns from the west edge to the
east edge. Each lane has 12 bands of 53 tracks (3.392 um) on a 9.6 um period,
centred on the lane, which is 636 of its 1,906 M6 tracks (33.4%). The north
row is mirrored, so its bands lie at the mirrored heights.

.. list-table:: Band positions on the engine, y in um
   :header-rows: 1
   :widths: 10 45 45

   * - band
     - south row
     - north row
   * - 1
     - 12.464 to 15.856
     - 259.640 to 263.032
   * - 2
     - 22.064 to 25.456
     - 269.240 to 272.632
   * - 3
     - 31.664 to 35.056
     - 278.840 to 282.232
   * - 4
     - 41.264 to 44.656
     - 288.440 to 291.832
   * - 5
     - 50.864 to 54.256
     - 298.040 to 301.432
   * - 6
     - 60.464 to 63.856
     - 307.640 to 311.032
   * - 7
     - 70.064 to 73.456
     - 317.240 to 320.632
   * - 8
     - 79.664 to 83.056
     - 326.840 to 330.232
   * - 9
     - 89.264 to 92.656
     - 336.440 to 339.832
   * - 10
     - 98.864 to 102.256
     - 346.040 to 349.432
   * - 11
     - 108.464 to 111.856
     - 355.640 to 359.032
   * - 12
     - 118.064 to 121.456
     - 365.240 to 368.632

These positions come from the flow's band rule applied to the 122.04 um lane
at the lane origins above, so a lane row's bands move with it by less than a
track. Inside a band the engine has no M6 wire, pin, strap or via landing on
M6. The engine's LEF obstructs every layer that it uses over the whole die,
except M6 inside the bands, which stays open from the west edge to the east
edge. The chip routes the cluster buses there on M6 only, and places no via
to M6 inside a band over the engine.

``make handoff`` checks the abstract of each level against its routed
database with ``scripts/check_abstract.tcl``, and ``make
top-final-floorplan`` runs the project's floorplan check on the routed top as
CI does on the placed lane.

Supply
------

The engine has one supply, ``VDD`` and ``VSS``, and its drop is figured on
0.7 V. It is fed only through bumps on M9, which the LEF gives as pins of
``VDD`` and ``VSS``. Each net has a 16 x 16 um bump every 50 um in both
directions. Both nets use the same rows, on the 381.08 um die at y = 15.54 +
50\ *k* um (*k* = 0 to 7), and the ``VSS`` columns sit 25 um east of the
``VDD`` columns, so that both rails get the same number of bumps. The
floorplan stage logs the columns of each net (``FLW-0950``). The chip must
land a bump of the same net on every one of these pins. The engine's
drop is judged with every bump held at the supply, so the bumps, the package
and the chip's own grid come on top of the engine's share.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 14 86

   * - layer
     - straps
   * - M9, M8
     - 1.8 um wide, ``VDD`` and ``VSS`` in turn every 3.125 um, M9 vertical
       and M8 horizontal, over the whole die
   * - M7
     - 0.544 um wide in pairs every 10.8 um, landing on the lanes' M6 supply
       pins through V6 vias
   * - M6, M5
     - the spine's and columns' own straps, M6 every 5.4 um with none in a
       band, M5 every 2.7 um
   * - M1, M2
     - standard-cell rails

The static drop may be 2.5% of the supply on each rail, shared between the
lane (0.6%) and the top (1.9%, 13.3 mV), because their drops add.

.. list-table:: Current per rail in the testbench's workload run (runs/r10, previous outline), at 0.7 V
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - power (mW)
     - per copy (mA)
     - engine (mA)
   * - each lane (eight)
     - 66.49
     - 95
     - 760
   * - the top's own cells
     - 40.6
     -
     - 58
   * - **engine**
     - **572.49**
     -
     - **818**

The same current enters at ``VDD`` and leaves at ``VSS``. Sign-off counts
each staging macro at 2.5 mW, as the specification's limits set it, so the
macros' share (200 mW of the engine's) is an estimate.

Clocks
------

``core_clk`` (1.05 GHz, 952 ps) and ``fab_clk`` (250 MHz, asynchronous to it)
both enter on the west edge at the spine's centre line. A buffered trunk
carries ``core_clk`` east to the middle of the centre channel of the south
row (x = 390.42, y = 190.0 um on the resized die), and branches of matched
length go from there to each lane's clock pin, each lane's L2 retiming block,
the trackers and the crossings at the spine's centre. The final stage trims
each branch on the routed top's extracted wires by swapping its own buffers
from L to R cells of the same footprint (``flow/store_engine/clock_trim.tcl``).
``fab_clk`` clocks only the AHB-Lite block in the west column and the fabric
side of the crossings at the spine's centre.

Each copy's Liberty view holds the insertion delay from ``core_clk`` to the
registers at its corner, as the clock-tree-path arcs of the clock pin. The
top's own flow balances its tree against the lanes from the same arcs of the
lane's views, and the chip can balance its tree against the engine in the same
way.

On the routed top of run 26, after the final stage's clock trim, the lanes'
clock pins sit 682.2 to 691.2 ps after ``core_clk`` at SS and 427.4 to
454.4 ps at FF, and the L2 retiming registers are clocked 945.0 ps (SS) and
589.8 ps (FF) after it on average (the final stage's clock report; run 22,
with the tree's upper nets on M4 and M5: 718.5 to 729.0, 458.1 to 495.8,
983.0 and 625.0 ps). A lane adds its own tree from its clock
pin to its registers, 257.1 ps at SS and 160.1 ps at FF in its views (the
middle of the shortest and longest clock-tree paths).

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronisers in each domain that they clear. The chip may release them in
either order, and each may be reset alone. Both clocks must run during a
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - minimum assertion
     - also resets
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``fab_clk`` cycles, whichever is longer
       (61 ns at the functional clocks)
     - the SMs' shared-memory ports and the L2 ports' credit and ack logic,
       which the chip must reset with the same signal
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles (16 ns)
     - nothing outside the engine

After ``core_rst_n`` rises at the engine port, an SM may offer its first
command beat in the first cycle. ``sm<i>_cmd_ready`` stays low until the
configuration has crossed from the fabric side, about 20 ns later. The L2
port may send its first credit pulse no earlier than 8 ``core_clk`` cycles
after the rise, because a pulse that comes earlier can be lost in the
synchronisers and credit registers that are still in reset.

After ``fab_rst_n`` rises the configuration crosses again in the same way, and
traffic already accepted continues. What each reset alone does at every port
is listed in *Interfaces of the store engine*, section Resets.

Port budgets
------------

Budgets are external delays, counted from the mean clock arrival at the
engine's port registers. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and
each output loaded with 5 fF. The minimum delay is 0 on every port. The
setup uncertainty is 30 ps on ``core_clk`` and 120 ps on ``fab_clk``, and the
hold uncertainty 8 ps on both.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - direction
   * - ``sm<i>_cmd_valid``, ``_first``, ``_last``, ``_data``,
       ``sm<i>_req_ready``
     - core
     - 430
     - 430
     - in
   * - ``sm<i>_cmd_ready``, ``sm<i>_req_valid``, ``sm<i>_req_addr``
     - core
     - 430
     - 430
     - out
   * - ``sm<i>_rsp_*``
     - core
     - 470
     - 470
     - in
   * - ``sm<i>_bar_*``
     - core
     - 470
     - 470
     - out
   * - ``l2x<i>_wr_*``
     - core
     - 380
     - 380
     - out
   * - ``l2x<i>_credit``, ``l2x<i>_ack_*``
     - core
     - 380
     - 380
     - in
   * - ``ahb_*``
     - fabric
     - 1,600
     - 1,600
     - in and out
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - core
     - 100
     - 3,000
     - in, out
   * - ``scan_in[18]``, ``scan_out[18]``
     - fabric
     - 100
     - 3,000
     - in, out

In ``func`` the clocks run at 952 ps and 4 ns, and in ``shift`` both at 10 ns.
The resets are bounded from their ports by one ``core_clk`` period, without
clock latency, in each mode. The constraints of both modes are one committed
file, ``constraints/store_engine.sdc``, which picks the mode from
``SIGNOFF_MODE`` and sources the sign-off command's ``sdc.tcl`` for the mean
clock arrival.

Scan and test
-------------

The engine has full mux-D scan with 19 chains, each on one clock. While
``scan_en`` is low the chains carry nothing and every ``scan_out`` is held low.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - registers
   * - 2\ *i*, 2\ *i*\ +1
     - ``core_clk``
     - lane *i*
   * - 16, 17
     - ``core_clk``
     - the top's core registers
   * - 18
     - ``fab_clk``
     - the AHB-Lite block and the fabric side of the crossings

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - held
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``core_clk`` 952 ps, ``fab_clk`` 4 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both at 10 ns

``test_mode`` bypasses every reset synchroniser, so that in test the reset
ports drive the logic directly. It must be low in functional operation. The
scan flops (``SDFH``) have only an inverted output, so each flop inverts.
The hand-off's ``store_engine_scan_chains.tsv`` gives each chain's order and
the inversion of each flop, and its last row the inversion seen at
``scan_out``. The reset synchronisers'
flops keep their asynchronous reset and are on no chain, and no chain ends on
a synchroniser's first stage.

Hand-off files
--------------

``make handoff`` writes both levels under ``build/handoff/<design>/`` from
the routed databases that the flow has left in ``build/``. It runs no flow
stage, and it stops with a message when a routed database, its GDS merge log
or any output is missing, or when the merge left a cell other than the
staging macro without layout. Every timing view is written in an openroad
session of its own with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``<design>.gds``
     - the flow's final GDS (``6_final.gds``)
   * - ``<design>.lef``
     - abstract with the M6 bands open
   * - ``<design>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing views at SS, FF and TT, with the clock ports undriven,
       ``scan_en`` free and ``test_mode`` at 0. The engine's are timed on
       the lane's views of the same hand-off. Each output has one
       clock-to-output arc: the slow and typical views give the longest
       path from the registers, the fast view the shortest (from commit
       51f90ce), so that hold at FF is timed as the block behaves; setup at
       FF is then read on the shortest paths too. The arcs carry no derate.
   * - ``<design>.v``
     - the final netlist, without physical-only cells
   * - ``<design>_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the final extraction
   * - ``<design>_func.sdc``, ``<design>_shift.sdc``
     - the committed constraints that the sign-off configuration lists for
       the mode, after a line that sets ``SIGNOFF_MODE``
   * - ``<design>_scan_chains.tsv``
     - chain order and inversion

The kit's extraction rules hold a single process model, and the flow reads its
one extraction at every corner, so the three SPEF files are the same
extraction. The sign-off command extracts its own parasitics from the layout.

What was not checked
--------------------

* The lane passes the floorplan check with its 12 bands holding 636 of
  1,906 M6 tracks, and the engine's abstract from ``make handoff`` leaves its
  24 bands open from the west edge to the east edge (``check_abstract.tcl``,
  4 of 4 checks at each level on run 17, where ``make handoff`` built all 12
  files of each level).
* The current per rail comes from the runs marked; the cells' share at the
  top rests on an area-shared estimate unless the sign-off power check of
  run 16 gives it.
* The kit has no layout for ``fakeram_256x64``. Its cell in the GDS, placed
  80 times, is empty, so the chip's layout must take it from the memory
  release.
* Anything that rests on the macro's timing (218 ps clock to output, a
  typical-only view derated by 10%) is an estimate until a characterised view
  exists.
* A view's hold and setup checks at its inputs come without the block's
  on-chip variation, which the chip cannot apply to the block's own clock
  paths behind them. On run 33 flat timing of both levels read hold into
  the lanes down to -12.6 ps at FF (lane 2's ``beat_last``), where the
  view-based sign-off passed hold with +3.8 ps at worst (runs/r33); how much
  of that the missing variation accounts for was not measured.
* The sign-off command judges neither a level's Liberty against its layout
  nor whether the two levels' budgets match. The flat timing of both levels
  (``scripts/flat_timing.sh``) covers that, and the slew at the lanes'
  first cells: the lane's views gave its pins no slew limit until commit
  8a30e4d, so the command's electrical check did not see the top's slow
  edges into a lane (up to 694.6 ps at SS on run 22, against the cells'
  320 ps; runs/r26). The top's databases of run 26 and before were built
  on views without it.
* The sign-off command's drop (3.22% and 3.26%) sits at the one node where
  it sinks each lane's power, on M1 at the lane's centre; every other node
  reads at most 0.88% (``VDD``) and 0.74% (``VSS``), and the spread model,
  which feeds each lane's current in over its 425 V6 vias, reads 1.44% and
  1.24% (runs/r16, r17). Neither has been shown to stand for the chip's own
  analysis.

The engine is not signed off. Run 26 meets sign-off's setup and hold (+3.8 ps
at SS, +0.5 ps at FF) and leaves 2 pins over the slew limit at SS by up to
10.8 ps, on nets that retiming registers drive; sign-off's routing, lvs and
clocks checks pass on it. Its clock tree has 18 pins over 60 ps of slew at
TT in the project's clock report (register clock pins within 32.4 ps), and
flat timing reads a functional-mode scan path into lane 7 8.8 ps short of
setup, hold at lanes' inputs up to 13.4 ps short at FF, and up to 502.7 ps
of slew at the first cells behind 6 lane pins (runs/r26). The lane's views
carry the pins' slew limit from commit 8a30e4d; the top has not yet been
rebuilt on them.
``signoff/pending`` holds each miss with its figure and cause.
