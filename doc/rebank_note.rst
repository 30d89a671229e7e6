Rebanking the staging buffer
============================

Each lane stages up to 512 sectors between the shared-memory response and the
L2 write. The plan held the data in four ``fakeram_256x128`` macros per lane,
and the memory release withdrew that shape. The lane now holds the data in
eight ``fakeram_256x64`` macros, D0 to D7, beside the two metadata macros M0
and M1 of the same shape. The capacity is unchanged (256 words of two
sectors, 16 KiB of data), and the read still takes one cycle and is
registered at once, so no stage was added.

Banks and collisions
--------------------

Slot *s* lives in bank *s*\ [0], at word *s*\ [8:1] of each macro of that
bank. Macro D\ *k* holds the same 64 bits of the sector as D\ *k*\ +4, so each
crossbar output bit is written into one macro of each bank, and the read
register takes a 2:1 bank select of the two.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bank
     - slots
     - data
     - metadata
   * - A
     - even
     - D0 to D3
     - M0
   * - B
     - odd
     - D4 to D7
     - M1

Each macro is single ported. Data is written at response time and read when
the write to L2 is due, so a write and a read can want one bank in the same
cycle. The read always takes its bank, and the write waits one cycle in a
one-entry write register and is written from there in the next cycle, when
the read has moved to the other bank. The next write is in the other bank
too and is written at once or held in turn, so a cycle can carry two writes,
one per bank, and a collision costs the read stream nothing. The metadata
macros follow the same rule between the walker's writes and the metadata
reads. In the uncontended case of the latency count a slot is read one cycle
after its write, while the next write goes to the other bank. After credits
have been withheld until all 512 slots held data, the rate returns to 1.000
writes per cycle (the testbench's credit run, at shared-memory latencies of 1
to 5, 8, 9 and 14 cycles).

Cost
----

We never built a lane with the withdrawn shape, so there is no measured
before-and-after figure for area. What the kit's views and our runs give is
below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - four 256x128
     - eight 256x64
     - source
   * - data macro area
     - 4 x 16.72 x 84 = 5,618 um2
     - 8 x 16.72 x 42 = 5,618 um2
     - kit LEF views
   * - data macro signal pins
     - 4 x 267 = 1,068
     - 8 x 139 = 1,112
     - kit LEF views
   * - lane cells and utilisation
     -
     - 4,669 um2 of cells, 53.8% of the routed core (54.2% with the taps)
     - runs/r36

The macro area is the same. The 44 extra pins are the address, enables and
clock of the four extra macros, and the data pins stay at 1,024. All of them
are on the macros' west edges on M4, so the macros stand in three columns of
facing pairs, each pair with a 12 um pin channel that carries one 64-bit slice
of the sector to both banks. The lane's cells include the bank select, the
doubled write fan-out, the two one-entry write registers and the hold buffers
on the macro inputs. The lane has
routed with no violations in every run since run 5, and its core is sized
from the routed cell area (runs/r10, r40).

The rebank takes no M6 track. A third of the lane's M6 tracks stays
reserved for the cluster buses, which on the resized lane is 636 of 1,906
tracks. The macro traffic runs vertically in the channels on M3 and M5. In
the global route of runs/r05, M6 carried 7.8% of its routing resources
against 28.5% on M3.

The withdrawn shape is refused
------------------------------

The flow's macro list (``flow/common/designs.mk``) is every fakeram view of
the kit except ``fakeram_256x128``, in LEF, Liberty and GDS. ``make
lane-synth-check`` links the lane's RTL against the kit's cells and that list
alone, so an instance of the withdrawn shape stops the build at link. The
lane's sign-off configuration holds this as a fault test: it applies
``tests/cases/withdrawn_macro.patch``, which makes the staging wrapper
instantiate ``fakeram_256x128``, runs ``make lane-synth-check`` and requires
``unknown module 'fakeram_256x128'``. CI runs it on every landing, and it
passed in the lane's sign-off run of runs/r10.

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - requirement
     - measured
     - run
   * - latency, response to L2 write
     - at most 8 cycles
     - 7 cycles
     - testbench run ``latency``, lane sign-off of runs/r36 (runs/signoff.csv)
   * - sustained throughput
     - one sector per lane per cycle (268.8 GB/s per engine)
     - 1.0000 sector per lane per cycle (268.8 GB/s)
     - testbench run ``workload``, lane sign-off of runs/r36 (runs/signoff.csv)

Both runs simulate the macro with the project's model, in which the output is
valid only in the cycle after a read, so they show the one-cycle read and
the bank rule working. Whether the read closes at 952 ps rests on the macro's
typical-only view, derated by 10%. The lane's setup slack of +49.3 ps at SS
(lane sign-off of runs/r36) is therefore an estimate.
