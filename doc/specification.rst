Store engine specification
==========================

The design
----------

The store engine copies tensor tiles from the shared memory of the eight SMs
of a processing cluster into global memory through the cluster's L2 crossbar.
An SM describes a box inside a tensor of up to five dimensions in a command of
six beats. The engine's lane for that SM walks the box one 32-byte sector per
cycle, reads each sector from shared memory, undoes the shared-memory swizzle,
clips the bytes that lie outside the tensor and writes the sector to L2 with a
byte strobe. When the L2 has acknowledged every byte of the operation, the lane
signals the SM's transaction barrier. The eight lanes work independently, so
at one sector per lane per cycle the engine moves 8 x 32 B x 1.05 GHz =
268.8 GB/s. The chip carries 18 engines, one per cluster.

The engine is one hardened partition, ``store_lane``, placed eight times
around the top level ``store_engine``, on ASAP7. Everything runs on
``core_clk`` (1.05 GHz, 952 ps, asynchronous to the fabric clock) except the
AHB-Lite register block, which runs on ``fab_clk`` (250 MHz). The staging
buffer was planned on four 256x128 macros per lane. That shape is no longer in
the memory release, so each lane now uses eight ``fakeram_256x64`` macros for
data, with the same 512-sector capacity and the same one-cycle read. No
pipeline stage was added, and a write still leaves the engine seven cycles
after its data arrives.

Ports, handshakes, field layouts and the register map are defined in
*Interfaces of the store engine*. This document refers to its sections by name
and does not repeat its tables. The limits named here as the specification's
are kept in ``signoff/store_lane.limits.toml`` and
``signoff/store_engine.limits.toml``.

Block diagram
-------------

A lane has a front end that turns commands into shared-memory reads, and a
back end that stages the returned sectors and issues the L2 writes. The
front end owns the operation table and therefore also the completion port.

.. list-table:: Units of a lane
   :header-rows: 1
   :widths: 20 58 22

   * - unit
     - function
     - placed in
   * - command intake
     - Takes the six beats of a command, checks framing and the descriptor
       rules, allocates an operation-table entry at the header and computes
       the start address and step constants with a pipelined multiplier.
     - SM band
   * - operation table
     - Holds ``TRACKED_OPS`` descriptors with their precomputed constants,
       barrier id and error flag, from the header until the completion is
       sent. Each entry has a clock gate.
     - column 2, above M0 and M1
   * - walker
     - Steps the oldest waiting operation one sector per cycle. Forms the
       global address, the byte span, the swizzled read address and the
       operation's byte total.
     - walker column
   * - request port
     - Reserves the next staging slot, sends the shared-memory read, writes
       the sector's metadata and pushes its swap bit into the 32-entry
       in-flight queue.
     - SM band
   * - response path
     - Response input register, deswizzle crossbar and crossbar register,
       then the staging write.
     - SM band
   * - staging buffer
     - 512 sector slots in two banks. Data macros D0 to D7, metadata macros
       M0 and M1, and a one-entry write register for each kind.
     - macro band
   * - read streams
     - The metadata stream reads up to four slots ahead into a four-entry
       skid queue. The data stream reads a slot once its data is written, its
       metadata is queued and a credit is free, then selects the bank into
       the read register.
     - channels, spine band
   * - formatter
     - Turns the span into the 32-bit strobe, forms the tag and loads the
       lane's output register.
     - spine band
   * - credit counter
     - Counts the L2 port's credit pulses and reserves one credit per data
       read.
     - spine band
   * - completion port
     - Takes the tracker's completion for a slot, drives ``sm_bar_*`` and
       frees the entry.
     - SM band
   * - reset synchroniser
     - Releases the lane's synchronous resets two edges after
       ``core_rst_n`` rises.
     - spine band, next to its pin

.. list-table:: Units of the top level
   :header-rows: 1
   :widths: 20 58 22

   * - unit
     - function
     - placed in
   * - completion tracker
     - Counts acknowledged bytes per lane and operation slot, compares them
       with the lane's reported total and returns one completion per lane per
       cycle.
     - spine
   * - L2 retiming
     - Registers each lane's write bus once more before the engine port.
     - spine or east column, 70 um east of the middle of the lane's run
   * - credit and ack registers
     - Register ``l2x<i>_credit`` and ``l2x<i>_ack_*`` on their way west to
       the lane and the tracker, in the same block as the write registers.
     - with the L2 retiming
   * - AHB-Lite block
     - ``LANE_ENABLE``, ``ERROR_STATUS``, ``CONFIG_STATUS`` and
       ``PARAMETERS`` on ``fab_clk``.
     - west column
   * - crossings
     - Four-phase handshakes that carry the configuration to ``core_clk``
       and the error events to ``fab_clk``.
     - spine, at its centre
   * - reset and clock entry
     - Top synchronisers for ``core_rst_n`` and ``fab_rst_n``, the entry of
       both clocks, and the scan ports.
     - west column

Normal operation
----------------

A command
~~~~~~~~~

The SM sends a header beat with ``first`` set and five dimension beats, the
last with ``last`` set (*Interfaces of the store engine*, section SM command
channel). The header needs a free operation-table entry. While none is free,
``sm_cmd_ready`` stays low for headers, but beats 1 to 5 of a started command
are always taken because their entry is already reserved. The intake writes
the fields into the entry as the beats arrive. Once the last product of the
multiplier has been added, the entry joins the walker's queue in command
order.

The walker takes operations in that order and steps each box in shared-memory
order, dimension 0 fastest (section Walk order and addresses). For each sector
with at least one byte inside the tensor, the request port reserves the next
staging slot, sends the read and writes the metadata (global address,
operation slot and byte span) into the metadata macro of the slot's bank. A
sector with no byte in bounds costs a walker cycle and nothing else. When the
walker has finished an operation, the lane reports its byte total to the
tracker on ``trk_total_*``. The next queued operation starts in the
following cycle without a bubble.

The shared memory returns the sectors in request order. Each response is
registered, its halves are put back in logical order, and it is written into
the data macros of its slot. The read side pairs the data of the oldest
written slot with its metadata from the skid queue, reserves a credit, reads
the slot, and the formatter issues the write. The slot is then free for the
walker again. The L2 acknowledges each write with its tag. The tracker adds
the tag's byte count to the slot's acknowledged count, and when that equals the
reported total the operation is done and its completion goes to the SM.

Latency
~~~~~~~

The SM response port goes straight to the lane, and the write leaves the
engine from the lane's retiming register, which sits a little east of the
middle of the lane's run to the east edge. While a credit is free for each
staging read, the path has seven registers.

.. list-table:: Response to write
   :header-rows: 1
   :widths: 8 36 30 26

   * - edge
     - register or macro
     - unit
     - where
   * - 1
     - response input register
     - response path
     - lane, SM band
   * - 2
     - crossbar register
     - response path
     - lane, SM band
   * - 3
     - staging write
     - data macros
     - lane, macro band
   * - 4
     - staging read (macro clocked)
     - data macros
     - lane, macro band
   * - 5
     - read register
     - read streams
     - lane, spine band
   * - 6
     - lane output register (``l2_wr_*``)
     - formatter
     - lane, spine edge
   * - 7
     - retiming register (``l2x<i>_wr_*``)
     - L2 retiming
     - top, spine or east column

The requirement is at most eight cycles. The eighth cycle belongs to the SM's
scoreboard, which counts on it, so no stage may be added to the path. The
macro read is registered in the next cycle (edge 5), because the macro's output
is valid only in that cycle.

The walker
~~~~~~~~~~

The walker must produce one address per cycle, and the address step is the
design's tightest loop. It holds the current global address, one index counter
per dimension and one wrap flag per dimension. A wrap flag says that the
dimension is at its last index of the box, and it is computed from the counters
one cycle before it is used and kept in a register. The step from one sector
to the next advances the lowest dimension whose flag is clear and restarts
every dimension below it. The address change for each of these five cases is a
constant of the operation, computed at intake. The walker keeps a candidate
next address for each case (the current address plus that step constant) in a
register. A step selects one of the five candidates as the new address, and
adds the five constants to it to form the next candidates. So the loop is the
wrap flag registers, a 5:1 select and a 49-bit add into the candidate
registers. Every term is a multiple of 32 (section Descriptor rules), so the
adds work on the 44 bits 48:5. The bounds checks and the span run beside the
adds and are registered with the sector, and they never feed the next
address. The walk of an operation ends at the sector where all five flags are
set.

Let ``span_0 = (n0 - 1) * 32`` and ``span_k = box_minus_one_k * stride_k`` for
dimensions 1 to 4, where ``n0`` is the number of sectors in a box row. The
step constants are then

* ``step_0 = 32``,
* ``step_k = stride_k - (span_0 + ... + span_{k-1})`` for k = 1 to 4,

all modulo 2^49. For example, an fp32 box of 16 x 4 elements with a row stride
of 1,024 bytes has ``n0 = 2``, so ``step_0 = 32`` and ``step_1 = 992``. The
walk goes base, base + 32, base + 1,024, base + 1,056 and so on. Dimensions at
or above ``dims`` have a box of one element, so their flags are always set and
they never step.

The start address is ``global_base + origin_0 * 2^elem_log2 + origin_1 *
stride_1 + ... + origin_4 * stride_4`` modulo 2^49, with signed origins. The
origin-times-stride products (32 x 40 bits, kept to 49) are formed by a
multiplier in the intake, which takes one dimension beat per cycle and is
pipelined so that no stage is longer than the walker's add. Its products are
summed onto the global base as they leave the pipeline. The step constants
need only the much smaller ``box_minus_one * stride`` products (8 x 40 bits),
which are formed as the beats arrive. The entry is handed to the walker only
after the last product has been added, a few cycles after beat 5. This delays
the start of a new operation and never stalls one that is being walked.

The shared-memory address of sector ``n`` is ``smem_base + 32 * n`` (18 bits).
The swizzle changes only bits 6:4 (section Swizzle), so bits 6:5 of the read
address are the logical ones XORed with the row bits for the mode, and the
logical sector's two 16-byte halves are exchanged in the physical sector when
bit 7 of its logical address is set in modes 1 to 3. The crossbar's select
therefore reduces to one bit per read, which the request port pushes into the
32-entry in-flight queue. The crossbar takes the eight 32-bit bank words of the
response and, when the bit is set, exchanges words 0 to 3 with words 4 to 7.
The read address already names the one physical sector that holds the logical
sector, so the exchange of halves is all that is left. For example, in the
128-byte mode the logical sector at 0x100 is read at 0x120 unchanged, and the
one at 0x180 is read at 0x1A0 with its halves exchanged.

Outstanding reads are capped at 32, which bounds the in-flight queue and
leaves full throughput for any shared-memory latency up to 28 cycles (section
Shared-memory read port). A read is sent only for a staging slot that has
been reserved, so a response always has a place to go.

The staging buffer
~~~~~~~~~~~~~~~~~~

The buffer holds 512 sectors. Slot ``s`` lives in bank ``s[0]`` at word
``s[8:1]`` of each of that bank's macros.

.. list-table:: Staging banks
   :header-rows: 1
   :widths: 16 30 30 24

   * - bank
     - slots
     - data
     - metadata
   * - A
     - even (``s[0]`` = 0)
     - D0 to D3, macro D\ *k* holding sector bits 64\ *k*\ +63 to 64\ *k*
     - M0
   * - B
     - odd (``s[0]`` = 1)
     - D4 to D7, macro D\ *k* holding sector bits 64(\ *k*-4)+63 to
       64(\ *k*-4)
     - M1

So D0 and D4 hold the same 64 bits of the sector for even and odd slots, and
the same holds for D1 and D5, D2 and D6, D3 and D7. The read data of D\ *k*
and D\ *k*\ +4 pass a 2:1 bank select straight into the read register.

A metadata word holds the sector's 49-bit global address, its 3-bit
operation slot and its byte span as a 5-bit first and a 5-bit last byte, 62
bits of the macro's 64. Bits 4:0 of the address are always zero, so they need
not be stored. The formatter forms the write's byte count, last - first + 1,
for the tag.

Each macro is single ported, so a bank can do one read or one write per cycle.
Data is written at response time and metadata at request time, so each kind
of macro sees one write stream and one read stream, each with a pointer
of its own. The rule is the same for both. A read always takes its bank. A
write that wants the bank of the read in that cycle is kept in a one-entry
write register (the 256-bit data word or the 62-bit metadata word) and written
from there in the next cycle. The read of that next cycle, if there is one, is
of the following slot and so in the other bank, which leaves the held write's
bank free. The next write is in the other bank too. It is written at once if no
read takes that bank, and otherwise it is held in turn, so one entry is
enough and a cycle can carry two writes, one per bank.

For example, writes arrive for slots 10, 11 and 12 in cycles t, t+1 and t+2
while slots 8, 9 and 10 are read. Slots 8 and 10 are both in bank A, so slot
10 is held at t and written at t+1, beside the read of slot 9 in bank B. Slot
11 is held at t+1 behind that read and written at t+2, beside the read of
slot 10 in bank A, and so on. Every write lands one cycle late and neither
stream loses a cycle. A write is held only behind a read that is at least two
slots older, so the hold never delays a read. In the uncontended case of the
latency table the read of a slot follows its write by one cycle, so it is
always in the other bank from the next write. The read streams count the
writes that have reached the macros, in slot order, and the response path
counts the responses that arrive.

The metadata stream reads ahead of the data stream into a four-entry skid
queue, which hides its one-cycle read. Slot ``s`` always uses entry ``s[1:0]``.
A metadata read fills its entry at the end of the next cycle, and the
formatter takes an entry at the end of the second cycle after the data read
of its slot. So the metadata of slot ``m`` may be read once the data read of
slot ``m`` - 4 has been issued in an earlier cycle, and the stream runs up to
four slots ahead. The data stream reads slot ``r`` only when its data has been
written into the macros, its metadata is in the queue or being read, and a
credit is free.
Nothing after the data read can stall, so the read register, the formatter
and the retiming register need no back-pressure.

The staging contents are never cleared. A slot is read exactly once after
each write, and all pointers restart on a core reset.

The macro
~~~~~~~~~

The macro is ``fakeram_256x64`` from the ASAP7 kit, 16.72 x 42 um, with all
signal pins on its left edge on M4 and its supply on M4 stripes across it. It
obstructs M1 to M4 over its whole area. A read is clocked at one edge and its
data is valid 218 ps after it. The kit gives that figure only in a typical
view, so sign-off derates it by 10% at all corners (240 ps), and any timing
that rests on the macro is an estimate until a characterised view exists. Its
inputs need 50 ps of setup and of hold.

The kit's behavioural model ORs a write into the old word, which would hide
any bug in slot reuse until a slot is written twice. The project uses its
model, ``model/fakeram_256x64.v``, in all simulations. A write replaces the
word, and the output is defined only in the cycle after a read, so a design
that samples the output late or relies on it holding is caught. The flow
removes the 256x128 views from the kit's macro list, so any instance of that
shape fails to link.

Credits
~~~~~~~

Each lane has an 8-bit credit counter that starts at zero after each core
reset and changes only by the L2 port's pulses and the lane's use of them. No
register loads it. The L2 port grants its buffer depth as pulses
after reset and returns one pulse for each write it drains (section L2 write
link). The lane takes a credit when it issues the data read of a slot, not at
the formatter, so a write does not wait once its read has started.

Counting from the reservation at edge 4, the write is at the engine port after
edge 7 and sampled by the L2 port at edge 8. A credit returned in the next
cycle is registered at the east edge at edge 9 and at the lane's pin at edge
10, and the counter holds it after edge 11. The credit can be taken again for
the read at edge 12, eight cycles after it was first taken. A depth of eight
would just sustain one write per cycle. The interface asks the L2 port for a
depth of at least 12, which leaves four cycles of margin for an L2 port that
takes longer than a cycle to return a credit.

The first credit pulse after a reset must come no earlier than 8 cycles after
``core_rst_n`` rises at the engine port (section Resets). The lane's and the
top's synchronisers can release one cycle apart, each takes two edges, and the
pulse passes two registers on its way to the counter. Even if these were
released one after another, 1 + 2 + 2 = 5 cycles would pass before each
register on the path is out of reset, and the rule adds three cycles of margin
to that.

Tracker and completions
~~~~~~~~~~~~~~~~~~~~~~~

The tracker keeps, for each lane and operation slot, a 45-bit acknowledged
byte count, the 45-bit total once the lane has reported it, and a done flag.
An ack adds its tag's byte count (1 to 32) to the count of the slot in its
tag, and the tracker takes up to eight acks per cycle, one per lane. When the
total has been reported and the count equals it, the done flag is set.

The count is wide enough for a whole operation, because nothing bounds the
bytes that have been written but not yet acknowledged. The 255 credits bound
the writes that the L2 port holds, not its acks. The port returns a write's
credit when it drains the write and may send the ack much later, so a lane can
write an entire operation before its first ack arrives. The largest operation
is a box of 256 elements in each of five dimensions with 16-byte elements,
256^5 x 16 = 2^44 bytes, so the walker's total, ``trk_total_bytes`` and the
tracker's count and total have 45 bits and never wrap. The count then equals
the total only when every byte has been acknowledged, and because the L2 port
acks only writes that it received, it never passes the total. For example, an
operation of exactly 1 MiB whose acks are all held until its last write has
left reports its total while the count is still 0. A count kept modulo 2^20
would match there and complete the operation before any byte was
acknowledged.

A lane sends at most one completion per cycle, and its ``sm_bar_*`` port has
no ready. When several of its slots are done in the same cycle the tracker
passes them one per cycle, lowest slot first, and clears each slot's counts
and flag as it sends it. The lane registers the completion onto ``sm_bar_*``
and frees the table entry in the same cycle. The entry can be allocated to a
new header in the next cycle, and because it is freed only after its last
ack has been counted, an ack cannot land on a reused slot. An operation
with no byte in bounds, and a malformed one, report a total of 0 and complete
as soon as the tracker has seen it. The lane sets ``sm_bar_error`` for a
malformed operation from the flag in its table.

The rules that the testbench and the protocol models (``make model``) hold the
design to are these:

* Ownership. A slot has one operation at a time, and no ack is counted
  against a slot that has been allocated again.
* Data. An operation completes when all its bytes are acknowledged and not
  before, and its count never passes its total.
* Order. Writes of one lane leave in walk order, and a lane's completions
  leave one per cycle, lowest slot first among those done together.
* Credits. A lane has no more writes outstanding than it was granted, and
  no credit is lost or counted twice across a reset.
* Progress. Every operation completes while the L2 port keeps acking and
  granting.

Configuration and error crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration (the eight ``LANE_ENABLE`` bits) crosses from ``fab_clk`` to
``core_clk`` by a four-phase handshake. The fabric side holds the data stable
and raises a request, the core side sees it through a two-flop synchroniser,
captures the data and raises an acknowledge, and both then return to zero in
the same way before the next transfer. A toggle scheme was rejected because a
reset of one side alone loses or invents an edge. Each side's handshake flops
are cleared by that side's reset and also by a synchronised copy of the other
domain's reset, so a reset of either domain leaves both sides at rest.

After a reset of either domain, the core side drops its copy of the
configuration (``cfg_valid`` low), and the whole configuration is sent again
through the same handshake as soon as both domains are out of reset. The
fabric side starts that transfer after its reset and after it sees
the core reset end. Until the configuration has arrived, each lane holds
``sm_cmd_ready`` low. It can rise at most 6 ``core_clk`` cycles after a
``LANE_ENABLE`` write ends, and at most 4 ``fab_clk`` and 6 ``core_clk``
cycles after the later of the two resets rises. On the AHB-Lite side, a
write to ``LANE_ENABLE`` is held with wait states while a transfer is pending
or the core domain is in reset, and ``CONFIG_STATUS`` shows both conditions.
The core reset reaches that qualifier and ``CONFIG_STATUS`` bit 1 through a
two-flop synchroniser of its own on ``fab_clk``, so it changes at the second
or third ``fab_clk`` edge after ``core_rst_n`` does, and every register of the
write sees the same value. The reset synchroniser that clears the
crossing flops asserts asynchronously, which is right for a reset, but as a
qualifier it could reach some of the write's registers before an edge and the
rest after it, so that a write ends OKAY and is lost or taken in part. A write
taken in the cycles before the synchronised copy rises is not lost either,
because the crossing sends the whole configuration again after the reset.

Error events cross the other way by the same kind of handshake. The lanes'
one-cycle ``err_descriptor`` and ``err_framing`` events are collected into a
16-bit pending set on the core side, which goes out whole in the next transfer
and is ORed into ``ERROR_STATUS``. An idle crossing delivers an event in about
four ``fab_clk`` cycles, inside the interface's bound of eight. Because a
fabric reset also clears the core side's handshake, a fabric reset alone can
never replay an error that was cleared before it.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchroniser in each domain that they clear. ``core_rst_n`` has one
synchroniser in each lane and one in the top, and ``fab_rst_n`` one in the
west column. All other registers use synchronous resets from their local
synchroniser, because ASAP7's scan flops have no asynchronous reset. The
handshake and valid outputs are ANDed with the synchronised reset after their
register, so they fall as soon as the reset is asserted, and no port accepts
a transfer while the logic behind it is in reset.

What each reset alone does at the ports is listed in *Interfaces of the store
engine*, section Resets. Inside the engine it works as follows.

* ``core_rst_n`` clears the lanes (intake, table, walker, in-flight queue,
  staging pointers, skid queue, credit counter), the tracker, the east-edge
  registers and the core side of both crossings. Its ``fab_clk`` copy clears
  the fabric side of both crossings, and a second copy, taken through a
  two-flop synchroniser, sets ``CONFIG_STATUS`` bit 1 and holds
  ``LANE_ENABLE`` writes. The AHB-Lite registers keep their values. The SM
  and the L2 port are reset by the same signal, so nothing that was in flight
  is wanted afterwards.
* ``fab_rst_n`` clears the AHB-Lite registers and the fabric side of both
  crossings. Its ``core_clk`` copy clears the core side of both crossings,
  which drops ``cfg_valid`` and holds ``sm_cmd_ready`` low until the reset
  values have been sent again. Lanes, tracker and traffic carry on.

A reset must be long enough that each stale transfer has arrived while the
logic behind its port is still in reset, and that each synchroniser and
handshake flop it clears has seen at least one clock edge in reset. The
interface sets the minimum lengths. They come from these counts.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 52 30

   * - reset
     - what must be covered
     - cycles
   * - ``core_rst_n``, core part
     - The shared memory's response pipeline, which holds a response for
       under 32 cycles. The L2 port's credit and ack pipelines, taken as no
       deeper. One cycle for the raw reset to reach all synchronisers.
     - 33 needed, 64 required
   * - ``core_rst_n``, fabric part
     - The ``fab_clk`` copy of the core reset. One partial cycle at
       assertion, two edges to flush the crossing's synchronisers, which
       have no reset, and one edge with the synchronous reset applied.
     - 4 ``fab_clk``
   * - ``fab_rst_n``
     - The same count for the fabric synchroniser, the AHB-Lite block and
       the core side's view of the fabric reset. The core side needs only
       two ``core_clk`` edges, which 4 ``fab_clk`` cycles cover many times.
     - 4 ``fab_clk``

The core part is 64 cycles, about twice the count, because the engine cannot
check the depth of its neighbours' pipelines. ``core_rst_n`` must meet both
parts, whichever is longer in time. At the functional clocks the core part
decides (61 ns against 16 ns). Stale responses, credits and acks that arrive
during the reset are ignored at the lane's pins and the east-edge registers.
After the release the lane needs no settling time, and the SM may
offer its first beat in the first cycle after ``core_rst_n`` rises. Both
clocks must run during a reset.

Errors
------

Framing
~~~~~~~

The framing rules are in *Interfaces of the store engine*, section Framing.
The header carries ``first`` so that a lane can find the start of a command
without counting beats. After a reset the lane discards beats until one with
``first``. An SM that was reset with the engine starts with a header, so the
first command after a reset is executed. The earlier rule, discarding up
to the next ``last``, threw that command away because ``last`` only marks the
end of one. A ``first`` in the middle of a command closes the open command as
malformed. An early or a late ``last`` makes a command malformed, and after a
late one the lane again waits for ``first``. A malformed command writes
nothing and completes with ``sm_bar_error`` set and the barrier id of its
header, so the SM does not wait on it. Each discarded beat and malformed
command raises ``err_framing``.

Descriptors
~~~~~~~~~~~

A well-framed command is still malformed if it breaks a rule of section
Descriptor rules. These rules make each global sector of the walk line up
with exactly one shared-memory sector, so that a sector's bytes sit in the
same lanes of the strobe as in the read. Without them an fp32 tensor 100
elements wide, whose rows are 400 bytes apart, would start its second row 16
bytes into a global sector while the data of that row starts a shared-memory
sector. The shared-memory base must be a multiple of 32 bytes for the same
reason. A base of 0x010 would put each logical sector across two physical
sectors, and the lane reads one. A malformed descriptor raises
``err_descriptor`` and completes, in command order once the walker reaches it
(one walk cycle, no write), with ``sm_bar_error`` set.

The row bits of the swizzle are bits of the final shared-memory address, not
of the offset from ``smem_base``, so the lane and the SM's writer agree for
any base. For example, with ``smem_base`` 0x1040 in the 128-byte mode, sector
7 of the walk has the logical address 0x1120. Its row bits (9:7) are 010, so
it is read from physical sector 0x1100 with its halves in order. Taking the
row bits from the offset 0xE0 would have given 001 and the wrong sector.

A response that arrives with no read outstanding is a fault of the shared
memory. The lane ignores it.

Test
----

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full mux-D scan. No chain mixes clock domains, so no lockup
latches are needed between domains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - ``scan_in`` bits
     - registers
   * - two per lane
     - 2\ *i*, 2\ *i*\ +1
     - the lane's ``core_clk`` registers
   * - two
     - 16, 17
     - the top's ``core_clk`` registers
   * - one
     - 18
     - the ``fab_clk`` registers

The two chains of a lane are balanced to within one flop, as are the top's two
core chains. Their lengths come from the scan insertion at the first synthesis.
The flops of the reset synchronisers keep their asynchronous reset and are not
on any chain. The flops of the crossing synchronisers are scanned, but no chain
ends on a synchroniser's first stage. Each ``scan_out`` is low while
``test_mode`` is low.

The clock gates sit on the operation-table entries, one per entry, through
the ``clock_gate`` wrapper (an ICG cell). Their test enable is ``scan_en``, so
the gated registers shift. When ``test_mode`` is high the reset
synchronisers are bypassed and the reset ports drive the synchronous resets
directly, so the tester controls them.

Modes
~~~~~

.. list-table::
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
     - both clocks 10 ns

Both modes are timed at the slow and the fast corner. The testbench runs in
functional mode, and a separate scan simulation shifts a pattern through each
chain.

Sizing parameter
----------------

``TRACKED_OPS`` is the number of operations a lane can hold, from header to
completion. Legal values are 2 to 6 and the default is 3. It is a parameter of
both levels with the same default, it sets the depth of the operation table
and the tracker's slots per lane, and it reads back in ``PARAMETERS``. The
3-bit slot field of the tag covers all legal values. It moves a lane's size
more than anything else, at about 630 bits of descriptor per entry.

The value is chosen at the first synthesis as the one whose lane comes closest
to 22,000 cells, and the lane outline below is derived again at that value.

.. note::

   The counts at each value tried are in the run record of the first
   synthesis.

The cell limits are 44,000 for the lane and 28,000 for the top's own logic,
both on the synthesised netlist. The top's placed count will exceed its
estimate of 14,000 by about 6,400 port buffers (one per engine port) and the
repeaters of the spine.

Floorplan
---------

The lane
~~~~~~~~

The outline is sized from the estimate and will be derived again from the
first synthesis. We take 22,000 cells at about 0.17 um2 each, which allows for
scan flops and growth after placement, giving about 3,800 um2. The ten macros
add 10 x 16.72 x 42 = 7,022 um2. At 52% utilisation (cells and macros over the
core area) the lane needs 10,822 / 0.52 = 20,800 um2. With the required aspect
of 1:1.5 that is 118 x 177 um, long side east-west, for 20,886 um2 and 51.8%.

A core sized at synthesis came out too small. Scan, the clock tree and hold
repair grew the cells from 3,776 um2 at synthesis to 4,284 um2 on the routed
lane of run 10, which put that core at 54.3%. Most of the growth is hold
buffers: after the tree, repair put 4,378 of them on the lane, 2,759 of them
on scan paths, where one flop's output meets the next flop's scan input with
no logic between. The core is therefore sized from the routed lane. Its
4,284 um2 of cells and 7,022 um2 of macros at 52% needed 21,742 um2, which at
1:1.5 is 180.6 x 120.4 um. The staging write registers and the 45-bit byte
totals then took the routed cells to 4,669 um2, 54.2% of that core with the
taps. The engine's die limit bounds the lane, since the engine's outline
follows from it, so the core is now the largest that keeps the engine within
307,000 um2: 180.41 x 120.96 um (448 rows and 3,341 sites, 1.49:1), in a die
of 181.49 x 122.04 um (22,149 um2, against the limit of 22,200 um2). The
engine die that follows is 804.98 x 381.08 um (306,760 um2). With hold
repaired to a 10 ps margin at the clock tree, where 15 ps had put most of
the hold buffers on scan paths, the routed lane of run 40 holds 4,575 um2 of
cells, 53.1% of the core, and 53.6% with the taps.

The description below is in the south row's orientation, with the SM edge at
y = 0 and the spine edge at y = 122.04. Lanes in the north row are the same
layout mirrored about the x axis.

.. list-table:: Lane bands, south to north
   :header-rows: 1
   :widths: 18 14 68

   * - band
     - y (um)
     - contents
   * - SM band
     - 0 to 17
     - command intake, request and response registers, crossbar and its
       register, completion port, and the SM pins along the south edge
   * - macro band
     - 17 to 101
     - three macro columns in two tiers of 42 um, the operation table and
       the walker
   * - spine band
     - 101 to 118
     - read register, skid queue, formatter, credit counter, output
       registers, and the spine pins along the north edge

The 34 um left after the 84 um macro band is split evenly between the SM and
spine bands to start with, and the split will follow their cell areas after
the first synthesis.

The macros stand unrotated in three columns of facing pairs. A pair is two
macros with a 12 um pin channel between them, 16.72 + 12 + 16.72 = 45.44 um
wide. The pins are on the macro's left edge, so the left-hand macro of each
pair is placed MY to turn its pins into the channel, and the right-hand macro
stays R0 with its pins already facing it. (The same orientations apply in the
north row, where the lane's MX turns them into R180 and MX.)

.. list-table:: Macro columns
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - column
     - x (um)
     - lower tier, left | right
     - upper tier, left | right
     - channel carries
   * - 0
     - 2.34 to 47.78
     - D0 | D4
     - D1 | D5
     - sector bits 63:0 and 127:64
   * - 1
     - 49.78 to 95.22
     - D2 | D6
     - D3 | D7
     - sector bits 191:128 and 255:192
   * - 2
     - 97.22 to 142.66
     - M0 | M1
     - operation table
     - metadata
   * - walker
     - 144.66 to 174.66
     - walker
     - walker
     -

The columns are 2 um apart, back to back, with 2.34 um margins at the short
edges, so that 3 x 45.44 + 30 + 3 x 2 + 2 x 2.34 = 177 um. Because each pair
holds the even and odd slot of the same bit slice, its channel carries that
slice's write data to both macros and both read buses to the bank select. A
tier has 64 write nets, 128 read nets and 10 address and control nets per
macro, 212 in all. The busiest cross-section of a channel also carries the
other tier's write data or read data on its way through, about 360 nets,
against 333 vertical tracks on M3 and 250 on M5 in 12 um (583). The channel
also holds the hold buffers that the macro's 50 ps hold needs, about five on
each input.

The operation table takes the free 42 um tier of column 2, above M0 and M1
(45.44 x 42 = 1,908 um2). The walker takes the 30 um column beside it, from
the SM band to the spine band (30 x 84 = 2,520 um2). The table and the walker
with its muxes and adders are estimated at about 1,640 um2 at four operations
and 2,220 um2 at six, so the 4,428 um2 of the two regions is 37 to 50% full
before growth.

Over the macros M1 to M4 are blocked, so horizontal wiring there is on M6
alone. Little of the lane's traffic runs east-west at that height, because the
crossbar feeds the channels from below and the read data leaves them upward.
We keep a third of the lane's M6 tracks free for the cluster buses, in
narrow horizontal bands spread over the whole lane height, so that no part of
the lane loses all of its M6. The flow puts one band in every 9.6 um of
height, centred on the lane's middle, each a whole number of 64 nm tracks and
together at least a third of the tracks. At the current outline (115.74 um
high, 1,808 M6 tracks) that is twelve bands of 51 tracks (3.26 um), 612 tracks
in all, with the supply straps between them. For example the lowest band
runs from y = 3.39 um to 6.66 um.

Because the pattern is symmetric about the lane's middle, the mirrored lanes
of the north row have their bands at the same heights as their neighbours,
and every lane of a row has them at the same height. The lane puts no wire,
pin, strap or via on M6 in a band, and its LEF leaves the bands out of its M6
obstruction, which the lane's LEF written by the flow shows.

The engine
~~~~~~~~~~

The lanes sit in two rows of four, the south row ``u_lane0`` to ``u_lane3``
from west to east and the north row ``u_lane4`` to ``u_lane7``, placed MX, so
that each lane has its SM edge on the engine's outer edge and its spine edge
on the spine.

.. list-table:: Engine outline
   :header-rows: 1
   :widths: 28 16 56

   * - item
     - size (um)
     - reason
   * - lane channels
     - 8
     - three per row, within the 10 um allowed
   * - north and south margins
     - 6
     - rows for the SM port buffers (about 430 per lane)
   * - spine
     - 125
     - the L2 buses, derived below
   * - east column
     - 40
     - the near lanes' retiming, credit and ack registers and the fan-out of
       the L2 pins
   * - west column
     - 15
     - AHB-Lite block, clock and reset entry, scan ports
   * - width
     - 804.98
     - 15 + 4 x 181.49 + 3 x 8 + 40
   * - height
     - 381.08
     - 6 + 122.04 + 125 + 122.04 + 6

Each lane's L2 link has 358 nets (347 for the write bus, 1 for the credit and
10 for the ack), so 8 x 358 = 2,864 nets cross the spine's east end. They run
east-west on M4 (48 nm pitch) and M6 (64 nm), 20.8 + 15.6 = 36.5 tracks per
um. With 75% of the tracks usable by the global router and 85% of those left
after the clock trunk, the supply vias and the repeaters, each um of spine
gives 36.5 x 0.75 x 0.85 = 23.2 tracks, and the buses need 2,864 / 23.2 =
123 um. We take 125 um, which the first global route of the top will confirm.

The east column spreads the 2,864 pins over the whole 381 um east edge. About two thirds of the pins lie north or south
of the spine, so some 950 nets turn north and as many south inside the column.
Its 40 um give 1,458 vertical tracks on M5 and M7, about 1,090 at the
router's 75%. The pins go on M4, where one pin on every other track gives
3,885 places for the 2,864 pins.

Each lane's retiming block (write registers, credit and ack registers, and
the valid gate with its reset synchroniser) sits on the lane's run: from the
centre of the lane's L2 pins east along the spine to the east edge, then
north or south to the lane's pins there. The lane's side of that run has
620 ps and the port's side 572 ps at the write bus, and 600 ps and 572 ps at
the credit, which would put the block at the middle. The port's side also
carries the register's own clock to output and a weaker first stage, and on
run 14's routed top the lane's side of lane 1's run kept 301 ps where the
port's side missed by 130 ps over about equal lengths. The block therefore
sits 70 um east of the middle. Bits 4:0 of the write address are always 0,
so they take no register and no wire along the run; the engine drives them
low at its pins. For lanes 0, 1, 4 and 5 and for lanes 2 and 6 the middle lies in the
spine, and the block is held in a box of about 12 um by 40 um on the lane's
side of the spine. For lanes 3 and 7 it lies in the east column, where the
block keeps the stretch of the column beside its own pins. The block adds no
register to the path, so the latency stays at seven cycles.
The west column (15 x 373 = 5,600 um2) holds the AHB-Lite block, the top's
reset synchronisers and the 126 pins of the west edge. It is sized by its pins
and the clock entry rather than by area. The configuration and error
crossings talk to all eight lanes in one ``core_clk`` cycle, so both sit at
the spine's centre, in a box of about 9 x 12 um west of the centre channel,
where no lane pin is more than about 400 um away; from the west column,
lane 7's ``cfg_valid`` missed by 106 ps at run 14's global route. Their
``fab_clk`` side has several nanoseconds for the longer wires back to the
AHB-Lite block.

Relative to the engine's south-west corner, the south row's lanes start at
y = 6 and the north row's at y = 253.04. Lane ``i`` of a row starts at
x = 15 + 189.49 x (i mod 4).

Pins
~~~~

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - lane edge
     - engine edge
   * - ``sm_cmd_*``, ``sm_req_*``, ``sm_rsp_*``, ``sm_bar_*`` (427 per lane)
     - outer long edge (south in the lane's own view), M5
     - north for lanes 4 to 7, south for lanes 0 to 3, across from the lane
   * - ``l2_wr_*``, ``l2_credit``, ``trk_*``, ``cfg_*``, ``err_*`` (405)
     - spine edge (north in the lane's own view), M5
     - none, they meet the top's registers in the spine and east column
   * - ``l2x<i>_*`` (2,864)
     - from the spine edge
     - east, M4
   * - ``ahb_*``, clocks, resets, ``scan_*``, ``test_mode`` (126)
     - the lane's clock, reset and scan pins are on its spine edge
     - west

The SM ports go from the lane's pin through one port buffer and about 6 um of
wire to the engine's pin, so each lane's SM pins sit across from the engine's
pins for that lane. The lane's SM edge has 427 pins over 177 um, about one
pin for every nine M5 tracks.

Layers and the cluster-bus bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route on M1 to M6, with their supply straps on M5 and M6 and their
supply pins on M6. The top routes signals on M1 to M7 and uses only M7 over
the lanes. M8 and M9 carry the supply.

The lanes' M6 bands line up across each row and continue through the lane
channels and through both the west and the east column to the engine's west
and east edges. Inside those y ranges the top places no wire and no pin on M6
and no via that lands on M6, signal or supply. The top's M7 may cross a band,
and so may its M4 and M5. The top's floorplan script takes the lane's bands at the heights they have
in each row and blocks M6 over them from the west edge of the die to the east
edge, and the L2 pins on the east edge are placed between them.

The project's floorplan check reads a placed database and fails if the bands
hold less than a third of the M6 tracks or if a wire, pin, strap or via of
the level lies on M6 inside one. CI runs it on the placed lane; on the placed
top it is run by hand until the top is placed in CI.

Power grid and IR drop
----------------------

The static drop may be 2.5% of the supply on each rail. Because a lane's drop
adds to the drop of the top's grid above it, the budget is split into 0.6%
inside the lane and 1.9% at the top, and each level is judged against its own
share. The split follows the lane's measured 0.37%. The top's grid is designed
to 1.8% or less on both rails, so that neither rail rests on the last tenth
of its share. Every macro is taken to draw 2.5 mW, which is 25 mW per lane and
200 mW for the engine. The logic's power comes from the activity of the
testbench's workload run.

Inside the lane the standard-cell rails are strapped by M5 straps, which also
meet the macros' M4 supply stripes, and by M6 straps that stay outside the
bands. The top's grid runs M7, M8 and M9 over the whole engine. Its M7 straps
land on the lanes' M6 supply pins, which lie outside the bands, so no supply
via falls in a band. M8 and M9 carry nothing but the supply, so their straps
are as dense as the deck allows: 1.8 um wide every 3.125 um, VDD and VSS in
turn. That pitch divides the bumps' 50 um, so each bump lands on a strap of
its own net. A lane draws about 95 mA, and with a 1.6 um strap of each net
every 25 um the run from a lane to its bumps alone dropped about 21 mV on
VDD, against the top's 13.3 mV (1.9% of 0.7 V). The spine's own cells hang
on the M1 and M2 rails, strapped by M5 every 2.7 um and M6 every 5.4 um.
At 5.4 um on M5 their rails and lower straps took 7.6 mV of drop.

The top's drop is judged with the supply fed only at the bumps, and not with
all straps fed, which would hide most of the drop. VDD and VSS each have a
bump every 50 um in both directions, 16 um square. Both rails use the same
rows, and the VSS columns sit 25 um east of the VDD columns, so that each
rail gets the same number of bumps and lanes see the same feed on both.

Clocking
--------

``core_clk`` enters at the west edge at the height of the spine's centre line
(y = 186.5). A buffered trunk on M6 and M7 carries it east to the spine's
centre at x = 381 um, the middle of the centre channel. From there a tree of
matched wire lengths and matched buffer stages feeds each lane's clock pin and
the top's own registers. The lane clock pins sit at the middle of each lane's
spine edge, at x = 103.5, 288.5, 473.5 and 658.5. The tree splits east and west
to x = 196 and 566, then again to the lane pins, then runs 62.5 um north or
south to the pins, so each lane's branch is 185 + 92.5 + 62.5 = 340 um.
Branches of the same kind go to each lane's retiming block, the tracker and the crossings'
core side in the west column, which is fed from the centre and not from the
trunk on its way in.

The engine's port registers are the lanes' SM-side registers and the
retiming blocks' registers. They must arrive within 30 ps of their mean at the slow
and at the fast corner. A lane's registers see the arrival at its clock pin
plus the lane's own insertion delay, which is taken at each corner from the
lane's timing view. The branches to the top's registers are made longer by
that much, mostly in buffers of the same kind as the lane's tree, so that the
two scale alike between the corners. A trunk fed only from the west would not
work, because the east column sits about 660 um further along it. Balanced at
the slow corner, the wire part of that delay does not shrink at the fast
corner as the buffers do, and lane 0's port registers would be about 58 ps
early against the 30 ps limit. The clock tree report at SS and FF checks the
result.

The branches are balanced on an estimate of M5 wires, and the router then
puts each branch on its own mix of M4 to M7: on run 14's routed top the
branches moved by -52 to +30 ps against the estimate, and the global route's
own estimate was further off still (10 to 113 ps late). So the final stage
trims the branches once more on the extracted wires of the routed top. Each
branch's own buffers (its chain and delay pads) are L cells, and the trim
swaps some of them, from the branch's head, to the R cell of the same size,
which has the same footprint and pins, so that no wire changes. On run 14's
database this took the branches from 863.8 to 943.5 ps at SS to 939.7 to
958.2 ps.

The global router keeps the clock layers (M4 to M7) for clock nets that
drive clock cells only; a net that reaches a register's clock pin is routed
as a signal, mostly on M2 and M3. The tracker registers spread along the
spine, and their leaf nets ran up to 153 um there, with 287 ps of slew at
TT at their registers (runs/r16). So after the tree builder every leaf
that spans more than 40 um (half perimeter, from its driver to its farthest
register) is split into groups of registers of at most 40 um, each behind
its own buffer at its centre, and the net above those buffers takes the
clock layers. Run 17 measured the registers alone and left two leaves whose
registers lie close together but 80 um from their driver (229.4 ps at TT).

Inside each spine branch, the trackers' registers behind their clock gates
arrive after the gate and two levels of the gated net's own tree, and those
on the branch's ungated leaves straight from the branch: on run 17's routed
top 884 to 911 ps at SS against up to 1054 ps, so the trackers' port
registers (ungated) lay up to 61 ps before the port registers' mean. Each
leaf whose registers arrive more than 12 ps before its branch's median
register therefore takes delay buffers ahead of its driver, before the
branches are balanced against each other (on run 19, 103 buffers ahead of
56 drivers, none behind a clock gate; the sign-off clocks check then passed
on the routed top).

After the trim, the final stage repairs setup (to 5 ps above zero, for the
new nets' wires that the repair cannot see) and hold once more on the routed
top's extracted wires, and slew and capacitance on wire-load models (the
resizer has no estimate of its own on extracted wires; run 19 tried the
estimate from placement, and the ECO's route failed with and without it),
puts a delay buffer before each hold
endpoint that repair leaves (a lane's input pins to 15 ps in the lane's
view, since flat timing read hold inside a lane 13.5 ps worse than the
view at its pins), and routes only the changed nets again.

``fab_clk`` also enters at the west edge and clocks only the west column.

Timing budgets
--------------

Every budget is an external delay counted from the mean clock arrival at the
port registers, as sign-off measures it. The setup uncertainty is 30 ps on
``core_clk`` and 120 ps on ``fab_clk``, and the hold uncertainty is 8 ps.
Cells and nets are derated by 5% early and late, and the macro by 10% because
it has only a typical view. SLVT cells may make up at most a quarter of each
level.

Engine ports
~~~~~~~~~~~~

These are the specification's limits for the engine. Each port is driven by
a BUFx4 cell and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - input (ps)
     - output (ps)
     - left inside the engine (ps)
   * - ``sm<i>_cmd_*``
     - 430
     - 430
     - 492
   * - ``sm<i>_req_*``
     - 430
     - 430
     - 492
   * - ``sm<i>_rsp_*``
     - 470
     -
     - 452
   * - ``sm<i>_bar_*``
     -
     - 470
     - 452
   * - ``l2x<i>_wr_*``
     -
     - 380
     - 542
   * - ``l2x<i>_credit``, ``l2x<i>_ack_*``
     - 380
     -
     - 542
   * - ``ahb_*`` (``fab_clk``)
     - 1,600
     - 1,600
     - 2,280

The time left is the period less the budget and the uncertainty, for example
952 - 430 - 30 = 492 ps. The minimum input and output delay is 0 everywhere.

Lane ports
~~~~~~~~~~

The lane is timed alone against budgets of its own, which come from the
engine's budgets and the top's wiring. They count from the mean arrival at the
lane's port registers, which the top's tree brings to the engine's mean.

.. list-table::
   :header-rows: 1
   :widths: 38 10 12 40

   * - ports
     - dir
     - budget (ps)
     - lane keeps (ps)
   * - ``sm_cmd_valid``, ``sm_cmd_first``, ``sm_cmd_last``,
       ``sm_cmd_data``, ``sm_req_ready``
     - in
     - 450
     - 472
   * - ``sm_rsp_valid``, ``sm_rsp_data``
     - in
     - 510
     - 412
   * - ``sm_cmd_ready``, ``sm_req_valid``, ``sm_req_addr``
     - out
     - 450
     - 472
   * - ``sm_bar_valid``, ``sm_bar_id``, ``sm_bar_error``
     - out
     - 490
     - 432
   * - ``l2_wr_*``, ``trk_total_*``, ``err_*``
     - out
     - 620
     - 302
   * - ``l2_credit``, ``trk_cpl_*``, ``cfg_*``
     - in
     - 600
     - 322

On the SM side the path from the lane's pin to the engine's pin is one port
buffer and about 6 um of wire, and we allow 20 ps for it. An input that
arrives at the engine pin 430 ps after the clock is at the lane's pin 20 ps
later, so the lane's budget is 430 + 20 = 450 ps. An output that must reach
the engine pin 430 ps before the next edge must leave the lane's pin 20 ps
earlier, which is again 450 ps. The barrier outputs get 470 + 20 = 490 ps. The
response bus is allowed 40 ps, twice the others. It is the widest bus on the
edge (257 nets) and has the loosest engine budget, so we give the top more of
its cycle, and at 470 + 40 = 510 ps the lane still has 412 ps for a path that
ends at the response input register.

On the spine side the outputs go from the lane's output register to the top's
retiming register, or to the tracker or the crossing. The retiming register
sits a little east of the middle of the lane's run to the east edge, so the
longest of these wires, from lane 0, is about 450 um of buffered wire. The top is given 620 ps for that wire and the retiming
register's setup, and the lane keeps 952 - 620 - 30 = 302 ps for its clock to
output and its output buffer. The inputs come the other way from the retiming
block's credit register, the tracker's completion register and the crossing's core-side
register. The top is given 600 ps for its clock to output and the wire back,
and the lane keeps 952 - 600 - 30 = 322 ps for its input buffer and the setup
of the register at its pin.

The minimum input and output delays are 0 at all lane ports. The top's share
rests on an estimate of the spine's wire delay until the first global route
of the top, and the flat timing of both levels together checks the split.

Estimated critical paths
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path
     - estimate at SS
     - measured by
   * - walker step (flags, 5:1 select, 49-bit add)
     - about 525 ps
     - placed lane, then sign-off timing
   * - macro read to read register
     - about 420 ps
     - sign-off timing (an estimate, typical-only view)
   * - lane output register to retiming register
     - about 400 ps on the longest run
     - flat timing of both levels

Each is held against 922 ps, the period less the setup uncertainty.

Targets and results
-------------------

No run has yet produced any of these figures. The last column says which run
will.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - target
     - limit
     - measured by
   * - sustained throughput
     - 0.99 sectors per lane per cycle at least (268.8 GB/s per engine)
     - testbench run ``workload``
   * - latency, response to write
     - 8 cycles at most (7 by design)
     - testbench run ``latency``
   * - ``core_clk`` at SS 0.63 V 100 C
     - 952 ps, both levels
     - sign-off timing on the routed lane and engine
   * - ``fab_clk``, scan shift
     - 4 ns, 10 ns
     - sign-off timing
   * - port register skew
     - 30 ps at SS and FF
     - clock tree report and sign-off timing
   * - SLVT share
     - 25% of cells at each level
     - the project's SLVT script on each netlist
   * - lane cells
     - 44,000 (estimate 22,000)
     - first synthesis
   * - top cells
     - 28,000 (estimate 14,000)
     - first synthesis of the top
   * - lane utilisation
     - 52% in 177 x 118 um
     - placed lane at the first synthesis outline
   * - spine routing
     - no overflow in 125 um
     - first global route of the top
   * - static IR drop per rail
     - 0.6% lane, 1.9% top
     - sign-off power grid check
   * - M6 bands, pin sides, layers, orientation, chains
     - as above
     - floorplan check in CI
