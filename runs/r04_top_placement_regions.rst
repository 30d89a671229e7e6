Run 4: the top placed with the retiming blocks held in the east column
======================================================================

Run 3 showed the L2 retiming registers placed between their lane and the
east-edge port. The top's floorplan script now gives each ``u_l2_retime<i>``
a placement region beside its own stretch of L2 pins (lanes 3, 2, 1, 0, 4, 5,
6, 7 from south to north), and the flow's copy of the SDC leaves ``scan_en``
and ``test_mode`` free, so that repair buffers those nets too; sign-off still
reads the committed SDC with its case analysis. Scan chains are ordered in
height bands so both ends of each chain are near the west edge.

``make top-place NUM_CORES=6`` gave, from ``placed.rpt``::

    setup WNS at slow                       -29.2 ps
    setup TNS at slow                      -106.5 ps
    hold WNS at slow                         20.8 ps
    setup WNS at fast                       149.4 ps
    hold WNS at fast                          3.1 ps
    utilisation, cells and macros            58.5 %

That is within the aim of 5% of the period (-48 ps). The worst path is now
the credit from ``u_l2_retime0`` in the east column to ``u_lane0`` at the far
west, about 650 um along the spine (-29.2 ps), followed by the lanes'
``sm_bar_valid`` through the engine's port buffers (-17.4 ps and less) and
lane 7's error events into the error crossing (-8.5 ps). The lane, placed with
the same scripts, has +4.6 ps, on its reset-gated outputs.

The lane views used here carry no clock-tree delay (there is no tree yet), so
the top treats the lane's clock as ideal; the figures will move once the
lane's tree exists. ``make top-gpl``'s own check still fails on eight
unconstrained endpoints, the lanes' ``core_rst_n`` pins, which the lane's view
leaves without a check; the engine's constraints need a bound there.
