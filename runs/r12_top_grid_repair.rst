Run 12: a denser M8 and M9 supply, and repair on the global route
=================================================================

Two changes to the top, made after the clean ``make signoff`` of run 10 and
judged before detailed routing. Run 10's figures are the starting point.

Supply
------

Run 10's sign-off ``ir`` check read the same drop as run 9::

    fail drop/VDD: 6.5613 % (at most 1.7), 45.9 mV at u_lane5 (289.866, 309.448)
    fail drop/VSS: 6.7039 % (at most 1.7), 46.9 mV at u_lane4 (103.962, 309.832)

The command places each lane's 66.5 mW at one point near the middle of its
M6 pins. A lane draws it through every V6 via where the top's M7 straps
cross its 24 M6 pins of each net, so we wrote ``scripts/grid_drop.py`` to
find out how much of the miss belongs to the grid. It spreads each lane's
current evenly over its V6 vias (384 or 408 a net), solves the M7, M8 and
M9 straps from the bumps, and adds the worst drop of the standard cells from
OpenROAD's analyzer with the lanes at no power. The sum of the two worst
figures bounds the drop from above. On run 10's final top, with the power
of its sign-off run (``power/instances.tsv``, 40.6 mW of cells) and the
lane's 66.49 mW::

    FAIL  VDD: 29.68 mV (4.24%) = lanes 20.65 mV + cells 9.03 mV, limit 11.90 mV (1.7%)
    FAIL  VSS: 36.08 mV (5.15%) = lanes 26.49 mV + cells 9.59 mV, limit 11.90 mV (1.7%)

So even with the current spread, the lanes alone drop about twice the top's
share. Most of it is in M8 and M9. With their resistance set to zero in a
copy of the database the lanes' part falls to 0.39 mV. The straps were 1.6
um wide with 12.5 um between the nets, so each net had a 1.6 um strap every
25 um, and a bump's current ran up to 25 um along one of them.

``flow/store_engine/pdn.tcl`` now puts 1.8 um M8 and M9 straps every 3.125
um, VDD and VSS in turn. The pitch divides the bumps' 50 um, and 1.8 um
stays under the 1.805 um width at which the deck asks for two cuts. The
bumps keep their places (128 VDD, 112 VSS). ``grid_drop.py`` on this run's
globally routed database, with run 10's power:

=======  ===========  ===========  ================  ===========  ===========  ================
net      lanes (r10)  cells (r10)  sum (r10)         lanes (r12)  cells (r12)  sum (r12)
=======  ===========  ===========  ================  ===========  ===========  ================
VDD      20.65 mV     9.03 mV      29.68 mV (4.24%)  5.82 mV      7.61 mV      13.43 mV (1.92%)
VSS      26.49 mV     9.59 mV      36.08 mV (5.15%)  8.56 mV      7.43 mV      15.99 mV (2.28%)
=======  ===========  ===========  ================  ===========  ===========  ================

The bound is still over 1.7%. The cells' worst point is in the spine at
(679, 128) um, among the repeaters of the L2 buses next to lane 3. The
lanes' worst points are inside the lanes, so the sum is pessimistic. To
see where the cells' 7.61 mV (VDD) arises, we ran the check on copies of
the database with one group of layers made nearly ideal (1e-4 ohm):

==================================  ==============
layers made ideal                   cells' drop
==================================  ==============
none                                7.61 mV
M1, M2 and V1 (the rails)           3.07 mV
V2 to M6 (the straps below M7)      2.65 mV
V6 to M9 (the upper grid)           6.97 mV
==================================  ==============

The cells' drop is in the spine's own rails and lower straps, not in the
upper grid. On a copy whose grid was rebuilt with the M5 straps every 2.7
um in place of 5.4 um (bumps put back as they were), the cells' part falls
to 3.88 mV and the VDD bound to 9.71 mV (1.39%)::

    PASS  VDD: 9.71 mV (1.39%) = lanes 5.82 mV + cells 3.88 mV, limit 11.90 mV (1.7%)

VSS was not run on that copy. Its lanes' part, 8.56 mV with 112 bumps,
would leave it near the limit. The denser M5 is not in the flow yet, since
the east column already uses 39 to 42% of its M5 tracks and no flow run
has judged its cost. The sign-off command has not judged either grid.

Repair on the global route
--------------------------

Run 10's routed top missed setup by 105.0 ps at SS (flow's final report),
down from run 9's 1,662.5 ps now that the channels hold no cells. Its global
route read -207.8 ps, and the flow did no repair with the global route's
parasitics (``SKIP_INCREMENTAL_REPAIR``), because in run 9 that repair did
not end. With the channels empty it does: at four threads ``repair_design``
took 523 s (537 buffers on 380 nets with slew violations), the incremental
route 304 s, and ``repair_timing`` 778 s. The whole stage took 37.7
minutes.

==================================  ===============  ===============
global route (SS, hold at FF)       without repair   with repair
==================================  ===============  ===============
setup WNS                           -190.6 ps        -84.9 ps
setup TNS                           -23,401 ps       -577 ps
hold WNS at FF                      -8.6 ps          +0.5 ps
usage, overflow                     14.43%, 0        no overflow
standard cells                      36,371           36,691
SLVT share                          0%               0%
==================================  ===============  ===============

``repair_timing`` started from 411 failing endpoints and left 20, the
worst at ``u_error_cdc/pending[7]``. The incremental routes reported no
overflow. Both columns
come from this run's build (``make top-grt NUM_CORES=4`` on run 10's
synthesis and lane views, then the same stage again with the repair).

Detailed routing of this version was started at four threads on the
repaired database. It had finished its first pass (11,743 violations, 45
minutes) and was in its second (2,204 violations) when this record was
written. It did not reach the final stage or a sign-off run.
