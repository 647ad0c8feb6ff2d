First placement of both levels
==============================

The flow of commit 978b0be took both levels through detailed placement at
941 ps: floorplan, pins, macros, taps, power grid, scan flop swap, global
placement, scan stitching, resizing and detailed placement.

Plane
-----

The plane met timing at placement with 27.8 ps to spare and 52.0% utilization
of a 10,201 um2 core (134.46 x 75.87 um). The eight banks stand in two facing
rows. Scan stitching made eight chains of 499 flip-flops. The placed netlist was
proved equal to the RTL with scan enable held at 0.

::

   u_bank0.u_ram R270 at 1.08 1.08
   u_bank4.u_ram MXR90 at 1.08 29.69
   worst slack max 27.81
   PASS utilization: 52.0% of 10201 um2, the rule is 54% within 4 points

Slice
-----

The slice missed by 541 ps. The worst paths started at scan enable, which the
flow constraints timed at 941 ps, and test mode, whose reset bypass reached
every flip-flop. Global routing overflowed by 225,154 tracks in the spine
between the egress bank pairs, with 20.7% of the die above capacity::

   M6  ...  63.27%  ...  90588
   M2  ...  40.81%  ...  58626
   M4  ...  54.46%  ...  57523
   [INFO GRT-9011] Tightest area (301.0, 117.4): 696%

Two full rows of 28 um banks left about 1,400 east-west tracks across each bank
column for buses that need 1,400 to 1,900, and the egress port registers were
pulled into the spine by the bank nets.

IR estimate
-----------

With default activity (not the workload) and each bank counted at its
specified power, the first placed floorplans dropped 0.29% (VDD) and 0.37%
(VSS) in the plane at 36.4 mW, and 1.91% and 2.00% in the slice at 248 mW. These
are estimates and not at 1.25 times peak power. The slice's share is 2.0%, so
the top grid has no margin yet.

What followed
-------------

The flow constraints now hold test mode low and take the scan inputs over ten
cycles (commit 22bfca4). The slice floorplan was reworked (03-slice-floorplan),
and the long RTL paths were pipelined (04-rtl-pipelining).
