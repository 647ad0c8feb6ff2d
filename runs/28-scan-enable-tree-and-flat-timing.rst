Scan enable tree, flat timing and the clean run of commit c489844
=================================================================

This record covers two faults of the project's own checks in the clean run of
commit 016ec5b (run 27) and a second try of the slice's open drop row. The
floorplan check failed its scan enable tree rule at both levels, and the flat
timing check failed shift hold at the slice by 1.7 ps. The first was a fault of
the flow, the second of the check. ``make -k signoff`` then ran from a fresh
clone of commit c489844 with an empty build folder (layout at 8 threads,
sign-off at 8 cores). Its slice run ended SIGNOFF FAIL on the drop row, which
that commit had removed, so the slice's whole sign-off ran again in the same
build at commit 65cb700, which restores the row and changes nothing else, and
the project's scripts ran after it.

The drop at the planes' pins
----------------------------

The drop check alone (``signoff run signoff/slice.toml --only ir``, own
``--out``) on the layout of run 27 passed, at 0.975% on VDD and 1.0419% on VSS,
both at top-level cells near the east banks. Commit 7e381fd removed the row on
that figure. That run counted no current in the four planes: its analysis drew
131 mW on each rail, where the slice with its planes draws 268 mW. The whole
sign-off of the slice at commit c489844 drew 268 mW and read 2.1876% on VDD at
``u_plane0`` (69.414, 228.603) and 2.2334% on VSS at ``u_plane2`` (69.414,
37.773), at the planes' pins as before. Commit 65cb700 restores the row, whose
reason still holds, and its figures now name this run.

The scan enable tree
--------------------

The tree is built after global placement with at most 16 loads a buffer, and
the floorplan check allows twice that. In the layouts of run 27 the plane's
timing repair after the clock tree removed leaf buffers, which left 33 leaves
with 34 to 43 loads; no tree net of the placed plane was over. At the slice,
gate cloning puts each copy's test enable on its original's net. The port net's
repair at placement had already hung clock gates' test enables on the tree's
nets, and the end of the clock tree stage had seven nets over, up to 76 loads.

The clock tree stage of both levels now ends with a step of its own
(flow/scan_enable_tree.tcl). Each tree net with more than twice the fan-out is
split by location into as few groups of at most 16 loads as will do, each
behind a new tree buffer at its centre. Every tree net and its driver is then
set dont_touch, so that global routing's repair and the routed repair leave the
tree as it is. The plane got 99 buffers on 33 nets. The slice, placed again
around the new plane, had no net over at the end of that stage, and its tree
ended at 20 loads at most. Setup at the plane's final report fell from +71.8 to
+69.7 ps, hold rose from +7.9 to +9.1 ps.

Global routing of the slice ended its first route at 16 tracks over the
capacity left to detailed routing, and the stage at 10 (1,629 and 34 in run
27), and detailed routing closed with no violation.

Flat timing
-----------

The flat check times the slice with each plane's own netlist and parasitics.
It read the kit's clock gate Liberty, whose conditional arc leaves the registers
behind gates held open by ``scan_en`` untimed in shift mode, and it derived the
port delays from the flat netlist's mean clock arrival. The flat netlist's
registers include the planes', so the reference register of the slice's ports
came out 9.7 ps earlier at FF than in sign-off, and the hold check of
``scan_in[46]`` into ``u_ingress2.fill_slot`` read -1.7 ps where sign-off read
+8.0 ps on the same path.

The check now reads the clock gates as sign-off reads them
(scripts/icg_liberty.py) and, for each mode and corner, the plain SDC that the
hand-off writes from the final layout, whose port delays are numbers counted
from the level's own registers. On the layouts of run 27 every mode then passed
at both levels, and the slice's shift mode read +76.9 ps of setup at SS (+129.8
ps before, with the gated registers untimed) and +7.1 ps of hold at FF, the
sign-off's figures.

The clean run
-------------

``make -k signoff`` took 4,777 s. The plane was synthesized and laid out to its
views in 65 s, its whole sign-off took about 10 minutes, the slice was
synthesized and laid out in 4.4 minutes, and its whole sign-off took 64
minutes. The second slice run took 3,343 s.

::

   commit c489844
   SIGNOFF PASS plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

   commit 65cb700, slice again
   OPEN  ir           0 of 2 items passed, 1842 s
           fail drop/VDD: 2.1876 % (at most 2), 15.3 mV at u_plane0 (69.414, 228.603) [open: tool: ...]
           fail drop/VSS: 2.2334 % (at most 2), 15.6 mV at u_plane2 (69.414, 37.773) [open: tool: ...]
   SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both runs of the slice wrote their figures to runs/signoff.csv; the file holds
the second's, which equal the first's.

======================================  ==================  ==================
figure                                  plane               slice
======================================  ==================  ==================
setup at SS, func and mbist             +74.6 ps            +27.9 ps
setup at SS, shift                      +4,151 ps           +89.8 ps
hold at FF, func and shift              +8.9 ps             +10.7 ps
port register spread, worst corner      19.7 ps             16.3 ps
clock slew at the registers, TT         37.6 ps             45.7 ps
power at the peak window, TT            34.19 mW            267.74 mW
logic power, TT                         8.125 mW (-30.7%)   52.248 mW (-19.1%)
drop at the peak, VDD and VSS           0.196%, 0.175%      2.19%, 2.23%, open
mutants caught, all                     96.7%               90.0%
placed cells                            18,575              122,175
======================================  ==================  ==================

The slice's worst setup path runs from ``out6_ready`` into
``u_egress6.s_valid[1]``, and its worst hold path from
``u_ebank_p3_o3.wr_hot[6]`` into the scan input of ``u_egress5.match[16]``.

The project's own scripts on the same layouts:

======================================  =========================================
script                                  result
======================================  =========================================
check-final-plane, check-final-slice    pass, every rule; the widest scan enable
                                        tree net drives 32 pins in the plane and
                                        20 in the slice
scan-shift-plane, scan-shift-slice      pass
xcheck-final-plane, xcheck-final-slice  pass
flat-timing-plane                       pass, setup +74.6 ps SS, hold +8.9 ps FF
flat-timing-slice                       pass, setup +27.9 ps SS (func, mbist),
                                        +89.8 ps SS (shift), hold +10.5 ps FF
slvt-plane, slvt-slice                  pass, no SLVT cells
utilization-plane, channels-slice       pass, 53.86%, channels at most 2.15 um
ir-peak-plane, ir-peak-slice            pass, 0.344% and 1.715% at worst
ir-flat-slice                           pass, 1.933% VDD, 2.030% VSS
clock-gates-plane, clock-gates-slice    91.17% (353 gates placed), 89.37% (1,849)
power-units-plane                       pass, 8.125 mW against 9.382 mW
power-units-slice                       fail, 52.248 mW against 51.665 mW
======================================  =========================================

The slice's registers of ``clk`` arrive at 541.7 ps mean with 41.6 ps of skew
at SS (306.3 ps and 39.1 ps at FF), the planes' clock pins carry 242 ps of
internal latency at SS, and the plane's registers 226.0 ps and 50.7 ps
(``make clock-tree-plane clock-tree-slice``). The slice's placement came out
with 1,849 gates at the top, against 2,003 in run 27, and its clock tree draws
11.86 mW (12.12 mW in run 27).

Noticed and left alone
----------------------

- The sign-off's drop check run alone counts no current in a hardened block,
  with no note that says so; only the whole run gives the slice's figure.
- The slice misses its logic power target (52.248 mW against 51.665 mW).
  No third attempt was made.
- The plane's own bench catches 80.0% of its mutant draw (run 27; the RTL and
  the draw are unchanged), against 85% at a release, and that bench is locked.
- The route stage's margin under its bar still depends on the netlist (run 27).
  This netlist ended at 10 tracks.
- doc/integration.rst still gives release 1.0's power, clock insertion and
  skew.
