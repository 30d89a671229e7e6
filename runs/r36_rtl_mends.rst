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

Run 36
------

Run 36 is ``make lane-final``, ``lane-views``, ``top-grt``, ``top-route``
and ``top-final`` at eight threads for the lane and ten for the top, on
this RTL, followed by sign-off at both levels.
