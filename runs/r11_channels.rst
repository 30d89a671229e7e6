Run 11: no standard cells in the lane channels (judged at global route)
=======================================================================

Cause
-----

On run 9's routed top the worst path (-1662.5 ps at SS) runs from lane 5's
``l2_wr_strb[3]`` to ``u_l2_retime5``. Its repeaters, from the placement
stage's repair, stand at (387.0, 242.7), (477.5, 247.6), (567.8, 279.7) and
(569.6, 274.3) um: two of them 25 to 30 um up the 8 um channel between lanes
6 and 7. A net into a channel can leave it only along the channel, since no
horizontal layer crosses a lane, and ``wire43112`` drove 114 fF from there
with 1,220 ps of delay. Run 9's final database holds 889 cells in the six
channels (651 ``place*`` and 224 ``wire*`` repeaters, 6 clock branch
buffers, 8 others).

Change
------

``flow/store_engine/pdn.tcl`` removes the rows inside the six channels,
with their end caps and taps, before the supply grid is built
(``FLW-0935``: 2,637 rows, 5,274 end caps and taps). Legalisation then
keeps every cell out of the channels. A first try with hard placement
blockages over the channels failed the flow's placement check on the
floorplan (``DPL-0004``: the end caps in the channels were no longer in
legal rows).

Result
------

``make top-grt NUM_CORES=6`` from run 10's synthesis (identical inputs),
on the same lane views, in a separate build folder. The stage reports
against run 9's:

=================================  ==================  ==================
figure (slow corner unless noted)  run 9               run 11
=================================  ==================  ==================
setup WNS, placed                  -103.5 ps           -33.1 ps
setup TNS, placed                  -3,088 ps           -136 ps
setup WNS, after the tree          -90.2 ps            -32.0 ps
setup TNS, after the tree          -1,414 ps           -79 ps
setup WNS, global route            -1,809.6 ps         -207.8 ps
setup TNS, global route            -101,887 ps         -26,225 ps
hold WNS at fast, global route     -43.1 ps            -37.6 ps
global route usage, overflow       16.7%, 0            14.6%, 0
busiest spine cut (x = 749.6 um)   M4 45.7%, M6 39.0%  M4 42.4%, M6 36.9%
=================================  ==================  ==================

A separate OpenSTA session on ``5_1_grt.odb`` with the route guides
(``read_guides``, ``estimate_parasitics -global_routing``) reads -138.4 ps;
the worst paths now run from lane 0 (the far west of the south row) along
the spine to ``u_l2_retime0`` in the east column, about 750 um through six
to ten repeaters, after the lane's 413 ps from clock to output.

Not yet done: detailed routing, final and sign-off on this change. Timing at
global route is not near enough to the period for detailed routing, and no
repair has yet run with the global route's parasitics.
