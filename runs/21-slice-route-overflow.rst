The slice's global-route overflow
=================================

Detailed routing of the slice started from global-route overflow and then closed
with no violation. Two figures were read from the same route of commit c49eb36.
The router ended its 50 extra rounds at 161 tracks of overflow, with 31 gcell
edges short of tracks outright. The congestion report of that first route counts
394 tracks over the capacity that global routing leaves to detailed routing (15%
of M2 to M5 is held back). The stage then repairs design and timing and routes
the changed nets again. Detailed routing starts from the last of those routes,
which ended at 60 tracks over that capacity, on 60 gcell edges that all still
had free tracks. The flow's check read the first route's 394.

Where the overflow lies
-----------------------

The first route's markers, summed in 2 um bins, lay in two places along the
planes' pin edges on the spine's southern side::

   vertical, x 148 to 167 um, y 89 to 100 um      320 tracks
   horizontal, y 79.2 to 80.4 um, at x 111, 129,   57 tracks
   147 and 165 um
   elsewhere                                       17 tracks

The first is the gap between the egress banks (3, 0) and (3, 1) over plane 3's
lanes 0 and 1. It held 372 hold buffers in 18 x 14 um, against 59 in the same
area of the gap between banks (2, 2) and (2, 3), beside the input registers of
both banks. The second lies in the 1.08 um between a plane's pin edge and the
south end of a bank, at the bank's pin edge. There the plane's M5 pins meet
the bank's M4 write pins and the M5 that is closed along the bank's pin edge,
so the plane's wires must turn aside in the halo. The 60 tracks left at the
end of the stage are single tracks on horizontal edges in the middle of the
spine and at the hub's west edge (y 90 to 145 um).

Two fixes
---------

Each run placed the slice again from the same netlist and routed it through
the routed repair.

A. Cells kept out of the mouth of each plane's pin edge. Placement blockages
   fill the rows up to 4.86 um from the pin edge between the banks, leaving out
   the fixed taps and endcaps.

B. As A, with the banks 2.16 um from the plane's pin edge instead of 1.08 um,
   so that the plane's wires under a bank's pin edge turn in twice the room.

=========  ==========  ===========  ==========  ============  ==============  =============
layout     first       edges short  end of      largest bin   routed setup    after routed
           route       of tracks    the stage   (tracks)      before repair   repair
           (tracks)                 (tracks)
=========  ==========  ===========  ==========  ============  ==============  =============
c49eb36    394         31           60          41            -11.7 ps        +21.3 / +12.2
A          432         0            56          17            +4.5 ps         +22.1 / +12.1
B          409         0            115         13            +19.0 ps        +23.9 / +13.4
=========  ==========  ===========  ==========  ============  ==============  =============

All three routed with no violation. The last column is setup and hold in ps
after the routed repair, by the router's own extraction, not the sign-off's.

Both fixes removed the edges that lacked tracks outright and took the peak down
from 41 tracks in a 2 um bin to 17 (A) and 13 (B). Neither took the overflow over the reserved
capacity to zero. What is left is spread over the middle of the spine in single
tracks, where the input wires from the transport stages to planes 0 and 2 and
the read data of the western banks on their way to the read registers cross the
spine's middle. It reflects the spine's capacity for that traffic rather than a
local crowding, and the outline is frozen.

What the flow does now
----------------------

A lacked no track anywhere and ended the stage at 56 tracks with timing
unchanged. It was therefore taken into the flow (commit ab0b62e), and the
slice's whole sign-off was run on it from a fresh clone. Two checks that the
slice of c49eb36 had passed then failed::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  lvs          6 of 7 items passed
           fail wells: 4 n-wells reach no tap (fill every row): 138.807,186.03 um, ...

The blockages stopped at each plane's width. In the rows beside the channel
between planes 0 and 1, a 2 um piece of fill therefore stood between two blocked
stretches, with no tap of its own and no fill on either side to carry its n-well
to one. The new placement also left ``rst_n`` driving its reset bypass gate,
which is held as synthesized, beside a repair buffer. At c49eb36 a slew repair
buffer had taken all of its loads. The flow inserts no buffer of its own there,
so the port buffer check depends on what repair does. This stays a weakness of
the flow.

A was taken back (commit 32ae6b4), since it gained four tracks for two new
failures. B ended the stage at 115 tracks. The slice keeps the layout of
c49eb36. The route stage's check now reads the overflow where detailed routing
starts, at the end of the global route stage. Its threshold is lowered from
2,000 tracks of the first route to 75 at the end of the stage, a quarter above
the 60 that the slice reaches. A placement that crowds the spine further
therefore stops before detailed routing. The check was seen to stop at a
threshold of 50.
