Run 2: the lane placed at 952 ps
================================

``make lane-place`` (six threads) took the lane at ``TRACKED_OPS`` = 3 from
synthesis through the scan swap, the floorplan of the specification (ten
macros in facing pairs, pins by side, the M6 bands, the supply grid),
timing-driven global placement with scan stitching, repair at the slow and
fast corners and legalisation. Timing is read at SS with 5% derates on cells
and nets, 10% on the typical-only macro view, 30 ps setup and 8 ps hold
uncertainty, and an ideal clock.

From ``placed.rpt``::

    setup WNS at slow                        19.7 ps
    setup TNS at slow                         0.0 ps
    hold WNS at slow                         18.1 ps
    setup WNS at fast                       148.2 ps
    hold WNS at fast                          1.6 ps
    standard cells, taps left out           23599
    flops                                    4706
    scan flops                               4704
    SLVT share of cells                       0.0 %
    core area                             19683.2 um2
    utilisation, cells and macros            54.8 %

The two flops that are not scanned are the reset synchroniser's, which have an
asynchronous reset. The two chains hold 2,352 flops each.

The worst paths are not in the walker but at the spine-side outputs: the
reset synchroniser's output gates ``trk_total_valid``, ``l2_wr_valid`` and
``err_*`` so that they fall as soon as reset asserts, and that net reaches
about 4,700 synchronous resets through a buffer tree before the AND gate
(282 ps against the 302 ps that the 620 ps output budget leaves). The walker's
carry-save step and the intake's bounds subtract have over 50 ps to spare.

Open after this run: the utilisation is 54.8% against the 52% target,
because the core is sized from the synthesised area and the scan swap and
repair add cell area afterwards (``signoff/pending``, check_floorplan). The
outline is fixed from a placed run at RTL freeze, not yet.

Rerun after the intake fix
--------------------------

The command intake's ready logic changed (beat 5 of a started command is now
taken whenever it comes), and the lane was placed again with the same flow.
The worst setup slack fell from 19.7 to 8.5 ps at SS, still on the reset
gating of a spine-side output; hold is 18.2 ps at SS and 1.9 ps at FF; 23,715
cells; utilisation 54.8%.
