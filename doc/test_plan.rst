Test plan
=========

The store engine is verified by one self-checking testbench,
``store_engine_tb``, which drives all eight lanes of ``store_engine`` at the
engine's ports. Each lane has its own SM agent, shared-memory agent and L2
port agent, and one AHB-Lite master drives the register block on
``fab_clk``. The bench predicts every shared-memory read, every L2 write and
every barrier completion from the reference model
(``model/store_engine_ref.sv``) and compares them as they happen. The lane
partition has no bench of its own. Its sign-off runs the same bench with the
lane standing as ``dut.u_lane0``, so the lane is tested where it is placed.

Beside the engine the bench holds one more ``store_lane``, ``u_bare_lane``,
on the same clock and reset. Inside the engine the lane's outputs toward the
spine end at the top's registers, which hide part of what the lane does in a
reset (the retiming register in the east column, for example, clears its own
valid). The bare lane lets the bench see the lane's own ports, and the
bench gives it traffic only in the directed case described below.

Runs
----

Every run starts both resets, waits for the configuration to land and reads
``PARAMETERS`` for ``TRACKED_OPS``. Each run ends only when every lane is idle
and ``ERROR_STATUS`` agrees with the errors that the run provoked.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - Sustained streaming on all eight lanes in every swizzle mode, with the
       staging buffer wrapped at least twice. The rate must be at least 0.99
       sectors per lane and cycle, and the run prints it as a figure and
       gives the activity for power.
   * - ``latency``
     - Single sectors at shared-memory latencies from 1 to 28 cycles, each of
       which must leave the engine exactly 7 cycles after its response. Then
       streams at those latencies, streams of 200 to 256 sectors whose
       requests are refused in 40% of cycles (latency 3 to 10, 64 credits),
       commands of up to 40 sectors with an idle cycle between beats 30% of
       the time into a 14-cycle shared memory, and random traffic. The run
       prints the worst uncontended latency (below) as the figure
       ``latency_cycles``.
   * - ``credit``
     - Twelve credits returned 4 cycles after each write sustain full rate,
       also after a core reset in mid-traffic with stale credit pulses in the
       reset. Lanes starved at 1 to 3 credits, a grant of 255 used before any
       returns, 255 credits banked before the command arrives, and R1 (writes
       outstanding at a core reset, then a grant of 4). Then credits withheld
       until all 512 staging slots hold data, and a grant of 12 with each
       credit returned 1 to 4 cycles after its write, at shared-memory
       latencies 1 to 14. After 128 writes, in which the grant and the credit
       loop settle, the next 1,024 writes (every slot twice) must run at 0.99
       writes per cycle at least.
   * - ``core_reset``
     - A core reset alone in mid-traffic with stale responses, credits and
       acks presented during it, and commands offered in the first cycle
       after it. A reset after each of 0 to 6 beats of a command, responses
       with no read outstanding, minimum-length resets back to back and
       together with the fabric reset. Resets between edges while
       ``sm_cmd_ready``, ``sm_req_valid``, ``l2x<i>_wr_valid`` or
       ``sm_bar_valid`` is high, and while the bare lane presents a write on
       ``l2_wr_valid``. Traffic in test mode.
   * - ``fab_reset``
     - A fabric reset alone in mid-traffic, with an AHB-Lite read waiting
       through it. Core, fabric and both resets in each of 45 core cycles
       after a ``LANE_ENABLE`` write and after an error event, so that every
       phase of both handshakes is hit, and a cleared error must never
       return.
   * - ``framing``
     - Discarding up to the next ``first``, early and late ``last``, a
       ``first`` that cuts an open command and one-beat commands, first with
       a free table and then with a single free entry in each slot. With a
       single free entry, a conforming command right behind a one-beat
       command, and right behind a ``first`` with ``last`` that cuts the open
       command, must wait for a free entry and then run.
   * - ``completion``
     - Two operations of a lane done in the same cycle leave lowest slot
       first, in both slot orders (R5). Zero-byte, one-beat and malformed
       commands into an idle lane, an ack in each cycle around the total, a
       full table whose waiting header is taken in the cycle after the
       completion, a one-beat command into the last free entry with a header
       behind it, and acks out of order. Three operations waiting in the
       walker's queue at once. Every table entry taken while the acks are
       held. One operation of exactly 1 MiB and one of 1 MiB and 8 KiB, with
       every ack held until the operation's last write has left, which must
       complete only after their last ack. A core reset with writes, credits
       and acks in flight and the first credit 8 cycles after the release.
   * - ``swizzle``
     - All four swizzle modes at every row phase, with ``smem_base`` at each
       row offset (R6).
   * - ``reuse``
     - All-ones sectors and then sparse sectors through the same staging
       slots, so that a macro model that ORs writes fails (R7).
   * - ``descriptor``
     - 78 descriptor cases on every lane and in every table slot: each
       malformed rule (R8), clipping at both edges of each dimension, zero
       sizes, wrap of the global address, boxes of up to 256 elements and
       coordinates with their high bits set.
   * - ``smem_latency``
     - Shared-memory latency from 1 to 100 cycles. Full rate up to 28 cycles,
       and about 32 sectors per round trip beyond the cap of 32 outstanding
       reads (R9). Then a shared memory that stalls its requests.
   * - ``ahb``
     - Register reset values, reserved bits, writes to read-only registers,
       ERROR responses, write-one-to-clear, error reports within 8
       ``fab_clk`` cycles, back-to-back transfers, ``LANE_ENABLE`` changed in
       mid-traffic and a ``LANE_ENABLE`` write held through a core reset.

Some rules are checked in every cycle of every run. Every handshake and valid
output of the engine, and of the bare lane also ``trk_total_valid``,
``err_descriptor`` and ``err_framing``, must be low while ``core_rst_n`` is
low and already 50 ps after it falls. ``ahb_hreadyout`` must be low in a
fabric reset, ``sm<i>_cmd_ready`` low from the fifth core cycle of a fabric
reset and while the lane is disabled, and ``scan_out`` zero in functional
mode. A lane may never have more than 32 reads outstanding, issue more writes
than the credits granted since its last reset, hold back beats 1 to 5 of a
started command, or take a header with every table entry in use unless the
header cuts an open command.

Every uncontended write in every run must leave the engine at most 8 cycles
after its response. A write is uncontended when its data read was due, three
cycles after the response, with no earlier read of the lane still waiting and
a credit in the lane's counter. The earlier read is still waiting if the
previous write leaves 7 or more cycles after this response. A credit pulse
reaches the counter in time if the port sampled it no later than the
response, and the pulses so counted since the last core reset must outnumber
the lane's earlier writes. Pulses in the first 8 cycles after a core reset
are not counted, because the lane may lose them. A correct lane gives every
such write 7 cycles.

Other parameter values
----------------------

The sign-off bench builds the engine with its default ``TRACKED_OPS``.
``scripts/bench_tracked_ops.sh 6`` builds the same bench in Verilator with the
engine at ``TRACKED_OPS`` = 6 and runs ``table_depth``: ``PARAMETERS`` must
read 6, and every lane must take six commands while the L2 side holds the
acks and complete all of them once the acks flow. CI runs it as one step.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, at each level. On the RTL with the staging write
registers it catches 30 of 30 and 20 of 20 in the lane, with two more proved
equivalent. In the engine it caught 30 of 30 (one more proved equivalent) and
19 of 20 before the second case of the walker's queue in ``completion`` was
added, and 20 of 20 with it. Each survivor so far has led to a new case.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - place
     - change
     - answer
   * - ``lane_formatter``, ``l2_wr_valid = valid_q & rst_n``
     - The reset term is stuck at 1, so the lane's write valid stays high
       until the next edge after ``core_rst_n`` falls. The retiming register
       clears its own valid, so ``l2x<i>_wr_valid`` stays correct.
     - ``core_reset`` resets the bare lane between edges while its
       ``l2_wr_valid`` is high, and the port rule above fails.
   * - ``lane_op_table``, walker queue, placing a header
     - The header is not placed in the last queue position, so the third
       queued operation is never walked and never completes.
     - ``completion`` sends a six-beat command, a one-beat command and a
       third command back to back into an idle lane. The first is handed to
       the walker only after the multiplier has summed its start address, a
       few cycles after its last beat, so the third header arrives with two
       operations still queued.
   * - ``lane_op_table``, walker queue, shift of the last position
     - The last position loses its entry at every edge without a take, so
       the third queued operation is dropped.
     - ``completion`` sends a six-beat command, a header and a header that
       cuts it. Behind a one-beat command ``sm_cmd_ready`` is low for a
       cycle, and the third header then came too late to wait in the last
       position, so the case above no longer reached it.
   * - ``lane_staging``, bank B's write enable stuck at 1
     - Every cycle without a read of bank B writes it, so a slot of bank B
       is overwritten by the word meant for bank A.
     - ``credit`` fills all 512 slots with credits withheld, and the second
       write of each lane carries the wrong data.
