Slice floorplan rework
======================

Several causes were found in the first placement. The bank rows blocked the
east-west tracks, and the egress port registers sat in the spine (3,086 um2 of
them). The transport buses carried about 25 buffers a bit, and the 2,048 mask
pins of the egress banks each got a tie cell. The notch edges lay off the
router's 0.57 um grid, so the cells along them had no capacity.

============================================= ========= ======== ==========
change                                        overflow  over die  WNS (ps)
============================================= ========= ======== ==========
first placement                               225,154   20.7%    -559.6
new outline, staggered banks, hub fence       none      none     none
same without the fence                        118,772   10.8%    n/r
fence by logic cone, one tie cell per bank    983,379   40.3%    -824.5
no fence, ties kept, RTL of commit 02abddc    114,597   10.5%    -521.3
============================================= ========= ======== ==========

With the hub fence, the resizer added 89,807 buffers and placement failed
125,830 sites short, so that run has no figures. n/r marks a figure that was not
recorded. These changes were kept (commit 8056c2e):

- a spine of 88.02 um
- staggered bank rows, so that no column crosses two banks
- notch edges on multiples of 5.13 um
- one tie cell for each bank's mask pins
- pins spread over each lane's span

Fences on a flat netlist separated logic from its registers and were dropped.
The remaining overflow is horizontal, in the spine at x 150 to 285 um.
