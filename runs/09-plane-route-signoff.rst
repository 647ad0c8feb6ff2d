Plane routed to GDS and the whole sign-off
==========================================

The plane of commit 09910eb went through clock tree, repair at the slow and fast
corners, global and detailed routing, fill, GDS and its views in about four
minutes from placement. The whole sign-off then ran on it
(``signoff run signoff/plane.toml --record``, 19.5 minutes at 8 cores).

With the banks turned on their side, 52 of each bank's 210 M4 pins faced the
bank's own wide M4 supply stripes 24 nm away. No via fitted, and detailed
routing reached none of them (DRT-0073, 416 pins). The banks now stand upright
in facing pairs (specification, section Floorplan).

=================================== ========== ========== ========== ==========
stage                               setup SS   setup FF   hold SS    hold FF
=================================== ========== ========== ========== ==========
placed, ideal clock                 +33.3      +186.7     -8.7       -10.6
clock tree and repair               +1.1       +190.3     +32.4      +12.0
global route                        +24.0      +198.1     +38.4      +13.2
sign-off, func and mbist            +79.2      +224.9     +33.5      +10.4
=================================== ========== ========== ========== ==========

Slack is in ps. The first three rows are from a two-corner reading of the flow's
databases on the RTL of commit 8056c2e, before the plane's mbist_run input
register. The last row is sign-off's, at commit 09910eb.

::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.1%, branches 96.9%)
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed   (74.3 mW, 62.9 mW of it in the banks)
   FAIL  gatesim      22 of 24 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.43186 % (at most 0.4), 3.02 mV at u_bank5.u_ram (97.46, 18.048)
           fail drop/VSS: 0.42757 % (at most 0.4), 2.99 mV at u_bank0.u_ram (5.26, 17.664)
   SIGNOFF FAIL plane (not signed off): 25 passed; failed: gatesim, ir

Utilization is 53.9% (cells, taps and macros over the core). Hold at the fast
corner is the tightest figure.

The gate-level MBIST fault run failed because the memory model's fault key did
not match the netlist's instance names, which carry an extra ``u_`` prefix. The
bank fault was never injected, so the test reported a pass where the bench
expected a fail. The model now drops the letter u from both the key and the path
before matching (commit 925328e), and gate simulation alone then passed on the
same layout::

   PASS  gatesim      24 of 24 items passed, 230 s

The IR drop is over the plane's 0.4% share at the banks' supply pins. The grid
of the upright banks joins their M4 pins from M5 straps. The estimate on the
turned floorplan had been 0.29% and 0.37%.
