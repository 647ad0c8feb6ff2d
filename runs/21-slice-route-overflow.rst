The slice's global-route overflow
=================================

Detailed routing of the slice started from global-route overflow and then
closed with no violation. On the layout of commit c49eb36 global routing ended
at 394 tracks of overflow in 259 gcells (the figure of 161 in run 19 came from
an earlier route of that series), against the zero that the plan asks for.

Where the overflow lies
-----------------------

The congestion report's markers were summed in 2 um bins. Most of the overflow
sat in two places along the planes' pin edges on the spine's southern side::

   vertical, x 148 to 167 um, y 89 to 100 um      320 tracks
   horizontal, y 79.2 to 80.4 um, at x 111, 129,   57 tracks
   147 and 165 um
   elsewhere                                       17 tracks

The first is the gap between the egress banks (3, 0) and (3, 1) over plane 3's
lanes 0 and 1. It held 372 hold buffers in 18 x 14 um, against 59 in the same
area of the gap between banks (2, 2) and (2, 3), beside the input registers of
both banks. The second lies in the 1.08 um between a plane's pin edge and the
south end of a bank, at the bank's pin edge: there the plane's M5 pins meet
the bank's M4 write pins and the M5 that is closed along the bank's pin edge,
so the plane's wires must turn aside in the halo.

Two fixes
---------

Each run placed the slice again from the same netlist and routed it through
the routed repair (flow settings only; nothing landed from them).

A. Cells kept out of the mouth of each plane's pin edge. Placement blockages
   filled the rows up to 4.86 um from the pin edge between the banks, leaving
   out the fixed taps and endcaps.

B. As A, with the banks 2.16 um from the plane's pin edge instead of 1.08 um,
   so that the plane's wires under a bank's pin edge turn in twice the room.

========  ==========  =======  ============  ===================  ==============
layout    overflow    gcells   largest bin   tightest area        routed setup
          (tracks)             (tracks)      (share it can fill)  before repair
========  ==========  =======  ============  ===================  ==============
c49eb36   394         259      41            138%                 -11.7 ps
A         432         364      17            126%                 +4.5 ps
B         409         346      13            124%                 +19.0 ps
========  ==========  =======  ============  ===================  ==============

All three routed with no violation. After the routed repair the slice of c49eb36
kept +21.3 ps of setup and +12.2 ps of hold, A +22.1 ps and +12.1 ps, and B
+23.9 ps and +13.4 ps (the router's own extraction, not the sign-off's).

Both fixes took the peak down (41 to 13 tracks in a 2 um bin), but neither
lowered the total: the overflow spread over the southern half of the spine in
one-track gcells, at every bank's pin corner and along the lanes' columns
between y 80 and 125 um, where the input wires from the transport stages to
planes 2 and 3 and the read data of the southern banks on its way to the read
registers north of the spine's middle share the vertical tracks. What is left
is the spine's capacity for that traffic rather than a local crowding, and the
outline is frozen.

What the flow does now
----------------------

The slice keeps the layout of c49eb36, whose whole sign-off passed every check
but the drop at the planes' pins. B's timing was a few ps better, but it did not
reach the aim and has had no sign-off. The threshold for starting detailed routing
is lowered from 2,000 tracks to 450, about 14% above what the slice reaches,
the spread seen between the three placements above, so that a placement that
crowds the spine further stops before detailed routing.
