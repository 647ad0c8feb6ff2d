Slice on a wider and taller outline
===================================

Run 14 found two bottlenecks in turn. The first was the 26.19 um strip where the
ingress buses and the spine's buses enter the hub. With a wider strip, the
second was the spine's east end, which every bus between the hub and the spine
crosses. Both are set by the outline. The slice is now 484.785 x 266.76 um with
a notch of 161.595 x 133.38 um (commit 3c2ac4a). The strip is 46.71 um wide and
the spine 108.54 um tall, which leaves a middle band of about 50 um between the
bank rows for M2 and M4. The die grows by 15.7% (107,770 um2 of L against
93,160), and the bump grid gives 45 bumps in place of 30.

=================================== =========== =========== ==============
figure                              run 14      this run    how
=================================== =========== =========== ==============
global-route overflow after tree    17,350      986         make route-slice
setup after tree and repair (ps)    +56.6       +51.4       flow estimate
hold after tree and repair (ps)     +12.0       +12.1       flow estimate
hold buffers                        3,224       3,724       flow log
placed setup, func and mbist (ps)   -66.1       -90.2       placed-timing
IR estimate, VDD / VSS              3.42 / 3.87 2.48 / 3.02 make ir-slice
=================================== =========== =========== ==============

::

   M2             1626401        394699           24.27%             3 /  0 / 42
   M3             2169234        695552           32.06%             0 /  3 / 549
   M4             1675739        618657           36.92%             2 /  0 / 29
   M5             1779607        557238           31.31%             0 /  2 / 366
   M6             1502773        515175           34.28%             0 /  0 /  0
   M7             2179288        315987           14.50%             0 /  0 /  0
   Total         10933042       3097308           28.33%             5 /  5 / 986
   [INFO GRT-9011] Tightest area (144.8, 95.8) (147.1, 98.0) um: 141% of what detailed routing can fill

The remaining overflow lies on M3 and M5 at plane 3's bank row in the middle of
the spine. With it under the gate of 2,000 tracks, detailed routing started
with its deadline of an hour.

Detailed routing (``make route-slice``) ran six rounds in 13.7 minutes. It
stopped with 11,257 violations and some nets unrouted, so the stage failed and
the slice has no routed database yet::

   [WARNING DRT-9910] 11257 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (9521 to 8425 in 16 passes).
   [WARNING DRT-9950] 2148 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: clk). No wire mends them.
   Error: detail_route.tcl, 79 Design has unrouted nets.

================ ===========
rule             violations
================ ===========
EOL keep-out     4,406
EOL spacing      2,981
short            2,538
cut spacing      666
metal spacing    447
corner spacing   159
================ ===========

The violations fall from 158,382 in the first round to 8,072 in the sixth. About
2,150 stand along the notch's two edges, between the ingress and egress pins and
the notch, which the router takes as an obstruction. No wire can mend these, and
the pins need to stand clear of the notch's boundary. Most of the rest lie in
the spine's middle band between x 160 and 320 um, where the transport and read
registers stand, and where the spine enters the hub.

Pins clear of the notch
-----------------------

The pins on the notch now stand 48 nm inside it, the reach of the end-of-line
keep-out of M4 and M5 (commit 4a7e62b). On that commit global routing after the
tree and repair overflowed by 173 tracks, and detailed routing went through
twelve rounds in 27 minutes with no net left unrouted::

   round       0      1      2      3     4     5     6     7     8     9    10    11    12
   violations  70,951 66,669 18,916 11,365 9,011 2,430 1,681 1,340 1,139 1,202 949 834 883
   [WARNING DRT-9910] 2116 violations are left after 12 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (897 to 894 in 16 passes).

None of them lies on the notch any more. (Correction, run 17: the route's final
report of 2,116 violations still had 1,074 between the notch pins and the
notch, at the 72 nm spacing of wide metal.) Of the 883 of round 12, 503 were
shorts and 348 metal spacing, in the spine's lower bank row under planes 2 and
3 (x 80 to 200 um) and at its east end (x 240 to 320 um). The final report then
stopped at extraction, which keeps no parasitics for a layout with shorts::

   [ERROR RCX-0577] 352 faults of the layout; no parasitics are kept.

The slice therefore has a routed database (picture
``doc/pictures/slice_routed.png``) but no GDS, parasitics or sign-off yet. The
shorts are the next work, by an ECO round on the routed database or by more room
at the lower bank row.
