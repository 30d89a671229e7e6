Run 3: the top placed on the lane's views
=========================================

``make top-place NUM_CORES=8`` was run from a clean clone at the commit that
gives each L2 link and each tracker its own reset synchroniser, on the lane's
placed views (LEF and one Liberty file per corner). The top was synthesised
(10,735 cells of its own), floorplanned as the specification says (two rows of
four lanes, the north row MX, 8 um channels, the M6 bands across the die, L2
pins over the east edge), scan-swapped, placed and repaired at both corners.

From ``placed.rpt``::

    setup WNS at slow                      -301.1 ps
    setup TNS at slow                    -37408.7 ps
    hold WNS at slow                         19.2 ps
    setup WNS at fast                        46.7 ps
    hold WNS at fast                          2.3 ps
    standard cells, taps left out           28747
    utilisation, cells and macros            58.3 %

This misses the aim of 5% of the period (-48 ps) by far. The worst paths run
from the L2 retiming registers to the ``l2x<i>_wr_*`` ports::

    u_l2_retime3/l2x_wr_addr[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   151.8   151.8
    u_l2_retime3/_675_/Y (INVx1_ASAP7_75t_R)                       342.0   493.7
    output4428/Y (BUFx2_ASAP7_75t_R)                               248.9   742.7
    l2x3_wr_addr[39] (out)                                          97.5   840.2
    slack                                                                -301.1

The scan flop has only an inverted output, and the inverter that restores the
polarity drives a long wire to the port buffer at 445 ps of slew: the
retiming registers are placed between their lane and the port rather than in
the east column, and repair did not buffer the wire. The raw reset to the new
synchronisers in the east column also misses its 952 ps bound by 140 ps, for
the same reason (a long unbuffered wire from the west edge).

Earlier runs of the top during the same work, on the older RTL and older
floorplan scripts, gave -1,825 ps (its cause was not recorded), then -242 and
-335 ps, with the same kind of path at the top of the list, and -122 to -140
ps on the write valid's reset gate and -92 ps on the trackers' resets; those
two are the reason for the local synchronisers.

Next: hold the retiming registers and their synchronisers in the east column
with a region, size the inverter or let the swap keep the flop's polarity,
and buffer the east-column nets and the raw reset before repair. The top's
placed picture is not committed yet.
