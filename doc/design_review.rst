Design review
=============

The table lists the faults that were found in the plan before design work
began, each with a case that fails under the plan as it then stood. Rows R1 to
R12 come from the design review of the plan, and rows S1 to S4 from a second
reading of it, and D1 from the lane's first directed runs. Rows R13 to R16
come from a review of the change after the first full pass (retiming
registers at the middle of each lane's run, the drop budget split 0.6% and
1.9%, the lane resized to 52% routed). The fix is the one
now in the specification, and the last column names the testbench run or the
flow step that shows the case handled.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The credit counter was loaded with 16 from a register, and the L2 port
       then granted its own 16, so 32 writes went out to 16 buffers. A core
       reset with writes outstanding overcounted the same way.
     - high
     - The counter starts at zero after every core reset and changes only by
       the L2 port's pulses and the lane's own reservations. Nothing loads
       it.
     - credit
   * - R2
     - A 20-cycle core reset with 30 reads and 16 unacknowledged writes
       outstanding let stale responses fill the next command's slots, stale
       acks complete or overshoot a reused slot and returning credits
       overflow the counter. Registered ready and valid outputs also stayed
       high for the edge at which the reset struck.
     - high
     - ``core_rst_n`` also resets the SM's shared-memory port and the L2
       port's credit and ack logic. The lane ignores responses, credits and
       acks in reset, its handshake outputs fall with the reset, and the
       minimum reset length covers the synchronisers, the pipelines and the
       neighbours.
     - core_reset
   * - R3
     - The SM had sent two beats of a command when a reset struck, and after
       the release the lane took beat 3 as a header. Every later command was
       two beats off.
     - high
     - ``last`` marks beat 5, and an early or a late ``last`` makes the
       command malformed. After a reset the lane waits for the start of a
       command, which S1 settles.
     - framing
   * - R4
     - A toggle crossing lost its edge when one domain was reset alone. After
       an even number of configuration writes a core reset saw no change, so
       the lanes ran on defaults while ``LANE_ENABLE`` read back the written
       value. After an odd number of error events a fabric reset replayed an
       error that had been cleared.
     - high
     - Four-phase handshakes whose flops are also cleared by the other
       domain's synchronised reset. After a reset of either domain the core
       pulls the whole configuration and holds ``sm_cmd_ready`` low until it
       lands. AHB-Lite writes to ``LANE_ENABLE`` wait while a transfer is
       pending or the core is in reset.
     - core_reset, fab_reset
   * - R5
     - Slot 0's last ack and slot 1's zero-byte operation finished in the
       same cycle. The barrier port has no ready and carried only one of them,
       so the SM waited for the other forever.
     - medium
     - A done flag per slot, one completion per lane per cycle with the
       lowest done slot first, and the slot freed when its completion is
       sent.
     - completion
   * - R6
     - In the 128-byte mode, logical sector 0 of row 2 lies in physical
       sector 1. Reading the unswizzled address and reordering the response
       wrote the wrong 32 bytes in six rows of eight, and in half the rows in
       the 64-byte mode.
     - high
     - The walker swizzles the read address, so it reads the physical sector
       that holds the logical one. The crossbar then restores the order of
       the words inside it, from a select kept for each outstanding read.
     - swizzle
   * - R7
     - The kit's ``fakeram_256x64`` model ORs a write into the stored word.
       The 513th sector reused slot 0 and read back the OR of two sectors, in
       data and in metadata, while short tests passed.
     - medium
     - The project's own model, in which a write replaces the word and the
       output is valid only in the cycle after a read, is the macro's model
       in every simulation.
     - reuse
   * - R8
     - For an fp32 tensor 100 elements wide (rows 400 bytes apart), row 1 of a
       box began 16 bytes into a global sector. Its bytes needed strobe lanes
       16 to 31 while the data sat in lanes 0 to 15.
     - medium
     - The global base, the strides, the dimension-0 origin times the element
       size and the box's dimension-0 bytes must be multiples of 32. Any
       other descriptor is malformed, flagged and completed with an error.
     - descriptor
   * - R9
     - Outstanding reads were bounded only by the 512 reserved slots, so the
       deswizzle state per read needed 512 entries (2,560 flops and a 512:1
       mux) that no estimate included.
     - medium
     - At most 32 reads outstanding per lane, with a 32-entry in-flight
       queue. Full throughput needs a shared-memory latency under the cap,
       which the interface states.
     - smem_latency
   * - R10
     - The 2,864 L2 nets cross the spine's east end. A 100 um spine has 3,645
       tracks on M4 and M6, 2,734 after the global router's derating, so the
       first global route would overflow.
     - medium
     - A spine of about 125 um and an engine outline of 787 x 373 um.
     - runs/r08, r09, r11 and r12: global routes of the top with no
       overflow (15.7%, 16.7%, 14.6% and 14.4% of the resources, 790.55 x
       374.92 um on the measured lane); in r11 the busiest spine cut (x =
       749.6 um) uses 42.4% of its M4 and 36.9% of its M6 tracks. The routed
       top of r10 (``make signoff``) has no congestion-driven miss
   * - R11
     - On a trunk fed from the west edge, the east column is about 660 um
       further along than lane 0. Balanced at SS, the wire part of that delay
       does not scale at FF, leaving lane 0's port registers about 58 ps early
       against a limit of 30 ps.
     - medium
     - A buffered trunk to the spine's centre, then branches of matched wire
       length to every lane's clock pin and to the east column, checked at SS
       and FF.
     - runs/r08 and r09 built the trunk and matched branches (858 to 877 ps
       at SS on the estimate). Not met on the routed tops of r09 and r10,
       since the routed wires do not follow the M5 estimate that the
       branches were matched on. In r10 ``scripts/clock_report.tcl`` puts the
       east column 38.5 ps from the lanes' mean at SS (27.1 ps at FF, within
       the 30 ps), and the port registers 42.8 ps (SS) and 32.0 ps (FF) from
       theirs
   * - R12
     - Four descriptors of about 630 bits, with the walker's state, muxes and
       adders, come to about 1,640 um2. That fills 65% of a 30 x 84 um walker
       column before growth, and 88% at six operations.
     - medium
     - The outline is derived at the chosen ``TRACKED_OPS``. The placer put
       the operation table and the walker in the strip east of the macro
       columns (centroids at x = 144 and 142 um in run 6) rather than above
       the metadata pair, and the lane routed clean there.
     - runs/r06: the routed lane at 51.5% placed, 53.9% final
   * - R13
     - Splitting the drop budget anew does not close VSS. The spread model
       on the denser M8 and M9 gave 1.92% on VDD and 2.28% on VSS. With the
       lane at 0.37%, the top may take 2.13% at most, and 0.37 + 2.28 = 2.65%
       is over 2.5%. VSS had 112 bumps against 128 for VDD, because its rows
       sat half a pitch off on a 380 um die.
     - high
     - Both rails get the same feed: the same bump rows, VSS columns half a
       pitch east of VDD's (128 bumps each), the same M7 straps and vias.
       The spine's M5 straps go to every 2.7 um. The top's grid is designed
       to 1.8% or less on both rails.
     - runs/r14: 128 bumps on each rail (FLW-0950); the spread model reads
       1.05% (VDD) and 0.81% (VSS) with an estimate of the cells' power. The
       command has not yet judged this grid
   * - R14
     - Sign-off sinks each lane's 66.5 mW at one point and read 6.56% and
       6.70%. The spread model changed the grid and the current model at
       once, so neither figure showed whether the grid or the model was
       short.
     - high
     - Every grid change is judged with the sign-off command as well as the
       spread model (``scripts/grid_drop.py``). The ir row becomes a
       ``tool:`` row only where the spread model passes by a clear margin and
       the drop is shown to sit at the command's sink node.
     - runs/r16: the command read 3.22% (VDD) and 3.26% (VSS) on run 14's
       grid, the spread model 1.44% and 1.24%. runs/r17: the command's
       voltage files hold one node per lane, on M1 at the lane's centre,
       where all of its drop above 0.86% (VDD) and 0.74% (VSS) sits; the
       row is a ``tool:`` row, and ``make signoff`` runs the spread model
       in its place
   * - R15
     - A tree of matched wire lengths leaves the spine's registers early by
       the lanes' internal insertion delay, and wire-matched delay does not
       track from SS to FF.
     - high
     - Each retiming block has its own clock branch, balanced against the
       lanes' pins plus their insertion delay from the lane's views, with
       delay pads of the lane tree's branch type (BUFx8). The final stage
       trims every branch again on the routed top's extracted wires, by
       swapping its own buffers from L to R cells of the same footprint,
       since neither the tree stage's nor the global route's wire estimate
       holds on the routed wires. Each block sits 70 um east of the middle
       of its lane's run, chosen from the slack measured on both halves of
       the routed run, the port's half with the east column's turn.
     - runs/r14, tree stage: each retiming block's registers within 3 ps
       of each other and the lanes with their insertion delay within +0.4
       to +2.9 ps (SS) and +7.1 to +8.8 ps (FF) of the port registers'
       mean; on the routed wires the branches moved by -52 to +30 ps and
       port skew read 54.5 ps. runs/r15: slack on both halves of each run;
       the trim on run 14's routed top brought the branches from 863.8 to
       943.5 ps to 939.7 to 958.2 ps at SS, and the sign-off clocks check
       then passed port skew at every corner; global route of the moved
       blocks at -26.7 ps against -118.0 ps. runs/r16: the rebuilt top with
       both, trimmed from 888.5 to 976.0 ps to 969.8 to 990.8 ps at SS;
       port skew 60.7 ps at one of 2,834 port registers (a tracker register,
       whose tree the trim does not reach), output setup -22.9 ps over 18
       endpoints against -118.0 ps over 489. runs/r17: trimmed from 890.5 to
       974.6 ps to 968.8 to 979.9 ps at SS, then the final stage's ECO; the
       L2 outputs meet setup, and the SM inputs' window (2.2 ps of setup at
       SS, 7.1 ps of hold at FF) and the trackers' leaves stay open in
       ``signoff/pending``. runs/r19: the spine branches' leaves padded to
       their branch's median register; on the routed and trimmed top the
       port registers lie within -7.9 to +6.3 ps of their mean at SS and
       -19.8 to +12.1 ps at FF, and the sign-off clocks check passes at
       every corner (port skew 7.9, 15.6 and 21.7 ps at SS, TT and FF, final
       stage without the ECO); lane 2, which sets the trim's target with
       only L cells, stays 30.3 ps after the port registers' mean at FF.
       runs/r33: on run 33's routed top the sign-off clocks check passes at
       every corner, and the project's clock report passes port skew at SS
       and FF (19.1 and 27.6 ps, limit 30); flat timing still misses hold
       at FF between the levels by 14.8 ps. Part of that came from the
       lane's fast view, whose clock-to-output arcs held the longest paths,
       with which the top timed hold; commit 51f90ce writes the shortest
       there (the top's own check then reads -16.4 ps where flat timing
       reads -14.8 ps), and the top is rebuilt on it (run 35, not finished)
   * - R16
     - A moved retiming block could present a write in reset, if the port's
       valid came from a synchronously reset flop.
     - medium
     - The valid gate and its reset synchroniser are part of the retiming
       block (``engine_l2_retime``), so they move with it, and the port's
       valid falls as soon as ``core_rst_n`` falls.
     - core_reset run (reset in the cycle a write is presented); gate-level
       simulation of the routed top in the sign-off run
   * - S1
     - After a reset the lane discarded beats up to the next ``last``. An SM
       that restarts cleanly sends a whole command, so the lane threw away
       the first complete command after every reset and its barrier never
       came.
     - high
     - The header beat carries ``first``, and after a reset the lane discards
       beats only until a beat with ``first``. The first command after a
       reset is executed.
     - framing
   * - S2
     - When the L2 port left reset a cycle or two before the lane, its first
       credit pulses reached a synchroniser or register that was still in
       reset and were lost for good. With all of them lost the lane could
       never write.
     - high
     - The first credit pulse comes no earlier than 8 cycles after
       ``core_rst_n`` rises. That covers one cycle of skew between the
       synchronisers, their two stages and the two credit registers.
     - credit
   * - S3
     - Whether the swizzle's row bits come from the final address or from the
       offset to ``smem_base`` was left open, and so was the base's
       alignment. The SM's writer and the lane could pick differently, and a
       base of 0x010 put every logical sector across two physical sectors.
     - high
     - Row bits are bits of the final shared-memory address (9:7 in the
       128-byte mode). A base that is not a multiple of 32 bytes is
       malformed.
     - swizzle, descriptor
   * - S4
     - The M6 tracks kept free for the cluster buses stopped at the lane
       edges. In the lane channels and the west and east columns the top was
       free to route, place pins and drop supply vias, so no bus could cross
       the engine.
     - medium
     - The bands continue through the channels and both columns to the
       engine's edges, with no top routing, pin or supply via in them, and
       are unobstructed in the lane's LEF.
     - floorplan check in CI
   * - D1
     - With credits withheld until all 512 staging slots were held, a bank
       collision recurred every few tens of sectors once credits resumed,
       because each collision delays a slot's release, and that moves the
       next response back onto the read's bank. The plan said the streams
       run without conflicts after the first collision.
     - low
     - Staging reads take their bank first, and a write that meets a read
       waits one cycle in a one-entry write register, so a read never waits
       on a collision and no gap enters the loop of slots, requests and
       responses. The rate after a full staging buffer is one write per cycle
       (1.000).
     - bench ``credit`` run (full stall at shared-memory latencies 1 to 5,
       8, 9 and 14, at least 0.99 writes per cycle judged, 1.000 measured)
