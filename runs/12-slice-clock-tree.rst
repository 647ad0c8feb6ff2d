Slice clock tree and repair
===========================

The slice's first clock tree was built on the placement of 11-slice-read-merge
row 9 (commit 4faa665, ``make cts-slice``). The tree balances the four planes'
clk pins, with the insertion delay of the routed plane's slow view (about
213 ps), against the top's registers. The 64 bank clock pins are held off the
tree. Each then gets a copy of its nearest register leaf buffer, fed from two
levels up the tree. Fed from one level up, the copies clocked the banks only
20 ps ahead of the registers at the slow corner, and 244 bank inputs still
missed hold.

============================ ==================== ====================
clock pins                   late, SS (ps)        early, FF (ps)
============================ ==================== ====================
registers (23,204)           437.2 to 487.4       195.6 to 236.7
bank clock pins (64)         338.6 to 409.5       167.9 to 201.6
plane clk pins               220.6 to 230.9       108.7 to 117.1
============================ ==================== ====================

The figures are from the stage's log, derates included. The tree has 1,721 clock
buffers and 45.6 mm of wire. A plane's registers sit one insertion delay behind
its clk pin, near the top's median of 441.8 ps.

::

   repair_timing -setup_margin 0 -hold_margin 12 -repair_tns 100
          0 |  ... | -250.083 |    -9704.9 |    146 | u_egress7.match\[17\]$_DFF_P_/D
      final |  ... |   34.553 |        0.0 |      0 | u_ingress7.hol_expired$_DFFE_PP_/D
   [INFO RSZ-0046] Found 5464 endpoints with hold violations.
      final |  ... | -80.649 | -16965.662 | u_config.gen_port_events\[2\].u_extra.value\[10\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 588 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.

Setup meets at the slow corner after repair (+34.6 ps, placement parasitics).
The placed misses were long wires on BUFx2 slew buffers, which repair resized.
Hold does not meet, with 5,464 endpoints missing, and the repair ran out of rows
for hold buffers after 588. Most misses fall in three groups:

- shift paths into scan inputs between neighbouring flip-flops on skewed leaves
  (the flow's constraints leave scan_en free so that these paths get hold
  repair)
- the ingress input registers in the pin bands, whose clocks arrive 60 to 80 ps
  after the mean that the input delays count from
- the gated ingress buffer rows

``route-slice`` was not run on this database, because the placed overflow
(66,363 tracks) is far above its gate of 2,000 tracks for detailed routing.
Detailed routing, GDS and the slice's sign-off therefore wait.

Chain order and the ingress pin fences
--------------------------------------

Of the 3,517 ingress scan-input hold misses at the start of repair, 3,324 were
chain steps between the branches of two clock gates, which split near the root
(clk reaches a gate 179 ps before its last register). Each chain now takes a
gate's flip-flops as one run (flow/scan_stitch.tcl), which leaves 188 of 23,178
chain steps across branches. The ingress input registers were not late against
the mean (-16 to +11 ps). Their input hold needs about 88 ps at the slow corner,
nearly all of it the 5% derate on 430 ps of tree with no common path across a
port. Repair put every hold buffer into the 3.24 um fence of the register it
drove, until the fence was 93% full and hold repair stopped for the whole design
(RSZ-9913). The fences are released just before repair.

On commit 992c4fd (``make cts-slice``)::

   repair_timing ...
       final |       0 |   32221 |        0 |      0 |    38 |    +0.7% |   56.622 |        0.0 |      0 | u_ingress2.hol_expired$_DFFE_PP_/D
       final |       6 |    3224 |            0 |    +0.4% |  12.018 |   0.000 | u_config.pick_beat1\[46\]$_DFFE_PP_/SI

The flow's estimate with placement parasitics gives setup +56.6 ps and hold at
the 12 ps margin, with 3,224 hold buffers. The early sign-off run on that
database (``signoff run signoff/slice.toml --early``, on its DEF) passes its
lock, placement, exceptions, constrained and sdc checks.
