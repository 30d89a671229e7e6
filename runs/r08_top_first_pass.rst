Run 8: the top's first pass after placement, on the views of run 6's lane
=========================================================================

The top was taken past placement for the first time, with ``make
top-final NUM_CORES=6`` on the lane views of run 6 (177.89 x 118.96 um, a
routed lane with its clock tree, slow, fast and typical Liberty each written
in a session of its own). The die followed from the lane: 790.55 x 374.92 um.
The run stopped in global routing; no routed top, GDS or sign-off run of the
top exists yet.

Placement (``placed.rpt``)::

    setup WNS at slow                       -85.9 ps
    setup TNS at slow                      -364.8 ps
    hold WNS at slow                         19.2 ps
    hold WNS at fast                        -43.7 ps
    standard cells, taps left out           30979

Clock tree. The core clock has a hand-built trunk from the west-edge port to
the spine's centre (6 buffers over 381 um) and fifteen branches of matched
length (482 um, 7 buffers each) to every lane's clock pin, to both halves of
the east column and to the spine's own registers. The tree builder grows the
register trees below the branch ends, and delay buffers then even out the
branches, allowing for the lanes' own insertion as their views give it (277 ps
at SS, 176 ps at FF)::

    Core clock balance, round 3: branches 866.3 to 886.8 ps at slow against 876.8

After repair on the built tree, setup still missed by 169 ps over 515
endpoints, the worst at the enable of a clock gate in the completion tracker
of lane 7 (``u_tracker7/g_slot[1].u_acked_gate``). The insertion delay of
about 877 ps at SS is three times the lane's, because every branch is matched
to the longest one; a shorter trunk, or branches matched per row, is the next
thing to try.

Global routing found no overflow, at 15.7% of the resources overall (R10),
but the detailed placement that follows the router's repair stopped::

    [ERROR DPL-0036] Detailed placement failed.

on 71 ``wire*`` repair buffers, placed over the lanes where no row
is free. The flow has to keep repair buffers out of the lane outlines, or
give the legaliser rows to reach, before the top can be routed.

Not done for the top: detailed routing, GDS, ``signoff run`` in either mode,
flat timing on final netlists, the scan shift simulation on a final netlist
(it passed on the placed top, 19 chains) and the clock report at SS and FF.
