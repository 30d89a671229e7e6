Interfaces of the store engine
==============================

The store engine has eight lanes. Lane *i* talks to SM *i* over a command
channel, a shared-memory read port and a barrier completion port, and to L2
crossbar port *i* over a credit-controlled write link. One AHB-Lite slave on
``fab_clk`` holds the configuration and the error status. Everything else runs
on ``core_clk``.

Every lane interface appears at the engine boundary with the lane number in
its prefix, for example ``sm3_rsp_data`` or ``l2x6_wr_strb``. In the tables
below ``<i>`` stands for the lane number, 0 to 7.

All handshakes are sampled at the rising edge of their clock. A transfer takes
place in a cycle in which both ``valid`` and ``ready`` are high. A ``valid``
never waits for ``ready``, and once raised it stays high with stable data until
the transfer. Every output of the engine comes straight from a register, apart
from the reset gating described under `Resets`_.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - Core clock, 1.05 GHz (952 ps). Everything except the AHB-Lite block.
   * - ``fab_clk``
     - in
     - Fabric clock, 250 MHz, asynchronous to ``core_clk``. AHB-Lite block.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous assertion.
   * - ``fab_rst_n``
     - in
     - Fabric domain reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Low in functional operation. When high, every reset
       synchroniser is bypassed and the reset ports drive the logic directly.
   * - ``scan_in[18:0]``
     - in
     - Scan chain inputs. Bits 2\ *i* and 2\ *i*\ +1 belong to lane *i*,
       bits 16 and 17 to the top's ``core_clk`` registers and bit 18 to the
       ``fab_clk`` registers.
   * - ``scan_out[18:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``. Low in functional mode.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-stage
synchroniser in each domain that it clears. ``core_rst_n`` has one synchroniser
in each lane, one in each lane's completion tracker, one for the rest of the
top's logic, and one beside each L2 link's output register in the east
column, which gates ``l2x<i>_wr_valid``. Their releases can differ by a cycle;
nothing crosses between them in the first cycles after a reset, because a
lane takes no command until the configuration has arrived. Every other register uses a synchronous reset
from the local synchroniser.

``core_rst_n`` also resets the SM's shared-memory port and the L2 port's credit
and ack logic, so no request, response, credit or ack survives it. While its
core reset is active a lane ignores ``sm<i>_rsp_*``, ``l2x<i>_credit`` and
``l2x<i>_ack_*``. The handshake and valid outputs ``sm<i>_cmd_ready``,
``sm<i>_req_valid``, ``sm<i>_bar_valid`` and ``l2x<i>_wr_valid`` fall as soon
as ``core_rst_n`` falls (asynchronously, through the synchroniser's cleared
output) and stay low until the reset has been released and synchronised.
``ahb_hreadyout`` falls in the same way with ``fab_rst_n``.

Every handshake, valid, ready and error output is known from the third edge
of its clock after the release. The data that a valid qualifies
(``sm<i>_req_addr``, ``sm<i>_bar_id`` and ``sm<i>_bar_error``, the L2 write
bus, and at the lane's ports ``trk_total_*`` and ``trk_cpl_slot``) carries no
meaning while its valid is low and can be unknown in simulation until the
first transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - minimum assertion
     - what it must cover
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``fab_clk`` cycles, whichever is longer
     - lane and top synchronisers, the shared-memory response pipeline (under
       32 cycles), the L2 credit and ack pipelines, and the ``fab_clk`` copy
       of the core reset that clears the crossing flops
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - the fabric synchroniser, the AHB-Lite block and the ``core_clk`` copy
       of the fabric reset that clears the crossing flops

Both clocks must run during a reset. A reset of one domain alone does the
following.

* ``core_rst_n`` alone: every lane and the tracker return to idle. Operations
  in flight are lost without a completion, and the SM (reset with the engine)
  does not wait for them. Staging contents are not cleared but are never read
  again, because all slot pointers restart. The configuration registers keep
  their values, the core side fetches them again after the reset, and
  ``sm<i>_cmd_ready`` stays low until they have arrived. Error events that had
  not yet reached ``ERROR_STATUS`` are lost. AHB-Lite writes to
  ``LANE_ENABLE`` wait while the core domain is in reset.
* ``fab_rst_n`` alone: the AHB-Lite registers return to their reset values.
  The core side drops its copy of the configuration, holds every
  ``sm<i>_cmd_ready`` low from the fifth ``core_clk`` cycle of the reset at
  the latest, and fetches the reset values once the fabric side is out of
  reset. Beats taken before ``sm<i>_cmd_ready`` falls are processed. Traffic already accepted continues. Error events raised
  while the fabric domain is in reset are dropped, and an error cleared
  before the fabric reset is never reported again.
  The master must not address the engine while ``fab_rst_n`` is low. A
  transfer in its data phase when ``fab_rst_n`` falls ends OKAY after the
  reset and has no effect (a read returns 0).

The L2 port must send its first credit pulse no earlier than 8 ``core_clk``
cycles after ``core_rst_n`` rises at the engine port. This covers one cycle of
skew between the synchronisers, their two stages and the two credit
registers between the port and the counter. A pulse that arrives earlier can be
lost. The SM may send its first command beat in the first cycle after
``core_rst_n`` rises; ``sm<i>_cmd_ready`` tells it when the beat is taken.

SM command channel
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``sm<i>_cmd_valid``
     - in
     - A beat is offered.
   * - ``sm<i>_cmd_ready``
     - out
     - The lane takes the beat.
   * - ``sm<i>_cmd_first``
     - in
     - The beat is a header (beat 0).
   * - ``sm<i>_cmd_last``
     - in
     - The beat is the last of a command (beat 5).
   * - ``sm<i>_cmd_data[127:0]``
     - in
     - Beat contents.

A command is exactly six beats: a header with ``first`` set and five dimension
beats, the last of them with ``last`` set. Beat *k* (1 to 5) describes
dimension *k* - 1, with dimension 0 the innermost. Beats for dimensions at or
above the dimension count are still sent, and their contents are ignored.

``sm<i>_cmd_ready`` is low while the lane is in reset, while the lane is
disabled in ``LANE_ENABLE``, while the configuration has not arrived after a
reset, and while no operation-table entry is free for a new header. Beats 1 to
5 of a command that has been started are taken without waiting for a free
entry, because the header has reserved one. It is also low in the cycle after
the lane takes a beat with both ``first`` and ``last`` set, because that
malformed command takes an entry of its own.

Header beat (beat 0):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - meaning
   * - 48:0
     - ``global_base``
     - byte address of tensor element (0, 0, 0, 0, 0) in global memory
   * - 66:49
     - ``smem_base``
     - byte address of the box in shared memory
   * - 82:67
     - ``barrier_id``
     - returned on ``sm<i>_bar_id`` when the operation completes
   * - 85:83
     - ``elem_log2``
     - element size is 2^``elem_log2`` bytes, 0 to 4 (1 to 16 bytes)
   * - 88:86
     - ``dims``
     - number of dimensions, 1 to 5
   * - 90:89
     - ``swizzle``
     - 0 none, 1 32-byte, 2 64-byte, 3 128-byte
   * - 127:91
     - reserved
     - ignored

Dimension beat (beats 1 to 5):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - meaning
   * - 31:0
     - ``size``
     - tensor size in elements, unsigned; 0 makes every sector out of bounds
   * - 71:32
     - ``stride``
     - byte distance between neighbouring elements of this dimension,
       unsigned; ignored for dimension 0, whose stride is the element size
   * - 103:72
     - ``origin``
     - box origin in elements, two's complement
   * - 111:104
     - ``box_minus_one``
     - box size in elements, minus one (1 to 256 elements)
   * - 127:112
     - reserved
     - ignored

For dimensions at or above ``dims`` the lane uses size 1, stride 0, origin 0
and box size 1.

Framing
~~~~~~~

* After a reset the lane discards beats until one with ``first`` set.
* A beat with ``first`` opens a command. A command closes at the beat with
  ``last`` or at beat 5, whichever comes first.
* A command whose ``last`` comes on beat 0 to 4 (early), or whose beat 5 lacks
  ``last`` (late), is malformed. After a late ``last`` the lane discards beats
  up to the next ``first``.
* A ``first`` while a command is open closes the open command as malformed,
  and the flagged beat opens a new command if a table entry is free. If none is
  free the flagged beat is discarded too, and the lane discards up to the next
  ``first``. A conforming SM never does this; the rule only keeps the lane
  consistent.
* Each discarded beat and each malformed command sets the lane's framing error
  bit in ``ERROR_STATUS``.

A malformed command writes nothing and completes with ``sm<i>_bar_error``
set, using the barrier id of its header.

Descriptor rules
~~~~~~~~~~~~~~~~

A well-framed command is malformed, and completes, in command order once the
walker reaches it (one walk cycle, no write), with ``sm<i>_bar_error`` set
and the lane's descriptor error bit set, when any of these holds:

* ``elem_log2`` is above 4, or ``dims`` is 0 or above 5;
* ``global_base`` or ``smem_base`` is not a multiple of 32;
* the stride of a used dimension 1 to 4 is not a multiple of 32;
* ``origin`` of dimension 0 times the element size is not a multiple of 32;
* the box's dimension-0 bytes (box size times element size) are not a
  multiple of 32.

These rules make every global sector map to exactly one shared-memory sector.

Walk order and addresses
~~~~~~~~~~~~~~~~~~~~~~~~

The box is stored densely in shared memory from ``smem_base``, dimension 0
fastest, including elements that lie outside the tensor. Let
``n0 = box0 * 2^elem_log2 / 32`` be the sectors per box row. The lane walks the
box in shared-memory order, one 32-byte sector per cycle at most. Sector *n*
of the walk has box indices ``j0 = (n mod n0) * 32 / 2^elem_log2`` (the first
element of the sector) and ``j1``, ``j2``, ... as the mixed-radix digits that
follow, and element coordinates ``c_k = origin_k + j_k``.

* Logical shared-memory address: ``smem_base + 32 * n``.
* Global address: ``global_base + c0 * 2^elem_log2 + c1 * stride1 + c2 *
  stride2 + c3 * stride3 + c4 * stride4``, modulo 2^49, with the coordinates
  signed.
* A sector is in bounds in dimension *k* (1 to 4) when ``0 <= c_k < size_k``.
  In dimension 0, element ``c0 + e`` of the sector is in bounds when
  ``0 <= c0 + e < size0``.
* Byte *b* of the sector is written when every dimension is in bounds for its
  element. The written bytes form one span, ``first`` to ``last``. A sector
  with no written byte is skipped: it takes a walk cycle but issues no read and
  no write.
* The operation's byte total is the sum of written bytes over its sectors.
* Logical and physical shared-memory addresses wrap modulo 2^18.

Because of the alignment rules the first written byte of a sector is always
byte 0, and only the upper edge of dimension 0 clips inside a sector.

Swizzle
~~~~~~~

The swizzle maps a logical shared-memory byte address *a* to the physical
address at which the SM has stored that byte. Row bits are bits of the final
shared-memory byte address *a* itself, not of an offset from ``smem_base``.

.. list-table::
   :header-rows: 1

   * - mode
     - physical address
   * - 0 none
     - *a*
   * - 1 32-byte
     - *a* with bit 4 XOR bit 7
   * - 2 64-byte
     - *a* with bits 5:4 XOR bits 8:7
   * - 3 128-byte
     - *a* with bits 6:4 XOR bits 9:7

Only bits 6:4 change, so a 32-byte logical sector lies in exactly one physical
sector. Its two 16-byte halves appear swapped in that sector when bit 7 of *a*
is set in modes 1 to 3. For example, in 128-byte mode the logical sector at
0x100 (row bits 010) is read from physical sector 0x120 with its halves in
order, and the logical sector at 0x180 (row bits 011) from physical sector
0x1A0 with its bytes 0 to 15 in physical bytes 16 to 31 of that read.

Shared-memory read port
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``sm<i>_req_valid``
     - out
     - A sector read is requested.
   * - ``sm<i>_req_ready``
     - in
     - The shared memory accepts it.
   * - ``sm<i>_req_addr[17:0]``
     - out
     - Physical byte address of the sector; bits 4:0 are always 0.
   * - ``sm<i>_rsp_valid``
     - in
     - Read data is returned, one sector per accepted request, in request
       order, without back-pressure.
   * - ``sm<i>_rsp_data[255:0]``
     - in
     - Byte *b* of the physical sector in bits 8\ *b*\ +7 to 8\ *b*.

A lane keeps at most 32 reads outstanding at the port (accepted and not yet
answered) and issues a read only for a staging
slot that it has reserved. Full throughput needs every response within 28
cycles of the request's acceptance (the cap less the request and response
registers); with longer latency the lane stays correct and its rate falls to
32 sectors per round trip. A response with no outstanding read is a protocol
error of the shared memory and is ignored.

Barrier completion port
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``sm<i>_bar_valid``
     - out
     - One operation has completed; a pulse of one cycle per operation.
   * - ``sm<i>_bar_id[15:0]``
     - out
     - Its ``barrier_id``.
   * - ``sm<i>_bar_error``
     - out
     - The command was malformed and wrote nothing.

An operation completes when every byte that it wrote has been acknowledged
by the L2 port, or, if it writes no byte, once the walker has finished it. Completions have no
back-pressure. Each cycle the lowest done slot of the lane leaves, so an
operation that is done can wait up to ``TRACKED_OPS`` - 1 cycles behind lower
slots. The order of commands plays no part.

L2 write link
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``l2x<i>_wr_valid``
     - out
     - A write is issued; one write per cycle at most.
   * - ``l2x<i>_wr_addr[48:0]``
     - out
     - Global byte address of the sector; bits 4:0 are always 0.
   * - ``l2x<i>_wr_data[255:0]``
     - out
     - Byte *b* of the sector in bits 8\ *b*\ +7 to 8\ *b*. Bytes whose strobe
       is low carry no meaning.
   * - ``l2x<i>_wr_strb[31:0]``
     - out
     - Bit *b* high when byte *b* is written.
   * - ``l2x<i>_wr_tag[8:0]``
     - out
     - Bits 8:6 the operation slot, bits 5:0 the number of strobed bytes
       (1 to 32).
   * - ``l2x<i>_credit``
     - in
     - One cycle high returns one write credit.
   * - ``l2x<i>_ack_valid``
     - in
     - A write has been committed.
   * - ``l2x<i>_ack_tag[8:0]``
     - in
     - The tag of that write, echoed.

Each lane keeps a credit counter that starts at zero after every core reset
and counts only the L2 port's pulses. The L2 port grants its buffer depth as
pulses after reset (see `Resets`_ for the earliest pulse) and returns one
pulse for each write that it drains. A write uses one credit. The L2 port must
grant no more than 255 credits in total outstanding. After a core reset the L2
port treats its buffer as empty: writes from before the reset get no ack and no
credit, and the full depth is granted again. The credit loop is 8
cycles when the L2 port returns a credit in the cycle after it receives the
write: the credit is taken at the staging read (edge 4 of the latency table),
the write leaves the engine at edge 7, and the returned pulse passes the
east-edge register and the lane's pin register before the counter. A depth of
12 with every credit returned within 4 cycles of its write sustains one write
per cycle.

Writes of one lane leave in walk order. While ``l2x<i>_wr_valid`` is low the
other write outputs carry no meaning. Acks may return in any order and one per
cycle per lane. An ack is counted against the slot in its tag; an ack for a
slot at or above ``TRACKED_OPS`` is ignored. The L2 port never acks a write
that it did not receive. An ack may come at any time after its write, before
or after the credit that the write's drain returns. The last ack of an
operation is registered at edge 1, ``trk_cpl_*`` at edge 4 and ``sm<i>_bar_*``
at edge 6, so ``sm<i>_bar_valid`` is high in the sixth cycle after the cycle
in which the last ack is presented.

Full rate holds whenever credits keep up, including after the staging buffer
has filled. The testbench's credit run withholds credits until all 512 staging
slots hold data and then grants 12, each returned 1 to 4 cycles after its
write. Each lane then writes 1.000 sectors per cycle at shared-memory
latencies of 1, 2, 3, 4, 5, 8, 9 and 14 cycles.

Latency
~~~~~~~

While a credit is free for each staging read, a write leaves the engine 7
``core_clk`` edges after the response that carried its data is sampled at the
engine port: edge 1 response register, 2 crossbar register, 3 staging write,
4 staging read, 5 read register, 6 lane output register, 7 engine output
register.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[7:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type; IDLE and BUSY do nothing
   * - ``ahb_hwrite``
     - in
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size; only 32-bit transfers are legal
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1 for ERROR, with the usual two-cycle response
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

Every transfer has one wait state, so a write has landed before the next read
samples. SEQ is taken like NONSEQ. A transfer that is not 32 bits wide, is not
word aligned, or addresses no register below ends with the two-cycle ERROR
response and has no effect. Writes to the read-only registers end OKAY and
change nothing. Reads of reserved bits return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 14 44

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``LANE_ENABLE``
     - read/write
     - 0x000000FF
     - bit *i* enables lane *i* to take commands. A disabled lane finishes
       what it has taken.
   * - 0x04
     - ``ERROR_STATUS``
     - read, write 1 to clear
     - 0
     - bit *i* descriptor error in lane *i*; bit 8+\ *i* framing error in lane
       *i*. Sticky.
   * - 0x08
     - ``CONFIG_STATUS``
     - read only
     - 0x1
     - bit 0 a configuration transfer is pending, from a ``LANE_ENABLE``
       write, and from the first ``fab_clk`` edge of a reset of either domain,
       until the configuration has arrived and the handshake is idle again.
       The register therefore reads 0x1 after a reset. Bit 1 the core domain
       is in reset, seen at the second or third ``fab_clk`` edge after
       ``core_rst_n`` falls or rises.
   * - 0x0C
     - ``PARAMETERS``
     - read only
     - see fields
     - bits 3:0 ``TRACKED_OPS``; bits 11:8 the number of lanes (8).

A write to ``LANE_ENABLE`` is held with wait states while a configuration
transfer is pending or the core domain is in reset, then taken, and starts a
new transfer to the core domain. The register reads back the written value at
once. A write is taken whole or held whole. One that is taken as a core reset
begins reaches the lanes with the full configuration that is sent after every
reset. A write of 1 to an ``ERROR_STATUS`` bit in the same cycle as a new error
event for that bit leaves the bit set. Error events from the core domain reach
``ERROR_STATUS`` within 8 ``fab_clk`` cycles when the crossing is idle. An
error event in the first two ``core_clk`` cycles after ``fab_rst_n`` rises may
still be reported, because the core copy of the fabric reset can release
before the fabric side does; events while ``fab_rst_n`` is low are dropped.
A reset of either domain clears ``cfg_valid`` and the lanes' enables together
until the configuration has arrived again.

Lane partition ports
--------------------

``store_lane`` is hardened once and placed eight times. Its SM-side ports are
the engine's ``sm<i>_`` ports without the lane number and go straight to the
engine boundary through port buffers. Its spine-side ports meet the top's
retiming registers, the tracker and the configuration crossing. Every lane
output comes from a register, and every input from the spine is registered at
the pin. ``TRACKED_OPS`` is a parameter of both levels with the same default.
The lanes are instantiated without a parameter override, as hardened blocks
are, so a build at another size sets the default of both levels by defining
``STORE_TRACKED_OPS``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock and raw reset; the lane has its own reset synchroniser
   * - ``scan_en``, ``test_mode``
     - in
     - as at the engine
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the lane's two scan chains
   * - ``sm_cmd_*``, ``sm_req_*``, ``sm_rsp_*``, ``sm_bar_*``
     - as engine
     - SM command, shared-memory read and barrier ports
   * - ``l2_wr_valid``, ``l2_wr_addr[48:0]``, ``l2_wr_data[255:0]``,
       ``l2_wr_strb[31:0]``, ``l2_wr_tag[8:0]``
     - out
     - write toward the top's retiming register, one cycle before the engine
       port
   * - ``l2_credit``
     - in
     - credit pulse from the top's east-edge register, at least 3 cycles after
       the ``l2_wr_valid`` of the write that it returns
   * - ``trk_total_valid``, ``trk_total_slot[2:0]``, ``trk_total_bytes[44:0]``
     - out
     - the walker has finished the operation in a slot; its byte total (0 for
       a malformed command or one with no byte in bounds)
   * - ``trk_cpl_valid``, ``trk_cpl_slot[2:0]``
     - in
     - the tracker has found the slot's operation done, and the lane sends
       its barrier completion and frees the slot. ``sm_bar_valid`` is high two
       cycles after the cycle in which ``trk_cpl_valid`` is presented. The
       tracker sends at most one per cycle, lowest done slot first, at least 3
       cycles after the slot's ``trk_total_valid`` and at least 6 after the
       last ``l2_wr_valid`` of its operation.
   * - ``cfg_valid``, ``cfg_enable``
     - in
     - the configuration has arrived since the last reset of either domain,
       and this lane's ``LANE_ENABLE`` bit
   * - ``err_descriptor``, ``err_framing``
     - out
     - error events for ``ERROR_STATUS``. A port is high for one cycle for
       each beat that raised one or more events of its kind.

The tracker keeps, for each lane and slot, the acknowledged byte count and the
total once reported, both in 45 bits. The L2 port may hold an ack for any time
after it has returned the write's credit, so the unacknowledged bytes are
bounded only by the operation itself, at most 256^5 x 16 = 2^44 bytes. Counts
of 45 bits never wrap, so the count equals the total only when every byte has
been acknowledged. When it does, the slot's done flag is set. The tracker
sends at most one ``trk_cpl`` per lane per cycle, lowest done slot first, and
clears the slot's counts and flag as it does. A slot is allocated again only
after its completion has been sent, so an ack never lands on a reused slot.
