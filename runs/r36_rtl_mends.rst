Run 36: six RTL faults mended at both levels, and the layout begun again
========================================================================

Six faults of the RTL and the flow were found after run 33, each by a
directed case. They change both levels, so both are laid out again from
synthesis. Run 35's build folder, which had reached the top's global route,
was lost with the build machine, and its route and final stages never ran.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - A header right after a one-beat command (``first`` and ``last``) was
       taken with no free table entry, dropped, and its command never
       completed.
     - The intake's look-ahead ready counted the entries after the beat in
       its pin register, but not the one that the beat accepted at the same
       edge takes when it carries ``last``.
     - ``sm_cmd_ready`` is low for the cycle after any beat with ``first``
       and ``last`` (``lane_intake.v``). Only malformed traffic pays it.
   * - Writes left 8 to 11 cycles after their response with a credit free
       whenever the request stream paused.
     - A metadata read yielded to the walker's metadata write on its bank,
       and the skid queue counted an entry until the formatter's pop, so
       only one or two entries lay ahead. Once none did, the data read
       waited for its metadata and then met the next response write.
     - Staging reads take their bank first on the data and metadata macros.
       A write that meets a read waits one cycle in a one-entry write
       register, and the metadata stream runs up to four slots ahead
       (``lane_read_stream.v``, ``lane_staging.v``, ``lane_meta_queue.v``).
   * - After credits were withheld until all 512 slots held data, the rate
       settled at 1 - 1/(L + 6) for odd shared-memory latencies L.
     - Each read stall on a collision became a gap in slot release, hence in
       requests, and one round trip later in the response writes, which put
       the writes back on the read's bank. The loop of slots, requests,
       responses and reads runs at one per cycle in every stage, so the gap
       never left it.
     - The same rule: a read never waits on a collision.
   * - An operation of 1 MiB or more completed before its bytes were
       acknowledged when the acks came after the credits.
     - Counts and totals of 20 bits, argued exact by bounding the bytes in
       flight by the credits, which holds only if each ack comes before its
       write's credit.
     - 45-bit totals and counts (walker, ``trk_total_bytes``, tracker), since
       the largest box writes 2^44 bytes.
   * - A ``LANE_ENABLE`` write could end OKAY unapplied, or applied in part,
       when ``core_rst_n`` fell in its last fabric cycle.
     - The AHB-Lite block qualified the write with the output of the fabric
       side's core reset synchroniser, which falls asynchronously.
     - A two-flop copy of ``core_rst_n`` on ``fab_clk`` qualifies the write
       and gives ``CONFIG_STATUS`` bit 1. The reset crossing's waiver now
       names the reset synchronisers alone.
   * - ``TRACKED_OPS`` reached only the lane.
     - The top instantiated its lanes without the parameter, and the flow
       set it on the lane's synthesis alone.
     - Both levels take it from ``STORE_TRACKED_OPS``, which
       ``TRACKED_OPS=N`` defines for both syntheses. The lanes are hardened
       blocks, so an override on their instances counts as a parameter
       override of the bench (the sign-off command's ``bench/parameters``
       item), and a top whose parameter is set alone stops at elaboration.

Each fault has a case in the testbench that fails on the earlier RTL. The
sign-off bench on the earlier RTL (``--only lock,design,bench``) failed six
runs with, for example::

    lane 1: write 75 left 9 cycles after its response at 1812, with a credit free and no read waiting (at most 8)
    0.8576 / 0.8889 / 0.9086 / 0.9335 writes per cycle at latency 1 / 3 / 5 / 9 (credit run)
    lane 0 took header 009e with all 3 operation-table entries in use and no command open
    lane 0 barrier 0005 completed after 32761 of 32768 writes and 0 acks

and ``scripts/bench_tracked_ops.sh 6`` read ``PARAMETERS 00000806`` while
each lane took 3 of 6 headers. With the mends every run passes at both
levels: throughput 1.0000 sectors per lane per cycle, worst uncontended
latency 7 cycles, 1.0000 writes per cycle after a full credit stall at
shared-memory latencies 1 to 5, 8, 9 and 14, and ``table_depth`` at 6.

For the crossing, the waiver narrowed to the reset synchronisers made the
``crossings`` check fail on the earlier RTL (9 of 10 items: the entry for
the new synchroniser matched no crossing) and pass on the new one (10 of 10).
The check does not follow a synchroniser's output into functional logic, so
it could not see the asynchronous qualifier itself.

Cost
----

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - where
   * - lane, synthesised cells
     - 21,939
     - 24,548
     - 318 write-register flops and the 2:1 selects in front of each bank's
       write data; 45-bit byte total
   * - lane, placed utilisation (check at placement)
     - 49.7%
     - 51.1%
     -
   * - top, synthesised cells (lanes excluded)
     - 10,807
     - 17,155
     - each tracker from 546 to 1,339 cells
   * - Murphi pipeline model
     - write wins the bank
     - read takes the bank, two-entry skid queue in the model; 420,008
       states, 69 s, no error
     -

The top's count is from a synthesis on views of the placed lane.

Trial lane layout
-----------------

Before the RTL was final, a trial build of the lane (the staging and intake
mends as they stood, with the 45-bit total; RTL equal to this commit's but
for comments) went from synthesis to GDS with ``make lane-final`` at eight
and six threads in about 50 minutes. Sign-off's corners, parasitics, slack,
electrical and clocks checks on it::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.952 setup_slack_ns=0.051205 hold_slack_ns=0.003822

    PASS  utilisation: routed, 52 +/- 2: 53.7%: 33464 cells 4650 um2 and 10 macros 7022 um2 over a core of 21751 um2

The write registers raise the lane to 53.7%, against 51.9% in run 16, so
the outline now has 0.3 points to spare. The hold slack of +3.8 ps at FF
leaves less than the 4 to 6 ps by which flat timing has read hold inside a
block worse than the block alone.

Run 36: the lane
----------------

``make lane-final`` at eight threads on this RTL (the trial's RTL with its
comments reworded) and the sign-off command on the result, every check but
``record``, which the run did not write::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       11 of 17 items passed
    SIGNOFF FAIL store_lane (not signed off): 29 passed; failed: record

``record`` compares the run's figures with ``runs/signoff.csv``, which still
held the earlier RTL's (``synth_cells`` 24,538 against 21,929), and passes
once a run writes them. The project's checks on the same database::

    typical: FAIL  clock_slew: worst 89.6 ps over 6901 clock network pins at clkbuf_leaf_285_core_clk_regs/A, 45.6 ps at register clock pins, 27 pins over (limit 60)
    FAIL  utilization: 54.1% of the core, routed (52 +/- 2)
    scan_shift: PASS: 2 chains of store_lane
    slvt_share: PASS: store_lane SLVT 0.0% of cells (at most 25%)

The clock slew comes from the tree's fifth level. ``clkbuf_5_0_0_core_clk_regs``
(BUFx24, the largest size) at (64.9, 23.0) um drove 13 leaf buffers as far as
(5.8, 4.0) um, and the strengthening of the drivers after the tree stopped at
91.5 ps at slow against its target of 45. A trial with the tree builder's
buffer distance at 30 um read 76.9 ps there and was stopped. Commit b82b893
splits each clock net that a driver of the largest size still leaves over the
target: its loads are halved by place into groups of at most 30 um, each
behind a BUFx12 half-way between the driver and the group, for up to three
rounds. On a trial lane built at that commit's content::

    [INFO FLW-0992] Clock nets over 45.0 ps with the largest driver: 6 split behind 21 buffers
    [INFO FLW-0962] Clock drivers, round 1: worst slew 60.6 ps at slow against 45.0, 0 drivers one size up
    [INFO FLW-0992] Clock nets over 45.0 ps with the largest driver: 2 split behind 8 buffers
    [INFO FLW-0962] Clock drivers, round 0: worst slew 43.4 ps at slow against 45.0, 0 drivers one size up

    typical: PASS  clock_slew: worst 47.3 ps over 6959 clock network pins at wire4489/A, 38.2 ps at register clock pins, 0 pins over (limit 60)
    slow: PASS  port_registers core_clk: 846 registers on port paths, mean 284.7 ps, 262.5 to 300.7 (spread 38.2), furthest 22.2 ps from the mean (limit 30)
    fast: PASS  port_registers core_clk: 846 registers on port paths, mean 170.9 ps, 155.1 to 181.3 (spread 26.1), furthest 15.8 ps from the mean (limit 30)

That trial's build folder became run 36's lane, since its stages' inputs were
those of b82b893. Its sign-off (``signoff run ... --record``) then stopped in
every check that reads the routed netlist::

    ERROR rtl          0 of 1 items passed
            error run: yosys exited with 1: .../layout/final.v:35193: ERROR: Cannot add cell `\clock_split_0' because a signal with the same name was already created at .../layout/final.v:27007.7-27007.20!
    FAIL  parasitics   0 of 3 items passed
            fail SS: 29 of 34212 loaded nets have no or partial parasitics (unrouted or open?): clock_split_0, clock_split_1, ...

and the same in structure, crossings, equiv, power, ir and gatesim, while
slack (+47.7 ps setup, +9.5 ps hold, with those nets unextracted), drc, lvs,
bench and mutants passed. The
split named each buffer's output net after the buffer, as the top's tree
script does for its own buffers. Commit 6dab5f8 names the nets apart
(``clknet_split_N`` behind ``clkbuf_split_N``), and the lane is built again
from its clock tree at that commit. The figures that this run wrote to
``runs/signoff.csv`` were not kept. Utilisation stays over the floorplan check's band, which counts
the taps (54.2%, against 53.8% in the outline check, which leaves them out as
the specification's sizing does); it is listed in ``signoff/pending``.

Run 36: the top on the first lane
---------------------------------

The top was synthesised (17,155 cells) and taken through its global route on
the first lane's views before the clock fix. The setup repair at the global
route ended at -107.2 ps on a functional-mode scan path into lane 3
(``u_lane3/scan_in[0]``, run 35: -26.1 ps into lane 7). The repair took 27
minutes, the global route had no overflow, and the top held 41,720 cells.
Its route stage was stopped after 28 minutes, since the lane's views had
changed, and the top started again from synthesis on the split lane.

Run 36: the top on the split lane
---------------------------------

On b82b893's lane views, ``make top-grt`` at eight threads ran synthesis,
placement and the tree again. The tree stage ended with setup +0.4 ps
(``u_lane1/sm_req_ready``) and hold at its 15 ps margin after repair, with
36,427 cells::

    [INFO FLW-0990] Clock leaves: 25 repeaters on 21 nets above split leaves, for loads over 60 um from their driver (farthest 154.2 um)

Its global route was stopped when the lane built again at 6dab5f8 (in a
folder of its own, since only its net names should differ) came out with
other views.

Run 36: the lane at 6dab5f8
---------------------------

``make lane-views`` at eight threads took the lane from its tree stage
(whose database differs from b82b893's only in the 29 split nets' names)
through detailed routing (0 violations after the seventh pass, about 20
minutes), the final stage and the three views. The abstract came out the same
byte for byte, but the Liberty views did not: the hold constraint of
``cfg_enable`` reads 132.9 ps in the slow view against 123.5 ps from b82b893's
lane (fast 103.1 against 96.6 ps), so the routing differs. The top's stages
read the views, so the top started again from synthesis on these views
(``make top-final`` at ten threads).

Sign-off on this lane (``signoff run signoff/store_lane.toml --record -j 4``,
35 minutes)::

    PASS  electrical   13 of 13 items passed, 390 s
    PASS  slack        42 of 42 items passed, 390 s
    PASS  clocks       10 of 10 items passed, 1556 s
    PASS  bench        15 of 15 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2015 s
    PASS  rtl          7 of 7 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2105 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS store_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... cell_area_um2=4669.3 wire_length_um=1.9363e+05 power_mw=68.488 period_ns=0.952 setup_slack_ns=0.049314 hold_slack_ns=0.008274 timed_endpoints=22512 ...

The static drop reads 0.29% on VDD and 0.33% on VSS (limit 0.6%); power in
the workload run 68.49 mW, of which the SRAMs 54.7 mW (an estimate: the
SRAM has only a typical view); the deck ran on 50 of 247 windows with no
judged marker. Hold at FF is +8.3 ps, against +3.8 ps on the first build.
The project's checks on the same database::

    typical: PASS  clock_slew: worst 47.3 ps over 6959 clock network pins at wire4489/A, 38.3 ps at register clock pins, 0 pins over (limit 60)
    slow: PASS  port_registers core_clk: 846 registers on port paths, mean 296.2 ps, 271.7 to 323.3 (spread 51.6), furthest 27.1 ps from the mean (limit 30)
    fast: PASS  port_registers core_clk: 846 registers on port paths, mean 179.0 ps, 161.5 to 197.9 (spread 36.5), furthest 19.0 ps from the mean (limit 30)
    scan_shift: PASS: 2 chains of store_lane, 300 s
    check_outline: store_lane: 2 of 2 checks pass, utilisation 53.8%, core 180.63 x 120.42 um
    FAIL  utilization: 54.2% of the core, routed (52 +/- 2)
    slvt_share: PASS: store_lane SLVT 0.0% of cells (at most 25%)

The floorplan check's utilisation stays the open row of ``signoff/pending``.

Run 36: the top on the lane at 6dab5f8
--------------------------------------

``make top-final`` on the new views: the top's synthesis came out the same
as on b82b893's views, so its floorplan and placement stood, and the stages
from the tree on ran again (the tree and global route at ten threads, route
and final at fourteen).

- Tree: setup +0.4 ps at SS, hold +12.0 ps at FF after repair, 46,435
  standard cells; port registers -28.7 to +5.6 ps about their mean at SS.
- Global route: no overflow (M2 27.5%, M4 23.4%, M6 23.4% used). The
  flow's repair ended at -0.007 ps on a tracker's scan input, and the
  project's second repair at -41.2 ps on output ports (``scan_out[6]``,
  ``l2x0_wr_data[108]``; 7 endpoints, -67.3 ps total), 49,626 cells.
- Route: 54 minutes, 0 violations after the router's passes; the route
  check found nothing to repair.
- Final stage, the ECO on the extracted routed database::

      routed, before the ECO
        slow   setup WNS    -47.1 ps, TNS     -669.9 ps; hold WNS      3.9 ps, TNS        0.0 ps
        fast   setup WNS    184.5 ps, TNS        0.0 ps; hold WNS     -4.5 ps, TNS     -123.2 ps
      after the ECO, new nets without parasitics
        slow   setup WNS      3.3 ps, TNS        0.0 ps; hold WNS     17.0 ps, TNS        0.0 ps
        fast   setup WNS    192.9 ps, TNS        0.0 ps; hold WNS      5.0 ps, TNS        0.0 ps
      [INFO FLW-0970] ECO: 2183 cells added or resized

  Setup repair resized 79 cells (69 of them to a faster threshold voltage)
  on the L2 write data outputs; hold repair inserted 508 buffers (worst
  before it -4.5 ps at tracker 5's ``report_bytes``), and the padding step
  put a BUFx2 before 1,502 hold endpoints (FLW-0974). Its first routing
  session stopped on DRT-1231 (one pin without access); the second cleared
  that pin's net and routed 179 nets again in 44 minutes, 0 violations.

- The ECO's slew round on the extracted result then read::

      after the ECO's route, extracted
        slow   setup WNS     -6.9 ps, TNS       -6.9 ps; hold WNS     17.0 ps, TNS        0.0 ps
        fast   setup WNS    195.5 ps, TNS        0.0 ps; hold WNS      4.0 ps, TNS        0.0 ps
      [INFO FLW-0986] ECO slew: 0 nets over 304.0 ps after resizing got a buffer

  and stopped the stage::

      Error: eco_post.tcl, 61 invoked "return" outside of a proc.
      [ERROR FLW-0901] the ECO's slew round on its routed result failed (see 6_1_eco_post.log): child process exited abnormally

  ``flow/common/eco_post.tcl`` runs as its session's main script, where
  ``return`` is an error; its clean case, no net over the limit, had not
  been met before (run 32's trial buffered two nets). Commit 512923e puts
  the two cases in one ``if``; run by hand on this ECO result at eight
  threads, the mended script ended without error and wrote ``clean``. The
  final stage (about 85 minutes at fourteen threads, most of it the ECO's
  routing sessions) has to run again from the routed database, since its
  scripts changed, and the top's sign-off follows it. The extracted setup
  of -6.9 ps at one endpoint is the flow's figure, not sign-off's. Timed by
  hand on the same database and parasitics (OpenSTA in OpenROAD, slow
  corner), it is ``l2x4_wr_data[170]``: retiming block 4's register drives
  the port through an ``INVx1`` with 13.7 fF of load (215.7 ps slew,
  102.3 ps), and four wire buffers, against an output delay taken from
  retiming block 0's register clock; 1,558.0 ps arrival against 1,551.0 ps
  required.

The top's tree script also names each of its buffers' output nets after
the buffer; its final stage renames every net that shares an instance's name
before extraction (``flow/store_engine/names.tcl``), so the top's netlist
does not meet the lane's fault.
