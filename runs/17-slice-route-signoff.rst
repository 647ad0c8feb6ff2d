Slice: detailed route closed, GDS and the whole sign-off
========================================================

Run 16 left the slice's detailed route with 2,116 violations. Of these, 1,074
lay between the notch pins and the notch, and about 1,040 in the southern egress
bank row and at the spine's east end. Three causes were found and mended, and
detailed routing now ends with no violation.

Causes of the route's violations
--------------------------------

Notch pins. The router takes the notch as an obstruction of wide metal, and M4
and M5 keep 72 nm between wide and minimum metal (the technology's spacing
table). At 48 nm inside the notch every notch pin broke that spacing, and no
wire can mend it. The pins now stand 80 nm inside (commit 4a77bc5). The next
route's report after five rounds had no violation at the notch.

Southern bank row. A bank's read data pins lie at the south end of its pin edge
and its write data pins further north. Both rows stood upright, so in the
southern row the read pins faced plane 2 or 3 and the write pins the middle of
the spine, the reverse of where each bus goes. Every read bus therefore ran the
length of the pin edge past the write pins. The violations of run 16 stood in
clusters at exactly these pin edges (x 112, 129, 148 and 165 um, y 80 to 97 um).
The southern row is now mirrored north to south (commit 4a77bc5). On the same
netlist, global routing's share of the die above what detailed routing can fill
fell from 8.6% to 7.3%, and its tightest spot from 130% to 122%.

Crosstalk buffering. Repair after global routing buffered every net into or over
the planes and banks against crosstalk. Neither the specification nor the
sign-off asks for this (the sign-off times with OpenSTA, without coupling). The
repair inserted 43,433 buffers in 34,553 nets, of which timing repair then
removed 20,694, and 10,624 hold buffers were inserted after it. On that netlist
global-route setup read -144.8 ps, and detailed routing still had 2,794
violations after eight rounds and 24 minutes, when it was stopped. With the
buffering off (commit 8670768) repair after global routing inserted 316 buffers
and 9,957 hold buffers, and setup read -25.2 ps there.

With all three, detailed routing ended with no violation after 234 s, and the
final report read setup +26.45 ps at the slow corner (commit 8670768). The GDS
was written at edf97b0, once the tie nets had names of their own, which changed
nothing else.

A placement density of 0.50 in place of 0.65 (on the mirrored rows) was tried
and not taken. It brought the share above what detailed routing fills to 5.4%,
but repair then inserted 10,765 hold buffers and left -47.5 ps of setup at
global route.

First whole sign-off
--------------------

``signoff run signoff/slice.toml -j 4`` ran on commit edf97b0. It was stopped by
hand in its DRC windows after 62 minutes, once every other check but gatesim,
clocks and routing had reported::

   PASS  equiv        6 of 6 items passed, 656 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  lvs          7 of 7 items passed, 1159 s
   PASS  power        4 of 4 items passed, 1510 s
   PASS  slack        63 of 63 items passed, 1952 s
   FAIL  crossings    9 of 10 items passed, 531 s
           fail reset/rst_n: in mode mbist, rst_n to u_mbist_egress.active: stage 1 of 2
           (u_mbist_egress.active) must feed one flip-flop of its own clock and nothing else
   FAIL  electrical   16 of 19 items passed, 1944 s
           fail slew/func/SS: 1 pins over; worst load_slew49565/A 0.3265 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 2002 s
           fail drop/VDD: 3.367 % (at most 2), 23.6 mV at u_ebank_p0_o1.gen_ram_64.u_ram (22.362, 172.512)
           fail drop/VSS: 3.2 % (at most 2), 22.4 mV at u_ebank_p2_o0.gen_ram_64.u_ram (5.284, 94.296)
   OPEN  size         1 of 2 items passed
           fail cells: 75465 cells (at most 38000), buffers and ties aside

- Crossings. Synthesis had drawn the reset bypass (test_mode ? rst_n : stage2)
  as one OA222 with a redundant term on rst_n, which case analysis on test_mode
  cannot cut. In func and mbist, rst_n therefore reached 637 registers past the
  synchronizer. The bypass is now two kept nets, test_mode & rst_n and
  ~test_mode & stage2, whose gates the flow keeps from repair (commit
  219e0e0). The crossings item alone then passed, 10 of 10.
- Electrical. One pin of the test_mode buffer tree had 326.5 ps of slew. Repair
  now keeps 10% of each slew limit in hand (commit 3377d88).
- IR drop. The drop was 20 to 24 mV at the banks, against 9 to 10 mV at the
  cells between the bank rows and under 4 mV in the hub. One strap pair of the
  core grid crossed each bank. Each bank now gets pairs of its own at 2.7 um,
  as in the plane (commit 3377d88).

Timing after the banks' straps
------------------------------

With each bank's own straps (commit 3377d88) the slice's final report read setup
-64.8 ps at the slow corner, on xin paths from the transport registers to plane
2 that cross the southern bank row, where M5 now carries more supply. Timing is
now repaired once more after detailed routing, on extracted parasitics (commit
d2a3abe). This repair took setup from -39.1 ps to +4.5 ps, with hold at the
12 ps margin and no pin over a limit, and detailed routing still closed with no
violation. Held fixed, the bypass net test_mode & rst_n first broke its loads'
slew limit by 93%. The nets may now be buffered, and only the two gates stay
held.

Flat timing of that layout (``make flat-timing-slice``) then failed one path in
shift, where test_mode is high. The path ran from rst_n through the bypass
AND2x2 (197 ps of slew at its 24 fF) to out7_valid, at -15.7 ps against the
516 ps budget. The two bypass gates now take the strongest cell of their kind
before they are held (AND2x6 and NOR2x2, commit 135d7b6). On that layout flat
timing passes every mode and corner, and the final report reads setup +15.6 ps
and hold +12.4 ps.

Two whole sign-offs of the layout of commit d2a3abe left no record. The first
read the final DEF while a make call copied it again, so the DEF reader stopped
on an incomplete file, and gatesim and levels could not run. The second was
stopped by hand once the shift path above was found. Final files are now copied
only when they change (commit 3578eda).

Whole sign-off on commit 135d7b6
--------------------------------

``signoff run signoff/slice.toml -j 6 --record --out build/slice/signoff`` was
started on the routed slice of commit 135d7b6. These checks had reported when
this record was written::

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed, 59 s
           fail cells: 75261 cells (at most 38000), buffers and ties aside
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  grid         7 of 7 items passed, 323 s
   PASS  crossings    10 of 10 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 804 s
   PASS  coverage     3 of 3 items passed, 831 s
   PASS  macros       11 of 11 items passed, 1021 s
   PASS  parasitics   3 of 3 items passed, 1248 s
   FAIL  electrical   15 of 19 items passed, 1248 s
           fail slew/func/SS: 4 pins over; worst load_slew66431/A 0.3566 ns (at most 0.32),
           u_plane1/test_mode 0.349 ns (at most 0.32)   [the same in shift and mbist]
           fail port_buffers: 2 ports meet logic with no buffer or pad between: out0_ready, out7_ready
   PASS  corners      14 of 14 items passed, 1258 s
   PASS  slack        63 of 63 items passed, 1258 s
   PASS  lvs          7 of 7 items passed, 1460 s
   PASS  power        4 of 4 items passed, 1557 s
   PASS  gatesim      24 of 24 items passed, 1903 s
   FAIL  ir           0 of 2 items passed, 2664 s
   PASS  routing      6 of 6 items passed, 3265 s

The worst slacks in its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``) are given in the table at the end, with those of flat timing of
the same layout with the planes' netlists (``make flat-timing-slice``). In
shift, setup reads +63.7 ps on the max-delay path from rst_n to out7_valid.

The electrical misses are listed in signoff/pending. The router's own extraction
read no pin over a slew limit after its repair, while the sign-off's extraction
reads the long wires of the test_mode tree 9% to 11% slower. After timing
repair, out0_ready and out7_ready each reach a logic gate directly, beside their
input buffers.

The IR item then read::

   FAIL  ir           0 of 2 items passed, 2664 s
           fail drop/VDD: 2.2273 % (at most 2), 15.6 mV at u_ebank_p0_o0.gen_ram_64.u_ram (14.002, 172.512)
           fail drop/VSS: 2.4571 % (at most 2), 17.2 mV at u_ebank_p2_o0.gen_ram_64.u_ram (5.284, 94.296)

The banks' own straps took the drop from 3.37% and 3.2% to 2.23% and 2.46%. The
worst banks now stand at the west end of both rows, about 40 um from the first
column of bumps. The cells between the bank rows read 7 to 10 mV, and the hub
under 5 mV. Both rails stay over the 2% share and are listed in signoff/pending.

When this record was written (70 minutes into the run) the DRC item had checked
103 of its 265 windows, and clocks, sdc, constrained, exceptions, mutants,
levels and goals had not reported. None of these is counted here as passed. The
windows checked so far hold items of the via-enclosure and other rules that the
plane's passing run also had (V4.M5.AUX.2, V5.M6.AUX.2 and others). They also
hold items of some rules that it did not have, at the top's grid and wider metal
(V6.M7.AUX.2, V7.M8.AUX.2, M5.S.5, M9.W.5, GCUT.AUX.1). The drc item had not
judged them. CI's runs pass the slice's mutants, and its sdc, constrained and
exceptions items on the synthesized netlist.

=============================================== ======================================
figure (commit 135d7b6)                         value
=============================================== ======================================
placed setup, func and mbist                    +40.4 ps (bar -47 ps)
global-route overflow, first route              955 tracks; 0 after detailed routing
detailed routing                                0 violations after 284 s
routed repair                                   -39.1 ps to +4.5 ps (d2a3abe); +15.6 ps
                                                setup, +12.4 ps hold (135d7b6)
setup, sign-off, slow corner                    +27.3 ps (clk, func and mbist)
hold, sign-off, fast corner                     +10.6 ps (shift), +11.7 ps (func, mbist)
flat timing, every mode and corner              pass; setup +31.5 ps (func, SS), hold
                                                +3.1 ps (shift, FF), +9.4 ps (func, FF)
scan shift through every chain, final netlist   56 chains of 501 to 967 flops pass
control outputs known after reset, final        25 of 25 (slice), 57 of 57 (plane)
SLVT share of logic cell area                   0.00% (limit 32%)
plain channels around the planes                2.15 um at most (limit 12 um)
clock skew, registers of clk, SS / FF           98.7 ps / 56.8 ps
clock insertion, registers of clk, SS / FF      487.8 ps / 277.9 ps mean
planes' own registers, SS / FF                  447.1 ps / 271.2 ps mean
IR drop, sign-off, VDD / VSS                    2.23% / 2.46% (limit 2%)
top's own cells, sign-off                       75,261 (limit 38,000)
=============================================== ======================================
