Slice: first global and detailed route
======================================

The slice went through its clock tree and global routing in the flow on commit
f30c57b (``make route-slice``). Two faults of the placement were mended first.
The egress banks stood off their M4 pin tracks (5,876 pins without an access
point, fixed in f6d7c23). The planes stood off their M5 pin tracks (4,888 pins,
DRT-0073), which was fixed in 2677556 by placing them with ``place_macro``.

With the plane's shares of the tracks held back (15% on M2 to M5, none on M6 and
M7), global routing of the placed slice read 9,609 to 15,564 tracks of overflow
over the placements tried in this run. The flow's global route after the tree
and repair read 11,031 and 17,350. Nearly all of it lies in the strip between
plane 1 and the notch, where it meets the hub (x 260 to 300 um, y 95 to 130 um),
and most of that is vertical::

   Total          8441567       2832475           33.55%            12 / 16 / 17350
   [INFO GRT-9011] Tightest area (273.6, 76.4) (275.9, 78.7) um: 213% of what detailed routing can fill

The hub lies under the notch and reaches the rest of the slice only through that
strip, 26.19 um wide. The nets in its overflowing cells, traced through their
buffers, are the ingress buses from the pin registers along the notch down to
the ingress ports in the hub (about 800), and the buses between the hub and the
spine (about 740 for the transport buses, the egress read data and control, and
configuration). The strip holds about 1,350 vertical tracks on M3, M5 and M7
after the power straps and the shares held back.

Two placements that moved logic away from the strip made it worse. With the
egress read registers south of the transport registers, global routing read
21,035 tracks against 15,564 on the same commit. A soft blockage over the strip
gave 29,458 against 9,609, and a partial blockage there stopped detailed
placement (DPL-0033).

As an experiment, detailed routing was started above the route gate (with
``ROUTE_OVERFLOW=20000`` and a deadline of 40 minutes). It did not converge and
was stopped after the ninth pass, about seven minutes in:

============ ===========
pass         violations
============ ===========
0            98,875
3            70,996
5            24,663
6            63,192
9            67,193
============ ===========

Two trials of a wider strip, in a copy of commit 992c4fd, read global routing
after the tree and repair:

=================================================================== ==========
outline and grid                                                    overflow
=================================================================== ==========
as committed: strip 26.19 um, die 454.005 um wide                   17,350
strip 46.71 um: die 484.785 um wide, notch 161.595 x 123.12 um      12,962
the same, with the top's M6 straps at 10.8 um pitch (was 5.4)       7,934
strip 46.71 um, the ingress registers held in the hub by a region    1,835,425
=================================================================== ==========

The notch keeps a third of the width, and its west edge stays on a multiple of
5.13 um (323.19 um). With the wider strip, the strip's vertical overflow is gone
(1,845 tracks of vertical overflow over the die, against 9,654). What is left is
horizontal, in the spine's east end between the read and transport registers and
plane 1's edge (tightest at 267.9, 103.7 um). Every bus between the hub and the
spine crosses the spine's 88 um there. Halving the M6 straps gains tracks there,
but the IR estimate of that trial is 4.18% on VDD and 4.64% on VSS, against
3.42% and 3.87% on the committed outline and a 2.0% share. Neither trial was
committed. Holding the ingress ports' registers in the hub, by an inclusive
region below the egress output band, kept their logic out of the spine but
crowded the hub's corner at the strip beyond any routing (5,092% of capacity at
323.8, 123.1 um).

In the wider-strip placement, 2,314 nets cross a vertical line at x = 265 um,
near the spine's east end: 476 transport buses between the ingress ports and the
transport registers, 434 egress nets (the read data to the output registers
among them), 184 of the egress banks there, 125 of the configuration unit and
the rest of the planes' ports and unnamed logic. The spine's bank rows close M2
and M4 over half its height, so the crossing has about 2,600 tracks at the
shares held back. The spine is the only east-west way past the planes.

The slice is therefore not routable on this floorplan. The strip, fixed by the
plane widths, the die width and the notch, is narrower than the buses through
it. A wider strip removes the first bottleneck, and the spine's east end is the
second. Both need a change of the outline (a wider strip, a taller spine) or of
what the spine carries, which is the next step.
