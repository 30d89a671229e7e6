Runs 30 to 32: the top's global route on the new lane views, the ECO's slew buffers
=====================================================================================

Run 29 (runs/r26) rebuilt the top from synthesis on the lane views that
give every lane pin the cells' 320 ps slew limit (commit 8a30e4d) and
stopped in its global route with GRT-0183. Run 30 found the cause and
routed that tree globally; run 31 tried the final stage's new slew buffers
on run 26's route; run 32 is the committed flow's global route, route and
final stages on run 29's tree (build folder ``exp32``).

Run 30: the clock tree's non-default rules in the global route
---------------------------------------------------------------

Run 29's congestion reports, written every five extra iterations, name
one spine gcell only, between two stacked tree buffers
(``clkbuf_regs_2_`` and ``clkbuf_0_clock_spine0_7_regs``, 175.986 um,
189.81 and 190.08 um)::

    violation type: Vertical congestion
        srcs: net:clock_spine0_7 net:clock_spine0_7_regs
        comment: capacity:22 usage:201 overflow:179
        bbox = (175.5600, 189.2400) - (176.1300, 189.8100) on Layer -

Both nets carry the tree builder's non-default rule (double spacing); 131
nets of the tree do. The overflow stayed through 30 extra iterations and
more, the router took the rule off ``clock_spine0_7_regs`` itself
(``GRT-0273``), and the second round stopped with ``GRT-0183`` (heap
underflow) on a signal net near lane 7. Run 26's global route, on the old
views, had also spent 43 of its 88 minutes in extra iterations and taken
the rule off four tree nets (``GRT-0273``).

Two copies of run 29's tree stage, global route stage alone at four
threads, with a step before the route that takes the rule off:

- (a) the 121 rule nets whose pins span less than 20 um: the report at
  five extra iterations named ``clknet_0_clock_spine0_7_regs`` (a longer
  rule net) at usage 200 against 18; stopped.
- (b) all 131: the global route had no overflow after 3 minutes
  (``GRT-0303 Global routing runtime = 00:03:02``), the congestion left at
  five extra iterations being a handful of gcells of one to five tracks at
  the corners of lanes 3 and 7 by the east column.

Run 30 is (b) to the stage's end (33 minutes). Its summary: no overflow,
setup -40.2 ps at SS (11 endpoints, TNS -266.0 ps: lane 7's and lane 3's
``scan_in`` from the scan ports, against the functional mode's 100 ps scan
budget, and the lanes' ``sm_req_ready``), hold +14.3 ps at FF, 38,560
cells. A timer on its database found 15 pins over the slew limit that the
stage's repairs had left, among them::

    u_lane0/l2_credit                     320.00  756.77 -436.77 (VIOLATED)
    wire6995/A                            320.00  627.65 -307.65 (VIOLATED)
    u_lane7/scan_in[1]                    320.00  530.84 -210.84 (VIOLATED)

``u_lane7/scan_in[1]`` is driven by a BUFx16f 193 um away, and its last
wire alone takes 175.5 ps. A ``repair_design`` at the flow's margins on that
database buffered 62 nets (85 buffers) and took that pin to 185.8 ps.

Commit acf8c27 puts both into the top's global route stage: the rules come
off every net before the route (``global_route_pre.tcl``, FLW-0987), and
after the stock repairs a ``repair_design`` runs again, followed by a setup
repair that removes no buffer (``global_route.tcl``).

Run 31: the ECO's slew buffers on run 26's route
-------------------------------------------------

Resizing the driver, as the final stage's ECO did since 5f37823, serves
neither the retiming registers (scan flops, which the flow may not resize)
nor wires too long for any driver. Commit 82b52d5 adds a step after it: a
net still over 85% of the limit gets a buffer half-way between its driver
and its slowest load pin. Run 31 is the final stage at 82b52d5 on run 26's
route (build folder ``exp31``, ten threads, 51 minutes for the ECO and its
route, 27.3 GB at the peak)::

    [INFO FLW-0984] ECO slew, round 2: worst 711.6 ps at u_lane6/l2_credit on extracted parasitics; 38 nets over 272.0 ps (10 at a hardened block's pin), 14 drivers one size up, 24 left: ...
    [INFO FLW-0986] ECO slew: 35 nets over 272.0 ps after resizing got a buffer
    [INFO FLW-0970] ECO: 2825 cells added or resized
    [INFO FLW-0971] ECO: 236 net wires removed and routed again, 0 violations

Sign-off on run 31 (every group but bench, coverage, mutants, record and
drc; drc and the scan shift were not run):

- electrical passes on every item; the command reports that nothing fails
  under the pending row (run 26: 2 pins over, 0.331 and 0.322 ns).
- slack fails by one endpoint: setup -4.8 ps at SS in functional mode,
  ``scan_in[15]`` to ``u_lane7/scan_in[1]`` (run 26: +3.8 ps).
- ir: the ``tool:`` row, 3.225% and 3.257% at the lanes' sink nodes, as
  before. All other groups run pass.

Flat timing on run 31: no pin over a slew limit at any corner or mode (run
26: 6 at SS), but setup -55.5 ps at SS in functional mode, at
``u_lane7/u_back/u_crossbar/out_data[97]`` (SI) from ``scan_in[15]`` (run
26: -8.8 ps), and hold -10.2 ps at FF and -12.2 ps in shift (run 26: -9.1
and -13.4 ps). The path shows the cause::

     1   29.6   20.3   41.1 1416.9 v place37204/Y (BUFx12_ASAP7_75t_L)
               167.4   55.5 1472.4 v eco_slew_buf56384/A (BUFx4f_ASAP7_75t_R)
     1   22.7   79.7   76.8 1549.3 v eco_slew_buf56384/Y (BUFx4f_ASAP7_75t_R)
               167.0   51.8 1601.1 v u_lane7/hold8407/A (BUFx2_ASAP7_75t_R)

The BUFx4f drives half of a wire that a BUFx12 drove whole. Commit 401d62d
makes the half-way buffer a BUFx12f and buffers only nets over 95% of the
limit (304 ps), which takes in both of run 26's sign-off misses (330.8 and
322.1 ps on the ECO's parasitics) and leaves the nets from 272 to 304 ps
to the resizing. Run 31's database is not kept as a result: it has the old
lane views and the BUFx4f.

The lane's build folder
-----------------------

The lane's route stage inputs include ``scripts/route_check.sh``, which
changed after the lane was routed, and the lane's ``5_1_grt`` and
``5_route`` databases had been deleted from the build folders copied since.
The databases were copied back from the lane's own build (``exp19``), and
``make lane-views`` at eight threads, the lane route's own count, ran the
route stage again: its ``5_2_route.odb`` and ``5_route.odb`` came out
identical byte for byte (md5 7c0efb52... and 9d6a39d7...), the final stage
kept its outputs, and the views stage, run again for ``views.tcl``, wrote
the same four files as run 29's views. The stamps of that run stand in
``exp32``, whose lane is therefore what ``make`` builds at this commit.

Run 32: global route, route and final stages on the new views
-------------------------------------------------------------

Run 32 is ``make top-grt`` at acf8c27 (four threads) in a copy of run 29's
build folder, whose stages from synthesis to the tree were kept by their
stamps, then ``make top-route`` (ten threads) and ``make top-final`` at
401d62d (twelve threads). The global route stage took 39 minutes (run 26:
88): no overflow after the first 3 minutes, then the stock repairs and the
new ones::

    [INFO FLW-0987] Global route: non-default rules taken off 131 nets
    [INFO RSZ-0034] Found 62 slew violations.
    [INFO RSZ-0038] Inserted 85 buffers in 62 nets.
        final |      26 |      10 |        0 |      0 |     0 |    +0.0% |  -32.120 |   -32357.0 |     -221.1 |     11 | u_lane1/sm_req_ready

Its summary: setup -32.1 ps at SS (TNS -221.2 ps, 11 endpoints; run 30:
-40.2), hold +14.3 ps at FF, 38,645 cells. The worst endpoints are the
lanes' ``sm_req_ready`` inputs, whose ports sit on the south edge up to
170 um from the lane's pin (``input786`` at x = 375.0 um drives lane 1's
pin at x = 204.7 um), and lane 3's scan inputs. Run 26's global route had
read -22.3 ps and ended at +3.8 ps in sign-off; the route went ahead at
-32.1 ps for the session's time, which the guidance of 20 ps does not
cover.

The global route's clock slew at SS is worse than run 26's on the leaf
split's nets: 220.7 ps at ``clock_leaf_split_9/A`` (run 26: 110.1 ps at the
same stage), on the net from a tree builder's leaf buffer to four leaf
split buffers of spine branch 2.

The detailed route ran its 64 iterations in 70.5 minutes (22.5 GB) and
ended with one M6 short; the route stage's repair cleared that net and
routed it again in a session of its own (first pass over the whole design
20 minutes, later passes on the marked tiles), which ended with the same
marker, and the route stage's check stopped the stage, as it must::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net30554
        bbox = (766.0690, 262.4000) - (766.1700, 262.4320) on Layer M6

    [INFO FLW-0978] Route repair: 1 violations, 1 nets routed again, 1 violations left
    route_check: detailed routing ended with 1 violations (5_2_route_repair_1.log)
    store_engine route: failed

``net30554`` runs from ``place30555`` in the spine (718.7, 248.7 um) to a
register of retiming block 7 in the east column (782.8, 327.8 um). The
marker sits on the top's routing halo round lane 7 (M6, 765.87 to 766.17 um
from y = 262.232 um, where the reserved M6 band's obstruction ends), just
above the band: the wire's end reaches 0.1 um into the 0.3 um halo, at
the halo's corner with the band. Run 26's route, on another placement, had no marker there.
The fix belongs in the floorplan stage's halo and was not made in this
session.

To judge the rest, the route stage's remaining steps (fill cells) and the
final stage were run by hand on that routed database, with the same
commands as the make file's and no stamps written, so a ``make`` in this
build folder stops at the route stage again. The final stage's ECO routes
the marker's net again with its own (FLW-0975). Its figures, on extracted
parasitics of the routed top::

    [INFO FLW-0980] Clock trim: 20 branches at 847.1 to 926.5 ps at slow; all buffers fast 847.1 to 926.5, all slow 934.3 to 1061.6; target 926.5 ps
    [INFO FLW-0982] Clock trim: branches now at 922.1 to 931.5 ps at slow
    [INFO FLW-0974] ECO: 1023 hold endpoints padded with BUFx2_ASAP7_75t_R, 2 left (setup under 30.0 ps, or no pin)
    [INFO FLW-0984] ECO slew, round 2: worst 323.3 ps at place37391/A on extracted parasitics; 22 nets over 272.0 ps (0 at a hardened block's pin), 15 drivers one size up, 7 left: ...
    [INFO FLW-0986] ECO slew: 0 nets over 304.0 ps after resizing got a buffer
    [INFO FLW-0970] ECO: 1514 cells added or resized
    [INFO FLW-0975] ECO: 1 nets of the route stage's markers (5_2_route_repair.rpt) routed again

    routed, before the ECO
      slow   setup WNS    -30.3 ps, TNS     -231.1 ps; hold WNS     14.3 ps, TNS        0.0 ps
      fast   setup WNS    188.5 ps, TNS        0.0 ps; hold WNS    -13.7 ps, TNS     -292.6 ps
    after the ECO, new nets without parasitics
      slow   setup WNS      5.0 ps, TNS        0.0 ps; hold WNS     14.3 ps, TNS        0.0 ps
      fast   setup WNS    198.0 ps, TNS        0.0 ps; hold WNS      4.6 ps, TNS        0.0 ps

On the new views no lane pin is among the slow nets any more (0 at a
hardened block's pin; run 31 on the old views: 15), and no net was left
over 95% of the limit for a buffer.

The ECO's route (58 minutes for the whole final stage at twelve threads,
22.3 GB) ended on the same marker, and the ECO stopped, as it must
without ``ALLOW_ROUTE_VIOLATIONS``::

    [INFO FLW-0971] ECO: 150 net wires removed and routed again, 1 violations
    [ERROR FLW-0901] the ECO's detailed routing ended with 1 violations

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net30554
        bbox = (766.0690, 262.4000) - (766.1700, 262.4320) on Layer M6

The router met that corner of the halo in each of its three attempts
(route, the route stage's repair, the ECO's route), so the halo itself
has to change before this placement can route clean, for example strips
whose edges lie on the M6 tracks, or no M6 strip beside a band's edge
(neither tried); that reruns the top's floorplan stage and every stage
after it. The final report and GDS were then made by hand from the ECO's
routed database, for the figures below.

Run 32's final database (diagnostic)
------------------------------------

The final report on the ECO's routed database (extracted parasitics,
the flow's constraints): setup -3.8 ps at SS (TNS -8.7 ps), hold +4.5 ps
at FF (run 26: -8.5 ps), 40,054 standard cells (run 26: 45,761); the
lanes with their latency against the port registers' mean, -7.2 to +0.5 ps
at SS and -6.4 to +23.4 ps at FF.

The sign-off command on it, the groups design, parasitics, slack,
electrical and clocks only (eight threads; the other groups, drc and the
scan shift were not run in the session's time):

- slack passes on all 36 items, for the first time on the lanes' new
  views: setup +4.3 ps at SS, hold +3.2 ps at FF, in both modes (worst
  lines of ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).
- electrical: 2 pins over at SS, ``u_l2_retime3/wr_addr[35]$_DFF_P_/D``
  0.3552 ns and ``wr_addr[47]`` 0.3293 ns (limit 0.32), and the first of
  them at TT, 0.324 ns. The ECO's slew steps had found no net over 95%
  of the limit on the database before its changes; why these two read
  over at sign-off was not looked into in the session.

The project's clock report on it: SS and FF pass (port registers within
27.6 ps of their mean at FF, lanes against the retiming registers within
25.1 ps, limit 30); TT fails on 22 pins of the tree over 60 ps, worst
125.7 ps at ``clock_leaf_split_12/A``, register clock pins 44.6 ps. The
lane's figures that the report needs came from run 26's build folder (the
same lane).

Flat timing on run 32's final netlists and SPEF (``scripts/flat_timing.sh``,
four threads):

- slow, functional: setup -4.4 ps (4 endpoints, TNS -7.7 ps; the worst at
  lane 2's ``sm_cmd_ready`` register, an input path from the top; the
  functional-mode scan path into lane 7 is no longer among them), hold
  +14.3 ps, and 2 pins over a slew limit, the two of sign-off's electrical
  check; no lane pin is over (run 26: 6).
- slow, shift: setup and hold met, the same 2 slew pins.
- fast, functional: hold -14.8 ps on 458 endpoints (TNS -670.2 ps; the
  worst at tracker 5's ``report_valid`` and, in the lanes, -12.6 ps at
  lane 2's ``beat_last``), where run 26 read -9.1 ps on 7. The view-based
  sign-off reads +3.2 ps. The lanes' clock pins with their latency come
  up to 23.4 ps after the port registers' mean at FF in the final report,
  against at most 0.5 ps at SS, where the trim balances them.
- fast, shift: hold -16.4 ps on 1,225 endpoints (TNS -3,878.9 ps; run 26:
  -13.4 ps on 13), setup met, no pin over a slew limit.
