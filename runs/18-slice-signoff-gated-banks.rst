Slice: gated egress bank clocks, 2 um top straps and the whole sign-off
=========================================================================

Run 17 left the slice failing the sign-off's IR drop (2.23% on VDD, 2.46% on
VSS against 2.0%) and electrical items, with its DRC unfinished. Four causes
were found and mended, the slice was routed again, and the whole sign-off ran
to its end.

Causes and fixes
----------------

IR drop. The sign-off's power run counted 7.1 mW for each of the 32 egress banks
at the workload's peak, 226 mW of the slice's 290 mW. Of each bank's 7.1 mW,
1.2 mW was the specification's figure and 5.7 mW came from the memory model's
energy of 1.345 pJ at every edge of each clock pin, used or not. Halving each
layer's resistance in turn on the routed slice showed no layer holding most of
the drop (M8 and M9 0.6% each, M7 0.4%, M5 and M6 together 0.7%). The drop stood
at 11 to 18 mV along both bank rows, not only at the west end. Each egress
bank's read and write clocks now come through a clock gate enabled by that
port's own enable (commit ad6096f). At the peak each bank is written and read in
about a fifth of the cycles, and the power run reads 2.44 mW a bank and 144 mW
for the slice. The bench passes unchanged. This is the one RTL change since the
freeze, and the IR report is its reason.

Before the clock tree, each gate's clock pin is held off it in place of the
bank pin. After it, the gate takes the place of the leaf copy that the bank pin
had before, fed from the same net two levels up, and is sized to ICGx4. As
synthesized (ICGx1), the gates clocked the banks 90 ps after the registers
(median, slow corner). At ICGx4 the banks are clocked 19 ps ahead at the slow
corner and 5 ps at the fast one, and global routing's repair inserted 6,375
hold buffers, against 9,957 to 10,765 in
run 17.

DRC. Every DRC window of run 17 held markers of the deck's M9 maximum width
(M9.W.5, 2 um), and the M9 straps were 5.25 um wide. They are now 2 um wide,
with VDD and VSS alternating 3.125 um apart as on M8. Each bump stands midway
between a VDD and a VSS strap, so that two straps of its own net lie under its
16 um pad. The bump list names those two straps, and the sign-off's sources and
both IR scripts feed each bump to them (commit fc2fa35). The other rules that
the raw windows of run 17 held beyond the stock list (GCUT.AUX.1, M4.W.5,
M5.W.5, M2.A.1 and a few more) lay within 0.65 um of a window's edge, in the
margin that the sign-off cuts around each window and does not count. GCUT.AUX.1
in particular marks a gate cut of an SDFHx1 or DECAPx10 whose gate stands just
outside the cut.

Electrical. The flow's constraints hold test_mode low, and the router's repair
then read no slew on the test_mode buffer tree, which the sign-off checks in
every mode. With a quarter of each slew limit kept in hand (commit ad6096f), one
wire was still over. It carried 60 fF from a BUFx8 to the test_mode pins of
planes 1 and 3 and a buffer near plane 2, and read 323.4 ps at the slow corner
against 320 (the project's own extraction and OpenSTA read 323.35). The routed
repair now lifts the case on test_mode and keeps the flow's slew margin (commit
7ddfc1d). It buffered 19 nets, and that pin reads 184.7 ps. The input ports
out0_ready and out7_ready, which had each reached a logic gate beside their
input buffers, keep a buffer of their own through every repair (commit e2cf3ef).

Net names. Synthesis names the constant-low net after the first output port that
it ties (scan_out[32]). Once that port had a buffer of its own, the tie's net to
the new clock gates' test pins kept the name, and parasitics written under it
landed on the port's net. Flat timing then failed on two drivers without
parasitics. Such nets are renamed before the clock tree (commit ad6096f).

Stopped run on commit e2cf3ef
-----------------------------

The first whole run on the new layout was stopped in its DRC, once it had read
the IR drop and the electrical items, to route the test_mode fix::

   FAIL  ir           2 of 3 items passed, 1879 s
           fail pending/*: nothing fails under the pending row slice:ir: remove the row
   OPEN  electrical   16 of 19 items passed, 1033 s
           fail slew/func/SS: 1 pins over; worst load_slew49303/A 0.3234 ns (at most 0.32)

   VDD  Worstcase IR drop: 8.68e-03 V   Percentage drop: 1.24 %   (clkbuf_5_8_0_clk, 278.7 94.8)
   VSS  Worstcase IR drop: 1.00e-02 V   Percentage drop: 1.43 %   (rebuffer16271, 149.6 80.5)

LVS, gatesim, equivalence, crossings, slack, power and the other checks that had
finished passed. Of the 265 DRC windows, 69 had run, and no marker beyond the
stock rules lay inside its window.

Whole sign-off on commit d0164c2
--------------------------------

Every check but one passed, DRC on the 265 of 1,323 windows that it draws included. The slice's
size stays open (signoff/pending)::

   PASS  electrical   19 of 19 items passed, 902 s
   PASS  slack        63 of 63 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 2982 s
           note: the deck ran on 265 of the die's 1323 windows; --seed draws others
           note: 485062 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_plane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL slice (not signed off): 27 passed; failed: levels; open: size

Setup was +6.6 ps at the slow corner (func and mbist, plane 2 into egress bank
(2, 5)), and hold +2.4 ps at the fast corner (shift, scan_in[53]). The levels
check wants a run of the plane's own on the same GDS and RTL, and the plane's
last run was older than the egress bank's RTL. The plane's whole run on that RTL
passed, and the slice's power and IR drop were then run again (build folder
signoff_pi) with each plane counted at its own run's 74.3 mW::

   FAIL  ir           0 of 2 items passed, 1356 s
           fail drop/VDD: 4.6571 % (at most 2), 32.6 mV at u_plane0 (69.414, 228.603)
           fail drop/VSS: 5.0386 % (at most 2), 35.3 mV at u_plane2 (69.414, 37.773)

The top's drop at the planes' pins had therefore never been judged. With the
planes at no power, the sign-off had read 1.24% and 1.43%. The memory models'
clock energy made 46.9 mW of each plane's 74.3 mW, as at the egress banks.

Gated crosspoint banks
----------------------

Each crosspoint bank's read and write clocks now come through clock gates too
(commit de7ef00), placed like the egress banks' in the plane's tree, and the
plane's power run reads 37.8 mW. Two faults were found on the way. The plane's
tree script first took the gates for leaf drivers and hung a gate's clock pin on
its own enable net (flat timing then passed, because the banks had no clock).
The plane's design list also lacked the clock gate's source, which the coverage
build needs. The mutant draw of the plane then left one new survivor, a gate
enable stuck at 1, which changes only power. The memory models now stop the
simulation at a clock edge on a port whose enable is low, and the draw catches
it. The plane's whole sign-off passes on commit de7ef00::

   SIGNOFF PASS plane: 27 passed
   setup +49.1 ps (SS), hold +10.1 ps (FF), IR 0.23% (VDD) and 0.27% (VSS),
   power 37.81 mW, 18,507 cells at synthesis, mutants: survivors 90 and 95 as
   listed in 05-function-signoff

Layout with the gated planes
----------------------------

The slice was placed and routed again on the gated plane's views. Its whole
run on commit e77ba24 was stopped once it had read the IR drop, since two
other items failed::

   FAIL  electrical   10 of 19 items passed, 1370 s
           fail slew/func/SS: 7 pins over; worst u_ebank_p1_o2.u_cg_read.u_icg/CLK 0.3519 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed, 1380 s
           fail setup/func/SS: -0.018249 ns (at least 0), out1_ready to u_egress1.o_data[32]$_DFFE_PP_/D; 10 of 51508 endpoints miss
   OPEN  ir           0 of 2 items passed, 2294 s
           fail drop/VDD: 2.4511 % (at most 2), 17.2 mV at u_plane0 (69.414, 228.603)
           fail drop/VSS: 2.6899 % (at most 2), 18.8 mV at u_plane2 (69.414, 37.773)

With the tree changed by the planes' new insertion delay, the egress bank gates'
clock pins, fed straight from a net two levels up, read up to 352 ps of slew.
Each gate now takes the leaf copy that the bank pin had before, beside it
(commit 2236ae3). The router's repair had read the out1_ready paths at +1.0 ps
where the sign-off read -18.2 ps, so the routed repair now aims for 20 ps of
setup slack. It ended at +21.3 ps by its own extraction, with no routing
violation.

Whole sign-off on commit 1f20972
--------------------------------

::

   PASS  electrical   19 of 19 items passed, 1116 s
   PASS  slack        63 of 63 items passed, 1126 s
   PASS  lvs          7 of 7 items passed, 1369 s
   PASS  power        4 of 4 items passed, 1383 s
   OPEN  ir           0 of 2 items passed, 2237 s
           fail drop/VDD: 2.4516 % (at most 2), 17.2 mV at u_plane0 (69.414, 228.603)
           fail drop/VSS: 2.6917 % (at most 2), 18.8 mV at u_plane2 (69.414, 37.773)
   FAIL  clocks       20 of 24 items passed, 3195 s
           fail port_skew/func/SS/clk: 0.062876 ns (at most 0.04705), u_egress0.depart_q$_DFF_P_/CLK at 0.5442, mean 0.4813; 5 of 1169 port registers over
           fail port_skew/func/TT/clk: 0.047542 ns (at most 0.04705), u_egress0.depart_q$_DFF_P_/CLK at 0.3961, mean 0.3485; 1 of 1169 port registers over
   PASS  drc          3 of 3 items passed, 3530 s
           note: the deck ran on 265 of the die's 1323 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL slice (not signed off): 26 passed; failed: clocks; open: size, ir

The port skew item is new. With the gates behind leaf copies of their own, the
tree's skew over the registers of clk rose to 142.1 ps at the slow corner
(79.4 ps on the layout of commit d0164c2). Five egress port registers stand over
the limit. It is listed in signoff/pending as slice:clocks, for the next run of
the tree.

Setup is +26.5 ps at the slow corner (func and mbist, plane 2 into egress bank
(2, 7)) and hold +8.2 ps at the fast corner in every mode. The mutant draw
leaves survivors 1 and 96, as listed in 05-function-signoff. On this layout,
flat timing with the planes' netlists passes every mode and corner (setup
+30.7 ps, hold +2.6 ps at the slow corner and +7.7 ps at the fast one). The scan
shift passes through all 56 chains, and the four-state check passes on all 25
control outputs. No cell is SLVT, and the channels pass. The placed slack reads
-51.7 ps on two endpoints (out4_ready into egress port 4), over the -47 ps bar
of the placed slice, which the routed repair then closes.

Figures
-------

=============================================== ======================================
figure                                          value
=============================================== ======================================
power at the workload's peak, slice top         290 mW (run 17), 144 mW (gated egress
                                                banks)
power at the workload's peak, plane             74.3 mW, 37.8 mW (gated)
IR drop, slice, planes at no power              2.23% / 2.46% (run 17), 1.24% / 1.43%
IR drop, slice, planes at their own power       4.66% / 5.04% (ungated), 2.45% / 2.69%
                                                (gated); limit 2%
IR drop, plane                                  0.23% / 0.27% (limit 0.4%)
setup, sign-off, slow corner, slice             +26.5 ps
hold, sign-off, fast corner, slice              +8.2 ps
setup and hold, sign-off, plane                 +49.1 ps, +10.1 ps
global-route overflow, slice                    206 tracks; detailed route 0
top's own cells, sign-off                       75,222 (limit 38,000)
=============================================== ======================================

Two items are not done. The top's drop at the planes' pins stays over its share,
and the port skew fails. Denser M7 straps over the planes, the one layer of the
top's grid left below the 2 um rule's reach, are the next step for the drop. The
project's own report at 1.25 times peak (make ir-peak-slice) reads 1.885% (VDD)
and 2.178% (VSS) against 2.5%. Its worst point is in the spine at
(149.6, 81.3) um and not at the planes. The two analyses differ in how a plane's
current reaches its pins, which was not settled in this run.
